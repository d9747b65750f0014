# Block model port timing

source $::env(SCRIPTS_DIR)/util.tcl

set corner $::env(VIEWS_PORTS_CORNER)
set model_path $::env(VIEWS_PORTS_LIB)
set report_path $::env(VIEWS_PORTS_REPORT)
set label [dict get {slow SS fast FF} $corner]

# Allow 5 ps. The setup and hold arcs are the block's own check values, so
# they agree to the five decimals written. A clock-to-output table is the
# block's arrival plus the output cell's own load curve, indexed by the load
# outside the block only, so it leaves out the port net between the cell and
# its pin. With the cell at its pin that net is under about 1 fF, which the
# output buffers drive in at most 4 ps at SS.
set tolerance 5.0

proc fail {message} {
  puts "VIEWS PORTS FAIL: $message"
  exit 1
}

proc strip_index {name} {
  regsub {\[[0-9]+\]$} $name {[*]} class
  return $class
}

# Read the timing groups of a Liberty model
proc read_model {path} {
  if {![file exists $path] || [file size $path] == 0} {
    fail "$path is missing or empty"
  }
  set channel [open $path r]
  set units [dict create]
  set pins [dict create]
  set stack {}
  set pin ""
  set arc {}
  set table ""
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    set text [string trim $line]
    if {$text eq ""} {
      continue
    }
    if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $text -> group argument]} {
      lappend stack $group
      switch -- $group {
        pin {
          set pin $argument
          dict set pins $pin [dict create direction "" arcs {}]
        }
        timing {
          if {$pin eq ""} {
            fail "$path line $number: timing group outside a pin"
          }
          set arc [dict create related "" type "" tables {}]
        }
        cell_rise - cell_fall - rise_transition - fall_transition - rise_constraint - fall_constraint {
          set table [dict create index {} values {}]
        }
      }
    } elseif {$text eq "\}"} {
      if {[llength $stack] == 0} {
        fail "$path line $number: unbalanced braces"
      }
      set group [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      switch -- $group {
        pin {
          set pin ""
        }
        timing {
          if {[dict get $arc type] eq ""} {
            fail "$path line $number: timing group of $pin without a timing_type"
          }
          dict with pins $pin {
            lappend arcs $arc
          }
        }
        cell_rise - cell_fall - rise_transition - fall_transition - rise_constraint - fall_constraint {
          set values [dict get $table values]
          set index [dict get $table index]
          if {[llength $values] == 0 || ([llength $index] > 0 && [llength $index] != [llength $values])} {
            fail "$path line $number: $group table of $pin has [llength $values] values on [llength $index] loads"
          }
          dict set arc tables $group $table
        }
      }
    } elseif {[regexp {^(index_1|values)\s*\(\s*"([^"]*)"\s*\)\s*;$} $text -> name numbers]} {
      set list {}
      foreach number_text [split $numbers ,] {
        set number_text [string trim $number_text]
        if {![string is double -strict $number_text]} {
          fail "$path line $number: '$number_text' is not a number"
        }
        lappend list $number_text
      }
      if {[lindex $stack end] in {cell_rise cell_fall rise_transition fall_transition rise_constraint fall_constraint}} {
        dict set table [expr {$name eq "index_1" ? "index" : "values"}] $list
      } elseif {$name eq "values"} {
        fail "$path line $number: values outside a known table"
      }
    } elseif {[regexp {^(\w+)\s*:\s*"?([^";]*?)"?\s*;?$} $text -> name value]} {
      switch -- $name {
        time_unit {
          dict set units time $value
        }
        direction {
          if {$pin ne ""} {
            dict set pins $pin direction $value
          }
        }
        related_pin {
          dict set arc related $value
        }
        timing_type {
          dict set arc type $value
        }
      }
    } elseif {[regexp {^(\w+)\s*\(([^)]*)\)\s*;$} $text -> name value]} {
      if {$name eq "capacitive_load_unit"} {
        dict set units capacitance [string map {" " ""} $value]
      }
    } else {
      fail "$path line $number not understood: $text"
    }
  }
  close $channel
  if {[llength $stack] != 0} {
    fail "$path ends inside [lindex $stack end]"
  }
  if {[dict size $pins] == 0} {
    fail "$path has no pins"
  }
  if {![dict exists $units time] || [dict get $units time] ne "1ps"} {
    fail "$path has time unit '[expr {[dict exists $units time] ? [dict get $units time] : {}}]', not 1ps"
  }
  if {![dict exists $units capacitance] || [dict get $units capacitance] ne "1,fF"} {
    fail "$path has no capacitive_load_unit of 1 fF"
  }
  return $pins
}

