source flow/common.tcl
load_stage place
set_layer_parasitics
set_dont_use $dont_use_cells
estimate_parasitics -placement

# PORT BUFFERS
# These four ports meet logic straight from synthesis, and buffer_ports would stack a second buffer on every
# other port. Each gets a buffer at its pin, which detailed placement then legalizes.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
foreach {port cell} {
  cfg_rst_n   BUFx4f_ASAP7_75t_L
  pt_in_valid BUFx4f_ASAP7_75t_L
  scan_en     BUFx4f_ASAP7_75t_L
  irq         BUFx2_ASAP7_75t_L
} {
  set bterm [$block findBTerm $port]
  set pin [$bterm getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin] + $dbu), [$core xMax] - $dbu)}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin] + $dbu), [$core yMax] - $dbu)}]
  insert_buffer -buffer_cell $cell -net [[$bterm getNet] getName] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name ${port}_port_buffer -net_name ${port}_port
}

# DESIGN RULES
repair_design -slew_margin 10 -cap_margin 10

# SETUP AT SS
repair_timing -setup -setup_margin 10 -repair_tns 100

check_supplies 0

estimate_parasitics -placement
write_stage
report_stage "Timing repair"
