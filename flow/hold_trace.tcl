# CORNER
# One corner per session. With both loaded, the fast view gets slow delays in places.
rename read_liberty read_liberty_file
proc read_liberty {file} {
  read_liberty_file [string map {_SS_ _FF_} $file]
}

source flow/common.tcl
set_thread_count 4

set before_db $::env(TRACE_BEFORE)
set after_db $::env(TRACE_AFTER)
set spef $::env(TRACE_SPEF)
set table_file $::env(TRACE_TABLE)
foreach file [concat $before_db $after_db $spef] {
  if {![file readable $file]} {
    utl::error FLW 120 "$file is missing"
  }
}

# DATABASES
# The tree round is timed on its own database with the round's buffers taken out. The ECO round is timed
# on the database it started from, with the SPEF that it repaired on.
if {$spef eq ""} {
  read_db $after_db
  set after_block [ord::get_db_block]
  set other [odb::dbDatabase_create]
  odb::read_db $other $before_db
  set before_block [[$other getChip] getBlock]
} else {
  read_db $before_db
  set before_block [ord::get_db_block]
  set other [odb::dbDatabase_create]
  odb::read_db $other $after_db
  set after_block [[$other getChip] getBlock]
}
set block [ord::get_db_block]

# CLOCK TREE
# A clock port that reaches registers, gates or SRAMs straight from its net has no tree.
proc direct_sinks {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return 0
  }
  set count 0
  foreach iterm [[$bterm getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|DLL|ICG)} [$master getName]]} {
      incr count
    }
  }
  return $count
}

foreach {tree_block file} [list $after_block $after_db $block [expr {$spef eq "" ? $after_db : $before_db}]] {
  foreach port {clk cfg_clk} {
    set count [direct_sinks $tree_block $port]
    if {$count > 0} {
      utl::error FLW 121 "$file has no clock tree: $port drives $count sinks straight from its port"
    }
  }
}

# HOLD BUFFERS
set buffers {}
foreach inst [$after_block getInsts] {
  set name [$inst getName]
  if {![string match hold* $name] || [$before_block findInst $name] ne "NULL"} continue
  set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  if {[llength $inputs] != 1 || [llength $outputs] != 1} {
    utl::error FLW 122 "$name ([[$inst getMaster] getName]) is not a buffer"
  }
  dict set buffers $name [list $inst [lindex $inputs 0] [lindex $outputs 0]]
}
if {![dict size $buffers]} {
  utl::error FLW 123 "$after_db has no hold buffers that $before_db lacks"
}

# CHAINS
# A chain is every new buffer behind one driver that is not a new buffer. Its served pins are the loads
# of its buffers other than new buffers.
proc chain_root {name} {
  global buffers
  while 1 {
    set driver NULL
    foreach iterm [[[lindex [dict get $buffers $name] 1] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getName]
      }
    }
    if {![dict exists $buffers $driver]} {
      return $name
    }
    set name $driver
  }
}

set chains {}
set masters {}
dict for {name buffer} $buffers {
  dict lappend chains [chain_root $name] $name
  dict set masters $name [[[lindex $buffer 0] getMaster] getName]
}

set served {}
dict for {root names} $chains {
  set pins {}
  foreach name $names {
    lassign [dict get $buffers $name] inst input output
    set net [$output getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {$iterm eq $output || [dict exists $buffers [[$iterm getInst] getName]]} continue
      lappend pins [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $iterm]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [list [$bterm getName] $bterm]
    }
  }
  if {![llength $pins]} {
    utl::error FLW 124 "the chain from $root serves no pin"
  }
  dict set served $root $pins
}
utl::info FLW 125 "[dict size $buffers] hold buffers in [dict size $chains] chains"

# BUFFERS OUT
# Every served pin goes back on the net that feeds its chain and the chain is deleted. The database is
# never written.
if {$spef eq ""} {
  dict for {root pins} $served {
    set feed [[lindex [dict get $buffers $root] 1] getNet]
    foreach pin $pins {
      set term [lindex $pin 1]
      $term disconnect
      $term connect $feed
    }
    foreach name [dict get $chains $root] {
      lassign [dict get $buffers $name] inst input output
      set net [$output getNet]
      odb::dbInst_destroy $inst
      if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
      }
    }
  }
} else {
  dict for {root pins} $served {
    foreach pin $pins {
      set name [lindex $pin 0]
      if {[$block findITerm $name] eq "NULL" && [$block findBTerm $name] eq "NULL"} {
        utl::error FLW 126 "$name, served by the chain from $root, is not in $before_db"
      }
    }
  }
}

# TIMING
set ::clock_tree_built 1
read_constraints
set_layer_parasitics
if {$spef eq ""} {
  # Tree wires are estimated on M5, as the tree stage estimates them.
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  utl::teeStringBegin
  read_spef $spef
  set log [utl::teeStringEnd]
  if {[regexp {STA-1652} $log]} {
    utl::error FLW 134 "$spef names pins that are not in $before_db"
  }
}

# HOLD PATH REPORTS
# The worst hold path through a pin is read from report_checks, and every line of the report must be one
# that the parser knows. Clock pin times are kept without the uncertainty, pessimism and external delay
# lines that the report may add ahead of them.
proc hold_paths {pin name} {
  utl::redirectStringBegin
  report_checks -path_delay min -through $pin -format full_clock -digits 3
  set text [utl::redirectStringEnd]
  set paths {}
  set path {}
  set pending ""
  set number {-?[\d.]+}
  foreach line [split $text \n] {
    if {[regexp {^(Startpoint|Endpoint): (\S+)(?: \((.*)\))?$} $line -> field object kind]} {
      if {$field eq "Startpoint"} {
        if {[dict size $path]} {
          lappend paths $path
        }
        set path [dict create section launch launch {} capture {} adjust 0.0 crpr 0.0]
      }
      set key [expr {$field eq "Startpoint" ? "start" : "end"}]
      dict set path $key $object
      dict set path ${key}_kind $kind
      set pending [expr {$kind eq "" ? $key : ""}]
    } elseif {$pending ne "" && [regexp {^\s+\((.*)\)$} $line -> kind]} {
      dict set path ${pending}_kind $kind
      set pending ""
    } elseif {[regexp {^(Path Group|Path Type|Corner): } $line] || [regexp {^\s*Delay\s+Time\s+Description$} $line]
      || [regexp {^-+$} $line] || [string trim $line] eq ""} {
      continue
    } elseif {$line eq "No paths found."} {
      utl::error FLW 128 "no hold path through $name"
    } elseif {[regexp "^\\s*(?:$number\\s+)?($number) (\[\\^v\]) (\\S+) \\((\\S+)\\)\$" $line -> time edge point cell]} {
      set section [dict get $path section]
      dict lappend path $section [list $point [expr {$time - [dict get $path adjust]}] $edge $cell]
    } elseif {[regexp "^\\s*($number)\\s+($number)(?: \[\\^v\])?\\s+(.+)\$" $line -> delay time label]} {
      set section [dict get $path section]
      if {[regexp {^clock (\S+) \((rise|fall) edge\)$} $label -> clock]} {
        dict set path ${section}_clock $clock
        dict set path ${section}_edge $time
      } elseif {$label in {"clock uncertainty" "clock reconvergence pessimism" "input external delay" "output external delay"}} {
        dict set path adjust [expr {[dict get $path adjust] + $delay}]
        if {$label eq "clock reconvergence pessimism"} {
          dict set path crpr $delay
        }
        if {$label eq "input external delay"} {
          dict set path reference [llength [dict get $path launch]]
        }
      } elseif {$label ni {"clock source latency" "clock network delay (propagated)" "library hold time"}} {
        utl::error FLW 127 "report_checks line not parsed: '$line'"
      }
    } elseif {[regexp "^\\s*($number)\\s+data arrival time\$" $line]} {
      if {[dict get $path section] eq "launch"} {
        dict set path section capture
        dict set path adjust 0.0
      }
    } elseif {[regexp "^\\s*($number)\\s+data required time\$" $line]} {
      continue
    } elseif {[regexp "^\\s*($number)\\s+slack \\((MET|VIOLATED)\\)\$" $line -> slack]} {
      dict set path slack $slack
    } else {
      utl::error FLW 127 "report_checks line not parsed: '$line'"
    }
  }
  if {[dict size $path]} {
    lappend paths $path
  }
  foreach path $paths {
    foreach key {start start_kind end end_kind launch_clock capture_clock slack} {
      if {![dict exists $path $key]} {
        utl::error FLW 129 "the hold path through $name has no $key in its report"
      }
    }
  }
  return $paths
}

proc ps {value} {
  return [format %.2f $value]
}

# Instance of a report point, or the port itself.
proc point_owner {point} {
  set slash [string last / $point]
  return [expr {$slash < 0 ? $point : [string range $point 0 [expr {$slash - 1}]]}]
}

# Mid arrival (early and late) of a clock at a pin, in ps.
proc mid_arrival {point edge clock} {
  set pin [sta::find_pin $point]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] [expr {$edge eq "^" ? "rise" : "fall"}]]
  if {![dict exists $times $clock]} {
    utl::error FLW 130 "$clock does not reach $point"
  }
  return [expr {1e12 * [lindex [dict values [dict get $times $clock]] 0]}]
}

# Launch: the clock pin of the start register, or of the register that an input budget refers to.
# Capture: the last clock pin of the required side.
proc clock_points {path} {
  set launch [dict get $path launch]
  if {[dict exists $path reference]} {
    set index [expr {[dict get $path reference] - 1}]
  } else {
    set index [lsearch -exact -index 0 $launch [dict get $path start]]
    if {$index < 0} {
      set owners [lmap point $launch {point_owner [lindex $point 0]}]
      set index [lsearch -exact $owners [dict get $path start]]
    }
  }
  set capture [dict get $path capture]
  if {$index < 0 || ![llength $capture]} {
    return {}
  }
  return [list [lrange $launch 0 $index] $capture]
}

proc kind_of {kind cell} {
  if {[string match "input port*" $kind]} {
    return "input port"
  }
  if {[string match "output port*" $kind]} {
    return "output port"
  }
  if {[string match fakeram* $cell]} {
    return SRAM
  }
  if {[string match "*latch*" $kind]} {
    return latch
  }
  if {[string match "*flip-flop*" $kind]} {
    return register
  }
  return [lindex $kind 0]
}

# SERVED PINS
set table [open $table_file w]
puts $table "database\t$before_db\t$after_db\t[expr {$spef eq "" ? "placement estimates, clock wires at M5" : $spef}]"
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  puts $table "reference\t$clock\t$pin"
}
dict for {root names} $chains {
  foreach name $names {
    puts $table "buffer\t$name\t[dict get $masters $name]\t$root"
  }
}

set start [clock seconds]
dict for {root pins} $served {
  foreach item $pins {
    set name [lindex $item 0]
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      utl::error FLW 131 "$name is not a pin of the timed design"
    }
    set name [get_full_name $pin]
    set worst {}
    foreach path [hold_paths $pin $name] {
      if {![llength $worst] || [dict get $path slack] < [dict get $worst slack]} {
        set worst $path
      }
    }
    set points [clock_points $worst]
    if {![llength $points]} {
      utl::error FLW 132 "no launch or capture clock pin on the hold path through $name"
    }
    lassign $points launch capture
    lassign [lindex $launch end] launch_pin launch_time launch_edge launch_cell
    lassign [lindex $capture end] capture_pin capture_time capture_edge capture_cell
    set launch_early [expr {$launch_time - [dict get $worst launch_edge]}]
    set capture_late [expr {$capture_time - [dict get $worst capture_edge]}]
    set check_skew [expr {$capture_late - $launch_early + [dict get $worst crpr]}]
    set nominal_skew [expr {[mid_arrival $capture_pin $capture_edge [dict get $worst capture_clock]] \
      - [mid_arrival $launch_pin $launch_edge [dict get $worst launch_clock]]}]

    # Lowest shared clock instance
    set parting ""
    set gate 0
    foreach a [lrange $launch 0 end-1] b [lrange $capture 0 end-1] {
      if {$a eq "" || $b eq "" || [point_owner [lindex $a 0]] ne [point_owner [lindex $b 0]]} break
      set parting [point_owner [lindex $a 0]]
      if {[string match ICG* [lindex $a 3]]} {
        set gate 1
      }
    }

    set end_pin [lindex [dict get $worst launch] end 0]
    set end_cell [lindex [dict get $worst launch] end 3]
    set launch_kind [kind_of [dict get $worst start_kind] $launch_cell]
    set capture_kind [kind_of [dict get $worst end_kind] $end_cell]
    if {$capture_kind in {register latch SRAM}} {
      set capture_kind "$capture_kind [lindex [split $end_pin /] end]"
    }
    puts $table [join [list pin $root $name [dict get $worst slack] [ps $check_skew] [ps $nominal_skew] \
      [dict get $worst launch_clock] [dict get $worst capture_clock] $launch_kind $capture_kind \
      [dict get $worst start] $end_pin $parting $gate] \t]
  }
}
close $table
utl::info FLW 133 "[dict size $served] chains timed in [expr {[clock seconds] - $start}] s"
