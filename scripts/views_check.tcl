# Hand-off view checks

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

# Read the tables of a Liberty model
proc liberty_tables {path} {
  set tables [dict create]
  set attributes [dict create]
  set pin ""
  set related ""
  set type ""
  set table ""
  set load ""
  foreach line [split [read_text $path] "\n"] {
    if {[regexp {^\s*nom_(voltage|temperature)\s*:\s*([-0-9.eE]+)} $line -> name value]} {
      dict set attributes $name $value
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set related ""
      set type ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set related ""
      set type ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
    } elseif {[regexp {^\s*(\w+)\((scalar|\w+)\)\s*\{} $line -> table]} {
      set load ""
    } elseif {[regexp {^\s*index_1\("\s*([-0-9.eE]+)} $line -> load]} {
    } elseif {[regexp {^\s*values\("([^)]*)"\)} $line -> numbers]} {
      set values [split [string map {"\"" "" " " ""} $numbers] ,]
      dict set tables [list $pin $related $type $table] [list $load $values]
    }
  }
  return [list $attributes $tables]
}

# Compare the SS and FF models
proc check_corners {dir} {
  set slow_path $dir/sezana_mmse_ss.lib
  set fast_path $dir/sezana_mmse_ff.lib
  foreach path [list $slow_path $fast_path] {
    if {![file exists $path] || [file size $path] == 0} {
      fail "$path is missing or empty"
    }
  }
  lassign [liberty_tables $slow_path] slow_attributes slow_tables
  lassign [liberty_tables $fast_path] fast_attributes fast_tables
  set slow_voltage [dict get $slow_attributes voltage]
  set fast_voltage [dict get $fast_attributes voltage]
  puts "SS model at $slow_voltage V, [dict get $slow_attributes temperature] C"
  puts "FF model at $fast_voltage V, [dict get $fast_attributes temperature] C"

  # Compare at the least load, where the output stage adds least. A model
  # written with both corners loaded takes the SS arrival at the output driver
  # and only the driver itself from FF, so it lands near SS or even above it.
  # Every arc must be at least 10% faster at FF to catch that.
  set fast_limit 0.9
  set compared 0
  set failures {}
  set example ""
  dict for {key slow_table} $slow_tables {
    lassign $key pin related type table
    if {$type ni {rising_edge falling_edge} || $table ni {cell_rise cell_fall}} {
      continue
    }
    if {![dict exists $fast_tables $key]} {
      fail "the FF model has no $table arc from $related to $pin"
    }
    lassign $slow_table load slow_values
    lassign [dict get $fast_tables $key] fast_load fast_values
    if {$fast_load ne $load || [llength $fast_values] != [llength $slow_values]} {
      fail "the $table tables from $related to $pin differ in their loads"
    }
    incr compared
    set slow_value [lindex $slow_values 0]
    set fast_value [lindex $fast_values 0]
    if {$fast_value > $fast_limit * $slow_value} {
      lappend failures [format "%s from %s (%s): FF %.1f ps, SS %.1f ps" $pin $related $table $fast_value $slow_value]
    }
    if {$example eq "" || ($pin eq "m_axis_tvalid" && $table eq "cell_rise")} {
      set example [list $pin $related $table $load $slow_value $fast_value]
    }
  }
  dict for {key fast_table} $fast_tables {
    lassign $key pin related type table
    if {$type in {rising_edge falling_edge} && $table in {cell_rise cell_fall} && ![dict exists $slow_tables $key]} {
      fail "the SS model has no $table arc from $related to $pin"
    }
  }
  if {$compared == 0} {
    fail "the models have no clock-to-output arcs"
  }

  lassign $example pin related table load slow_value fast_value
  puts [format "Clock-to-output of %s from %s (%s, %g fF): SS %.1f ps, FF %.1f ps, FF/SS %.2f" \
    $pin $related $table $load $slow_value $fast_value [expr {$fast_value / $slow_value}]]

  if {$fast_voltage <= $slow_voltage} {
    puts "The FF model carries $fast_voltage V, not above the SS model's $slow_voltage V"
  }
  if {[llength $failures] > 0} {
    foreach line [lrange $failures 0 9] {
      puts "  $line"
    }
    fail "[llength $failures] of $compared clock-to-output arcs are less than 10% faster at FF than at SS, so the models mix corners"
  }
  if {$fast_voltage <= $slow_voltage} {
    fail "the FF model has the SS supply, so the models mix corners"
  }
  puts "FF is at least 10% faster than SS on all $compared clock-to-output arcs"
  return [list $slow_attributes $fast_attributes]
}

# Check the abstract's pin layers and outline
proc check_abstract {path} {
  set layer_rank [dict create M1 1 M2 2 M3 3 M4 4 M5 5 M6 6 M7 7 M8 8 M9 9]
  set pin ""
  set use ""
  set supply_layers [dict create]
  set high_pins {}
  set outside {}
  foreach line [split [read_text $path] "\n"] {
    if {[regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      set use SIGNAL
    } elseif {[regexp {^\s*OBS\M} $line]} {
      set pin ""
    } elseif {$pin ne "" && [regexp {^\s*USE\s+(\w+)} $line -> use]} {
    } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      if {$use in {POWER GROUND}} {
        dict lappend supply_layers $pin $layer
      } elseif {![dict exists $layer_rank $layer] || [dict get $layer_rank $layer] > 7} {
        lappend high_pins "$pin on $layer"
      }
    } elseif {$pin ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
      if {$x0 < 0 || $y0 < 0 || $x1 > $width || $y1 > $height} {
        lappend outside "$pin ($x0 $y0 $x1 $y1)"
      }
    }
  }

  if {[llength $high_pins] > 0} {
    fail "signal pins above M7: [lrange $high_pins 0 9]"
  }
  foreach supply {VDD VSS} {
    if {![dict exists $supply_layers $supply]} {
      fail "the abstract has no $supply pin"
    }
    set layers [lsort -unique [dict get $supply_layers $supply]]
    if {$layers ne "M9"} {
      fail "$supply has pins on $layers, not on M9 alone"
    }
  }
  puts "Abstract: $width x $height um, VDD and VSS on M9, signal pins on M7 or below"
  foreach shape [lsort -unique $outside] {
    puts "WARNING: pin $shape reaches outside the $width x $height outline"
  }
}

# Check the netlist
proc check_netlist {path} {
  set text [read_text $path]
  if {![regexp {module sezana_mmse\s*\(} $text]} {
    fail "$path has no module sezana_mmse"
  }
  if {[regexp {\m(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+} $text cell]} {
    fail "$path still contains physical-only cells such as $cell"
  }
  puts "Netlist: module sezana_mmse, no physical-only cells"
}

# Check the SPEF
proc check_spef {path} {
  set nets 0
  set design ""
  set channel [open $path r]
  while {[gets $channel line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      incr nets
    } elseif {[regexp {^\*DESIGN\s+"?([^"\s]+)} $line -> design]} {
    }
  }
  close $channel
  if {$design ne "sezana_mmse" || $nets == 0} {
    fail "$path is not a SPEF of sezana_mmse with nets (design '$design', $nets nets)"
  }
  puts "SPEF: $nets nets of $design"
}

# Check that the SDC stands alone
proc check_sdc {path} {
  if {![file exists $path] || [file size $path] == 0} {
    fail "$path is missing or empty"
  }
  set lines [split [read_text $path] "\n"]
  set number 0
  foreach line $lines {
    incr number
    if {[regexp {^\s*#} $line]} {
      continue
    }
    if {[regexp {\msource\M|at_mean_arrival|mean_clock_arrival|/opt/signoff} $line]} {
      fail "$path line $number needs the sign-off tool: [string trim $line]"
    }
  }
  if {![string match "# Generated by scripts/views_sdc.tcl *" [lindex $lines 0]]} {
    fail "$path does not begin with the header of scripts/views_sdc.tcl"
  }
  set text [join $lines "\n"]
  foreach word {SIGNOFF_MODE CORE_PERIOD_PS SEZANA_CORNER} {
    if {[string first $word $text] < 0} {
      fail "$path does not read $word"
    }
  }
  foreach mode {func shift} {
    foreach corner {slow fast both} {
      if {[string first "  $mode,$corner \{" $text] < 0} {
        fail "$path has no reference registers for $mode at $corner"
      }
    }
  }
  foreach clock {core_clk fabric_clk} {
    set named [regexp -all "\n *set reference_pin\\($clock\\) \\S" $text]
    if {$named != 6} {
      fail "$path names $named reference registers of $clock, not 6"
    }
    if {[string first "-clock $clock -reference_pin \[get_pins \$reference_pin($clock)\]" $text] < 0} {
      fail "$path does not place the budgets of $clock on its reference register"
    }
  }
  puts "SDC: stands alone, with reference registers for func and shift at SS, FF and both"
}

lassign $argv task dir
switch -- $task {
  sdc {
    lassign $argv task path
    puts "Checking the hand-off SDC $path"
    check_sdc $path
  }
  corners {
    puts "Checking the corners of the models in $dir"
    check_corners $dir
  }
  views {
    lassign $argv task dir odb gds sdc
    puts "Checking the views in $dir"
    set views {
      sezana_mmse.gds
      sezana_mmse.lef
      sezana_mmse.v
      sezana_mmse.spef
      sezana_mmse_ss.lib
      sezana_mmse_ff.lib
      sezana_mmse.sdc
    }
    foreach view $views {
      if {![file exists $dir/$view] || [file size $dir/$view] == 0} {
        fail "$dir/$view is missing or empty"
      }
    }
    foreach file [glob -nocomplain -directory $dir -tails *] {
      if {$file ni $views && $file ne "manifest.txt"} {
        fail "$dir/$file is no view"
      }
    }
    if {[file mtime $gds] < [file mtime $odb]} {
      fail "$gds is older than $odb"
    }

    lassign [check_corners $dir] slow fast
    check_abstract $dir/sezana_mmse.lef
    check_netlist $dir/sezana_mmse.v
    check_spef $dir/sezana_mmse.spef
    check_sdc $dir/sezana_mmse.sdc

    # Write the manifest last, so that only a complete set has one
    set slow_corner "SS [dict get $slow voltage] V [dict get $slow temperature] C"
    set fast_corner "FF [dict get $fast voltage] V [dict get $fast temperature] C"
    set rows [list \
      [list sezana_mmse.gds "all" $gds] \
      [list sezana_mmse.lef "all" $odb] \
      [list sezana_mmse.v "all" $odb] \
      [list sezana_mmse.spef "nominal RC" $odb] \
      [list sezana_mmse_ss.lib $slow_corner "$odb, sezana_mmse.spef, func mode"] \
      [list sezana_mmse_ff.lib $fast_corner "$odb, sezana_mmse.spef, func mode"] \
      [list sezana_mmse.sdc "func and shift, SS, FF" "$sdc, reference registers of $odb"]]
    set channel [open $dir/manifest.txt w]
    puts $channel "Sezana-MMSE hand-off views"
    puts $channel ""
    puts $channel [format "%-20s %-24s %s" file corner source]
    foreach row $rows {
      puts $channel [format "%-20s %-24s %s" {*}$row]
    }
    close $channel
    puts "Manifest written to $dir/manifest.txt"
  }
  default {
    puts "usage: tclsh views_check.tcl corners DIR | views DIR ODB GDS SDC | sdc SDC"
    exit 2
  }
}
puts "PASS"
