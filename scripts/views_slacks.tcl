# Port slacks of one SDC at one corner

source [file join [file dirname [info script]] one_corner.tcl]

set corner [setting VIEWS_SLACKS_CORNER]
set sdc [setting VIEWS_SLACKS_SDC]
set out_path [setting VIEWS_SLACKS_OUT]
require_files [list [setting VIEWS_ODB] [setting VIEWS_SPEF] $sdc]
puts "Port slacks at $corner, func mode, core period [setting CORE_PERIOD_PS] ps, with $sdc"

# Load one corner
load_corner $corner $::env(VIEWS_ODB) $::env(VIEWS_SPEF)

# Read the constraints with the tree built. VIEWS_SLACKS_REFERENCE=both
# leaves SEZANA_CORNER unset, so that the hand-off SDC counts from the
# register nearest both corners' means.
set ::SIGNOFF_MODE func
if {[info exists ::env(VIEWS_SLACKS_REFERENCE)] && $::env(VIEWS_SLACKS_REFERENCE) eq "both"} {
  unset -nocomplain ::env(SEZANA_CORNER)
  puts "Reference registers for both corners"
} else {
  set ::SEZANA_CORNER $corner
}
set ::clock_tree_built 1
source $sdc

# Take the worse of two slacks, INF for none
proc worse {a b} {
  if {$a eq "INF"} {
    return $b
  }
  if {$b eq "INF"} {
    return $a
  }
  return [expr {min($a, $b)}]
}

# Write the worst setup and hold slack of each port. An input is measured on
# the pins of its net, because the port itself reports the input delay as a
# slack when it reaches no timed pin (unloaded or held by case analysis).
set channel [open $out_path w]
set count 0
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  set setup INF
  set hold INF
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name]] {
    if {[get_property $pin direction] eq "input"} {
      set setup [worse $setup [get_property $pin slack_max]]
      set hold [worse $hold [get_property $pin slack_min]]
    }
  }
  puts $channel [join [list $name $setup $hold] "\t"]
  incr count
}
foreach port [all_outputs] {
  puts $channel [join [list [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]] "\t"]
  incr count
}
close $channel
puts "Slacks of $count ports written to $out_path"
