# Clock gates and macro clock pins before the tree

set block [ord::get_db_block]
set db [ord::get_db]

proc ::sezana_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Split a list of {iterm x y} into count groups by halving the wider spread
proc ::sezana_bisect {points count} {
  if {$count <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set x_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$x_span >= $y_span ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set left_count [expr {$count / 2}]
  set cut [expr {int(round(double([llength $sorted]) * $left_count / $count))}]
  return [concat \
    [::sezana_bisect [lrange $sorted 0 [expr {$cut - 1}]] $left_count] \
    [::sezana_bisect [lrange $sorted $cut end] [expr {$count - $left_count}]]]
}

# Take the macro clock pins off their gates. The tree builder then sees each
# macro's gate as a plain register-tree sink; cts_post.tcl connects the pins
# again, so that a macro is clocked one gate delay after its neighbours.
set ::sezana_macro_clock_pins {}
set macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "cts_pre: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        lappend macro_gates [$driver getInst]
      }
    }
    lappend ::sezana_macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "cts_pre: [llength $::sezana_macro_clock_pins] macro clock pins taken off the tree"
if {[llength $::sezana_macro_clock_pins] != 16} {
  error "cts_pre: expected 16 macro clock pins, found [llength $::sezana_macro_clock_pins]"
}

# Make every clock gate SLVT and at least ICGx2. The macro gates become ICGx4,
# since each drives a long wire into a macro clock pin, on which ICGx1 gave a
# 270 ps slew.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(ICGx[0-9]+)_ASAP7_75t_[LR]$} $name -> base]} {
    continue
  }
  if {$inst in $macro_gates} {
    set base ICGx4
  } else {
    set base ICGx2
  }
  set slvt [$db findMaster ${base}_ASAP7_75t_SL]
  if {$slvt eq "NULL"} {
    error "cts_pre: no master ${base}_ASAP7_75t_SL"
  }
  $inst swapMaster $slvt
  incr swapped
}
puts "cts_pre: $swapped clock gates made SLVT, [llength $macro_gates] of them ICGx4"

# Split every gate with more than 24 sinks, or with sinks spread over more
# than 50 um, into copies that each clock one compact group. A gate that
# spans the array needs a deep subtree, and the tree builder then delays
# every other branch to match it. A spread group gets long leaf wires, whose
# slew broke the clock pin limit.
set max_sinks 24
set max_span [ord::microns_to_dbu 50]

# A rotator pair gate keeps its 40 loop registers together, unless they
# spread too far: split in two, every loop path crossed from one copy to the
# other, and the derates on two whole leaves cost it about 30 ps (route-4
# timed at 1.111 ns)
set rotator_max_sinks 48

proc ::sezana_widest {groups} {
  set widest 0
  foreach group $groups {
    set xs [lmap point $group {lindex $point 1}]
    set ys [lmap point $group {lindex $point 2}]
    set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set widest [expr {max($widest, $span)}]
  }
  return $widest
}
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set copies 0
foreach gate $gates {
  set output [$gate findITerm GCLK]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  set sinks [::sezana_sinks $net]
  set limit $max_sinks
  set gate_name [string map {\\ {}} [$gate getName]]
  if {[string match "u_rotation_array/*" $gate_name] && [string first "u_pair_gate" $gate_name] >= 0} {
    set limit $rotator_max_sinks
  }
  set count [expr {([llength $sinks] + $limit - 1) / $limit}]
  if {[llength $sinks] < 2} {
    continue
  }

  set points {}
  foreach sink $sinks {
    lassign [$sink getAvgXY] found x y
    if {!$found} {
      lassign [[$sink getInst] getLocation] x y
    }
    lappend points [list $sink $x $y]
  }
  set groups [::sezana_bisect $points $count]
  while {[::sezana_widest $groups] > $max_span && $count < [llength $sinks]} {
    incr count
    set groups [::sezana_bisect $points $count]
  }
  if {$count < 2} {
    continue
  }

  set index 0
  foreach group $groups {
    set xs [lmap point $group {lindex $point 1}]
    set ys [lmap point $group {lindex $point 2}]
    set x [expr {int(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2)}]
    set y [expr {int(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2)}]
    if {$index == 0} {
      $gate setLocation $x $y
      incr index
      continue
    }

    # Copy the gate with its inputs, and move the group onto its output
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_split$index"]
    foreach pin {CLK ENA SE} {
      set input_net [[$gate findITerm $pin] getNet]
      if {$input_net ne "NULL"} {
        [$copy findITerm $pin] connect $input_net
      }
    }
    set copy_net [odb::dbNet_create $block "[$net getName]_split$index"]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    foreach point $group {
      set sink [lindex $point 0]
      $sink disconnect
      $sink connect $copy_net
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr index
    incr copies
  }
}
# Gather each rotation-array cell's gates at one point, so that the tree
# builder hangs them on one leaf. The paths from the follow, copy and lead
# registers into the rotators then share the clock path down to that leaf,
# and the derates fall on the gates' own branches only.
set cell_gates [dict create]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(u_rotation_array/column\[\d\]\.row\[\d\]\.below\.u_offdiagonal)/} $name -> cell]} {
    dict lappend cell_gates $cell $inst
  } elseif {[regexp {^(u_rotation_array/column\[\d\])\.(u_diagonal/|u_x_shift_gate/|u_y_shift_gate/|u_correct_mode_gate/)} $name -> column]} {
    dict lappend cell_gates $column.u_diagonal $inst
  }
}
if {[dict size $cell_gates] != 10} {
  error "cts_pre: found gates of [dict size $cell_gates] rotation-array cells, not 10"
}
dict for {cell gates} $cell_gates {
  set x_sum 0
  set y_sum 0
  foreach gate $gates {
    lassign [$gate getLocation] x y
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
  }
  set x [expr {$x_sum / [llength $gates]}]
  set y [expr {$y_sum / [llength $gates]}]
  foreach gate $gates {
    $gate setLocation $x $y
  }
  puts "cts_pre: [llength $gates] gates of $cell gathered at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um"
}

global_connect
puts "cts_pre: $copies clock gate copies added, none with more than $max_sinks sinks ($rotator_max_sinks on a rotator pair gate) or a span over [ord::dbu_to_microns $max_span] um"

# Reorder each scan chain by clock net, keeping its flops. Stitched by
# location alone, most hops joined two gate branches and needed a hold
# buffer for the skew between them; grouped, a chain crosses branches only
# where one group ends.
proc ::sezana_scan_source {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc ::sezana_chain_flops {block index} {
  set out_gate [$block findInst "scan_out_gate_$index"]
  if {$out_gate eq "NULL"} {
    error "cts_pre: no scan_out_gate_$index"
  }
  set flops {}
  set net [[$out_gate findITerm A] getNet]
  for {set guard 0} {$guard < 100000} {incr guard} {
    set driver [::sezana_scan_source $net]
    if {$driver eq ""} {
      error "cts_pre: chain $index has an undriven net [$net getName]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match "SDF*" $master]} {
      set flops [linsert $flops 0 $inst]
      set net [[$inst findITerm SI] getNet]
    } elseif {[$inst getName] eq "scan_in_gate_$index"} {
      return $flops
    } elseif {[string match "BUF*" $master] || [string match "HB*" $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "cts_pre: chain $index passes through [$inst getName] ($master)"
    }
  }
  error "cts_pre: chain $index does not end"
}

set chain_count [expr {$::env(SCAN_CORE_CHAINS) + $::env(SCAN_FABRIC_CHAINS)}]
set hops_before 0
set hops_after 0
for {set index 0} {$index < $chain_count} {incr index} {
  set flops [::sezana_chain_flops $block $index]

  # Group the flops by clock net, in order of first appearance
  set groups [dict create]
  set previous ""
  foreach flop $flops {
    set clock_net [[$flop findITerm CLK] getNet]
    set key [$clock_net getName]
    if {$previous ne "" && $key ne $previous} {
      incr hops_before
    }
    set previous $key
    dict lappend groups $key $flop
  }
  set ordered {}
  dict for {key members} $groups {
    lappend ordered {*}$members
  }
  set hops_after [expr {$hops_after + [dict size $groups] - 1}]

  # Keep the chain off a synchroniser's first stage at its end
  set last [lindex $ordered end]
  if {[string match "*_sync*stage1*" [$last getName]]} {
    set ordered [lreplace $ordered end-1 end $last [lindex $ordered end-1]]
  }

  # Stitch in the new order, straight from each QN
  set source [[[$block findInst "scan_in_gate_$index"] findITerm Y] getNet]
  foreach flop $ordered {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $source
    set source [[$flop findITerm QN] getNet]
  }
  set out_pin [[$block findInst "scan_out_gate_$index"] findITerm A]
  $out_pin disconnect
  $out_pin connect $source
  if {[llength $ordered] != [llength $flops]} {
    error "cts_pre: chain $index changed length"
  }
}

# Remove buffers left without loads by the new order
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match "BUF*" $master] && ![string match "HB*" $master]} {
      continue
    }
    set output [$inst getFirstOutput]
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    set again 1
  }
}
puts "cts_pre: scan chains reordered by clock net, $hops_before hops between clock nets before, $hops_after after; $removed buffers without loads removed"
