source flow/common.tcl
load_stage detail_place
set_layer_parasitics
set_dont_use $dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NET TRACING
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The net at the head of a chain of buffers, as repair leaves them on scan_en, the clocks and scan_out.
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

# Gated clocks belong to the clock that feeds their gate.
proc clock_domain {net} {
  global clock_domains
  if {[info exists clock_domains($net)]} {
    return $clock_domains($net)
  }
  set leaf $net
  while 1 {
    set net [buffer_source $net]
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match ICG* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm CLK] getNet]
  }
  set ports [lmap bterm [$net getBTerms] {$bterm getName}]
  if {[llength $ports] != 1 || $driver ne "NULL"} {
    utl::error FLW 50 "clock net [$leaf getName] does not trace back to a clock port"
  }
  set clock_domains($leaf) [lindex $ports 0]
  return $clock_domains($leaf)
}

# The clock gate that a clock net traces to through buffers, or nothing.
proc clock_gate {net} {
  set driver [net_driver [buffer_source $net]]
  if {$driver ne "NULL" && [string match ICG* [[$driver getMaster] getName]]} {
    return [$driver getName]
  }
  return ""
}

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend flops $inst
  } elseif {[string match SDF* $master]} {
    utl::error FLW 51 "[$inst getName] ($master) captures on the falling edge, which the chains do not handle"
  }
}
foreach flop $flops {
  if {[[$flop findITerm SI] getNet] ne "NULL"} {
    utl::error FLW 52 "[$flop getName] already has a scan input, so the design is stitched"
  }
}

foreach flop $flops {
  set name [$flop getName]
  set domain($name) [clock_domain [[$flop findITerm CLK] getNet]]
  set box [$flop getBBox]
  set x($name) [expr {([$box xMin] + [$box xMax]) / 2}]
  set y($name) [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend members($domain($name)) $flop
}

# SCAN ENABLE
# Every scan flop and every clock gate must take scan_en, or shift stops at the first one that does not.
set scan_enable [[$block findBTerm scan_en] getNet]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set open_enables {}
foreach inst [concat $flops $gates] {
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL" || [buffer_source $net] ne $scan_enable} {
    lappend open_enables [$inst getName]
  }
}
if {[llength $open_enables]} {
  utl::error FLW 53 "[llength $open_enables] scan flops or clock gates do not take scan_en: [lrange $open_enables 0 4]"
}

# CLOCK GROUPS
# The tree stage clones every clock gate whose registers spread over more than 80 um, one clone for each
# group of at most 32, and puts the ungated clk registers of each of its 8 x 4 tiles behind buffers of at most
# 32 (flow/cts.tcl). The same groups are formed here from the clock pins, so that the chains can follow them.
# Ungated flops of another clock are grouped by tile.
set core [$block getCoreArea]
set tile_columns 8
set tile_rows 4
set tile_width [expr {double([$core dx]) / $tile_columns}]
set tile_height [expr {double([$core dy]) / $tile_rows}]

proc tile_at {x y} {
  global core tile_columns tile_rows tile_width tile_height
  set column [expr {min($tile_columns - 1, int(($x - [$core xMin]) / $tile_width))}]
  set row [expr {min($tile_rows - 1, int(($y - [$core yMin]) / $tile_height))}]
  return ${column}_$row
}

proc clock_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}] [$iterm getInst]]
}

proc centroid {points} {
  set x_sum 0.0
  set y_sum 0.0
  foreach point $points {
    set x_sum [expr {$x_sum + [lindex $point 0]}]
    set y_sum [expr {$y_sum + [lindex $point 1]}]
  }
  return [list [expr {$x_sum / [llength $points]}] [expr {$y_sum / [llength $points]}]]
}

# Splits points at the median of the longer side until each group holds at most size of them, as the tree stage does.
proc bisect {points size} {
  if {[llength $points] <= $size} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $size] [bisect [lrange $sorted $half end] $size]]
}

