# Post-route ECO (POST_DETAIL_ROUTE_TCL)

set block [ord::get_db_block]
source [file join [file dirname [info script]] eco_clock.tcl]

# Helpers
proc ::sezana_eco_unrouted {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} {
      continue
    }
    if {[$net getITermCount] + [$net getBTermCount] < 2} {
      continue
    }
    lappend names [$net getName]
  }
  return $names
}

# Extract a saved database in a separate OpenROAD run and read the SPEF for
# every corner. Extraction rewrites the wires it reads, after which
# detailed_route found about 1.3 million violations in the untouched routing of
# r1, so it is kept out of this session. ORFS likewise writes 6_final.odb
# before it extracts.
proc ::sezana_eco_extract {tag odb} {
  set script $::env(OBJECTS_DIR)/eco_extract_$tag.tcl
  set spef $::env(OBJECTS_DIR)/eco_$tag.spef
  set file [open $script w]
  puts $file [list read_db $odb]
  puts $file "define_process_corner -ext_model_index 0 X"
  puts $file [list extract_parasitics -ext_model_file $::env(RCX_RULES)]
  puts $file [list write_spef $spef]
  close $file
  file delete -force $spef
  log_cmd exec [info nameofexecutable] -no_init -no_splash -threads $::env(NUM_CORES) \
    -exit $script >@ stdout 2>@ stderr
  if {![file exists $spef]} {
    error "eco: extraction of $odb wrote no $spef"
  }
  foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $spef
  }
  puts "eco: $tag, $odb extracted to $spef and read for corners $::env(CORNERS)"
}

# Report the figures for the before and after table
proc ::sezana_eco_report {tag} {
  puts "eco: timing $tag the ECO"
  set figures [dict create]
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    dict set figures "setup WNS $corner (ps)" \
      [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
  }
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    dict set figures "hold WNS $corner (ps)" \
      [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  dict set figures "setup TNS (ps)" [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  dict set figures "failing setup endpoints" [sta::endpoint_violation_count max]
  dict set figures "failing hold endpoints" [sta::endpoint_violation_count min]
  dict set figures "max slew violations" [sta::max_slew_violation_count]
  dict set figures "max cap violations" [sta::max_capacitance_violation_count]
  dict set figures "clock pins over 55 ps" [llength [::sezana_clock_slew_pins]]
  dict set figures "instances" [llength [[ord::get_db_block] getInsts]]
  dict for {name value} $figures {
    puts [format "eco:   %-26s %10s" $name $value]
  }
  report_checks -path_delay max -format end -group_path_count 5
  report_checks -path_delay min -format end -group_path_count 5
  report_check_types -max_slew -max_capacitance -violators
  return $figures
}

# Drop the guides of routed nets
proc ::sezana_eco_unguide {} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      $net clearGuides
      incr cleared
    }
  }
  puts "eco: guides cleared on $cleared routed nets"
}

# Record master, place and connections of every instance
proc ::sezana_eco_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set snapshot [$inst getName] \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
  }
  return $snapshot
}

# Sort the instances of two snapshots by change
proc ::sezana_eco_compare {step old new} {
  set changes [dict create added {} resized {} moved {} rewired {} removed {}]
  dict for {name entry} $new {
    if {![dict exists $old $name]} {
      dict lappend changes added $name
      continue
    }
    lassign [dict get $old $name] master location orient pins
    lassign $entry new_master new_location new_orient new_pins
    if {$master ne $new_master} {
      dict lappend changes resized $name
    } elseif {$location ne $new_location || $orient ne $new_orient} {
      dict lappend changes moved $name
    } elseif {$pins ne $new_pins} {
      dict lappend changes rewired $name
    }
  }
  dict for {name entry} $old {
    if {![dict exists $new $name]} {
      dict lappend changes removed $name
    }
  }
  set buffers 0
  foreach name [dict get $changes added] {
    if {[regexp {^(BUF|HB)} [lindex [dict get $new $name] 0]]} {
      incr buffers
    }
  }
  set added [llength [dict get $changes added]]
  puts [format "eco: %s: %d buffers and %d other cells added, %d resized, %d moved, %d rewired, %d removed" \
    $step $buffers [expr {$added - $buffers}] [llength [dict get $changes resized]] \
    [llength [dict get $changes moved]] [llength [dict get $changes rewired]] \
    [llength [dict get $changes removed]]]
  dict set changes buffers $buffers
  return $changes
}

