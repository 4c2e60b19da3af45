# CORNERS
# As in flow/cts.tcl, each SS library is read with its FF twin.
define_corners ss ff
rename read_liberty read_liberty_file
proc read_liberty {file} {
  read_liberty_file -corner ss $file
  read_liberty_file -corner ff [string map {_SS_ _FF_} $file]
}

source flow/common.tcl
set_thread_count 8

set ::clock_tree_built 1
load_stage cts
set_layer_parasitics
set_dont_use $dont_use_cells

# ROUTING LAYERS
# Signals use M2 to M7 and the grid alone uses M8 and M9. Clock nets stay on M4 and above, where the
# tree was estimated. M2 and M3 carry most of the cell pin access, so they keep more room for the
# detailed router.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.25

# GLOBAL ROUTE
# The router stops with an error if overflow is left, so the stage never hands on a congested route.
pin_access
utl::teeStringBegin
global_route -verbose -congestion_iterations 50 -congestion_report_file $stage_dir/congestion.rpt
set log [utl::teeStringEnd]
set start [string first "Final congestion report" $log]
set end [string first {[INFO GRT-0303]} $log]
set congestion [string range $log $start [expr {$end - 1}]]

estimate_parasitics -global_routing

# REPAIR
# Timing is repaired on global-route parasitics, and the nets of moved or new cells are routed again.
# As after the tree, hold repair may use the HB delay cells.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100
set hold_cells [get_lib_cells */HB?xp67_ASAP7_75t_L]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 5 -repair_tns 100
set_dont_use $hold_cells
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repair.rpt

check_supplies
estimate_parasitics -global_routing
write_stage
report_stage "Global route\n\n$congestion"

set file [open $stage_dir/report.txt a]
puts $file "\nHOLD (FF, 0.77 V, 0 C)"
close $file
utl::redirectFileAppendBegin $stage_dir/report.txt
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd
