# CORNERS
# As in flow/eco.tcl, each SS library is read with its FF twin.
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
set db [ord::get_db]

# BASE
# The frozen design's final database. Timing comes in only once the netlist is patched (see PARASITICS).
read_db $build_dir/final/$design_top.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $dont_use_cells

# BASE SNAPSHOT
# Pins of every signal net, and master, place and orientation of every cell other than fill. The touched nets
# and the check that no base cell moved are taken against it.
set base_pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set base_pins [$net getName] [net_signature $net]
  }
}
set base_cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    dict set base_cells [$inst getName] [cell_state $inst]
  }
}

# REGISTERS
set done_flop [find_register u_regs.done_flop]
set irq_flop [find_register irq_flop]
set read_flop [find_register {acc_rdata\[1\]_flop}]
set request [register_output acc_req_flop]
set write_enable [register_output acc_we_flop]
set write_data [register_output {acc_wdata\[1\]_flop}]
set address {}
for {set bit 0} {$bit < 12} {incr bit} {
  lappend address [register_output "acc_addr\\\[$bit\\\]_flop"]
}
set events [lmap name {overrun_event_flop early_strobe_event_flop window_strobe_event_flop} {register_output $name}]

# CLOCK
# The new flops take the free-running leaf of the done flag's register, as irq and the sticky bits do.
# PATCH_CLOCK_REGISTER names another register whose leaf is taken instead.
set clock_register $done_flop
if {[info exists ::env(PATCH_CLOCK_REGISTER)] && $::env(PATCH_CLOCK_REGISTER) ne ""} {
  set clock_register [find_register $::env(PATCH_CLOCK_REGISTER)]
}
set clock_net [[$clock_register findITerm CLK] getNet]
set clock_driver [net_driver $clock_net]
if {$clock_driver eq "NULL"} {
  utl::error FLW 201 "clock net [$clock_net getName] of [$clock_register getName] has no driver"
}
set clock_driver_text "[$clock_driver getName] ([[$clock_driver getMaster] getName])"
set gate [clock_gate_above $clock_net]
if {$gate ne ""} {
  utl::error FLW 202 "clock net [$clock_net getName] of [$clock_register getName] is gated by $gate, and a flop\
    behind a clock gate misses rst_n and the events while the gate is shut"
}
utl::info FLW 203 "new flops on [$clock_net getName], driven by $clock_driver_text, free-running from port\
  [clock_port $clock_net]"

# SCAN ENABLE
set scan_enable [[$clock_register findITerm SE] getNet]
if {[buffer_source $scan_enable] ne [[$block findBTerm scan_en] getNet]} {
  utl::error FLW 204 "scan enable [$scan_enable getName] of [$clock_register getName] does not come from scan_en"
}

# INCREMENTAL ROUTE START
# Layers as in flow/route_global.tcl. The router records every net that changes from here on.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.25
global_route -start_incremental

# RESET
# The new gates take the reset of the register block as the done flag and the read data register use it,
# high out of reset, with an inverter where the base net is high-active.
set new_cells {}
lassign [reset_enable $done_flop eco1_regs_reset_n] regs_reset regs_enable
lassign [reset_enable $read_flop eco1_read_reset_n] read_reset read_enable

# NEW REGISTERS
# SDFH holds the inverse of D and drives QN, so each flop's QN net carries the register's own value, as in
# every base flop, and the next state is built inverted.
set error [odb::dbNet_create $block u_regs.irq_error]
set error_enable [odb::dbNet_create $block u_regs.irq_error_enable]
set error_flop [add_flop u_regs.irq_error_flop $error]
set enable_flop [add_flop u_regs.irq_error_enable_flop $error_enable]

# ADDRESS DECODE
# access is a request to IRQ_STATUS (0x004) or IRQ_ENABLE (0x005), told apart by address bit 0.
set address_high [add_cell eco1_address_high OR5x1 [list A [lindex $address 11] B [lindex $address 10] \
  C [lindex $address 9] D [lindex $address 8] E [lindex $address 7]]]
set address_low [add_cell eco1_address_low OR5x1 [list A [lindex $address 6] B [lindex $address 5] \
  C [lindex $address 4] D [lindex $address 3] E [lindex $address 1]]]
set address_clear [add_cell eco1_address_clear NOR2x1 [list A $address_high B $address_low]]
set access [add_cell eco1_access AND3x1 [list A $request B [lindex $address 2] C $address_clear]]
set address_0_n [add_cell eco1_address_0_n INVx1 [list A [lindex $address 0]]]
set write [add_cell eco1_write AND2x2 [list A $access B $write_enable]]

# IRQ_STATUS.ERROR
set clear_n [add_cell eco1_error_clear_n NAND3x1 [list A $write B $address_0_n C $write_data]]
set keep [add_cell eco1_error_keep AND2x2 [list A $error B $clear_n]]
set event [add_cell eco1_error_event OR3x1 [list A [lindex $events 0] B [lindex $events 1] C [lindex $events 2]]]
add_cell eco1_error_next OAI21x1 [list A1 $keep A2 $event B $regs_enable] [list [$error_flop findITerm D]]

# IRQ_ENABLE.ERROR
set load_n [add_cell eco1_enable_load_n NAND2x1 [list A $write B [lindex $address 0]]]
set load [add_cell eco1_enable_load INVx1 [list A $load_n]]
set enable_value [add_cell eco1_enable_value AO22x1 [list A1 $load A2 $write_data B1 $load_n B2 $error_enable]]
add_cell eco1_enable_next NAND2x1 [list A $regs_enable B $enable_value] [list [$enable_flop findITerm D]]

# IRQ
# The base next state of irq (inverted at D) is kept, and the error term is ANDed in inverted.
set irq_error_n [add_cell eco1_irq_error_n NAND3x1 [list A $regs_enable B $error C $error_enable]]
set irq_base [[$irq_flop findITerm D] getNet]
[$irq_flop findITerm D] disconnect
add_cell eco1_irq_next AND2x2 [list A $irq_base B $irq_error_n] [list [$irq_flop findITerm D]]

# READ DATA BIT 1
# A read of 0x004 or 0x005 is an immediate access, and the base read data bit 1 is 0 for both.
set write_enable_n [add_cell eco1_write_enable_n INVx1 [list A $write_enable]]
set read_value [add_cell eco1_read_value AO22x1 [list A1 [lindex $address 0] A2 $error_enable B1 $address_0_n \
  B2 $error]]
set read [add_cell eco1_read AND3x1 [list A $access B $write_enable_n C $read_value]]
set read_n [add_cell eco1_read_n NAND2x1 [list A $read_enable B $read]]
set read_base [[$read_flop findITerm D] getNet]
[$read_flop findITerm D] disconnect
add_cell eco1_read_next AND2x2 [list A $read_base B $read_n] [list [$read_flop findITerm D]]
global_connect

# PLACEMENT
# The flops go beside the register that gives them their clock, and each gate goes to the mean place of the
# base cells that it connects to. Each takes free sites near there, and the fill under it is removed.
set search_radius [expr {20 * $dbu}]
set anchors [list [cell_center $clock_register] [cell_center $irq_flop] [cell_center $read_flop]]
foreach cell $new_cells {
  lappend anchors [cell_target $cell $clock_register]
}
build_occupancy $anchors [expr {2 * $search_radius}]
set removed_fill {}
foreach cell $new_cells {
  place_on_free_sites $cell [cell_target $cell $clock_register] $search_radius
}
set patch_cells $new_cells

# SCAN
# Each new flop goes into the nearest chain among the shortest, between two neighbouring flops of its own
# clock, so that the chains stay within one flop of each other. PATCH_SCAN_CHAINS gives the chains by hand.
set chains [trace_chains]
set chain_count [llength $chains]
set forced_chains {}
if {[info exists ::env(PATCH_SCAN_CHAINS)]} {
  set forced_chains $::env(PATCH_SCAN_CHAINS)
}
set insertions {}
foreach flop [list $error_flop $enable_flop] {
  set lengths [lmap chain $chains {llength $chain}]
  set shortest [tcl::mathfunc::min {*}$lengths]
  if {[llength $forced_chains]} {
    set candidates [list [lindex $forced_chains [llength $insertions]]]
  } else {
    set candidates {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
      if {[lindex $lengths $chain] == $shortest} {
        lappend candidates $chain
      }
    }
  }
  lassign [nearest_link $flop $candidates] chain position
  set previous [lindex $chains $chain [expr {$position - 1}]]
  set next [lindex $chains $chain $position]
  set link [[$next findITerm SI] getNet]
  [$next findITerm SI] disconnect
  [$flop findITerm SI] connect $link
  [$next findITerm SI] connect [[$flop findITerm QN] getNet]
  lset chains $chain [linsert [lindex $chains $chain] $position $flop]
  lappend insertions [list [$flop getName] $chain [$previous getName] [$next getName]]
  utl::info FLW 205 "[$flop getName] into chain $chain between [$previous getName] and [$next getName]"
}

