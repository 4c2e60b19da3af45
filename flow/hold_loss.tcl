# HOLD LOSS OF A ROUTE: one side
# Times hold at FF on one routed database with its extracted SPEF, and writes each endpoint's slack and the
# nets on its worst hold path. flow/hold_loss.py joins two such tables (the database that an ECO round
# repaired on, and the one after that round's route) with the two SPEFs, to show what the route took.
#
# LOSS_DB, LOSS_SPEF: the database and its SPEF. LOSS_TABLE: the table written.
# LOSS_ENDPOINTS: a file of endpoint pins to time, one a line; without it, every endpoint with less than
# LOSS_LIMIT ps of hold slack is timed. LOSS_UNROUTED: a file to write the signal nets without wires to,
# which on a round's database are the nets whose wires the round removed or that it added (the resizer
# removes the wires of the nets that it changes, so the round's own list, touched.txt, misses those).
#
# One corner per session: with both loaded, the fast view gets slow delays in places.
rename read_liberty read_liberty_file
proc read_liberty {file} {
  read_liberty_file [string map {_SS_ _FF_} $file]
}

source flow/common.tcl
set_thread_count 4
set ::clock_tree_built 1

foreach name {LOSS_DB LOSS_SPEF LOSS_TABLE} {
  if {![info exists ::env($name)]} {
    utl::error FLW 140 "$name is not set"
  }
}
foreach file [list $::env(LOSS_DB) $::env(LOSS_SPEF)] {
  if {![file readable $file]} {
    utl::error FLW 141 "$file is missing"
  }
}

read_db $::env(LOSS_DB)
set_layer_parasitics
if {[info exists ::env(LOSS_UNROUTED)]} {
  set file [open $::env(LOSS_UNROUTED) w]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"} {
      puts $file [$net getName]
    }
  }
  close $file
}
read_spef $::env(LOSS_SPEF)
# As in the final stage: the constraints after the SPEF, so that the port budgets refer to the register
# picked on the extracted tree.
read_constraints
check_constraints

# Endpoint, slack in ps, then each net of the worst path, from the start. Each net is taken at its load pin,
# since a port's pin has no net of its own in OpenSTA. A search frees the paths of the one before, so each
# endpoint's row is written right after its search.
set out [open $::env(LOSS_TABLE) w]
proc write_rows {out ends} {
  foreach end $ends {
    set nets {}
    foreach pin [lreverse [[$end path] pins]] {
      if {[$pin is_driver]} continue
      lappend nets [get_full_name [$pin net]]
    }
    puts $out [join [concat [list [get_full_name [$end pin]] [format %.2f [expr {1e12 * [$end slack]}]]] $nets] \t]
  }
  return [llength $ends]
}

set count 0
if {[info exists ::env(LOSS_ENDPOINTS)]} {
  set file [open $::env(LOSS_ENDPOINTS)]
  set names [lsearch -all -inline -not [split [string trim [read $file]] \n] {}]
  close $file
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      utl::error FLW 142 "endpoint $name is not in $::env(LOSS_DB)"
    }
    incr count [write_rows $out [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1]]
  }
} else {
  # -slack_max is in the constraints' unit, ps.
  set limit [expr {[info exists ::env(LOSS_LIMIT)] ? $::env(LOSS_LIMIT) : 8.0}]
  incr count [write_rows $out [find_timing_paths -path_delay min -slack_max $limit -group_path_count 100000 \
    -endpoint_path_count 1]]
}
close $out
utl::info FLW 143 "$count hold endpoints written to $::env(LOSS_TABLE)"
