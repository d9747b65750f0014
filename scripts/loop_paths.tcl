# Micro-rotation loop and direction-bit paths

source [file join [file dirname [info script]] one_corner.tcl]

# Read the slow corner only, with the extracted parasitics
set odb [setting LOOP_ODB]
set spef [setting LOOP_SPEF]
require_files [list $odb $spef]
load_corner slow $odb $spef
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
source [setting SEZANA_SDC]
set_propagated_clock [all_clocks]
puts "Loop paths at SS on $odb with $spef, mode func"

# Clock arrival at a register's clock pin
proc clock_arrival {pin_name kind} {
  set pin [get_pins $pin_name]
  set value [get_property $pin arrival_${kind}_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    error "no clock arrival at $pin_name"
  }
  return $value
}

proc clock_pin {register_pin} {
  set cell [get_cells -of_objects [get_pins $register_pin]]
  return "[get_full_name $cell]/CLK"
}

# Report the worst setup path into each group of pins
set worst_by_kind [dict create]
proc report_group {kind name pins {from {}}} {
  global worst_by_kind
  if {[llength $pins] == 0} {
    error "no pins for $kind $name"
  }
  if {[llength $from]} {
    set paths [find_timing_paths -path_delay max -from $from -to $pins -group_path_count 1]
  } else {
    set paths [find_timing_paths -path_delay max -to $pins -group_path_count 1]
  }
  if {[llength $paths] != 1} {
    error "no timed path for $kind $name"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set launch "port"
  if {[string match */QN $start] || [string match */CLK $start]} {
    set launch [format "%.1f" [clock_arrival [clock_pin $start] max]]
  }
  set capture [format "%.1f" [clock_arrival [clock_pin $end] min]]
  puts [format "LOOP %-9s %-58s slack %7.1f ps  launch %6s ps  capture %6s ps  %s -> %s" \
    $kind $name $slack $launch $capture $start $end]
  if {![dict exists $worst_by_kind $kind] || $slack < [lindex [dict get $worst_by_kind $kind] 0]} {
    dict set worst_by_kind $kind [list $slack $name]
  }
}

# Report each cell's rotator loop, and the worst path from anywhere into it
set patterns {
  diagonal {*u_diagonal/x*/D *u_diagonal/y*/D}
  off-diagonal {*u_offdiagonal/rotator*x_held*/D *u_offdiagonal/rotator*y_held*/D}
}
set cells [dict create]
dict for {kind globs} $patterns {
  foreach glob $globs {
    foreach pin [get_pins -hierarchical -filter "full_name =~ u_rotation_array/column$glob"] {
      set name [get_full_name $pin]
      set cell [file dirname [file dirname $name]]
      dict lappend cells $cell $pin
    }
  }
}
puts "Rotator loops in [dict size $cells] cells"
if {[dict size $cells] == 0} {
  error "no rotator loop registers found"
}
foreach cell [lsort [dict keys $cells]] {
  set pins [dict get $cells $cell]
  set registers [get_cells -of_objects $pins]
  report_group loop $cell $pins $registers
  report_group into $cell $pins
}

# Report each direction-bit copy, into it and from it into the adders
set copies [get_cells -hierarchical -filter "full_name =~ u_rotation_array/*direction_late*"]
puts "Direction-bit copies: [llength $copies]"
if {[llength $copies] == 0} {
  error "no direction-bit copies"
}
foreach copy $copies {
  set name [get_full_name $copy]
  report_group direction $name [get_pins $name/D]
}
foreach copy $copies {
  set name [get_full_name $copy]
  set paths [find_timing_paths -path_delay max -from $copy -group_path_count 1]
  if {[llength $paths] != 1} {
    error "no timed path from $name"
  }
  set path [lindex $paths 0]
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  puts [format "LOOP %-10s %-62s slack %7.1f ps  launch %6.1f ps  capture %6.1f ps  -> %s" \
    fanout $name $slack [clock_arrival $name/CLK max] [clock_arrival [clock_pin $end] min] $end]
  if {![dict exists $worst_by_kind fanout] || $slack < [lindex [dict get $worst_by_kind fanout] 0]} {
    dict set worst_by_kind fanout [list $slack $name]
  }
}

# Summarise
dict for {kind worst} $worst_by_kind {
  puts [format "LOOP WORST %-10s %7.1f ps at %s" $kind {*}$worst]
}
