# Setup trim by threshold voltage

source [file join [file dirname [info script]] .. scripts one_corner.tcl]

# Time the filled database at SS with the final report's extraction. A swap
# between Vt flavours keeps the cell's footprint and pins, so the wires and
# their parasitics stand.
set odb $::env(RESULTS_DIR)/6_1_fill.odb
set spef $::env(RESULTS_DIR)/6_final.spef
require_files [list $odb $spef]
load_corner slow $odb $spef
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
source [setting SEZANA_SDC]
set_propagated_clock [all_clocks]
set margin [setting TRIM_MARGIN_PS]
set limit [setting TRIM_LIMIT]
set db [ord::get_db]
puts "vt_trim: setup at SS on $odb, core period [setting CORE_PERIOD_PS] ps, margin $margin ps"

# Swap the slowest cell of the worst path below the margin to SLVT, one at a
# time, leaving registers and the clock tree alone
set swapped {}
while {[llength $swapped] < $limit} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -slack_max $margin]
  if {[llength $paths] == 0} {
    break
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set best ""
  set best_delay 0
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output"} {
      set cell [get_cells -of_objects $pin]
      set inst [sta::sta_to_db_inst $cell]
      set master [[$inst getMaster] getName]
      set delay [expr {$arrival - $previous}]
      if {[regexp {^(.*)_ASAP7_75t_[RL]$} $master -> base] && ![regexp {^(SDF|DFF|ICG|DHL|DLL)} $master]
          && ![$inst isDoNotTouch] && [$db findMaster ${base}_ASAP7_75t_SL] ne "NULL" && $delay > $best_delay} {
        set best $inst
        set best_delay $delay
      }
    }
    set previous $arrival
  }
  if {$best eq ""} {
    puts "vt_trim: WARNING no cell left to swap on the path to [get_full_name [get_property $path endpoint]] at [format %.2f $slack] ps"
    break
  }
  set old [[$best getMaster] getName]
  regexp {^(.*)_ASAP7_75t_[RL]$} $old -> base
  $best swapMaster [$db findMaster ${base}_ASAP7_75t_SL]
  lappend swapped [$best getName]
  puts [format "vt_trim: %s %s to SLVT (%.1f ps on the path to %s at %.2f ps)" [$best getName] $old $best_delay \
    [get_full_name [get_property $path endpoint]] $slack]
}

puts "vt_trim: [llength $swapped] cells swapped"
report_worst_slack -max -digits 2
if {[llength $swapped] > 0} {
  write_db $odb
}
