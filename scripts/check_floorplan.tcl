# Floorplan and scan rule check

set failures {}

proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts [format "  PASS  %-22s %s" $name $detail]
  } else {
    puts [format "  FAIL  %-22s %s" $name $detail]
    lappend failures $name
  }
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Flat names keep the hierarchy's slashes escaped in the database
proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc setting {name} {
  if {![info exists ::env($name)]} {
    error "flow setting $name is not set"
  }
  return $::env($name)
}

foreach file [list $::env(FLOORPLAN_ODB) $::env(PLACED_ODB)] {
  if {![file exists $file]} {
    error "no database at $file"
  }
}

# Settings
puts "Flow settings"
set core_width [setting CORE_WIDTH]
set core_height [setting CORE_HEIGHT]
set ratio [expr {$core_width / $core_height}]
verdict core_aspect [expr {abs($ratio - 1.5) < 0.01}] [format "CORE_WIDTH x CORE_HEIGHT %.2f x %.2f um, ratio %.3f (3:2 within 0.01)" $core_width $core_height $ratio]

set min_layer [setting MIN_ROUTING_LAYER]
set max_layer [setting MAX_ROUTING_LAYER]
verdict routing_layers [expr {$min_layer in {M1 M2} && $max_layer eq "M7"}] "signals $min_layer to $max_layer (M1 or M2 to M7)"

set core_chains [setting SCAN_CORE_CHAINS]
set fabric_chains [setting SCAN_FABRIC_CHAINS]
verdict chain_setting [expr {$core_chains == 8 && $fabric_chains == 1}] "$core_chains core chains and $fabric_chains fabric chain (8 and 1)"

# Placed database, read first for its units
read_db $::env(PLACED_ODB)

# Utilisation at floorplan
puts "Floorplan database $::env(FLOORPLAN_ODB)"
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_ODB)
set floorplan_block [[$floorplan_db getChip] getBlock]
set dbu [$floorplan_block getDbUnitsPerMicron]
set floorplan_core [$floorplan_block getCoreArea]
set core_area [expr {double([$floorplan_core dx]) * [$floorplan_core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilisation [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
# The outline was fixed at RTL freeze at 53% starting utilisation. The timing
# changes after freeze add cells inside it, up to a ceiling of 55.5%.
verdict utilisation [expr {$utilisation >= 52.5 && $utilisation <= 55.5}] [format "%.2f%% (cells %.0f um2, macros %.0f um2, core %.0f um2; 52.5 to 55.5%%)" $utilisation $cell_area $macro_area $core_area]
verdict frozen_outline [expr {abs([um [$floorplan_core dx]] - 225.72) < 0.06 && abs([um [$floorplan_core dy]] - 150.39) < 0.28}] \
  [format "core %.3f x %.3f um (225.720 x 150.390 fixed at RTL freeze)" [um [$floorplan_core dx]] [um [$floorplan_core dy]]]
verdict core_size [expr {abs([um [$floorplan_core dx]] - $core_width) < 0.06 && abs([um [$floorplan_core dy]] - $core_height) < 0.28}] \
  [format "core %.3f x %.3f um" [um [$floorplan_core dx]] [um [$floorplan_core dy]]]

puts "Placed database $::env(PLACED_ODB)"
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set die [$block getDieArea]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]

# Macros
puts "Macros"
set expected {
  u_factor_store/u_col0/u_ram      fakeram_256x128
  u_factor_store/u_col1/u_ram      fakeram_256x128
  u_factor_store/u_col2/u_ram      fakeram_256x64
  u_factor_store/u_col3/u_ram      fakeram7_256x32
  u_input_ring/u_low/u_ram         fakeregfile_64x64
  u_input_ring/u_high/u_ram        fakeregfile_64x64
  u_forward_results/u_low/u_ram    fakeregfile_64x64
  u_forward_results/u_high/u_ram   fakeregfile_64x64
  u_output_buffer/u_low/u_ram      fakeregfile_64x64
  u_output_buffer/u_high/u_ram     fakeregfile_64x64
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set missing {}
dict for {name master} $expected {
  set inst [$block findInst [string map {/ \\/} $name]]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    lappend missing $name
  }
}
verdict macro_set [expr {[llength $missing] == 0 && [llength $macros] == 10}] \
  "[llength $macros] macros[expr {[llength $missing] ? ", missing or wrong: $missing" : ", each where the floorplan expects it"}]"

# Macro boxes in um from the core's lower-left corner
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]
set core_right [um [$core dx]]
set core_top [um [$core dy]]
set boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  dict set boxes [plain_name $inst] [list [expr {[um [$box xMin]] - $core_x}] [expr {[um [$box yMin]] - $core_y}] \
    [expr {[um [$box xMax]] - $core_x}] [expr {[um [$box yMax]] - $core_y}]]
}

set bad {}
foreach inst $macros {
  lassign [dict get $boxes [plain_name $inst]] x1 y1 x2 y2
  set box [$inst getBBox]
  set problems {}
  if {[$inst getOrient] ni {R0 MY}} {
    lappend problems "orientation [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "status [$inst getPlacementStatus]"
  }
  if {$x1 < -1e-6 || $y1 < -1e-6 || $x2 > $core_right + 1e-6 || $y2 > $core_top + 1e-6} {
    lappend problems "outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend problems "off the manufacturing grid"
  }
  if {round([um [$box yMin]] * 1000) % 48} {
    lappend problems "pins off the M4 tracks"
  }
  if {[llength $problems]} {
    lappend bad "[plain_name $inst]: [join $problems {, }]"
  }
}
verdict macro_legal [expr {[llength $bad] == 0}] [expr {[llength $bad] ? [join $bad "; "] : "R0 or MY, fixed, inside the core, on the grid and the M4 tracks"}]

proc overlap {a1 a2 b1 b2} {
  return [expr {min($a2, $b2) - max($a1, $b1)}]
}

set overlaps {}
set names [dict keys $boxes]
for {set i 0} {$i < [llength $names]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $names]} {incr j} {
    lassign [dict get $boxes [lindex $names $i]] ax1 ay1 ax2 ay2
    lassign [dict get $boxes [lindex $names $j]] bx1 by1 bx2 by2
    if {[overlap $ax1 $ax2 $bx1 $bx2] > 1e-6 && [overlap $ay1 $ay2 $by1 $by2] > 1e-6} {
      lappend overlaps "[lindex $names $i] and [lindex $names $j]"
    }
  }
}
verdict macro_overlap [expr {[llength $overlaps] == 0}] [expr {[llength $overlaps] ? [join $overlaps "; "] : "no two macros overlap"}]

