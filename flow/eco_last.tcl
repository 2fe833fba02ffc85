set ::clock_tree_built 1
source flow/setup.tcl
set block [ord::get_db_block]

# CLOCK DRIVERS WITH NO LARGER SIZE
# A clock buffer that the passes have sized to sg13g2_buf_16 can still leave its far sinks over
# the slew limit when the slew comes from the wire. Run 037's sign-off had 6 sinks at 175 ps at
# the typical corner (0.218 ns slow) behind clkbuf_3_1_0 of the slice-5 addend tree, a buf_16
# placed 230 um from its six registers with 245 fF of wire. Such a driver moves to the middle of
# its sinks, and its nets lose their wires and are routed below.
set spef $::env(BUILD)/route_last_before.spef
exec env INPUT=$::env(INPUT) SPEF=$spef CORNERS=slow openroad -no_init -no_splash -exit flow/extract.tcl \
  > $::env(BUILD)/logs/5_7_extract_before.log 2>@1
read_signoff_spef $spef

proc clock_drivers_over {limit} {
  set drivers [dict create]
  foreach pin [get_pins -hierarchical -filter "is_clock == 1"] {
    if {[get_property $pin direction] ne "input" || [get_property $pin slew_max] <= $limit} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] == 1} {
      dict lappend drivers [get_full_name [get_cells -of_objects $driver]] [get_full_name $pin]
    }
  }
  return $drivers
}

set moved_drivers {}
dict for {name pins} [clock_drivers_over 0.2] {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {$master ne "sg13g2_buf_16"} {
    error "ECO last: $name ($master) drives [llength $pins] clock pins over 0.2 ns and has a larger size, which the passes give"
  }
  set output [$inst findITerm X]
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm getInst] eq $inst} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  set box [$inst getBBox]
  set x [expr {$sum_x / $count - [$box getDX] / 2}]
  set y [expr {$sum_y / $count - [$box getDY] / 2}]
  puts "ECO last: $name from [$inst getLocation] to $x $y for [llength $pins] clock pins over 0.2 ns: [lrange $pins 0 5]"
  lappend moved_drivers $inst [list $x $y]
}

if {[llength $moved_drivers]} {
  remove_fillers
  set statuses [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set statuses [$inst getName] PLACED
      $inst setPlacementStatus LOCKED
    }
  }
  foreach {inst location} $moved_drivers {
    $inst setPlacementStatus PLACED
    $inst setLocation {*}$location
  }
  detailed_placement
  dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
  }
  check_placement -verbose
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  foreach {inst location} $moved_drivers {
    puts "ECO last: [$inst getName] placed at [$inst getLocation]"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}

# NETS WITHOUT A WIRE
# The antenna round of an ECO pass takes the wires off the nets that its diodes join and off some
# of their neighbours, and gives them no guide, so the router leaves them with no wire at all. Run
# 037 lost 23, 24 and 2 nets in the three passes that had an antenna round and none in the pass
# without one, and sign-off found 60 loaded nets without parasitics. This session routes every
# signal net with two or more pins and no wire, the nets of the moved drivers among them, and
# fails if one is left.
proc open_nets {} {
  set names {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[$net getITermCount] + [$net getBTermCount] > 1} {
      lappend names [$net getName]
    }
  }
  return $names
}

# Markers of the router that name a net of the round. Every other signal net on such a marker,
# clock nets with a non-default rule included, loses its wire too and joins the next round, since
# a wire that the round does not move keeps its marker (a diode of an antenna repair can be placed
# under a clock net's Metal2 wire).
proc round_markers {report_file routed} {
  set own 0
  set file [open $report_file]
  foreach line [split [read $file] "\n"] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    set names {}
    set mine 0
    foreach source [regexp -all -inline {\S+} $sources] {
      if {![regsub {^net:} $source {} name]} continue
      lappend names $name
      if {[dict exists $routed $name]} {
        set mine 1
      }
    }
    if {!$mine} continue
    incr own
    foreach name $names {
      set net [$::block findNet $name]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  close $file
  return $own
}

# As in flow/eco.tcl: each wired net with the tree's non-default rule goes to the router without
# it, since a session that did not route it reads its wire without the TAPER segments at the pins
# and would hold the double spacing up to every clock pin.
proc route_details {args} {
  set ruled {}
  foreach net [$::block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$net getWire] ne "NULL"} {
      lappend ruled $net $rule
      $net setNonDefaultRule NULL
    }
  }
  puts "ECO last router: [expr {[llength $ruled] / 2}] wired nets routed around with the default rule"
  detailed_route {*}$args
  foreach {net rule} $ruled {
    $net setNonDefaultRule $rule
  }
}

