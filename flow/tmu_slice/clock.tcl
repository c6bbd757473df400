# ============================================================================
# clock.tcl
# Clock wire values and tree settings of the slice
# ============================================================================

# The tree runs on M5 (19 ohm/um), not at the platform's 51 ohm/um average
set_wire_rc -clock -layer M5

# Tree settings
set clock_buffers  {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_root     BUFx12_ASAP7_75t_L
set clock_max_skew 30
# Leaf clusters stay small, so that no routed leaf net is long enough to
# blunt the edge at its registers
set clock_tree_options {-sink_clustering_max_diameter 20}
