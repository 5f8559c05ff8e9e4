# clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# shift: scan enable and test mode held high
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets, 40% of the period outside the tile for every port
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [get_ports {sample_valid sample_data[*] entry_valid entry_state[*] table_load table_beat[*]
  stat_in_count[*] stat_in_sum[*] stat_in_sqerr[*] rst_n scan_in[*]}]
set outputs [all_outputs]
set_input_delay {*}$outside -max 4000 $inputs
set_output_delay {*}$outside -max 4000 $outputs

# hold
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -min 0 $outputs
