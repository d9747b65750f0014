# Functional ECO on route-8: saturation status, configuration applied, REVISION 1

source $::env(SCRIPTS_DIR)/load.tcl
# ECO_RESUME=routed starts from the saved database after the change's routing
set resume [expr {[info exists ::env(ECO_RESUME)] ? $::env(ECO_RESUME) : ""}]
if {$resume ni {"" routed}} {
  error "eco1: ECO_RESUME is '$resume', not empty or routed"
}
load_design [expr {$resume eq "routed" ? "5_eco1_routed.odb" : "5_eco_start.odb"}] 5_eco_start.sdc
package require json

set block [ord::get_db_block]
set flow_dir [file dirname [info script]]

# Take the procedures of the route ECO without running its body
set file [open $flow_dir/eco.tcl r]
set command ""
foreach line [split [read $file] "\n"] {
  append command $line "\n"
  if {[info complete $command]} {
    if {[regexp {^\s*proc\s} $command]} {
      eval $command
    }
    set command ""
  }
}
close $file

# Take the clock procedures with names of their own for the new buffers,
# since route-8 already holds clkbuf_skew_0 and up
set file [open $flow_dir/eco_clock.tcl r]
eval [string map {clkbuf_skew_ clkbuf_eco1_skew_ clknet_skew_ clknet_eco1_skew_
  clkbuf_eco_ clkbuf_eco1_slew_ clknet_eco_ clknet_eco1_slew_} [read $file]]
close $file

set eco_json $::env(ECO_CELLS_JSON)
set flop_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set new_cells {}

# The database keeps names with the hierarchy separator and bus brackets
# escaped
proc escaped {name} {
  return [string map {/ \\/ [ \\[ ] \\]} $name]
}

proc plain {name} {
  return [string map {\\/ / \\[ [ \\] ]} $name]
}

# Registers by their RTL names
set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && [regexp {^(.*)\$_[A-Z0-9_]+_$} [plain [$inst getName]] match base]} {
    dict set registers $base $inst
  }
}
puts "eco1: [dict size $registers] registers found"

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "eco1: no register $name"
  }
  return [dict get $::registers $name]
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_qn"]
    $iterm connect $net
  }
  return $net
}

proc qn {name} {
  return [output_net [register $name]]
}

proc connect_supplies {inst} {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
      $iterm connect [$::block findNet [expr {$type eq "POWER" ? "VDD" : "VSS"}]]
    }
  }
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "eco1: net $name exists already"
  }
  return $net
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc sta_pin {inst pin_name} {
  return [get_pins -quiet [string map {[ \\[ ] \\]} "[plain [$inst getName]]/$pin_name"]]
}

# Guides. The router routes only nets with guides and keeps every other
# net's wires fixed; on a copy of the flow's gcd example, three nets released
# alone left 4 to 44 violations with their fixed neighbours, while the same
# nets with every net whose guides overlapped theirs released (with its own
# guides) routed clean in four iterations. So the guides of every net are
# kept here: route-8's at the start, and each routed net's own once it is
# routed. A released net loses its wires and gets its kept guides back.
set guide_store [dict create]
# Guides for a routed net that has none (the nets that the route ECO routed
# lost theirs): the gcells of its wires on each layer, and of its vias on
# both layers, as the global router writes them, M1 guides at the pins. On
# the gcd copy, 76 nets released with such guides routed clean in four
# iterations.
proc guides_from_wire {net} {
  set grid [$::block getGCellGrid]
  set xs [lsort -integer -unique [$grid getGridX]]
  set ys [lsort -integer -unique [$grid getGridY]]
  set die [$::block getDieArea]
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
      set i0 [lsearch -sorted -integer -bisect $xs [$box xMin]]
      set i1 [lsearch -sorted -integer -bisect $xs [expr {[$box xMax] - 1}]]
      set j0 [lsearch -sorted -integer -bisect $ys [$box yMin]]
      set j1 [lsearch -sorted -integer -bisect $ys [expr {[$box yMax] - 1}]]
      set i0 [expr {max($i0, 0)}]
      set j0 [expr {max($j0, 0)}]
      set x0 [lindex $xs $i0]
      set x1 [lindex $xs [expr {min($i1 + 1, [llength $xs] - 1)}]]
      set y0 [lindex $ys $j0]
      set y1 [lindex $ys [expr {min($j1 + 1, [llength $ys] - 1)}]]
      foreach pair $pairs {
        lassign $pair layer via_layer
        dict set entries [list $layer $via_layer $x0 $y0 $x1 $y1 0 [expr {$layer eq "M1"}] 0] 1
      }
    }
  }
  return [dict keys $entries]
}

