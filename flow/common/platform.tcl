# ASAP7 platform views, read where the platform installs them

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# Vt flavours
# LVT is named first: it gives the flops, clock buffers and tie cells. SLVT stays out of
# synthesis and placement because the specification caps it at 28% of cells.
set vt_flavours {L R}
array set vt_library_tag {L LVT R RVT SL SLVT}

# corners
array set corner_tag {slow SS typical TT fast FF}
array set corner_voltage {slow 0.63 typical 0.70 fast 0.77}
array set corner_temperature {slow 100 typical 25 fast 0}

proc corner_libraries {corner} {
  global lib_dir vt_flavours vt_library_tag corner_tag
  set tag $corner_tag($corner)
  set files {}
  foreach vt $vt_flavours {
    set vt_tag $vt_library_tag($vt)
    lappend files $lib_dir/asap7sc7p5t_AO_${vt_tag}_${tag}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt_tag}_${tag}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${vt_tag}_${tag}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt_tag}_${tag}_nldm_220123.lib
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt_tag}_${tag}_nldm_211120.lib.gz
  }
  return $files
}

# SRAM macro
# fakeram_256x64 has a typical view only, so every corner reads it.
set macro_masters {fakeram_256x64}
set macro_libraries [list $lib_dir/fakeram_256x64.lib]
set macro_lefs [list $lef_dir/fakeram_256x64.lef]

# physical views
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavours {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set place_site asap7sc7p5t
set setrc_tcl $platform_dir/setRC.tcl

# cell choices
# DFFHQx4 has no scan twin, so flops map to DFFHQN x1 and x2, which swap to SDFH in place.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFHQNx3* DFFLQN*}
set tie_high_cell TIEHIx1_ASAP7_75t_L
set tie_low_cell TIELOx1_ASAP7_75t_L
set tap_cell TAPCELL_ASAP7_75t_L
set buffer_cell BUFx2_ASAP7_75t_L
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
