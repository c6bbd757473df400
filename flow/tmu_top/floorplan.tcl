# ============================================================================
# floorplan.tcl
# Top outline, slice row, bands, memory row, pins and grid
# ============================================================================

set site_width [microns [[site $::env(PLACE_SITE)] getWidth]]
set row_height [microns [[site $::env(PLACE_SITE)] getHeight]]
set halo_x     $::env(MACRO_ROWS_HALO_X)
set halo_y     $::env(MACRO_ROWS_HALO_Y)
set channel    $::env(CHANNEL_WIDTH)
set endcap_width [microns [[[ord::get_db] findMaster $::env(TAP_CELL_NAME)] getWidth]]

proc snap {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value origin grid} {
  return [expr {$origin + floor(($value - $origin) / $grid + 1e-9) * $grid}]
}

# ============================================================================
# Sizes
# ============================================================================
# Slices come from their abstract. Memory macros are SRAMs, everything else
# that is a block is a slice.
set slices {}
set memories {}
foreach inst [macros] {
  if {[lsearch -exact $sram_masters [[$inst getMaster] getName]] >= 0} {
    lappend memories $inst
  } else {
    lappend slices $inst
  }
}
set slice_names {}
foreach inst $slices {
  lappend slice_names [$inst getName]
}
set slices {}
foreach name [lsort -dictionary $slice_names] {
  lappend slices [[block] findInst $name]
}
set slice_master [[lindex $slices 0] getMaster]
set slice_width  [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]

# Memory groups of the south band. Each bank's two data halves stand back
# to back, and its tag macro faces the second half, so that every pin edge
# faces a pin channel. A channel holds two halos, two end caps and two
# hold-buffer strips, soft blockages that the buffers may fill to
# HOLD_STRIP_FILL percent:
#   strip = inputs * buffers * buffer area / (macro height * fill)
proc bank_of {inst} {
  regexp {cbank(\d+)} [$inst getName] -> bank
  return $bank
}

set hold_master [[ord::get_db] findMaster $::env(HOLD_BUF_CELL)]
set hold_area   [expr {[microns [$hold_master getWidth]] * [microns [$hold_master getHeight]]}]
set strip_fill  [expr {$::env(HOLD_STRIP_FILL) / 100.0}]

set data_pairs {}
set tags {}
foreach bank {0 1 2 3} {
  set pair {}
  foreach inst $memories {
    if {[bank_of $inst] != $bank} {
      continue
    }
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
      lappend pair [$inst getName]
    } else {
      lappend tags [$inst getName]
    }
  }
  lappend data_pairs [lsort -dictionary $pair]
}
set tags [lsort -dictionary $tags]
# Each bank's group: its two data halves back to back, then its tag macro,
# whose pins face the second half's across one pin channel
set groups {}
foreach bank {0 1 2 3} {
  lappend groups [list {*}[lindex $data_pairs $bank] [lindex $tags $bank]]
}

set macro_height 0.0
set strip 0.0
foreach inst $memories {
  set master [$inst getMaster]
  set macro_height [expr {max($macro_height, [microns [$master getHeight]])}]
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ne "clk"} {
      incr inputs
    }
  }
  set need [expr {$inputs * $::env(HOLD_BUFFERS_PER_INPUT) * $hold_area \
    / ([microns [$master getHeight]] * $strip_fill)}]
  set strip [expr {max($strip, [snap $need $site_width])}]
}
set pin_channel [snap [expr {2 * ($halo_x + $endcap_width + $strip)}] $site_width]

set group_width $pin_channel
foreach name [lindex $groups 0] {
  set group_width [expr {$group_width + [microns [[[[block] findInst $name] getMaster] getWidth]]}]
}
puts [format "memory groups: %.3f um wide, pin channels %.3f um (strip %.3f um)" $group_width $pin_channel $strip]

# The outline is release 1.2's abstract (abstract.tbl, generated from its
# LEF), because the integrator places the top from that abstract.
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

# Core width = four slices and three channels. The channels carry only the
# tex_clk trunk, the descriptor write bus, the reset and the supply straps,
# and pins of neighbouring slices never face each other across them.
set row_width [expr {4 * $slice_width + 3 * $channel}]
if {abs($row_width - $core_width) > 1e-6} {
  error [format "outline: slice row %.3f um wide, held core %.3f um" $row_width $core_width]
}

