# ============================================================================
# floorplan.tcl
# Slice outline, memory columns, regions, pins and grid
# ============================================================================

set site_width [microns [[site $::env(PLACE_SITE)] getWidth]]
set row_height [microns [[site $::env(PLACE_SITE)] getHeight]]
set halo_x     $::env(MACRO_ROWS_HALO_X)
set halo_y     $::env(MACRO_ROWS_HALO_Y)

proc snap {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value origin grid} {
  return [expr {$origin + floor(($value - $origin) / $grid + 1e-9) * $grid}]
}

# ============================================================================
# Outline
# ============================================================================
# The outline is release 1.2's abstract (abstract.tbl, generated from its
# LEF), because the top places the slice from that abstract. The outline
# that the synthesized area would give is still printed for comparison:
# core area = (synthesized cell area + macro area) / utilization, as tall
# as one memory column (half the data macros, a small gap between them and
# a halo at each end).
set outline [dict create]
set abstract_pins {}
set stream [open $flow_dir/$level/abstract.tbl r]
foreach line [split [read $stream] "\n"] {
  switch -- [lindex $line 0] {
    die - core {dict set outline [lindex $line 0] [lrange $line 1 4]}
    pin        {lappend abstract_pins [lrange $line 1 7]}
  }
}
close $stream
lassign [dict get $outline die]  die_x0 die_y0 die_x1 die_y1
lassign [dict get $outline core] core_x0 core_y0 core_x1 core_y1
set die_width   [expr {$die_x1 - $die_x0}]
set die_height  [expr {$die_y1 - $die_y0}]
set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

set cell_area  [cell_area [standard_cells]]
set macro_area [cell_area [macros]]
set derived_area [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]

set data_per_column 0
set data_height 0.0
foreach inst [macros] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    incr data_per_column
    set data_height [microns [[$inst getMaster] getHeight]]
  }
}
set data_per_column [expr {$data_per_column / 2}]
set column_height [expr {$data_per_column * $data_height + ($data_per_column - 1) * $::env(MACRO_STACK_GAP) \
  + 2 * $halo_y}]
if {$core_height < $column_height} {
  error [format "outline: core %.3f um high, memory column needs %.3f um" $core_height $column_height]
}
set derived_width [snap [expr {$derived_area / [snap $column_height $row_height]}] $site_width]

puts [format "outline: cells %.1f um2, macros %.1f um2, column %.1f um" $cell_area $macro_area $column_height]
puts [format "outline: held core %.3f x %.3f um, die %.3f x %.3f um, utilization %.2f%%" \
  $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "outline: synthesized area at %s%% would give a core %.3f um wide" \
  $::env(CORE_UTILIZATION) $derived_width]

initialize_floorplan \
  -die_area  [list $die_x0 $die_y0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site      $::env(PLACE_SITE)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set core   [[block] getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

# ============================================================================
# Memory columns
# ============================================================================
# Quad banks 0 and 1 stand in the west column, 2 and 3 in the east, each
# bank's two halves one above the other because they share address and
# enables. Pins are on the macro's left edge, so the west column is mirrored
# to face the centre. The column starts one halo above the south edge.
proc bank_macros {master} {
  set found {}
  foreach inst [macros] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

set data_macros [bank_macros fakeram_256x64]
set tag_macros  [bank_macros fakeram7_64x28]
set half        [expr {[llength $data_macros] / 2}]
set tag_half    [expr {[llength $tag_macros] / 2}]

set columns [dict create \
  west [dict create data [lrange $data_macros 0 [expr {$half - 1}]] orient MY] \
  east [dict create data [lrange $data_macros $half end] orient R0]]

dict for {side column} $columns {
  set orient [dict get $column orient]

  # A macro's first read pin sits on its bottom edge, and the router can't
  # reach it without a spacing fault when another macro abuts there, so
  # stacked macros stand a few tracks apart.
  set y [expr {$core_y0 + $halo_y}]
  foreach name [dict get $column data] {
    set master [[[block] findInst $name] getMaster]
    set width  [microns [$master getWidth]]
    set x [expr {$side eq "west" ? $core_x0 : $core_x1 - $width}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    set y [expr {[microns [[[[block] findInst $name] getBBox] yMax]] + $::env(MACRO_STACK_GAP)}]
  }
}

# ============================================================================
# Tag block
# ============================================================================
# The four tag macros stand in two back-to-back pairs at the middle of the
# north edge, among the footprint registers and the tag compare. Tag banks
# 0 and 1 face west and 2 and 3 east, so each pin edge opens onto the logic
# on its own side. The pairs stand MACRO_PAIR_GAP apart, since the site grid
# would leave their M4 edges too close.
set tag_master [[[block] findInst [lindex $tag_macros 0]] getMaster]
set tag_width  [microns [$tag_master getWidth]]
set tag_height [microns [$tag_master getHeight]]
set middle_x   [expr {($core_x0 + $core_x1) / 2.0}]
set west_x     [snap_down [expr {$middle_x - $::env(MACRO_PAIR_GAP) / 2.0 - $tag_width}] $core_x0 $site_width]
set east_x     [expr {$west_x + $tag_width + $::env(MACRO_PAIR_GAP)}]
set y          [snap_down [expr {$core_y1 - $halo_y - $tag_height}] $core_y0 $row_height]
foreach west [lrange $tag_macros 0 [expr {$tag_half - 1}]] east [lrange $tag_macros $tag_half end] {
  place_macro -macro_name $west -location [list $west_x $y] -orientation R0
  place_macro -macro_name $east -location [list $east_x $y] -orientation MY
  set y [snap_down [expr {$y - $::env(MACRO_STACK_GAP) - $tag_height}] $core_y0 $row_height]
}

foreach inst [macros] {
  $inst setPlacementStatus FIRM
}

# ============================================================================
# Hold-buffer strips
# ============================================================================
# Every macro input needs HOLD_BUFFERS_PER_INPUT buffers at the fast corner,
# placed between its pins and the logic. A soft blockage in front of each
# macro's pin edge keeps global placement out, and the buffers may later
# fill HOLD_STRIP_FILL percent of it:
#   width = inputs * buffers * buffer area / (macro height * fill)
# The strip starts behind the end caps that close the rows at the halo.
set hold_master [[ord::get_db] findMaster $::env(HOLD_BUF_CELL)]
set hold_area   [expr {[microns [$hold_master getWidth]] * [microns [$hold_master getHeight]]}]
set strip_fill  [expr {$::env(HOLD_STRIP_FILL) / 100.0}]
set endcap_width [microns [[[ord::get_db] findMaster $::env(TAP_CELL_NAME)] getWidth]]
set centre_x0 $core_x0
set centre_x1 $core_x1

foreach inst [macros] {
  set master [$inst getMaster]
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ne "clk"} {
      incr inputs
    }
  }
  set box [$inst getBBox]
  set height [microns [$box getDY]]
  set strip [snap [expr {$inputs * $::env(HOLD_BUFFERS_PER_INPUT) * $hold_area \
    / ($height * $strip_fill)}] $site_width]
  if {[$inst getOrient] eq "MY"} {
    set x0 [expr {$core_x0 + [snap [expr {[microns [$box xMax]] + $halo_x - $core_x0}] $site_width] + $endcap_width}]
    set x1 [expr {$x0 + $strip}]
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
      set centre_x0 [expr {max($centre_x0, $x1)}]
    }
  } else {
    set x1 [expr {[snap_down [expr {[microns [$box xMin]] - $halo_x}] $core_x0 $site_width] - $endcap_width}]
    set x0 [expr {$x1 - $strip}]
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
      set centre_x1 [expr {min($centre_x1, $x0)}]
    }
  }
  puts [format "hold strip %s: %d inputs, %.3f um wide" [$inst getName] $inputs $strip]
  create_blockage -region [list $x0 [microns [$box yMin]] $x1 [microns [$box yMax]]] -soft
}

