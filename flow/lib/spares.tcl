# ============================================================================
# spares.tcl
# Spare cell groups over the standard-cell area
# ============================================================================

set spare_pitch [dbu $::env(SPARE_PITCH)]
set spare_reach [dbu $::env(SPARE_REACH)]
set row_height  [[site $::env(PLACE_SITE)] getHeight]
set core        [[block] getCoreArea]

# ----------------------------------------------------------------------------
# Standard-cell area
# ----------------------------------------------------------------------------
# Tap insertion left rows only where cells may stand: off the macros and
# their halos and, at the top, off the slices. Hold strips are blockages,
# kept for the hold buffers. The rows are sampled every fourth row and
# every 2.16 um.
set sample_step [dbu 2.16]
set blockages {}
foreach blockage [[block] getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set row_spans [dict create]
foreach row [[block] getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}

proc spare_free {x y} {
  set core [[block] getCoreArea]
  set height [[site $::env(PLACE_SITE)] getHeight]
  set row_y [expr {[$core yMin] + (($y - [$core yMin]) / $height) * $height}]
  if {![dict exists $::row_spans $row_y]} {
    return 0
  }
  set on_row 0
  foreach span [dict get $::row_spans $row_y] {
    if {$x >= [lindex $span 0] && $x < [lindex $span 1]} {
      set on_row 1
      break
    }
  }
  if {!$on_row} {
    return 0
  }
  foreach blocked $::blockages {
    lassign $blocked x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 0
    }
  }
  return 1
}

# A group is laid out from its site to the east and north, in lines of at
# most 8 um that end 1 um short of the next blockage or row end. A site
# needs 1 um free to its west and 3 um to its east over four rows, or
# legalization pushes the group into a hold strip. Slice channels at the
# top are 5.9 um wide, so a group there takes more, shorter lines.
set row_width [dbu 8.0]
set edge [dbu 1.0]
proc spare_site_free {x y} {
  foreach dx [list [expr {-$::edge}] 0 [dbu 1.5] [dbu 3.0]] {
    for {set line 0} {$line < 4} {incr line} {
      if {![spare_free [expr {$x + $dx}] [expr {$y + $line * $::row_height}]]} {
        return 0
      }
    }
  }
  return 1
}

proc spare_line_width {x y} {
  set step [dbu 0.54]
  set width 0
  while {$width < $::row_width && [spare_free [expr {$x + $width + $step + $::edge}] $y]} {
    incr width $step
  }
  return [expr {max($width, [dbu 2.0])}]
}

set samples {}
set eligible {}
dict for {row_y spans} $row_spans {
  if {(($row_y - [$core yMin]) / $row_height) % 4 != 0} {
    continue
  }
  set y [expr {$row_y + $row_height / 2}]
  foreach span $spans {
    lassign $span span_x0 span_x1
    for {set x [expr {$span_x0 + $sample_step / 2}]} {$x < $span_x1} {incr x $sample_step} {
      if {[spare_free $x $y]} {
        lappend samples [list $x $y]
        if {[spare_site_free $x $y]} {
          lappend eligible [list $x $y]
        }
      }
    }
  }
}
if {![llength $eligible]} {
  error "spares: no free rows found"
}

# ----------------------------------------------------------------------------
# Group sites
# ----------------------------------------------------------------------------
# One site for each grid square that holds room for a group, at the place
# nearest the square's centre. Squares only partly covered by rows can leave
# a corner farther than the reach from every site, so the first such sample
# then gets the nearest free site within the reach, until none is left. The
# report gives the farthest sample from any site.
set nearest [dict create]
foreach sample $eligible {
  lassign $sample x y
  set column [expr {($x - [$core xMin]) / $spare_pitch}]
  set line   [expr {($y - [$core yMin]) / $spare_pitch}]
  set centre_x [expr {[$core xMin] + $column * $spare_pitch + $spare_pitch / 2}]
  set centre_y [expr {[$core yMin] + $line * $spare_pitch + $spare_pitch / 2}]
  set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
  set key "$column,$line"
  if {![dict exists $nearest $key] || $distance < [lindex [dict get $nearest $key] 0]} {
    dict set nearest $key [list $distance $x $y]
  }
}
set sites {}
foreach key [lsort -dictionary [dict keys $nearest]] {
  lappend sites [lrange [dict get $nearest $key] 1 2]
}
set grid_sites [llength $sites]

set uncovered $samples
while {[llength $uncovered]} {
  set left {}
  foreach sample $uncovered {
    lassign $sample x y
    set covered 0
    foreach site $sites {
      if {hypot($x - [lindex $site 0], $y - [lindex $site 1]) <= $spare_reach} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend left $sample
    }
  }
  if {[llength $left]} {
    lassign [lindex $left 0] x y
    set best ""
    set best_distance inf
    foreach sample $eligible {
      set distance [expr {hypot($x - [lindex $sample 0], $y - [lindex $sample 1])}]
      if {$distance < $best_distance} {
        set best $sample
        set best_distance $distance
      }
    }
    if {$best_distance <= $spare_reach} {
      lappend sites $best
    }
    set left [lrange $left 1 end]
  }
  set uncovered $left
}

