# ============================================================================
# setup.tcl
# Libraries, constraints and layers of the top
# ============================================================================

set platform $::env(PLATFORM_DIR)
set sdc_file $::env(SDC_FILE)
set sram_masters {fakeram_256x64 fakeram7_256x32}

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

# ----------------------------------------------------------------------------
# Slice views
# ----------------------------------------------------------------------------
# The routed slice's abstract, and its timing view of each corner, written
# one corner a session.
lappend lef_files build/tmu_slice/tmu_slice.lef
set extra_lib_files [dict create]
foreach corner {slow typical fast} {
  dict set extra_lib_files $corner build/tmu_slice/tmu_slice_${corner}.lib
}