# ============================================================================
# Decoder region
# ============================================================================
# The decoder lanes, with the logic that feeds their registers, take the
# southern part of the centre. Its height follows from their share of the
# cell area (common.tcl, decoder_split). The region is a guide only: other
# cells may enter it, and it is built only where it improves placement.
lassign [decoder_split] decoder_cells decoder_share split_y
puts [format "decoder region: %d cells, %.1f%% of the cell area, south of y = %.2f um" \
  [llength $decoder_cells] [expr {100.0 * $decoder_share}] $split_y]

if {$::env(DECODER_REGION) && [llength $decoder_cells]} {
  set region [odb::dbRegion_create [block] decoder]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dbu $centre_x0] [dbu $core_y0] [dbu $centre_x1] [dbu $split_y]
  set group [odb::dbGroup_create $region decoder]
  foreach inst $decoder_cells {
    $group addInst $inst
  }
}

# ============================================================================
# Pins
# ============================================================================
# Footprints and results face the remappers in the north band. Block
# traffic, invalidate and scan face the compressed cache in the south band,
# where the top's clock trunk also runs, so the clock and reset enter at the
# middle of the south edge. Each compressed bank's request channel and block
# bus take a quarter of the south edge, bank 0 at the west and bank 3 at the
# east, in the order of the banks' macros under the slice row. A bus then
# reaches the far slices' pins at their near end: bank 0's path to slice 3
# is about three quarters of a slice shorter than with the pins mixed along
# the edge.
#
# The pins are placed from the held abstract's table, shape for shape. The
# pin placer, given the same regions, moved 680 of the 948 pins when only
# the source of the outline changed (its regions are computed from the die
# width). Supply pins come from the grid.
set tech [[ord::get_db] getTech]
set placed 0
foreach row $abstract_pins {
  lassign $row name direction layer x0 y0 x1 y1
  if {$name in {VDD VSS}} {
    continue
  }
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "pins: $name of abstract.tbl is no port of $level"
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  $bpin setPlacementStatus PLACED
  incr placed
}
foreach bterm [[block] getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [llength [$bterm getBPins]] == 0} {
    error "pins: port [$bterm getName] has no row in abstract.tbl"
  }
}
puts "pins: $placed shapes placed from abstract.tbl"

# ============================================================================
# Taps and grid
# ============================================================================
tapcell \
  -distance       $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master  $::env(TAP_CELL_NAME) \
  -halo_width_x   $halo_x \
  -halo_width_y   $halo_y

# Rails on M1 and M2, straps on M5 and M6, supply pins on the M6 straps for
# the top's M7 to land on. The memories' M4 rails join straps of their own
# on M5.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe  -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe  -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# A tag macro draws its current over eight M4 rails, and only two M6
# straps cross it, so the straps over the memories stand three times as
# close as in the core and are wide enough for five cuts in each via to M6.
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells $sram_masters -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_stripe  -grid memories -layer M5 -width 0.408 -spacing 0.072 -pitch 1.8 -offset 0.300
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen
