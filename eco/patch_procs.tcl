# NAMES AND NETS
# A register is found by its instance name, with brackets escaped as the database keeps them, or else as the
# one instance whose name ends in it after a module prefix.
proc find_register {name} {
  global block
  foreach candidate [list $name [string map {\[ \\\[ \] \\\]} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  set matches {}
  foreach inst [$block getInsts] {
    if {[string match "*.$name" [$inst getName]]} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    utl::error FLW 220 "[llength $matches] instances match the register $name"
  }
  return [lindex $matches 0]
}

proc register_output {name} {
  set net [[[find_register $name] findITerm QN] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 221 "register $name drives no net"
  }
  return $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc net_signature {net} {
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  return [lsort $pins]
}

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

proc cell_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The net at the head of a chain of buffers, as repair leaves them on scan_en.
proc buffer_source {net} {
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# CLOCK TRACING
# The first clock gate above a clock net through the tree's buffers and inverters, or nothing.
proc clock_gate_above {net} {
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return "[$driver getName] ($master)"
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# The clock port that a clock net traces to through buffers, inverters and clock gates.
proc clock_port {net} {
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      set ports [lmap bterm [$net getBTerms] {$bterm getName}]
      return [expr {[llength $ports] == 1 ? [lindex $ports 0] : ""}]
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# RESET TRACING
# The reset of a register is the first net in its next-state logic whose value follows rst_n in scan mode
# and the reset synchronizer in mission mode, and nothing else. Values come from the cells' Liberty functions.
proc output_function {master pin} {
  global functions
  set key $master/$pin
  if {![info exists functions($key)]} {
    set functions($key) ""
    set lib_pins [get_lib_pins -quiet */$master/$pin]
    if {[llength $lib_pins]} {
      set functions($key) [[lindex $lib_pins 0] function]
    }
  }
  return $functions($key)
}

# A function of 0, 1 and X inputs, X where the unknown inputs decide it.
proc evaluate {function inputs} {
  set tokens [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[()!+*^01]} $function]
  set unknown {}
  foreach token $tokens {
    if {[regexp {^[A-Za-z_]} $token] && (![dict exists $inputs $token] || [dict get $inputs $token] eq "X")} {
      lappend unknown $token
    }
  }
  set unknown [lsort -unique $unknown]
  if {[llength $unknown] > 4} {
    return X
  }
  set results {}
  for {set combination 0} {$combination < (1 << [llength $unknown])} {incr combination} {
    set values $inputs
    set index 0
    foreach name $unknown {
      dict set values $name [expr {($combination >> $index) & 1}]
      incr index
    }
    set text [join [lmap token $tokens {
      switch -- $token {
        + { string cat || }
        * { string cat && }
        default { expr {[dict exists $values $token] ? [dict get $values $token] : $token} }
      }
    }] " "]
    lappend results [expr "($text) ? 1 : 0"]
  }
  set results [lsort -unique $results]
  return [expr {[llength $results] == 1 ? $results : "X"}]
}

proc logic_value {net values depth} {
  if {$net eq "NULL"} {
    return X
  }
  if {[dict exists $values $net]} {
    return [dict get $values $net]
  }
  set driver [net_driver $net]
  if {$depth == 0 || $driver eq "NULL"} {
    return X
  }
  set output ""
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [[$iterm getMTerm] getName]
    } elseif {[$iterm isInputSignal]} {
      dict set inputs [[$iterm getMTerm] getName] [logic_value [$iterm getNet] $values [expr {$depth - 1}]]
    }
  }
  set function [output_function [[$driver getMaster] getName] $output]
  if {$function eq "" || [regexp {IQ} $function]} {
    return X
  }
  return [evaluate $function $inputs]
}

# Returns the reset net and whether it is high while the reset is asserted.
proc register_reset {flop} {
  global block
  set held [[find_register u_rst_sync.held_flop] getITerms]
  set held_net NULL
  foreach iterm $held {
    if {[$iterm isOutputSignal]} {
      set held_net [$iterm getNet]
    }
  }
  set scan_mode [[$block findBTerm scan_mode] getNet]
  set reset_port [[$block findBTerm rst_n] getNet]
  set cases [list \
    [dict create $held_net 0 $scan_mode 1 $reset_port 0] \
    [dict create $held_net 0 $scan_mode 1 $reset_port 1] \
    [dict create $held_net 0 $scan_mode 0 $reset_port 1] \
    [dict create $held_net 1 $scan_mode 0 $reset_port 1]]
  set level [list [[$flop findITerm D] getNet]]
  set seen {}
  for {set depth 0} {$depth < 6 && [llength $level]} {incr depth} {
    set next_level {}
    foreach net $level {
      if {$net eq "NULL" || [dict exists $seen $net]} continue
      dict set seen $net 1
      set values [lmap case $cases {logic_value $net $case 8}]
      lassign $values scan_asserted scan_released mission_a mission_b
      if {"X" ni $values && $scan_asserted != $scan_released && $mission_a != $mission_b} {
        return [list $net $scan_asserted]
      }
      set driver [net_driver $net]
      if {$driver eq "NULL" || [regexp {^(SDF|DFF|DLL)} [[$driver getMaster] getName]]} continue
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          lappend next_level [$iterm getNet]
        }
      }
    }
    set level $next_level
  }
  utl::error FLW 222 "no reset net found in the next-state logic of [$flop getName]"
}

# NEW CELLS
# Output nets are named after the function and their cells take the suffix _cell, since a net named as an
# instance reads as a pin in a SPEF (flow/eco.tcl).
proc add_cell {name master inputs {loads {}}} {
  global block db new_cells
  set inst [odb::dbInst_create $block [$db findMaster ${master}_ASAP7_75t_L] ${name}_cell]
  set net [odb::dbNet_create $block $name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    utl::error FLW 223 "cannot create cell ${name}_cell and net $name, the names may be taken"
  }
  foreach {pin input} $inputs {
    [$inst findITerm $pin] connect $input
  }
  [$inst findITerm Y] connect $net
  foreach load $loads {
    $load connect $net
  }
  lappend new_cells $inst
  return $net
}

proc add_flop {name output} {
  global block done_flop clock_net scan_enable new_cells
  set inst [odb::dbInst_create $block [$done_flop getMaster] $name]
  if {$inst eq "NULL"} {
    utl::error FLW 224 "cannot create flop $name, the name is taken"
  }
  [$inst findITerm CLK] connect $clock_net
  [$inst findITerm SE] connect $scan_enable
  [$inst findITerm QN] connect $output
  lappend new_cells $inst
  return $inst
}

# The net that is high out of reset, with an inverter where the register block's reset is high-active.
proc reset_enable {flop name} {
  lassign [register_reset $flop] net active
  if {$active} {
    return [list $net [add_cell $name INVx1 [list A $net]]]
  }
  return [list $net $net]
}

# PLACEMENT
# The mean place of the base cells on a new cell's signal nets, nets of more than 12 pins left out, or the
# anchor's place where there are none.
proc cell_target {cell anchor} {
  global new_cells
  set points {}
  foreach iterm [$cell getITerms] {
    if {!([$iterm isInputSignal] || [$iterm isOutputSignal]) || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] > 12} continue
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst ne $cell && [lsearch -exact $new_cells $inst] < 0} {
        lappend points [cell_center $inst]
      }
    }
  }
  if {![llength $points]} {
    return [cell_center $anchor]
  }
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Cells and fill in every row of a window around the given points.
proc build_occupancy {points margin} {
  global block rows occupied fill region
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set region [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
  lassign $region x_low y_low x_high y_high
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] < $y_low || [$box yMin] > $y_high || [$box xMax] < $x_low || [$box xMin] > $x_high} continue
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$box dy] [$row getOrient] [[$row getSite] getWidth]]
    set occupied([$box yMin]) {}
    set fill([$box yMin]) {}
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] <= $x_low || [$box xMin] >= $x_high || [$box yMax] <= $y_low || [$box yMin] >= $y_high} continue
    set spacer [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
    foreach row $rows {
      lassign $row y
      if {$y < [$box yMin] || $y >= [$box yMax]} continue
      if {$spacer} {
        lappend fill($y) [list [$box xMin] [$box xMax] $inst]
      } else {
        lappend occupied($y) [list [$box xMin] [$box xMax]]
      }
    }
  }
}