# Fills branch and branch_tile for every flop. The clock pins are read afresh, since legalization moves them.
proc clock_groups {flops} {
  global block dbu branch branch_tile
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads [clock_point $iterm]
      }
    }
    if {![llength $loads] || 1 in [lmap point $loads {[[lindex $point 2] getMaster] isBlock}]} continue
    set xs [lmap point $loads {lindex $point 0}]
    set ys [lmap point $loads {lindex $point 1}]
    set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set groups [expr {$span > 80 * $dbu ? [bisect $loads 32] : [list $loads]}]
    set index 0
    foreach group $groups {
      set tile [tile_at {*}[centroid $group]]
      foreach point $group {
        set sink_branch([[lindex $point 2] getName]) [list [$inst getName]/$index $tile]
      }
      incr index
    }
  }

  set free_points {}
  foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[regexp {^(SDF|DFF|DLL)} [[[$iterm getInst] getMaster] getName]]} {
      set point [clock_point $iterm]
      dict lappend free_points [tile_at {*}[lrange $point 0 1]] $point
    }
  }
  dict for {tile points} $free_points {
    set index 0
    foreach group [bisect $points 32] {
      foreach point $group {
        set sink_branch([[lindex $point 2] getName]) [list clk_free_$tile/$index $tile]
      }
      incr index
    }
  }

  # A flop behind a buffer of a gated clock takes the branch of that buffer.
  foreach flop $flops {
    set name [$flop getName]
    set source $name
    set net [[$flop findITerm CLK] getNet]
    while {![info exists sink_branch($source)]} {
      set driver [net_driver $net]
      if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
      set source [$driver getName]
      set net [[$driver findITerm A] getNet]
    }
    if {[info exists sink_branch($source)]} {
      lassign $sink_branch($source) branch($name) branch_tile($name)
    } else {
      set branch($name) ""
      set branch_tile($name) [tile_at {*}[lrange [clock_point [$flop findITerm CLK]] 0 1]]
    }
  }
}

clock_groups $flops
foreach flop $flops {
  set name [$flop getName]
  set gate($name) [clock_gate [[$flop findITerm CLK] getNet]]
  set group_of($name) [expr {$branch($name) ne "" ? $branch($name) : "$domain($name)/$branch_tile($name)"}]
  lappend group_members($group_of($name)) $name
}
foreach key [array names group_members] {
  set group_x($key) [expr {[tcl::mathop::+ {*}[lmap name $group_members($key) {set x($name)}]] \
    / double([llength $group_members($key)])}]
}

# Where the clocks of two neighbouring flops part: gate (one clock gate), tile (one tile of the tree), other,
# or clock (a change of clock through a lockup latch).
proc link_class {a b} {
  global domain gate branch_tile
  set a [$a getName]
  set b [$b getName]
  if {$domain($a) ne $domain($b)} {
    return clock
  }
  if {$gate($a) ne "" && $gate($a) eq $gate($b)} {
    return gate
  }
  if {$branch_tile($a) eq $branch_tile($b)} {
    return tile
  }
  return other
}

proc same_branch {a b} {
  global branch
  set a [$a getName]
  set b [$b getName]
  return [expr {$branch($a) ne "" && $branch($a) eq $branch($b)}]
}

# CHAIN PORTS
# Chains are numbered by their ports, and the stripes of the die go to them from west to east.
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
set port_order {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set head_port [$block findBTerm "scan_in\[$chain\]"]
  set tail_port [$block findBTerm "scan_out\[$chain\]"]
  if {$tail_port eq "NULL"} {
    utl::error FLW 54 "scan_in\[$chain\] has no scan_out\[$chain\]"
  }
  lappend port_order [list [expr {([[$head_port getBBox] xCenter] + [[$tail_port getBBox] xCenter]) / 2}] $chain]
}
set chain_of_stripe [lmap entry [lsort -integer -index 0 $port_order] {lindex $entry 1}]

# CHAIN LENGTHS
set total [llength $flops]
set base_length [expr {$total / $chain_count}]
set longer [expr {$total % $chain_count}]
set lengths {}
for {set stripe 0} {$stripe < $chain_count} {incr stripe} {
  lappend lengths [expr {$base_length + ($stripe < $longer)}]
}

# DOMAINS ON CHAINS
# The domain with most flops fills the stripes. Each other domain is kept whole on the chain whose stripe
# holds its median flop, so that it costs one lockup latch each way.
set domains [lmap entry [lsort -integer -decreasing -index 0 [lmap name [array names members] {
  list [llength $members($name)] $name
}]] {lindex $entry 1}]
set main_domain [lindex $domains 0]