proc guide_record {nets} {
  set made 0
  foreach net $nets {
    set entries {}
    if {[llength [$net getGuides]] == 0 && [$net getWire] ne "NULL"} {
      set entries [guides_from_wire $net]
      incr made
    }
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set via [$guide getViaLayer]
      lappend entries [list [[$guide getLayer] getName] [expr {$via eq "NULL" ? "" : [$via getName]}] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    if {[llength $entries] > 0} {
      dict set ::guide_store [$net getName] $entries
    }
  }
  return $made
}

# Create a net's guides from kept entries
proc guides_create {net entries} {
  set tech [[ord::get_db] getTech]
  foreach entry $entries {
    lassign $entry layer via x_min y_min x_max y_max congested to_term jumper
    set guide [odb::dbGuide_create $net [$tech findLayer $layer] \
      [expr {$via eq "" ? "NULL" : [$tech findLayer $via]}] \
      [odb::new_Rect $x_min $y_min $x_max $y_max] $congested]
    $guide setIsConnectedToTerm $to_term
    $guide setIsJumper $jumper
  }
}

proc release_net {net} {
  set name [$net getName]
  if {![dict exists $::guide_store $name]} {
    error "eco1: $name is to be released but no guides are kept for it"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $net clearGuides
  guides_create $net [dict get $::guide_store $name]
}

# Give every routed net its kept guides back, wires kept. The router needs
# the guides cleared, but the incremental global router and the resizer
# build each net's route from them: with them cleared, repair_design stopped
# with RSZ-0074 (a net's global route reached one of its two pins).
proc guides_restore_all {} {
  set restored 0
  dict for {name entries} $::guide_store {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [llength [$net getGuides]] > 0} {
      continue
    }
    guides_create $net $entries
    incr restored
  }
  puts "eco1: kept guides given back to $restored nets"
}

# Guides made from the wires that the router laid, for the nets it routed.
# The incremental global router writes guides for new nets only, so a
# rewired net would keep the guides of its old pins.
proc guides_from_routes {names} {
  set made 0
  foreach name $names {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set entries [guides_from_wire $net]
    $net clearGuides
    guides_create $net $entries
    dict set ::guide_store $name $entries
    incr made
  }
  puts "eco1: guides of $made routed nets made from their new wires"
}

# Routed nets whose kept guides overlap one of the boxes
proc nets_near {boxes} {
  set found {}
  dict for {name entries} $::guide_store {
    set hit 0
    foreach entry $entries {
      lassign $entry layer via x_min y_min x_max y_max
      foreach box $boxes {
        lassign $box b_x_min b_y_min b_x_max b_y_max
        if {$x_min < $b_x_max && $b_x_min < $x_max && $y_min < $b_y_max && $b_y_min < $y_max} {
          set hit 1
          break
        }
      }
      if {$hit} {
        break
      }
    }
    if {$hit} {
      set net [$::block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        lappend found $net
      }
    }
  }
  return $found
}

# Legalise the new cells alone: the start cells are locked, and the fill
# cells (fillers and decaps) are taken out and put back where no new cell
# stands
proc is_fill {inst} {
  return [expr {[lsearch -exact $::env(FILL_CELLS) [[$inst getMaster] getName]] >= 0}]
}

proc legalise {reference} {
  set fillers {}
  foreach inst [$::block getInsts] {
    if {[is_fill $inst]} {
      lappend fillers [list [$inst getName] [$inst getMaster] [location $inst] [$inst getOrient]]
      odb::dbInst_destroy $inst
    }
  }
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $reference [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set failed [catch {log_cmd detailed_placement} message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {$failed} {
    error "eco1: detailed_placement failed: $message"
  }
  set rows [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $reference $name] && [lindex [dict get $reference $name] 0] eq [[$inst getMaster] getName]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set restored 0
  foreach filler $fillers {
    lassign $filler name master point orient
    lassign $point x y
    set width [$master getWidth]
    set clash 0
    if {[dict exists $rows $y]} {
      foreach span [dict get $rows $y] {
        if {[lindex $span 0] < $x + $width && $x < [lindex $span 1]} {
          set clash 1
          break
        }
      }
    }
    if {$clash} {
      continue
    }
    set inst [odb::dbInst_create $::block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    connect_supplies $inst
    incr restored
  }
  puts "eco1: [llength $fillers] filler cells lifted, $restored put back"
}

# Release the wires of untouched nets, clock nets included, that run over a
# new or resized cell on M1 to M3 or in a via from M1 or M2. The router keeps
# every other net's wires, so in trials on route-8 such wires left shorts and
# spacing errors at the new cells' pins that no iteration removed (580 with
# no net released, 17 with the clock nets kept). Each such net gets its kept
# guides back.
proc clear_routes_over_new_cells {reference} {
  set rows [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[is_fill $inst] || ([dict exists $reference $name]
        && [lindex [dict get $reference $name] 0] eq [[$inst getMaster] getName])} {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
  }
  set first_row [lindex [$::block getRows] 0]
  set row_height [[$first_row getSite] getHeight]
  set row_origin [lindex [$first_row getOrigin] 1]
  set lower_layers {M1 M2 M3}
  set cut_layers {M1 M2}
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set victims {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set hit 0
    $itr begin $wire
    while {!$hit && [$itr getNextPath $path]} {
      while {[$itr getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          if {[lsearch -exact $cut_layers [[$via getBottomLayer] getName]] < 0} {
            continue
          }
        } elseif {[lsearch -exact $lower_layers [[$shape getTechLayer] getName]] < 0} {
          continue
        }
        set box [$shape getBox]
        set y_low [expr {$row_origin + (([$box yMin] - $row_origin) / $row_height - 1) * $row_height}]
        for {set y $y_low} {$y <= [$box yMax]} {incr y $row_height} {
          if {![dict exists $rows $y]} {
            continue
          }
          foreach span [dict get $rows $y] {
            lassign $span x_min x_max y_max
            if {[$box xMin] < $x_max && $x_min < [$box xMax] && [$box yMin] < $y_max && $y < [$box yMax]} {
              set hit 1
              break
            }
          }
          if {$hit} {
            break
          }
        }
        if {$hit} {
          break
        }
      }
    }
    if {$hit} {
      lappend victims $net
    }
  }
  foreach net $victims {
    release_net $net
  }
  puts "eco1: wires of [llength $victims] nets over new or resized cells released for routing"
  return [llength $victims]
}


# Route the nets of every new, resized or rewired cell. DRT-1231 on a net
# that the ECO did not touch means a new neighbour took its pin access: that
# net is ripped up and routing is tried once more.
proc route_changes {tag old new} {
  # With congestion allowed: the repair round's global route on eco-1 ended
  # with GRT-0116, and the detailed router is the judge of the wires
  log_cmd global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco1_$tag.rpt
  set changes [::sezana_eco_compare "$tag routing" $old $new]
  set nets [dict create]
  foreach kind {added resized moved rewired} {
    foreach name [dict get $changes $kind] {
      foreach {pin net_name} [lindex [dict get $new $name] 3] {
        dict set nets $net_name 1
      }
    }
  }
  foreach kind {resized moved rewired removed} {
    foreach name [dict get $changes $kind] {
      if {[dict exists $old $name]} {
        foreach {pin net_name} [lindex [dict get $old $name] 3] {
          dict set nets $net_name 1
        }
      }
    }
  }
  foreach net_name [dict keys $nets] {
    set net [$::block findNet $net_name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set reroute [::sezana_eco_unrouted]
  puts "eco1: $tag: [llength $reroute] nets to route"
  set nets_to_route {}
  foreach net_name $reroute {
    set net [$::block findNet $net_name]
    if {[llength [$net getGuides]] == 0} {
      release_net $net
    }
    lappend nets_to_route $net
  }
  guide_record $nets_to_route
  ::sezana_eco_unguide

  set arguments {}
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments OR_SEED -or_seed 1
  append_env_var arguments OR_K -or_k 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  set arguments [concat [list -output_drc $::env(REPORTS_DIR)/5_eco1_${tag}_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze_eco1.log -drc_report_iter_step 5 -droute_end_iter 20 -verbose 1] $arguments]

  # DRT-1231 on a net that the ECO did not touch means a new neighbour took
  # its pin access: that net is released and routing is tried again.
  # Violations left after 20 iterations are met by releasing every routed
  # net whose guides come within 2 um of one, with the nets that it names,
  # and routing again, at most three times and only while the count falls.
  set margin [expr {2 * [$::block getDbUnitsPerMicron]}]
  set attempt 1
  set retry 0
  set last_drc 0
  while 1 {
    utl::teeStringBegin
    set failed [catch {log_cmd detailed_route {*}$arguments} message]
    set route_log [utl::teeStringEnd]
    if {$failed} {
      if {$attempt > 2 || ![string match *DRT-1231* "$message $route_log"]} {
        error "eco1: detailed_route failed: $message"
      }
      set victims {}
      foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log] {
        set separator [string last / $pin]
        set inst [$::block findInst [string range $pin 0 [expr {$separator - 1}]]]
        if {$inst eq "NULL"} {
          error "eco1: cannot find the instance of pin $pin named by DRT-1231"
        }
        set net [[$inst findITerm [string range $pin [expr {$separator + 1}] end]] getNet]
        if {$net ne "NULL" && [lsearch -exact $victims $net] < 0} {
          lappend victims $net
        }
      }
      if {[llength $victims] == 0} {
        error "eco1: detailed_route stopped with DRT-1231 on no pin that could be found"
      }
      foreach net $victims {
        release_net $net
        lappend reroute [$net getName]
      }
      ::sezana_eco_unguide
      puts "eco1: DRT-1231, [llength $victims] untouched nets released, routing again"
      incr attempt
      continue
    }
    set counts [regexp -all -inline {Number of violations = (\d+)} $route_log]
    if {[llength $counts] == 0} {
      error "eco1: detailed_route printed no violation count"
    }
    set drc [lindex $counts end]
    if {$drc == 0 || $retry >= 3 || ($retry > 0 && $drc >= $last_drc)} {
      break
    }
    set last_drc $drc
    set file [open $::env(REPORTS_DIR)/5_eco1_${tag}_drc.rpt r]
    set report [read $file]
    close $file
    set boxes {}
    set named {}
    foreach {match sources x_min y_min x_max y_max} [regexp -all -inline \
        {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $report] {
      set dbu [$::block getDbUnitsPerMicron]
      lappend boxes [list [expr {round($x_min * $dbu) - $margin}] [expr {round($y_min * $dbu) - $margin}] \
        [expr {round($x_max * $dbu) + $margin}] [expr {round($y_max * $dbu) + $margin}]]
      foreach {source name} [regexp -all -inline {net:(\S+)} $sources] {
        set net [$::block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend named $net
        }
      }
    }
    if {[llength $boxes] == 0} {
      error "eco1: $drc violations counted but none read from 5_eco1_${tag}_drc.rpt"
    }
    if {[llength $boxes] != $drc} {
      puts "eco1: WARNING $drc violations counted, [llength $boxes] read from 5_eco1_${tag}_drc.rpt"
    }
    set victims [lsort -unique [concat $named [nets_near $boxes]]]
    foreach net $victims {
      release_net $net
      lappend reroute [$net getName]
    }
    ::sezana_eco_unguide
    incr retry
    puts "eco1: $drc violations left, [llength $victims] nets at them released, routing again ($retry of 3)"
  }
  set reroute [lsort -unique $reroute]
  if {$drc ne "0"} {
    puts "eco1: WARNING detailed_route left $drc violations"
  }
  guides_from_routes $reroute
  guides_restore_all
  set unrouted [::sezana_eco_unrouted]
  if {[llength $unrouted] > 0 || ![design_is_routed -verbose]} {
    error "eco1: [llength $unrouted] nets are unrouted after $tag, for example [lindex $unrouted 0]"
  }
  puts "eco1: $tag: [llength $reroute] nets routed in $attempt attempts, $drc violations left"
  return [list $reroute $drc]
}

# Time at the flow's period, both modes, with the parasitics of the routed database
set ::clock_tree_built 1
set ::SIGNOFF_MODE flow
foreach port {scan_en test_mode} {
  unset_case_analysis [get_ports $port]
}
source $::env(SEZANA_SDC)

if {$resume eq ""} {
  # Route-8's guides of every net, kept for the nets that are released later
  set nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      lappend nets $net
    }
  }
  set made [guide_record $nets]
  puts "eco1: guides kept for [dict size $guide_store] of [llength $nets] nets, $made of them made from the wires"
  if {[dict size $guide_store] < [llength $nets] / 2} {
    error "eco1: route-8's database has guides on fewer than half of its nets"
  }
  ::sezana_eco_extract before $::env(RESULTS_DIR)/5_eco_start.odb
  set before [::sezana_eco_report before]
  set original [::sezana_eco_snapshot]

  # Find the reset nets. With test_mode at 0 and the synchroniser's last stage
  # at 0 the reset is asserted, so a net that reads 0 there carries its
  # inverse. Only the reset's buffer tree is searched.
  proc reset_nets {sync} {
    set stage [register "$sync/stage2"]
    if {$stage eq ""} {
      error "eco1: no reset synchroniser $sync"
    }
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 1 [sta_pin $stage QN]
    set found {}
    set queue {}
    foreach iterm [[output_net $stage] getITerms] {
      if {![$iterm isOutputSignal] && [$iterm getInst] ne $stage} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    while {[llength $queue] > 0} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      set driver [::sezana_driver $net]
      set value [sta::pin_sim_logic_value [sta_pin [$driver getInst] [[$driver getMTerm] getName]]]
      if {$value eq "0"} {
        lappend found $net
      }
      if {$value ni {0 1}} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
          continue
        }
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
    unset_case_analysis [sta_pin $stage QN]
    unset_case_analysis [get_ports test_mode]
    if {[llength $found] == 0} {
      error "eco1: no inverted reset net behind $sync"
    }
    puts "eco1: [llength $found] nets carry the inverse of the reset behind $sync"
    return $found
  }

  proc nearest_net {nets point} {
    set best ""
    set best_distance 0
    foreach net $nets {
      set driver [::sezana_driver $net]
      set here [location [$driver getInst]]
      set gap [distance $here $point]
      if {$best eq "" || $gap < $best_distance} {
        set best $net
        set best_distance $gap
      }
    }
    return $best
  }

  set core_reset_nets [reset_nets u_core_reset_sync]
  set fabric_reset_nets [reset_nets u_fabric_reset_sync]

  # Clock leaves. A leaf qualifies when every register on it has 10 ps of
  # setup and hold slack, at its D and at its output, so that the load of a new
  # sink cannot push a register that is near its limit over it.
  proc leaf_room {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match "SDF*" [[$inst getMaster] getName]]} {
        continue
      }
      foreach pin_name {D QN} {
        set pin [sta_pin $inst $pin_name]
        if {[llength $pin] == 0} {
          continue
        }
        foreach property {slack_max slack_min} {
          set slack [get_property $pin $property]
          if {$slack ne "" && $slack ne "INF" && $slack < 10.0} {
            return 0
          }
        }
      }
    }
    return 1
  }

  # Leaves of a clock: the nets with register clock pins below a driver that
  # the given net reaches through buffers alone
  proc clock_leaves {root_net} {
    set leaves {}
    set queue [list $root_net]
    while {[llength $queue] > 0} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      set has_sinks 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match "SDF*" $master] && [[$iterm getMTerm] getName] eq "CLK"} {
          set has_sinks 1
        } elseif {[regexp {^(BUF|HB)} $master]} {
          set output [$inst findITerm Y]
          if {[$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
      if {$has_sinks} {
        lappend leaves $net
      }
    }
    return $leaves
  }

  proc choose_leaf {leaves point} {
    set ordered {}
    foreach net $leaves {
      set driver [::sezana_driver $net]
      lappend ordered [list [distance [location [$driver getInst]] $point] $net]
    }
    foreach entry [lsort -integer -index 0 $ordered] {
      set net [lindex $entry 1]
      if {[leaf_room $net]} {
        return $net
      }
      puts "eco1: clock leaf [$net getName] has a register within 10 ps, passed over"
    }
    error "eco1: no clock leaf with room"
  }

  # The gated clock of a register bank, taken from a register of the bank
  proc bank_clock {register_name} {
    set clock_iterm [[register $register_name] findITerm CLK]
    set net [$clock_iterm getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
      set driver [::sezana_driver $net]
      if {$driver eq ""} {
        error "eco1: the clock of $register_name has no driver"
      }
      set master [[[$driver getInst] getMaster] getName]
      if {[string match "ICG*" $master]} {
        return $net
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    error "eco1: no clock gate above $register_name"
  }

  # Clock root of a register, through buffers and clock gates
  proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 24} {incr depth} {
      if {$net eq "NULL"} {
        return ""
      }
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      set driver [::sezana_driver $net]
      if {$driver eq ""} {
        return ""
      }
      set driver_inst [$driver getInst]
      set input [expr {[string match "ICG*" [[$driver_inst getMaster] getName]] ? "CLK" : "A"}]
      set net [[$driver_inst findITerm $input] getNet]
    }
    return ""
  }

  # Chain register of the same clock root nearest to a point
  set scan_flops [dict create core_clk {} fabric_clk {}]
  foreach inst [$block getInsts] {
    if {[string match "SDF*" [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] ne "NULL"} {
      set root [clock_root $inst]
      if {[dict exists $scan_flops $root]} {
        dict lappend scan_flops $root $inst
      }
    }
  }
  puts "eco1: scan registers by clock root: core_clk [llength [dict get $scan_flops core_clk]], fabric_clk [llength [dict get $scan_flops fabric_clk]]"

  # The chain register of the same clock root nearest to a point, on the
  # given clock leaf where that leaf has one: in eco-1's trial a new register
  # on a gated leaf ahead of a register on the register tree missed shift
  # hold by 2.9 ps after hold repair.
  proc nearest_scan_flop {root point {leaf ""}} {
    set candidates {}
    if {$leaf ne ""} {
      foreach inst [dict get $::scan_flops $root] {
        if {[[$inst findITerm CLK] getNet] eq $leaf} {
          lappend candidates $inst
        }
      }
    }
    if {[llength $candidates] == 0} {
      set candidates [dict get $::scan_flops $root]
    }
    set best ""
    set best_distance 0
    foreach inst $candidates {
      set gap [distance [location $inst] $point]
      if {$best eq "" || $gap < $best_distance} {
        set best $inst
        set best_distance $gap
      }
    }
    return $best
  }

  # Start the incremental global route before the netlist changes
  log_cmd global_route -start_incremental

  # New registers, first at the register they follow in the RTL
  set new_registers [dict create]
  proc add_register {name place_near} {
    set inst [odb::dbInst_create $::block $::flop_master [escaped $name]]
    if {$inst eq "NULL"} {
      error "eco1: cannot create register $name"
    }
    connect_supplies $inst
    $inst setLocation {*}[location [register $place_near]]
    $inst setPlacementStatus PLACED
    dict set ::new_registers $name $inst
    lappend ::new_cells $inst
    dict set ::registers [regsub {\$_[A-Z0-9_]+_$} $name ""] $inst
    return $inst
  }

  set lanes {}
  foreach unit {u_forward_subst u_back_subst} {
    foreach lane {0 1} {
      set prefix "$unit/g_lane\[$lane\].u_lane"
      lappend lanes $prefix
      add_register "$prefix/saturated\$_SDFF_PP0_" "$prefix/round_valid"
      add_register "$prefix/round_sum_clipped\$_DFF_P_" "$prefix/round_sum\[17\]"
    }
  }
  add_register {u_core_link/saturated_pending$_SDFF_PP0_} u_core_link/overflow_pending
  add_register {u_core_link/settled_reported$_SDFF_PP0_} u_core_link/overflow_pending
  add_register {u_core_link/status_data[13]$_DFF_P_} {u_core_link/status_data[12]}
  add_register {u_core_link/status_data[14]$_DFF_P_} {u_core_link/status_data[12]}
  add_register {u_ahb_regs/saturated$_SDFF_PP0_} u_ahb_regs/overflow
  add_register {u_ahb_regs/config_applied$_SDFFE_PP0P_} u_ahb_regs/overflow
  add_register {u_ahb_regs/status_word[13]$_DFF_P_} {u_ahb_regs/status_word[12]}
  add_register {u_ahb_regs/status_word[14]$_DFF_P_} {u_ahb_regs/status_word[12]}

  # ECO cells from the synthesised netlist. Each port maps to a list of
  # nets, least significant bit first; internal nets are made here.
  set netlist [json::json2dict [read [set file [open $eco_json r]]]]
  close $file

  proc instantiate {module prefix port_nets point} {
    set definition [dict get $::netlist modules $module]
    set bit_nets [dict create]
    dict for {port info} [dict get $definition ports] {
      if {![dict exists $port_nets $port]} {
        error "eco1: $prefix: port $port is not mapped"
      }
      set nets [dict get $port_nets $port]
      set bits [dict get $info bits]
      if {[llength $nets] != [llength $bits]} {
        error "eco1: $prefix: port $port has [llength $bits] bits and [llength $nets] nets"
      }
      foreach bit $bits net $nets {
        if {![string is integer $bit]} {
          error "eco1: $prefix: port $port bit is the constant $bit"
        }
        if {[dict exists $bit_nets $bit] && [dict get $bit_nets $bit] ne $net} {
          error "eco1: $prefix: port $port shares a net with another port"
        }
        dict set bit_nets $bit $net
      }
    }
    set cells {}
    dict for {cell_name cell} [dict get $definition cells] {
      set master [[ord::get_db] findMaster [dict get $cell type]]
      if {$master eq "NULL"} {
        error "eco1: no master [dict get $cell type]"
      }
      regsub -all {[^A-Za-z0-9_]} $cell_name "" short
      set inst [odb::dbInst_create $::block $master "${prefix}_$short"]
      if {$inst eq "NULL"} {
        error "eco1: cannot create ${prefix}_$short"
      }
      connect_supplies $inst
      $inst setLocation {*}$point
      $inst setPlacementStatus PLACED
      dict for {pin bits} [dict get $cell connections] {
        set bit [lindex $bits 0]
        if {![string is integer $bit]} {
          error "eco1: $prefix: pin $pin of $cell_name is tied to $bit"
        }
        if {![dict exists $bit_nets $bit]} {
          dict set bit_nets $bit [new_net "${prefix}_n$bit"]
        }
        [$inst findITerm $pin] connect [dict get $bit_nets $bit]
      }
      lappend cells $inst
      lappend ::new_cells $inst
    }
    puts "eco1: $prefix: [llength $cells] cells of $module"
    return $cells
  }

  proc qn_bits {name high low} {
    set nets {}
    for {set bit $low} {$bit <= $high} {incr bit} {
      lappend nets [qn "$name\[$bit\]"]
    }
    return $nets
  }

  proc d_net {register_name} {
    set inst [dict get $::new_registers $register_name]
    set net [new_net [escaped "[regsub {\$_[A-Z0-9_]+_$} $register_name ""]_next"]]
    [$inst findITerm D] connect $net
    return $net
  }

  # Taps. Each start register that a lane's new logic reads drives it
  # through a buffer of its own placed beside the register, so that the
  # register's net gains one small input and a short wire. Taken directly, in
  # eco-1's trial, the new loads cost 13 ps of setup at 1.111 ns on the work
  # registers' top bits and broke the capacitance limit on sum_row[0]. The
  # row-sum fetch's selects (sum_vector, sum_row) drive about 24 mux inputs
  # each, so their taps are BUFx4.
  set tap_cells {}
  set tap_index 0
  proc tap {name master_name} {
    set source [register $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "eco1: no master $master_name"
    }
    set inst [odb::dbInst_create $::block $master "eco1_tap_$::tap_index"]
    connect_supplies $inst
    set out [new_net "eco1_tap_${::tap_index}_y"]
    [$inst findITerm A] connect [output_net $source]
    [$inst findITerm Y] connect $out
    $inst setLocation {*}[location $source]
    $inst setPlacementStatus PLACED
    lappend ::tap_cells $inst
    incr ::tap_index
    return $out
  }

  proc tap_bits {name high low master_name} {
    set nets {}
    for {set bit $low} {$bit <= $high} {incr bit} {
      lappend nets [tap "$name\[$bit\]" $master_name]
    }
    return $nets
  }

  # Lanes
  set lane_saturated {}
  set index 0
  set data_tap BUFx2_ASAP7_75t_L
  set select_tap BUFx4_ASAP7_75t_L
  foreach prefix $lanes {
    set work {}
    for {set vector 0} {$vector < 4} {incr vector} {
      for {set element 0} {$element < 4} {incr element} {
        lappend work {*}[tap_bits "$prefix/g_vector\[$vector\].g_element\[$element\].imaginary_part" 17 15 $data_tap]
      }
    }
    set point [location [register "$prefix/round_valid"]]
    set ports [dict create \
      reset_n [list [nearest_net $core_reset_nets $point]] \
      round_valid_n [list [tap "$prefix/round_valid" $data_tap]] \
      round_scale_n [list [tap "$prefix/round_scale" $data_tap]] \
      round_total0_n [tap_bits "$prefix/round_total0" 32 15 $data_tap] \
      round_total1_n [tap_bits "$prefix/round_total1" 31 15 $data_tap] \
      round_sign_mask_n [tap_bits "$prefix/round_sign_mask" 16 0 $data_tap] \
      round_sum_n [tap_bits "$prefix/round_sum" 17 15 $data_tap] \
      round_sum_clipped_n [list [qn "$prefix/round_sum_clipped"]] \
      sum_vector_n [tap_bits "$prefix/sum_vector" 1 0 $select_tap] \
      sum_row_n [tap_bits "$prefix/sum_row" 1 0 $select_tap] \
      work_imaginary_top_n $work \
      saturated_d [list [d_net "$prefix/saturated\$_SDFF_PP0_"]] \
      round_sum_clipped_d [list [d_net "$prefix/round_sum_clipped\$_DFF_P_"]]]
    instantiate eco_lane_saturation "eco1_lane$index" $ports $point
    lappend lane_saturated [qn "$prefix/saturated"]
    incr index
  }
  puts "eco1: [llength $tap_cells] tap buffers beside the start registers that the lanes' new logic reads"

  # Core side of the status transfer. The new reasons for a transfer join the
  # status load through the needs_status level, so its loads move to the new net.
  set needs_status [register u_core_link/u_needs_status_sync/q]
  set needs_status_old [output_net $needs_status]
  set needs_status_new [new_net eco1_core_needs_status_n]
  set point [location [register u_core_link/status_request]]
  set ports [dict create \
    reset_n [list [nearest_net $core_reset_nets $point]] \
    status_request_n [list [qn u_core_link/status_request]] \
    status_ack_seen_n [list [qn u_core_link/u_status_ack_sync/q]] \
    needs_status_seen_n [list $needs_status_old] \
    kept_pending_n [list [qn u_core_link/kept_pending]] \
    framing_pending_n [list [qn u_core_link/framing_pending]] \
    overflow_pending_n [list [qn u_core_link/overflow_pending]] \
    core_ready_n [list [qn u_sequencer/core_ready]] \
    ready_sent_n [list [qn u_core_link/ready_sent]] \
    config_ack_n [list [qn u_core_link/config_ack]] \
    config_received_n [list [qn u_core_link/config_received]] \
    config_request_seen_n [list [qn u_core_link/u_config_request_sync/q]] \
    pending_valid_n [list [qn u_sequencer/pending_valid]] \
    phase_n [qn_bits u_sequencer/phase 2 0] \
    saturated_pending_n [list [qn u_core_link/saturated_pending]] \
    settled_reported_n [list [qn u_core_link/settled_reported]] \
    lane_saturated_n $lane_saturated \
    needs_status_n [list $needs_status_new] \
    saturated_pending_d [list [d_net {u_core_link/saturated_pending$_SDFF_PP0_}]] \
    settled_reported_d [list [d_net {u_core_link/settled_reported$_SDFF_PP0_}]] \
    status_saturated_d [list [d_net {u_core_link/status_data[14]$_DFF_P_}]] \
    status_settled_d [list [d_net {u_core_link/status_data[13]$_DFF_P_}]]]
  set core_cells [instantiate eco_core_status eco1_core $ports $point]
  set moved 0
  foreach iterm [$needs_status_old getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [lsearch -exact $core_cells $inst] >= 0} {
      continue
    }
    if {[string match "SDF*" [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      continue
    }
    $iterm disconnect
    $iterm connect $needs_status_new
    incr moved
  }
  puts "eco1: $moved loads of the needs_status level moved to the new status reasons"

  # Register port. The read data ports keep their output buffers, whose
  # inputs take the new read data.
  proc port_buffer {port} {
    set net [[$::block findBTerm $port] getNet]
    set driver [::sezana_driver $net]
    if {$driver eq "" || ![string match "BUF*" [[[$driver getInst] getMaster] getName]]} {
      error "eco1: $port has no output buffer"
    }
    return [$driver getInst]
  }

  proc input_net {port} {
    set net [[$::block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [string match "BUF*" [[$inst getMaster] getName]]} {
        return [[$inst findITerm Y] getNet]
      }
    }
    return $net
  }

  set read_ports [dict create]
  foreach bit {0 3 10} {
    set buffer [port_buffer "hrdata\[$bit\]"]
    set old [[$buffer findITerm A] getNet]
    set new [new_net "eco1_fabric_hrdata$bit"]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $new
    dict set read_ports hrdata${bit}_old [list $old]
    dict set read_ports hrdata$bit [list $new]
  }
  set point [location [register u_ahb_regs/overflow]]
  set ports [dict merge $read_ports [dict create \
    reset_n [list [nearest_net $fabric_reset_nets $point]] \
    data_write_n [list [qn u_ahb_regs/data_write]] \
    data_read_n [list [qn u_ahb_regs/data_read]] \
    data_index_n [qn_bits u_ahb_regs/data_index 2 0] \
    hwdata3 [list [input_net "hwdata\[3\]"]] \
    saturated_n [list [qn u_ahb_regs/saturated]] \
    config_applied_n [list [qn u_ahb_regs/config_applied]] \
    status_update_n [list [qn u_ahb_regs/status_update]] \
    status_word_saturated_n [list [qn {u_ahb_regs/status_word[14]}]] \
    status_word_settled_n [list [qn {u_ahb_regs/status_word[13]}]] \
    status_data_saturated_n [list [qn {u_core_link/status_data[14]}]] \
    status_data_settled_n [list [qn {u_core_link/status_data[13]}]] \
    config_request_n [list [qn u_ahb_regs/config_request]] \
    config_ack_seen_n [list [qn u_ahb_regs/u_config_ack_sync/q]] \
    config_dirty_n [list [qn u_ahb_regs/config_dirty]] \
    init_pending_n [list [qn u_ahb_regs/init_pending]] \
    needs_config_seen_n [list [qn u_ahb_regs/u_needs_config_sync/q]] \
    saturated_d [list [d_net {u_ahb_regs/saturated$_SDFF_PP0_}]] \
    config_applied_d [list [d_net {u_ahb_regs/config_applied$_SDFFE_PP0P_}]] \
    status_word_saturated_d [list [d_net {u_ahb_regs/status_word[14]$_DFF_P_}]] \
    status_word_settled_d [list [d_net {u_ahb_regs/status_word[13]$_DFF_P_}]]]]
  instantiate eco_fabric_status eco1_fabric $ports $point

  # Place every new cell at the centre of the pins it connects, ignoring the
  # wide nets (clock, reset, scan enable), five times so that cells between
  # new cells settle
  for {set round 0} {$round < 5} {incr round} {
    foreach inst $new_cells {
      set x_sum 0
      set y_sum 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getITermCount] > 24} {
          continue
        }
        foreach other [$net getITerms] {
          if {[$other getInst] eq $inst} {
            continue
          }
          lassign [location [$other getInst]] x y
          set x_sum [expr {$x_sum + $x}]
          set y_sum [expr {$y_sum + $y}]
          incr count
        }
      }
      if {$count > 0} {
        $inst setLocation [expr {$x_sum / $count}] [expr {$y_sum / $count}]
      }
    }
  }

  # Clock each new register from a leaf of its bank's clock: the core or
  # fabric register tree, or the gated clock of its bank
  set core_leaves [clock_leaves [[$block findBTerm core_clk] getNet]]
  set fabric_leaves [clock_leaves [[$block findBTerm fabric_clk] getNet]]
  proc bank_leaves {register_name} {
    return [clock_leaves [bank_clock $register_name]]
  }
  set clock_sources [dict create]
  foreach prefix $lanes {
    dict set clock_sources "$prefix/saturated\$_SDFF_PP0_" [list core_clk $core_leaves]
    dict set clock_sources "$prefix/round_sum_clipped\$_DFF_P_" [list core_clk [bank_leaves "$prefix/round_sum\[17\]"]]
  }
  dict set clock_sources {u_core_link/saturated_pending$_SDFF_PP0_} [list core_clk $core_leaves]
  dict set clock_sources {u_core_link/settled_reported$_SDFF_PP0_} [list core_clk $core_leaves]
  foreach bit {13 14} {
    dict set clock_sources "u_core_link/status_data\[$bit\]\$_DFF_P_" [list core_clk [bank_leaves {u_core_link/status_data[12]}]]
    dict set clock_sources "u_ahb_regs/status_word\[$bit\]\$_DFF_P_" [list fabric_clk [bank_leaves {u_ahb_regs/status_word[12]}]]
  }
  dict set clock_sources {u_ahb_regs/saturated$_SDFF_PP0_} [list fabric_clk $fabric_leaves]
  dict set clock_sources {u_ahb_regs/config_applied$_SDFFE_PP0P_} [list fabric_clk $fabric_leaves]

  # Stitch each new register into the chain of its clock root, ahead of the
  # nearest register of that chain
  # Choose every leaf before connecting any, since each new clock sink makes
  # the timer propagate the clocks again
  set chosen [dict create]
  dict for {name inst} $new_registers {
    lassign [dict get $clock_sources $name] root leaves
    dict set chosen $name [choose_leaf $leaves [location $inst]]
  }
  dict for {name inst} $new_registers {
    lassign [dict get $clock_sources $name] root leaves
    set point [location $inst]
    set leaf [dict get $chosen $name]
    [$inst findITerm CLK] connect $leaf
    set next [nearest_scan_flop $root $point $leaf]
    set scan_input [[$next findITerm SI] getNet]
    [$inst findITerm SE] connect [[$next findITerm SE] getNet]
    [$inst findITerm SI] connect $scan_input
    [$next findITerm SI] disconnect
    [$next findITerm SI] connect [output_net $inst]
    puts "eco1: $name on clock leaf [$leaf getName], in the $root chain ahead of [$next getName]"
  }

  legalise $original
  log_cmd check_placement -verbose
  clear_routes_over_new_cells $original
  set placed [::sezana_eco_snapshot]
  set changes [::sezana_eco_compare "functional change" $original $placed]
  if {[llength [dict get $changes moved]] > 0} {
    error "eco1: start cells moved: [lrange [dict get $changes moved] 0 9]"
  }

  lassign [route_changes change $original $placed] rerouted_change drc_change

  # Save the routed change as a stage of its own: ECO_RESUME=routed starts the
  # stage again from here, with the figures and snapshots that the rest needs
  log_cmd write_db $::env(RESULTS_DIR)/5_eco1_routed.odb
  set file [open $::env(RESULTS_DIR)/5_eco1_routed_state.tcl w]
  foreach name {before original placed rerouted_change drc_change guide_store} {
    puts $file [list set $name [set $name]]
  }
  close $file
} else {
  source $::env(RESULTS_DIR)/5_eco1_routed_state.tcl
  guides_from_routes $rerouted_change
  guides_restore_all
  puts "eco1: resumed from 5_eco1_routed.odb, after the routing of the change"
}

# Time the whole design again and repair every endpoint within 5 ps of setup
# and every one within the hold margin, wherever it is
::sezana_eco_extract changed $::env(RESULTS_DIR)/5_eco1_routed.odb
set changed [::sezana_eco_report "after the change, before"]

log_cmd global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
est::set_parasitics_src detailed_routing
set clock_pins [::sezana_clock_slew_pins]
if {[llength $clock_pins] > 0} {
  ::sezana_repair_clock_slew $clock_pins
}
# On eco-1 repair_design stopped with RSZ-0074 on a start net downstream of
# the new loads (a global route that reaches one of its two load gcells),
# with every net's guides made from its wires. The error is reported and
# the repair goes on without the step; the after table and sign-off judge
# the slew and capacitance it leaves.
if {[catch {log_cmd repair_design -slew_margin 5 -cap_margin 5 -verbose} message]} {
  puts "eco1: WARNING repair_design stopped: $message"
}

# Size in place only, on cells whose nets all have at most 16 pins, as in
# the route ECO (flow/eco.tcl): a resized cell's nets are routed again, and a
# wide net rerouted through finished wiring left violations there. A cell that
# sizing makes wider keeps its place where the row has room beside it;
# otherwise the sizing is undone.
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
puts "eco1: [dict size $protected] cells on nets with more than 16 pins set dont_touch for sizing"
log_cmd repair_timing -setup -setup_margin 5 -max_passes 20 -max_iterations 600 \
  -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_pin_swap -verbose
