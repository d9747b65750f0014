# Layout picture by unit

# Check the settings and read the database
foreach name {PICTURE_ODB PICTURE_WORK PICTURE_WIDTH} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
if {![file exists $::env(PICTURE_ODB)]} {
  error "no database at $::env(PICTURE_ODB)"
}
puts "picture: reading $::env(PICTURE_ODB)"
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]

# Set the legend colours, as listed in the README. A unit missing here is drawn as other.
set colours [dict create \
  u_rotation_array #4e79a7 \
  u_forward_subst  #f28e2b \
  u_back_subst     #e15759 \
  u_stream_in      #76b7b2 \
  u_stream_out     #59a14f \
  u_sequencer      #edc948 \
  u_ahb_regs       #b07aa1 \
  u_core_link      #ff9da7 \
  memory           #9c755f \
  clock            #222222 \
  buffers          #8c8c8c \
  other            #d4b9a9]
set empty_colour #ffffff
set macro_colour #d9d9d9

# Draw the memories' own wrappers in one colour
set memory_units {u_factor_store u_input_ring u_output_buffer u_forward_results}

# Skip nets wider than this when spreading units, so that resets and enables carry none
set fanout_limit 16

# Sort the instances into macros, clock tree, named units and the rest
set macros {}
set cells {}
set named {}
set clock_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![$inst isPlaced] || $type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
    continue
  }
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  lappend cells $inst

  # Clock buffers, gates and dummy loads drive a clock net or only load one
  set drives_clock 0
  set drives_signal 0
  set loads_clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set clock [expr {[$net getSigType] eq "CLOCK"}]
    if {[$iterm isOutputSignal]} {
      if {$clock} { set drives_clock 1 } else { set drives_signal 1 }
    } elseif {$clock} {
      set loads_clock 1
    }
  }
  # Take the unit from the first level of the escaped flat name
  set name [$inst getName]
  set path [split [string map {\\ ""} $name] /]
  set unit [expr {[llength $path] > 1 ? [lindex $path 0] : ""}]
  if {$drives_clock || ($loads_clock && !$drives_signal && $unit eq "")} {
    set kind($inst) clock
    incr clock_cells
  } elseif {[regexp {^[a-z_]*[a-z][0-9]+$} $name]} {
    # Buffers from the resizer are named after their step (hold12, load_slew3)
    set kind($inst) buffers
  } else {
    set kind($inst) cell
  }
  if {$unit ne "" && $kind($inst) ne "clock"} {
    set label($inst) $unit
    lappend named $inst
  }
}
puts "picture: [llength $cells] placed cells, [llength $macros] macros, $clock_cells in the clock tree, [llength $named] named by unit"

# Stop on a database that this picture cannot describe
if {[llength $macros] == 0 || [llength $named] == 0} {
  error "no placed macro or no placed cell named by unit in $::env(PICTURE_ODB)"
}

# Give each unnamed cell the unit of the nearest named cell, in database order
set frontier $named
set pass 0
while {[llength $frontier] > 0} {
  set next {}
  foreach inst $frontier {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [info exists seen($net)]} {
        continue
      }
      set seen($net) 1
      set iterms [$net getITerms]
      if {[llength $iterms] > $fanout_limit} {
        continue
      }
      foreach other_iterm $iterms {
        set other [$other_iterm getInst]
        if {[info exists label($other)] || ![info exists kind($other)] || $kind($other) eq "clock"} {
          continue
        }
        set label($other) $label($inst)
        lappend next $other
      }
    }
  }
  incr pass
  set frontier $next
}
puts "picture: [array size label] cells with a unit after $pass passes"

# Scale the die to the picture width
set die [$block getDieArea]
set die_x [$die xMin]
set die_y [$die yMin]
set width $::env(PICTURE_WIDTH)
set scale [expr {double($width) / [$die dx]}]
set height [expr {int(round([$die dy] * $scale))}]

