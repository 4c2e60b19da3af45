source flow/common.tcl
set_thread_count 4

set ::clock_tree_built 1
load_stage eco2_route
set_layer_parasitics
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

# PORT BUFFERS
# cfg_rdata is its read-data register ANDed with cfg_ack, so its ports meet logic, and sign-off wants a
# buffer at each of them. The repair stage buffers only the four ports that met logic before, so the routed
# block gets these 32 here, each at its pin, and only their nets are routed again.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental
set added 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![regexp {^cfg_rdata\[(\d+)\]$} $port -> bit]} continue
  set pin [$bterm getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin] + $dbu), [$core xMax] - $dbu)}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin] + $dbu), [$core yMax] - $dbu)}]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [[$bterm getNet] getName] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name cfg_rdata_${bit}_port_buffer -net_name cfg_rdata_${bit}_port
  incr added
}
if {$added != 32} {
  utl::error FLW 140 "$added cfg_rdata ports found, 32 expected"
}
detailed_placement -incremental

# The incremental legalizer can leave a cell in a row of the other orientation (flow/eco.tcl).
set row_orients {}
foreach row [$block getRows] {
  dict set row_orients [[$row getBBox] yMin] [$row getOrient]
}
set flips {R0 MX MX R0 MY R180 R180 MY}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || [$inst isFixed]} continue
  set row_orient [dict get $row_orients [lindex [$inst getLocation] 1]]
  set orient [$inst getOrient]
  if {($row_orient eq "R0") == ($orient in {R0 MY})} continue
  set location [$inst getLocation]
  $inst setOrient [dict get $flips $orient]
  $inst setLocation {*}$location
}
check_placement -verbose

# TOUCHED NETS
set touched {}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    if {[dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    incr moved
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set file [open $stage_dir/touched.txt w]
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $file $name
}
close $file
utl::info FLW 141 "$added port buffers, $moved cells moved, [dict size $touched] nets left for the route"
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt

write_stage

set file [open $stage_dir/report.txt w]
puts $file "Port buffers\n"
puts $file "$added buffers on the cfg_rdata ports, $moved cells moved, [dict size $touched] nets left for the route"
close $file
