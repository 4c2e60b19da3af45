# CORNERS
# The library list in flow/common.tcl names the SS files. From the tree on, hold is repaired at FF, so each
# file is read into the ss corner and its FF twin into ff. The SRAM views have one corner and serve both.
define_corners ss ff
rename read_liberty read_liberty_file
proc read_liberty {file} {
  read_liberty_file -corner ss $file
  read_liberty_file -corner ff [string map {_SS_ _FF_} $file]
}

source flow/common.tcl
set_thread_count 8

# Scan stitching runs between detailed placement and the tree when the flow has it.
set previous [expr {[info exists ::env(CTS_FROM)] ? $::env(CTS_FROM) : "scan_stitch"}]
load_stage $previous
set_layer_parasitics
set_dont_use $dont_use_cells

# Tree wires are estimated on M5, whose 19 ohm/um is well below the platform's clock default of 51.
set_wire_rc -clock -layer M5

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set cells_before [llength [$block getInsts]]
set macro_count 0

# TREE HELPERS
# A clock buffer placed at x, y (um), fed from a net, that takes over the given loads.
proc add_buffer {master name x y input loads} {
  global db block dbu
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  return $inst
}

proc pin_x {iterm} {
  set box [$iterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0}]
}

proc pin_y {iterm} {
  set box [$iterm getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc centroid {iterms} {
  global dbu
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set x [expr {$x + [pin_x $iterm]}]
    set y [expr {$y + [pin_y $iterm]}]
  }
  set count [llength $iterms]
  return [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]]
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc clock_input {inst} {
  return [$inst findITerm [expr {[is_gate $inst] ? "CLK" : "A"}]]
}

proc sram_gate {inst} {
  foreach iterm [loads_of [[$inst findITerm GCLK] getNet]] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

proc sram_of {gate} {
  set net [[$gate findITerm GCLK] getNet]
  while 1 {
    foreach iterm [loads_of $net] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        return $iterm
      }
    }
    set net [[[[lindex [loads_of $net] 0] getInst] findITerm Y] getNet]
  }
}

# Splits registers at the median of the longer side until each group holds at most size of them.
proc bisect {iterms size} {
  if {[llength $iterms] <= $size} {
    return [list $iterms]
  }
  set xs [lmap iterm $iterms {pin_x $iterm}]
  set ys [lmap iterm $iterms {pin_y $iterm}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? "pin_x" : "pin_y"}]
  set sorted [lsort -command [list compare_on $axis] $iterms]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $size] [bisect [lrange $sorted $half end] $size]]
}

proc compare_on {axis a b} {
  return [expr {[$axis $a] < [$axis $b] ? -1 : [$axis $a] > [$axis $b]}]
}

# GATE CLONING
# A gate whose registers spread over more than 80 um is cloned, one gate for each group of at most 32
# registers, so that every gate sits low in the tree beside its registers. A single gate for the
# pass-through's first stage sat near the root, and its enable, which comes from pt_in_valid with a 450 ps
# input budget, missed setup there by 130 ps.
set clone_count 0
set lane_of {}
set shift_gates {}
set gates [lmap inst [$block getInsts] {expr {[is_gate $inst] && ![sram_gate $inst] ? $inst : [continue]}}]
foreach inst $gates {
  if {[regexp {^u_correlator\.g_lane\\?\[(\d+)\\?\]\.u_lane\.} [$inst getName] -> lane]} {
    dict set lane_of [$inst getName] $lane
  }
  if {[string match *.u_shift_gate.* [$inst getName]]} {
    dict set shift_gates [$inst getName] 1
  }
  set loads [loads_of [[$inst findITerm GCLK] getNet]]
  set xs [lmap iterm $loads {pin_x $iterm}]
  set ys [lmap iterm $loads {pin_y $iterm}]
  set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  if {$span <= 80 * $dbu} continue
  foreach sinks [lrange [bisect $loads 32] 1 end] {
    set name clk_clone_[incr clone_count]
    set clone [odb::dbInst_create $block [$inst getMaster] $name]
    $clone setPlacementStatus PLACED
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$clone findITerm GCLK] connect $output
    if {[dict exists $lane_of [$inst getName]]} {
      dict set lane_of $name [dict get $lane_of [$inst getName]]
    }
    if {[dict exists $shift_gates [$inst getName]]} {
      dict set shift_gates $name 1
    }
    foreach load $sinks {
      $load disconnect
      $load connect $output
    }
  }
}
utl::info FLW 63 "$clone_count clock gate clones added"

# GATE PLACEMENT
# Each clock gate moves to the middle of the pins that it clocks, so that its branch starts among its
# registers. Legalization after the tree puts it back in a row.
foreach inst [$block getInsts] {
  if {![is_gate $inst]} continue
  lassign [centroid [loads_of [[$inst findITerm GCLK] getNet]]] x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [expr {round($x * $dbu - $width / 2)}] [expr {round($y * $dbu - $height / 2)}]
}

# TILES
# The core is cut into 8 by 4 tiles of about 40 um. Taps in each tile drive its clock gates and the
# buffers of its ungated registers.
set columns 8
set rows 4
set tile_width [expr {double([$core dx]) / $columns}]
set tile_height [expr {double([$core dy]) / $rows}]

proc tile_of {iterm} {
  global core tile_width tile_height columns rows
  set column [expr {min($columns - 1, int(([pin_x $iterm] - [$core xMin]) / $tile_width))}]
  set row [expr {min($rows - 1, int(([pin_y $iterm] - [$core yMin]) / $tile_height))}]
  return [list $column $row]
}

# CLOCK SINKS
set clock_net [[$block findBTerm clk] getNet]
set lanes_per_group 8
set lane_sinks {}
set free_sinks {}
set gate_sinks {}
set sram_gates {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[is_gate $inst]} {
    if {[sram_gate $inst]} {
      lappend sram_gates $inst
    } elseif {[dict exists $lane_of [$inst getName]]} {
      dict lappend lane_sinks [expr {[dict get $lane_of [$inst getName]] / $lanes_per_group}] $iterm
    } else {
      dict lappend gate_sinks [tile_of $iterm] $iterm
    }
  } elseif {[regexp {^(SDF|DFF|DLL)} $master]} {
    dict lappend free_sinks [tile_of $iterm] $iterm
  } else {
    utl::error FLW 60 "clk drives [$inst getName] ($master), which is neither a register nor a clock gate"
  }
}

set gated_nets {}
foreach inst [$block getInsts] {
  if {[is_gate $inst] && ![sram_gate $inst]} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}

# TAPS AND FREE REGISTER BUFFERS
# Ungated registers go in groups of at most 32 behind one buffer each, so that their branches have the
# depth of a small gated branch. A tap drives at most 12 branches, which keeps the taps of the correlator,
# where most gates sit, as fast as the others.
set free_nets {}
set taps {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set tile [list $column $row]
    set quadrant [expr {($column >= $columns / 2) + 2 * ($row >= $rows / 2)}]
    set loads {}
    if {[dict exists $gate_sinks $tile]} {
      set loads [dict get $gate_sinks $tile]
    }
    if {[dict exists $free_sinks $tile]} {
      set group 0
      foreach sinks [bisect [dict get $free_sinks $tile] 32] {
        set name clk_free_${column}_${row}_$group
        set free [add_buffer BUFx4_ASAP7_75t_L $name {*}[centroid $sinks] $clock_net $sinks]
        lappend free_nets $name
        lappend loads [$free findITerm A]
        incr group
      }
    }
    set group 0
    foreach branches [bisect $loads 12] {
      if {![llength $branches]} continue
      set name clk_tap_${column}_${row}_$group
      set tap [add_buffer BUFx12_ASAP7_75t_L $name {*}[centroid $branches] $clock_net $branches]
      dict lappend taps $quadrant [$tap findITerm A]
      incr group
    }
  }
}

# TRUNK
# Quadrant buffers feed their taps from the middle of each quadrant. The pin sits on the north edge above
# the correlator, so the root drives a repeated spine down to the center of the core.
set quadrant_loads {}
dict for {quadrant loads} $taps {
  set buffer [add_buffer BUFx24_ASAP7_75t_L clk_quadrant_$quadrant {*}[centroid $loads] $clock_net $loads]
  lappend quadrant_loads [$buffer findITerm A]
}

# SRAM BRANCH
# The SRAM gates hang together on a buffer at quadrant level, so that their clock pins come well ahead of
# the registers, and each gate drives its 25 fF clock pin through a buffer of its own, since an ICGx1
# alone gives it a slew of over 100 ps.
set sram_loads {}
foreach gate $sram_gates {
  lappend sram_loads [$gate findITerm CLK]
  set pin [sram_of $gate]
  add_buffer BUFx8_ASAP7_75t_L clk_macro_[incr macro_count] {*}[centroid [list $pin]] [$pin getNet] [list $pin]
}
set sram_buffer [add_buffer BUFx16f_ASAP7_75t_L clk_sram {*}[centroid $sram_loads] $clock_net $sram_loads]
lappend quadrant_loads [$sram_buffer findITerm A]

# LANE TRUNK
# The four gates of every correlator lane hang on a buffer for their group of eight lanes in the folded
# order, and the group buffers on one lane trunk. Neighbouring lanes shift into each other, so their clock
# paths must part as low as possible. With a lane gate on a quadrant buffer and a pad stack of its own,
# 5% OCV on the unshared 240 ps gave about 21 ps of check skew at FF. Lanes 15 and 16, and 31 and 0, sit
# on either side of the quadrant line, and with this trunk they part just above their group buffers
# instead of at clk_center. The trunk hangs on clk_center beside the quadrant buffers. Any delay that
# every lane needs is put on the trunk once, later.
set group_loads {}
dict for {group loads} $lane_sinks {
  set buffer [add_buffer BUFx16f_ASAP7_75t_L clk_lane_group_$group {*}[centroid $loads] $clock_net $loads]
  lappend group_loads [$buffer findITerm A]
}
if {[dict size $lane_sinks] != 32 / $lanes_per_group} {
  utl::error FLW 67 "lane gates fall into [dict size $lane_sinks] groups, not [expr {32 / $lanes_per_group}]"
}
set lane_trunk [add_buffer BUFx24_ASAP7_75t_L clk_lanes {*}[centroid $group_loads] $clock_net $group_loads]

set center_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set center_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set center [add_buffer BUFx24_ASAP7_75t_L clk_center $center_x $center_y $clock_net \
  [concat $quadrant_loads [list [$lane_trunk findITerm A]]]]

set pin_x [expr {[[[$block findBTerm clk] getBBox] xCenter] / double($dbu)}]
set pin_y [expr {[$core yMax] / double($dbu) - 1.0}]
set spine [add_buffer BUFx16f_ASAP7_75t_L clk_spine [expr {($pin_x + $center_x) / 2}] [expr {($pin_y + $center_y) / 2}] \
  $clock_net [list [$center findITerm A]]]
add_buffer BUFx16f_ASAP7_75t_L clk_root $pin_x $pin_y $clock_net [list [$spine findITerm A]]

# TRUNK RULE
# The nets from the root down to the quadrant buffers are routed at double spacing. At double width as
# well, the detailed router left 24 markers on these nets where the wide wire lands on a buffer or port
# pin, and cleared none of them in eight passes. The rule is set before any measurement, since the
# estimate of the long legs to the quadrants depends on it.
create_ndr -name clock_trunk -spacing *2
foreach name {clk clk_root clk_spine clk_center clk_lanes} {
  assign_ndr -ndr clock_trunk -net $name
}

