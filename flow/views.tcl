set view $::env(VIEW)
set corner ""
set arrival ""
regexp {^(ss|ff)_(late|early|pair)$} $view -> corner arrival

# READ-BACK CHECK
# A fresh session with only the kit's technology LEF, the abstract and the four timing models. The signal
# pins of the abstract and the pins of each model must be the same set, and both supplies must be M9 pins.
# The abstract must have the final database's die size, each signal pin its side and layer there, and an
# obstruction over the whole die on M1 to M9 and the vias between them, with V9 and Pad left open.
if {$view eq "check"} {
  set design_top $::env(DESIGN_TOP)
  set stage_dir $::env(STAGE_DIR)
  set models {}
  foreach model_corner {ss ff} {
    foreach model_arrival {late early} {
      lappend models ${design_top}_${model_corner}_$model_arrival
    }
  }

  # A view that reads only in part would still be compared on what was read, so any warning fails.
  utl::teeStringBegin
  read_lef -tech $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
  read_lef -library $stage_dir/$design_top.lef
  foreach model $models {
    read_liberty $stage_dir/$model.lib
  }
  set log [utl::teeStringEnd]
  set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) .*$} $log]
  if {[llength $warnings]} {
    utl::error FLW 10 "views read with warnings:\n[join $warnings \n]"
  }

  # ABSTRACT PINS
  set master [[ord::get_db] findMaster $design_top]
  if {$master eq "NULL"} {
    utl::error FLW 11 "$design_top.lef has no macro $design_top"
  }
  set lef_pins {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend lef_pins [$mterm getName]
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M9"} { dict set supplies [$mterm getName] 1 }
      }
    }
  }
  foreach supply {VDD VSS} {
    if {![dict exists $supplies $supply]} {
      utl::error FLW 12 "$design_top.lef has no $supply pin on M9"
    }
  }
  puts "$design_top.lef: [llength $lef_pins] signal pins, supply pins [dict keys $supplies] on M9"

  # MODEL PINS
  foreach model $models {
    set lib_pins {}
    foreach pin [get_lib_pins -of_objects [get_lib_cells $model/$design_top]] {
      if {![$pin is_bus]} { lappend lib_pins [get_name $pin] }
    }
    set only_lef {}
    foreach pin $lef_pins {
      if {$pin ni $lib_pins} { lappend only_lef $pin }
    }
    set only_lib {}
    foreach pin $lib_pins {
      if {$pin ni $lef_pins} { lappend only_lib $pin }
    }
    if {[llength $only_lef] || [llength $only_lib]} {
      utl::error FLW 13 "$model.lib and $design_top.lef differ: only in the LEF {$only_lef},\
        only in the Liberty {$only_lib}"
    }
    puts "$model.lib: [llength $lib_pins] pins, the signal pins of $design_top.lef"
  }

  # ABSTRACT OBSTRUCTION
  set lef_dbu [[ord::get_db] getDbuPerMicron]
  set width [$master getWidth]
  set height [$master getHeight]
  set shapes {}
  set whole {}
  foreach box [$master getObstructions] {
    set name [[$box getTechLayer] getName]
    dict lappend shapes $name [format "(%g %g %g %g)" [expr {[$box xMin] / double($lef_dbu)}] \
      [expr {[$box yMin] / double($lef_dbu)}] [expr {[$box xMax] / double($lef_dbu)}] \
      [expr {[$box yMax] / double($lef_dbu)}]]
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
      dict set whole $name 1
    }
  }
  set closed {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9}
  set open {V9 Pad}
  set faults {}
  foreach name $closed {
    if {![dict exists $whole $name]} {
      set found [expr {[dict exists $shapes $name] ? [join [dict get $shapes $name]] : "nowhere"}]
      lappend faults "$name: not obstructed over the die, obstructed $found"
    }
  }
  foreach name $open {
    if {[dict exists $shapes $name]} {
      lappend faults "$name: obstructed [join [dict get $shapes $name]], must be open"
    }
  }
  if {[llength $faults]} {
    utl::error FLW 19 "$design_top.lef is not obstructed as a parent needs it:\n[join $faults \n]"
  }
  puts "$design_top.lef: obstructed over the whole die on [join $closed], open on [join $open]"

  # ABSTRACT AGAINST THE DATABASE
  # The final database goes into a second database of the session, so the abstract's master is not
  # mixed with the block's own.
  set final_db [odb::dbDatabase_create]
  odb::read_db $final_db $::env(BUILD_DIR)/final/$design_top.odb
  set block [[$final_db getChip] getBlock]
  set die [$block getDieArea]
  set die_size [format "%.3f x %.3f" [expr {[$die dx] / double([$block getDbUnitsPerMicron])}] \
    [expr {[$die dy] / double([$block getDbUnitsPerMicron])}]]
  set lef_size [format "%.3f x %.3f" [expr {$width / double($lef_dbu)}] [expr {$height / double($lef_dbu)}]]
  if {$lef_size ne $die_size} {
    utl::error FLW 16 "$design_top.lef is $lef_size um, the final die $die_size um"
  }

  # A pin's side is the edge nearest to its shape.
  proc pin_sides {boxes x0 y0 x1 y1} {
    set found {}
    foreach {layer box} $boxes {
      set distances [list \
        W [expr {[$box xMin] - $x0}] E [expr {$x1 - [$box xMax]}] \
        S [expr {[$box yMin] - $y0}] N [expr {$y1 - [$box yMax]}]]
      set side [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
      lappend found "$side $layer"
    }
    return [lsort -unique $found]
  }

  set lef_sides {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] { lappend boxes [[$box getTechLayer] getName] $box }
    }
    dict set lef_sides [$mterm getName] [pin_sides $boxes 0 0 $width $height]
  }
  set differences {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] { lappend boxes [[$box getTechLayer] getName] $box }
    }
    set name [$bterm getName]
    set sides [pin_sides $boxes [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    if {![dict exists $lef_sides $name]} {
      lappend differences "$name: not in the LEF, [join $sides ", "] in the database"
    } elseif {[dict get $lef_sides $name] ne $sides} {
      lappend differences "$name: [join [dict get $lef_sides $name] ", "] in the LEF, [join $sides ", "] in the database"
    }
    dict unset lef_sides $name
  }
  foreach name [dict keys $lef_sides] {
    lappend differences "$name: not in the database"
  }
  if {[llength $differences]} {
    utl::error FLW 17 "$design_top.lef and the final database differ in [llength $differences] pins:\n[join $differences \n]"
  }
  puts "$design_top.lef: $lef_size um, and the side and layer of each of the [llength $lef_pins] signal pins, as in\
    the final database"
  exit
}

# PARENT WITH THE PAIR
# A parent that holds only the block reads the late model with read_liberty -max and the early one with
# -min, as integration will. Its latest and earliest arrival at each output must be the late and early
# arc at the load that the parent puts on the pin.
if {$arrival eq "pair"} {
  set design_top $::env(DESIGN_TOP)
  set stage_dir $::env(STAGE_DIR)
  source flow/model_tables.tcl

  utl::teeStringBegin
  read_lef -tech $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
  read_lef -library $stage_dir/$design_top.lef
  read_liberty -max $stage_dir/${design_top}_${corner}_late.lib
  read_liberty -min $stage_dir/${design_top}_${corner}_early.lib
  set log [utl::teeStringEnd]
  set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) .*$} $log]
  if {[llength $warnings]} {
    utl::error FLW 20 "the $corner pair read with warnings:\n[join $warnings \n]"
  }

  # Every signal pin of the abstract is wired to a parent port of its own name.
  set master [[ord::get_db] findMaster $design_top]
  set ports {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    set index -1
    regexp {^(.*)\[(\d+)\]$} $name -> name index
    if {![dict exists $ports $name] || $index > [lindex [dict get $ports $name] 1]} {
      dict set ports $name [list [string tolower [$mterm getIoType]] $index]
    }
  }
  set declarations {}
  set connections {}
  dict for {name port} $ports {
    lassign $port direction last
    lappend declarations "  $direction [expr {$last >= 0 ? "\[$last:0\] " : ""}]$name;"
    lappend connections ".$name\($name\)"
  }
  set netlist $stage_dir/${corner}_parent.v
  set file [open $netlist w]
  puts $file "module ${design_top}_parent ([join [dict keys $ports] ", "]);"
  puts $file [join $declarations \n]
  puts $file "  $design_top block ([join $connections ", "]);"
  puts $file "endmodule"
  close $file
  read_verilog $netlist
  link_design ${design_top}_parent

  # Each output is compared over every clock-to-output arc that it has in both models. The clocks are
  # propagated, as in a parent after its tree. An ideal clock would take the model's clock tree path out of
  # each arc. The clock period does not enter an arrival.
  set late_file [open $stage_dir/${design_top}_${corner}_late.lib]
  set late_text [read $late_file]
  close $late_file
  set early_file [open $stage_dir/${design_top}_${corner}_early.lib]
  set early_text [read $early_file]
  close $early_file

  set parent_load 10.0
  set_load $parent_load [all_outputs]
  set outputs {}
  set clocks {}
  foreach port [all_outputs] {
    set name [get_name $port]
    set late_pin [read_model_pin $late_text $name]
    set early_pin [read_model_pin $early_text $name]
    foreach arc [dict get $late_pin arcs] {
      dict set clocks [dict get $arc related] 1
    }
    lappend outputs $name $late_pin $early_pin
  }
  foreach clock [dict keys $clocks] {
    create_clock -name $clock -period 1000 [get_ports $clock]
  }
  set_propagated_clock [all_clocks]
  foreach {name late_pin early_pin} $outputs {
    foreach arc [dict get $late_pin arcs] {
      set_output_delay 0 -clock [dict get $arc related] -add_delay [get_ports $name]
    }
  }

  set rows 0
  set worst 0
  set misses {}
  foreach {name late_pin early_pin} $outputs {
    set load [expr {$parent_load + [dict get $late_pin capacitance]}]
    foreach arc [dict get $late_pin arcs] {
      set clock [dict get $arc related]
      foreach edge {rise fall} {
        set late [table_value [model_arc $late_pin $name $clock rising_edge cell_$edge] $load]
        set early [table_value [model_arc $early_pin $name $clock rising_edge cell_$edge] $load]
        foreach {delay expected} [list max $late min $early] {
          set difference [expr {[port_arrival $name $clock $edge $delay] - $expected}]
          incr rows
          if {abs($difference) > abs($worst)} { set worst $difference }
          if {abs($difference) > 0.1} {
            lappend misses [format "%-18s %-4s %-4s %10.3f %10.3f" $name $edge $delay $expected $difference]
          }
        }
      }
    }
  }
  if {$rows == 0 || [llength $misses]} {
    utl::error FLW 21 "the parent's arrivals differ from the $corner pair in [llength $misses] of $rows arcs\
      (model, parent less model, ps):\n[join $misses \n]"
  }
  puts [format "%s pair: %d arrivals at %d parent outputs, each the late or early arc within %.4f ps" \
    $corner $rows [expr {[llength $outputs] / 3}] [expr {abs($worst)}]]
  exit
}

