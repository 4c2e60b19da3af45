# CORNERS
# As in flow/cts.tcl, each SS library is read with its FF twin.
define_corners ss ff
rename read_liberty read_liberty_file
proc read_liberty {file} {
  read_liberty_file -corner ss $file
  read_liberty_file -corner ff [string map {_SS_ _FF_} $file]
}

source flow/common.tcl
set_thread_count 12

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
  set full 0
} else {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set block [ord::get_db_block]

  # Routed over the kept wires, the router can stop with DRT-1231 on a pin of a net that the round did not
  # touch (the third and fifth passes). In its search and repair iterations a worker takes in every pin
  # that a wire end or via of the net inside its box lands on, and then needs one of that pin's access
  # points, as computed in this session, inside the box. A kept wire that lands on the pin at a point that
  # is not among them, at a box edge, stops the route. The stage then ends with the pin written to
  # access_error.txt, and flow/flow.mk starts this script again with ECO_ROUTE=full, which removes the
  # wires of every signal net and routes the whole block along the stored guides, as the stage did before
  # it kept wires.
  set full [expr {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) eq "full"}]
  if {$full} {
    set file [open $stage_dir/access_error.txt]
    set pin [string trim [read $file]]
    close $file
    set cleared 0
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    utl::warn FLW 94 "the route over the kept wires stopped on $pin without access point, so the wires of\
      all $cleared routed signal nets are removed and the block is routed again"
  }
  # The error's own text is only in the router's output, since the Tcl error of a tool command carries
  # only the message id.
  utl::teeStringBegin
  set failed [catch {
    detailed_route \
      -output_drc $stage_dir/drc.rpt \
      -droute_end_iter 64 \
      -verbose 1
  } message]
  set output [utl::teeStringEnd]
  if {$failed} {
    if {!$full && [regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin]} {
      set file [open $stage_dir/access_error.txt w]
      puts $file $pin
      close $file
    }
    error $message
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
if {!$routed} {
  puts $file "nothing to route"
} elseif {$full} {
  puts $file "route over the kept wires stopped on $pin without access point (DRT-1231), full route"
  puts $file "$violations violations left by the router"
} else {
  puts $file "routed over the kept wires"
  puts $file "$violations violations left by the router"
}
close $file
if {$violations} {
  utl::warn FLW 92 "the router left $violations violations, listed in $stage_dir/drc.rpt"
}