# Rows under 14 um beside a macro get no taps, so a macro is flush with each
# core edge and each neighbour in its rows, or at least 14 um from it
set tap_gap 14.0
set bad {}
dict for {name box} $boxes {
  lassign $box x1 y1 x2 y2
  foreach {edge gap} [list west $x1 east [expr {$core_right - $x2}] south $y1 north [expr {$core_top - $y2}]] {
    if {$gap >= $row_height - 1e-6 && $gap < $tap_gap} {
      lappend bad [format "%s %.2f um from the %s edge" $name $gap $edge]
    }
  }
  dict for {other other_box} $boxes {
    lassign $other_box ox1 oy1 ox2 oy2
    if {$other eq $name || [overlap $y1 $y2 $oy1 $oy2] <= $row_height || $ox1 < $x2} {
      continue
    }
    set gap [expr {$ox1 - $x2}]
    set blocked 0
    dict for {third third_box} $boxes {
      lassign $third_box tx1 ty1 tx2 ty2
      if {$tx1 >= $x2 && $tx2 <= $ox1 && [overlap $y1 $y2 $ty1 $ty2] > 0} {
        set blocked 1
      }
    }
    if {!$blocked && $gap > 2 * [setting MACRO_ROWS_HALO_X] + 1e-6 && $gap < $tap_gap} {
      lappend bad [format "%s and %s %.2f um apart" $name $other $gap]
    }
  }
}
verdict macro_edges [expr {[llength $bad] == 0}] [expr {[llength $bad] ? [join $bad "; "] : "every macro flush with or at least $tap_gap um from each edge and neighbour"}]

# Pin edges, from the signal pins' positions
set pin_edges {}
foreach inst $macros {
  lassign [dict get $boxes [plain_name $inst]] x1 y1 x2 y2
  set counts [dict create west 0 east 0 south 0 north 0]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set px [expr {([um [$pin xMin]] + [um [$pin xMax]]) / 2 - $core_x}]
    set py [expr {([um [$pin yMin]] + [um [$pin yMax]]) / 2 - $core_y}]
    set nearest [lindex [lsort -real -index 1 [list [list west [expr {$px - $x1}]] [list east [expr {$x2 - $px}]] \
      [list south [expr {$py - $y1}]] [list north [expr {$y2 - $py}]]]] 0 0]
    dict incr counts $nearest
  }
  set edges {}
  dict for {edge count} $counts {
    if {$count > 0} {
      lappend edges $edge
    }
  }
  dict set pin_edges [plain_name $inst] $edges
}

# Clear depth in front of a pin edge, to the core edge or the first macro
proc clear_depth {name edge} {
  global boxes core_right core_top
  lassign [dict get $boxes $name] x1 y1 x2 y2
  switch $edge {
    west  { set depth $x1 }
    east  { set depth [expr {$core_right - $x2}] }
    south { set depth $y1 }
    north { set depth [expr {$core_top - $y2}] }
  }
  set facing ""
  dict for {other box} $boxes {
    if {$other eq $name} {
      continue
    }
    lassign $box ox1 oy1 ox2 oy2
    switch $edge {
      west  { set gap [expr {$x1 - $ox2}]; set span [overlap $y1 $y2 $oy1 $oy2] }
      east  { set gap [expr {$ox1 - $x2}]; set span [overlap $y1 $y2 $oy1 $oy2] }
      south { set gap [expr {$y1 - $oy2}]; set span [overlap $x1 $x2 $ox1 $ox2] }
      north { set gap [expr {$oy1 - $y2}]; set span [overlap $x1 $x2 $ox1 $ox2] }
    }
    if {$span > 0 && $gap >= -1e-6 && $gap < $depth} {
      set depth $gap
      set facing $other
    }
  }
  return [list $depth $facing]
}

set opposite {west east east west south north north south}
set hold_channel 10.0
set bad_channel {}
set bad_facing {}
set report {}
dict for {name edges} $pin_edges {
  foreach edge $edges {
    lassign [clear_depth $name $edge] depth facing
    lappend report [format "%s pins %s, %.1f um clear%s" $name $edge $depth [expr {$facing ne "" ? " to $facing" : " to the core edge"}]]
    if {$depth < $hold_channel} {
      if {$facing eq ""} {
        lappend bad_channel [format "%s %s pins %.1f um from the core edge" $name $edge $depth]
      } else {
        lappend bad_facing [format "%s %s pins face %s at %.1f um" $name $edge $facing $depth]
      }
    } elseif {$facing ne "" && [dict get $opposite $edge] in [dict get $pin_edges $facing] && $depth < 2 * $hold_channel} {
      lappend bad_facing [format "%s %s pins face the pins of %s at %.1f um" $name $edge $facing $depth]
    }
  }
}
foreach line $report {
  puts "        $line"
}
verdict pin_channels [expr {[llength $bad_channel] == 0}] [expr {[llength $bad_channel] ? [join $bad_channel "; "] : "every pin edge keeps $hold_channel um for hold buffers"}]
verdict pin_facing [expr {[llength $bad_facing] == 0}] [expr {[llength $bad_facing] ? [join $bad_facing "; "] : "no pin edge faces a macro within $hold_channel um, nor another pin edge within [expr {2 * $hold_channel}] um"}]

