# MIRRORING
# optimize_mirroring visits nets and cells in an order that follows their addresses in memory. In a session
# whose threads have created cells (the tree and its repair), those addresses change from run to run, and so
# did the flips of three of 23,000 mirrored cells in two runs of the tree stage from one database; the
# release 1.1 rebuild left global route from such a tree. A session that only reads the database lays its
# objects out the same way each time. So the database is written, mirrored in a session of its own
# (flow/mirror.tcl, one thread), and the orientations that it found are applied here. Sourced by the
# stages that mirror: detailed placement, scan stitch and tree.
proc mirror_cells {} {
  global stage_dir
  set block [ord::get_db_block]
  set ::env(MIRROR_DB) $stage_dir/premirror.odb
  set ::env(MIRROR_OUT) $stage_dir/mirror.txt
  file delete $stage_dir/mirror.txt
  write_db $stage_dir/premirror.odb
  if {[catch {exec openroad -exit -no_splash -threads 1 -log $stage_dir/mirror.log flow/mirror.tcl >& /dev/null}]
      || ![file exists $stage_dir/mirror.txt]} {
    utl::error FLW 151 "the mirroring session failed, see $stage_dir/mirror.log"
  }
  file delete $stage_dir/premirror.odb
  set file [open $stage_dir/mirror.txt]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  if {[llength $lines] != [llength [$block getInsts]]} {
    utl::error FLW 152 "the mirroring session listed [llength $lines] cells of [llength [$block getInsts]]"
  }
  set flipped 0
  foreach line $lines {
    if {![regexp {^(\S+) (\S+)$} $line -> name orient]} {
      utl::error FLW 153 "cannot read '$line' in $stage_dir/mirror.txt"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 154 "the mirroring session names $name, which is not in the stage's database"
    }
    if {[$inst getOrient] eq $orient} continue
    set location [$inst getLocation]
    $inst setOrient $orient
    $inst setLocation {*}$location
    incr flipped
  }
  utl::info FLW 155 "$flipped cells mirrored, as found in a session of their own"
}
