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
set phase $::env(ECO_PHASE)
set renamed_db $stage_dir/renamed.odb
set routed_spef $stage_dir/routed.spef

# TWO SESSIONS
# Extraction drops the router's patches from the database in memory. The first session (ECO_PHASE=extract)
# renames nets, writes the renamed database, and only then extracts it. The second (ECO_PHASE=repair)
# reads that database, with its patches, and the SPEF, so that a round's database keeps the patches of
# every net that it does not touch. With the extraction and the round in one session, the router later met
# the whole design without patches (over a million violations in its first iteration) and crashed.
#
# The port budgets refer to the register nearest the mean clock arrival, which the constraints pick when
# they are read. The SPEF is therefore read first, so that the pick is made on the extracted tree, as
# sign-off makes it. Read before the SPEF, the constraints picked a register whose extracted clock came
# 2.5 ps after that of the register picked on the extracted tree, so the ECO round left a pass-through
# input at +3.3 ps in the final stage's report, +0.9 ps with the SPEF read first, and -0.25 ps in sign-off.
if {$phase eq "repair"} {
  read_db $renamed_db
  set_layer_parasitics
  foreach corner {ss ff} {
    read_spef -corner $corner $routed_spef
  }
  read_constraints
  check_constraints
  set_dont_use $dont_use_cells
  set block [ord::get_db_block]
} else {
load_stage route_detail
set_layer_parasitics
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# NET NAMES
# The tree script names each buffer's output net after the buffer. In a SPEF, a node of such a net reads
# as a pin of the instance and is dropped with a warning (STA-1652), which leaves the clock net without
# parasitics. Every net that shares its name with an instance gets the suffix _n, and the routed design
# is extracted again here rather than read from the routing stage's SPEF.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set new ${name}_n
  while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
    append new _n
  }
  $net rename $new
  incr renamed
}
utl::info FLW 83 "$renamed nets renamed that shared a name with an instance"

write_db $renamed_db

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $routed_spef
utl::teeStringBegin
foreach corner {ss ff} {
  read_spef -corner $corner $routed_spef
}
set log [utl::teeStringEnd]
if {[regexp {STA-1652} $log]} {
  utl::error FLW 84 "the routed SPEF still names pins that do not exist"
}
# The first session ends here, and the second does the rest.
exit
}

# VIOLATIONS
# The round runs only where the extracted routed design misses setup at SS, the hold margin at FF, or a
# slew, capacitance or fanout limit.
proc electrical_violations {} {
  utl::redirectStringBegin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set log [utl::redirectStringEnd]
  return [regexp -all -line {VIOLATED} $log]
}