proc by_x {insts} {
  global x y
  set points [lmap inst $insts {list $x([$inst getName]) $y([$inst getName]) $inst}]
  return [lmap point [lsort -integer -index 0 [lsort -integer -index 1 $points]] {lindex $point 2}]
}

# Stripes are cut from the main domain's flops sorted by the mean x of their clock groups, so that a group is
# split only where a stripe ends inside it.
proc by_group {insts} {
  global x group_of group_x
  set points [lmap inst $insts {
    set name [$inst getName]
    list $group_x($group_of($name)) $group_of($name) $x($name) $inst
  }]
  return [lmap point [lsort -real -index 0 [lsort -index 1 [lsort -integer -index 2 $points]]] {lindex $point 3}]
}

set everything_by_x [by_x $flops]
set hosted [lrepeat $chain_count {}]
set host_room [lrepeat $chain_count 0]
foreach domain_name [lrange $domains 1 end] {
  set domain_flops [by_x $members($domain_name)]
  set median [lindex $domain_flops [expr {[llength $domain_flops] / 2}]]
  set position [lsearch -exact $everything_by_x $median]
  set stripe 0
  set edge [lindex $lengths 0]
  while {$position >= $edge} {
    incr stripe
    incr edge [lindex $lengths $stripe]
  }
  lset host_room $stripe [expr {[lindex $host_room $stripe] + [llength $domain_flops]}]
  if {[lindex $host_room $stripe] > [lindex $lengths $stripe] - 2} {
    utl::error FLW 55 "$domain_name has [llength $domain_flops] flops, too many for one chain of [lindex $lengths $stripe]"
  }
  lset hosted $stripe [concat [lindex $hosted $stripe] [list $domain_name]]
}

# SERPENTINE ORDER
# Flops are taken in horizontal bands of about twice their mean spacing, alternating direction band by band.
proc serpentine {insts downward} {
  global x y
  if {[llength $insts] < 2} {
    return $insts
  }
  set xs [lmap inst $insts {set x([$inst getName])}]
  set ys [lmap inst $insts {set y([$inst getName])}]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set band [expr {max(1, int(2.0 * sqrt(double($width) * $height / [llength $insts])))}]
  set top [tcl::mathfunc::max {*}$ys]
  set bottom [tcl::mathfunc::min {*}$ys]
  set keys {}
  foreach inst $insts {
    set name [$inst getName]
    set row [expr {$downward ? ($top - $y($name)) / $band : ($y($name) - $bottom) / $band}]
    set along [expr {$row % 2 ? -$x($name) : $x($name)}]
    lappend keys [list $row $along $inst]
  }
  return [lmap key [lsort -integer -index 0 [lsort -integer -index 1 $keys]] {lindex $key 2}]
}

proc distance {a b} {
  global x y
  set a [$a getName]
  set b [$b getName]
  return [expr {abs($x($a) - $x($b)) + abs($y($a) - $y($b))}]
}

# Reverses any run of up to 64 pieces, each a list of flops, whose reversal shortens the path that starts at
# one point, goes through the pieces in turn and ends at another (2-opt).
proc untangle {pieces from to} {
  global x y
  set head_x {}
  set head_y {}
  set tail_x {}
  set tail_y {}
  foreach piece $pieces {
    set first [[lindex $piece 0] getName]
    set last [[lindex $piece end] getName]
    lappend head_x $x($first)
    lappend head_y $y($first)
    lappend tail_x $x($last)
    lappend tail_y $y($last)
  }
  set count [llength $pieces]
  set changed 1
  while {$changed} {
    set changed 0
    for {set i 0} {$i < $count} {incr i} {
      if {$i == 0} {
        lassign $from ax ay
      } else {
        set ax [lindex $tail_x $i-1]
        set ay [lindex $tail_y $i-1]
      }
      for {set j $i} {$j < min($count, $i + 64)} {incr j} {
        set bx [lindex $head_x $i]
        set by [lindex $head_y $i]
        set cx [lindex $tail_x $j]
        set cy [lindex $tail_y $j]
        if {$j + 1 == $count} {
          lassign $to dx dy
        } else {
          set dx [lindex $head_x $j+1]
          set dy [lindex $head_y $j+1]
        }
        if {abs($ax - $cx) + abs($ay - $cy) + abs($bx - $dx) + abs($by - $dy)
            < abs($ax - $bx) + abs($ay - $by) + abs($cx - $dx) + abs($cy - $dy)} {
          set pieces [lreplace $pieces $i $j {*}[lmap piece [lreverse [lrange $pieces $i $j]] {lreverse $piece}]]
          set reversed_x [lreverse [lrange $tail_x $i $j]]
          set reversed_y [lreverse [lrange $tail_y $i $j]]
          set tail_x [lreplace $tail_x $i $j {*}[lreverse [lrange $head_x $i $j]]]
          set tail_y [lreplace $tail_y $i $j {*}[lreverse [lrange $head_y $i $j]]]
          set head_x [lreplace $head_x $i $j {*}$reversed_x]
          set head_y [lreplace $head_y $i $j {*}$reversed_y]
          set changed 1
        }
      }
    }
  }
  return $pieces
}

proc point_of {inst} {
  global x y
  return [list $x([$inst getName]) $y([$inst getName])]
}