set chains [trace_chains]
set lengths [lmap chain $chains {llength $chain}]
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
if {$spread > 1} {
  utl::error FLW 206 "the chains are [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops\
    long, more than one apart"
}

# PARASITICS
# Every net is first estimated from placement, which leaves no net marked as changed for the repair's
# incremental estimates, and the frozen design's SPEF then replaces the estimate of every base net. New nets
# and base nets that gained or lost a pin are estimated again. The SPEF is read ahead of the constraints, as
# in flow/eco.tcl, so that the port budgets refer to the register picked on the extracted tree.
set_layer_parasitics
estimate_parasitics -placement
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/final/$design_top.spef
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $base_pins $name] || [dict get $base_pins $name] ne [net_signature $net]} {
    est::estimate_parasitic_net [sta::find_net $name]
  }
}
read_constraints
check_constraints

# NEW PATHS
# Paths that end at a new flop, at a base register whose next state changed or at a flop behind a new flop
# on its chain.
set endpoints {}
foreach flop [list $error_flop $enable_flop] {
  lappend endpoints "[$flop getName]/D" "[$flop getName]/SI"
}
lappend endpoints "[$irq_flop getName]/D" "[$read_flop getName]/D"
foreach insertion $insertions {
  lappend endpoints "[lindex $insertion 3]/SI"
}
set file [open $stage_dir/endpoints.txt w]
puts $file [join $endpoints \n]
close $file

# REPAIR
# Every base cell and net is dont_touch, so repair sizes and buffers only the new cells and nets. Base cells
# with a pin on a new net stay free, because odb refuses to reconnect a pin of a dont_touch cell, and the
# check after legalization stops the stage if repair resized one.
set touch_locks {}
foreach net [$block getNets] {
  if {[dict exists $base_pins [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend touch_locks $net
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $base_cells [$inst getName]] || [$inst isDoNotTouch]} continue
  set on_new_net 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $base_pins [$net getName]]} {
      set on_new_net 1
    }
  }
  if {!$on_new_net} {
    $inst setDoNotTouch 1
    lappend touch_locks $inst
  }
}
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100
foreach object $touch_locks {
  $object setDoNotTouch 0
}

# HOLD
# repair_timing -hold takes the endpoints from the worst and gives up at the first one that it cannot mend,
# which is a dont_touch base endpoint between the signed-off 6.6 ps and the margin here. A delay cell is
# therefore put by hand in front of each new endpoint below the margin at FF. The margin is 12 ps, 4 ps above
# the ECO hold margin of flow/eco.tcl, for the largest loss seen from estimated to extracted wires on a new
# hold path.
set hold_margin 12
set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L}]
unset_dont_use $hold_cells
set hold_count 0
for {set round 0} {$round < 4} {incr round} {
  set short {}
  foreach name $endpoints {
    set path [lindex [find_timing_paths -path_delay min -scenes ff -to [get_pins $name]] 0]
    if {$path ne "" && [get_property $path slack] < $hold_margin} {
      lappend short [list $name [get_property $path slack]]
    }
  }
  if {![llength $short]} break
  foreach entry $short {
    lassign $entry name slack
    set pin [get_pins $name]
    set inst [$block findInst [file dirname $name]]
    lassign [cell_center $inst] x y
    insert_buffer -buffer_cell [expr {$hold_margin - $slack > 15 ? "HB2xp67_ASAP7_75t_L" : "HB1xp67_ASAP7_75t_L"}] \
      -net [get_nets -of_objects $pin] -load_pins $pin -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco1_hold_${hold_count}_cell -net_name eco1_hold_$hold_count
    incr hold_count
  }
}
set_dont_use $hold_cells
if {$round == 4} {
  utl::warn FLW 211 "new endpoints still below $hold_margin ps of hold after four rounds: [lmap entry $short {lindex $entry 0}]"
}