# Interpolate a table along its load axis, linearly past its ends as STA does
proc table_at {table load} {
  set index [dict get $table index]
  set values [dict get $table values]
  if {[llength $index] == 0} {
    return [lindex $values 0]
  }
  if {[llength $index] == 1} {
    return [lindex $values 0]
  }
  set last [expr {[llength $index] - 2}]
  set position 0
  while {$position < $last && $load > [lindex $index [expr {$position + 1}]]} {
    incr position
  }
  set x0 [lindex $index $position]
  set x1 [lindex $index [expr {$position + 1}]]
  set y0 [lindex $values $position]
  set y1 [lindex $values [expr {$position + 1}]]
  return [expr {$y0 + ($load - $x0) * ($y1 - $y0) / ($x1 - $x0)}]
}

# Read the model first, so that a bad file stops the run before the STA
puts "Reading the $label model $model_path"
set model [read_model $model_path]
puts "[dict size $model] pins in the model"

# Load the corner as views_timing.tcl does
puts "Timing $::env(VIEWS_ODB) at $label ($corner) with $::env(VIEWS_SPEF)"
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners $corner
foreach lib_file $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib_file
}
read_db $::env(VIEWS_ODB)
source $::env(LAYER_PARASITICS_FILE)
if {![file exists $::env(VIEWS_SPEF)]} {
  fail "no SPEF at $::env(VIEWS_SPEF)"
}
read_spef $::env(VIEWS_SPEF)

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
set ::env(SEZANA_NO_DRIVING_CELL) 1
read_sdc $::env(SEZANA_SDC)

# Remove the derates and the clock uncertainty, which write_timing_model
# leaves out of the model for the parent to apply. Keep the output loads: the
# SDC times the clock tree after its set_load, so the reduced port nets
# already hold them and a later set_load would not reach the delays.
unset_timing_derate
unset_clock_uncertainty -setup -hold [all_clocks]
puts "Derates and clock uncertainty set aside, output loads kept from the SDC"

# Split a path tag into its clock and clock edge
proc tag_clock {tag} {
  if {[regexp {^\S+ \S+ [v^](?:min|max) unclocked } $tag]} {
    return [list unclocked ""]
  }
  if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } $tag -> clock mark]} {
    fail "can't read the clock of path tag '$tag'"
  }
  return [list $clock [expr {$mark eq "^" ? "rise" : "fall"}]]
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

proc port_vertex {port} {
  set pin [sta::get_port_pin_error port $port]
  return [lindex [$pin vertices] 0]
}

proc is_finite {seconds} {
  return [expr {abs($seconds) < 1e-3}]
}

# Measure the required times of the inputs. Setup is the next rising edge
# less the port's late required time, hold the port's early required time,
# both counted from the launching edge at the block's clock pin.
sta::find_requireds
set block [dict create]
set through_ends {}
set input_ports [get_ports -filter "direction == input"]
set output_ports [get_ports -filter "direction == output"]
foreach port $input_ports {
  set name [get_full_name $port]
  if {[sta::is_clock [sta::get_port_pin_error port $port]]} {
    dict set block $name [dict create direction input kind clock]
    continue
  }
  dict set block $name [dict create direction input kind data values {}]
  set vertex [port_vertex $port]
  set values [dict create]
  set direct 1
  foreach side {max min} {
    foreach rf {rise fall} {
      set paths [$vertex path_iterator $rf $side]
      while {[$paths has_next]} {
        set path [$paths next]
        set required [$path required]
        lassign [tag_clock [$path tag]] clock edge
        if {$clock eq "unclocked" || $required == 0.0} {
          set direct 0
          continue
        }
        if {![is_finite $required]} {
          continue
        }
        if {$edge ne "rise"} {
          fail "$name has an input delay on the falling edge of $clock, which this check does not handle"
        }
        set clock_object [sta::find_clock $clock]
        set launch [ps [$clock_object time rise]]
        if {$side eq "max"} {
          set value [expr {$launch + [ps [$clock_object period]] - [ps $required]}]
          set check setup
        } else {
          set value [expr {[ps $required] - $launch}]
          set check hold
        }
        set key [list $clock $check $rf]
        if {![dict exists $values $key] || $value > [dict get $values $key]} {
          dict set values $key $value
        }
      }
      $paths finish
    }
  }
  if {$direct} {
    dict set block $name values $values
  } else {
    lappend through_ends $port
  }
}

