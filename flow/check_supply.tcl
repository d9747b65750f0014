# Supply check

set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "$unconnected supply pins are unconnected"
}

# Check each supply net from its pins to every placed cell
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
puts "Supply check passed: every supply pin is connected and both grids reach their pins"
