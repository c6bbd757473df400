# ============================================================================
# place.tcl
# Timing-driven placement, design repair and legalization
# ============================================================================

source $::env(FLOW_DIR)/lib/common.tcl
source $flow_dir/$level/setup.tcl
load_stage 3_stitch
source $flow_dir/$level/clock.tcl

global_placement -timing_driven -density $::env(PLACE_DENSITY)
source $flow_dir/lib/spares.tcl

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# A hardened level drives each output and takes each input through a strong
# buffer that stands at the pin, so that its timing view shows that driver
# and one small input load, whatever the logic behind the port. The clock
# and the inputs held by case analysis get none.
if {[info exists ::env(PORT_BUFFER_CELL)] && $::env(PORT_BUFFER_CELL) ne ""} {
  buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER_CELL)

  set core [[block] getCoreArea]
  set port_buffers {}
  foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
      continue
    }
    set buffer [[lindex [$net getITerms] 0] getInst]
    set master_name [[$buffer getMaster] getName]
    if {$master_name ne $::env(PORT_BUFFER_CELL)} {
      # A buffer that timing-driven placement put on the port is left alone
      # by buffer_ports, and a later repair removed one such buffer at the
      # slice (blk_valid[2]), which left a clock gate's enable on the port.
      # It becomes the port buffer.
      if {![regexp {^BUF} $master_name] || [$bterm getIoType] ni {INPUT OUTPUT}} {
        continue
      }
      $buffer swapMaster [[ord::get_db] findMaster $::env(PORT_BUFFER_CELL)]
    }
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set master [$buffer getMaster]
    set x [expr {min(max(([$pin xMin] + [$pin xMax] - [$master getWidth]) / 2, [$core xMin]),
                     [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax] - [$master getHeight]) / 2, [$core yMin]),
                     [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend port_buffers [$buffer getName]
  }
  puts "port buffers: [llength $port_buffers] placed at their pins"

  # Repair would size them down to the test load of the SDC
  set_dont_touch [get_cells $port_buffers]
}

source $flow_dir/lib/scan_enable.tcl

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)

detailed_placement
optimize_mirroring
check_placement -verbose

report_area 4_place
if {[info exists ::env(DECODER_PATTERN)]} {
  report_split 4_place
}
report_timing 4_place
save_stage 4_place