# Measure the other inputs through their path ends: those without an input
# delay and those the required search left at zero (constant or unloaded).
# The reset pins are bounded by a delay that ignores the clock, so express
# each as the model does, against the flop's clock: arrival at the flop less
# its clock latency plus the check.
puts "Measuring [llength $through_ends] inputs through their path ends"
foreach port $through_ends {
  set name [get_full_name $port]
  set values [dict create]
  foreach rf {rise fall} {
    foreach end [find_timing_paths -${rf}_from $port -path_delay min_max \
                   -group_path_count 100000 -endpoint_path_count 1] {
      set edge [$end target_clk_edge]
      if {$edge eq "NULL"} {
        continue
      }
      if {[$edge transition] ne "^"} {
        fail "$name reaches a check on the falling edge of [get_name [$edge clock]]"
      }
      set start [[$end path] start_path]
      set data [expr {[ps [$end data_arrival_time]] - [ps [$start arrival]]}]
      set latency [ps [$end target_clk_delay]]
      set margin [ps [$end margin]]
      if {[$end min_max] eq "max"} {
        set check setup
        set value [expr {$data - $latency + $margin}]
      } else {
        set check hold
        set value [expr {$latency - $data + $margin}]
      }
      set key [list [get_name [$edge clock]] $check $rf]
      if {![dict exists $values $key] || $value > [dict get $values $key]} {
        dict set values $key $value
      }
    }
  }
  dict set block $name values $values
}

# Measure the clock-to-output of every output, from registers only. Paths
# launched by an input delay belong to input-to-output arcs, not to these.
foreach port $output_ports {
  set name [get_full_name $port]
  set vertex [port_vertex $port]
  set values [dict create]
  foreach side {max min} {
    foreach rf {rise fall} {
      set paths [$vertex path_iterator $rf $side]
      while {[$paths has_next]} {
        set path [$paths next]
        set tag [$path tag]
        lassign [tag_clock $tag] clock edge
        if {$clock eq "unclocked" || [regexp { input \S+} $tag]} {
          continue
        }
        if {$edge ne "rise"} {
          fail "$name is launched by the falling edge of $clock, which this check does not handle"
        }
        set arrival [expr {[ps [$path arrival]] - [ps [[sta::find_clock $clock] time rise]]}]
        set key [list $clock $side $rf]
        if {![dict exists $values $key]
            || ($side eq "max" && $arrival > [dict get $values $key])
            || ($side eq "min" && $arrival < [dict get $values $key])} {
          dict set values $key $arrival
        }
      }
      $paths finish
    }
  }
  set loads [dict create]
  foreach side {max min} {
    dict set loads $side [expr {[sta::port_ext_pin_cap $port $side] * 1e15}]
  }

  # Read the wire of the port net, which the tables leave out
  set pin [sta::get_port_pin_error port $port]
  set term [$pin term]
  if {$term eq "NULL" || [$term net] eq "NULL"} {
    fail "$name has no net inside the block"
  }
  set wire [expr {[[$term net] wire_capacitance [sta::cmd_scene] max] * 1e15}]
  dict set block $name [dict create direction output kind data values $values loads $loads \
    wire $wire constant [sta::pin_sim_logic_value $pin]]
}

# Compare each port with its model pin. The min clock-to-output is kept as
# information only, because write_timing_model keeps the late arrival alone
# and the model's early table is the late one.
set rows {}
set failures {}
array set class_direction {}
foreach name [lsort -dictionary [dict keys $block]] {
  set port [dict get $block $name]
  set direction [dict get $port direction]
  set wire [expr {[dict exists $port wire] ? [dict get $port wire] : ""}]
  set class [strip_index $name]
  set class_direction($class) $direction
  lappend class_ports($class) $name
  if {![dict exists $model $name]} {
    lappend failures "$name is missing from the model"
    lappend class_missing($class) $name
    continue
  }
  set pin [dict get $model $name]
  if {[dict get $pin direction] ne $direction} {
    lappend failures "$name is an $direction of the block but [dict get $pin direction] in the model"
    lappend class_missing($class) $name
    continue
  }
  if {[dict get $port kind] eq "clock"} {
    lappend class_clock($class) $name
    continue
  }

  # Gather the model's arcs in the block's terms
  set arcs [dict create]
  foreach arc [dict get $pin arcs] {
    set related [dict get $arc related]
    set type [dict get $arc type]
    set tables [dict get $arc tables]
    switch -- $type {
      setup_rising - hold_rising {
        set check [expr {$type eq "setup_rising" ? "setup" : "hold"}]
        foreach {group rf} {rise_constraint rise fall_constraint fall} {
          if {[dict exists $tables $group]} {
            dict set arcs [list $related $check $rf] [lindex [dict get $tables $group values] 0]
          }
        }
      }
      rising_edge {
        foreach {group rf} {cell_rise rise cell_fall fall} {
          if {![dict exists $tables $group]} {
            lappend failures "$name: the $related clock-to-output arc has no $group table"
            continue
          }
          foreach side {max min} {
            set load [dict get $port loads $side]
            dict set arcs [list $related $side $rf] [table_at [dict get $tables $group] $load]
          }
        }
      }
      default {
        lappend failures "$name: the model has a $type arc from $related, which the block's port timing does not cover"
      }
    }
  }

  set values [dict get $port values]
  if {[dict size $values] == 0 && [dict size $arcs] == 0} {
    lappend class_untimed($class) $name
    continue
  }
  foreach key [lsort [dict keys $values]] {
    lassign $key clock check rf
    set measured [dict get $values $key]
    if {![dict exists $arcs $key]} {
      lappend failures "$name: the model has no $check $rf arc against $clock"
      lappend rows [list $name $direction $clock $check $rf $measured "" "" FAIL $wire]
      lappend class_missing($class) $name
      continue
    }
    set modelled [dict get $arcs $key]
    set difference [expr {$modelled - $measured}]
    if {$check eq "min"} {
      set status info
      lappend class_early($class) [list $name $clock $check $rf $difference]
    } else {
      set status [expr {abs($difference) > $tolerance ? "FAIL" : "PASS"}]
      lappend class_compared($class) [list $name $clock $check $rf $difference]
    }
    lappend rows [list $name $direction $clock $check $rf $measured $modelled $difference $status $wire]
  }
  foreach key [dict keys $arcs] {
    if {![dict exists $values $key]} {
      lassign $key clock check rf
      lappend failures "$name: the model has a $check $rf arc against $clock that the block does not time"
      lappend rows [list $name $direction $clock $check $rf "" [dict get $arcs $key] "" FAIL $wire]
      lappend class_extra($class) $name
    }
  }
}

# Accept model pins that are supply terminals of the database only
set supplies {}
foreach name [dict keys $model] {
  if {[dict exists $block $name]} {
    continue
  }
  set terminal [[ord::get_db_block] findBTerm $name]
  if {$terminal ne "NULL" && [$terminal getSigType] in {POWER GROUND}
      && [llength [dict get $model $name arcs]] == 0} {
    lappend supplies $name
  } else {
    lappend failures "model pin $name is no port of the block"
  }
}

