# ============================================================================
# flat_timing.tcl
# Flat timing of the top with its slices inside
# ============================================================================

# FLAT_MODE and FLAT_CORNER pick the session's mode and corner, FLAT_SDC its
# constraints. FLAT_TOP is the top's netlist and parasitics as
# {module netlist spef}, FLAT_BLOCKS the same for each hardened block, and
# FLAT_PARASITICS is 0 to time without parasitics. Figures go to standard
# output as FIGURE lines, reports to FLAT_REPORTS.

set mode         $::env(FLAT_MODE)
set corner       $::env(FLAT_CORNER)
set sdc_file     $::env(FLAT_SDC)
set kit          $::env(FLAT_KIT)
set top          $::env(FLAT_TOP)
set blocks       $::env(FLAT_BLOCKS)
set parasitics   $::env(FLAT_PARASITICS)
set report_dir   $::env(FLAT_REPORTS)
set sram_masters {fakeram_256x64 fakeram7_64x28 fakeram7_256x32}

file mkdir $report_dir

proc fail {message} {
  puts "FLAT_ERROR $::mode $::corner: $message"
  exit 1
}

proc figure {name args} {
  puts [join [list FIGURE $name $::mode $::corner {*}$args] " "]
}

proc need_file {path} {
  if {![file readable $path]} {
    fail "missing file $path"
  }
}

proc nanoseconds {seconds} {
  return [format %.4f [expr {$seconds * 1e9}]]
}

# Runs a command with its messages captured, prints them, and returns them so
# that the caller can judge its warnings. The capture swallows errors, so the
# command runs inside a catch of its own.
proc captured {command} {
  set ::captured_text ""
  set ::captured_failed 0
  with_output_to_variable ::captured_text \
    "set ::captured_failed \[catch [list $command] ::captured_error\]"
  puts -nonewline $::captured_text
  if {$::captured_failed} {
    fail "[lindex $command 0]: $::captured_error"
  }
  return $::captured_text
}

proc warning_lines {text} {
  return [lsearch -all -inline -nocase -regexp [split $text "\n"] {^\[?(warning|error)}]
}

set start [clock seconds]
proc elapsed {} {
  return [expr {[clock seconds] - $::start}]
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The first release of each group, as the layout reads them. The SRAMs have a
# typical view only, which the constraints derate.
if {![dict exists {slow SS fast FF} $corner]} {
  fail "unknown corner $corner"
}
set process [dict get {slow SS fast FF} $corner]
set lib_files {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [lsort [glob -nocomplain $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_2*.lib*]]
    if {![llength $found]} {
      fail "no $group $vt $process library in $kit/lib/NLDM"
    }
    lappend lib_files [lindex $found 0]
  }
}
foreach master $sram_masters {
  lappend lib_files $kit/lib/NLDM/$master.lib
}
foreach path $lib_files {
  need_file $path
  read_liberty $path
}
puts "FLAT_STEP libraries [elapsed] s"

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# openroad links against physical views and keeps the hierarchy on request,
# which read_spef -path needs.
set link_options {}
if {[info commands ::ord::get_db] ne ""} {
  read_lef $kit/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $sram_masters {
    read_lef $kit/lef/$master.lef
  }
  set link_options -hier
}

lassign $top top_module top_netlist top_spef
foreach block $blocks {
  lassign $block module netlist spef
  need_file $netlist
  read_verilog $netlist
}
need_file $top_netlist
read_verilog $top_netlist
set text [captured [list link_design {*}$link_options $top_module]]

# The kit's tap cells have no timing view and stay black boxes. Anything else
# without one, a missing block netlist above all, stops the run. openroad
# also warns that its hierarchical link is new.
set black_boxes {}
foreach line [warning_lines $text] {
  if {[regexp {module (\S+) not found} $line -> master]
      || [regexp {LEF master (\S+) has no liberty cell} $line -> master]} {
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      lappend black_boxes $master
    }
  } elseif {![string match {*ORD-0011*} $line]} {
    fail "link: $line"
  }
}
if {[llength $black_boxes]} {
  fail "no netlist or timing view for [lsort -unique $black_boxes]"
}

