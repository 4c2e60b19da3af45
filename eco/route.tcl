# CORNERS
# As in flow/cts.tcl, each SS library is read with its FF twin.
define_corners ss ff
rename read_liberty read_liberty_file
proc read_liberty {file} {
  read_liberty_file -corner ss $file
  read_liberty_file -corner ff [string map {_SS_ _FF_} $file]
}

source flow/common.tcl
set_thread_count 8

set ::clock_tree_built 1
set patch_dir $::env(ECO_PATCH_DIR)
read_db $patch_dir/$design_top.odb
read_constraints
check_constraints
set_layer_parasitics
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# TOUCHED NETS
# The patch lists the nets whose wires it removed. A net that has no wires is touched as well, because the
# resizer removes the wires of the nets that it changes before the patch can list them.
set touched {}
set file [open $patch_dir/touched.txt]
foreach name [split [read $file] \n] {
  set name [string trim $name]
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 300 "touched net $name is not in the patched database"
  }
  if {[$net getWire] ne "NULL"} {
    utl::error FLW 301 "touched net $name still has wires"
  }
  dict set touched $name $net
}
close $file
set listed [dict size $touched]

set untouched {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    lappend untouched $net
  } elseif {[$net getITermCount] + [$net getBTermCount] >= 2} {
    dict set touched [$net getName] $net
  }
}
set file [open $stage_dir/touched.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file
utl::info FLW 302 "[dict size $touched] nets to route ($listed listed by the patch), [llength $untouched] nets kept"

# WIRE CODING
# A wire is read as a list of paths, each a layer, an optional rule and its points, vias and patches. The
# detailed router writes every segment, via and patch as a path of its own, and nothing else is expected.
# The decoder gives no patch offsets in Tcl, so they are read from the wire's data after the patch opcode.
proc wire_paths {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set paths {}
  set path {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch $op \
      $odb::dbWireDecoder_PATH {
        if {$path ne ""} { lappend paths $path }
        set path [list [$decoder getLayer] "" {}]
      } \
      $odb::dbWireDecoder_RULE {
        lset path 1 [$decoder getRule]
      } \
      $odb::dbWireDecoder_POINT {
        lset path 2 end+1 [list point {*}[$decoder getPoint]]
      } \
      $odb::dbWireDecoder_POINT_EXT {
        lset path 2 end+1 [list point {*}[$decoder getPoint_ext]]
      } \
      $odb::dbWireDecoder_TECH_VIA {
        lset path 2 end+1 [list techvia [$decoder getTechVia]]
      } \
      $odb::dbWireDecoder_VIA {
        lset path 2 end+1 [list via [$decoder getVia]]
      } \
      $odb::dbWireDecoder_RECT {
        set index [$decoder getJunctionId]
        set offsets {}
        for {set i 0} {$i < 4} {incr i} {
          lappend offsets [$wire getData [expr {$index + $i}]]
        }
        lset path 2 end+1 [list rect {*}$offsets]
      } \
      default {
        utl::error FLW 303 "wire of [[$wire getNet] getName] has opcode $op, which the route does not rewrite"
      }
  }
  if {$path ne ""} { lappend paths $path }
  return $paths
}

proc write_wire {wire paths type} {
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach path $paths {
    lassign $path layer rule items
    if {$rule eq ""} {
      $encoder newPath $layer $type
    } else {
      $encoder newPath $layer $type $rule
    }
    foreach item $items {
      set values [lrange $item 1 end]
      switch [lindex $item 0] {
        point { $encoder addPoint {*}$values }
        techvia { $encoder addTechVia {*}$values }
        via { $encoder addVia {*}$values }
        rect { $encoder addRect {*}$values }
      }
    }
  }
  $encoder end
}

# JOINTS ON PINS
# The router splits a segment where a worker's box ends, and the piece inside the box starts there with no
# extension. A later worker takes in every pin that an end without extension lies on and needs one of that
# pin's access points inside its own box, or it stops with DRT-1231. A split that lies on a pin of the net, a few nm
# beside the access point where the wire enters it, thus stops any worker whose box edge falls between the
# two. Collinear pieces that meet on a pin are therefore joined into one segment, with the same metal.
proc pin_shapes {net} {
  set shapes {}
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      dict lappend shapes [$layer getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $shapes
}

proc on_pin {shapes layer x y} {
  if {![dict exists $shapes $layer]} { return 0 }
  foreach box [dict get $shapes $layer] {
    lassign $box x1 y1 x2 y2
    if {$x1 <= $x && $x <= $x2 && $y1 <= $y && $y <= $y2} { return 1 }
  }
  return 0
}

# Returns the paths with such pieces joined, and the number of joints removed.
proc join_pin_splits {net paths} {
  set pieces {}
  set index 0
  foreach path $paths {
    lassign $path layer rule items
    if {[llength $items] == 2 && [lindex $items 0 0] eq "point" && [lindex $items 1 0] eq "point"} {
      lassign [lindex $items 0] - x1 y1 extension1
      lassign [lindex $items 1] - x2 y2 extension2
      if {$y1 == $y2 && $x1 != $x2} {
        set key [list [$layer getName] $rule h $y1]
        set ends [lsort -integer -index 0 [list [list $x1 $extension1] [list $x2 $extension2]]]
      } elseif {$x1 == $x2 && $y1 != $y2} {
        set key [list [$layer getName] $rule v $x1]
        set ends [lsort -integer -index 0 [list [list $y1 $extension1] [list $y2 $extension2]]]
      } else {
        incr index
        continue
      }
      dict lappend pieces $key [list $index {*}$ends]
    }
    incr index
  }

  set shapes ""
  set drop {}
  set replace {}
  set joints 0
  dict for {key group} $pieces {
    if {[llength $group] < 2} continue
    lassign $key layer_name rule direction track
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set half [expr {($rule eq "" ? [$layer getWidth] : [$rule getWidth]) / 2}]

    # Runs of pieces whose centre lines touch or overlap
    set runs {}
    set run {}
    set run_end {}
    foreach piece [lsort -integer -index {1 0} $group] {
      set start [lindex $piece 1 0]
      if {$run ne "" && $start <= $run_end} {
        lappend run $piece
        set run_end [expr {max($run_end, [lindex $piece 2 0])}]
      } else {
        if {[llength $run] > 1} { lappend runs $run }
        set run [list $piece]
        set run_end [lindex $piece 2 0]
      }
    }
    if {[llength $run] > 1} { lappend runs $run }

    foreach run $runs {
      set low [lindex $run 0 1 0]
      set high $low
      foreach piece $run {
        set high [expr {max($high, [lindex $piece 2 0])}]
      }
      set inner 0
      foreach piece $run {
        foreach end [lrange $piece 1 2] {
          lassign $end coordinate extension
          if {$coordinate == $low || $coordinate == $high || $extension ne "0"} continue
          if {$shapes eq ""} { set shapes [pin_shapes $net] }
          set point [expr {$direction eq "h" ? [list $coordinate $track] : [list $track $coordinate]}]
          if {[on_pin $shapes $layer_name {*}$point]} { incr inner }
        }
      }
      if {!$inner} continue

      # The joined segment keeps the outer ends, each with the largest extension found there, and is
      # joined only if no inner end reaches beyond them.
      set low_end {}
      set high_end {}
      foreach piece $run {
        foreach end [lrange $piece 1 2] {
          lassign $end coordinate extension
          set reach [expr {$extension eq "" ? $half : $extension}]
          if {$coordinate == $low && ($low_end eq "" || $reach > [lindex $low_end 2])} {
            set low_end [list $coordinate $extension $reach]
          }
          if {$coordinate == $high && ($high_end eq "" || $reach > [lindex $high_end 2])} {
            set high_end [list $coordinate $extension $reach]
          }
        }
      }
      set inside 1
      foreach piece $run {
        foreach end [lrange $piece 1 2] {
          lassign $end coordinate extension
          set reach [expr {$extension eq "" ? $half : $extension}]
          if {$coordinate - $reach < $low - [lindex $low_end 2]
              || $coordinate + $reach > $high + [lindex $high_end 2]} {
            set inside 0
          }
        }
      }
      if {!$inside} {
        utl::warn FLW 304 "[$net getName] has a split on a pin on $layer_name that cannot be joined exactly"
        continue
      }

      set items {}
      foreach end [list $low_end $high_end] {
        lassign $end coordinate extension
        set point [expr {$direction eq "h" ? [list $coordinate $track] : [list $track $coordinate]}]
        lappend items [list point {*}$point {*}$extension]
      }
      dict set replace [lindex $run 0 0] [list $layer $rule $items]
      foreach piece [lrange $run 1 end] {
        dict set drop [lindex $piece 0] 1
      }
      incr joints $inner
    }
  }

  if {!$joints} {
    return [list $paths 0]
  }
  set result {}
  set index 0
  foreach path $paths {
    if {[dict exists $replace $index]} {
      lappend result [dict get $replace $index]
    } elseif {![dict exists $drop $index]} {
      lappend result $path
    }
    incr index
  }
  return [list $result $joints]
}

# KEPT WIRES
# The router rips up any net with guides near a violation, the kept ones too, unless the net's wire is of
# type FIXED. Every kept net is rewritten as FIXED for the route and as ROUTED after it, path for path.
set joints 0
set joined_nets 0
foreach net $untouched {
  lassign [join_pin_splits $net [wire_paths [$net getWire]]] paths count
  if {$count} {
    incr joints $count
    incr joined_nets
  }
  write_wire [$net getWire] $paths FIXED
}
utl::info FLW 305 "[llength $untouched] kept nets held as FIXED, $joints splits on pins joined in $joined_nets nets"

# ECO ROUTE
# A route that stops or leaves violations fails the stage. There is no second attempt with more nets.
set route_start [clock seconds]
utl::teeStringBegin
set failed [catch {
  detailed_route \
    -output_drc $stage_dir/drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
} message]
set output [utl::teeStringEnd]
set route_time [expr {[clock seconds] - $route_start}]

set peak 0
foreach {- megabytes} [regexp -all -inline {peak = ([0-9.]+) \(MB\)} $output] {
  set peak [expr {max($peak, $megabytes)}]
}
set markers 0
if {[file exists $stage_dir/drc.rpt]} {
  set file [open $stage_dir/drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}

# Kept nets that the router no longer holds as FIXED were written back by it.
set rewritten {}
foreach net $untouched {
  set decoder [odb::dbWireDecoder]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend rewritten [$net getName]
    continue
  }
  $decoder begin $wire
  $decoder next
  if {[$decoder getWireType] ne "FIXED"} {
    lappend rewritten [$net getName]
  }
  write_wire $wire [wire_paths $wire] ROUTED
}

set unrouted {}
dict for {name net} $touched {
  if {[$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}

# REPORT
set file [open $stage_dir/report.txt w]
puts $file "ECO route\n"
puts $file "nets routed             [dict size $touched] ($listed listed by the patch)"
puts $file "nets kept as FIXED      [llength $untouched]"
puts $file "splits on pins joined   $joints in $joined_nets nets"
puts $file "router runtime          $route_time s"
puts $file "router peak memory      [format %.1f [expr {$peak / 1024.0}]] GB"
puts $file "markers left            $markers"
puts $file "touched nets unrouted   [llength $unrouted]"
puts $file "kept nets rewritten     [llength $rewritten]"
if {$failed} {
  puts $file "route stopped: $message"
}
close $file

if {$failed} {
  utl::error FLW 306 "the ECO route stopped: $message"
}
if {[llength $unrouted]} {
  utl::error FLW 307 "[llength $unrouted] touched nets are left unrouted, first [lindex $unrouted 0]"
}
if {$markers} {
  utl::error FLW 308 "the ECO route left $markers violations, listed in $stage_dir/drc.rpt"
}
if {[llength $rewritten]} {
  utl::warn FLW 309 "[llength $rewritten] kept nets were written back by the router, first [lindex $rewritten 0]"
}

# FILL AND CHECKS
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
check_supplies

write_stage
set file [open $stage_dir/report.txt a]
puts $file "stage runtime           [expr {[clock seconds] - $stage_start}] s"
close $file