# REPAIR CELLS
set repair_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $base_cells [$inst getName]] && [lsearch -exact $patch_cells $inst] < 0
      && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    lappend repair_cells $inst
  }
}
foreach cell $repair_cells {
  place_on_free_sites $cell [cell_center $cell] $search_radius
}
global_connect

# LEGALIZATION
# Only the new cells may move: every other cell is locked around the legalizer and placed again after it.
set new_cells [concat $patch_cells $repair_cells]
set new_names [dict create]
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_names [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -incremental
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
unset locked

# A moved cell is flipped to the orientation of its row, as in flow/eco.tcl.
set row_orients {}
foreach row [$block getRows] {
  dict set row_orients [[$row getBBox] yMin] [$row getOrient]
}
set flips {R0 MX MX R0 MY R180 R180 MY}
foreach inst $new_cells {
  set row_orient [dict get $row_orients [lindex [$inst getLocation] 1]]
  set orient [$inst getOrient]
  if {($row_orient eq "R0") == ($orient in {R0 MY})} continue
  set location [$inst getLocation]
  $inst setOrient [dict get $flips $orient]
  $inst setLocation {*}$location
}
check_placement -verbose
check_supplies

# BASE CELLS KEPT
set changed {}
dict for {name state} $base_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [cell_state $inst] ne $state} {
    lappend changed $name
  }
}
if {[llength $changed]} {
  utl::error FLW 207 "[llength $changed] base cells were moved, resized or removed: [lrange $changed 0 4]"
}

# TOUCHED NETS
# Every net whose pins changed loses its wires, so that the ECO route routes exactly these over the kept
# wires of all others.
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
set touched [lsort $touched]
set file [open $stage_dir/touched.txt w]
puts $file [join $touched \n]
close $file
utl::info FLW 208 "[llength $touched] nets touched"
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt

write_stage

# SCAN CHAIN REPORT
write_chain_report $build_dir/scan_stitch/scan_chains.txt $stage_dir/scan_chains.txt $chains $insertions

# TIMING
# Each mode is timed on the written database in a session of its own.
set timing {}
foreach {mode sdc} {func constraints/func.sdc shift constraints/shift.sdc} {
  set ::env(SDC_FILE) $sdc
  set ::env(PATCH_MODE) $mode
  file delete $stage_dir/timing_$mode.txt
  if {[catch {exec openroad -exit -no_splash -threads 4 -log $stage_dir/timing_$mode.log eco/patch_timing.tcl \
      >& /dev/null}] || ![file exists $stage_dir/timing_$mode.txt]} {
    utl::error FLW 209 "the $mode timing session failed, see $stage_dir/timing_$mode.log"
  }
  set file [open $stage_dir/timing_$mode.txt]
  append timing [read $file]
  close $file
}
set ::env(SDC_FILE) $sdc_file

# REPORT
set file [open $stage_dir/report.txt w]
puts $file "Patch: IRQ_STATUS.ERROR and IRQ_ENABLE.ERROR\n"
puts $file "runtime [expr {[clock seconds] - $stage_start}] s\n"
puts $file "cells added [llength $new_cells], removed 0, resized 0 (fill aside: [llength $removed_fill] fillers removed)"
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts $file [format "  %-32s %-22s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient]]
}
puts $file "\nclock net [$clock_net getName], driver $clock_driver_text, from port [clock_port $clock_net]"
puts $file "reset nets [$regs_reset getName] (register block) and [$read_reset getName] (read data)"
puts $file "scan enable net [$scan_enable getName]"
puts $file "\nscan insertions"
foreach insertion $insertions {
  lassign $insertion flop chain previous next
  puts $file "  $flop into chain $chain between $previous and $next"
}
puts $file "chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
puts $file "\n[llength $touched] nets touched (touched.txt)"
puts $file "\n$timing"
close $file
