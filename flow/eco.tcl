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
load_stage route_detail
set_layer_parasitics
set_dont_use $dont_use_cells
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/route_detail/$design_top.spef
}
set block [ord::get_db_block]

# VIOLATIONS
# The round runs only where the extracted routed design misses setup at SS, hold at FF, or a slew,
# capacitance or fanout limit.
proc electrical_violations {} {
  utl::redirectStringBegin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set log [utl::redirectStringEnd]
  return [regexp -all -line {VIOLATED} $log]
}

set setup_before [sta::worst_slack_cmd max]
set hold_before [sta::worst_slack_cmd min]
set electrical_before [electrical_violations]
set work [expr {$setup_before < 0 || $hold_before < 0 || $electrical_before > 0}]

if {$work} {
  # Every cell's master and place, to find the nets that the repair touches.
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  remove_fillers
  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 5 -repair_tns 100
  set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L}]
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin 5 -repair_tns 100
  set_dont_use $hold_cells
  detailed_placement
  check_placement -verbose

  # The router keeps a net's old wires, so each net on a new, resized or moved cell loses them.
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    odb::dbWire_destroy [$net getWire]
  }
  utl::info FLW 80 "[dict size $touched] nets rerouted"

  global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
  set_routing_layers -signal M2-M7 -clock M4-M7
  detailed_route \
    -output_drc $stage_dir/drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
  if {![design_is_routed]} {
    utl::error FLW 81 "nets are left unrouted after the ECO"
  }
  filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  check_placement -verbose
  check_supplies
} else {
  utl::info FLW 82 "the routed design meets its limits, so the ECO changes nothing"
}

write_stage

# REPORT
# The figures after the round are estimates until the final stage extracts the new wires.
set file [open $stage_dir/report.txt w]
puts $file "ECO\n"
puts $file "routed design: setup [format %.1f [expr {1e12 * $setup_before}]] ps at SS,\
  hold [format %.1f [expr {1e12 * $hold_before}]] ps at FF, $electrical_before electrical violations"
puts $file [expr {$work ? "round run, [dict size $touched] nets rerouted" : "no round needed"}]
close $file