# Instances of each block. openroad renames every instance's module but the
# first to MODULE_INSTANCE.
set block_instances {}
foreach block $blocks {
  lassign $block module netlist spef
  set instances {}
  foreach cell [get_cells -quiet -filter is_hierarchical *] {
    set name [get_full_name $cell]
    set reference [get_property $cell ref_name]
    if {[string first / $name] < 0 && $reference in [list $module ${module}_$name]} {
      lappend instances $name
    }
  }
  set instances [lsort $instances]
  if {![llength $instances]} {
    fail "$top_module has no instance of $module"
  }
  foreach instance $instances {
    lappend block_instances [list $instance $module $spef]
  }
}
figure flat_instances [llength [get_cells -hierarchical -quiet *]]
foreach entry $block_instances {
  figure flat_block_instance {*}[lrange $entry 0 1]
}
puts "FLAT_STEP netlists [elapsed] s"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Every SPEF name must land on the netlist: a net or pin that is not found
# means a wrong path or a file of another layout.
proc read_parasitics {path args} {
  need_file $path
  set text [captured [list read_spef {*}$args $path]]
  set lost [llength [lsearch -all -regexp [warning_lines $text] {not found}]]
  set other [lsearch -all -inline -not -regexp [warning_lines $text] {not found}]
  if {$lost || [llength $other]} {
    fail "read_spef $args $path: $lost names not found, [llength $other] other messages"
  }
}

if {$parasitics} {
  read_parasitics $top_spef
  foreach entry $block_instances {
    lassign $entry instance module spef
    read_parasitics $spef -path $instance
  }
  set text [captured {report_parasitic_annotation}]
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    fail "report_parasitic_annotation: unparsed report"
  }
  figure flat_unannotated_drivers $unannotated
  puts "FLAT_STEP parasitics [elapsed] s"
} else {
  puts "FLAT_WARNING $mode $corner: no parasitics are read, so wire delays are zero and the figures are not sign-off figures"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The trees are built, so port budgets count from each clock's mean arrival.
need_file $sdc_file
set stream [open $sdc_file]
set sdc_lines [split [read -nonewline $stream] "\n"]
close $stream

# A bound -to a slice's input pin ends at a pin of the slice's timing model
# at the top, but here that pin is hierarchical and the timer refuses it as
# an endpoint. The session reads a copy of the SDC in which such bounds run
# -through the pin to the registers it feeds, so the bound also covers the
# wire inside the slice.
set sdc_view {}
set bounded_pins {}
set through_bounds 0
foreach line $sdc_lines {
  if {[regexp {^(set_\S+\s.*)-to \[get_pins ([^]]+)\](.*)$} $line -> head pattern tail]} {
    set pins [get_pins -quiet {*}$pattern]
    set flags [lmap pin $pins {string is true -strict [get_property $pin is_hierarchical]}]
    if {[llength $pins] && 0 ni $flags} {
      set line "${head}-through \[get_pins $pattern\]$tail"
      incr through_bounds
      if {[string match set_max_delay* $head]} {
        lappend bounded_pins {*}$pins
      }
      puts "FLAT_NOTE $mode $corner: SDC bound runs through hierarchical pins: $line"
    }
  }
  lappend sdc_view $line
}
figure flat_sdc_through_bounds $through_bounds

# The timer stops the clock at a gate whose test enable is held at 1, which
# leaves every gated register of shift mode without a clock. Shift sessions
# free scan_en after reading the SDC, so that shift paths are timed with the
# functional ones at the shift clocks, against the SDC's own scan_en budget.

set sdc_copy $report_dir/[file tail $sdc_file]
set stream [open $sdc_copy w]
puts $stream [join $sdc_view "\n"]
close $stream

set ::clock_tree_built 1
set text [captured [list read_sdc $sdc_copy]]
if {[llength [warning_lines $text]]} {
  fail "read_sdc $sdc_copy: [join [warning_lines $text] {; }]"
}
set_propagated_clock [all_clocks]

if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  puts "FLAT_NOTE $mode $corner: scan_en is free, so shift and functional paths are both timed at the shift clocks"
}

# The top's constraints derate only its own SRAMs. The slices' tag memories
# get the same typical-view derate here as in the slice's constraints.
foreach master $sram_masters {
  set cells [get_lib_cells -quiet */$master]
  if {[llength $cells]} {
    set_timing_derate -early -cell_delay 0.90 $cells
    set_timing_derate -late  -cell_delay 1.10 $cells
  }
}
puts "FLAT_STEP constraints [elapsed] s"

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
set slacks [dict create \
  setup_wns [sta::worst_slack_cmd max] \
  hold_wns  [sta::worst_slack_cmd min] \
  setup_tns [sta::total_negative_slack_cmd max] \
  hold_tns  [sta::total_negative_slack_cmd min]]
# An unconstrained design reports a slack of 1e30 s
dict for {name value} $slacks {
  if {![string is double -strict $value] || abs($value) > 1e-3} {
    fail "no $name figure: $value"
  }
}
figure flat_setup_wns_ns [nanoseconds [dict get $slacks setup_wns]]
figure flat_setup_tns_ns [nanoseconds [dict get $slacks setup_tns]]
figure flat_hold_wns_ns  [nanoseconds [dict get $slacks hold_wns]]
figure flat_hold_tns_ns  [nanoseconds [dict get $slacks hold_tns]]
figure flat_setup_failing_endpoints [sta::endpoint_violation_count max]
figure flat_hold_failing_endpoints  [sta::endpoint_violation_count min]

foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach {side delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -path_group $name -group_path_count 1]
    if {[llength $paths]} {
      figure flat_${side}_wns_ns $name [nanoseconds [[lindex $paths 0] slack]]
    }
  }
}
puts "FLAT_STEP slack [elapsed] s"

# ----------------------------------------------------------------------------
# Bounds through slice pins
# ----------------------------------------------------------------------------
# The worst path through each pin must end on the SDC's bound and not on a
# clocked check only. The report lists the worst path to each endpoint
# behind the pin.
set bounds_report $report_dir/bounds.rpt
close [open $bounds_report w]
foreach pin $bounded_pins {
  set name [get_full_name $pin]
  set ends [find_timing_paths -path_delay max -through $pin]
  if {![llength $ends] || ![[lindex $ends 0] is_path_delay]} {
    fail "no bounded path through $name"
  }
  set end [lindex $ends 0]
  set launch [get_full_name [[[$end path] start_path] pin]]
  figure flat_through_bound_ns $name required [nanoseconds [$end data_required_time]] \
    slack [nanoseconds [$end slack]] from $launch
  report_checks -path_delay max -through $pin -group_path_count 10 \
    -endpoint_path_count 1 -digits 1 >> $bounds_report
}
puts "FLAT_STEP bounds [elapsed] s"

# ----------------------------------------------------------------------------
# Constraint check
# ----------------------------------------------------------------------------
set findings {
  {unconstrained endpoint}                 unconstrained_endpoints
  {input ports? missing set_input_delay}   inputs_without_delay
  {output ports? missing set_output_delay} outputs_without_delay
  {unclocked register/latch pin}           unclocked_register_pins
  {register/latch pins? with multiple}     multiple_clock_pins
  {combinational loop}                     combinational_loops
  {generated clocks? not connected}        unconnected_generated_clocks
}
set counts [dict create]
foreach {pattern finding} $findings {
  dict set counts $finding 0
}

set text [captured {check_setup -verbose}]
foreach line [warning_lines $text] {
  set known 0
  foreach {pattern finding} $findings {
    if {[regexp "^Warning: There (?:is|are) (\\d+) $pattern" $line -> count]} {
      dict set counts $finding $count
      set known 1
    }
  }
  if {!$known} {
    fail "check_setup: unparsed line '$line'"
  }
}
dict for {finding count} $counts {
  figure flat_check_setup $finding $count
}
set stream [open $report_dir/check_setup.rpt w]
puts $stream $text
close $stream
puts "FLAT_STEP check_setup [elapsed] s"

# ----------------------------------------------------------------------------
# Clock latency and skew
# ----------------------------------------------------------------------------
# A register's latency is taken midway between its early and late arrival, as
# the port budgets take it. SRAMs are no sinks of the tree and are left out.
proc owner {pin} {
  foreach entry $::block_instances {
    set instance [lindex $entry 0]
    if {[string first "$instance/" [get_full_name $pin]] == 0} {
      return $instance
    }
  }
  return top
}

proc statistics {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [expr {$sum / [llength $values]}] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set means [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set rise [lindex [$clock waveform] 0]
  set latencies [dict create]
  set blocked 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] ref_name] in $sram_masters} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set arrivals {}
    foreach side {min max} {
      set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
      if {$path eq "NULL" || $path eq ""} {
        break
      }
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> source] || $source ne $name} {
        fail "unexpected clock arrival at [get_full_name $pin]: [$path tag]"
      }
      lappend arrivals [expr {[$path arrival] - $rise}]
    }

    # Case analysis can stop the clock at a gate; such registers are counted
    # and their endpoints show up as unconstrained.
    if {[llength $arrivals] < 2} {
      incr blocked
      continue
    }
    dict lappend latencies [owner $pin] [expr {([lindex $arrivals 0] + [lindex $arrivals 1]) / 2}]
  }
  figure flat_${name}_registers_without_clock $blocked
  if {![dict size $latencies]} {
    fail "$name reaches no register"
  }

  set groups $latencies
  set slices {}
  foreach entry $block_instances {
    set instance [lindex $entry 0]
    if {[dict exists $latencies $instance]} {
      lappend slices {*}[dict get $latencies $instance]
    }
  }
  if {[llength $slices]} {
    dict set groups slices $slices
  }
  dict set groups all [concat {*}[dict values $latencies]]

  dict for {group times} $groups {
    lassign [statistics $times] mean low high
    figure flat_${name}_registers $group [llength $times]
    figure flat_${name}_latency_ns $group mean [nanoseconds $mean]
    figure flat_${name}_latency_ns $group min  [nanoseconds $low]
    figure flat_${name}_latency_ns $group max  [nanoseconds $high]
    dict set means $name $group $mean
  }

  # Spread over every register, and each group's mean against the top's
  lassign [statistics [dict get $groups all]] mean low high
  figure flat_${name}_skew_ns all [nanoseconds [expr {$high - $low}]]
  if {[dict exists $groups top]} {
    foreach group [dict keys $groups] {
      if {$group ni {top all}} {
        figure flat_${name}_skew_ns ${group}_to_top \
          [nanoseconds [expr {[dict get $means $name $group] - [dict get $means $name top]}]]
      }
    }
  }
}

# Skew between the launch and capture registers of timed paths
foreach side {setup hold} {
  set skew [worst_clock_skew -$side]
  if {![string is double -strict $skew]} {
    fail "no $side skew figure: $skew"
  }
  figure flat_path_skew_ns $side [nanoseconds [sta::time_ui_sta $skew]]
}
puts "FLAT_STEP latency [elapsed] s"

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -digits 1 > $report_dir/hold.rpt
report_tns -digits 1 >> $report_dir/setup.rpt
report_clock_skew -setup -digits 1 > $report_dir/skew.rpt
report_clock_skew -hold -digits 1 >> $report_dir/skew.rpt
puts "FLAT_STEP reports [elapsed] s"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set unconstrained [dict get $counts unconstrained_endpoints]
if {$unconstrained > 0} {
  fail "$unconstrained unconstrained endpoints (check_setup.rpt)"
}
set violated [expr {[dict get $slacks setup_wns] < 0 || [dict get $slacks hold_wns] < 0}]
if {$violated && [info exists ::env(FLAT_FAIL_ON_VIOLATION)] && $::env(FLAT_FAIL_ON_VIOLATION)} {
  puts "FLAT_VIOLATION $mode $corner: negative slack"
  exit 3
}
puts "FLAT_DONE $mode $corner [elapsed] s"
