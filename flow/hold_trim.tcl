# Hold candidates for the Vt trim

source [file join [file dirname [info script]] .. scripts one_corner.tcl]

# Time the filled database at FF with the final report's extraction, in a
# session of its own, since with both corners loaded the FF clock arrivals
# come out about 6 ps early.
set odb $::env(RESULTS_DIR)/6_1_fill.odb
set spef $::env(RESULTS_DIR)/6_final.spef
require_files [list $odb $spef]
load_corner fast $odb $spef
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
source [setting SEZANA_SDC]
set_propagated_clock [all_clocks]
set margin [setting HOLD_TRIM_MARGIN_PS]
set limit [setting TRIM_LIMIT]
set list_file [setting HOLD_TRIM_LIST]
puts "hold_trim: hold at FF on $odb, margin $margin ps"

# List the launch register of every hold path below the margin. A slower
# flavour of that register adds its clock-to-output delay to the path and
# keeps footprint and pins, where a buffer on the path would need placement
# and routing again. The Vt trim checks its setup room at SS before it swaps.
set candidates [dict create]
foreach path [find_timing_paths -path_delay min -group_path_count $limit -endpoint_path_count 1 -slack_max $margin] {
  set start [get_property $path startpoint]
  set slack [get_property $path slack]
  set end [get_full_name [get_property $path endpoint]]
  if {[get_property $start direction] ne "output"} {
    puts [format "hold_trim: WARNING the path to %s at %.2f ps starts at a port, left" $end $slack]
    continue
  }
  set cell [get_cells -of_objects $start]
  set name [get_full_name $cell]
  set master [[[sta::sta_to_db_inst $cell] getMaster] getName]
  if {![regexp {^(SDF.*)_ASAP7_75t_(SL|L)$} $master]} {
    puts [format "hold_trim: WARNING the path to %s at %.2f ps starts at %s (%s), left" $end $slack $name $master]
    continue
  }
  if {![dict exists $candidates $name]} {
    dict set candidates $name $slack
    puts [format "hold_trim: %s (%s) launches the path to %s at %.2f ps" $name $master $end $slack]
  }
}

# List every gate whose output has less than the guard of hold at FF. The
# setup pass of the Vt trim gives none of them SLVT, since a faster gate
# shortens each hold path through it.
set guard [setting HOLD_TRIM_GUARD_PS]
set guarded [dict create]
foreach cell [get_cells *] {
  if {![regexp {_ASAP7_75t_[RL]$} [get_property $cell ref_name]]} {
    continue
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $guard} {
      dict set guarded [get_full_name $cell] $slack
      break
    }
  }
}

set file [open $list_file w]
dict for {name slack} $candidates {
  puts $file [list launch $name $slack]
}
dict for {name slack} $guarded {
  puts $file [list guard $name $slack]
}
close $file
puts "hold_trim: [dict size $candidates] launch registers and [dict size $guarded] gates within $guard ps listed in $list_file"
report_worst_slack -min -digits 2