# Keep-outs: no row or legalised cell inside a macro's halo, and a placement
# blockage over each halo for the global placer, whose cells sit off the sites
set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height_dbu [[[lindex [$block getRows] 0] getSite] getHeight]
set cells {}
set legal 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
    lappend cells $inst
    set box [$inst getBBox]
    if {([$box xMin] - [$core xMin]) % $site_width == 0 && ([$box yMin] - [$core yMin]) % $row_height_dbu == 0} {
      incr legal
    }
  }
}
set placed [llength $cells]
set legalised [expr {$legal >= 0.99 * $placed}]
if {!$legalised} {
  set cells {}
}
set intruders {}
foreach inst $cells {
  set box [$inst getBBox]
  set cx1 [expr {[um [$box xMin]] - $core_x}]
  set cy1 [expr {[um [$box yMin]] - $core_y}]
  set cx2 [expr {[um [$box xMax]] - $core_x}]
  set cy2 [expr {[um [$box yMax]] - $core_y}]
  dict for {name macro_box} $boxes {
    lassign $macro_box x1 y1 x2 y2
    if {[overlap $cx1 $cx2 [expr {$x1 - $halo_x}] [expr {$x2 + $halo_x}]] > 1e-3 &&
        [overlap $cy1 $cy2 [expr {$y1 - $halo_y}] [expr {$y2 + $halo_y}]] > 1e-3} {
      lappend intruders "[plain_name $inst] in the halo of $name"
    }
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set rx1 [expr {[um [$box xMin]] - $core_x}]
  set ry1 [expr {[um [$box yMin]] - $core_y}]
  set rx2 [expr {[um [$box xMax]] - $core_x}]
  set ry2 [expr {[um [$box yMax]] - $core_y}]
  dict for {name macro_box} $boxes {
    lassign $macro_box x1 y1 x2 y2
    if {[overlap $rx1 $rx2 [expr {$x1 - $halo_x}] [expr {$x2 + $halo_x}]] > 1e-3 &&
        [overlap $ry1 $ry2 [expr {$y1 - $halo_y}] [expr {$y2 + $halo_y}]] > 1e-3} {
      lappend intruders "row [$row getName] in the halo of $name"
    }
  }
}
verdict macro_keepout [expr {[llength $intruders] == 0}] \
  [expr {[llength $intruders] ? "[llength $intruders] rows or cells, first [lrange $intruders 0 4]" : "no row[expr {$legalised ? " and none of $placed cells" : ""}] within $halo_x x $halo_y um of a macro"}]

set unguarded {}
dict for {name macro_box} $boxes {
  lassign $macro_box x1 y1 x2 y2
  set guarded 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[um [$box xMin]] - $core_x <= $x1 - $halo_x + 1e-3 && [um [$box yMin]] - $core_y <= $y1 - $halo_y + 1e-3 &&
        [um [$box xMax]] - $core_x >= $x2 + $halo_x - 1e-3 && [um [$box yMax]] - $core_y >= $y2 + $halo_y - 1e-3} {
      set guarded 1
    }
  }
  if {!$guarded} {
    lappend unguarded $name
  }
}
verdict macro_blockages [expr {[llength $unguarded] == 0}] \
  [expr {[llength $unguarded] ? "no placement blockage over the halo of [join $unguarded {, }]" : "a placement blockage over every halo[expr {$legalised ? "" : ", cells not legalised yet"}]"}]

# Supplies of every cell, repair buffers included
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[plain_name $inst]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict cell_supplies [expr {[llength $unconnected] == 0}] \
  [expr {[llength $unconnected] ? "[llength $unconnected] supply pins unconnected, first [lrange $unconnected 0 4]" : "every supply pin connected"}]

# Pins
puts "Pins"
set input_ring_top [expr {max([lindex [dict get $boxes u_input_ring/u_low/u_ram] 3], [lindex [dict get $boxes u_input_ring/u_high/u_ram] 3])}]
set output_pair_top [expr {max([lindex [dict get $boxes u_output_buffer/u_low/u_ram] 3], [lindex [dict get $boxes u_output_buffer/u_high/u_ram] 3])}]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set max_level [[$tech findLayer $max_layer] getRoutingLevel]

proc expected_side {name} {
  foreach {pattern side} {s_axis_* west m_axis_* east h* north scan_* north test_mode north fabric_clk north fabric_rst_n north core_clk south core_rst_n south} {
    if {[string match $pattern $name]} {
      return $side
    }
  }
  return ""
}

set misplaced {}
set signal_pins 0
set supply_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set boxes_of_pin {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes_of_pin $box
    }
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach box $boxes_of_pin {
      dict set supply_layers [[$box getTechLayer] getName] 1
    }
    continue
  }
  incr signal_pins
  if {[llength $boxes_of_pin] == 0 || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    lappend misplaced "$name unplaced"
    continue
  }
  set box [lindex $boxes_of_pin 0]
  set layer [$box getTechLayer]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  set side [lindex [lsort -real -index 1 [list [list west $x] [list east [expr {$die_width - $x}]] [list south $y] [list north [expr {$die_height - $y}]]]] 0 0]
  set want [expected_side $name]
  if {$want eq ""} {
    lappend misplaced "$name is no port of the floorplan"
  } elseif {$side ne $want} {
    lappend misplaced "$name on the $side edge, not $want"
  } elseif {$want eq "west" && $y - $core_y < $input_ring_top} {
    lappend misplaced [format "%s at y %.1f, beside the input ring" $name $y]
  } elseif {$want eq "east" && $y - $core_y < $output_pair_top} {
    lappend misplaced [format "%s at y %.1f, beside the output pair" $name $y]
  } elseif {$name eq "core_clk" && abs($x - $die_width / 2) > 0.1 * $die_width} {
    lappend misplaced [format "core_clk at x %.1f, away from the middle (%.1f)" $x [expr {$die_width / 2}]]
  }
  if {[$layer getRoutingLevel] > $max_level} {
    lappend misplaced "$name on [$layer getName], above $max_layer"
  }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] pins wrong, first: [join [lrange $misplaced 0 5] {; }]" : "$signal_pins signal pins on their edges, on $max_layer or below"}]
