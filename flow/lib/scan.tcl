# ============================================================================
# scan.tcl
# Scan flop swap and clock gate test enables
# ============================================================================

source $::env(FLOW_DIR)/lib/common.tcl
source $flow_dir/$level/setup.tcl
load_stage 1_floorplan

set scan_enable [net_of_port scan_en]

# ----------------------------------------------------------------------------
# Flop swap
# ----------------------------------------------------------------------------
# Every DFFHQNxN becomes SDFHxN of the same threshold voltage, under the same
# name, on the same nets and in the same placement group. Reset and
# synchronizer stages keep their flops: they have no scan twin with an
# asynchronous clear, and a chain must never pass through a synchronizer.
set swapped 0
set kept    0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    continue
  }
  set name [$inst getName]
  if {[regexp -- $::env(SCAN_EXCLUDE) $name]} {
    incr kept
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_${vt}]
  if {$scan_master eq "NULL"} {
    error "no scan flop for [$master getName]"
  }

  set group [$inst getGroup]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create [block] $scan_master $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $flop
  }
  incr swapped
}
puts "scan: $swapped flops swapped, $kept left unscanned"

# ----------------------------------------------------------------------------
# Clock gate test enables
# ----------------------------------------------------------------------------
# Synthesis ties SE of each gate low. Its tie cell goes when it has no other
# load.
set gates 0
foreach inst [[block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm SE]
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect $scan_enable
  remove_dangling_tie $old_net
  incr gates
}
puts "scan: $gates clock gates enabled by scan_en"

report_area 2_scan
save_stage 2_scan