# Puts a cell on the free sites nearest its target within the radius, with its row's orientation, and removes
# the fill there.
proc place_on_free_sites {cell target radius} {
  global rows occupied fill region removed_fill
  lassign $target target_x target_y
  lassign $region x_low y_low x_high y_high
  set width [[$cell getMaster] getWidth]
  set best ""
  foreach row $rows {
    lassign $row y row_low row_high height orient site
    set row_cost [expr {abs($y + $height / 2 - $target_y)}]
    if {$row_cost > $radius} continue
    set low [expr {max($row_low, $target_x - $radius, $x_low)}]
    set high [expr {min($row_high, $target_x + $radius, $x_high)}]
    set start $low
    set gaps {}
    foreach interval [lsort -integer -index 0 $occupied($y)] {
      lassign $interval a b
      if {$a > $start} {
        lappend gaps [list $start [expr {min($a, $high)}]]
      }
      set start [expr {max($start, $b)}]
    }
    lappend gaps [list $start $high]
    foreach gap $gaps {
      lassign $gap gap_low gap_high
      set first [expr {$row_low + (($gap_low - $row_low + $site - 1) / $site) * $site}]
      set last [expr {$row_low + (($gap_high - $row_low) / $site) * $site - $width}]
      if {$last < $first} continue
      set x [expr {$row_low + (($target_x - $width / 2 - $row_low) / $site) * $site}]
      set x [expr {min(max($x, $first), $last)}]
      set cost [expr {$row_cost + abs($x + $width / 2 - $target_x)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $x $y $orient]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 225 "no free sites for [$cell getName] within [expr {$radius / 1000.0}] um of\
      ([expr {$target_x / 1000.0}], [expr {$target_y / 1000.0}])"
  }
  lassign $best cost x y orient
  set kept {}
  foreach entry $fill($y) {
    lassign $entry a b inst
    if {$b > $x && $a < $x + $width} {
      lappend removed_fill [$inst getName]
      odb::dbInst_destroy $inst
    } else {
      lappend kept $entry
    }
  }
  set fill($y) $kept
  lappend occupied($y) [list $x [expr {$x + $width}]]
  $cell setOrient $orient
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
}

# SCAN CHAINS
# The flops that a net shifts into, through buffers and lockup latches.
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|HB)} $master] || ([string match DLL* $master] && $pin eq "D")} {
      set output [[$inst findITerm [expr {[string match DLL* $master] ? "Q" : "Y"}]] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[scan_loads $output]
      }
    }
  }
  return $found
}