verdict supply_pins [expr {[dict keys $supply_layers] eq {M9}}] "supply pins on [join [dict keys $supply_layers] {, }] (M9)"

# Routing layers of any signal wiring already in the database
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
    if {[$decoder getLayer] ne "NULL" && [[$decoder getLayer] getRoutingLevel] > $max_level} {
      incr high_wires
      break
    }
  }
}
verdict signal_wiring [expr {$high_wires == 0}] "$high_wires signal nets wired above $max_layer"

# Scan
puts "Scan"
set scan_enable [[$block findBTerm scan_en] getNet]

# Follow a net back through buffers to what drives it. Route-9's scan_en
# reaches some SE pins through 32 buffers that slew repair laid in a chain.
proc root_driver {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list none ""]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match AND2* $master]} {
      return [list cell $master [plain_name $inst]]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list none ""]
}

set plain {}
set async {}
set scan_flops 0
set bad_enable {}
set tied 0
set chained 0
set heads {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF[HL]Q} $master]} {
    lappend plain [plain_name $inst]
  } elseif {[string match DFFASR* $master]} {
    lappend async [plain_name $inst]
  } elseif {[string match SDF* $master]} {
    incr scan_flops
    if {[root_driver [[$inst findITerm SE] getNet]] ne [list port scan_en]} {
      lappend bad_enable [plain_name $inst]
    }
    set source [root_driver [[$inst findITerm SI] getNet]]
    if {[lindex $source 0] eq "cell" && [string match TIELO* [lindex $source 1]]} {
      incr tied
    } elseif {[lindex $source 0] eq "port" && [string match scan_in* [lindex $source 1]]} {
      dict set heads [lindex $source 1] 1
    } else {
      incr chained
    }
  }
}
verdict scan_swap [expr {[llength $plain] == 0 && $scan_flops > 0}] \
  "$scan_flops scan flops, [llength $plain] plain flops left[expr {[llength $plain] ? ", first [lrange $plain 0 4]" : ""}]"
puts "        [llength $async] asynchronous flops kept out of scan: [lrange $async 0 7]"
verdict scan_enable [expr {[llength $bad_enable] == 0}] \
  [expr {[llength $bad_enable] ? "[llength $bad_enable] SE pins not driven by scan_en, first [lrange $bad_enable 0 4]" : "every SE pin driven by scan_en"}]
if {$chained == 0 && [dict size $heads] == 0} {
  puts "        chains not stitched yet: all $tied scan inputs tied low"
  verdict scan_inputs [expr {$tied == $scan_flops}] "$tied of $scan_flops SI pins on tie-low cells"
} else {
  set chains [dict size $heads]
  verdict chain_count [expr {$chains == $core_chains + $fabric_chains && $tied == 0}] \
    "$chains chains start at scan_in ([expr {$core_chains + $fabric_chains}] set), $tied SI pins still tied"

  # Check that every scan output is driven by the last flop of a chain
  set bad_ends {}
  for {set index 0} {$index < $core_chains + $fabric_chains} {incr index} {
    set net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set source [expr {$net eq "NULL" ? [list none ""] : [root_driver $net]}]
    if {[lindex $source 0] ne "cell" || ![string match SDF* [lindex $source 1]]} {
      lappend bad_ends "scan_out\[$index\]"
    } elseif {[string match "*_sync*stage1*" [lindex $source 2]]} {
      lappend bad_ends "scan_out\[$index\] (synchroniser first stage)"
    }
  }
  verdict chain_ends [expr {[llength $bad_ends] == 0}] \
    [expr {[llength $bad_ends] ? "[llength $bad_ends] scan outputs not on a chain's last flop: $bad_ends" : "every scan output ends a chain on a flop other than a synchroniser's first stage"}]
}

# Verdict
if {[llength $failures] > 0} {
  puts "FLOORPLAN CHECK FAIL: [join $failures {, }]"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
