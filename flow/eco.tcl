set ::clock_tree_built 1
source flow/setup.tcl
set block [ord::get_db_block]

# LAYER ADJUSTMENTS
# As for the first global route (flow/route.tcl).
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.0
set_global_routing_layer_adjustment TopMetal1 0.15

proc eco_report {name} {
  set report $::env(BUILD)/reports/eco_$name.txt
  foreach corner $::corners {
    puts "ECO $name corner $corner"
    report_checks -path_delay min_max -scenes $corner -format slack_only -digits 3
  }
  report_worst_slack -max -digits 3 > $report
  report_tns -digits 3 >> $report
  report_worst_slack -min -digits 3 >> $report
  report_tns -min -digits 3 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_checks -path_delay max -group_path_count 10 -format end -digits 3 >> $report
  report_checks -path_delay min -group_path_count 10 -format end -digits 3 >> $report
  report_checks -path_delay max -digits 3 -fields {slew cap fanout} >> $report
}

# PARASITICS OF THE ROUTED DATABASE
extract_signoff $::env(BUILD)/eco_before.spef
eco_report before

# REPAIR
# Slews, loads and fanout first, then setup, then hold with setup in view, on the extracted loads.
# Cells that are not new or resized stay where they are. New and changed nets have no extracted
# parasitics, and the repair takes them from the wire load model (EST-0027).
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
remove_fillers
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 400
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin 0.03 -setup_margin 0.05 -max_buffer_percent 10

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [lindex [dict get $before $name] 2]
  }
}

set changed_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName] ||
      [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
    incr changed_count
  }
}
puts "ECO $changed_count new, resized or moved cells"

# ROUTING AGAIN
# Detailed routing in a session that starts from a routed database routes every net afresh over the
# wires already there: 1.26 million violations after two passes on run 006 with only the changed
# nets unrouted (run 009). Every signal wire is removed, and the design is routed as in
# flow/route.tcl, which took run 006 from 47,000 violations to none.
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
# Without -allow_congestion the global route stops with an error if overflow remains.
pin_access
global_route -congestion_iterations 30 -congestion_report_file $::env(BUILD)/reports/congestion_eco.rpt -verbose
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
detailed_route -output_drc $::env(BUILD)/reports/eco_drc.rpt -droute_end_iter 64 -drc_report_iter_step 10 -verbose 1
for {set round 0} {$round < 2} {incr round} {
  if {![check_antennas]} break
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 2
  detailed_placement
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  detailed_route -output_drc $::env(BUILD)/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $::env(BUILD)/reports/eco_antennas.txt
global_connect
check_placement -verbose

write_db $::env(OUTPUT)
