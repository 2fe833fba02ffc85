set ::clock_tree_built 1
source flow/setup.tcl
set block [ord::get_db_block]

# LAYER ADJUSTMENTS
# As for the first global route (flow/route.tcl), so that the incremental route sees the same room.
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
# Cells that are not new or resized stay where they are.
proc pin_sets {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set pins_before [pin_sets]
remove_fillers
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 400
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin 0.03 -setup_margin 0.05 -max_buffer_percent 10

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [lindex [dict get $before $name] 2]
  }
}

# WIRES OF CHANGED NETS
# A net loses its wires and is routed again when its pins changed (buffers, pin swaps, removed
# buffers) or one of its cells is new, moved or resized.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
      [lindex [dict get $before $name] 1] eq [$inst getLocation]} continue
  lappend moved $name
}
set pins_after [pin_sets]
set nets [dict create]
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set nets $name 1
  }
}
foreach name $moved {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] 1
    }
  }
}
# The router cannot read back its own wires to the off-grid pins of the SRAMs and the ports
# (DRT-1010, non-orthogonal wire, on 75 such nets of run 006), so those nets are routed again too.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] 1
    }
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    dict set nets [$net getName] 1
  }
}
set unwired 0
foreach name [dict keys $nets] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
puts "ECO [llength $changed] new or resized cells, $unwired nets to route again"
global_route -end_incremental -congestion_report_file $::env(BUILD)/reports/congestion_eco.rpt

# DETAILED ROUTE, ANTENNAS, FILLER
detailed_route -output_drc $::env(BUILD)/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
for {set round 0} {$round < 2} {incr round} {
  if {![check_antennas]} break
  repair_antennas sg13g2_antennanp -iterations 2
  detailed_placement
  detailed_route -output_drc $::env(BUILD)/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $::env(BUILD)/reports/eco_antennas.txt
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db $::env(OUTPUT)
