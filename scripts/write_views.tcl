# Block layout views

source $::env(SCRIPTS_DIR)/util.tcl

set out_dir $::env(VIEWS_DIR)
puts "Layout views of $::env(VIEWS_ODB)"

# Load the slow Liberty, which tells logic cells from physical-only ones
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib_file $::env(SLOW_LIB_FILES) {
  read_liberty $lib_file
}
read_db $::env(VIEWS_ODB)

# Refuse a database without detailed routing
set block [ord::get_db_block]
set routed 0
set signal_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_nets
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
puts "$routed of $signal_nets signal nets have detailed routing"
if {$routed == 0} {
  error "$::env(VIEWS_ODB) is not routed"
}

# Report the outline
set die [$block getDieArea]
set core [$block getCoreArea]
puts [format "Outline: die %.3f x %.3f um, core %.3f x %.3f um at (%.3f, %.3f)" \
  [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] \
  [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]] \
  [ord::dbu_to_microns [expr {[$core xMin] - [$die xMin]}]] [ord::dbu_to_microns [expr {[$core yMin] - [$die yMin]}]]]

# Write the abstract
puts "Writing the abstract"
write_abstract_lef -bloat_occupied_layers $out_dir/sezana_mmse.lef

# Write the netlist without fill, taps and decaps
puts "Writing the netlist"
write_verilog -remove_cells [find_physical_only_masters] $out_dir/sezana_mmse.v

# Extract and write the parasitics
puts "Extracting with $::env(PLATFORM_DIR)/rcx_patterns.rules"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out_dir/sezana_mmse.spef
puts "Layout views written to $out_dir"
