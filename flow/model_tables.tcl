# MODEL TEXT
# A pin group of a timing model, read as text. A line in it that is not understood stops the session.
proc read_model_pin {text name} {
  set start [string first "pin(\"$name\") \{" $text]
  if {$start < 0} {
    utl::error FLW 101 "the model has no pin $name"
  }
  set depth 0
  set lines {}
  foreach line [split [string range $text $start end] \n] {
    set line [string trim $line]
    lappend lines $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth == 0} break
  }

  set pin [dict create capacitance {} arcs {}]
  foreach line [lrange $lines 1 end-1] {
    if {[regexp {^direction : \w+;$} $line]} continue
    if {[regexp {^capacitance : ([-0-9.eE+]+);$} $line -> value]} {
      dict set pin capacitance $value
    } elseif {$line eq "timing() \{"} {
      set arc [dict create related {} type {} tables {}]
    } elseif {[regexp {^related_pin : "([^"]+)";$} $line -> value]} {
      dict set arc related $value
    } elseif {[regexp {^timing_type : (\w+);$} $line -> value]} {
      dict set arc type $value
    } elseif {[regexp {^timing_sense : \w+;$} $line]} {
      continue
    } elseif {[regexp {^(\w+)\((\w+)\) \{$} $line -> table]} {
      set index {}
      set values {}
    } elseif {[regexp {^index_1\("([^"]*)"\);$} $line -> value]} {
      set index [split [string map {" " ""} $value] ,]
    } elseif {[regexp {^values\("([^"]*)"\);$} $line -> value]} {
      set values [split [string map {" " ""} $value] ,]
    } elseif {$line eq "\}" && [info exists table]} {
      dict set arc tables $table [list $index $values]
      unset table
    } elseif {$line eq "\}"} {
      dict lappend pin arcs $arc
    } else {
      utl::error FLW 102 "$name: model line not understood: $line"
    }
  }
  return $pin
}

proc model_arc {pin name related type table} {
  foreach arc [dict get $pin arcs] {
    if {[dict get $arc related] eq $related && [dict get $arc type] eq $type
        && [dict exists $arc tables $table]} {
      return [dict get $arc tables $table]
    }
  }
  utl::error FLW 103 "the model has no $type $table arc from $related to $name"
}

# Linear in the load, and extrapolated beyond the end points, as a Liberty reader looks it up.
proc table_value {table load} {
  lassign $table index values
  if {[llength $index] == 0} {
    return [lindex $values 0]
  }
  set last [expr {[llength $index] - 2}]
  set segment 0
  while {$segment < $last && $load > [lindex $index [expr {$segment + 1}]]} {
    incr segment
  }
  lassign [lrange $index $segment [expr {$segment + 1}]] x0 x1
  lassign [lrange $values $segment [expr {$segment + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# BLOCK ARRIVAL
# The latest or earliest arrival at an output for one edge, from the registers of one clock.
proc port_arrival {port clock edge delay} {
  set ends [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $port] -path_delay $delay \
    -group_path_count 1]
  if {![llength $ends]} {
    utl::error FLW 105 "$port: no $delay path from $clock to its $edge edge"
  }
  return [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]
}
