# Clock pins over the slew limit (sourced by eco.tcl)

# Register clock pins whose slow-corner slew is over 55 ps, macros aside. Sign-off holds
# them to 60 ps at TT, which a long clock wire reaches at SS and TT alike.
proc ::sezana_clock_slew_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {![string match "*/CLK" [get_full_name $pin]]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > 55} {
      lappend pins [get_full_name $pin]
    }
  }
  return $pins
}

proc ::sezana_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc ::sezana_is_leaf {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [string match "BUF*" [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

proc ::sezana_find_iterm {pin_name} {
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "eco: no pin $pin_name in the database"
  }
  return $iterm
}

# Put a buffer beside the registers at the far end of each long clock wire.
# Its supplies are joined by name: global_connect here rewired 6,945 cells in
# signoff-6, whose nets the ECO then had to route again. The net's name must
# differ from the buffer's: in signoff-6 sign-off's parasitics check found
# no parasitics on a net named like its driver.
# On a leaf the buffer is driven from the leaf buffer's own input, which keeps
# the registers' insertion delay. A register that hangs on a branch of the
# tree gets a buffer of its own on that branch, since the nearest leaf of the
# same tree can lie 50 um away.
proc ::sezana_add_clock_buffer {master index input_net iterms} {
  set block [ord::get_db_block]
  set x_sum 0
  set y_sum 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
  }
  set count [llength $iterms]
  set name clkbuf_eco_$index
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block clknet_eco_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  foreach iterm [$buffer getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
      $iterm connect [$block findNet [expr {$type eq "POWER" ? "VDD" : "VSS"}]]
    }
  }
  $buffer setLocation [expr {$x_sum / $count}] [expr {$y_sum / $count}]
  $buffer setPlacementStatus PLACED
  puts "eco: $count registers moved to clock buffer $name"
}

proc ::sezana_repair_clock_slew {pins} {
  set block [ord::get_db_block]
  set added 0
  set by_net [dict create]
  foreach pin_name $pins {
    set iterm [::sezana_find_iterm $pin_name]
    dict lappend by_net [[$iterm getNet] getName] $iterm
  }
  dict for {net_name iterms} $by_net {
    set net [$block findNet $net_name]
    set driver [::sezana_driver $net]
    if {$driver eq ""} {
      error "eco: clock net $net_name has no driver"
    }
    set driver_inst [$driver getInst]
    set master [$driver_inst getMaster]
    if {[::sezana_is_leaf $net]} {
      set input_net [[$driver_inst findITerm A] getNet]
      ::sezana_add_clock_buffer $master $added $input_net $iterms
      incr added
    } else {
      foreach iterm $iterms {
        ::sezana_add_clock_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL] $added $net [list $iterm]
        incr added
      }
    }
  }
  puts "eco: clock slew repair added $added clock buffers"
}

# Setup endpoints that sizing left within the margin, on registers whose own
# launches and hold have room, get their capture clock later by a chain of
# one to five small buffers on the clock pin (about 10 ps each at SS). Only
# a register's D pin qualifies; clock-gate enables and ports keep their
# clocks, and hold repair runs after this step. The launch room allows half
# a step more for each buffer. The hold room at FF takes one step for each
# buffer, since a buffer is faster at FF than at SS. In route-10 the worst
# two endpoints needed four buffers with 126 ps or more of hold and 437 ps or
# more of launch room, and a third needed three with 43 ps of hold.
proc ::sezana_skew_candidates {margin step limit} {
  set report $::env(OBJECTS_DIR)/eco_skew_endpoints.txt
  report_checks -path_delay max -group_path_count $limit -endpoint_path_count 1 -slack_max $margin \
    -format end > $report
  set candidates {}
  set file [open $report r]
  set lines [split [read $file] "\n"]
  close $file
  foreach line $lines {
    if {![regexp {^(\S+)/D \(} $line match inst_name]} {
      continue
    }
    set pin [get_pins "$inst_name/D"]
    set outputs [get_pins -quiet "$inst_name/QN"]
    if {[llength $outputs] == 0} {
      continue
    }
    set slack [get_property $pin slack_max]
    set launch_slack [get_property $outputs slack_max]
    set hold_slack [get_property $pin slack_min]
    set count [expr {int(ceil(($margin - $slack) / $step))}]
    if {$count > 5} {
      puts [format "eco: skew: %s/D at %.1f ps needs more than five buffers, left" $inst_name $slack]
      continue
    }
    set launch_room [expr {1.5 * $count * $step + $margin}]
    set hold_room [expr {$count * $step + $margin}]
    if {$launch_slack < $launch_room || $hold_slack < $hold_room} {
      puts [format "eco: skew: %s/D at %.1f ps left, own launch %.1f ps, hold %.1f ps" \
        $inst_name $slack $launch_slack $hold_slack]
      continue
    }
    puts [format "eco: skew: %s/D at %.1f ps gets %d buffers, own launch %.1f ps, hold %.1f ps" \
      $inst_name $slack $count $launch_slack $hold_slack]
    lappend candidates "$inst_name/CLK" $count
  }
  return $candidates
}

proc ::sezana_add_skew_buffers {candidates master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: skew: no master $master_name"
  }
  set index 0
  foreach {pin_name count} $candidates {
    set iterm [::sezana_find_iterm $pin_name]
    set input_net [$iterm getNet]
    set location [[$iterm getInst] getLocation]
    for {set stage 0} {$stage < $count} {incr stage} {
      set buffer [odb::dbInst_create $block $master clkbuf_skew_$index]
      set net [odb::dbNet_create $block clknet_skew_$index]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $input_net
      [$buffer findITerm Y] connect $net
      foreach supply [$buffer getITerms] {
        set type [[$supply getMTerm] getSigType]
        if {$type eq "POWER" || $type eq "GROUND"} {
          $supply connect [$block findNet [expr {$type eq "POWER" ? "VDD" : "VSS"}]]
        }
      }
      $buffer setLocation {*}$location
      $buffer setPlacementStatus PLACED
      set input_net $net
      incr index
    }
    $iterm disconnect
    $iterm connect $input_net
  }
  puts "eco: skew: $index clock buffers added on [expr {[llength $candidates] / 2}] registers"
  return $index
}
