# Reference registers of the port budgets

source [file join [file dirname [info script]] one_corner.tcl]

set mode [setting VIEWS_REFERENCE_MODE]
set corner [setting VIEWS_REFERENCE_CORNER]
set out_path [setting VIEWS_REFERENCE_OUT]
require_files [list [setting VIEWS_ODB] [setting VIEWS_SPEF] [setting SEZANA_SDC]]
puts "Reference registers of $::env(VIEWS_ODB), mode $mode, corner $corner"

# Load one corner. With both corners loaded the FF clock arrivals come out
# about 6 ps early on this layout, and at_mean_arrival would rank the
# registers on them.
load_corner $corner $::env(VIEWS_ODB) $::env(VIEWS_SPEF)

# Read the project's constraints, which call at_mean_arrival. The core period
# does not move the tree, so either grade's serves.
set ::SIGNOFF_MODE $mode
set ::CORE_PERIOD_PS 1176
set ::clock_tree_built 1
source $::env(SEZANA_SDC)

# Distance in ps of a register's rising edge from the mean, as at_mean_arrival
# ranks it; empty for a register clocked on the falling edge
proc offset {pin clock mean} {
  set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $rising $clock $::corner]} {
    return ""
  }
  return [format %.4f [expr {([dict get $rising $clock $::corner] - $mean) * 1e12}]]
}

# Record the register that at_mean_arrival picks for each clock, the latest
# register, which makes a bad reference for the check of the hand-off SDC,
# and the distance of every register from the mean, from which the writer
# picks the register nearest both corners' means
set channel [open $out_path w]
foreach clock {core_clk fabric_clk} {
  set nearest [lindex [at_mean_arrival $clock] end]
  lassign [::clock_arrival::measure $clock] name pins means
  set mean [dict get $means $corner]
  set offsets {}
  set latest ""
  dict for {pin times} $pins {
    set value [offset $pin $clock $mean]
    if {$value ne ""} {
      dict set offsets [get_full_name $pin] $value
    }
    if {$latest eq "" || [dict get $times $corner] > [dict get $pins $latest $corner]} {
      set latest $pin
    }
  }
  set mean_ps [format %.3f [expr {$mean * 1e12}]]
  foreach role {nearest latest} pin [list $nearest $latest] {
    set row [dict create odb $::env(VIEWS_ODB) mode $mode corner $corner clock $clock role $role \
      pin [get_full_name $pin] offset [offset $pin $clock $mean] mean $mean_ps]
    puts $channel $row
    puts "$mode $corner $clock $role: [dict get $row pin], [dict get $row offset] ps from the mean of $mean_ps ps"
  }
  puts $channel [dict create odb $::env(VIEWS_ODB) mode $mode corner $corner clock $clock role registers \
    offsets $offsets mean $mean_ps]
  puts "$mode $corner $clock: [dict size $offsets] of [dict size $pins] registers on the rising edge"
}
close $channel
puts "Reference registers written to $out_path"