# Find the block's earliest clock-to-output per output group
set output_groups {
  m_axis_*               {m_axis_*}
  s_axis_tready          {s_axis_tready}
  hrdata/hresp/hreadyout {hrdata hresp hreadyout}
  scan_out               {scan_out}
}
set grouped {}
set early_rows {}
set early_found 0
foreach {group patterns} $output_groups {
  set members {}
  foreach name [lsort -dictionary [dict keys $block]] {
    if {[dict get $block $name direction] ne "output"} {
      continue
    }
    regsub {\[[0-9]+\]$} $name {} base
    foreach pattern $patterns {
      if {[string match $pattern $base]} {
        lappend members $name
        break
      }
    }
  }
  if {[llength $members] == 0} {
    fail "no output of the block is in the group $group"
  }
  lappend grouped {*}$members

  set earliest [dict create]
  set timed 0
  set constant 0
  foreach name $members {
    set port [dict get $block $name]
    set found 0
    dict for {key arrival} [dict get $port values] {
      lassign $key clock side rf
      if {$side ne "min"} {
        continue
      }
      set found 1
      if {![dict exists $earliest $clock] || $arrival < [lindex [dict get $earliest $clock] 0]} {
        dict set earliest $clock [list $arrival $name $rf [dict get $port loads min]]
      }
    }
    if {$found} {
      incr timed
    } elseif {[dict get $port constant] in {0 1}} {
      incr constant
    }
  }
  if {[dict size $earliest] == 0} {
    lappend early_rows [format "%-24s %5d %5d %8d  %-10s %8s  %-18s %-4s %6s" \
      $group [llength $members] $timed $constant - - - - -]
  }
  foreach clock [lsort [dict keys $earliest]] {
    set early_found 1
    lassign [dict get $earliest $clock] arrival name rf load
    lappend early_rows [format "%-24s %5d %5d %8d  %-10s %8.2f  %-18s %-4s %6.2f" \
      $group [llength $members] $timed $constant $clock $arrival $name $rf $load]
  }
}
set ungrouped {}
foreach name [dict keys $block] {
  if {[dict get $block $name direction] eq "output" && $name ni $grouped} {
    lappend ungrouped $name
  }
}
if {[llength $ungrouped] > 0} {
  fail "outputs in no group of the earliest clock-to-output table: [join [lsort -dictionary $ungrouped] {, }]"
}
if {!$early_found} {
  fail "no output of the block has a clocked early arrival"
}
set early_title "Earliest clock-to-output of the block at $label in func mode (ps), from the clock edge at its clock pin, at the SDC load, no derates or uncertainty"
set early_header [format "%-24s %5s %5s %8s  %-10s %8s  %-18s %-4s %6s" \
  group ports timed constant clock earliest port edge "load fF"]
set early_note "A constant output is held at a logic value in func mode and has no clocked arrival."

# Write every comparison to the report
set channel [open $report_path w]
puts $channel "Port timing of $model_path against $::env(VIEWS_ODB) at $label, tolerance $tolerance ps"
puts $channel "Difference is model less block. Setup, hold (inputs) and max clock-to-output (outputs) are judged."
puts $channel "Min clock-to-output is information only (status info). Outputs are taken at the SDC load, and 'net fF' is the wire of the port net."
puts $channel ""
puts $channel [format "%-20s %-6s %-10s %-6s %-4s %10s %10s %9s %7s %s" port dir clock check edge block model diff "net fF" status]
foreach row $rows {
  lassign $row name direction clock check rf measured modelled difference status wire
  set numbers {}
  foreach value [list $measured $modelled $difference $wire] pattern {%.2f %.2f %+.2f %.2f} {
    if {$value eq ""} {
      lappend numbers -
    } else {
      lappend numbers [format $pattern $value]
    }
  }
  puts $channel [format "%-20s %-6s %-10s %-6s %-4s %10s %10s %9s %7s %s" $name $direction $clock $check $rf {*}$numbers $status]
}
puts $channel ""
puts $channel $early_title
puts $channel $early_header
foreach line $early_rows {
  puts $channel $line
}
puts $channel $early_note
close $channel

