# Named timing paths on a placed database

puts "Path report on $::env(PLACED_ODB)"
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PLACED_ODB)
read_sdc $::env(SEZANA_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# Report the worst setup paths over the slow and fast corners
report_worst_slack -max
report_tns -max
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end

# Report the micro-rotation loop of every diagonal and off-diagonal cell
set loop_pins [get_pins -hierarchical -filter "full_name =~ u_rotation_array/column*u_diagonal/x*/D || full_name =~ u_rotation_array/column*u_diagonal/y*/D"]
puts "Diagonal cell loop, worst of [llength $loop_pins] register inputs"
report_checks -path_delay max -to $loop_pins -format full -digits 1

set offdiagonal_pins [get_pins -hierarchical -filter "full_name =~ u_rotation_array/column*u_offdiagonal/*x*/D || full_name =~ u_rotation_array/column*u_offdiagonal/*y*/D"]
puts "Off-diagonal cell loop, worst of [llength $offdiagonal_pins] register inputs"
report_checks -path_delay max -to $offdiagonal_pins -format full -digits 1

# Report the direction-bit broadcast into every receiving cell
set direction_pins [get_pins -hierarchical -filter "full_name =~ u_rotation_array/*direction_late*/D"]
puts "Direction-bit copies: [llength $direction_pins]"
report_checks -path_delay max -to $direction_pins -format full -digits 1
set direction_flops [get_cells -hierarchical -filter "full_name =~ u_rotation_array/*direction_late*"]
puts "From the direction-bit copies into the off-diagonal adders"
report_checks -path_delay max -from $direction_flops -format full -digits 1
