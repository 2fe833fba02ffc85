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

# PARASITICS OF THE ROUTED LAYOUT
# Both corners, as sign-off extracts (flow/setup.tcl, extract_signoff).
extract_signoff $::env(BUILD)/route_eco_before.spef
eco_report before

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# REPAIR
# Loads and slews first: the router detours some nets well beyond their global route (run 010:
# 1.6 to 2.1 mm over spans of 200 to 480 um), and the weak drivers of those nets set the worst setup
# paths of run 012 (sg13g2_nor3_2 into 284 fF at 2.76 ns of slew). Then setup, with sizing and
# buffering only: sizing alone took run 012's extracted setup TNS from -12.09 to -1.81 ns (94
# cells, in a trial session). Then hold with setup in view. Nets that the repair makes take the
# placement estimate; the others keep their extracted parasitics. The incremental global route
# gives the new and changed nets their guides.
remove_fillers
global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal -skip_last_gasp
repair_timing -hold -hold_margin 0.03 -setup_margin 0.02 -max_buffer_percent 5

# Cells that the repair left alone stay where they are.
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
puts "ECO $new_cells new cells, $changed_cells resized or moved cells"
global_route -end_incremental -congestion_report_file $::env(BUILD)/reports/congestion_route_eco.rpt

# ROUTING THE CHANGES
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
detailed_route -output_drc $::env(BUILD)/reports/route_eco_drc.rpt -droute_end_iter 64 -verbose 1
for {set round 0} {$round < 2} {incr round} {
  if {![check_antennas]} break
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 2
  detailed_placement
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  detailed_route -output_drc $::env(BUILD)/reports/route_eco_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $::env(BUILD)/reports/route_eco_antennas.txt

# PARASITICS AFTER THE ECO
extract_signoff $::env(BUILD)/route_eco_after.spef
eco_report after

write_db $::env(OUTPUT)