# Print one line per port class
puts ""
puts "Port timing at $label, model less block in ps, tolerance $tolerance ps"
puts [format "%-18s %-6s %5s %6s  %-30s %-30s %-30s %s" class dir ports timed "worst setup / max" "worst hold" "min, not judged" status]
set worst ""
foreach class [lsort -dictionary [array names class_ports]] {
  set columns [dict create late "" early "" info ""]
  set timed {}
  set class_status PASS
  foreach {list_name judged} {class_compared 1 class_early 0} {
    if {![info exists ${list_name}($class)]} {
      continue
    }
    foreach item [set ${list_name}($class)] {
      lassign $item name clock check rf difference
      lappend timed $name
      set column [dict get {setup late max late hold early min info} $check]
      set current [dict get $columns $column]
      if {$current eq "" || abs($difference) > abs([lindex $current 0])} {
        dict set columns $column [list $difference $name $rf]
      }
      if {!$judged} {
        continue
      }
      if {$worst eq "" || abs($difference) > abs([lindex $worst 0])} {
        set worst [list $difference $name $check $rf $clock]
      }
      if {abs($difference) > $tolerance} {
        set class_status FAIL
      }
    }
  }
  set timed [lsort -unique $timed]
  if {[info exists class_missing($class)] || [info exists class_extra($class)]} {
    set class_status FAIL
  } elseif {[info exists class_clock($class)]} {
    set class_status clock
  } elseif {[llength $timed] == 0} {
    set class_status untimed
  }
  set texts {}
  foreach column {late early info} {
    set value [dict get $columns $column]
    if {$value eq ""} {
      lappend texts -
    } else {
      lappend texts [format "%+.2f %s %s" {*}$value]
    }
  }
  set line [format "%-18s %-6s %5d %6d  %-30s %-30s %-30s %s" $class $class_direction($class) \
    [llength $class_ports($class)] [llength $timed] {*}$texts $class_status]
  if {[info exists class_untimed($class)] && [llength $timed] > 0} {
    append line " ([llength $class_untimed($class)] untimed in block and model)"
  }
  puts $line
}
puts "Clock ports are not compared. An untimed port has no check or clocked arrival in the block and no arc in the model."
puts "Outputs are compared at the SDC load. Supply pins without arcs: [join $supplies {, }]"
puts "Every port and difference is in $report_path"

# Print the block's earliest clock-to-output
puts ""
puts $early_title
puts $early_header
foreach line $early_rows {
  puts $line
}
puts $early_note

# Summarise by check
puts ""
if {$worst eq ""} {
  fail "no port of the block could be compared with the model"
}
set beyond {}
foreach check {setup hold max min} title {"setup" "hold" "max clock-to-output" "min clock-to-output"} {
  set count 0
  set failed 0
  set check_worst ""
  foreach row $rows {
    lassign $row name direction clock row_check rf measured modelled difference status
    if {$row_check ne $check || $difference eq ""} {
      continue
    }
    incr count
    if {$status eq "FAIL"} {
      incr failed
      lappend beyond $row
    }
    if {$check_worst eq "" || abs($difference) > abs([lindex $check_worst 0])} {
      set check_worst [list $difference $name $rf]
    }
  }
  if {$count == 0} {
    puts [format "%-20s no arcs compared" $title]
  } elseif {$check eq "min"} {
    puts [format "%-20s %3d arcs, not judged, largest %+.2f ps (%s %s)" $title $count {*}$check_worst]
  } else {
    puts [format "%-20s %3d of %3d beyond %.1f ps, worst %+.2f ps (%s %s)" $title $failed $count $tolerance {*}$check_worst]
  }
}
puts "The min clock-to-output is not judged, because write_timing_model keeps only the late arrival and the model gives it for the early one too."
lassign $worst difference name check rf clock
puts [format "Worst judged difference at %s: %+.2f ps, %s %s %s against %s" $label $difference $name $check $rf $clock]

if {[llength $beyond] > 0 || [llength $failures] > 0} {
  foreach line [lrange $failures 0 19] {
    puts "  $line"
  }
  set ranked [lsort -real -decreasing -index 0 [lmap row $beyond {list [expr {abs([lindex $row 7])}] $row}]]
  foreach item [lrange $ranked 0 19] {
    lassign [lindex $item 1] name direction clock check rf measured modelled difference status wire
    set line [format "  %s %s %s against %s: model %.2f ps, block %.2f ps (%+.2f ps)" \
      $name $check $rf $clock $modelled $measured $difference]
    if {$wire ne ""} {
      append line [format ", port net wire %.2f fF" $wire]
    }
    puts $line
  }
  set ports [lsort -unique [lmap row $beyond {lindex $row 0}]]
  fail "[llength $beyond] judged arcs on [llength $ports] ports beyond $tolerance ps and [llength $failures] other problems in the $label model"
}
puts "VIEWS PORTS PASS: setup, hold and max clock-to-output of every timed port of the $label model are within $tolerance ps of the block"