dict for {name inst} $protected {
  $inst setDoNotTouch 0
}
if {[catch {
  # A register's insertion delay stays 5 ps inside the 350 ps limit with
  # 12 ps counted for each buffer: route-8's worst is already 334.7 ps, and
  # it came from this step.
  set skew_candidates {}
  foreach {pin_name count} [::sezana_skew_candidates 5 10 100] {
    set arrival [get_property [get_pins $pin_name] arrival_max_rise]
    if {$arrival + 12.0 * $count > 345.0} {
      puts [format "eco1: skew: %s left, its clock arrives at %.1f ps" $pin_name $arrival]
      continue
    }
    lappend skew_candidates $pin_name $count
  }
  if {[llength $skew_candidates] > 0} {
    ::sezana_add_skew_buffers $skew_candidates BUFx2_ASAP7_75t_SL
  }
} message]} {
  puts "eco1: WARNING the clock skew step stopped: $message"
}
log_cmd repair_timing -hold -setup_margin 5 -hold_margin $::env(ECO_HOLD_MARGIN) -max_passes 20 -max_iterations 600 -verbose
set repaired [::sezana_eco_snapshot]

# Cells of each row, to find a wider cell's neighbours
set row_cells [dict create]
foreach inst [$block getInsts] {
  if {![is_fill $inst] && [dict exists $placed [$inst getName]]} {
    dict lappend row_cells [[$inst getBBox] yMin] $inst
  }
}

