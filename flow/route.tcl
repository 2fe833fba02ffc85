set ::clock_tree_built 1
source flow/setup.tcl
set block [ord::get_db_block]

# LAYER ADJUSTMENTS
# Metal2 carries most pin access and Metal3 the first crossings, so both keep tracks free. Metal5
# and Metal4 get nearly all of theirs, because the feature column's channel mouths are fed
# horizontally over the macros (with 0.65, 0.5 and 0.15 above: 122 overflows there, run 005).
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.0
set_global_routing_layer_adjustment TopMetal1 0.15

# OVER THE MACROS
# The SRAM LEF obstructs Metal4 only in part. The global router counts the whole outline as blocked
# on Metal4, but the detailed router used the gaps between the macro's own Metal4 supply pins and
# the Via4 stacks of its Metal5 straps. Over u_pix_delay (x 2,200 to 2,400 um) that left 218 of the
# 10th iteration's markers in run 018, on Metal4, Metal5 and TopMetal1, where run 016 kept two
# shorts to the end. Metal4 is blocked over every macro, 1 um inside its outline so that its Metal2
# pins stay reachable.
set metal4 [[ord::get_db_tech] findLayer Metal4]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set inset 1000
  set x0 [expr {[$box xMin] + $inset}]
  set y0 [expr {[$box yMin] + $inset}]
  set x1 [expr {[$box xMax] - $inset}]
  set y1 [expr {[$box yMax] - $inset}]
  set blocked 0
  foreach obstruction [$block getObstructions] {
    set other [$obstruction getBBox]
    if {[$other getTechLayer] eq $metal4 && [$other xMin] == $x0 && [$other yMin] == $y0} {
      set blocked 1
    }
  }
  if {!$blocked} {
    odb::dbObstruction_create $block $metal4 $x0 $y0 $x1 $y1
  }
}

if {$::env(ROUTE_STEP) in {slow fast}} {
  # GLOBAL ROUTE
  # Each corner is repaired in a session of its own, as after the tree, so each routes afresh. A
  # route that keeps overflow is written for the congestion map and stopped at the check below.
  # The incremental routes after each repair allow overflow too: without it the hold repair of run
  # 030 stopped the slow session with GRT-0116 on two edges of the slice channels, before the fast
  # session's fresh route and before any map of the repair's route was written.
  pin_access
  global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $::env(BUILD)/reports/congestion_$::env(ROUTE_STEP).rpt -verbose
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}

if {$::env(ROUTE_STEP) eq "slow"} {
  # REPAIR WITH BOTH CORNERS
  # As after the tree: slews, loads and setup, then hold with the slow corner's setup in view.
  # Long wires were split at placement. Splitting them again here, with margins, on the global
  # route's estimate, had not passed 5% of the nets after 50 minutes (run 010), so this repair runs
  # with Liberty's limits alone, as in run 006.
  global_route -start_incremental
  repair_design
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $::env(BUILD)/reports/congestion_repair_design.rpt
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_last_gasp

  # Hold repair on the global route's estimate with both corners loaded had not finished its first
  # pass over 677 endpoints after 25 minutes (run 010). It runs on the placement estimate, as after
  # the tree, and repairs what the setup repair above changed.
  # The router follows the new nets only when the incremental route is opened ahead of the repair:
  # opened after it, detailed placement crashed in GlobalRouter::addDirtyNet (run 011).
  # Hold at the SRAM data inputs reads up to 0.3 ns better on the placement estimate than on the
  # global route's (run 012, slice-2 A_DIN) and the extraction's (run 010, slice-4 A_DIN[46]). For
  # this repair only, the SRAM clock pins take 0.3 ns more hold uncertainty. On run 012's database
  # that took the hold TNS on the global route's estimate from -43.5 to -14.8 ns in a 28 s repair.
  set macro_clock_pins [get_pins -hierarchical {*/A_CLK */B_CLK}]
  set_clock_uncertainty -hold 0.35 $macro_clock_pins
  estimate_parasitics -placement
  global_route -start_incremental
  repair_timing -hold -hold_margin 0.05 -setup_margin 0.1 -max_buffer_percent 40
  unset_clock_uncertainty -hold $macro_clock_pins
  place_at_macro_inputs $block
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $::env(BUILD)/reports/congestion_repair_slow.rpt
}

if {$::env(ROUTE_STEP) eq "fast"} {
  # REPAIR AT THE FAST CORNER
  # As after the tree, hold on the paths to and from ctl_clk only.
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks core_clk]
  global_route -start_incremental
  repair_timing -hold -hold_margin 0.05 -max_buffer_percent 40
  place_at_macro_inputs $block
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $::env(BUILD)/reports/congestion_repair_fast.rpt

  # LOADS ON THE LAST ROUTE
  # The incremental routes after each repair detour some nets around crowded channels, and nothing
  # after them looked at loads. In run 010 three of them were routed at 1.6 to 2.1 mm over spans of
  # 200 to 480 um and drove up to 400 fF (300 allowed), one of them into the worst setup path.
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $::env(BUILD)/reports/congestion_repair_loads.rpt

  # ANTENNAS
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
  check_placement -verbose
  check_antennas -report_file $::env(BUILD)/reports/grt_antennas.txt

  # FILLER CELLS
  # Filler only, no decap cells. Placed before detailed routing they route clean.
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  check_placement -verbose
  write_guides $::env(BUILD)/route.guide
}

if {$::env(ROUTE_STEP) in {slow fast}} {
  # REPORTS
  estimate_parasitics -global_routing
  set report $::env(BUILD)/reports/grt_timing_$::env(ROUTE_STEP).txt
  report_worst_slack -max -digits 3 > $report
  report_tns -digits 3 >> $report
  report_worst_slack -min -digits 3 >> $report
  report_tns -min -digits 3 >> $report
  report_checks -path_delay max -group_path_count 10 -format end -digits 3 >> $report
  report_checks -path_delay min -group_path_count 10 -format end -digits 3 >> $report
  report_checks -path_delay max -digits 3 -fields {fanout} >> $report
  report_checks -path_delay min -digits 3 -fields {fanout} >> $report
  report_design_area >> $report
} else {
  # OVERFLOW CHECK
  # Detailed routing starts only from a global route with at most a few overflowed edges: the last
  # congestion table in the global route's log must end on a total of 10 or less. One edge, left by
  # the incremental route of the fast-corner session, routed to 0 violations in run 010.
  set log [open $::env(GLOBAL_ROUTE_LOG)]
  set totals [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} [read $log]]
  close $log
  if {![llength $totals]} {
    error "no congestion table in $::env(GLOBAL_ROUTE_LOG)"
  }
  if {[lindex $totals end] > 10} {
    error "global route ends with an overflow of [lindex $totals end]"
  }
  puts "global route ends with an overflow of [lindex $totals end]"

  # DETAILED ROUTE
  detailed_route -output_drc $::env(BUILD)/reports/route_drc.rpt -droute_end_iter 64 \
    -drc_report_iter_step 10 -verbose 1

  # ANTENNAS AFTER ROUTING
  # Each round reruns the router's first passes, so at most two.
  for {set round 0} {$round < 2} {incr round} {
    if {![check_antennas]} break
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 2
    detailed_placement
    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    detailed_route -output_drc $::env(BUILD)/reports/route_drc.rpt -droute_end_iter 64 -verbose 1
  }
  check_antennas -report_file $::env(BUILD)/reports/route_antennas.txt
}

write_db $::env(OUTPUT)
