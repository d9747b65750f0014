# Scan output buffers

# Buffer each scan output at its pin. Port buffering skips them, because
# test_mode holds their AND gates constant in the functional mode.
set block [ord::get_db_block]
set added 0
set present 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match "scan_out*" $name]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    error "place_ports: $name is unconnected"
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getMaster]
    }
  }
  if {$driver ne "" && [string match "BUF*" [$driver getName]]} {
    incr present
    continue
  }
  set box [$bterm getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  regsub -all {[][]} $name _ base
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [$net getName]] -location [list $x $y] \
    -buffer_name ${base}buffer -net_name ${base}buffered
  incr added
}
puts "place_ports: $added scan output buffers added, $present present"
set chains [expr {$::env(SCAN_CORE_CHAINS) + $::env(SCAN_FABRIC_CHAINS)}]
if {$added + $present != $chains} {
  error "place_ports: expected $chains scan outputs, found [expr {$added + $present}]"
}

# Move every port buffer to its pin, so that the port net stays short. The
# placer drew some of them tens of microns inward, and the timing models
# leave the port net out of their tables.
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set buffer [[lindex $iterms 0] getInst]
  if {![string match "BUF*" [[$buffer getMaster] getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr moved
}
puts "place_ports: $moved port buffers moved to their pins"

# Connect the buffers that placement has just added
global_connect