# LEAF TREES
# The tree builder works only below the free-register buffers and the clock gates, and builds cfg_clk whole.
# The SRAM gates are left out, so their clock pins stay off the builder.
estimate_parasitics -placement
clock_tree_synthesis \
  -clk_nets [join [concat $free_nets $gated_nets cfg_clk]] \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 30 \
  -sink_clustering_max_diameter 50 \
  -dont_use_dummy_load \
  -apply_ndr none

set ::clock_tree_built 1
read_constraints
detailed_placement
estimate_parasitics -placement

# CLOCK MEASUREMENT
proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Rising clk arrival at a pin in ps at one corner, midway between early and late. Timing is brought up to
# date first, since the tree changes between calls.
proc arrival {iterm corner} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[sta_pin $iterm] vertices] 0] rise 1]
  return [expr {1e12 * [dict get $times clk $corner]}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# {pin {corner ps}} for every register clocked by clk.
proc register_arrivals {} {
  set found {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    dict for {corner seconds} $corners {
      dict set found $pin $corner [expr {1e12 * $seconds}]
    }
  }
  return $found
}

# The branch of each register: the clock gate or free-register buffer above it.
proc is_branch {inst} {
  return [expr {[is_gate $inst] || [regexp {^clk_free_.*_\d+$} [$inst getName]]}]
}

set branch_of {}
dict for {pin corners} [register_arrivals] {
  set inst [driver_of [[sta::sta_to_db_pin $pin] getNet]]
  while {![is_branch $inst]} {
    set inst [driver_of [[$inst findITerm A] getNet]]
  }
  dict set branch_of $pin $inst
}

proc branch_arrivals {corner} {
  global branch_of
  set times {}
  dict for {pin corners} [register_arrivals] {
    dict lappend times [dict get $branch_of $pin] [dict get $corners $corner]
  }
  return [dict map {inst values} $times {mean $values}]
}

# LATE BRANCHES
# A branch whose registers come later than the median climbs the trunk, one buffer level at a time, while
# that brings it closer. Gates with over a hundred registers reach their quadrant buffer this way. That
# spares most of the padding below.
proc driver_delay {net corner} {
  set driver [driver_of $net]
  return [expr {[arrival [$driver findITerm Y] $corner] - [arrival [$driver findITerm A] $corner]}]
}

set times [branch_arrivals ss]
set sorted [lsort -real [dict values $times]]
set median [lindex $sorted [expr {[llength $sorted] / 2}]]
set raised 0
dict for {inst time} $times {
  if {[dict exists $lane_of [$inst getName]]} continue
  set excess [expr {$time - $median}]
  set input [clock_input $inst]
  while {[[driver_of [$input getNet]] getName] ni {clk_center clk_spine clk_root}} {
    set net [$input getNet]
    set gain [driver_delay $net ss]
    if {$excess < $gain / 2} break
    $input disconnect
    $input connect [[[driver_of $net] findITerm A] getNet]
    set excess [expr {$excess - $gain}]
    incr raised
  }
}
estimate_parasitics -placement

# BALANCE
# Every branch but the lane shift gates (LANE DELAY below) is padded with small buffers ahead of it until
# its registers come within half a pad (BUFx2, about 17 ps at SS) of the target. The target stays fixed,
# so a pad that overshoots does not raise it.
set pad_delay 17.0
set pad_count 0
proc add_pad {iterm} {
  global pad_count
  add_buffer BUFx2_ASAP7_75t_L clk_pad_$pad_count {*}[centroid [list $iterm]] [$iterm getNet] [list $iterm]
  incr pad_count
}

# Takes out the pad just ahead of a pin, if there is one.
proc remove_pad {iterm} {
  set pad [driver_of [$iterm getNet]]
  if {![string match clk_pad_* [$pad getName]]} {
    return 0
  }
  set output [$iterm getNet]
  $iterm disconnect
  $iterm connect [[$pad findITerm A] getNet]
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output
  return 1
}

proc balance {target} {
  global pad_delay shift_gates
  for {set round 0} {$round < 12} {incr round} {
    set added 0
    dict for {inst time} [branch_arrivals ss] {
      if {[dict exists $shift_gates [$inst getName]]} continue
      if {$target - $time < $pad_delay / 2} continue
      add_pad [clock_input $inst]
      incr added
    }
    utl::info FLW 62 "[format %.1f $target] ps target, $added pads added"
    if {$added == 0} break
    estimate_parasitics -placement
  }
}

set times [branch_arrivals ss]
set target [tcl::mathfunc::max {*}[dict values $times]]
set latest [lindex [lsort -real -stride 2 -index 1 $times] end-1]
utl::info FLW 68 "[format %.1f $target] ps target at SS, set by [$latest getName]"

# LANE DELAY
# The 32 lane shift gates (with their clones) take no pad of their own, since a lane shifts into the next
# one and a pad on one of two neighbours parts them by a whole pad: in a tree with a pad on every shift
# gate that came early by half a pad, lanes 5 to 6 and 29 to 30 were 30 ps apart at SS and needed 256 hold
# buffers. The delay that all of them need is taken on the lane trunk, one stage at a time, until the
# latest shift gate is within half a pad of the target. A stage that makes it late by more than that is
# taken out again. The other lane gates are padded after this, each to the target.
proc lane_need {target} {
  global shift_gates
  set need {}
  dict for {inst time} [branch_arrivals ss] {
    if {[dict exists $shift_gates [$inst getName]]} {
      lappend need [expr {$target - $time}]
    }
  }
  if {[llength $need] < 32} {
    utl::error FLW 135 "[llength $need] lane shift branches found, not 32 or more"
  }
  return [tcl::mathfunc::min {*}$need]
}

set lane_input [$lane_trunk findITerm A]
set lane_stages {}
while {[set need [lane_need $target]] >= $pad_delay / 2} {
  set stage [add_buffer BUFx4_ASAP7_75t_L clk_lanes_delay_[llength $lane_stages] {*}[centroid [list $lane_input]] \
    [$lane_input getNet] [list $lane_input]]
  estimate_parasitics -placement
  if {[lane_need $target] < -$pad_delay / 2} {
    set output [$lane_input getNet]
    $lane_input disconnect
    $lane_input connect [[$stage findITerm A] getNet]
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $output
    estimate_parasitics -placement
    break
  }
  lappend lane_stages $stage
  set lane_input [$stage findITerm A]
}
utl::info FLW 64 "[llength $lane_stages] delay stages on the lane trunk, latest lane [format %.1f [lane_need $target]] ps before the target"

balance $target

# A branch later than the target by over half a pad loses a pad of its own, and one earlier by half a
# pad takes one. Legalization moves the tree a little, so the branches are settled again after it, and
# legalized after each round, so that every pad is timed where it will stay. A branch moves one way only:
# a placed pad can take more than a pad step, and a branch that could both gain and lose one would swap
# it every round (in a tree settled both ways, 41 branches did so until the round limit).
proc settle {target} {
  global pad_delay shift_gates
  set moved {}
  for {set round 0} {$round < 12} {incr round} {
    set pads {}
    set removals {}
    dict for {inst time} [branch_arrivals ss] {
      if {[dict exists $shift_gates [$inst getName]]} continue
      set input [clock_input $inst]
      set late [expr {$time - $target}]
      set way [expr {[dict exists $moved $inst] ? [dict get $moved $inst] : ""}]
      if {$late > $pad_delay / 2 && $way ne "up"
          && [string match clk_pad_* [[driver_of [$input getNet]] getName]]} {
        lappend removals $input
        dict set moved $inst down
      } elseif {-$late >= $pad_delay / 2 && $way ne "down"} {
        lappend pads $input
        dict set moved $inst up
      }
    }
    foreach input $pads {
      add_pad $input
    }
    foreach input $removals {
      remove_pad $input
    }
    utl::info FLW 66 "[format %.1f $target] ps target, [llength $pads] pads added, [llength $removals] removed"
    if {[llength $pads] + [llength $removals] == 0} break
    detailed_placement
    estimate_parasitics -placement
  }
}


# SRAM LEAD
# An SRAM clock pin must lead the registers that drive its inputs by about 70 ps at FF, to cover its 55 ps
# input hold without buffers. The SRAM branch leads by more, and each gate is padded back to the lead, a
# pad at a time and with legalization in between, since pads stacked on one spot read faster than they
# are once placed. A placed BUFx2 pad takes about 13 ps at FF. The band around the lead is one pad wide
# above it and half a pad below, so that a gate settles instead of gaining and losing the same pad.
set sram_lead 70.0
set sram_pad_delay 13.0
set launch_pins {}
foreach gate $sram_gates {
  set inputs {}
  foreach iterm [[[sram_of $gate] getInst] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
      lappend inputs [sta_pin $iterm]
    }
  }
  set pins {}
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend pins $iterm
    }
  }
  dict set launch_pins $gate $pins
}