proc trace_chains {} {
  global block
  set chains {}
  for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set order {}
    while 1 {
      set next [scan_loads $net]
      if {[llength $next] == 0} break
      if {[llength $next] > 1} {
        utl::error FLW 226 "chain $chain forks after [llength $order] flops"
      }
      lappend order [lindex $next 0]
      set net [[[lindex $next 0] findITerm QN] getNet]
    }
    lappend chains $order
  }
  return $chains
}

# The link of the given chains where the flop adds the least stitching. Both of its flops must be on a
# free-running leaf of the flop's own clock, and a synchronizer's first stage keeps the flop behind it.
proc nearest_link {flop candidates} {
  global chains
  set clock [clock_port [[$flop findITerm CLK] getNet]]
  set point [cell_center $flop]
  set links {}
  foreach chain $candidates {
    set order [lindex $chains $chain]
    for {set position 1} {$position < [llength $order]} {incr position} {
      set previous [cell_center [lindex $order [expr {$position - 1}]]]
      set next [cell_center [lindex $order $position]]
      lappend links [list [expr {[distance $previous $point] + [distance $point $next] - [distance $previous $next]}] \
        $chain $position]
    }
  }
  foreach link [lsort -integer -index 0 $links] {
    lassign $link cost chain position
    set pair [lrange [lindex $chains $chain] [expr {$position - 1}] $position]
    if {[string match *sync.meta* [[lindex $pair 0] getName]]} continue
    set usable 1
    foreach inst $pair {
      set net [[$inst findITerm CLK] getNet]
      if {[clock_port $net] ne $clock || [clock_gate_above $net] ne ""} {
        set usable 0
      }
    }
    if {$usable} {
      return [list $chain $position]
    }
  }
  utl::error FLW 227 "no link for [$flop getName] on chains $candidates"
}

# CHAIN REPORT
# Where the clocks of two neighbouring free-running flops part, as flow/scan_stitch.tcl classes them: tile
# when their clock pins lie in one tile of the tree's 8 x 4 grid, else other. same_branch when one
# free-register buffer drives both.
proc link_class {a b} {
  global block
  set core [$block getCoreArea]
  set tiles {}
  foreach inst [list $a $b] {
    set box [[$inst findITerm CLK] getBBox]
    set column [expr {min(7, int(([$box xCenter] - [$core xMin]) / ([$core dx] / 8.0)))}]
    set row [expr {min(3, int(([$box yCenter] - [$core yMin]) / ([$core dy] / 4.0)))}]
    lappend tiles ${column}_$row
  }
  set branches [lmap inst [list $a $b] {
    regsub {^clknet_\d+_\d+__leaf_} [[[$inst findITerm CLK] getNet] getName] ""
  }]
  return [list [expr {[lindex $tiles 0] eq [lindex $tiles 1] ? "tile" : "other"}] \
    [expr {[lindex $branches 0] eq [lindex $branches 1]}]]
}

