source flow/setup.tcl
set block [ord::get_db_block]

if {$::env(PLACE_STEP) eq "global"} {
  # PORT BUFFERS
  # buffer_ports passes over test_mode, which the constraints hold by case analysis.
  buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
  insert_buffer -buffer_cell sg13g2_buf_4 -net [[[$block findBTerm test_mode] getNet] getName] \
    -buffer_name test_mode_input_buffer

  # SRAM CAPTURE REGISTERS
  # Each DOUT bit goes straight into its register, and the macro may drive 64 fF. The placer pulls
  # those registers toward the logic that reads them, up to 0.5 mm from the pin (run 006), so each
  # one is put in the first rows in front of its pin and the long wire comes after the register.
  # They are put there before global placement and held while it runs, so that the logic they feed
  # is placed toward them. Moved after it (up to run 015), they left their loads where the placer
  # had pulled them: slice-2 mem_data[55] fed the BIST compare 1.3 mm away, the worst setup path of
  # run 015, and the Q nets of the coefficient capture registers drove up to 353 fF.
  set halo 20.0
  set capture_registers {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {![string match *DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
      lassign [$iterm getAvgXY] found pin_x pin_y
      set pin_x [expr {$pin_x / 1000.0}]
      set pin_y [expr {$pin_y / 1000.0}]
      set x0 [expr {[$box xMin] / 1000.0}]
      set y0 [expr {[$box yMin] / 1000.0}]
      set x1 [expr {[$box xMax] / 1000.0}]
      set y1 [expr {[$box yMax] / 1000.0}]
      set edges [list \
        [expr {$pin_y - $y0}] [list $pin_x [expr {$y0 - $halo - 4.0}]] \
        [expr {$y1 - $pin_y}] [list $pin_x [expr {$y1 + $halo + 1.0}]] \
        [expr {$pin_x - $x0}] [list [expr {$x0 - $halo - 8.0}] $pin_y] \
        [expr {$x1 - $pin_x}] [list [expr {$x1 + $halo + 1.0}] $pin_y]]
      lassign [lindex [lsort -real -stride 2 -index 0 $edges] 1] x y
      set offset 0.0
      foreach sink [[$iterm getNet] getITerms] {
        if {[$sink getInst] eq $inst || ![$sink isInputSignal]} continue
        set register [$sink getInst]
        if {![string match sg13g2_*df* [[$register getMaster] getName]]} {
          error "[$inst getName]/[[$iterm getMTerm] getName] drives [$register getName], not a register"
        }
        $register setLocation [expr {round(($x + $offset) * 1000)}] [expr {round($y * 1000)}]
        $register setPlacementStatus FIRM
        lappend capture_registers $register
        set offset [expr {$offset + 6.0}]
      }
    }
  }
  puts "PLACE [llength $capture_registers] SRAM capture registers put in front of their pins"

  # GLOBAL PLACEMENT
  global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1
  foreach register $capture_registers {
    $register setPlacementStatus PLACED
  }
  estimate_parasitics -placement

  # LANDING CHECKS
  # The flow stops on an unconstrained endpoint, a macro that is off the grid, outside the core or
  # overlapping another, and (in pdn.tcl) on an unconnected supply.
  # The reset synchronizers' first stages count as unconstrained for hold, which their false path
  # removes on purpose; an endpoint fails here only if no setup or max-delay path reaches it.
  tee -quiet -variable unconstrained {check_setup -verbose -unconstrained_endpoints}
  foreach line [split $unconstrained "\n"] {
    set endpoint [string trim $line]
    if {$endpoint eq "" || [string match Warning* $endpoint]} continue
    set object [expr {[llength [get_ports -quiet $endpoint]] ? [get_ports $endpoint] : [get_pins $endpoint]}]
    if {![llength [find_timing_paths -to $object -path_delay max]]} {
      error "unconstrained endpoint $endpoint"
    }
  }
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] % 5 || [$box yMin] % 5} {
      error "macro [$inst getName] is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro [$inst getName] lies outside the core"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        error "macros [$inst getName] and $other overlap"
      }
    }
    lappend boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  report_worst_slack -max
  report_tns
} else {
  # REPAIR
  # Slews, loads and fanout first, then setup at the slow corner. Hold is reported at the fast corner
  # and repaired after the clock tree, since ideal clocks say little about it.
  # Long nets are split at 400 um: unsplit, a 1 mm net of the BIST compare had 2 ns of slew
  # within the Liberty limit and cost 0.76 ns (run 004).
  # A capture register whose Q loads lie far away gets the double-strength register. The routed Q
  # nets of the coefficient and pixel-delay capture registers reached 353 fF against the 300 fF of
  # sg13g2_sdfrbp_1 (run 015), and the ECO may not resize them, since legalization would move them
  # off their pins. The sizing is done here, before the registers are legalized.
  set capture_resized 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![string match *DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
      foreach sink [[$iterm getNet] getITerms] {
        set register [$sink getInst]
        if {$register eq $inst || [[$register getMaster] getName] ne "sg13g2_sdfrbp_1"} continue
        set output [[$register findITerm Q] getNet]
        if {$output eq "NULL"} continue
        lassign [$register getLocation] register_x register_y
        set farthest 0
        foreach load [$output getITerms] {
          if {![$load isInputSignal]} continue
          lassign [[$load getInst] getLocation] x y
          set farthest [expr {max($farthest, abs($x - $register_x) + abs($y - $register_y))}]
        }
        if {$farthest > 150000} {
          $register swapMaster [[ord::get_db] findMaster sg13g2_sdfrbp_2]
          incr capture_resized
        }
      }
    }
  }
  puts "PLACE $capture_resized capture registers with loads beyond 150 um made sg13g2_sdfrbp_2"

  estimate_parasitics -placement
  repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 400
  detailed_placement
  estimate_parasitics -placement
  repair_timing -setup -repair_tns 100 -skip_last_gasp

  # Repair strings long chains of rebuffer cells on paths that it then fails to fix (45 in a row on
  # a feature-slice merge). They are removed, and a second round repairs without them.
  set chains {}
  foreach inst [$block getInsts] {
    if {[string match rebuffer* [$inst getName]]} {
      lappend chains [$inst getName]
    }
  }
  if {[llength $chains]} {
    remove_buffers {*}$chains
    detailed_placement
    estimate_parasitics -placement
    repair_timing -setup -repair_tns 100 -skip_last_gasp -skip_buffering
  }

  # DETAILED PLACEMENT
  detailed_placement
  optimize_mirroring
  check_placement -verbose
  check_power_grid -net VDD
  check_power_grid -net VSS
  estimate_parasitics -placement

  # REPORTS
  set report $::env(BUILD)/reports/place_timing.txt
  report_worst_slack -max -digits 3 > $report
  report_tns -digits 3 >> $report
  report_worst_slack -min -digits 3 >> $report
  report_checks -path_delay max -group_path_count 10 -format end -digits 3 >> $report
  report_checks -path_delay max -digits 3 -fields {fanout} >> $report
  report_design_area >> $report

  # The ten worst endpoints with their logic depth (cells between the launching register and the
  # endpoint, buffers left out) for the RTL owners
  set summary [open $::env(BUILD)/reports/place_worst_paths.txt w]
  set paths [find_timing_paths -path_delay max -group_path_count 10 -sort_by_slack]
  set ranked {}
  foreach path $paths {
    lappend ranked [list [get_property $path slack] $path]
  }
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 9] {
    set path [lindex $entry 1]
    set outputs 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_port] &&
          ![string match sg13g2_buf* [get_property [get_cells -of_objects $pin] ref_name]]} {
        incr outputs
      }
    }
    set start [get_property $path startpoint]
    set depth [expr {[get_property $start is_port] ? $outputs : $outputs - 1}]
    puts $summary [format "%-60s %-60s %8.3f %3d" [get_full_name $start] \
      [get_full_name [get_property $path endpoint]] [get_property $path slack] $depth]
  }
  close $summary
}

write_db $::env(OUTPUT)
