# MIRRORING SESSION
# Run by mirror_cells (flow/common.tcl) in a session of its own: reads the stage's database as it stood
# before mirroring, runs the detailed placer's mirroring, and writes each cell's name and orientation.
foreach name {MIRROR_DB MIRROR_OUT} {
  if {![info exists ::env($name)]} {
    utl::error FLW 150 "$name is not set"
  }
}
read_db $::env(MIRROR_DB)
optimize_mirroring
set file [open $::env(MIRROR_OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $file "[$inst getName] [$inst getOrient]"
}
close $file
