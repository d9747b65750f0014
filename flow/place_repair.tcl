# Setup repair after detailed placement

# Restore the clock wire estimate, which the detailed placement step resets
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

repair_timing_helper -setup
detailed_placement
check_placement -verbose

# Connect the supplies of the repair buffers
global_connect
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
