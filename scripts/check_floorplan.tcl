# ============================================================================
# check_floorplan.tcl
# Floorplan and scan targets held against a placed level
# ============================================================================

# CHECK_LEVEL names the level and CHECK_DEF its layout. The flow's settings
# are read from the level's config.mk.

set level    $::env(CHECK_LEVEL)
set def_file $::env(CHECK_DEF)
set failures 0
set passes   0

# ============================================================================
# Targets
# ============================================================================
set targets [dict create \
  tmu_slice [dict create utilization 66.0 tolerance 1.0 max_layer M6 supply_layer M6 \
                         chains {0 8} chain_length 1600] \
  tmu_top   [dict create max_layer M7 supply_layer M9 chains {32 14} chain_length 1600 \
                         channel 10.0 slices 4 aspect {1.8 2.2}]]
set target [dict get $targets $level]

proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    incr ::passes
  } else {
    incr ::failures
    puts "FAIL $::level: $message"
  }
}

# ============================================================================
# Flow settings
# ============================================================================
set settings [dict create]
set stream [open flow/$level/config.mk]
while {[gets $stream line] >= 0} {
  if {[regexp {^export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
    set value [string map {$$ $} $value]
    dict set settings $name $value
    set ::env($name) $value
  }
}
close $stream

check {[dict get $settings MAX_ROUTING_LAYER] eq [dict get $target max_layer]} \
  "flow routes up to [dict get $settings MAX_ROUTING_LAYER], target [dict get $target max_layer]"
check {[dict get $settings SUPPLY_PIN_LAYER] eq [dict get $target supply_layer]} \
  "flow puts supply pins on [dict get $settings SUPPLY_PIN_LAYER], target [dict get $target supply_layer]"
check {[dict get $settings SCAN_MAX_LENGTH] <= [dict get $target chain_length]} \
  "flow allows chains of [dict get $settings SCAN_MAX_LENGTH] flops"
if {[dict exists $target utilization]} {
  check {abs([dict get $settings CORE_UTILIZATION] - [dict get $target utilization]) < 1e-6} \
    "flow sizes the core at [dict get $settings CORE_UTILIZATION]%"
}

# ============================================================================
# Layout
# ============================================================================
set ::env(SDC_FILE) ""
set flow_dir flow
source flow/$level/setup.tcl
foreach lef $lef_files {
  if {[file exists $lef]} {
    read_lef $lef
  }
}
read_def $def_file

set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# A DEF holds no core outline, and rows cut by macro columns understate it
set margin [expr {round([dict get $settings CORE_MARGIN] * $unit)}]
set core [odb::Rect]
$core init [expr {[$die xMin] + $margin}] [expr {[$die yMin] + $margin}] \
  [expr {[$die xMax] - $margin}] [expr {[$die yMax] - $margin}]

proc um {value} {
  return [expr {double($value) / $::unit}]
}

proc area {box} {
  return [expr {[um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
}

set macros {}
set cells {}
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master isEndCap] || [$master getType] eq "CORE_WELLTAP"} {
    lappend physical $inst
  } else {
    lappend cells $inst
  }
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
# Cell and macro area over core area, judged on the floorplan before scan
# and repair add cells.
if {[dict exists $target utilization] && [string match *1_floorplan* $def_file]} {
  set used 0.0
  foreach inst [concat $cells $macros] {
    set used [expr {$used + [area [$inst getBBox]]}]
  }
  set utilization [expr {100.0 * $used / [area $core]}]
  puts [format "%s: utilization %.2f%%" $level $utilization]
  check {abs($utilization - [dict get $target utilization]) <= [dict get $target tolerance]} \
    [format "utilization %.2f%%, target %.1f +- %.1f" $utilization \
      [dict get $target utilization] [dict get $target tolerance]]
}

# ----------------------------------------------------------------------------
# Macros, orientation and keep-outs
# ----------------------------------------------------------------------------
proc pin_side {inst} {
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
    incr count
  }
  return [expr {$sum / $count < $centre ? "west" : "east"}]
}

set halo_x [dict get $settings MACRO_ROWS_HALO_X]
set halo_y [dict get $settings MACRO_ROWS_HALO_Y]
set blockages [$block getBlockages]
set memories {}
set slices {}
foreach inst $macros {
  if {[lsearch -exact $sram_masters [[$inst getMaster] getName]] >= 0} {
    lappend memories $inst
  } else {
    lappend slices $inst
  }
}

foreach inst $memories {
  set name   [$inst getName]
  set orient [$inst getOrient]
  set box    [$inst getBBox]
  set side   [pin_side $inst]
  check {$orient in {R0 MY}} "$name is $orient, upright orientations only"
  check {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] &&
         [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]} "$name lies outside the core"

  # Data macros face the slice centre, tag macros the logic beside the tag
  # block
  if {$level eq "tmu_slice"} {
    set middle [expr {([$core xMin] + [$core xMax]) / 2.0}]
    set west_half [expr {([$box xMin] + [$box xMax]) / 2.0 < $middle}]
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
      set expected [expr {$west_half ? "east" : "west"}]
      check {$side eq $expected} "$name has its pins on the $side edge, away from the centre"
    } else {
      set expected [expr {$west_half ? "west" : "east"}]
      check {$side eq $expected} "$name has its pins on the $side edge, towards the other tag macros"
    }
  }

  # Nothing abuts the pin edge closer than two halos
  foreach other $memories {
    if {$other eq $inst} {
      continue
    }
    set near [$other getBBox]
    if {[$near yMax] <= [$box yMin] || [$near yMin] >= [$box yMax]} {
      continue
    }
    if {$side eq "west" && [$near xMax] <= [$box xMin]} {
      check {[um [expr {[$box xMin] - [$near xMax]}]] >= 2 * $halo_x} "$name pin edge is blocked by [$other getName]"
    }
    if {$side eq "east" && [$near xMin] >= [$box xMax]} {
      check {[um [expr {[$near xMin] - [$box xMax]}]] >= 2 * $halo_x} "$name pin edge is blocked by [$other getName]"
    }
  }

  # Hold-buffer strip in front of the pins
  set found 0
  foreach blockage $blockages {
    set strip [$blockage getBBox]
    if {![$blockage isSoft] || [$strip yMax] <= [$box yMin] || [$strip yMin] >= [$box yMax]} {
      continue
    }
    set gap [expr {$side eq "west" ? [$box xMin] - [$strip xMax] : [$strip xMin] - [$box xMax]}]
    if {$gap >= 0 && [um $gap] <= $halo_x + 1.0} {
      set found 1
    }
  }
  check {$found} "$name has no hold-buffer strip in front of its pins"
}

