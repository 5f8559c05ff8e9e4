proc matching {kind patterns} {
  set found [get_$kind -quiet $patterns]
  if {![llength $found]} {
    error "llr_top.func.sdc: no $kind matches $patterns"
  }
  return $found
}

# clocks
set clk_period 903.3
set pclk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 200 [get_clocks pclk]
set_clock_uncertainty -hold 200 [get_clocks pclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# functional mode: scan shift off and the reset synchronizers in use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# loads and drivers
set_load 10 [matching ports llr_*]
set_load 5 [matching ports {apb_prdata* apb_pready apb_pslverr}]
set_load 5 [matching ports scan_out*]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# samples from the equalizer, which abuts
set_input_delay {*}$core -max 360 [matching ports sample_*]
set_input_delay {*}$core -min 0 [matching ports sample_*]

# LLRs to the decoder, across a channel
set_output_delay {*}$core -max 450 [matching ports llr_*]
set_output_delay {*}$core -min 0 [matching ports llr_*]

# APB
set_input_delay {*}$apb -max 4500 [matching ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set_input_delay {*}$apb -min 0 [matching ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set_output_delay {*}$apb -max 4500 [matching ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0 [matching ports {apb_prdata* apb_pready apb_pslverr}]

# scan ports keep 40% of the core period, as in shift mode
set_input_delay {*}$core -max [expr {0.4 * $clk_period}] [matching ports scan_in*]
set_input_delay {*}$core -min 0 [matching ports scan_in*]
set_output_delay {*}$core -max [expr {0.4 * $clk_period}] [matching ports scan_out*]
set_output_delay {*}$core -min 0 [matching ports scan_out*]
# with scan_en low, scan_out carries the last flop of each chain, which the interface leaves undefined
# outside shift; the chains end up to 1 mm from their pins, which only the shift clock covers
set_false_path -setup -to [matching ports scan_out*]
# a lockup latch drives only the next scan input of its chain, which takes no data with scan_en low; the
# latches sit where a chain passes between clk and pclk or between tile trees, which only shift times
set lockups [get_cells -quiet scan_lockup_*]
if {[llength $lockups]} {
  set_false_path -setup -from $lockups -to [get_clocks clk]
}
# a scan flop takes SI only with SE high (SDFHx*: QN = !(SE ? SI : D)), and every SE is scan_en, held
# low here. The chain links between the tiles and the top's register groups run up to 1 mm and only the
# shift clock times them; hold stays checked. The APB registers' scan inputs are kept apart: pclk to pclk
# links are timed in the APB period, and the links from the core clock are bounded below.
set apb_scan_inputs [dict create]
foreach pin [get_pins -quiet -of_objects [all_registers -clock pclk -cells]] {
  if {[regexp {/SI$} [get_full_name $pin]]} {
    dict set apb_scan_inputs [get_full_name $pin] 1
  }
}
set core_scan_inputs {}
foreach pin [get_pins -quiet */SI] {
  if {![dict exists $apb_scan_inputs [get_full_name $pin]]} {
    lappend core_scan_inputs $pin
  }
}
if {[llength $core_scan_inputs]} {
  set_false_path -setup -to $core_scan_inputs
}
# where a chain passes from the core clock to pclk, through a lockup latch, the link crosses between the
# clocks. With scan_en low it carries no data, and it is bounded by one APB period, what the capturing
# register has for it in shift, rather than cut
if {[dict size $apb_scan_inputs]} {
  set_max_delay $pclk_period -ignore_clock_latency -from [get_clocks clk] -to [get_pins [dict keys $apb_scan_inputs]]
  # no hold check between unrelated clocks
  set_false_path -hold -from [get_clocks clk] -to [get_pins [dict keys $apb_scan_inputs]]
}
# each tile's scan_in likewise reaches only SI pins inside the tile
set_false_path -setup -to [matching pins u_tile_*/scan_in*]

# table broadcast
# the table goes to the tiles in three beats of 160 bits. The broadcast registers take the whole table at
# the broadcast edge, and the lower two thirds shift down by one beat two and four edges after it, so the
# bus carries beat 0 from the broadcast edge, beat 1 from the second edge after it and beat 2 from the
# fourth until the next broadcast, eight edges after it. A tile writes its slicing copy and stages the rest
# of beat 0 at the second edge, stages beat 1 at the fourth and writes its distance copy from beat 2 and
# the staged beats at the seventh, all counted from table_load. Each beat, and each shifted part inside the
# broadcast registers, is thus taken two or more edges after the edge that set it, and not after the next
# change. Outside that the registers change only while the core is held, and the copies written then are
# rewritten by the first load after the hold, before any symbol is accepted. So every path from these
# registers has two cycles for setup; its hold check stays on the launching edge.
set broadcast [matching cells u_broadcast.table_word*]
set_multicycle_path 2 -setup -from $broadcast
# hold back on the launching edge
set_multicycle_path 1 -hold -from $broadcast

# resets
# rst_n and presetn are asynchronous at the pins and reach only their reset synchronizers, so each is
# bounded by one period of its own clock instead of a budget; the synchronizer absorbs the phase.
set_max_delay $clk_period -ignore_clock_latency -from [matching ports rst_n]
# no hold check on an asynchronous pin
set_false_path -hold -from [matching ports rst_n]
# presetn likewise, on the APB clock
set_max_delay $pclk_period -ignore_clock_latency -from [matching ports presetn]
# no hold check on an asynchronous pin
set_false_path -hold -from [matching ports presetn]

# APB to core crossings
set core_request_sync [matching pins {u_control.u_copy_request_sync.u_stage_1/D u_control.u_command_request_sync.u_stage_1/D}]
set apb_request [matching cells {u_apb.copy_request* u_apb.command_request*}]
set apb_held [matching cells {u_apb.command_code* u_apb.control_* u_apb.g_init*init_*}]
# the copy and command requests enter two-flop synchronizers in the core domain; the bound of one core
# period keeps the synchronizer's settling time
set_max_delay $clk_period -ignore_clock_latency -from $apb_request -to $core_request_sync
# no hold check between unrelated clocks
set_false_path -hold -from $apb_request -to $core_request_sync
# the command code and the control values stay stable while their request is high, and the core takes
# them only after the synchronized request, at least two core edges later
set_max_delay $clk_period -ignore_clock_latency -from $apb_held -to [get_clocks clk]
# no hold check between unrelated clocks
set_false_path -hold -from $apb_held -to [get_clocks clk]

# core to APB crossings
set apb_status_sync [matching pins {u_apb.u_copy_ack_sync.u_stage_1/D u_apb.u_command_ack_sync.u_stage_1/D u_apb.u_core_reset_sync.u_stage_1/D u_apb.u_core_held_sync.u_stage_1/D}]
set core_status [matching cells {u_control.copy_ack* u_control.command_ack* u_control.core_reset_n* u_control.core_held*}]
set core_shadow [matching cells u_stats.shadow_*]
set apb_snap [matching cells u_apb.snap_*]
# the acknowledges, the core reset and the hold bit enter two-flop synchronizers in the APB domain
set_max_delay $clk_period -ignore_clock_latency -from $core_status -to $apb_status_sync
# no hold check between unrelated clocks
set_false_path -hold -from $core_status -to $apb_status_sync
# the core snapshot shadow is written only by a snapshot command, and the APB side copies it on the edge
# at which it sees the synchronized acknowledge, after the shadow has settled
set_max_delay $clk_period -ignore_clock_latency -from $core_shadow -to $apb_snap
# no hold check between unrelated clocks
set_false_path -hold -from $core_shadow -to $apb_snap
