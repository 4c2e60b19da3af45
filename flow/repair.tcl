source flow/common.tcl
load_stage place
set_layer_parasitics
set_dont_use $dont_use_cells
estimate_parasitics -placement

# PORT BUFFERS
# These ports meet logic straight from synthesis (cfg_rdata is its read-data register ANDed with cfg_ack),
# and buffer_ports would stack a second buffer on every other port. Each gets a buffer at its pin, which
# detailed placement then legalizes.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set port_cells {
  cfg_rst_n   BUFx4f_ASAP7_75t_L
  pt_in_valid BUFx4f_ASAP7_75t_L
  scan_en     BUFx4f_ASAP7_75t_L
  irq         BUFx2_ASAP7_75t_L
}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend port_cells cfg_rdata\[$bit\] BUFx2_ASAP7_75t_L
}
foreach {port cell} $port_cells {
  set bterm [$block findBTerm $port]
  set pin [$bterm getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin] + $dbu), [$core xMax] - $dbu)}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin] + $dbu), [$core yMax] - $dbu)}]
  set name [string map {[ _ ] {}} $port]
  insert_buffer -buffer_cell $cell -net [[$bterm getNet] getName] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name ${name}_port_buffer -net_name ${name}_port
}
set port_buffers [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] *_port_buffer*]]
if {$port_buffers != [llength $port_cells] / 2} {
  utl::error FLW 310 "$port_buffers port buffers placed, [expr {[llength $port_cells] / 2}] expected"
}

# DESIGN RULES
repair_design -slew_margin 10 -cap_margin 10

# SETUP AT SS
repair_timing -setup -setup_margin 10 -repair_tns 100

check_supplies 0

estimate_parasitics -placement
write_stage
report_stage "Timing repair"
