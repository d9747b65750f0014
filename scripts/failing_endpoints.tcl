# Failing setup endpoints

source [file join [file dirname [info script]] one_corner.tcl]

set odb [setting LOOP_ODB]
set spef [setting LOOP_SPEF]
set out [setting ENDPOINTS_OUT]
require_files [list $odb $spef]
load_corner slow $odb $spef
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
source [setting SEZANA_SDC]
set_propagated_clock [all_clocks]
puts "Failing endpoints at SS on $odb with $spef, mode func, CORE_PERIOD_PS $::env(CORE_PERIOD_PS)"

proc arrival {pin kind} {
  if {$pin eq ""} { return "" }
  set value [get_property [get_pins $pin] arrival_${kind}_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} { return "" }
  return [format "%.1f" $value]
}
proc clock_pin_of {pin_name} {
  if {![string match */* $pin_name]} { return "" }
  set pins [get_pins -quiet $pin_name]
  if {[llength $pins] == 0} { return "" }
  set cell [get_cells -of_objects $pins]
  set clk [get_pins -quiet "[get_full_name $cell]/CLK"]
  if {[llength $clk] == 0} { return "" }
  return [get_full_name $clk]
}

# find_timing_paths objects crash get_property on some path ends (clock-gate
# checks), so read the summary report instead: start point, end point, slack
set summary "$out.summary"
report_checks -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 \
  -format summary > $summary
set fh [open $out w]
puts $fh "slack_ps\tstartpoint\tendpoint\tlaunch_ps\tcapture_ps"
set count 0
set in [open $summary r]
while {[gets $in line] >= 0} {
  if {[string match {\[WARNING*} $line]} {
    continue
  }
  # Drop the cell types in parentheses: start point, end point and slack remain
  regsub -all {\([^)]*\)} $line {} line
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] == 0 || [string match "Startpoint*" $line] || [string match "---*" $line]} {
    continue
  }
  if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 2]]} {
    error "unparsed summary line: $line"
  }
  lassign $fields start end slack
  set launch [arrival [clock_pin_of $start] max]
  set capture [arrival [clock_pin_of $end] min]
  puts $fh [format "%.1f\t%s\t%s\t%s\t%s" $slack $start $end $launch $capture]
  incr count
}
close $in
close $fh
puts "FAILING ENDPOINTS $count written to $out"
