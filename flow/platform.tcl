# PLATFORM FILES
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set vt_tags {L SL}
set tap_master TAPCELL_ASAP7_75t_L
set tie_low_master TIELOx1_ASAP7_75t_L
set filler_masters {}
foreach vt $vt_tags {
  lappend filler_masters DECAPx10_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt
  lappend filler_masters DECAPx2_ASAP7_75t_$vt DECAPx1_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# Cells kept out of every step. The plain flops with a true Q have no scan
# twin, and no flop with an asynchronous reset may enter a scan chain.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* SDFL* ICG*}

# Liberty of one corner for every threshold flavour. Where a group has two
# releases for a corner, the earlier one is taken.
proc corner_libs {corner} {
  global lib_dir vt_tags
  set code [dict get {slow SS typical TT fast FF} $corner]
  set files {}
  foreach vt $vt_tags {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${code}_nldm_2*.lib*]] 0]
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${code}_nldm_220123.lib
  }
  return $files
}