# The south band's height follows from its own cell area: it stacks the
# memory row, its halo and a strip of rows across the core that holds the
# band's cells at BANK_STRIP_UTILIZATION, lower than the north band's,
# because the four block buses and the sixteen request channels run along
# the strip to every slice and overflowed it at 50%. The strip gives the
# bank logic rows above its own macros, where the band was otherwise only
# the memory row's height and the logic collected at its two ends. The
# memory row stands flush with the core's south edge, so it needs a halo on
# its north side only. The north band takes the rest of the held core, and
# the height that BAND_UTILIZATION would give it is printed beside it.
set band_density [expr {$::env(BAND_UTILIZATION) / 100.0}]
set north_cells [group_cells $::env(NORTH_PATTERN)]
set north_area  [cell_area $north_cells]
set south_area  [expr {[cell_area [standard_cells]] - $north_area}]
set bank_strip  [snap [expr {$south_area / ($::env(BANK_STRIP_UTILIZATION) / 100.0) / $core_width}] $row_height]
set south_band  [snap [expr {$macro_height + $halo_y + $bank_strip}] $row_height]
set north_band  [expr {$core_height - $south_band - [snap $slice_height $row_height]}]
set north_need  [snap [expr {$north_area / $band_density / $core_width}] $row_height]
if {$north_band < $row_height} {
  error [format "outline: held core %.3f um high leaves no north band" $core_height]
}

puts [format "bands: north %.1f um2 in %.2f um (%.2f um at %s%%), south %.1f um2 in %.2f um (strip %.2f um)" \
  $north_area $north_band $north_need $::env(BAND_UTILIZATION) $south_area $south_band $bank_strip]