proc sram_lead {gate corner} {
  global launch_pins
  set launch [mean [lmap iterm [dict get $launch_pins $gate] {arrival $iterm $corner}]]
  return [expr {$launch - [arrival [sram_of $gate] $corner]}]
}


proc lead_srams {} {
  global sram_gates sram_lead sram_pad_delay
  for {set round 0} {$round < 8} {incr round} {
    set changed 0
    foreach gate $sram_gates {
      set input [$gate findITerm CLK]
      set lead [sram_lead $gate ff]
      if {$lead > $sram_lead + $sram_pad_delay} {
        add_pad $input
        incr changed
      } elseif {$lead < $sram_lead - $sram_pad_delay / 2} {
        if {![remove_pad $input]} {
          set driver [driver_of [$input getNet]]
          if {[$driver getName] in {clk_center clk_spine clk_root}} continue
          $input disconnect
          $input connect [[$driver findITerm A] getNet]
        }
        incr changed
      }
    }
    if {$changed == 0} break
    detailed_placement
    estimate_parasitics -placement
  }
}

lead_srams

# TRIM
detailed_placement
estimate_parasitics -placement
settle $target
detailed_placement
estimate_parasitics -placement
lead_srams
foreach gate $sram_gates {
  utl::info FLW 61 "[[[sram_of $gate] getInst] getName] leads by [format %.1f [sram_lead $gate ff]] ps at FF"
}

