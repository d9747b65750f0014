# Constraint check on a placed database

set mode $::env(SIGNOFF_MODE)
puts "Constraint check, mode $mode, on $::env(PLACED_ODB)"

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PLACED_ODB)

# Read the SDC and keep what it printed
utl::teeStringBegin
set failed [catch {read_sdc $::env(SEZANA_SDC)} message]
set sdc_log [utl::teeStringEnd]
if {$failed} {
  error "the SDC stopped in mode $mode: $message"
}

set unmatched {}
foreach line [split $sdc_log "\n"] {
  if {[regexp -nocase {not found|no match|no valid objects|matches nothing|\[ERROR} $line]} {
    lappend unmatched $line
  }
}
if {[llength $unmatched] > 0} {
  error "[llength $unmatched] SDC lines match nothing in mode $mode:\n[join $unmatched \n]"
}
puts "SDC read cleanly: every name matched"

# Report endpoints, clocks and loops that the SDC leaves open
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_log [string trim [utl::teeStringEnd]]

# The reset synchronisers' first stages have only a reset pin as their
# startpoint, which the SDC bounds by set_max_delay alone, so check_setup
# lists them as unconstrained. Sign-off's constrained check reads them as
# timed by that bound, so they are set apart here and nothing else is.
set open_lines {}
set reset_stages 0
foreach line [split $setup_log "\n"] {
  set line [string trim $line]
  if {$line eq "" || [regexp {^Warning: There (are|is) \d+ unconstrained endpoints?\.$} $line]} {
    continue
  }
  if {[regexp {^u_(core|fabric)_reset_sync/stage1\S*/D$} $line -> domain]} {
    set bounds [find_timing_paths -to [get_pins $line] -path_delay max]
    if {[llength $bounds] == 1 && [get_full_name [get_property [lindex $bounds 0] startpoint]] eq "${domain}_rst_n"} {
      puts "check_setup: $line bounded from ${domain}_rst_n, slack [format %.1f [get_property [lindex $bounds 0] slack]] ps"
      incr reset_stages
      continue
    }
  }
  lappend open_lines $line
}
puts "check_setup: $reset_stages reset synchroniser first stages bounded by set_max_delay alone"

# In shift mode every clock gate has SE held at 1, and OpenSTA then passes no
# edge through it, so the gated registers read as unclocked. Sign-off times
# them, so only clashes, loops and generated clocks count here.
if {$mode eq "func" && [llength $open_lines] > 0} {
  error "check_setup is not clean in mode $mode:\n[join $open_lines \n]"
}
if {$mode ne "func"} {
  utl::teeStringBegin
  check_setup -verbose -multiple_clock -loops -generated_clocks
  if {[string trim [utl::teeStringEnd]] ne ""} {
    error "check_setup finds clock clashes, loops or generated clock faults in mode $mode"
  }
  puts "Registers behind clock gates are left to sign-off in this mode"
}
puts "check_setup clean in mode $mode"

report_clock_properties
puts "Constraint check passed in mode $mode"
