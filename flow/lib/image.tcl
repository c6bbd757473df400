# ============================================================================
# image.tcl
# Layout picture of a placed or routed level
# ============================================================================

source $::env(FLOW_DIR)/lib/common.tcl
source $flow_dir/$level/setup.tcl

foreach lef $lef_files {
  read_lef $lef
}
set stage $::env(IMAGE_STAGE)
read_def [stage_path $stage def]

# Cells, macros and pins without the supply grid
save_image -width $::env(IMAGE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  [file join $::env(IMAGE_DIR) "${level}_$::env(IMAGE_NAME).png"]
