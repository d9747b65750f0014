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

# Give each launch register that the hold list names the next slower flavour
# (SLVT to LVT, LVT to RVT), where its own input and output keep the setup
# room at SS. Route-10 missed hold at FF by 1.7 ps on a path of two RVT gates
# from such a register, which a register one flavour slower lengthens by
# about 6 ps.
set hold_room [setting HOLD_TRIM_SETUP_ROOM_PS]
set slowed {}
set list_file [setting HOLD_TRIM_LIST]
require_files [list $list_file]
set file [open $list_file r]
set entries [split [string trim [read $file]] "\n"]
close $file
set guarded [dict create]
foreach entry $entries {
  if {$entry eq ""} {
    continue
  }
  lassign $entry kind name hold_slack
  if {$kind eq "guard"} {
    dict set guarded $name $hold_slack
    continue
  }
  if {$kind ne "launch"} {
    error "vt_trim: unknown entry '$entry' in $list_file"
  }
  set cell [get_cells -quiet $name]
  if {[llength $cell] != 1} {
    error "vt_trim: no instance $name from $list_file"
  }
  set inst [sta::sta_to_db_inst $cell]
  set old [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $old -> base flavour]} {
    error "vt_trim: $name is $old, which has no slower flavour"
  }
  set new ${base}_ASAP7_75t_[dict get {SL L L R} $flavour]
  if {[$db findMaster $new] eq "NULL"} {
    puts "vt_trim: WARNING no master $new for $name, left"
    continue
  }
  set setup_slack 1e9
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] ni {D Q QN}} {
      continue
    }
    set pin_slack [get_property $pin slack_max]
    if {$pin_slack ne "" && $pin_slack < $setup_slack} {
      set setup_slack $pin_slack
    }
  }
  if {$setup_slack < $hold_room} {
    puts [format "vt_trim: WARNING %s (hold %.2f ps at FF) has only %.1f ps of setup at SS, left" $name $hold_slack $setup_slack]
    continue
  }
  $inst swapMaster [$db findMaster $new]
  lappend slowed $name
  puts [format "vt_trim: %s %s to %s for hold (%.2f ps at FF, %.1f ps of setup at SS)" $name $old $new $hold_slack $setup_slack]
}
puts "vt_trim: [llength $slowed] launch registers slowed for hold"

# Swap the slowest cell of the worst path below the margin to SLVT, one at a
# time, leaving registers, the clock tree and the gates that the hold list
# guards alone. An endpoint whose worst path has no such cell left is passed
# over for the next one: route-10's worst path, all SLVT, stopped the trim
# ahead of a path of LVT buffers 9.5 ps short.
set swapped {}
set passed {}
while {[llength $swapped] < $limit} {
  set paths [find_timing_paths -path_delay max -group_path_count [expr {[llength $passed] + 1}] \
    -endpoint_path_count 1 -slack_max $margin]
  set path ""
  set slack 1e9
  foreach candidate $paths {
    set end [get_full_name [get_property $candidate endpoint]]
    if {$end ni $passed && [get_property $candidate slack] < $slack} {
      set path $candidate
      set slack [get_property $candidate slack]
    }
  }
  if {$path eq ""} {
    break
  }
  set end [get_full_name [get_property $path endpoint]]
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
          && ![$inst isDoNotTouch] && ![dict exists $guarded [get_full_name $cell]]
          && [$db findMaster ${base}_ASAP7_75t_SL] ne "NULL" && $delay > $best_delay} {
        set best $inst
        set best_delay $delay
      }
    }
    set previous $arrival
  }
  if {$best eq ""} {
    puts [format "vt_trim: WARNING no cell left to swap on the path to %s at %.2f ps, passed over" $end $slack]
    lappend passed $end
    continue
  }
  set old [[$best getMaster] getName]
  regexp {^(.*)_ASAP7_75t_[RL]$} $old -> base
  $best swapMaster [$db findMaster ${base}_ASAP7_75t_SL]
  lappend swapped [$best getName]
  puts [format "vt_trim: %s %s to SLVT (%.1f ps on the path to %s at %.2f ps)" [$best getName] $old $best_delay \
    $end $slack]
}

puts "vt_trim: [llength $swapped] cells swapped"
report_worst_slack -max -digits 2
if {[llength $swapped] + [llength $slowed] > 0} {
  write_db $odb
}
