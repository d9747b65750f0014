# Scan chain stitching by location

set block [ord::get_db_block]
set core_chains $::env(SCAN_CORE_CHAINS)
set fabric_chains $::env(SCAN_FABRIC_CHAINS)
set band_height 10.8

# Find the clock port behind a flop, through any clock gates
proc clock_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match "ICG*" [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm CLK] getNet]
  }
  return ""
}

# Sort flops into bands of rows, alternating direction, to keep chains short
proc serpentine {flops band_height} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set band [expr {int([ord::dbu_to_microns $y] / $band_height)}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $flop]
  }
  set ordered {}
  foreach item [lsort -command compare_place $keyed] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc compare_place {a b} {
  set band [expr {[lindex $a 0] - [lindex $b 0]}]
  if {$band != 0} {
    return $band
  }
  return [expr {[lindex $a 1] - [lindex $b 1]}]
}

# Take the net on a flop's QN, making one if the output is unused
proc output_net {block flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$flop getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# Take the net of a port, making one if the port has none
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# Sort the scan flops by clock domain
set core_flops {}
set fabric_flops {}
foreach inst [$block getInsts] {
  if {![string match "SDF*" [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root $inst]
  switch -- $root {
    core_clk { lappend core_flops $inst }
    fabric_clk { lappend fabric_flops $inst }
    default { error "scan stitch: [$inst getName] has no clock root (found '$root')" }
  }
}
puts "Scan stitch: [llength $core_flops] core_clk flops, [llength $fabric_flops] fabric_clk flops"

# Cut the ordered flops into chains of nearly equal length
proc cut_chains {flops count} {
  set chains {}
  set total [llength $flops]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    lappend chains [lrange $flops $first $last]
  }
  return $chains
}

set chains [concat [cut_chains [serpentine $core_flops $band_height] $core_chains] \
                   [cut_chains [serpentine $fabric_flops $band_height] $fabric_chains]]

# Free the scan inputs and outputs from their tie cells
set ties {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[string match "scan_out*" [$bterm getName]]} {
        lappend ties $inst
      }
    }
  }
}
foreach tie $ties {
  set net [[lindex [$tie getITerms] 0] getNet]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
  }
  odb::dbInst_destroy $tie
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Gate a scan port with test_mode, so that the mission mode has no path
# through it: the 1125 ps port budget leaves no time for one at 1176 ps.
set test_mode_net [port_net $block test_mode]
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
proc test_gate {block master test_mode_net input name} {
  set gate [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_out]
  [$gate findITerm A] connect $input
  [$gate findITerm B] connect $test_mode_net
  [$gate findITerm Y] connect $output
  return $output
}

# Stitch each chain from scan_in[n] to scan_out[n]. No chain may end on a
# synchroniser's first stage, so such a flop trades places with its neighbour.
set index 0
foreach chain $chains {
  set last [lindex $chain end]
  if {[string match "*_sync*stage1*" [$last getName]]} {
    set chain [lreplace $chain end-1 end $last [lindex $chain end-1]]
  }
  set previous [test_gate $block $gate_master $test_mode_net [port_net $block "scan_in\[$index\]"] scan_in_gate_$index]
  foreach flop $chain {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net $block $flop]
  }
  set bterm [$block findBTerm "scan_out\[$index\]"]
  $bterm connect [test_gate $block $gate_master $test_mode_net $previous scan_out_gate_$index]
  puts "Scan stitch: chain $index, [llength $chain] flops, ends on [[lindex $chain end] getName]"
  incr index
}

# Remove the scan-input tie, which nothing reads any more
set tie_net [$block findNet scan_si_tie]
if {$tie_net ne "NULL"} {
  if {[llength [$tie_net getITerms]] > 1} {
    error "scan stitch: [expr {[llength [$tie_net getITerms]] - 1}] scan inputs still tied low"
  }
  foreach iterm [$tie_net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $tie_net
}