# LEGALIZATION
detailed_placement
estimate_parasitics -placement

# LANE SHIFTS
# Hold at FF from each lane to the next in the folded order, before any hold buffer, with the two boundary
# pairs of the lane groups that sit across the quadrant line in full.
set file [open $stage_dir/lane_shifts.txt w]
puts $file "from  to  hold_slack_ff_ps"
set timed_pairs 0
for {set lane 0} {$lane < 32} {incr lane} {
  set next [expr {($lane + 1) % 32}]
  set from [get_cells "u_correlator.g_lane?$lane?.u_lane.*"]
  set to [get_cells "u_correlator.g_lane?$next?.u_lane.*"]
  set paths [find_timing_paths -path_delay min -corner ff -from $from -to $to]
  if {[llength $paths]} {
    puts $file [format "%4d  %2d  %7.1f" $lane $next [expr {1e12 * [[lindex $paths 0] slack]}]]
    incr timed_pairs
  } else {
    puts $file [format "%4d  %2d  no path" $lane $next]
  }
}
close $file
if {$timed_pairs == 0} {
  utl::error FLW 69 "no timed path between neighbouring lanes"
}
utl::redirectFileAppendBegin $stage_dir/lane_shifts.txt
foreach {lane next} {15 16 31 0} {
  report_checks -path_delay min -corner ff -format full -digits 2 \
    -from [get_cells "u_correlator.g_lane?$lane?.u_lane.*"] -to [get_cells "u_correlator.g_lane?$next?.u_lane.*"]
}
utl::redirectFileEnd

