# CORNERS
# As in flow/cts.tcl, each SS library is read with its FF twin.
define_corners ss ff
rename read_liberty read_liberty_file
proc read_liberty {file} {
  read_liberty_file -corner ss $file
  read_liberty_file -corner ff [string map {_SS_ _FF_} $file]
}

source flow/common.tcl
set_thread_count 4

set ::clock_tree_built 1
read_db $build_dir/eco2_route/$design_top.odb
set_layer_parasitics

# FINAL VIEWS
# Database and DEF are written before extraction, which drops the router's patches. The netlist leaves
# out filler and tap cells, which have no signal pins.
write_stage
write_def $stage_dir/$design_top.def
write_verilog -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL TAPCELL_ASAP7_75t_L} $stage_dir/$design_top.v

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/$design_top.spef
foreach corner {ss ff} {
  read_spef -corner $corner $stage_dir/$design_top.spef
}
# The constraints are read after the SPEF, so that the port budgets refer to the register nearest the
# mean of the extracted clock arrivals, as in the ECO round (flow/eco.tcl) and in sign-off.
read_constraints
check_constraints

# REPORT
report_stage "Final"
set file [open $stage_dir/report.txt a]
puts $file "\nHOLD (FF, 0.77 V, 0 C)"
close $file
utl::redirectFileAppendBegin $stage_dir/report.txt
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay min -group_path_count 3 -format end -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd
