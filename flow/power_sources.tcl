# Writes the [power] sources of signoff/ssbs.toml from the power-grid database: one feed point on each
# full-height M9 strap of VDD and VSS at every landing row of the parent grid. The parent's straps cross the
# block's M9 supply pins at a pitch of 32.4 um, starting 15.0 um above the die's lower edge,
# as the integration notes of the interface document state. Run: openroad -exit flow/power_sources.tcl
# with BUILD_DIR, DESIGN_TOP and OUT set; it writes the table to OUT, which is pasted into ssbs.toml.
set landing_pitch 32.4
set landing_first 15.0

read_db $::env(BUILD_DIR)/pdn/$::env(DESIGN_TOP).odb
set block [ord::get_db_block]
set die [$block getDieArea]
set top_um [expr {[$die yMax] / 1000.0}]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set lines {}
foreach net {VDD VSS} {
  set points {}
  set straps 0
  set count 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      set ylo [expr {[$box yMin] / $dbu}]
      set yhi [expr {[$box yMax] / $dbu}]
      # Only straps that run the whole core height are supply pins; short pieces over macros are not.
      if {$yhi - $ylo < 0.9 * $top_um} continue
      incr straps
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set row {}
      for {set y $landing_first} {$y < $yhi} {set y [expr {$y + $landing_pitch}]} {
        lappend row [format {["M9", %.3f, %.3f]} $x $y]
      }
      lappend points "  [join $row {, }],"
      incr count [llength $row]
    }
  }
  if {$straps == 0} {
    error "no full-height M9 strap on $net"
  }
  lappend lines "sources.$net = \[\n[join [lsort -dictionary $points] \n]\n\]"
  set lines [linsert $lines end-1 "# $net: $straps straps, $count feed points"]
}
# Written to a file: long lines printed through the tool's logger come out garbled.
set file [open $::env(OUT) w]
puts $file [join $lines \n]
close $file