# Keep-outs: no cell inside a macro or its halo
set intruders 0
foreach inst $cells {
  if {![$inst isPlaced]} {
    continue
  }
  set cell [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$cell xMax] > [$box xMin] - $halo_x * $unit + 1 && [$cell xMin] < [$box xMax] + $halo_x * $unit - 1 &&
        [$cell yMax] > [$box yMin] - $halo_y * $unit + 1 && [$cell yMin] < [$box yMax] + $halo_y * $unit - 1} {
      incr intruders
      if {$intruders <= 5} {
        puts "  [$inst getName] lies in the keep-out of [$macro getName]"
      }
    }
  }
}
check {$intruders == 0} "$intruders cells in macro keep-outs"

# Taps: every row holds one, the slice channels' short rows too
set tap_master [[ord::get_db] findMaster [dict get $settings TAP_CELL_NAME]]
set tapped [dict create]
foreach inst $physical {
  if {[$inst getMaster] eq $tap_master} {
    lassign [$inst getLocation] x y
    dict lappend tapped $y $x
  }
}
set untapped 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if {[dict exists $tapped [$box yMin]]} {
    foreach x [dict get $tapped [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {!$found} {
    incr untapped
    if {$untapped <= 5} {
      puts "  row [$row getName] at [um [$box xMin]], [um [$box yMin]] has no tap"
    }
  }
}
check {$untapped == 0} "$untapped rows without a tap"

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The die is a rectangle of about 2:1, wider than tall, read as 1.8 to 2.2
set die_x [um [expr {[$die xMax] - [$die xMin]}]]
set die_y [um [expr {[$die yMax] - [$die yMin]}]]
puts [format "%s: die %.3f x %.3f um, %.1f um2, aspect %.3f" $level $die_x $die_y \
  [expr {$die_x * $die_y}] [expr {$die_x / $die_y}]]
if {[dict exists $target aspect]} {
  lassign [dict get $target aspect] aspect_min aspect_max
  check {$die_x / $die_y >= $aspect_min && $die_x / $die_y <= $aspect_max} \
    [format "die aspect %.3f:1, target %.1f to %.1f" [expr {$die_x / $die_y}] $aspect_min $aspect_max]
}

# ----------------------------------------------------------------------------
# Slices and channels
# ----------------------------------------------------------------------------
if {$level eq "tmu_top"} {
  check {[llength $slices] == [dict get $target slices]} "[llength $slices] slices placed"
  set row {}
  foreach inst $slices {
    check {[$inst getOrient] eq "R0"} "[$inst getName] is [$inst getOrient], slices stand R0"
    lappend row [list [[$inst getBBox] xMin] $inst]
  }
  set row [lsort -integer -index 0 $row]
  set index 0
  foreach entry $row {
    set inst [lindex $entry 1]
    check {[$inst getName] eq "u_slice$index"} "[$inst getName] stands at position $index from the west"
    incr index
  }
  for {set i 1} {$i < [llength $row]} {incr i} {
    set west [[lindex $row [expr {$i - 1}] 1] getBBox]
    set east [[lindex $row $i 1] getBBox]
    set channel [um [expr {[$east xMin] - [$west xMax]}]]
    puts [format "%s: channel %d %.3f um" $level $i $channel]
    check {$channel > 0 && $channel <= [dict get $target channel]} \
      [format "channel %d is %.3f um, at most %.1f" $i $channel [dict get $target channel]]
    check {[$east yMin] == [$west yMin]} "slices $i and [expr {$i - 1}] are not in one row"
  }
}

# ----------------------------------------------------------------------------
# Pins and layers
# ----------------------------------------------------------------------------
proc edge_of {bterm} {
  set box [$bterm getBBox]
  if {[$box yMax] >= [$::die yMax]} { return north }
  if {[$box yMin] <= [$::die yMin]} { return south }
  if {[$box xMin] <= [$::die xMin]} { return west }
  if {[$box xMax] >= [$::die xMax]} { return east }
  return inside
}

if {$level eq "tmu_slice"} {
  set sides {north {fp_* res_*} south {blkreq_* blk_* inval_* scan_* test_mode tex_clk tex_rst_n}}
} else {
  set sides {north {req_* rsp_*} south {axi_* apb_* *_clk *_rst_n scan_* test_mode}}
}

set tech [ord::get_db_tech]
set max_level [[$tech findLayer [dict get $target max_layer]] getRoutingLevel]
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        check {[[$box getTechLayer] getName] eq [dict get $target supply_layer]} \
          "supply pin $name on [[$box getTechLayer] getName]"
      }
    }
    continue
  }
  set edge [edge_of $bterm]
  set wanted ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $side
      }
    }
  }
  if {$edge ne $wanted} {
    incr misplaced
    puts "  $name is on the $edge edge, wanted $wanted"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      check {[[$box getTechLayer] getRoutingLevel] <= $max_level} "pin $name above [dict get $target max_layer]"
    }
  }
}
check {$misplaced == 0} "$misplaced pins on the wrong edge"