proc overlaps {inst} {
  set box [$inst getBBox]
  if {![dict exists $::row_cells [$box yMin]]} {
    return 0
  }
  foreach other [dict get $::row_cells [$box yMin]] {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax]} {
      return 1
    }
  }
  return 0
}

set undone 0
set sizes [::sezana_eco_compare "repair" $placed $repaired]
foreach name [dict get $sizes resized] {
  set inst [$block findInst $name]
  if {[overlaps $inst]} {
    $inst swapMaster [[ord::get_db] findMaster [lindex [dict get $placed $name] 0]]
    incr undone
  }
}
puts "eco1: $undone sizings undone, since the wider cell would have had to move"
set repaired [::sezana_eco_snapshot]
legalise $placed
log_cmd check_placement -verbose
clear_routes_over_new_cells $placed
set final_placement [::sezana_eco_snapshot]
set repair_changes [::sezana_eco_compare "repair placed" $placed $final_placement]
foreach name [dict get $repair_changes moved] {
  if {[dict exists $original $name]} {
    error "eco1: start cell $name moved in the repair"
  }
}
lassign [route_changes repair $placed $final_placement] rerouted_repair drc_repair

# Fill the gaps that the new cells left
log_cmd filler_placement -prefix ECO1_FILLER_ $::env(FILL_CELLS)
log_cmd global_connect
log_cmd check_placement -verbose

