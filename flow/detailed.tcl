# DETAILED ROUTE AND ECO, IN ONE SESSION
# The detailed step of flow/route.tcl (detailed route, antenna rounds), written as its own
# database, then an ECO on the routed layout against its own extraction, routed incrementally in
# the same session.
# The router routes incrementally only within the session that routed the design. A new session on
# a routed database stops on wires that it cannot read back (DRT-1010, 81 nets at SRAM pins and
# ports on run 012), and with those nets unrouted it routes every net afresh over the wires already
# there (694,743 violations at 60% of the first pass on run 012, 1,257,151 on run 006); runs/009
# and runs/013 record both trials.
set eco_output $::env(OUTPUT)
set ::env(OUTPUT) $::env(DETAILED_OUTPUT)
source flow/route.tcl
set ::env(OUTPUT) $eco_output

proc eco_report {name} {
  set report $::env(BUILD)/reports/route_eco_$name.txt
  report_worst_slack -max -digits 3 > $report
  report_tns -digits 3 >> $report
  report_worst_slack -min -digits 3 >> $report
  report_tns -min -digits 3 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 >> $report
  report_checks -path_delay max -group_path_count 10 -format end -digits 3 >> $report
  report_checks -path_delay min -group_path_count 10 -format end -digits 3 >> $report
  report_checks -path_delay max -digits 3 -fields {slew cap fanout} >> $report
  report_checks -path_delay min -digits 3 -fields {slew cap fanout} >> $report
  set file [open $report]
  puts "ECO $name\n[read $file]"
  close $file
}

# ECO ROUNDS
# Each round extracts both corners as sign-off does (flow/setup.tcl, extract_signoff), repairs
# loads and slews, setup by sizing, then hold with setup in view, legalizes the new and changed
# cells with the rest locked, and routes the changes in this session.
# Nets that a repair touches lose their extracted parasitics. The placement estimate is loaded
# before the extraction so that they take it: with no estimate loaded they fell back to the wire
# load model, so 1,046 hold buffers looked free and the slews they left were missed (a -0.511 ns
# setup read in the session came out -0.568 ns after routing, run 013). Buffering on a routed
# database fails (RSZ-0075) or crashes in GlobalRouter::getPinGridPositions, so setup is repaired
# by sizing and pin swaps alone.
set eco_rounds 2
for {set round 1} {$round <= $eco_rounds} {incr round} {
  estimate_parasitics -placement
  extract_signoff $::env(BUILD)/route_eco_$round.spef
  eco_report before_$round

  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }

  # REPAIR
  remove_fillers
  global_route -start_incremental
  repair_design -slew_margin 5 -cap_margin 5
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -sequence sizeup,swap -skip_last_gasp
  repair_timing -hold -hold_margin 0.03 -setup_margin 0.05 -max_buffer_percent 5

  # LEGALIZATION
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
  check_placement -verbose
  set new_cells 0
  set changed_cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      incr new_cells
    } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName] ||
              [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
      incr changed_cells
    }
  }
  puts "ECO round $round: $new_cells new cells, $changed_cells resized or moved cells"
  global_route -end_incremental -congestion_report_file $::env(BUILD)/reports/congestion_route_eco_$round.rpt

  # ROUTING THE CHANGES
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  check_placement -verbose
  detailed_route -output_drc $::env(BUILD)/reports/route_eco_drc.rpt -droute_end_iter 64 -verbose 1
  for {set antenna_round 0} {$antenna_round < 2} {incr antenna_round} {
    if {![check_antennas]} break
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1
    detailed_placement
    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    detailed_route -output_drc $::env(BUILD)/reports/route_eco_drc.rpt -droute_end_iter 64 -verbose 1
  }
  check_antennas -report_file $::env(BUILD)/reports/route_eco_antennas.txt
}

# PARASITICS AFTER THE ECO
extract_signoff $::env(BUILD)/route_eco_after.spef
eco_report after

write_db $::env(OUTPUT)
