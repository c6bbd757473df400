# ============================================================================
# setup.tcl
# Libraries, constraints and layers of the top
# ============================================================================

set platform $::env(PLATFORM_DIR)
set sdc_file $::env(SDC_FILE)
set sram_masters {fakeram_256x64 fakeram7_256x32}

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
# Slice views
# ----------------------------------------------------------------------------
# The routed slice's abstract, and its timing view of each corner, written
# one corner a session.
lappend lef_files build/tmu_slice/tmu_slice.lef
set extra_lib_files [dict create]
foreach corner {slow typical fast} {
  dict set extra_lib_files $corner build/tmu_slice/tmu_slice_${corner}.lib
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Puts a PIN_BUFFER_CELL between each named signal port and its logic, at the
# pin, in the placement region that the pin lies in, and keeps it from
# repair. The chain ports are buffered after stitching, which reconnects them.
proc buffer_port_pins {names} {
  set master [[ord::get_db] findMaster $::env(PIN_BUFFER_CELL)]
  set core   [[block] getCoreArea]
  set made   {}
  foreach name $names {
    set bterm [[block] findBTerm $name]
    set net   [$bterm getNet]
    if {$net eq "NULL"} {
      error "port $name has no net"
    }
    set buffer [odb::dbInst_create [block] $master port_buffer_[regsub -all {\W} $name _]]
    set inner  [odb::dbNet_create [block] port_net_[regsub -all {\W} $name _]]
    if {[$bterm getIoType] eq "INPUT"} {
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    } else {
      $bterm disconnect
      $bterm connect $inner
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
      # The port's net keeps the port's name, which sign-off reads as one
      # net with the port
      set port_name  [$net getName]
      set inner_name [$inner getName]
      $inner rename ${inner_name}_swap
      $net rename $inner_name
      $inner rename $port_name
    }

    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax] - [$master getWidth]) / 2, [$core xMin]),
                     [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax] - [$master getHeight]) / 2, [$core yMin]),
                     [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach region [[block] getRegions] {
      foreach box [$region getBoundaries] {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          [lindex [$region getGroups] 0] addInst $buffer
        }
      }
    }
    lappend made [$buffer getName]
  }
  set_dont_touch [get_cells $made]
  puts "port buffers: [llength $made] placed at their pins"
}

# Signal ports that get a buffer: all but the clocks, the case analysis
# inputs and unread inputs, with or without the chain ports
proc buffered_ports {with_chains} {
  set names {}
  foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL" || $name in {tex_clk fab_clk apb_clk scan_en test_mode}} {
      continue
    }
    if {[string match scan_* $name] != $with_chains} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || ([$bterm getIoType] eq "INPUT" && [llength [$net getITerms]] == 0)} {
      continue
    }
    lappend names $name
  }
  return $names
}