# Lane pins above their slice, AXI at the middle of the south edge
if {$level eq "tmu_top"} {
  set spans {}
  foreach entry $row {
    set box [[lindex $entry 1] getBBox]
    lappend spans [list [$box xMin] [$box xMax]]
  }
  set strays 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set lane -1
    if {[regexp {^req_sample\[(\d+)\]$} $name -> bit]} { set lane [expr {$bit / 64}] }
    if {[regexp {^rsp_texel\[(\d+)\]$} $name -> bit]}  { set lane [expr {$bit / 32}] }
    if {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction bit] && $bit < 32} { set lane [expr {$bit / 8}] }
    if {$lane < 0} {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    lassign [lindex $spans $lane] x0 x1
    if {$x < $x0 || $x > $x1} {
      incr strays
      puts "  $name is not above or below slice $lane"
    }
  }
  check {$strays == 0} "$strays lane pins outside their slice's span"

  set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
  set width  [expr {[$die xMax] - [$die xMin]}]
  foreach bterm [$block getBTerms] {
    if {[string match axi_* [$bterm getName]]} {
      set box [$bterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      check {abs($x - $middle) <= 0.1 * $width} "[$bterm getName] is not at the middle of the south edge"
    }
  }
}

# Supply wiring within the level's layers
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        set limit [[$tech findLayer [dict get $target supply_layer]] getRoutingLevel]
        if {[$layer getRoutingLevel] > $limit} {
          check 0 "supply wire of [$net getName] on [$layer getName]"
          break
        }
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Chains are traced from each scan_in port over SI pins, through the
# buffers and inverter pairs that repair put in, to the scan_out port of the
# same index. A load reached through an odd number of inverters counts as
# not connected.
proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc reach {net} {
  set loads {}
  set ports {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set next {}
    foreach entry $queue {
      lassign $entry current parity
      if {$parity == 0} {
        foreach bterm [$current getBTerms] {
          lappend ports [$bterm getName]
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
          set flip [regexp {^(CK)?INV} [[$inst getMaster] getName]]
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [list [$out getNet] [expr {$parity ^ $flip}]]
            }
          }
        } elseif {$parity == 0} {
          lappend loads $iterm
        }
      }
    }
    set queue $next
  }
  return [list $loads $ports]
}

