source flow/common.tcl
load_stage tapcell

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M9 STRAP PITCH
# pdngen gives a strap that covers the rows only in part no via stack, and a bank channel fed so dropped 6%.
# The pitch is therefore a quarter of the bank-pair pitch, and the straps are set so that one of each net
# lies wholly over the rows of every channel, 0.43 um inside its edges.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set strap_width 1.6
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend banks [list [expr {[[$inst getBBox] xMin] / double($dbu)}] [expr {[[$inst getBBox] xMax] / double($dbu)}]]
  }
}
set banks [lsort -real -index 0 $banks]
set strap_pitch [expr {([lindex $banks 2 0] - [lindex $banks 0 0]) / 4.0}]
set strap_step [expr {$strap_pitch / 2.0}]
set channel_x0 [expr {[lindex $banks 0 1] + $macro_halo}]
set channel_x1 [expr {[lindex $banks 1 0] - $macro_halo}]
set strap_margin [expr {($channel_x1 - $channel_x0 - $strap_step - $strap_width) / 2.0}]
if {$strap_margin < 0.2} {
  utl::error FLW 40 [format "bank channel of %.3f um has no room for two %.1f um straps" \
    [expr {$channel_x1 - $channel_x0}] $strap_width]
}
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set first_vss [expr {$channel_x0 + $strap_margin + $strap_width / 2.0}]
set strap_offset [expr {fmod($first_vss - $strap_step - $core_x0, $strap_pitch)}]
if {$strap_offset < $strap_width} {
  set strap_offset [expr {$strap_offset + $strap_pitch}]
}
utl::info FLW 41 [format "M9 straps at a pitch of %.4f um, first VDD strap centred %.4f um into the core" \
  $strap_pitch $strap_offset]

# CORE GRID
# Cell rails on M1 and M2, and M9 straps that reach the rails by via stacks through M3 to M8. The stacks are
# limited to two cuts a layer so that they take little from the signal layers, and every array is cut at a
# pitch of 114 nm because the default V6 and V8 arrays break the kit's cut spacing. The M9 straps are the
# supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
set strap_spacing [expr {floor(($strap_step - $strap_width) * 500) / 500.0}]
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch {0.114 0.114}

# SRAM GRIDS
# M5 straps cross each SRAM's M4 supply rails and rise to M8 straps over the macro, which meet the M9 straps.
# M8 stays over the SRAMs because an M8 strap over cell rows shadows the M2 rails that run parallel beneath it,
# and pdngen then finds no place for their stacks. The M5 straps stay at least 2 um clear of the pin column
# in either orientation.
foreach {grid master straps} {bank_sram fakeram_256x128 3 coefficient_sram fakeram7_64x256 7} {
  define_pdn_grid -name $grid -voltage_domains CORE -macro -orient {R0 MY} -cells $master \
    -halo [lrepeat 4 $macro_halo] -grid_over_boundary
  add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.72 -pitch 4.32 -offset 2.16 -number_of_straps $straps
  add_pdn_stripe -grid $grid -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.16
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M8} -max_rows 4 -cut_pitch {0.114 0.114}
  add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch {0.114 0.114}
}

pdngen

# CHANNEL STRAPS
# Each bank channel and the east strip must hold a whole VDD and a whole VSS strap over its rows.
set edges [lmap bank $banks {lindex $bank 1}]
set starts [concat [lmap bank [lrange $banks 1 end] {lindex $bank 0}] [list [expr {[[$block getCoreArea] xMax] / double($dbu) + $macro_halo}]]]
foreach edge $edges start $starts {
  set row_x0 [expr {$edge + $macro_halo}]
  set row_x1 [expr {$start - $macro_halo}]
  if {$row_x1 - $row_x0 < 2 * $strap_width} continue
  foreach net {VDD VSS} {
    set covered 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
        if {[$box xMin] >= $row_x0 * $dbu - 1 && [$box xMax] <= $row_x1 * $dbu + 1
            && [$box yMax] - [$box yMin] > 0.9 * [[$block getCoreArea] dy]} {
          set covered 1
        }
      }
    }
    if {!$covered} {
      utl::error FLW 42 [format "no whole %s strap over the rows from %.3f to %.3f um" $net $row_x0 $row_x1]
    }
  }
}

# Unconnected supply pins
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_stage
report_stage "Power grid"