# CORNER
# The FF models read the FF twin of every SS library that flow/common.tcl names.
if {$corner eq "ff"} {
  rename read_liberty read_liberty_file
  proc read_liberty {file} {
    read_liberty_file [string map {_SS_ _FF_} $file]
  }
}

source flow/common.tcl
set_thread_count 4

# CLOCK PORT DRIVE
# write_timing_model counts a clock port's driving cell into every arc, on top of the driver that the
# parent times itself, which makes hold at the parent look better than it is. OpenSTA can't remove a
# driving cell, and neither set_drive nor set_input_transition overrides one, so the clock ports are
# left out of set_driving_cell while the constraints are read. They then see an ideal edge.
if {$corner ne ""} {
  rename set_driving_cell set_driving_cell_all
  proc set_driving_cell {args} {
    set data_ports [lmap port [all_inputs -no_clocks] { get_name $port }]
    set ports {}
    foreach port [lindex $args end] {
      if {[get_name $port] in $data_ports} { lappend ports $port }
    }
    set_driving_cell_all {*}[lrange $args 0 end-1] $ports
  }
}

set ::clock_tree_built 1
load_stage final

# ABSTRACT AND CONSTRAINTS
# The constraints are written as this session resolved them, which fixes the register that each port
# budget refers to by name and leaves out the scripts that func.sdc sources.
if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/$design_top.lef
  write_sdc -no_timestamp $stage_dir/$design_top.sdc

  set file [open $stage_dir/$design_top.lef]
  set text [read $file]
  close $file

  # The writer obstructs the extent of the block's shapes on each metal and implant layer that holds any,
  # which leaves a 0.90 um strip along the south edge open, and no via layer. Its obstruction is replaced by
  # one over the whole die on M1 to M9 and every via layer between them. V9 and Pad stay open, so that the
  # parent's grid can land on the M9 supply pins.
  set die [[ord::get_db_block] getDieArea]
  set rectangle [format "0 0 %s %s" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
  set obstruction "\n  OBS\n"
  foreach layer {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9} {
    append obstruction "    LAYER $layer ;\n     RECT  $rectangle ;\n"
  }
  append obstruction "  END\n"
  set start [string first "\n  OBS\n" $text]
  set end [string first "\n  END\n" $text $start]
  if {$start < 0 || $end < 0} {
    utl::error FLW 22 "$design_top.lef has no obstruction to replace"
  }
  set text [string replace $text $start [expr {$end + 6}] $obstruction]

  # The abstract and the models are committed as built, so each one names the target that made it.
  set file [open $stage_dir/$design_top.lef w]
  puts -nonewline $file "# Generated by make views from the final database, do not edit\n$text"
  close $file
  exit
}

# TIMING MODEL
# Any net left partly without parasitics stops the model. A SPEF node of a net that has the name of an
# instance reads as a pin of that instance and is dropped with a warning, which leaves the net unloaded.
read_spef $build_dir/final/$design_top.spef
utl::redirectStringBegin
report_parasitic_annotation
set annotation [utl::redirectStringEnd]
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial > 0} {
  utl::error FLW 14 "$design_top.spef leaves nets partly unannotated, as report_parasitic_annotation\
    -report_unannotated lists:\n$annotation"
}

# The late and early model of a corner have one cell name, so that a parent reads them as a pair.
set library ${design_top}_${corner}_$arrival
set model $stage_dir/$library.lib
write_timing_model -library_name $library -cell_name $design_top $model

# SUPPLY PINS
# write_timing_model lists the supply ports as signal inputs, which the netlist doesn't have. They are
# rewritten as pg_pin groups at the library's nominal voltage, as the kit's own libraries have them.
set file [open $model]
set text [read $file]
close $file
regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage
foreach bterm [[ord::get_db_block] getBTerms] {
  set supply [$bterm getName]
  switch [$bterm getSigType] {
    POWER { set level $voltage; set type primary_power }
    GROUND { set level 0; set type primary_ground }
    default continue
  }
  set pin_group [format {pin\("%s"\) \{[^\}]*\}} $supply]
  set pg_group [format "pg_pin(\"%s\") {\n      voltage_name : %s;\n      pg_type : %s;\n    }" $supply $supply $type]
  if {![regsub $pin_group $text $pg_group text]} {
    utl::error FLW 15 "$model has no pin $supply"
  }
  regsub {(nom_voltage[^\n]*\n)} $text "\\1  voltage_map ($supply, $level);\n" text
}

# EARLY ARRIVAL
# write_timing_model has no early option and takes every clock-to-output arc from the late arrival, as
# the late arrival at the port's own load plus the slope of the block's driver over the load axis. Each
# cell_rise and cell_fall table of the early model is moved by the early arrival less the table's value
# at the port's load, which keeps that slope. The arrivals are taken without derates and port loads,
# which the writer also sets aside.
if {$arrival eq "early"} {
  source flow/model_tables.tcl
  unset_timing_derate
  set_load 0 [all_outputs]

  set shifts {}
  foreach port [all_outputs] {
    set name [get_name $port]
    set pin [read_model_pin $text $name]
    foreach arc [dict get $pin arcs] {
      if {[dict get $arc type] ne "rising_edge"} {
        utl::error FLW 23 "$name: [dict get $arc type] arc from [dict get $arc related], only rising_edge arcs\
          are moved"
      }
      set clock [dict get $arc related]
      foreach edge {rise fall} {
        set late [table_value [dict get $arc tables cell_$edge] [dict get $pin capacitance]]
        dict set shifts "$name $clock cell_$edge" [expr {[port_arrival $name $clock $edge min] - $late}]
      }
    }
  }

  set lines {}
  set moved 0
  foreach line [split $text \n] {
    if {[regexp {^\s*pin\("([^"]+)"\) \{$} $line -> name]} {
      set clock ""
      set table ""
    } elseif {[regexp {^\s*timing\(\) \{$} $line]} {
      set clock ""
      set table ""
    } elseif {[regexp {^\s*related_pin : "([^"]+)";$} $line -> clock]} {
    } elseif {[regexp {^\s*(\w+)\(\w+\) \{$} $line -> table]} {
    } elseif {[regexp {^(\s*)values\("([^"]*)"\);$} $line -> indent values]
        && [dict exists $shifts "$name $clock $table"]} {
      set shift [dict get $shifts "$name $clock $table"]
      set values [lmap value [split [string map {" " ""} $values] ,] { format %.5f [expr {$value + $shift}] }]
      set line "${indent}values(\"[join $values ,]\");"
      incr moved
    }
    lappend lines $line
  }
  if {$moved != [dict size $shifts]} {
    utl::error FLW 24 "$model: $moved of [dict size $shifts] clock-to-output tables found to move"
  }
  set text [join $lines \n]
  set spread [lmap shift [dict values $shifts] { expr {-$shift} }]
  puts [format "%s: %d clock-to-output tables moved to the early arrival, by %.3f to %.3f ps" \
    [file tail $model] $moved [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread]]
}

# ARC ORDER
# write_timing_model lists the arcs of a pin that more than one clock constrains in an order that changed
# between two builds with equal databases (rst_n and scan_en, against clk and cfg_clk), so two builds of
# one commit wrote models that differ only in that order. The timing groups of each pin are sorted by
# their text, so that equal timing gives equal files.
proc sort_timing_groups {text model} {
  set lines [split $text \n]
  set count [llength $lines]
  set out {}
  set moved 0
  set index 0
  while {$index < $count} {
    if {![regexp {^\s*timing\s*\(\s*\)\s*\{\s*$} [lindex $lines $index]]} {
      lappend out [lindex $lines $index]
      incr index
      continue
    }
    set groups {}
    while {$index < $count && [regexp {^\s*timing\s*\(\s*\)\s*\{\s*$} [lindex $lines $index]]} {
      set depth 0
      set group {}
      while {$index < $count} {
        set line [lindex $lines $index]
        lappend group $line
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        incr index
        if {$depth == 0} break
      }
      if {$depth != 0} {
        utl::error FLW 156 "$model: a timing group does not close"
      }
      lappend groups [join $group \n]
    }
    set sorted [lsort $groups]
    if {$sorted ne $groups} { incr moved }
    lappend out {*}$sorted
  }
  utl::info FLW 157 "$model: timing groups sorted, $moved pins reordered"
  return [join $out \n]
}
set text [sort_timing_groups $text $model]

set file [open $model w]
puts -nonewline $file "/* Generated by make views from the final database, do not edit */\n$text"
close $file