# Check the inputs
if {![info exists ::all_args]} {
  error "eco: the detailed_route arguments (::all_args) are missing, run this from detail_route.tcl"
}
if {![env_var_exists_and_non_empty CORNERS]} {
  error "eco: CORNERS is not set"
}
set unrouted [::sezana_eco_unrouted]
if {[llength $unrouted] > 0} {
  error "eco: [llength $unrouted] nets are unrouted before the ECO, for example [lindex $unrouted 0]"
}

# Save the restart point
log_cmd write_db $::env(RESULTS_DIR)/5_2_route_pre_eco.odb

# Time in the flow mode
set ::clock_tree_built 1
set ::SIGNOFF_MODE flow
foreach port {scan_en test_mode} {
  unset_case_analysis [get_ports $port]
}
source $::env(SEZANA_SDC)
::sezana_eco_extract before $::env(RESULTS_DIR)/5_2_route_pre_eco.odb
set before [::sezana_eco_report before]

# Leave a clean database alone
set failing [expr {[dict get $before "failing setup endpoints"] + [dict get $before "failing hold endpoints"] \
  + [dict get $before "max slew violations"] + [dict get $before "max cap violations"] \
  + [dict get $before "clock pins over 55 ps"]}]
if {$failing == 0} {
  puts "eco: setup, hold, slew and capacitance are met, so the routed database is left unchanged"
  return
}

# Repair
set original [::sezana_eco_snapshot]
log_cmd global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)

# Shorten the clock wires over the slew limit first, so that timing repair
# sees the new clock arrivals
set clock_pins [::sezana_clock_slew_pins]
if {[llength $clock_pins] > 0} {
  ::sezana_repair_clock_slew $clock_pins
}

# Keep the extracted parasitics on untouched nets. The resizer estimates only
# the nets it edits, from their incremental global routes.
est::set_parasitics_src detailed_routing

log_cmd repair_design -slew_margin 5 -cap_margin 5 -verbose
set after_design [::sezana_eco_snapshot]
::sezana_eco_compare repair_design $original $after_design

# Repair setup by sizing alone, on cells whose nets all have at most 16 pins.
# In an ECO test on r1 with buffering allowed, a resized buffer at the west edge
# had its 21-pin and 15-pin nets rerouted through finished wiring, and
# detailed_route ended with 112 violations around it. Net dont_touch is not used, because the
# resizer still tried to connect pins to such a net (ODB-0373).
set protected [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getITermCount] <= 16} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$inst isDoNotTouch]} {
      dict set protected [$inst getName] $inst
    }
  }
}
dict for {name inst} $protected {
  $inst setDoNotTouch 1
}
puts "eco: [dict size $protected] cells on nets with more than 16 pins set dont_touch"

# Cap the passes and iterations. In r1 the repair after global routing spent
# 3,500 iterations on one endpoint it never met.
log_cmd repair_timing -setup -setup_margin 5 -max_passes 20 -max_iterations 600 \
  -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_pin_swap -verbose
dict for {name inst} $protected {
  $inst setDoNotTouch 0
}
puts "eco: dont_touch released on [dict size $protected] cells"
set after_setup [::sezana_eco_snapshot]
::sezana_eco_compare "repair_timing -setup" $after_design $after_setup

# Delay the capture clock of the registers that sizing left within the
# margin, where their own launches and hold have room. In route-6 the six
# endpoints that missed at 1.111 ns after sizing (at most -10.1 ps, all into
# correction and event registers) launched with 114 ps or more to spare.
# The step only moves clock edges, so an error in it is reported and the ECO
# goes on without it; sign-off and the after table judge the result.
if {[catch {
  set skew_candidates [::sezana_skew_candidates 5 10 100]
  if {[llength $skew_candidates] > 0} {
    ::sezana_add_skew_buffers $skew_candidates BUFx2_ASAP7_75t_SL
  }
} message]} {
  puts "eco: WARNING the clock skew step stopped: $message"
}
set after_skew [::sezana_eco_snapshot]
::sezana_eco_compare "clock skew" $after_setup $after_skew

log_cmd repair_timing -hold -setup_margin 5 -hold_margin 5 -max_passes 20 -max_iterations 600 -verbose
set after_hold [::sezana_eco_snapshot]
::sezana_eco_compare "repair_timing -hold" $after_skew $after_hold

