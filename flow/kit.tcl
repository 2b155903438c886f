# KIT PATHS
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set sram_lefs [list $lef_dir/fakeram_256x64.lef $lef_dir/fakeram7_256x256.lef]

# LIBERTY BY CORNER
# The SRAMs have a typical view only, so every corner reads it.
set sram_libs [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_256x256.lib]

proc cell_libs {corner {flavors {RVT LVT SLVT}}} {
  global lib_dir
  set files {}
  foreach flavor $flavors {
    lappend files \
      $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_AO_${flavor}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${flavor}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
  }
  return $files
}

# CELL CHOICES
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}
set pass_buffer {BUFx2_ASAP7_75t_R A Y}
set port_buffer BUFx4_ASAP7_75t_R
set tap_cell TAPCELL_ASAP7_75t_R
set site asap7sc7p5t

# Fractional drives are barred as in the platform, to ease pin access.
# DFFHQx4 has no scan twin, and scan and gating cells only come in by
# the scan swap and the RTL.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDF* ICG*}

# Plain flop and its scan twin, by drive and flavor
set scan_twin {}
foreach drive {1 2 3} {
  foreach suffix {R L SL} {
    dict set scan_twin DFFHQNx${drive}_ASAP7_75t_$suffix SDFHx${drive}_ASAP7_75t_$suffix
  }
}
