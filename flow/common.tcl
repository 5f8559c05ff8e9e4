set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir $flow_home/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set num_threads [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 8}]

# threshold flavours, LVT first because it gives the flops and the clock buffers
set vt_names {LVT RVT SLVT}

# liberty by corner
set corner_file {slow SS fast FF typical TT}
foreach {corner tag} $corner_file {
  set liberty($corner) {}
  foreach vt $vt_names {
    lappend liberty($corner) \
      $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
}
set flop_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# physical views
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {L R SL} {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set rc_script $platform_dir/setRC.tcl
set tracks_script $platform_dir/openRoad/make_tracks.tcl
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# cells
# DFFHQx4 has no scan twin, so every flop is held to DFFHQNx1, whose twin is SDFHx1
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
set flop_cell DFFHQNx1_ASAP7_75t_L
set tap_cell TAPCELL_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set driver_cell BUFx2_ASAP7_75t_L
set clock_buffer BUFx12f_ASAP7_75t_L
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}

# routing layers
set signal_layers(llr_tile) {M2 M5}
set clock_layers(llr_tile) {M4 M5}
set signal_layers(llr_top) {M2 M7}
set clock_layers(llr_top) {M4 M7}

# openroad: views of the kit, slow and fast corners in one session
proc read_views {} {
  global tech_lef cell_lefs liberty
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib $liberty($corner) {
      read_liberty -corner $corner $lib
    }
  }
}

# openroad: parasitic estimates, with clock nets on M5
proc set_parasitic_estimates {} {
  global rc_script
  source $rc_script
  set_wire_rc -clock -layer M5
}
