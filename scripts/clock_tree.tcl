# Clock tree insertion and skew check

set limit 350.0
set clock_names {core_clk fabric_clk}
set failures {}

proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts [format "  PASS  %-30s %s" $name $detail]
  } else {
    puts [format "  FAIL  %-30s %s" $name $detail]
    lappend failures $name
  }
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

# Check the inputs
set corner [setting CLOCK_CORNER]
if {$corner ni {slow fast}} {
  error "CLOCK_CORNER must be slow or fast, not '$corner'"
}
set odb [setting CLOCK_ODB]
if {![file exists $odb]} {
  error "no database at $odb"
}
set spef ""
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  set spef $::env(CLOCK_SPEF)
  if {![file exists $spef]} {
    error "no SPEF at $spef"
  }
}
set modes {func shift}
if {[info exists ::env(CLOCK_MODES)] && $::env(CLOCK_MODES) ne ""} {
  set modes $::env(CLOCK_MODES)
}

# Read this corner's Liberty only
set libraries [setting [string toupper $corner]_LIB_FILES]
define_corners $corner
foreach library $libraries {
  read_liberty -corner $corner $library
}
puts "Clock tree check at the $corner corner ([dict get {slow SS fast FF} $corner]), [llength $libraries] Liberty files"
puts "Database $odb"
read_db $odb
source $::env(LAYER_PARASITICS_FILE)

# Choose the parasitics. A net that a SPEF leaves out is timed with no wire
# at all, so the drivers it misses are kept to be checked against the clocks.
set unannotated {}
if {$spef ne ""} {
  read_spef $spef
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  foreach line [split [sta::redirect_string_end] \n] {
    if {[regexp {^ (\S+)$} $line -> name]} {
      lappend unannotated $name
    }
  }
  set parasitics "read from $spef, which leaves [llength $unannotated] drivers unannotated"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "estimated from global routing"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement (no SPEF given, no global routes in the database)"
}
puts "Parasitics $parasitics"

# Find the macro clock pins
set macro_pin_names {
  fakeram*     {clk}
  fakeregfile* {rclk wclk}
}
set macro_pins {}
set macro_cells [get_cells -quiet -hierarchical -filter "ref_name =~ fake*"]
foreach cell $macro_cells {
  set master [get_property $cell ref_name]
  dict for {pattern names} $macro_pin_names {
    if {![string match $pattern $master]} {
      continue
    }
    foreach name $names {
      set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == $name"]
      if {[llength $pin] == 1} {
        lappend macro_pins $pin
      }
    }
  }
}

# Find the register clock pins. Clock gates are not registers to OpenSTA,
# and the filter below keeps them out should a library model them as
# latches.
set register_pins {}
foreach pin [all_registers -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match fake* $master] && ![string match ICG* $master]} {
    lappend register_pins $pin
  }
}
set sinks [concat $register_pins $macro_pins]
set macro_names {}
foreach pin $macro_pins {
  dict set macro_names [get_full_name $pin] 1
}
puts "Sinks: [llength $register_pins] register clock pins and [llength $macro_pins] macro clock pins on [llength $macro_cells] macros, clock-gate CLK pins left out"
puts "Insertion delay: late arrival of the rising edge at the clock port, as seen at each sink, with the SDC's derates"

# Late arrival of each clock's rising source edge at a pin, in ps. A sink
# behind an inverting stage sees that edge as a fall, so both transitions
# at the pin are searched. The clock and its edge are read from the path
# tag, and should its format change, no sink has an arrival and the check
# fails.
proc rising_arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
        continue
      }
      set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
      if {![dict exists $found $clock] || $time > [dict get $found $clock]} {
        dict set found $clock $time
      }
    }
    $paths finish
  }
  return $found
}

proc has_load {pin} {
  set loads 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    if {[[$pins next] is_load]} {
      incr loads
    }
  }
  $pins finish
  return [expr {$loads > 0}]
}

# Registers that a port reaches through logic, or that reach a port, by a
# walk over the netlist that stops at registers and macros
proc ::port_registers {patterns} {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        set match 1
      }
    }
    set net [$bterm getNet]
    if {!$match || $net eq "NULL"} {
      continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set frontier [list $net]
    set seen [dict create]
    for {set depth 0} {$depth < 12 && [llength $frontier]} {incr depth} {
      set next {}
      foreach net $frontier {
        if {[dict exists $seen [$net getName]]} {
          continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
          if {$input == [$iterm isOutputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[$master isBlock]} {
            continue
          }
          if {[$master isSequential] || [string match "SDF*" [$master getName]] || [string match "DFF*" [$master getName]]} {
            lappend found [$inst getName]
            continue
          }
          foreach other [$inst getITerms] {
            if {$input == [$other isOutputSignal] && [$other getNet] ne "NULL"} {
              lappend next [$other getNet]
            }
          }
        }
      }
      set frontier $next
    }
  }
  return [lmap name $found {string map {\\ ""} $name}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

foreach signoff_mode $modes {
  puts "Mode $signoff_mode"
  set ::clock_tree_built 1
  set ::SIGNOFF_MODE $signoff_mode
  read_sdc $::env(SEZANA_SDC)

  # OpenSTA disables a clock gate's unconditional arc once its SE pin is held
  # at 1, and passes no rising edge, so shift mode is read with scan_en and
  # test_mode free. The tree and the gates' arcs are the same in both modes.
  if {$signoff_mode eq "shift"} {
    unset_case_analysis [get_ports {scan_en test_mode}]
  }
  sta::find_timing

  # Collect arrivals
  set arrivals [dict create]
  set pin_arrivals [dict create]
  set unclocked {}
  set falling_only 0
  foreach pin $sinks {
    set name [get_full_name $pin]
    set found [rising_arrivals $pin]
    dict set pin_arrivals $name $found
    if {[dict size $found] == 0} {
      lappend unclocked $name
      if {[llength [get_property $pin clocks]]} {
        incr falling_only
      }
    }
    dict for {clock time} $found {
      dict lappend arrivals $clock [list $name $time]
    }
  }

  # Check that the SPEF covers every clock net. The tree builder's dummy
  # loads drive nothing, so a driver without a load is passed over.
  if {$spef ne ""} {
    set bare {}
    foreach name $unannotated {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} {
        lappend bare $name
      } elseif {[has_load $pin] && [llength [get_property $pin clocks]]} {
        lappend bare $name
      }
    }
    verdict ${signoff_mode}_clock_parasitics [expr {[llength $bare] == 0}] \
      [expr {[llength $bare] ? "[llength $bare] clock net drivers without parasitics, first [lrange $bare 0 4]" : "every clock net driver annotated from the SPEF"}]
  }

  # Report each clock
  foreach clock_name $clock_names {
    set clock [sta::find_clock $clock_name]
    verdict ${signoff_mode}_${clock_name}_propagated [expr {$clock ne "NULL" && [$clock is_propagated]}] "$clock_name propagated"
    if {![dict exists $arrivals $clock_name]} {
      verdict ${signoff_mode}_${clock_name}_sinks 0 "$clock_name reaches no sink"
      continue
    }
    set ranked [lsort -real -index 1 [dict get $arrivals $clock_name]]
    set times [lmap entry $ranked {lindex $entry 1}]
    set earliest [lindex $times 0]
    set latest [lindex $times end]
    set skew [expr {$latest - $earliest}]
    set macro_count 0
    foreach entry $ranked {
      if {[dict exists $macro_names [lindex $entry 0]]} {
        incr macro_count
      }
    }
    puts [format "  %-10s %5d sinks (%d macro pins), insertion min %.1f mean %.1f max %.1f ps, skew %.1f ps" \
      $clock_name [llength $ranked] $macro_count $earliest [mean $times] $latest $skew]
    foreach entry [lreverse [lrange $ranked end-4 end]] {
      puts [format "        latest    %7.1f ps  %s" [lindex $entry 1] [lindex $entry 0]]
    }
    foreach entry [lrange $ranked 0 2] {
      puts [format "        earliest  %7.1f ps  %s" [lindex $entry 1] [lindex $entry 0]]
    }
    verdict ${signoff_mode}_${clock_name}_insertion [expr {$latest <= $limit}] [format "max %.1f ps (at most %.0f ps)" $latest $limit]
    verdict ${signoff_mode}_${clock_name}_skew [expr {$skew <= $limit}] [format "%.1f ps (at most %.0f ps)" $skew $limit]
  }

  # Report the macro pins on their own
  puts "  Macro clock pins"
  set macro_times {}
  set macro_clocked 0
  foreach pin $macro_pins {
    set name [get_full_name $pin]
    set found [dict get $pin_arrivals $name]
    if {[dict size $found] == 0} {
      puts [format "        %-40s no arrival" $name]
    } else {
      incr macro_clocked
    }
    dict for {clock time} $found {
      puts [format "        %-40s %-10s %7.1f ps" $name $clock $time]
      lappend macro_times $time
    }
  }
  set spread [expr {[llength $macro_times] ? [format ", %.1f to %.1f ps" [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times]] : ""}]
  verdict ${signoff_mode}_macro_pins [expr {[llength $macro_pins] == 16 && $macro_clocked == 16}] \
    "[llength $macro_pins] of 16 macro clock pins found, $macro_clocked with a rising-edge arrival$spread"

  # Report the register pins alone and the port registers of each interface,
  # for the integration notes
  if {$signoff_mode eq "func"} {
    set groups [dict create]
    foreach pin $register_pins {
      dict set groups registers [get_full_name $pin] 1
    }
    set interfaces {
      input_stream  {s_axis_* m_axis_tready}
      output_stream {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser* s_axis_tready}
      register_port {h*}
    }
    dict for {interface patterns} $interfaces {
      foreach name [lsort -unique [::port_registers $patterns]] {
        if {[dict exists $pin_arrivals $name/CLK]} {
          dict set groups $interface $name/CLK 1
        }
      }
    }
    dict for {group members} $groups {
      foreach clock_name $clock_names {
        set times {}
        foreach name [dict keys $members] {
          set found [dict get $pin_arrivals $name]
          if {[dict exists $found $clock_name]} {
            lappend times [dict get $found $clock_name]
          }
        }
        if {[llength $times]} {
          puts [format "  GROUP %-14s %-10s %5d pins, insertion min %.1f mean %.1f max %.1f ps" $group $clock_name \
            [llength $times] [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times]]
        }
      }
    }
  }

  # A sink that a clock reaches without its rising edge is as untimed as an
  # unclocked one, and the count points at disabled cell arcs
  if {[llength $unclocked]} {
    puts "        [llength $unclocked] without a rising-edge arrival ($falling_only of them see only a falling clock edge)"
    foreach name [lrange $unclocked 0 4] {
      puts "        no arrival  $name"
    }
  }
  verdict ${signoff_mode}_clocked [expr {[llength $unclocked] == 0}] \
    "[expr {[llength $sinks] - [llength $unclocked]}] of [llength $sinks] sinks have a rising-edge arrival"
}

# Verdict
if {[llength $failures] > 0} {
  puts "CLOCK TREE CHECK FAIL ($corner): [join $failures {, }]"
  exit 1
}
puts "CLOCK TREE CHECK PASS ($corner)"
