# Functional mode at sign-off, read after llr_tile.func.sdc. The scan enable and test mode are held low,
# as the top holds its own scan_en and test_mode ports in its functional mode and drives the tiles' ports
# from them. The flow reads llr_tile.func.sdc alone, which leaves both free, so that repair also sees the
# scan paths; the shift mode holds both high. The change of scan_en between shift and capture is timed in
# neither mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
