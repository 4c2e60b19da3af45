# CORNERS
define_corners ss ff
rename read_liberty read_liberty_file
proc read_liberty {file} {
  read_liberty_file -corner ss $file
  read_liberty_file -corner ff [string map {_SS_ _FF_} $file]
}

source flow/common.tcl
set_thread_count 4
source eco/patch_procs.tcl

set ::clock_tree_built 1
set phase $::env(ECO_PHASE)
set routed_spef $stage_dir/routed.spef

# TWO SESSIONS
# Extraction drops the router's patches from the database in memory, so the routed database is extracted
# in a session of its own (ECO_PHASE=extract), and the round reads it again with the SPEF, as in flow/eco.tcl.
read_db $::env(ECO_ROUTED_DB)
set_layer_parasitics
if {$phase eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $routed_spef
  exit
}
foreach corner {ss ff} {
  read_spef -corner $corner $routed_spef
}
read_constraints
check_constraints
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NEW PATHS
# The patch stage's endpoints, timed on the extracted routed design. The round runs only if one of them
# misses setup at SS or the ECO hold margin of 8 ps at FF.
set file [open $::env(ECO_ENDPOINTS)]
set endpoints [split [string trim [read $file]] \n]
close $file

proc endpoint_slack {name delay scene} {
  set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -to [get_pins $name]] 0]
  if {$path eq ""} {
    utl::error FLW 221 "no timed path ends at $name"
  }
  return [get_property $path slack]
}

set lines {}
set short {}
set late {}
foreach name $endpoints {
  set setup [endpoint_slack $name max ss]
  set hold [endpoint_slack $name min ff]
  lappend lines [format "  %-36s setup %7.1f ps  hold %6.1f ps" $name $setup $hold]
  if {$hold < 8} { lappend short [list $name $hold] }
  if {$setup < 0} { lappend late $name }
}
if {[llength $late]} {
  utl::error FLW 222 "new paths miss setup at SS after the route: $late"
}

# BASE SNAPSHOT
set base_pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set base_pins [$net getName] [net_signature $net]
  }
}

# HOLD
# A delay cell in front of each new endpoint below the margin, sized to bring it to 12 ps, as in the patch.
set added {}
if {[llength $short]} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M3 0.35
  set_global_routing_layer_adjustment M4-M7 0.25
  global_route -start_incremental
  set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L}]
  unset_dont_use $hold_cells
  set count 0
  foreach entry $short {
    lassign $entry name slack
    set pin [get_pins $name]
    lassign [cell_center [$block findInst [file dirname $name]]] x y
    insert_buffer -buffer_cell [expr {12 - $slack > 15 ? "HB2xp67_ASAP7_75t_L" : "HB1xp67_ASAP7_75t_L"}] \
      -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco1_hold2_${count}_cell -net_name eco1_hold2_$count
    incr count
  }
  set_dont_use $hold_cells
  foreach inst [$block getInsts] {
    if {[string match eco1_hold2_* [$inst getName]]} { lappend added $inst }
  }

  # LEGALIZATION
  # Only the new delay cells may move, and each is flipped to its row as in flow/eco.tcl.
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -incremental
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set row_orients {}
  foreach row [$block getRows] {
    dict set row_orients [[$row getBBox] yMin] [$row getOrient]
  }
  set flips {R0 MX MX R0 MY R180 R180 MY}
  foreach inst $added {
    set row_orient [dict get $row_orients [lindex [$inst getLocation] 1]]
    set orient [$inst getOrient]
    if {($row_orient eq "R0") == ($orient in {R0 MY})} continue
    set location [$inst getLocation]
    $inst setOrient [dict get $flips $orient]
    $inst setLocation {*}$location
  }
  check_placement -verbose
  global_connect
  check_supplies
}

# TOUCHED NETS
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $base_pins $name] && [dict get $base_pins $name] eq [net_signature $net]} continue
  lappend touched $name
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set file [open $stage_dir/touched.txt w]
foreach name [lsort $touched] {
  puts $file $name
}
close $file
if {[llength $short]} {
  global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
}
write_stage

# REPORT
set file [open $stage_dir/report.txt w]
puts $file "ECO second round\n"
puts $file "runtime [expr {[clock seconds] - $stage_start}] s\n"
puts $file "new paths on the extracted routed design"
puts $file [join $lines \n]
if {[llength $short]} {
  puts $file "\n[llength $added] delay cells added, [llength $touched] nets touched and left for the route"
} else {
  puts $file "\nevery new path meets setup and 8 ps of hold, so the round changes nothing"
}
puts $file "whole design: setup [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]] ps at SS,\
  hold [format %.1f [expr {1e12 * [sta::worst_slack_cmd min]}]] ps at FF"
close $file
