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
load_stage eco
set_layer_parasitics

# ECO ROUTE
# Routes the nets whose wires the ECO stage removed, along the guides that it stored, over the wires of every
# other net, and fills the rows again. When the ECO changed nothing, every net is still routed and the
# filled database passes on as it is.
if {[design_is_routed]} {
  utl::info FLW 90 "every net is routed, so the ECO route changes nothing"
  set violations 0
  set routed 0
} else {
  set_routing_layers -signal M2-M7 -clock M4-M7

  # The router can stop with DRT-1231 when it rips up a net that the round did not touch and finds a pin
  # of that net without an access point. The net then loses its wires too and the route is run again.
  set block [ord::get_db_block]
  set retries 0
  while 1 {
    utl::teeStringBegin
    set failed [catch {
      detailed_route \
        -output_drc $stage_dir/drc.rpt \
        -droute_end_iter 64 \
        -verbose 1
    } message]
    set output [utl::teeStringEnd]
    if {!$failed} break

    # The error's own text is only in the router's output, so the pin is read from there.
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin] || [incr retries] > 3} {
      error $message
    }
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} {
      error $message
    }
    utl::warn FLW 93 "pin $pin has no access point, so net [[$iterm getNet] getName] is routed again"
    odb::dbWire_destroy [[$iterm getNet] getWire]
  }
  if {![design_is_routed]} {
    utl::error FLW 91 "nets are left unrouted after the ECO"
  }
  filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  check_placement -verbose
  check_supplies
  set violations 0
  if {[file exists $stage_dir/drc.rpt]} {
    set file [open $stage_dir/drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
  }
  set routed 1
}

write_stage

# REPORT
set file [open $stage_dir/report.txt w]
puts $file "ECO route\n"
puts $file "runtime [expr {[clock seconds] - $stage_start}] s"
puts $file [expr {$routed ? "$violations violations left by the router, $retries nets routed again for a pin without access point" : "nothing to route"}]
close $file
if {$violations} {
  utl::warn FLW 92 "the router left $violations violations, listed in $stage_dir/drc.rpt"
}