set setup_before [sta::worst_slack_cmd max]
set hold_before [sta::worst_slack_cmd min]
set electrical_before [electrical_violations]
# HOLD MARGIN
# A block needs 4 to 6 ps of hold in hand for flat timing at the top, so it keeps 8 ps at FF beyond its hold
# uncertainty (Plan, section Hold-buffer budget). The first round repairs to that margin, and the second,
# extracted after the first round's route, repairs what that route took. The second round's route then
# takes hold again from untouched nets that it reroutes (up to 0.52 ps in release 1.5's build, by make
# hold-loss), and no round follows it, so the second round repairs to the margin and a route guard of
# 1 ps. The second round runs from the stage folder eco2.
set hold_margin 8e-12
set route_guard [expr {[file tail $stage_dir] eq "eco2" ? 1e-12 : 0.0}]
set repair_margin [expr {$hold_margin + $route_guard}]
utl::info FLW 314 "hold repaired to [format %.1f [expr {1e12 * $repair_margin}]] ps at FF in this round"
set work [expr {$setup_before < 0 || $hold_before < $repair_margin || $electrical_before > 0}]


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
  set hold_cells [get_lib_cells */HB?xp67_ASAP7_75t_L]
  unset_dont_use $hold_cells
  # Thousands of lane shifts and scan links come out of routing just above the earlier rounds' 5 ps, and
  # each that falls below this round's margin takes a buffer.
  repair_timing -hold -hold_margin [expr {1e12 * $repair_margin}] -repair_tns 100
  # HOLD MEND
  # The repair times a net that it changes, or changes and then restores, from wire load models, which the
  # tool warns of (EST-0027). On release 1.4's second round the net from u_cfg_bridge.held_wdata[26] was
  # restored that way at 11.0 fF against its 6.0 fF routed, so the repair reported the scan link to
  # held_wdata[23]/SI met at +13.1 ps, while a session with the routed SPEF had it at -2.3 ps; the final
  # report and sign-off then had it at -4.2 ps. So the routed SPEF is read again here, which gives every
  # net that it holds its routed parasitics back, and each endpoint still below the round's margin at FF gets an
  # HB1xp67 (about 13 ps at FF) ahead of its pin, up to three passes. The nets that the round changed are
  # then timed from their routes before the round (the reader warns of each pin that moved, STA-1651), and
  # the nets that it added from wire load models, as in the repair itself.
  foreach corner {ss ff} {
    read_spef -corner $corner $routed_spef
  }
  set mend_cell [lindex [get_lib_cells */HB1xp67_ASAP7_75t_L] 0]
  set mend_dbu [$block getDbUnitsPerMicron]
  set mend_count 0
  for {set mend_pass 0} {$mend_pass < 3} {incr mend_pass} {
    # find_timing_paths takes its slack in the constraints' unit, ps.
    set mend_ends [find_timing_paths -path_delay min -corner ff -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max [expr {1e12 * $repair_margin}]]
    if {![llength $mend_ends]} break
    foreach mend_end $mend_ends {
      set mend_pin [$mend_end pin]
      set mend_iterm [sta::sta_to_db_pin $mend_pin]
      # An output port's hold path is left to the port's budget and counted below.
      if {$mend_iterm eq "NULL"} {
        utl::warn FLW 311 "hold mend: the endpoint [get_full_name $mend_pin] is not an instance pin"
        continue
      }
      utl::info FLW 312 "hold mend pass $mend_pass: [get_full_name $mend_pin] at\
        [format %.2f [expr {1e12 * [$mend_end slack]}]] ps at FF"
      lassign [[$mend_iterm getInst] getLocation] mend_x mend_y
      insert_buffer -buffer_cell $mend_cell -load_pins [get_pins [get_full_name $mend_pin]] \
        -location [list [expr {$mend_x / double($mend_dbu)}] [expr {$mend_y / double($mend_dbu)}]] \
        -buffer_name hold_mend_$mend_count -net_name hold_mend_net_$mend_count
      incr mend_count
    }
  }
  set mend_left [find_timing_paths -path_delay min -corner ff -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max [expr {1e12 * $repair_margin}]]
  utl::info FLW 313 "hold mend: $mend_count hold buffers, [llength $mend_left] endpoints still below\
    [format %.1f [expr {1e12 * $repair_margin}]] ps at FF"
  set_dont_use $hold_cells
  # Only the new and resized cells that overlap or sit off their sites are legalized. Every other cell
  # keeps its place, so that its nets keep their wires.
  # CLOCK NETWORK
  # The legalizer also moves placed cells aside to make room, clock-tree cells among them: in a build of
  # this margin the second round moved the delay pads clk_pad_202 and clk_pad_208 by under 1 um, so the
  # round's route rerouted the lane-group clock net that drives them, which gained 2.87 fF and took 2.7 to
  # 3.3 ps of hold at FF from the lane shifts into g_lane[8] (make hold-loss), below the round's guard. So
  # every placed instance on a clock net (tree cells, clock gates and clocked sinks) is fixed while the
  # round legalizes and set back afterwards, and no clock net loses its wires in an ECO round.
  set clock_fixed {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst getPlacementStatus] eq "PLACED"} {
        dict set clock_fixed [$inst getName] $inst
      }
    }
  }
  dict for {name inst} $clock_fixed {
    $inst setPlacementStatus FIRM
  }
  utl::info FLW 315 "[dict size $clock_fixed] instances on clock nets held in place while the round legalizes"
  detailed_placement -incremental
  dict for {name inst} $clock_fixed {
    $inst setPlacementStatus PLACED
  }

  # The incremental legalizer can move a new buffer into a row of the other orientation without flipping
  # it, which puts its VDD pin on the VSS rail (hold15883 in a trial on the fourth pass's database).
  # Every such cell is flipped to its row.
  set row_orients {}
  foreach row [$block getRows] {
    dict set row_orients [[$row getBBox] yMin] [$row getOrient]
  }
  set flips {R0 MX MX R0 MY R180 R180 MY}
  set flipped 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [$inst isFixed]} continue
    set row_orient [dict get $row_orients [lindex [$inst getLocation] 1]]
    set orient [$inst getOrient]
    if {($row_orient eq "R0") == ($orient in {R0 MY})} continue
    set location [$inst getLocation]
    $inst setOrient [dict get $flips $orient]
    $inst setLocation {*}$location
    incr flipped
  }
  utl::info FLW 86 "$flipped cells flipped to the orientation of their rows"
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
  set file [open $stage_dir/touched.txt w]
  dict for {name net} $touched {
    odb::dbWire_destroy [$net getWire]
    puts $file $name
  }
  close $file
  utl::info FLW 80 "[dict size $touched] nets touched by the round"

  # The new and rerouted nets get guides here. The detailed router runs in a session of its own
  # (flow/eco_route.tcl): started in this one, after the repair, it crashed with a segmentation fault.
  global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
} else {
  utl::info FLW 82 "the routed design meets its limits, so the ECO changes nothing"
}

write_stage

# REPORT
# The figures after the round are estimates until the final stage extracts the new wires. The wires of
# the touched nets are routed by the next stage.
set file [open $stage_dir/report.txt w]
puts $file "ECO\n"
puts $file "routed design: setup [format %.1f [expr {1e12 * $setup_before}]] ps at SS,\
  hold [format %.1f [expr {1e12 * $hold_before}]] ps at FF, $electrical_before electrical violations"
puts $file [expr {$work ? "round run, [dict size $touched] nets touched and left for the ECO route" : "no round needed"}]
close $file
