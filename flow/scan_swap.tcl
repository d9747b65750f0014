# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]

# Hold every scan input on one tie until the chains are stitched after
# global placement
set tie_master [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set tie_pin [lindex $::env(TIELO_CELL_AND_PORT) 1]
set tie_net [odb::dbNet_create $block scan_si_tie]
set tie [odb::dbInst_create $block $tie_master scan_si_tie_lo]
[$tie findITerm $tie_pin] connect $tie_net

# Swap each plain flop for the scan flop of its edge, drive and Vt.
# ASAP7's scan flops have only QN, so a flop with Q gets an inverter.
set rotator_pattern {^u_rotation_array/column\[\d\]\.(row\[\d\]\.below\.u_offdiagonal/rotator\[\d\]\.([xy]_held|[xy]_shift_late)|u_diagonal/[xy]|diagonal_[xy]_shift)\[\d+\]}
set rotator_flops 0
set swapped 0
set inverted 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QN?x([1-4])_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
      lappend kept "[$inst getName] ($master_name)"
    }
    continue
  }
  # Rotator loop registers and their shift copies get SLVT: the loop and
  # the paths into it have the least setup slack in the block
  if {[regexp $rotator_pattern [string map {\\ {}} [$inst getName]]]} {
    set vt SL
    incr rotator_flops
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no scan flop SDF${edge}x${drive}_ASAP7_75t_$vt for [$inst getName]"
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    if {$pin eq "Q"} {
      set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_$vt] ${name}_q_inv]
      set qn_net [odb::dbNet_create $block ${name}_qn]
      [$flop findITerm QN] connect $qn_net
      [$inverter findITerm A] connect $qn_net
      [$inverter findITerm Y] connect $net
      incr inverted
    } else {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect $tie_net
  incr swapped
}

puts "Scan swap: $swapped flops swapped, $inverted with an inverter on Q, $rotator_flops rotator loop flops in SLVT"
if {$rotator_flops != 800} {
  error "Scan swap: $rotator_flops rotator loop flops matched, not 800"
}
puts "Scan swap: [llength $kept] sequential cells kept"
foreach line $kept {
  puts "  kept $line"
}