# Nets that kept a router marker in the last pass lose their wires and join the first round.
set carried 0
set file [open $::env(BUILD)/eco3_marker_nets.txt]
foreach name [split [string trim [read $file]] "\n"] {
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO last: $name of the last pass's marker nets is not in the database"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr carried
  }
}
close $file
puts "ECO last: $carried nets that kept a router marker in the last pass lose their wires"

set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.0
set_global_routing_layer_adjustment TopMetal1 0.15

# ROUNDS
# The global route skips every net that has a wire, so it guides exactly the nets of the round.
# An antenna repair or an own marker leaves nets without a wire for the next round.
set drc_report $::env(BUILD)/reports/route_last_drc.rpt
set routed_all [dict create]
set markers 0
set antennas 0
for {set round 0} {$round < 3} {incr round} {
  set open [open_nets]
  puts "ECO last, round $round: [llength $open] signal nets without a wire: [lrange $open 0 29]"
  if {![llength $open]} break
  set routed [dict create]
  foreach name $open {
    dict set routed $name 1
    dict set routed_all $name 1
  }
  foreach net [$block getNets] {
    if {![dict exists $routed [$net getName]]} {
      $net clearGuides
    }
  }
  global_route -allow_congestion -congestion_report_file $::env(BUILD)/reports/congestion_last$round.rpt
  foreach name $open {
    if {![llength [[$block findNet $name] getGuides]]} {
      error "ECO last: $name has no guide after the global route"
    }
  }
  route_details -output_drc $drc_report -droute_end_iter 8 -verbose 1
  set markers [round_markers $drc_report $routed]
  puts "ECO last, round $round: $markers router markers on the round's nets"
  set antennas [check_antennas]
  if {$antennas} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1
    detailed_placement
    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  }
}
set open [open_nets]
if {[llength $open] || $markers || $antennas} {
  error "ECO last: [llength $open] nets without a wire, $markers router markers and $antennas antenna violations are left: [lrange $open 0 29]"
}
check_antennas -report_file $::env(BUILD)/reports/route_last_antennas.txt
set file [open $::env(BUILD)/reports/last_rerouted_nets.txt w]
puts $file [join [dict keys $routed_all] "\n"]
close $file

# CLOCK WIRES
# As in flow/eco.tcl: a net with a non-default rule that the router left on its path takes its
# wire back from the start database, with its RULE and TAPER codes.
proc wire_path {wire} {
  set path {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    set opcode [expr {[$wire getOpcode $index] & 31}]
    if {$opcode in {0 2 4 5 6 7 8 9 10}} {
      lappend path $opcode [$wire getData $index]
    }
  }
  return $path
}

set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(INPUT)
set start_block [[$start_db getChip] getBlock]
set restored 0
set moved 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $routed_all $name] || [$net getSigType] in {POWER GROUND} || [$net getNonDefaultRule] eq "NULL"} continue
  set start_net [$start_block findNet $name]
  if {$start_net eq "NULL"} continue
  set source [$start_net getWire]
  set wire [$net getWire]
  if {$source eq "NULL" || $wire eq "NULL"} continue
  if {[wire_path $source] ne [wire_path $wire]} {
    incr moved
    continue
  }
  odb::dbWire_destroy $wire
  [odb::dbWire_create $net] append $source
  incr restored
}
odb::dbDatabase_destroy $start_db
puts "ECO last: $restored wires with a non-default rule taken back from the start database, $moved moved by the router"

# TIMING AFTER THE ROUTES
# From a copy of the database extracted in a process of its own, as in flow/eco.tcl.
set database $::env(BUILD)/route_last.odb
set spef $::env(BUILD)/route_last_after.spef
write_db $database
exec env INPUT=$database SPEF=$spef CORNERS=slow openroad -no_init -no_splash -exit flow/extract.tcl \
  > $::env(BUILD)/logs/5_7_extract_after.log 2>@1
file delete $database
read_signoff_spef $spef
set report $::env(BUILD)/reports/route_last_timing.txt
report_worst_slack -max -digits 3 > $report
report_worst_slack -min -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 >> $report
report_checks -path_delay max -group_path_count 5 -format end -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -format end -digits 3 >> $report
set file [open $report]
puts "ECO last, timing after the routes\n[read $file]"
close $file
set over [clock_drivers_over 0.2]
puts "ECO last: [llength [concat {*}[dict values $over]]] clock pins over 0.2 ns behind [dict size $over] drivers: $over"

write_db $::env(OUTPUT)
