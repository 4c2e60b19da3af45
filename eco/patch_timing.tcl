# CORNERS
define_corners ss ff
rename read_liberty read_liberty_file
proc read_liberty {file} {
  read_liberty_file -corner ss $file
  read_liberty_file -corner ff [string map {_SS_ _FF_} $file]
}

source flow/common.tcl
set_thread_count 4

set ::clock_tree_built 1
set mode $::env(PATCH_MODE)

# PARASITICS
# Base nets keep the frozen design's extracted parasitics. The touched nets have lost their wires, so they and
# the new nets are estimated from placement.
read_db $stage_dir/$design_top.odb
set_layer_parasitics
estimate_parasitics -placement
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/final/$design_top.spef
}
set file [open $stage_dir/touched.txt]
set touched [split [string trim [read $file]] \n]
close $file
foreach name $touched {
  est::estimate_parasitic_net [sta::find_net $name]
}
# Shift mode holds scan_en at 1, which leaves every D pin unconstrained, so only mission mode is checked
# for coverage.
read_constraints
if {$mode eq "func"} {
  check_constraints
}

# NEW PATHS
set file [open $stage_dir/endpoints.txt]
set endpoints [lmap name [split [string trim [read $file]] \n] {get_pins $name}]
close $file

set lines {}
foreach {delay scene label} {max ss "setup at SS" min ff "hold at FF"} {
  set paths [find_timing_paths -path_delay $delay -scenes $scene -to $endpoints -group_path_count 100 \
    -endpoint_path_count 1 -sort_by_slack]
  set path [lindex $paths 0]
  lappend lines [format "%-5s %-12s %7.1f ps  %s" $mode $label [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}
lappend lines [format "%-5s whole design, setup %.1f ps, hold %.1f ps" $mode [expr {1e12 * [sta::worst_slack_cmd max]}] \
  [expr {1e12 * [sta::worst_slack_cmd min]}]]
set file [open $stage_dir/timing_$mode.txt w]
puts $file [join $lines \n]
close $file

utl::redirectFileBegin $stage_dir/timing_$mode.rpt
report_checks -path_delay max -scenes ss -to $endpoints -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -scenes ff -to $endpoints -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -scenes ss -to $endpoints -digits 1
report_checks -path_delay min -scenes ff -to $endpoints -digits 1
utl::redirectFileEnd
