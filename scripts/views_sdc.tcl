# Hand-off SDC

proc fail {message} {
  puts "VIEWS SDC FAIL: $message"
  exit 1
}

if {[llength $argv] ni {3 4}} {
  puts "usage: tclsh views_sdc.tcl PROJECT_SDC REFERENCE_DIR OUT_SDC \[nearest|latest\]"
  exit 2
}
lassign $argv project_sdc reference_dir out_path role
if {$role eq ""} {
  set role nearest
}
set modes {func shift}
set clocks {core_clk fabric_clk}
set labels {slow SS fast FF}

# Read the reference registers
set paths [glob -nocomplain -directory $reference_dir *.txt]
if {[llength $paths] == 0} {
  fail "no reference tables in $reference_dir"
}
set odb ""
foreach path [lsort $paths] {
  set channel [open $path r]
  while {[gets $channel line] >= 0} {
    if {[catch {lmap key {odb mode corner clock role} {dict get $line $key}} fields]} {
      fail "$path: row not understood: [string range $line 0 200]"
    }
    set row_odb [lindex $fields 0]
    dict set table {*}[lrange $fields 1 end] $line
    if {$odb ne "" && $row_odb ne $odb} {
      fail "$path is from $row_odb, the other tables from $odb"
    }
    set odb $row_odb
  }
  close $channel
}

# Look up one row
proc row {mode corner clock role} {
  global table reference_dir
  if {![info exists table] || ![dict exists $table $mode $corner $clock $role]} {
    fail "no $role row of $clock for mode $mode at $corner in $reference_dir"
  }
  return [dict get $table $mode $corner $clock $role]
}

# Pick one register for a mode, corner and clock. For both corners take the
# register whose larger distance from the two means is least, which is how
# at_mean_arrival ranks the registers across corners.
proc pick {mode corner clock role} {
  set corners [expr {$corner eq "both" ? {slow fast} : $corner}]
  set offsets {}
  foreach one $corners {
    set registers [row $mode $one $clock registers]
    dict set offsets $one [dict get $registers offsets]
    dict set means $one [dict get $registers mean]
  }
  if {$corner ne "both"} {
    set pin [dict get [row $mode $corner $clock $role] pin]
  } elseif {$role eq "latest"} {
    set pin [dict get [row $mode slow $clock latest] pin]
  } else {
    set ranked {}
    dict for {pin slow} [dict get $offsets slow] {
      if {[dict exists $offsets fast $pin]} {
        lappend ranked [list [expr {max(abs($slow), abs([dict get $offsets fast $pin]))}] $pin]
      }
    }
    set pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
  }
  set distances {}
  foreach one $corners {
    if {![dict exists $offsets $one $pin]} {
      fail "$pin has no rising clock at $one in mode $mode"
    }
    dict set distances $one [dict get $offsets $one $pin]
  }
  return [dict create pin $pin offset $distances mean $means]
}

# Check that no register lies nearer the mean than at_mean_arrival's pick
foreach mode $modes {
  foreach corner {slow fast} {
    foreach clock $clocks {
      set chosen [dict get [row $mode $corner $clock nearest] offset]
      set least [tcl::mathfunc::min {*}[lmap {pin value} [dict get [row $mode $corner $clock registers] offsets] {expr {abs($value)}}]]
      if {abs($chosen) > $least + 0.0005} {
        fail "at_mean_arrival picked a $clock register $chosen ps from the mean in mode $mode at $corner, but the table has one $least ps from it"
      }
    }
  }
}

# Describe one register's distance from the means
proc distance {row} {
  global labels
  set parts {}
  dict for {corner offset} [dict get $row offset] {
    lappend parts [format "%+.3f ps from the %s mean of %.3f ps" $offset [dict get $labels $corner] \
      [dict get $row mean $corner]]
  }
  return [join $parts " and "]
}

# Write the reference block
set block {}
lappend block \
  "# Count them from the registers named below, which sign-off picks on this" \
  "# layout, since this file cannot measure the tree. Name the corner in" \
  "# SEZANA_CORNER (slow or fast), a Tcl or environment variable, to take the" \
  "# register nearest that corner's mean. Without it the budgets count from" \
  "# the register nearest both corners' means, for a session with both, which" \
  "# moves one corner's port slacks by a few tenths of a ps." \
  "if {\[info exists ::SEZANA_CORNER\]} {" \
  "  set corner \$::SEZANA_CORNER" \
  "} elseif {\[info exists ::env(SEZANA_CORNER)\]} {" \
  "  set corner \$::env(SEZANA_CORNER)" \
  "} else {" \
  "  set corner both" \
  "}" \
  "switch -- \$mode,\$corner {"
foreach mode $modes {
  foreach corner {slow fast both} {
    lappend block "  $mode,$corner {"
    foreach clock $clocks {
      set row [pick $mode $corner $clock $role]
      dict set reference $mode $corner $clock $row
      lappend block "    # $clock, [distance $row]" \
        "    set reference_pin($clock) [list [dict get $row pin]]"
    }
    lappend block "  }"
  }
}
lappend block \
  "  default {" \
  "    error \"no reference registers for SIGNOFF_MODE '\$mode' and SEZANA_CORNER '\$corner', which must be slow or fast\"" \
  "  }" \
  "}" \
  "# Stop on a register that the netlist lacks" \
  "foreach clock \[array names reference_pin\] {" \
  "  if {\[llength \[get_pins -quiet \$reference_pin(\$clock)\]\] != 1} {" \
  "    error \"the netlist has no reference register \$reference_pin(\$clock) for \$clock\"" \
  "  }" \
  "}"

# Copy the project SDC with the block in place of the sign-off tool
set channel [open $project_sdc r]
set lines [split [string trimright [read $channel] "\n"] "\n"]
close $channel
set registers [dict get {nearest "the registers nearest the mean clock arrival" latest "the latest registers"} $role]
set out [list "# Generated by scripts/views_sdc.tcl from $project_sdc and $registers on $odb"]
set sourced 0
set placed {}
set number 0
foreach line $lines {
  incr number
  if {[regexp {^\s*source\s+/opt/signoff/sdc\.tcl\s*$} $line]} {
    lappend out {*}$block
    incr sourced
  } elseif {[regexp {^(\s*)set (\w+) \[at_mean_arrival (\w+)\]\s*$} $line -> indent name clock]} {
    if {$clock ni $clocks} {
      fail "$project_sdc line $number: no reference register for $clock"
    }
    lappend out "${indent}set $name \[list -clock $clock -reference_pin \[get_pins \$reference_pin($clock)\]\]"
    lappend placed $clock
  } elseif {![regexp {^\s*#} $line] && [regexp {\msource\M|at_mean_arrival|mean_clock_arrival|/opt/signoff} $line]} {
    fail "$project_sdc line $number can't stand alone: [string trim $line]"
  } else {
    lappend out $line
  }
}
if {$sourced != 1} {
  fail "$project_sdc sources /opt/signoff/sdc.tcl $sourced times, not once"
}
if {[lsort $placed] ne [lsort $clocks]} {
  fail "$project_sdc places the budgets on '$placed', not on $clocks"
}
set channel [open $out_path w]
puts $channel [join $out "\n"]
close $channel
puts "Hand-off SDC written to $out_path, reference registers:"
foreach mode $modes {
  foreach corner {slow fast both} {
    foreach clock $clocks {
      set row [dict get $reference $mode $corner $clock]
      puts [format "  %-5s %-4s %-10s %s, %s" $mode $corner $clock [dict get $row pin] [distance $row]]
    }
  }
}
