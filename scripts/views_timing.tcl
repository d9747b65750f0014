# Block timing models

source $::env(SCRIPTS_DIR)/util.tcl

set corners $::env(VIEWS_CORNERS)
set out_dir $::env(VIEWS_DIR)
puts "Timing models of $::env(VIEWS_ODB) with the Liberty of: $corners"

# Load the corners
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners {*}$corners
foreach corner $corners {
  foreach lib_file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib_file
  }
}
read_db $::env(VIEWS_ODB)

# Read the parasitics
source $::env(LAYER_PARASITICS_FILE)
if {[env_var_exists_and_non_empty VIEWS_SPEF]} {
  if {![file exists $::env(VIEWS_SPEF)]} {
    error "no SPEF at $::env(VIEWS_SPEF)"
  }
  puts "Parasitics: extracted, from $::env(VIEWS_SPEF)"
  read_spef $::env(VIEWS_SPEF)
} elseif {[grt::have_routes]} {
  puts "Parasitics: estimated from the global route"
  estimate_parasitics -global_routing
} else {
  puts "Parasitics: estimated from placement, because the database has no global route"
  estimate_parasitics -placement
}

# Read the functional constraints without drivers, clocks propagated
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
set ::env(SEZANA_NO_DRIVING_CELL) 1
read_sdc $::env(SEZANA_SDC)

# Clear the output loads and read the parasitics again. The SDC times the
# clock tree while it is read, so the port nets are reduced with its set_load
# on and the tables, which add the parent's load, would count it twice.
set_load 0 [all_outputs]
if {[env_var_exists_and_non_empty VIEWS_SPEF]} {
  read_spef $::env(VIEWS_SPEF)
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
puts "Output loads cleared, parasitics read again"

# Write one model per corner
foreach corner $corners {
  set name [dict get {slow ss fast ff} $corner]
  puts "Writing the $name model"
  write_timing_model -scene $corner -library_name sezana_mmse_$name -cell_name sezana_mmse \
    $out_dir/sezana_mmse_$name.lib
}
