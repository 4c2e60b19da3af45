source flow/common.tcl
load_stage repair
set_layer_parasitics
set_dont_use $dont_use_cells

# LEGALIZATION
detailed_placement
source flow/mirror_cells.tcl
mirror_cells
check_placement -verbose

check_supplies

estimate_parasitics -placement
write_stage
report_stage "Detailed placement" 1