proc gap {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc port_point {name} {
  global block
  set box [[$block findBTerm $name] getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

# CHAIN ORDER
# The flops of one clock group follow each other, and the groups of one gate, and then those of one tile, stay
# together. Groups are taken south through the western half of the flops and back north through the eastern
# half, so that both ends of a chain lie near the north pins. Each group is entered at the end nearest the
# flop before it.
proc chain_order {insts from to} {
  global group_of gate branch_tile
  set groups [dict create]
  foreach inst $insts {
    dict lappend groups $group_of([$inst getName]) $inst
  }
  set centres [dict create]
  dict for {key members} $groups {
    dict set centres $key [centroid [lmap inst $members {point_of $inst}]]
  }

  # Halves
  set count 0
  foreach entry [lsort -real -index 1 [lmap key [dict keys $groups] {list $key [lindex [dict get $centres $key] 0]}]] {
    set key [lindex $entry 0]
    set side($key) [expr {$count < [llength $insts] / 2 ? 0 : 1}]
    incr count [llength [dict get $groups $key]]
  }

  # Tiles and gates within a half
  foreach key [dict keys $groups] {
    set first [[lindex [dict get $groups $key] 0] getName]
    set tile_key($key) "$side($key) $branch_tile($first)"
    set gate_key($key) "$tile_key($key) $gate($first)"
    set weight [llength [dict get $groups $key]]
    foreach level [list $tile_key($key) $gate_key($key)] {
      if {![info exists level_weight($level)]} {
        set level_weight($level) 0
        set level_sum($level) 0.0
      }
      incr level_weight($level) $weight
      set level_sum($level) [expr {$level_sum($level) + $weight * [lindex [dict get $centres $key] 1]}]
    }
  }

  # Halves, then tiles, gates and groups by their mean y
  set rows {}
  foreach key [dict keys $groups] {
    set sign [expr {$side($key) ? 1.0 : -1.0}]
    lappend rows [list $side($key) \
      [expr {$sign * $level_sum($tile_key($key)) / $level_weight($tile_key($key))}] $tile_key($key) \
      [expr {$sign * $level_sum($gate_key($key)) / $level_weight($gate_key($key))}] $gate_key($key) \
      [expr {$sign * [lindex [dict get $centres $key] 1]}] $key]
  }
  foreach {index type} {6 ascii 5 real 4 ascii 3 real 2 ascii 1 real 0 integer} {
    set rows [lsort -$type -index $index $rows]
  }
  set keys [lmap row $rows {lindex $row 6}]

  # Entry and direction of each group
  set paths {}
  set point $from
  for {set index 0} {$index < [llength $keys]} {incr index} {
    if {$index + 1 < [llength $keys]} {
      set next [dict get $centres [lindex $keys [expr {$index + 1}]]]
    } else {
      set next $to
    }
    set best {}
    foreach downward {1 0} {
      set path [serpentine [dict get $groups [lindex $keys $index]] $downward]
      foreach candidate [list $path [lreverse $path]] {
        set cost [expr {[gap $point [point_of [lindex $candidate 0]]] + [gap [point_of [lindex $candidate end]] $next]}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $candidate]
        }
      }
    }
    set path [concat {*}[untangle [lmap inst [lindex $best 1] {list $inst}] $point $next]]
    lappend paths $path
    set point [point_of [lindex $path end]]
  }
  return [concat {*}[untangle $paths $from $to]]
}

set main_by_group [by_group $members($main_domain)]
set chains [lrepeat $chain_count {}]
set start 0
for {set stripe 0} {$stripe < $chain_count} {incr stripe} {
  set chain [lindex $chain_of_stripe $stripe]
  set head [port_point "scan_in\[$chain\]"]
  set tail [port_point "scan_out\[$chain\]"]
  set count [expr {[lindex $lengths $stripe] - [lindex $host_room $stripe]}]
  set stripe_flops [lrange $main_by_group $start [expr {$start + $count - 1}]]
  incr start $count
  set order [chain_order $stripe_flops $head $tail]

  # A hosted domain goes in where the detour is shortest, and never first or last. A cut inside a clock group
  # or between two flops of one gate is taken only when there is no other.
  foreach domain_name [lindex $hosted $stripe] {
    set domain_order [chain_order $members($domain_name) $head $tail]
    set choices {}
    foreach candidate [list $domain_order [lreverse $domain_order]] {
      for {set cut 1} {$cut < [llength $order]} {incr cut} {
        set before [lindex $order [expr {$cut - 1}]]
        set after [lindex $order $cut]
        set splits [expr {$group_of([$before getName]) eq $group_of([$after getName]) \
          || [link_class $before $after] eq "gate"}]
        set detour [expr {[distance $before [lindex $candidate 0]] + [distance [lindex $candidate end] $after] \
          - [distance $before $after]}]
        lappend choices [list $splits $detour $cut $candidate]
      }
    }
    lassign [lindex [lsort -integer -index 0 [lsort -integer -index 1 $choices]] 0] splits detour cut domain_order
    set order [concat [lrange $order 0 [expr {$cut - 1}]] $domain_order [lrange $order $cut end]]
  }
  lset chains $chain $order
}

# SYNCHRONIZERS
# A synchronizer's first stage is followed on its chain by its own second stage. Its output then feeds
# nothing but that flop, and it can never be the last flop before scan_out.
proc second_stage {flop} {
  set stages {}
  foreach load [[[$flop findITerm QN] getNet] getITerms] {
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      if {[[$load getMTerm] getName] eq "D"} {
        lappend stages $inst
      }
      continue
    }
    # The reset of the second stage is usually folded into one gate ahead of its D.
    if {[$load isOutputSignal] || [regexp {^(DFF|DLL|ICG)} $master] || [[$inst getMaster] isBlock]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach next [[$output getNet] getITerms] {
        if {[string match SDFH* [[[$next getInst] getMaster] getName]] && [[$next getMTerm] getName] eq "D"} {
          lappend stages [$next getInst]
        }
      }
    }
  }
  return [expr {[llength [lsort -unique $stages]] == 1 ? [lindex $stages 0] : "NULL"}]
}

proc place_of {flop} {
  global chains
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set index [lsearch -exact [lindex $chains $chain] $flop]
    if {$index >= 0} {
      return [list $chain $index]
    }
  }
}

proc swap_places {first second} {
  global chains
  set first_flop [lindex $chains {*}$first]
  lset chains {*}$first [lindex $chains {*}$second]
  lset chains {*}$second $first_flop
}

set first_stages {}
foreach flop $flops {
  if {[string match *sync.meta* [$flop getName]]} {
    lappend first_stages $flop
  }
}
set sync_stages $first_stages
foreach meta $first_stages {
  lappend sync_stages [second_stage $meta]
}
set sync_pairs {}
foreach meta $first_stages {
  set follower [second_stage $meta]
  if {$follower eq "NULL"} {
    utl::warn FLW 60 "no second stage found behind [$meta getName]"
    continue
  }
  lappend sync_pairs "[$meta getName] then [$follower getName]"
  lassign [place_of $meta] meta_chain meta_index
  lassign [place_of $follower] follower_chain follower_index
  if {$meta_chain == $follower_chain && $follower_index == $meta_index + 1} {
    continue
  }
  set ahead [lindex $chains $follower_chain [expr {$follower_index - 1}]]
  set behind [lindex $chains $meta_chain [expr {$meta_index + 1}]]
  if {$follower_index > 0 && $domain([$ahead getName]) eq $domain([$meta getName])
      && [lsearch -exact $first_stages $ahead] < 0} {
    swap_places [list $meta_chain $meta_index] [list $follower_chain [expr {$follower_index - 1}]]
  } elseif {$behind ne "" && $domain([$behind getName]) eq $domain([$meta getName])} {
    swap_places [list $meta_chain [expr {$meta_index + 1}]] [list $follower_chain $follower_index]
  } else {
    # Where neither neighbour is of the synchronizer's domain, both stages take the places of the nearest
    # two neighbouring flops of that domain, which keeps every domain's run on its chain unbroken.
    set nearest {}
    for {set chain 0} {$chain < [llength $chains]} {incr chain} {
      set order [lindex $chains $chain]
      for {set index 0} {$index + 1 < [llength $order]} {incr index} {
        set first [lindex $order $index]
        set second [lindex $order [expr {$index + 1}]]
        if {$domain([$first getName]) ne $domain([$meta getName]) || $domain([$second getName]) ne $domain([$meta getName])
            || [lsearch -exact $sync_stages $first] >= 0 || [lsearch -exact $sync_stages $second] >= 0} {
          continue
        }
        set cost [expr {[distance $meta $first] + [distance $follower $second]}]
        if {$nearest eq "" || $cost < [lindex $nearest 0]} {
          set nearest [list $cost $chain $index]
        }
      }
    }
    if {$nearest eq ""} {
      utl::error FLW 56 "cannot put [$follower getName] behind [$meta getName] on a chain"
    }
    lassign $nearest cost chain index
    swap_places [list $meta_chain $meta_index] [list $chain $index]
    lassign [place_of $follower] follower_chain follower_index
    swap_places [list $follower_chain $follower_index] [list $chain [expr {$index + 1}]]
  }
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set last [lindex $chains $chain end]
  if {[lsearch -exact $first_stages $last] >= 0} {
    utl::error FLW 57 "chain $chain would end on synchronizer stage [$last getName]"
  }
}

# STITCHING
# SDFH has only QN, so every flop inverts the shifted bit. The shift test expects that, and no inverter is added.
# Where the chain changes domain, a latch that is open while the launching clock is low holds the bit for half
# a cycle, to cover the skew between the two trees.
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set latches {}
set chain_figures {}
set wire_total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set head_port [$block findBTerm "scan_in\[$chain\]"]
  set net [$head_port getNet]
  set previous NULL
  set chain_latches 0
  set hop_max 0
  set wire [expr {abs([[$head_port getBBox] xCenter] - $x([[lindex $chains $chain 0] getName])) \
    + abs([[$head_port getBBox] yCenter] - $y([[lindex $chains $chain 0] getName]))}]
  set domain_counts [dict create]
  foreach flop [lindex $chains $chain] {
    set name [$flop getName]
    dict incr domain_counts $domain($name)
    if {$previous ne "NULL"} {
      set hop [distance $previous $flop]
      set hop_max [expr {max($hop_max, $hop)}]
      incr wire $hop
    }
    if {$previous ne "NULL" && $domain([$previous getName]) ne $domain($name)} {
      set latch_name "scan_lockup_${chain}_$chain_latches"
      set latch [odb::dbInst_create $block $latch_master $latch_name]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set net [odb::dbNet_create $block "${latch_name}_q"]
      [$latch findITerm Q] connect $net
      $latch setOrient [$previous getOrient]
      $latch setLocation {*}[$previous getLocation]
      $latch setPlacementStatus PLACED
      lappend latches "$latch_name chain $chain, $domain([$previous getName]) to $domain($name), after [$previous getName]"
      incr chain_latches
    }
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "${name}_qn"]
      $output connect $net
    }
    set previous $flop
  }

  # The RTL ties scan_out low through a port buffer. The buffer is kept as the port's driver and takes the
  # chain's last output in place of the tie cell.
  set tail_port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$tail_port getNet]
  set tie_load NULL
  set driver [net_driver $tie_net]
  while {$driver ne "NULL" && [regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
    set tie_load [$driver findITerm A]
    set tie_net [$tie_load getNet]
    set driver [net_driver $tie_net]
  }
  if {$driver eq "NULL" || ![string match TIE* [[$driver getMaster] getName]]} {
    utl::error FLW 58 "scan_out\[$chain\] is not tied off, so it cannot take the chain"
  }
  if {$tie_load eq "NULL"} {
    odb::dbInst_destroy $driver
    $tail_port connect $net
    odb::dbNet_destroy $tie_net
  } else {
    $tie_load disconnect
    $tie_load connect $net
    if {[llength [$tie_net getITerms]] == 1} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $tie_net
    }
  }
  set wire [expr {$wire + abs([[$tail_port getBBox] xCenter] - $x([$previous getName])) \
    + abs([[$tail_port getBBox] yCenter] - $y([$previous getName]))}]
  incr wire_total $wire

  set domain_text [join [lmap {clock count} $domain_counts {list $clock $count}] ", "]
  lappend chain_figures [list $chain_latches [expr {double($wire) / $dbu}] [expr {double($hop_max) / $dbu}] $domain_text]
}

