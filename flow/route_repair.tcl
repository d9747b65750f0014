# Routing repair after the ECO stage

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
erase_non_stage_variables route
set block [ord::get_db_block]

# Guides over the gcells that a net's wires and vias cover, for a routed net
# that the router must route again
proc ::sezana_guides_from_wire {net} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set grid [$block getGCellGrid]
  set xs [lsort -integer -unique [$grid getGridX]]
  set ys [lsort -integer -unique [$grid getGridY]]
  set die [$block getDieArea]
  lappend xs [$die xMax]
  lappend ys [$die yMax]
  set entries [dict create]
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $itr begin [$net getWire]
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      set box [$shape getBox]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set bottom [[$via getBottomLayer] getName]
        set top [[$via getTopLayer] getName]
        set pairs [list [list $bottom $top] [list $bottom $bottom] [list $top $top]]
      } else {
        set layer [[$shape getTechLayer] getName]
        set pairs [list [list $layer $layer]]
      }
      set i0 [expr {max([lsearch -sorted -integer -bisect $xs [$box xMin]], 0)}]
      set i1 [lsearch -sorted -integer -bisect $xs [expr {[$box xMax] - 1}]]
      set j0 [expr {max([lsearch -sorted -integer -bisect $ys [$box yMin]], 0)}]
      set j1 [lsearch -sorted -integer -bisect $ys [expr {[$box yMax] - 1}]]
      set rect [list [lindex $xs $i0] [lindex $ys $j0] \
        [lindex $xs [expr {min($i1 + 1, [llength $xs] - 1)}]] [lindex $ys [expr {min($j1 + 1, [llength $ys] - 1)}]]]
      foreach pair $pairs {
        dict set entries [concat $pair $rect] 1
      }
    }
  }
  set guides {}
  foreach entry [dict keys $entries] {
    lassign $entry layer via_layer x_min y_min x_max y_max
    lappend guides [list [$tech findLayer $layer] [$tech findLayer $via_layer] \
      [odb::new_Rect $x_min $y_min $x_max $y_max] [expr {$layer eq "M1"}]]
  }
  return $guides
}

# Count the violations in the router's last report
proc ::sezana_report_violations {} {
  set path $::env(REPORTS_DIR)/5_route_drc.rpt
  if {![file exists $path]} {
    error "route_repair: $path is missing"
  }
  set file [open $path r]
  set report [read $file]
  close $file
  return [list [regexp -all {violation type:} $report] $report]
}

lassign [::sezana_report_violations] drc report
puts "route_repair: $drc violations in the router's last report"
if {$drc == 0} {
  puts "route_repair: nothing to repair, 5_2_route.odb left as it is"
  return
}

# Build the router's arguments as detail_route.tcl does
set additional_args ""
append_env_var additional_args dbProcessNode -db_process_node 1
append_env_var additional_args OR_SEED -or_seed 1
append_env_var additional_args OR_K -or_k 1
append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var additional_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var additional_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var additional_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append additional_args " -verbose 1"
set all_args [concat [list \
  -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log] \
  $additional_args {-drc_report_iter_step 5}]

# Route again the signal nets that the violations name, with guides made from
# their own wires, at most three times and only while the count falls. Every
# other net keeps its wires and loses its guides, because the router routes
# every guided net again. In route-9 the ECO stage's routing of its edited
# nets ended with 64 violations against neighbours that had no guides.
set retry 0
while {$drc > 0 && $retry < 3} {
  set victims [dict create]
  foreach {match sources} [regexp -all -inline {srcs:([^\n]*)} $report] {
    foreach source [split [string trim $sources]] {
      if {[regexp {^net:(.+)$} $source -> name]} {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          dict set victims $name $net
        }
      }
    }
  }
  if {[dict size $victims] == 0} {
    error "route_repair: $drc violations but the report names no routed signal net"
  }

  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      $net clearGuides
    }
  }
  dict for {name net} $victims {
    set guides [::sezana_guides_from_wire $net]
    odb::dbWire_destroy [$net getWire]
    foreach guide $guides {
      lassign $guide layer via_layer rect to_term
      set created [odb::dbGuide_create $net $layer $via_layer $rect 0]
      $created setIsConnectedToTerm $to_term
    }
  }
  incr retry
  puts "route_repair: [dict size $victims] nets named by $drc violations routed again ($retry of 3)"
  set routed_before 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      incr routed_before
    }
  }

  # A pin that has lost its access points stops the router with DRT-1231
  # before it routes. The pin's net is then routed again too, at most twice.
  set access_retries 0
  while 1 {
    utl::teeStringBegin
    set failed [catch {log_cmd detailed_route {*}$all_args} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log]
    set routed 0
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        incr routed
      }
    }
    puts "route_repair: detailed_route stopped ($message), $routed nets still have wires"
    if {[llength $pins] == 0 || [incr access_retries] > 2 || $routed < $routed_before - [dict size $victims]} {
      error "route_repair: detailed_route failed: $message"
    }
    foreach {match pin} $pins {
      set separator [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$separator - 1}]]]
      set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$separator + 1}] end]]}]
      if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        error "route_repair: cannot find the net on pin $pin named by DRT-1231"
      }
      set net [$term getNet]
      if {[$net getWire] ne "NULL"} {
        set guides [::sezana_guides_from_wire $net]
        odb::dbWire_destroy [$net getWire]
        foreach guide $guides {
          lassign $guide layer via_layer rect to_term
          set created [odb::dbGuide_create $net $layer $via_layer $rect 0]
          $created setIsConnectedToTerm $to_term
        }
      }
      puts "route_repair: DRT-1231 on $pin, its net [$net getName] routed again too"
    }
  }
  set last $drc
  lassign [::sezana_report_violations] drc report
  puts "route_repair: $drc violations after retry $retry"
  if {$drc >= $last} {
    break
  }
}
if {$drc > 0} {
  puts "route_repair: WARNING $drc violations left"
}

# Check and save
if {![design_is_routed -verbose]} {
  error "route_repair: the design has unrouted nets"
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
