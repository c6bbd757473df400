# ============================================================================
# setup.tcl
# Libraries, constraints and layers of the slice
# ============================================================================

set platform $::env(PLATFORM_DIR)
set sdc_file $::env(SDC_FILE)
set sram_masters {fakeram_256x64 fakeram7_64x28}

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
# Reset synchronizer
# ----------------------------------------------------------------------------
# The band reset's release must reach the synchronizer's clear pins within
# the cycle it was launched in at the top. Placement put the two stages where
# their reset tree is, 140 um from the pin, behind eleven buffers (about 470
# ps at SS). The stages and the test bypass gate go next to the pin's buffer
# on its own net, and the tree after the synchronizer, a full-cycle path,
# carries the distance instead.
proc place_reset_synchronizer {port} {
  set port_net [net_of_port $port]
  set port_buffer [[lindex [$port_net getITerms] 0] getInst]
  set feed [[$port_buffer findITerm Y] getNet]

  # Loads behind the buffers that placement repair left on the net
  set loads {}
  set chain {}
  set queue [list $feed]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^BUFx} [[$inst getMaster] getName]]} {
        lappend chain $inst
        lappend queue [[$inst findITerm Y] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }

  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $feed
  }
  foreach inst $chain {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }

  # Each load, and a tie cell that feeds only it, stands beside the buffer
  lassign [centre_of [$port_buffer getBBox]] x y
  set moved {}
  foreach iterm $loads {
    set inst [$iterm getInst]
    if {[lsearch -exact $moved $inst] < 0} {
      lappend moved $inst
    }
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {![$pin isInputSignal] || $net eq "NULL" || [llength [$net getITerms]] != 2} {
        continue
      }
      foreach other [$net getITerms] {
        set tie [$other getInst]
        if {[$other isOutputSignal] && [string match TIE* [[$tie getMaster] getName]]} {
          lappend moved $tie
        }
      }
    }
  }
  foreach inst $moved {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  puts "reset: [llength $chain] buffers taken off $port, [llength $moved] cells moved to its buffer"
}