# Add each cell's area to the pixels it covers, by class
set classes [dict keys $colours]
set class_count [llength $classes]
foreach inst $cells {
  if {$kind($inst) in {clock buffers}} {
    set class $kind($inst)
  } elseif {![info exists label($inst)]} {
    set class other
  } elseif {$label($inst) in $memory_units} {
    set class memory
  } elseif {[dict exists $colours $label($inst)]} {
    set class $label($inst)
  } else {
    set class other
  }
  set class [lsearch -exact $classes $class]
  set box [$inst getBBox]
  set x0 [expr {([$box xMin] - $die_x) * $scale}]
  set x1 [expr {([$box xMax] - $die_x) * $scale}]
  set y0 [expr {$height - ([$box yMax] - $die_y) * $scale}]
  set y1 [expr {$height - ([$box yMin] - $die_y) * $scale}]
  for {set py [expr {int($y0)}]} {$py < $y1 && $py < $height} {incr py} {
    set dy [expr {min($y1, $py + 1) - max($y0, $py)}]
    for {set px [expr {int($x0)}]} {$px < $x1 && $px < $width} {incr px} {
      set area [expr {(min($x1, $px + 1) - max($x0, $px)) * $dy}]
      set pixel [expr {$py * $width + $px}]
      if {![info exists covered($pixel)]} {
        set covered($pixel) [lrepeat $class_count 0.0]
      }
      lset covered($pixel) $class [expr {[lindex $covered($pixel) $class] + $area}]
    }
  }
}

# Write the cell map, each pixel in the colour of its largest class
proc rgb {colour} {
  scan $colour "#%2x%2x%2x" red green blue
  return [binary format c3 [list $red $green $blue]]
}
set swatches [dict create]
foreach class $classes {
  dict set swatches $class [rgb [dict get $colours $class]]
}
set empty_pixel [rgb $empty_colour]
file mkdir $::env(PICTURE_WORK)
set map_file [file join $::env(PICTURE_WORK) cells.ppm]
set out [open $map_file w]
fconfigure $out -translation binary
puts -nonewline $out "P6\n$width $height\n255\n"
for {set py 0} {$py < $height} {incr py} {
  set row ""
  for {set px 0} {$px < $width} {incr px} {
    set pixel [expr {$py * $width + $px}]
    if {![info exists covered($pixel)]} {
      append row $empty_pixel
      continue
    }
    set areas $covered($pixel)
    set best 0
    for {set class 1} {$class < $class_count} {incr class} {
      if {[lindex $areas $class] > [lindex $areas $best]} {
        set best $class
      }
    }
    append row [dict get $swatches [lindex $classes $best]]
  }
  puts -nonewline $out $row
}
close $out
puts "picture: wrote $map_file ($width x $height)"

# Outline and label each macro with its unit and leaf (factor col0, input high)
set draw_file [file join $::env(PICTURE_WORK) macros.mvg]
set out [open $draw_file w]
puts $out "stroke-width 1"
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {([$box xMin] - $die_x) * $scale}]
  set x1 [expr {([$box xMax] - $die_x) * $scale}]
  set y0 [expr {$height - ([$box yMax] - $die_y) * $scale}]
  set y1 [expr {$height - ([$box yMin] - $die_y) * $scale}]
  puts $out [format "stroke '#333333' fill '$macro_colour' rectangle %.1f,%.1f %.1f,%.1f" $x0 $y0 [expr {$x1 - 1}] [expr {$y1 - 1}]]

  set path [split [string map {\\ ""} [$inst getName]] /]
  set text [lindex [split [regsub {^u_} [lindex $path 0] ""] _] 0]
  if {[llength $path] > 2} {
    append text " " [regsub {^u_} [lindex $path end-1] ""]
  }
  set long [expr {max($x1 - $x0, $y1 - $y0)}]
  set short [expr {min($x1 - $x0, $y1 - $y0)}]
  set size [expr {min(11.0, $short - 6, ($long - 8) / (0.58 * [string length $text]))}]
  set angle [expr {$y1 - $y0 > $x1 - $x0 ? -90 : 0}]
  puts $out "push graphic-context"
  puts $out [format "translate %.1f,%.1f rotate %d" [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $angle]
  puts $out [format "stroke none fill '#000000' font 'DejaVu-Sans-Condensed' font-size %.1f text-anchor middle text 0,%.1f '%s'" $size [expr {$size * 0.35}] $text]
  puts $out "pop graphic-context"
}
puts $out [format "stroke '#333333' fill none rectangle 0,0 %d,%d" [expr {$width - 1}] [expr {$height - 1}]]
close $out
puts "picture: wrote $draw_file"