# Time the result
set after_odb $::env(OBJECTS_DIR)/eco1_after.odb
log_cmd write_db $after_odb
::sezana_eco_extract after $after_odb
file delete $after_odb
set after [::sezana_eco_report after]

set final [::sezana_eco_snapshot]
set total [::sezana_eco_compare "ECO in total" $original $final]
foreach kind {added removed} {
  set cells {}
  foreach name [dict get $total $kind] {
    if {![regexp {^(ECO1_)?FILLER_} $name]} {
      lappend cells $name
    }
  }
  dict set total $kind $cells
}
set rerouted [lsort -unique [concat $rerouted_change $rerouted_repair]]
puts [format "eco1: %-28s %10s %10s %10s" figure before changed after]
dict for {name value} $before {
  puts [format "eco1: %-28s %10s %10s %10s" $name $value [dict get $changed $name] [dict get $after $name]]
}
puts [format "eco1: %-28s %10s" "cells added" [llength [dict get $total added]]]
puts [format "eco1: %-28s %10s" "cells resized" [llength [dict get $total resized]]]
puts [format "eco1: %-28s %10s" "cells moved" [llength [dict get $total moved]]]
puts [format "eco1: %-28s %10s" "cells removed" [llength [dict get $total removed]]]
puts [format "eco1: %-28s %10s" "nets rerouted" [llength $rerouted]]
puts [format "eco1: %-28s %10s" "routing violations" "$drc_change, $drc_repair"]

log_cmd write_db $::env(RESULTS_DIR)/6_1_fill.odb