set stitched 0
foreach inst $cells {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    set si [[$inst findITerm SI] getNet]
    if {$si ne "NULL" && [llength [$si getITerms]] + [llength [$si getBTerms]] > 1} {
      set stitched 1
      break
    }
  }
}

if {$stitched} {
  lassign [dict get $target chains] first count
  set on_chain [dict create]
  for {set index $first} {$index < $first + $count} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    check {$port ne "NULL"} "no port scan_in\[$index\]"
    if {$port eq "NULL"} {
      continue
    }
    set net [$port getNet]
    set length 0
    set ended 0
    while {$net ne "NULL" && $length <= 20000} {
      lassign [reach $net] loads ports
      if {"scan_out\[$index\]" in $ports} {
        set ended 1
        break
      }
      set next ""
      foreach iterm $loads {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set next [$iterm getInst]
        }
      }
      if {$next eq ""} {
        break
      }
      dict set on_chain [$next getName] $index
      incr length
      set net [[$next findITerm QN] getNet]
    }
    puts [format "%s: chain %2d %5d flops" $level $index $length]
    check {$ended} "chain $index does not reach scan_out\[$index\]"
    check {$length > 0 && $length <= [dict get $target chain_length]} \
      "chain $index has $length flops, at most [dict get $target chain_length]"
  }

  set loose 0
  set unscanned 0
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && ![dict exists $on_chain [$inst getName]]} {
      incr loose
    }
    if {[string match DFFHQN* $master] && ![regexp -- [dict get $settings SCAN_EXCLUDE] [$inst getName]]} {
      incr unscanned
    }
  }
  check {$loose == 0} "$loose scan flops on no chain"
  check {$unscanned == 0} "$unscanned functional flops left without scan"

  # Every scan enable and clock gate test enable comes from scan_en
  lassign [reach [[$block findBTerm scan_en] getNet]] loads ports
  set enabled [dict create]
  foreach iterm $loads {
    if {[[$iterm getMTerm] getName] eq "SE"} {
      dict set enabled [[$iterm getInst] getName] 1
    }
  }
  set missing 0
  foreach inst $cells {
    if {[[$inst getMaster] findMTerm SE] ne "NULL" && ![dict exists $enabled [$inst getName]]} {
      incr missing
    }
  }
  check {$missing == 0} "$missing scan flops or clock gates with SE not on scan_en"
} else {
  puts "$level: chains not stitched in $def_file"
}

puts [format "%s: %d checks passed, %d failed (%s)" $level $passes $failures $def_file]
if {$failures} {
  exit 1
}
