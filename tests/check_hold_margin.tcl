# HOLD MARGIN
# The block keeps 8 ps of hold in hand at FF beyond its 8 ps hold uncertainty (Plan, section Hold-buffer
# budget), for the hold that flat timing at a parent takes from it. This check times the final database
# with its extracted SPEF at FF in one mode (MARGIN_SDC: constraints/func.sdc or constraints/shift.sdc)
# and fails when any endpoint has less than MARGIN_PS of hold slack. One corner per session: with both
# corners loaded, the fast view gets slow delays in places.
#
# MARGIN_DB, MARGIN_SPEF: the database and its SPEF. MARGIN_PS: the margin in ps. MARGIN_REPORT: the file that
# the endpoints below the margin are written to. A missing file, setting or timing result is a failure.
rename read_liberty read_liberty_file
proc read_liberty {file} {
  read_liberty_file [string map {_SS_ _FF_} $file]
}

proc margin_fail {message} {
  puts "HOLD MARGIN FAIL: $message"
  exit 1
}

foreach name {MARGIN_DB MARGIN_SPEF MARGIN_PS MARGIN_REPORT SDC_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    margin_fail "$name is not set"
  }
}
foreach file [list $::env(MARGIN_DB) $::env(MARGIN_SPEF) $::env(SDC_FILE)] {
  if {![file readable $file]} {
    margin_fail "$file is missing"
  }
}
if {![string is double -strict $::env(MARGIN_PS)]} {
  margin_fail "MARGIN_PS is not a number: $::env(MARGIN_PS)"
}

source flow/common.tcl
set_thread_count 4
set ::clock_tree_built 1

read_db $::env(MARGIN_DB)
set_layer_parasitics
read_spef $::env(MARGIN_SPEF)
# As in the final stage: the constraints after the SPEF, so that the port budgets refer to the register
# picked on the extracted tree.
read_constraints

set mode [file rootname [file tail $::env(SDC_FILE)]]
set margin $::env(MARGIN_PS)
# find_timing_paths and the path slacks take and give ps, the constraints' unit.
set worst [sta::worst_slack_cmd min]
if {![string is double -strict $worst] || abs($worst) > 1e6} {
  margin_fail "$mode: no hold slack at FF ($worst)"
}
set worst_ps [expr {1e12 * $worst}]
set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
# The path's pins run from the endpoint back through the launching clock; the start is the pin after the
# last clock pin (the launching register's), or the input port.
proc path_start {end} {
  set pins [lreverse [[$end path] pins]]
  set start [lindex $pins 0]
  for {set i 0} {$i < [llength $pins] - 1} {incr i} {
    if {[regexp {/CLK$} [get_full_name [lindex $pins $i]]]} {
      set start [lindex $pins [expr {$i + 1}]]
    }
  }
  return [get_full_name $start]
}
set rows {}
foreach end $ends {
  lappend rows [list [expr {1e12 * [$end slack]}] [get_full_name [$end pin]] [path_start $end]]
}
set rows [lsort -real -index 0 $rows]
set file [open $::env(MARGIN_REPORT) w]
puts $file "hold slack at FF in $mode below $margin ps, by endpoint (ps, endpoint, start)"
foreach row $rows {
  puts $file "[format %8.2f [lindex $row 0]]  [lindex $row 1]  [lindex $row 2]"
}
close $file
if {[llength $ends] && $worst_ps >= $margin} {
  margin_fail "$mode: the path search and the worst slack disagree ([llength $ends] endpoints, worst $worst_ps ps)"
}
set summary "$mode: worst hold slack at FF [format %.2f $worst_ps] ps, [llength $ends] endpoints below $margin ps"
if {[llength $ends]} {
  margin_fail "$summary, the worst at [lindex $rows 0 1] from [lindex $rows 0 2] (list in $::env(MARGIN_REPORT))"
}
puts "HOLD MARGIN PASS: $summary"
