# PORT GUARD
# Sourced by the second ECO round (flow/flow.mk writes it into that round's script, after the hold repair).
#
# Each ECO route rerouted input port nets that its round had not touched. In the release 1.1 build the net
# of pt_in_data[7] went from 14.1 to 9.1 to 3.6 fF over the two ECO routes, and that of pt_in_data[8] from
# 11.8 to 7.5 fF in the second, which took 5 to 9 ps off their hold paths at FF through the port's driving
# cell: each route left a pass-through input at 0.0 to 0.4 ps in the final report that the round before it
# had repaired to 8 ps. So, after this round's hold repair, every hold path at FF from an input port with
# less than the block's 8 ps margin and a guard of 10 ps (the largest loss seen, rounded up) gets a hold
# buffer ahead of its endpoint, up to three, until it has that much. The buffers are named hold_guard_N.
# Setup on these paths has 68 ps or more at SS (Interface, section Port timing), against about 25 ps for
# an HB1xp67 at SS, and the final stage and sign-off time it.
set port_guard 10.0
set guard_cell [lindex [get_lib_cells */HB1xp67_ASAP7_75t_L] 0]
set guard_count 0
set guard_dbu [[ord::get_db_block] getDbUnitsPerMicron]
set guard_limit [expr {1e12 * $hold_margin + $port_guard}]
for {set guard_pass 0} {$guard_pass < 3} {incr guard_pass} {
  set guard_ends [find_timing_paths -path_delay min -corner ff -from [all_inputs -no_clocks] \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max $guard_limit]
  if {![llength $guard_ends]} break
  foreach guard_end $guard_ends {
    set guard_pin [$guard_end pin]
    set guard_iterm [sta::sta_to_db_pin $guard_pin]
    if {$guard_iterm eq "NULL"} {
      utl::error FLW 136 "port guard: the endpoint [get_full_name $guard_pin] is not an instance pin"
    }
    lassign [[$guard_iterm getInst] getLocation] guard_x guard_y
    insert_buffer -buffer_cell $guard_cell -load_pins [get_pins [get_full_name $guard_pin]] \
      -location [list [expr {$guard_x / double($guard_dbu)}] [expr {$guard_y / double($guard_dbu)}]] \
      -buffer_name hold_guard_$guard_count -net_name hold_guard_net_$guard_count
    incr guard_count
  }
  utl::info FLW 137 "port guard pass $guard_pass: [llength $guard_ends] input-port hold paths below\
    [format %.1f $guard_limit] ps at FF, one hold buffer each"
}
set guard_left [find_timing_paths -path_delay min -corner ff -from [all_inputs -no_clocks] \
  -group_path_count 100000 -endpoint_path_count 1 -slack_max $guard_limit]
utl::info FLW 138 "port guard: $guard_count hold buffers, [llength $guard_left] input-port hold paths still below\
  [format %.1f $guard_limit] ps at FF"
