# clock
create_clock -name clk -period 903.3 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# samples: the top's distribution register in the strip below the tile
set_input_delay {*}$outside -max 400 [get_ports {sample_valid sample_data[*]}]

# tile map: across the L to the map capture in the hub
set_output_delay {*}$outside -max 600 [get_ports {map_valid map_data[*]}]

# entry state: from the hub's state loop across the L
set_input_delay {*}$outside -max 600 [get_ports {entry_valid entry_state[*]}]

# table: from the hub's broadcast registers across the L
set_input_delay {*}$outside -max 600 [get_ports {table_load table_beat[*]}]

# LLRs: to the collection register of the tile group in the strip
set_output_delay {*}$outside -max 500 [get_ports {llr_valid llr_data[*] llr_decision[*]}]

# chain in: the previous tile's chain register and a straight channel crossing
set_input_delay {*}$outside -max 200 [get_ports {stat_in_count[*] stat_in_sum[*] stat_in_sqerr[*]}]

# chain out: the channel crossing and the next tile's chain adder
set_output_delay {*}$outside -max 650 [get_ports {stat_out_count[*] stat_out_sum[*] stat_out_sqerr[*]}]

# reset: the top's reset register in the strip
set_input_delay {*}$outside -max 500 [get_ports rst_n]

# test: the top's scan ports in the south strip, budgeted as in shift
set_input_delay {*}$outside -max 361 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$outside -max 361 [get_ports {scan_out[*]}]

# hold
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -min 0 [all_outputs]
