# Scan chain trace and netlist for the flush simulation

read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
set out_dir $::env(SCAN_DIR)

# Search a net's fan-out, through buffers, inverters and the test_mode
# gates, for the next scan flop or scan output; count the inversions
proc next_stop {net {depth 0}} {
  if {$depth > 16} {
    return [list none "" 0]
  }
  foreach bterm [$net getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} {
      return [list port [$bterm getName] 0]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [string match "SDF*" [[[$iterm getInst] getMaster] getName]]
        && [[$iterm getMTerm] getName] eq "SI"} {
      return [list flop [$iterm getInst] 0]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB|AND2)} $master]} {
      continue
    }
    if {[string match "AND2*" $master] && ![string match "scan_*_gate_*" [$inst getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lassign [next_stop [$output getNet] [expr {$depth + 1}]] kind object inversions
        if {$kind ne "none"} {
          if {[string match "INV*" $master]} {
            incr inversions
          }
          return [list $kind $object $inversions]
        }
      }
    }
  }
  return [list none "" 0]
}

# Find the clock port behind a flop, through the tree's buffers and
# inverters and the clock gates
proc clock_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match "ICG*" $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Trace every chain from its scan input. A chain must stay in one clock
# domain, because the SDC's clock-to-clock false paths leave the shift
# hold between domains untimed.
set chains [open $out_dir/chains.txt w]
set mixed 0
set index 0
while {[set bterm [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {
  set length 0
  set inversions 0
  set roots [dict create]
  set net [$bterm getNet]
  while {1} {
    lassign [next_stop $net] kind object step
    incr inversions $step
    if {$kind eq "flop"} {
      incr length
      incr inversions
      dict lappend roots [clock_root $object] [$object getName]
      set net [[$object findITerm QN] getNet]
    } else {
      break
    }
  }
  if {$kind ne "port" || $object ne "scan_out\[$index\]"} {
    error "scan chain $index: after $length flops it reaches '$object' instead of scan_out\[$index\]"
  }
  set root_names [lsort [dict keys $roots]]
  puts "Scan chain $index: $length flops, [expr {$inversions % 2 ? "inverting" : "non-inverting"}], clock root [join $root_names {, }]"
  if {[llength $root_names] != 1 || [lindex $root_names 0] eq ""} {
    foreach root $root_names {
      set flops [dict get $roots $root]
      puts "Scan chain $index: [llength $flops] flops on clock root '$root', for example [lindex $flops 0]"
    }
    incr mixed
  }
  puts $chains "$index $length [expr {$inversions % 2}]"
  incr index
}
close $chains
if {$mixed > 0} {
  error "scan chains: $mixed chains have more than one clock root or a flop without one"
}

# Leave out the physical-only cells, which have no function
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $out_dir/netlist.v