# Lock the cells the repair kept, so that only new and resized cells are legalised
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $original $name]} {
    continue
  }
  if {[lindex [dict get $original $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [llength $locked] unchanged cells locked for legalisation"
set failed [catch {log_cmd detailed_placement} message]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {$failed} {
  error "eco: detailed_placement failed: $message"
}
puts "eco: [llength $locked] cells set back to PLACED"
log_cmd check_placement -verbose
set placed [::sezana_eco_snapshot]
::sezana_eco_compare detailed_placement $after_hold $placed

log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Remove the wires of every net on an edited cell
set changes [::sezana_eco_compare "ECO in total" $original $placed]
set nets [dict create]
foreach kind {added resized moved rewired} {
  foreach name [dict get $changes $kind] {
    foreach {pin net_name} [lindex [dict get $placed $name] 3] {
      dict set nets $net_name 1
    }
  }
}
foreach kind {resized moved rewired removed} {
  foreach name [dict get $changes $kind] {
    foreach {pin net_name} [lindex [dict get $original $name] 3] {
      dict set nets $net_name 1
    }
  }
}
set destroyed 0
foreach net_name [dict keys $nets] {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
set reroute [::sezana_eco_unrouted]
puts "eco: [dict size $nets] nets on edited cells, $destroyed still had wires and lost them"
puts "eco: [llength $reroute] nets to route"

# Keep guides only on the nets to route. The router treats every guided net
# as one to route and lays its track assignment over the wires already there.
::sezana_eco_unguide
foreach net_name $reroute {
  if {[llength [[$block findNet $net_name] getGuides]] == 0} {
    error "eco: $net_name is to be routed but has no guides"
  }
}

# Route the edited nets. DRT-1231 on a net the ECO did not touch means a new
# neighbour took its pin access. That net is ripped up, given its global route
# back as guides, and routing is tried once more.
set attempt 1
while 1 {
  utl::teeStringBegin
  set failed [catch {log_cmd detailed_route {*}$::all_args} message]
  set route_log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {$attempt > 1 || ![string match *DRT-1231* "$message $route_log"]} {
    error "eco: detailed_route failed: $message"
  }
  set victims [dict create]
  foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log] {
    if {[string match PIN/* $pin]} {
      set term [$block findBTerm [string range $pin 4 end]]
    } else {
      set separator [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$separator - 1}]]]
      set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$separator + 1}] end]]}]
    }
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      error "eco: cannot find the net on pin $pin named by DRT-1231"
    }
    set net [$term getNet]
    if {[lsearch -exact $reroute [$net getName]] >= 0} {
      error "eco: DRT-1231 on pin $pin of [$net getName], which the ECO already rerouted"
    }
    dict set victims [$net getName] $net
  }
  if {[dict size $victims] == 0} {
    error "eco: detailed_route stopped with DRT-1231 on no pin that could be found"
  }

  # Reconnect one pin of each net, so that the global router drops its wires
  # and writes its guides again
  log_cmd global_route -start_incremental
  dict for {name net} $victims {
    set iterm [lindex [$net getITerms] 0]
    if {$iterm eq ""} {
      error "eco: $name, named by DRT-1231, has no instance pin to reconnect"
    }
    $iterm disconnect
    $iterm connect $net
    lappend reroute $name
  }
  log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_retry.rpt
  ::sezana_eco_unguide
  puts "eco: DRT-1231, [dict size $victims] untouched nets ripped up, routing again"
  incr attempt
}
set counts [regexp -all -inline {Number of violations = (\d+)} $route_log]
if {[llength $counts] == 0} {
  puts "eco: WARNING detailed_route printed no violation count"
  set drc unknown
} else {
  set drc [lindex $counts end]
  if {$drc > 0} {
    puts "eco: WARNING detailed_route left $drc violations"
  }
}
puts "eco: [llength $reroute] nets routed in $attempt attempts, $drc violations left"

# Write the global routes of every net back as guides
log_cmd global_route -start_incremental
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_final.rpt

# Check the routing
set unrouted [::sezana_eco_unrouted]
if {[llength $unrouted] > 0 || ![design_is_routed -verbose]} {
  error "eco: [llength $unrouted] nets are unrouted after the ECO, for example [lindex $unrouted 0]"
}

# Time again
set after_odb $::env(OBJECTS_DIR)/eco_after.odb
log_cmd write_db $after_odb
::sezana_eco_extract after $after_odb
file delete $after_odb
set after [::sezana_eco_report after]

puts [format "eco: %-28s %10s %10s" figure before after]
dict for {name value} $before {
  puts [format "eco: %-28s %10s %10s" $name $value [dict get $after $name]]
}
puts [format "eco: %-28s %10s %10s" "buffers added" - [dict get $changes buffers]]
puts [format "eco: %-28s %10s %10s" "cells resized" - [llength [dict get $changes resized]]]
puts [format "eco: %-28s %10s %10s" "nets rerouted" - [llength $reroute]]
puts [format "eco: %-28s %10s %10s" "routing violations" - $drc]