# LEGALIZATION
detailed_placement
source flow/mirror_cells.tcl
mirror_cells
check_placement -verbose
check_supplies

# LINKS BY CLOCK BRANCH
# The branches are formed again on the legalized clock pins, with the lockup latches among them, as the tree
# stage will find them.
clock_groups $flops
foreach class {gate tile other clock} {
  set links($class) 0
  set branch_links($class) 0
}
set report {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set chain_links [dict create gate 0 tile 0 other 0 clock 0]
  set order [lindex $chains $chain]
  foreach previous [lrange $order 0 end-1] flop [lrange $order 1 end] {
    set class [link_class $previous $flop]
    dict incr chain_links $class
    incr links($class)
    incr branch_links($class) [same_branch $previous $flop]
  }
  lassign [lindex $chain_figures $chain] chain_latches wire hop_max domain_text
  lappend report [format "%5d  %6d  %7d  %7.0f  %7.1f  %4d  %4d  %5d  %s" $chain [llength $order] $chain_latches \
    $wire $hop_max {*}[lmap class {gate tile other} {dict get $chain_links $class}] $domain_text]
}

# REPORT
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
set summary "$total scan flops on $chain_count chains of [tcl::mathfunc::min {*}$lengths] to\
  [tcl::mathfunc::max {*}$lengths] (spread $spread), [llength $latches] lockup latches,\
  [format %.0f [expr {double($wire_total) / $dbu}]] um of stitching by distance,\
  $links(gate) of [expr {$total - $chain_count}] links within one clock gate"
utl::info FLW 59 $summary

set file [open $stage_dir/scan_chains.txt w]
puts $file "$summary\n"
puts $file "chain  length  latches  wire_um  hop_max  gate  tile  other  domains"
puts $file [join $report \n]
puts $file "\nlinks between neighbouring flops by where their clocks part"
puts $file "class  links  same_branch  meaning"
foreach {class meaning} {
  gate  "one clock gate, same_branch on one clone of it"
  tile  "branches in one tile of the tree's 8 x 4 grid, same_branch behind one free-register buffer"
  other "neither"
  clock "a change of clock through a lockup latch"
} {
  puts $file [format "%-5s  %5d  %11d  %s" $class $links($class) $branch_links($class) $meaning]
}
puts $file "\nlockup latches (DLLx1_ASAP7_75t_L, open while the launching clock is low)"
puts $file [join $latches \n]
puts $file "\nsynchronizer first stages and the flops that follow them on their chains"
puts $file [join $sync_pairs \n]
puts $file "\nflops by domain"
foreach domain_name $domains {
  puts $file "$domain_name [llength $members($domain_name)]"
}
close $file

estimate_parasitics -placement
write_stage
report_stage "Scan stitching\n\n$summary"
