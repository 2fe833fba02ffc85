set ::clock_tree_built 1
source flow/setup.tcl
set block [ord::get_db_block]
set round $::env(ROUND)

# NETS WITHOUT A WIRE
# The antenna round of an ECO pass takes the wires off the nets that its diodes join and off some
# of their neighbours, and gives them no guide, so the router leaves them with no wire at all. Run
# 037 lost 23, 24 and 2 nets in the three passes that had an antenna round and none in the pass
# without one, and sign-off found 60 loaded nets without parasitics. The rounds route every
# signal net with two or more pins and no wire, the nets of moved clock drivers among them.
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

set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.0
set_global_routing_layer_adjustment TopMetal1 0.15

# ROUND
# The global route skips every net that has a wire, so it guides exactly the nets of the round.
# An antenna repair or an own marker leaves nets without a wire for the next round.
set open [open_nets]
puts "ECO last, round $round: [llength $open] signal nets without a wire: [lrange $open 0 29]"
set markers 0
set antennas 0
if {[llength $open]} {
  set routed [dict create]
  foreach name $open {
    dict set routed $name 1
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
  set drc_report $::env(BUILD)/reports/route_last_drc$round.rpt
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

set file [open $::env(BUILD)/reports/last_rerouted_nets.txt a]
foreach name $open {
  puts $file $name
}
close $file
set left [open_nets]
set file [open $::env(BUILD)/reports/route_last_round$round.txt w]
puts $file [list open [llength $left] markers $markers antennas $antennas nets [lrange $left 0 29]]
close $file
write_db $::env(OUTPUT)
