set corner $::env(CORNER)
set models [dict create late $::env(MODEL_LATE) early $::env(MODEL_EARLY)]

# CORNER
# Only this corner's libraries are read, as flow/views.tcl does when it writes the models.
if {$corner eq "ff"} {
  rename read_liberty read_liberty_file
  proc read_liberty {file} {
    read_liberty_file [string map {_SS_ _FF_} $file]
  }
}

source flow/common.tcl
set_thread_count 4

# MODEL CONDITIONS
# write_timing_model keeps the driving cells, sets aside port delays, port loads and derates, times
# every input from an ideal edge at 0 and leaves clock uncertainty to the parent. The session does the
# same. The clock ports get no driving cell, as in the models' own sessions, and every port budget is
# read at 0 without its reference register, so that a slack gives the port's requirement against the
# clock edge at the clock port.
rename set_driving_cell set_driving_cell_all
proc set_driving_cell {args} {
  set data_ports [lmap port [all_inputs -no_clocks] { get_name $port }]
  set ports {}
  foreach port [lindex $args end] {
    if {[get_name $port] in $data_ports} { lappend ports $port }
  }
  set_driving_cell_all {*}[lrange $args 0 end-1] $ports
}

proc port_budget_at_zero {command arguments} {
  set options {}
  set positional {}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    if {$word eq "-reference_pin"} {
      incr i
    } elseif {$word eq "-clock"} {
      lappend options $word [lindex $arguments [incr i]]
    } elseif {[string match -* $word] && ![string is double -strict $word]} {
      lappend options $word
    } else {
      lappend positional $word
    }
  }
  if {[llength $positional] != 2} {
    utl::error FLW 100 "$command $arguments: expected a delay and a port list"
  }
  ${command}_budget {*}$options 0 [lindex $positional 1]
}

foreach command {set_input_delay set_output_delay} {
  rename $command ${command}_budget
  proc $command {args} "port_budget_at_zero $command \$args"
}

set ::clock_tree_built 1
load_stage final
read_spef $build_dir/final/$design_top.spef

unset_timing_derate
set_load 0 [all_outputs]
foreach clock [all_clocks] {
  set_clock_uncertainty -setup 0 $clock
  set_clock_uncertainty -hold 0 $clock
}

source flow/model_tables.tcl

# BLOCK TIMING
# The worst slack over every register that the port reaches, for one edge of the port.
proc port_slack {port clock edge delay} {
  set ends [find_timing_paths -${edge}_from [get_ports $port] -path_delay $delay \
    -group_path_count 1000 -endpoint_path_count 1]
  set slack {}
  foreach end $ends {
    if {[$end is_output_delay] || [$end is_unconstrained] || [get_name [$end target_clk]] ne $clock} continue
    set value [sta::time_sta_ui [$end slack]]
    if {$slack eq "" || $value < $slack} { set slack $value }
  }
  if {$slack eq ""} {
    utl::error FLW 104 "$port: no $delay path from its $edge edge to a register"
  }
  return $slack
}

# COMPARISON
# Setup and hold are scalar in the models and compared as they are, at a sample of the inputs. Both models
# carry the same input arcs. Clock to output is compared at every output and for every clock that the
# model relates it to, the late model against the block's latest arrival and the early model against its
# earliest. It is looked up at the port's own load, the capacitance that the model gives the pin, which is
# the load at which the block's arrival was taken. The lookup is linear between the same two load points
# that the model's writer used for the block's own driver, so model and block agree to the file's rounding
# and single precision, well under 0.001 ps. The tolerance is a hundred times that, and far below a gate
# delay.
set tolerance 0.1
set inputs {smp_valid clk smp_data[0] clk smp_data[31] clk ssb_strobe clk pt_in_valid clk pt_in_data[0] clk
  pt_in_data[255] clk cfg_req cfg_clk cfg_addr[11] cfg_clk cfg_wdata[0] cfg_clk scan_in[0] clk scan_in[15] clk}

set texts {}
dict for {arrival model} $models {
  set file [open $model]
  dict set texts $arrival [read $file]
  close $file
}

set rows {}
foreach {port clock} $inputs {
  set period [get_property [get_clocks $clock] period]
  foreach edge {rise fall} {
    set setup [expr {$period - [port_slack $port $clock $edge max]}]
    set hold [expr {-[port_slack $port $clock $edge min]}]
    dict for {arrival text} $texts {
      set pin [read_model_pin $text $port]
      lappend rows [list $arrival $port $clock setup $edge \
        [table_value [model_arc $pin $port $clock setup_rising ${edge}_constraint] 0] $setup]
      lappend rows [list $arrival $port $clock hold $edge \
        [table_value [model_arc $pin $port $clock hold_rising ${edge}_constraint] 0] $hold]
    }
  }
}

foreach port [all_outputs] {
  set name [get_name $port]
  foreach {arrival delay} {late max early min} {
    set pin [read_model_pin [dict get $texts $arrival] $name]
    set load [dict get $pin capacitance]
    set clocks [lmap arc [dict get $pin arcs] { dict get $arc related }]
    if {![llength $clocks]} {
      utl::error FLW 107 "[file tail [dict get $models $arrival]]: $name has no clock-to-output arc"
    }
    foreach clock $clocks {
      foreach edge {rise fall} {
        lappend rows [list $arrival $name $clock "clock to output" $edge \
          [table_value [model_arc $pin $name $clock rising_edge cell_$edge] $load] \
          [port_arrival $name $clock $edge $delay]]
      }
    }
  }
}

# REPORT
proc row_line {row} {
  lassign $row arrival port clock arc edge expected measured
  set difference [expr {$expected - $measured}]
  if {abs($difference) < 0.0005} { set difference 0 }
  return [format "%-6s %-18s %-8s %-16s %-5s %10.3f %10.3f %10.3f" $arrival $port $clock $arc $edge $expected \
    $measured $difference]
}

set heading [format "%-6s %-18s %-8s %-16s %-5s %10s %10s %10s" model port clock arc edge model block difference]
puts "[file tail [dict get $models late]] and [file tail [dict get $models early]] against the block at $corner,\
  in ps, tolerance $tolerance ps"
puts $heading
set misses {}
set counts {}
set worst {}
foreach row $rows {
  puts [row_line $row]
  lassign $row arrival port clock arc edge expected measured
  set difference [expr {abs($expected - $measured)}]
  set kind "$arrival $arc"
  dict incr counts $kind
  if {![dict exists $worst $kind] || $difference > [dict get $worst $kind]} { dict set worst $kind $difference }
  if {$difference > $tolerance} { lappend misses [row_line $row] }
}
puts ""
dict for {kind count} $counts {
  puts [format "%-30s %5d arcs, largest difference %.4f ps" $kind $count [dict get $worst $kind]]
}
if {[llength $misses]} {
  utl::error FLW 106 "[llength $misses] of [llength $rows] arcs differ from the block by more than $tolerance ps\
    at $corner:\n$heading\n[join $misses \n]"
}
puts "[llength $rows] arcs of the late and early model within $tolerance ps of the block at $corner"
exit