set farthest 0.0
foreach sample $samples {
  lassign $sample x y
  set closest inf
  foreach site $sites {
    set closest [expr {min($closest, hypot($x - [lindex $site 0], $y - [lindex $site 1]))}]
  }
  set farthest [expr {max($farthest, $closest)}]
}

# ----------------------------------------------------------------------------
# Group contents
# ----------------------------------------------------------------------------
# The spare flip-flop is a plain DFFHQNx1, which is all that a fix needs
# (D, CLK and QN). A scan flip-flop off the chains would fail the scan
# checks, which want every SDFH on a chain with SE on scan_en.
#
# A group holds whole copies of SPARE_CELLS, as many as bring all groups
# together to at least SPARE_AREA_PCT of the placed cell area, which grows
# by about a twentieth up to routing. Each copy has its own tie
# cell for its gates and one for its flip-flop.
set masters {}
set copy_area 0.0
foreach entry $::env(SPARE_CELLS) {
  lassign [split $entry :] name count
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no cell $name"
  }
  lappend masters [list $master $count]
  set copy_area [expr {$copy_area + $count * [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set tie_master [[ord::get_db] findMaster $::env(SPARE_TIE_CELL)]
set tie_area [expr {[microns [$tie_master getWidth]] * [microns [$tie_master getHeight]]}]
set copy_area [expr {$copy_area + 2 * $tie_area}]

set logic_area [cell_area [standard_cells]]
set target [expr {$::env(SPARE_AREA_PCT) / 100.0 * $logic_area}]
set copies [expr {max(1, int(ceil($target / ([llength $sites] * $copy_area))))}]

# ----------------------------------------------------------------------------
# Insertion
# ----------------------------------------------------------------------------
# Cells stand in those lines from the site, and legalization takes
# them from there. A site inside a region joins that region's group, since
# the placer keeps other cells out of a region. Tie nets are named apart
# from their cells: sign-off's netlist reader stops on a net and a cell of
# one name.
proc spare_kind {master} {
  regexp {^([A-Z]+[0-9]*?)(x[0-9p]+)?_} [$master getName] -> kind
  return [string tolower [string map {HQN {}} $kind]]
}

proc region_group {x y} {
  foreach region [[block] getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return [lindex [$region getGroups] 0]
      }
    }
  }
  return ""
}

set kept_cells {}
set kept_nets {}
set spare_count 0
set flops {}
set group_index 0
foreach site $sites {
  lassign $site site_x site_y
  set site_y [expr {[$core yMin] + (($site_y - [$core yMin]) / $row_height) * $row_height}]
  set prefix [format "spare_%03d" $group_index]
  set group [region_group $site_x $site_y]
  set x $site_x
  set y $site_y
  set members {}
  for {set copy 1} {$copy <= $copies} {incr copy} {
    set ties {}
    foreach role {gates flop} {
      set tie [odb::dbInst_create [block] $tie_master "${prefix}_tie_${role}_$copy"]
      set net [odb::dbNet_create [block] "${prefix}_low_${role}_$copy"]
      [$tie findITerm L] connect $net
      lappend members $tie
      dict set ties $role [list $tie $net]
    }
    lappend kept_cells [[lindex [dict get $ties gates] 0] getName]
    lappend kept_nets [[lindex [dict get $ties gates] 1] getName]

    foreach entry $masters {
      lassign $entry master count
      set kind [spare_kind $master]
      for {set number 1} {$number <= $count} {incr number} {
        set inst [odb::dbInst_create [block] $master "${prefix}_${kind}_${copy}_$number"]
        set register [is_register $inst]
        set net [lindex [dict get $ties [expr {$register ? "flop" : "gates"}]] 1]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $net
          }
        }
        lappend members $inst
        if {$register} {
          lappend flops [$inst getName]
        } else {
          lappend kept_cells [$inst getName]
        }
      }
    }
  }

  incr spare_count [llength $members]
  set line_width [spare_line_width $site_x [expr {$site_y + $row_height / 2}]]
  foreach inst $members {
    if {$x + [[$inst getMaster] getWidth] > $site_x + $line_width} {
      set x $site_x
      set y [expr {$y + $row_height}]
    }
    $inst setLocation [expr {min($x, [$core xMax] - [[$inst getMaster] getWidth])}] \
      [expr {min($y, [$core yMax] - $row_height)}]
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth]}]
    if {$group ne ""} {
      $group addInst $inst
    }
  }
  incr group_index
}

# The tree builder stops on a dont_touch flip-flop (ODB-0370), so the spare
# flip-flops and their tie cells stay free. Their clock is tied, which keeps
# them off every tree.
set_dont_touch [get_cells $kept_cells]
set_dont_touch [get_nets $kept_nets]
global_connect

set spare_area [expr {$copies * [llength $sites] * $copy_area}]
write_report spares [list \
  [format "%-20s %.1f" pitch_um $::env(SPARE_PITCH)] \
  [format "%-20s %d" grid_groups $grid_sites] \
  [format "%-20s %d" groups [llength $sites]] \
  [format "%-20s %d" copies_per_group $copies] \
  [format "%-20s %d" cells $spare_count] \
  [format "%-20s %d" flops [llength $flops]] \
  [format "%-20s %.1f" area_um2 $spare_area] \
  [format "%-20s %.2f" area_pct [expr {100.0 * $spare_area / $logic_area}]] \
  [format "%-20s %.1f" farthest_um [microns $farthest]]]
