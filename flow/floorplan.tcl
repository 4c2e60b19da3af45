source flow/common.tcl

# NETLIST
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $build_dir/synth/$design_top.v
link_design $design_top
read_constraints
check_constraints

# OUTLINE
# Fixed at RTL freeze. The second full pass routed 25,857 um2 of cells, taps and macros, and the third pass's
# synthesis maps 1.2% more cell area. A 2:1 core of 582 rows holds about 26,000 um2 at 52.6%, under the 53%
# target with room for repair. Width is on the site grid, height on whole rows.
set db [ord::get_db]
set block [ord::get_db_block]
set site [[$db findLib asap7sc7p5t_28_L_1x_220121a] findSite asap7sc7p5t]
set dbu [$block getDefUnits]
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]
set core_rows 582
set core_height [expr {$core_rows * $row_height}]
set core_width [expr {$site_width * round(2.0 * $core_height / $site_width)}]

# The margin is a whole number of sites, rows and M4 tracks, so the core origin stays on every grid.
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set sizing [format "core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]
utl::info FLW 10 $sizing

# MACROS
source flow/macros.tcl

write_stage
report_stage "Floorplan\n\n$sizing"
