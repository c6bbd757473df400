# ============================================================================
# setup.tcl
# Libraries, constraints and layers of the slice
# ============================================================================

set platform $::env(PLATFORM_DIR)
set sdc_file $::env(SDC_FILE)
set sram_masters {fakeram_256x64 fakeram7_64x28}

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt $::env(VT_LIST) {
  lappend lef_files $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $sram_masters {
  lappend lef_files $platform/lef/$master.lef
}

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------
# The kit's cells and the SRAMs come by corner from common.tcl: placement
# reads the slow corner alone, the clock tree and later stages the slow and
# fast corners together.