# The stitching stage's report with the two chains that took a flop brought up to date. Distances run between
# cell centres, as the stitching stage measured them.
proc write_chain_report {base_file out_file chains insertions} {
  global block dbu
  set file [open $base_file]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  set class_links [dict create]
  set class_branch [dict create]
  set wire_change 0.0
  set rows [dict create]
  set in_table 0
  foreach line $lines {
    if {[regexp {^chain +length} $line]} {
      set in_table 1
      continue
    }
    if {$in_table && $line eq ""} {
      set in_table 0
    }
    if {$in_table} {
      dict set rows [lindex $line 0] $line
    }
  }
  foreach insertion $insertions {
    lassign $insertion flop_name chain previous_name next_name
    set flop [$block findInst $flop_name]
    set previous [$block findInst $previous_name]
    set next [$block findInst $next_name]
    set row [dict get $rows $chain]
    lassign $row number length latches wire hop_max gate tile other
    set domains [lrange $row 8 end]
    set removed [expr {[distance [cell_center $previous] [cell_center $next]] / double($dbu)}]
    set added [expr {([distance [cell_center $previous] [cell_center $flop]] \
      + [distance [cell_center $flop] [cell_center $next]]) / double($dbu)}]
    set wire [expr {$wire - $removed + $added}]
    set wire_change [expr {$wire_change - $removed + $added}]
    set hop_max [expr {max($hop_max, [distance [cell_center $previous] [cell_center $flop]] / double($dbu), \
      [distance [cell_center $flop] [cell_center $next]] / double($dbu))}]
    set counts [dict create gate $gate tile $tile other $other]
    lassign [link_class $previous $next] class branch
    dict incr counts $class -1
    dict incr class_links $class -1
    dict incr class_branch $class [expr {-$branch}]
    foreach pair [list [list $previous $flop] [list $flop $next]] {
      lassign [link_class {*}$pair] class branch
      dict incr counts $class
      dict incr class_links $class
      dict incr class_branch $class $branch
    }
    set domain_text [join $domains " "]
    if {[regexp -indices {(?:^|, )clk (\d+)} $domain_text -> count_range]} {
      set count [string range $domain_text {*}$count_range]
      set domain_text [string replace $domain_text {*}$count_range [expr {$count + 1}]]
    }
    dict set rows $chain [format "%5d  %6d  %7d  %7.0f  %7.1f  %4d  %4d  %5d  %s" $chain [llength [lindex $chains $chain]] \
      $latches $wire $hop_max [dict get $counts gate] [dict get $counts tile] [dict get $counts other] $domain_text]
  }

  set lengths [lmap chain $chains {llength $chain}]
  set total [tcl::mathop::+ {*}$lengths]
  set output {}
  set in_table 0
  set section ""
  foreach line $lines {
    if {[regexp {^(\d+) scan flops on (\d+) chains .*?, (\d+) lockup latches, (\d+) um of stitching by distance, (\d+) of} \
        $line -> base_total chain_count latches wire_total gate_links]} {
      if {[dict exists $class_links gate]} {
        incr gate_links [dict get $class_links gate]
      }
      lappend output [format "%d scan flops on %d chains of %d to %d (spread %d), %d lockup latches, %.0f um of\
        stitching by distance, %d of %d links within one clock gate" $total $chain_count \
        [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] \
        [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}] $latches \
        [expr {$wire_total + $wire_change}] $gate_links [expr {$total - $chain_count}]]
      continue
    }
    if {[regexp {^chain +length} $line]} {
      set in_table 1
      lappend output $line
      continue
    }
    if {$in_table && $line ne ""} {
      lappend output [dict get $rows [lindex $line 0]]
      continue
    }
    set in_table 0
    if {[regexp {^(gate|tile|other|clock) +(\d+) +(\d+) +(.*)$} $line -> class links branch meaning]} {
      if {[dict exists $class_links $class]} {
        incr links [dict get $class_links $class]
        incr branch [dict get $class_branch $class]
      }
      lappend output [format "%-5s  %5d  %11d  %s" $class $links $branch $meaning]
      continue
    }
    if {[regexp {^clk (\d+)$} $line -> count]} {
      lappend output "clk [expr {$count + [llength $insertions]}]"
      continue
    }
    lappend output $line
  }
  set file [open $out_file w]
  puts $file [join $output \n]
  close $file
}