puts [format "outline: held core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

initialize_floorplan \
  -die_area  [list $die_x0 $die_y0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site      $::env(PLACE_SITE)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set core    [[block] getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

# ============================================================================
# Slices
# ============================================================================
# One row, all R0, lane i at position i from the west, on the south band.
# place_macro puts each slice's pins on the top's routing tracks, which the
# router needs to reach them.
set slice_y [expr {$core_y0 + $south_band}]
set slice_x {}
set index 0
foreach inst $slices {
  set x [expr {$core_x0 + $index * ($slice_width + $channel)}]
  place_macro -macro_name [$inst getName] -location [list $x $slice_y] -orientation R0
  $inst setPlacementStatus FIRM
  lappend slice_x [microns [[$inst getBBox] xMin]]
  incr index
}

# ============================================================================
# North band region
# ============================================================================
# The request, remap, lane and result logic is fenced into the north band.
# Left free, the first placement pushed whole lanes out of the slice row to
# the south, and the chains stitched there held them in the south band, so
# that each of their paths crossed the slices twice.
#
# The group holds the band's registers, the logic that feeds them and the
# logic that they drive up to the next register, slice or port, such as the
# footprint and result muxes in front of the slice pins. Logic that also
# feeds a register or memory of the south band stays out of it, the reset
# and test bypass above all, whose fanout covers both bands.
proc cone {seeds forward} {
  set member [dict create]
  set queue $seeds
  while {[llength $queue]} {
    set next {}
    foreach inst $queue {
      foreach iterm [$inst getITerms] {
        if {$forward ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach other [$net getITerms] {
          if {$forward ? ![$other isInputSignal] : ![$other isOutputSignal]} {
            continue
          }
          set cell [$other getInst]
          set name [$cell getName]
          if {[dict exists $member $name] || [is_macro $cell] || [is_register $cell]} {
            continue
          }
          dict set member $name $cell
          lappend next $cell
        }
      }
    }
    set queue $next
  }
  return $member
}

set north_registers {}
set south_seeds $memories
foreach inst [standard_cells] {
  if {![is_register $inst]} {
    continue
  }
  if {[regexp -- $::env(NORTH_PATTERN) [$inst getName]]} {
    lappend north_registers $inst
  } else {
    lappend south_seeds $inst
  }
}
set taken [cone $south_seeds 0]
set north_group $north_registers
foreach cells [list [cone $north_registers 0] [cone $north_registers 1]] {
  dict for {name inst} $cells {
    if {![dict exists $taken $name]} {
      lappend north_group $inst
      dict set taken $name $inst
    }
  }
}

set north_y0 [expr {$slice_y + [snap $slice_height $row_height]}]
set region [odb::dbRegion_create [block] north]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [dbu $core_x0] [dbu $north_y0] [dbu $core_x1] [dbu $core_y1]
set group [odb::dbGroup_create $region north]
foreach inst $north_group {
  $group addInst $inst
}
puts [format "north region: %d cells (%.1f um2) above y = %.2f um" \
  [llength $north_group] [cell_area $north_group] $north_y0]

# ============================================================================
# Memory row
# ============================================================================
# Bank i's group stands flush with the core's south edge under slice i
# (BANK_SLICES names the slice of each bank). With all twelve macros in one
# row at the middle, the banks' logic, the block buses and the request
# channels met in a 150 um stretch of the band that the global router could
# not wire, and with the groups in pairs under the two middle slices the
# placed and routed top were slower (run record top_route). The first data
# half is R0 (pins west), the second mirrored (pins east), and the tag macro
# R0, facing it. The two halves stand MACRO_PAIR_GAP apart: the site grid
# left 20 nm between them, which breaks the M4 spacing of their edges.
set bank_slices $::env(BANK_SLICES)
foreach slice [lsort -unique $bank_slices] {
  set members [lsearch -all $bank_slices $slice]
  set span [expr {[llength $members] * $group_width + ([llength $members] - 1) * $pin_channel}]
  set x [expr {[lindex $slice_x $slice] + ($slice_width - $span) / 2.0}]
  foreach bank $members {
    foreach name [lindex $groups $bank] orient {R0 MY R0} {
      place_macro -macro_name $name -location [list [snap $x $site_width] $core_y0] -orientation $orient
      set x [microns [[[[block] findInst $name] getBBox] xMax]]
      if {$orient eq "MY"} {
        set x [expr {$x + $pin_channel}]
      } else {
        set x [expr {$x + $::env(MACRO_PAIR_GAP)}]
      }
    }
    set x [expr {$x + $pin_channel}]
  }
}

foreach inst $memories {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set pins_west [expr {[$inst getOrient] eq "R0"}]
  if {$pins_west} {
    set x1 [expr {[snap_down [expr {[microns [$box xMin]] - $halo_x}] $core_x0 $site_width] - $endcap_width}]
    set x0 [expr {$x1 - $strip}]
  } else {
    set x0 [expr {$core_x0 + [snap [expr {[microns [$box xMax]] + $halo_x - $core_x0}] $site_width] + $endcap_width}]
    set x1 [expr {$x0 + $strip}]
  }
  create_blockage -region [list $x0 [microns [$box yMin]] $x1 [microns [$box yMax]]] -soft
}

# ============================================================================
# Bank regions
# ============================================================================
# Each compressed bank's logic is fenced into the south band around its own
# macros, BANK_REGION_MARGIN to each side and up to the top of the macro row.
# Left free, the banks' registers gathered at the middle of the band, where
# the fill unit and the AXI pins pull, and the outer banks' tag outputs ran
# about 200 um to their compare (5 max-length buffers on bank 3's tag path).
# The placer keeps other cells out of a region, so the band between the
# regions and the strip of rows above them stay for the fill unit, the AXI
# master, the APB block and the block buses.
#
# The group is the bank's registers and the logic that feeds them or that
# they drive, less logic shared with another bank or with a register outside
# the banks. The block bus data registers (BANK_REGION_EXCLUDE) stay free, so
# that each settles between its macros and the slices. Held at the macros, a
# bus register of an outer bank drove about 360 um of wire to the far slice,
# and a region of their own in the middle of the strip kept the fill unit
# out of the middle, so that global routing failed across the middle channel.
set bank_seeds [dict create]
set other_seeds {}
foreach inst [concat $memories [standard_cells]] {
  if {![is_macro $inst] && ![is_register $inst]} {
    continue
  }
  set free [regexp -- $::env(BANK_REGION_EXCLUDE) [$inst getName]]
  if {[regexp {^u_ccache\.u_cbank(\d+)\.} [$inst getName] -> bank] && !$free} {
    dict lappend bank_seeds $bank $inst
  } elseif {![is_macro $inst] && ($free || ![regexp -- $::env(NORTH_PATTERN) [$inst getName]])} {
    lappend other_seeds $inst
  }
}

set bank_region_top [expr {$core_y0 + $macro_height + 2 * $halo_y}]
set owner [dict create]
foreach inst $north_group {
  dict set owner [$inst getName] north
}
dict for {name inst} [cone $other_seeds 0] {
  dict set owner $name shared
}
dict for {bank seeds} $bank_seeds {
  set registers {}
  foreach inst $seeds {
    if {![is_macro $inst]} {
      lappend registers $inst
    }
  }
  foreach cells [list [cone $seeds 0] [cone $registers 1]] {
    dict for {name inst} $cells {
      if {![dict exists $owner $name]} {
        dict set owner $name $bank
      } elseif {[dict get $owner $name] ni [list $bank north]} {
        dict set owner $name shared
      }
    }
  }
}

# Far request heads
# A bank's head for a slice HEAD_REGION_SLICES or more slices away takes its
# request across most of the die and passes its address on to the fill unit
# in the middle of the band. Held in the bank's region, the head of slice 0
# in bank 3 stood at the region's west edge with 2 ps left on both of those
# paths and 40 ps on its paths inside the bank, so the registers of such a
# head get a region of their own, HEAD_REGION_REACH wide, beside the bank's
# region on the side of their slice.
set far_heads [dict create]
dict for {bank seeds} $bank_seeds {
  set bank_slice [lindex $bank_slices $bank]
  foreach inst $seeds {
    if {[regexp {\.g_head\\?\[(\d+)\\?\]\.addr_q\\?\[} [$inst getName] -> slot]
        && abs($slot - $bank_slice) >= $::env(HEAD_REGION_SLICES)} {
      dict lappend far_heads [list $bank $slot] $inst
    }
  }
}
set far_members [dict create]
dict for {key insts} $far_heads {
  foreach inst $insts {
    dict set far_members [$inst getName] $key
  }
}

set bank_span [dict create]
foreach bank [lsort [dict keys $bank_seeds]] {
  set members {}
  foreach inst [dict get $bank_seeds $bank] {
    if {![is_macro $inst] && ![dict exists $far_members [$inst getName]]} {
      lappend members $inst
    }
  }
  dict for {name value} $owner {
    if {$value eq $bank} {
      lappend members [[block] findInst $name]
    }
  }
  set x0 $core_x1
  set x1 $core_x0
  foreach name [lindex $groups $bank] {
    set box [[[block] findInst $name] getBBox]
    set x0 [expr {min($x0, [microns [$box xMin]])}]
    set x1 [expr {max($x1, [microns [$box xMax]])}]
  }
  set x0 [expr {max($core_x0, $x0 - $::env(BANK_REGION_MARGIN))}]
  set x1 [expr {min($core_x1, $x1 + $::env(BANK_REGION_MARGIN))}]
  dict set bank_span $bank [list $x0 $x1]
  set region [odb::dbRegion_create [block] bank$bank]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dbu $x0] [dbu $core_y0] [dbu $x1] [dbu $bank_region_top]
  set group [odb::dbGroup_create $region bank$bank]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "bank %s region: %d cells (%.1f um2), x %.2f to %.2f um" \
    $bank [llength $members] [cell_area $members] $x0 $x1]
}

dict for {key insts} $far_heads {
  lassign $key bank slot
  lassign [dict get $bank_span $bank] x0 x1
  if {$slot < [lindex $bank_slices $bank]} {
    set x1 $x0
    set x0 [expr {max($core_x0, $x1 - $::env(HEAD_REGION_REACH))}]
  } else {
    set x0 $x1
    set x1 [expr {min($core_x1, $x0 + $::env(HEAD_REGION_REACH))}]
  }
  set region [odb::dbRegion_create [block] bank${bank}_head$slot]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dbu $x0] [dbu $core_y0] [dbu $x1] [dbu $bank_region_top]
  set group [odb::dbGroup_create $region bank${bank}_head$slot]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "bank %s head %s region: %d registers, x %.2f to %.2f um" $bank $slot [llength $insts] $x0 $x1]
}

# ============================================================================
# Pins
# ============================================================================
# Lane i's sample and texel bits stand above slice i. Handshakes and tags sit
# at the middle of the north edge, AXI at the middle of the south edge with
# APB to its west and clocks, resets, test ports and the fab_clk and apb_clk
# chains to its east. Slice chains leave under their slice.
#
# The top's twelve tex_clk chains are stitched in stripes from west to east,
# so chains 32 + 3i to 34 + 3i leave under slice i with the slice's own. From
# one group at the middle, the end of a west or east chain missed the half
# period that its port is timed at. Chain inputs stand west of the slice's
# memory group and outputs east of it, so that no chain port lies under a
# macro, which would keep the buffer at the pin away from it.
#
# The pins are placed from the held abstract's table, shape for shape, as
# at the slice, whose pin placer gave another result when only the source
# of the outline changed. Supply pins come from the grid.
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
# Port buffers
# ============================================================================
# Every port but the clocks, the case analysis inputs and the chain ports gets
# a buffer at its pin, joined to the region that the pin lies in. Buffered
# after global placement instead, the north pins' buffers were kept out of
# the north region, and legalization moved them behind three max-length
# buffers.
buffer_port_pins [buffered_ports 0]

# ============================================================================
# Taps and grid
# ============================================================================
# The slice channels keep a row strip between their halos, so that the
# tex_clk trunk and the long nets to the north band get repeaters there.
# Narrower row pieces are dropped.
tapcell \
  -distance       $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master  $::env(TAP_CELL_NAME) \
  -halo_width_x   $halo_x \
  -halo_width_y   $halo_y \
  -row_min_width  $::env(SLICE_ROW_MIN_WIDTH)

# Rails on M1 and M2 and straps on M5 and M6 feed the bands. M7 straps land
# on the slices' M6 supply pins and the M8 and M9 mesh carries the supply
# from the bumps, 50 um apart for each rail. Each slice draws 124 mA through
# the M7 straps over it, which stand at a 2.4 um pitch there, on top of the
# core grid's, and M8 and M9 each cover two thirds of the die. Their 1.0 um
# gaps are the least that the technology allows between straps this wide
# (0.5 um gave 106 router faults on M8). Wider M7 straps break the deck's
# 0.64 um limit on M7 width. With M7 at 3.6 um over
# the slices, M8 at 1.6 um on a 10 um pitch and M9 at 1.6 um on 25 um, the
# drop fed from the bumps was 3.0% on VDD and 3.2% on VSS, at the slices.
# The M6 to M7 and M8 to M9 cut pitches keep the via arrays inside the
# deck's cut spacing, which the grid's default arrays break.
#
# The band's M6 strap pairs stand clear of the slices' north edge, with the
# edge in the middle of the gap between two pairs. A pair 0.1 um above that
# edge got three overlapping M6 to M7 via arrays where the slices' M7 straps
# reach out to the M8 strap above, and the router reported 176 cut spacing
# faults on V6.
set m6_width   0.288
set m6_spacing 0.096
set m6_pitch   5.4
set pair_span  [expr {2 * $m6_width + $m6_spacing}]
set north_edge [expr {$slice_y + $slice_height}]
set m6_offset  [expr {$north_edge - ($pair_span + $m6_pitch) / 2.0 - $core_y0 + $m6_width / 2.0}]
set m6_offset  [expr {$m6_offset - floor($m6_offset / $m6_pitch) * $m6_pitch}]
set m6_offset  [expr {round($m6_offset * 1000.0) / 1000.0}]
puts [format "grid: M6 straps at offset %.3f um, slices' north edge at %.3f um" $m6_offset $north_edge]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe  -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe  -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe  -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe  -grid core -layer M8 -width 2.000 -spacing 1.000 -pitch 6.0  -offset 5.0
add_pdn_stripe  -grid core -layer M9 -width 2.000 -spacing 1.000 -pitch 6.0  -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells $sram_masters -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid memories -layers {M4 M5}

define_pdn_grid -name slices -voltage_domains CORE -macro -cells [$slice_master getName]
add_pdn_stripe  -grid slices -layer M7 -width 0.544 -spacing 0.544 -pitch 2.4 -offset 3.8
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid slices -layers {M7 M8}

pdngen