# REPAIR
# Setup is repaired at SS, then hold at FF with 5 ps of margin for routing. The tree is held in place
# while the repair cells are legalized around it. Hold repair may use the HB delay cells, which the
# block's list of cells to avoid bars everywhere else, since one of them replaces several BUFx2. The
# repair takes the one with the most delay per area, HB4xp67 (about 31 ps at FF), which shortens the
# chains of the cfg_clk paths, whose hold uncertainty of 120 ps each needs several cells.
set tree {}
foreach inst [$block getInsts] {
  if {[is_gate $inst] || [regexp {^clk(buf)?_} [$inst getName]]} {
    lappend tree $inst
  }
}

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100
set cells_setup [llength [$block getInsts]]
set hold_cells [get_lib_cells */HB?xp67_ASAP7_75t_L]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 5 -repair_tns 100
set_dont_use $hold_cells
set hold_buffers [expr {[llength [$block getInsts]] - $cells_setup}]

foreach inst $tree {
  $inst setPlacementStatus FIRM
}
detailed_placement
foreach inst $tree {
  $inst setPlacementStatus PLACED
}
source flow/mirror_cells.tcl
mirror_cells
check_placement -verbose
check_supplies

estimate_parasitics -placement
write_stage
report_stage "Clock tree"

# CLOCK FIGURES
proc port_register_pins {} {
  set inputs [lmap port [all_inputs -no_clocks] {
    if {[get_name $port] in {rst_n cfg_rst_n scan_en scan_mode}} continue
    set port
  }]
  set pins {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set clock [[$iterm getInst] findITerm CLK]
    if {$clock ne "NULL" && ![is_gate [$iterm getInst]]} {
      dict set pins $clock 1
    }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL"} {
      dict set pins $iterm 1
    }
  }
  return [dict keys $pins]
}

set arrivals [register_arrivals]
set ports [lmap iterm [port_register_pins] {sta_pin $iterm}]
set file [open $stage_dir/report.txt a]
puts $file "\nCLOCK TREE"
set tree_counts {}
foreach inst [$block getInsts] {
  if {[regexp {^(clk_pad|clk_lanes_delay)_} [$inst getName] -> kind]} {
    dict incr tree_counts $kind
  }
}
set tree_count [lmap kind {clk_pad clk_lanes_delay} {
  expr {[dict exists $tree_counts $kind] ? [dict get $tree_counts $kind] : 0}
}]
puts $file "[expr {[llength [$block getInsts]] - $cells_before}] cells added, $raised branch moves up the trunk,\
  [lindex $tree_count 0] pads, [lindex $tree_count 1] lane trunk stages,\
  $hold_buffers hold buffers"
puts $file "\ncorner  mean_ps  min_ps  max_ps  skew_ps  port_registers  port_offset_ps"
foreach corner {ss ff} {
  set times [lmap {pin corners} $arrivals {dict get $corners $corner}]
  set average [mean $times]
  set offset 0.0
  foreach pin $ports {
    if {[dict exists $arrivals $pin]} {
      set offset [expr {max($offset, abs([dict get $arrivals $pin $corner] - $average))}]
    }
  }
  puts $file [format "%-6s  %7.1f  %6.1f  %6.1f  %7.1f  %14d  %14.1f" $corner $average \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] [llength $ports] $offset]
}
puts $file "\nsram  lead_ss_ps  lead_ff_ps"
foreach gate $sram_gates {
  puts $file [format "%-40s  %6.1f  %6.1f" [[[sram_of $gate] getInst] getName] [sram_lead $gate ss] [sram_lead $gate ff]]
}
puts $file "\nHOLD (FF, 0.77 V, 0 C)"
close $file
utl::redirectFileAppendBegin $stage_dir/report.txt
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd
