# Sezana-MMSE macro placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]

# Origins go on sites and M5 tracks in x, and on M4 tracks in y, so that the
# macro pins sit on the routing grid. Rows and M4 tracks meet every 2.16 um.
set x_step 0.432
set y_step 0.048
set stack_step 2.16

proc grid_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc grid_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# Flat names keep the hierarchy's slashes escaped in the database
proc find_macro {name} {
  set inst [[ord::get_db_block] findInst [string map {/ \\/} $name]]
  if {$inst eq "NULL"} {
    error "macro $name is not in the netlist"
  }
  return $inst
}

# Place one macro, with x and y from the core's lower-left corner
proc put_macro {name x y orient} {
  global core_x core_y
  set inst [find_macro $name]
  set location [list [expr {$core_x + $x}] [expr {$core_y + $y}]]
  place_macro -macro_name [$inst getName] -location $location -orientation $orient -exact
  set box [$inst getBBox]
  puts [format "  %-32s %-3s  x %8.3f .. %8.3f  y %8.3f .. %8.3f" $name $orient \
    [expr {[ord::dbu_to_microns [$box xMin]] - $core_x}] [expr {[ord::dbu_to_microns [$box xMax]] - $core_x}] \
    [expr {[ord::dbu_to_microns [$box yMin]] - $core_y}] [expr {[ord::dbu_to_microns [$box yMax]] - $core_y}]]
  return $inst
}

proc macro_width {name} {
  return [ord::dbu_to_microns [[[find_macro $name] getMaster] getWidth]]
}

proc macro_height {name} {
  return [ord::dbu_to_microns [[[find_macro $name] getMaster] getHeight]]
}

puts "Macro placement in a core of $core_width x $core_height um"

# Input ring in the south-west corner, pins east
set ring_width [macro_width u_input_ring/u_high/u_ram]
set ring_height [macro_height u_input_ring/u_high/u_ram]
put_macro u_input_ring/u_high/u_ram 0 0 MY
put_macro u_input_ring/u_low/u_ram 0 [grid_up $ring_height $stack_step] MY

# Factor store comb along the south edge, pins east into the CORDIC channels.
# The channel behind the input ring stays over 14 um so that its rows get taps.
set ring_channel 15.0
set comb_channel 30.0

set column_x [grid_up [expr {$ring_width + $ring_channel}] $x_step]
put_macro u_factor_store/u_col0/u_ram $column_x 0 MY

set column_x [grid_up [expr {$column_x + [macro_width u_factor_store/u_col0/u_ram] + $comb_channel}] $x_step]
put_macro u_factor_store/u_col1/u_ram $column_x 0 MY

# Columns 2 and 3 share one tooth, their pin edges in line
set column_x [grid_up [expr {$column_x + [macro_width u_factor_store/u_col1/u_ram] + $comb_channel}] $x_step]
set tooth_east [expr {$column_x + [macro_width u_factor_store/u_col2/u_ram]}]
put_macro u_factor_store/u_col2/u_ram $column_x 0 MY
put_macro u_factor_store/u_col3/u_ram [expr {$tooth_east - [macro_width u_factor_store/u_col3/u_ram]}] \
  [grid_up [macro_height u_factor_store/u_col2/u_ram] $stack_step] MY

# Output pair flush in the south-east corner, pins west
set output_x [expr {$core_width - [macro_width u_output_buffer/u_high/u_ram]}]
put_macro u_output_buffer/u_high/u_ram $output_x 0 R0
put_macro u_output_buffer/u_low/u_ram $output_x [grid_up [macro_height u_output_buffer/u_high/u_ram] $stack_step] R0

# Forward results against the north edge, west of back substitution, pins
# west toward forward substitution, which writes it. A core top off the M4
# grid leaves a gap of less than a row above it.
set results_east_gap 24.0
set results_x [grid_down [expr {$core_width - $results_east_gap - [macro_width u_forward_results/u_low/u_ram]}] $x_step]
set results_height [macro_height u_forward_results/u_low/u_ram]
set top_y [expr {[grid_down [expr {$core_y + $core_height - $results_height}] $y_step] - $core_y}]
put_macro u_forward_results/u_low/u_ram $results_x $top_y R0
put_macro u_forward_results/u_high/u_ram $results_x \
  [expr {[grid_down [expr {$core_y + $top_y - $results_height - 1.0}] $y_step] - $core_y}] R0

# Fix every macro and keep cells out of its halo
set keepout_x [ord::microns_to_dbu [lindex $::env(MACRO_PLACE_HALO) 0]]
set keepout_y [ord::microns_to_dbu [lindex $::env(MACRO_PLACE_HALO) 1]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $keepout_x}] [expr {[$box yMin] - $keepout_y}] \
      [expr {[$box xMax] + $keepout_x}] [expr {[$box yMax] + $keepout_y}]
  }
}
