set ::clock_tree_built 1
source flow/setup.tcl
set block [ord::get_db_block]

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
# Both corners, as sign-off extracts, from a copy of the database in a process of its own, since
# extract_parasitics would take the router's patches off this session's wires. Nets that the repair
# makes or changes take the placement estimate instead of no wire at all (EST-0027 on run 013).
proc extract_apart {name} {
  set database $::env(BUILD)/route_eco_$name.odb
  set spef $::env(BUILD)/route_eco_$name.spef
  write_db $database
  exec env INPUT=$database SPEF=$spef CORNERS=slow openroad -no_init -no_splash -exit flow/extract.tcl \
    > $::env(BUILD)/logs/5_2_extract_$name.log 2>@1
  file delete $database
  estimate_parasitics -placement
  read_signoff_spef $spef
}

# KEPT OUT OF THE REPAIR
# The SRAM capture registers stay beside their DOUT pins, which sizing and legalization undid on
# run 013 (75 to 169 um). They are released for hold repair, which stops with RSZ-3009 where it
# would buffer behind a register that it may not touch.
set capture_registers {}
set capture_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![string match *DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    lappend capture_nets $net
    foreach load [$net getITerms] {
      if {[$load getInst] ne $inst} {
        lappend capture_registers [$load getInst]
      }
    }
  }
}
puts "ECO keeps [llength $capture_registers] capture registers"

# The load splitting of repair_design stops the session when a load it would move is a kept
# register (RSZ-3006 on the scan enable of slice-6 capture registers, run 016), so the nets into
# those registers stay out of repair_design too.
set capture_inputs {}
foreach inst $capture_registers {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && [$net getSigType] ni {POWER GROUND} && $net ni $capture_nets &&
        $net ni $capture_inputs} {
      lappend capture_inputs $net
    }
  }
}
puts "ECO keeps [llength $capture_inputs] nets into capture registers out of repair_design"

# DRIVERS OF THE REMAINING LOAD AND SLEW MISSES
# repair_design judges each net by the placement estimate, so a routed net that the extraction
# finds over its limit is left as it is (run 013: 2 slew and 15 load misses up to 348 fF). The
# drivers of those nets get the next larger size of their cell instead. Capture registers stay.
proc size_up_violators {} {
  tee -quiet -variable checks {report_check_types -max_slew -max_capacitance -violators -digits 3}
  set sized 0
  foreach line [split $checks "\n"] {
    if {![regexp {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet [string map {[ \[ ] \]} $name]]
    if {[llength $pin] != 1} {
      puts "ECO size-up finds no pin $name"
      continue
    }
    if {[get_property $pin direction] ne "output"} {
      set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $pin] != 1} continue
    }
    set cell [get_cells -of_objects $pin]
    if {[[sta::sta_to_db_inst $cell] isDoNotTouch]} continue
    if {![regexp {^(sg13g2_.+)_([0-9]+)$} [get_property $cell ref_name] -> family size]} continue
    set larger {}
    foreach lib_cell [get_lib_cells -quiet */${family}_*] {
      if {[regexp "^${family}_(\[0-9\]+)\$" [get_name $lib_cell] -> other] && $other > $size &&
          [get_name $lib_cell] ni $::dont_use && ($larger eq "" || $other < [lindex $larger 0])} {
        set larger [list $other [get_name $lib_cell]]
      }
    }
    if {$larger eq ""} continue
    replace_cell $cell [lindex $larger 1]
    incr sized
  }
  return $sized
}

# DELAY CELLS WITH HOLD TO SPARE
# Hold repair before routing works on estimates with margins, and on run 016's extraction every one
# of the 44 SRAM data inputs that missed setup kept 0.35 to 0.79 ns of hold at the fast corner,
# behind up to five delay cells (slice-6 A_DIN[40]: -1.725 ns of setup, 0.786 ns of hold). A delay
# cell on a setup miss is removed when the hold slack through it, less its delay at the fast corner,
# stays above the given spare. This session leaves hold on paths from ctl_clk out, so delay cells
# behind ctl_clk registers stay.
# A cell, its nets and the cells on them that the ECO keeps unchanged: remove_buffers would join the
# nets and fail on a kept one.
proc kept_around {inst} {
  if {[$inst isDoNotTouch]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$net isDoNotTouch]} {
      return 1
    }
    foreach other [$net getITerms] {
      if {[[$other getInst] isDoNotTouch]} {
        return 1
      }
    }
  }
  return 0
}

proc trim_delay_cells {spare} {
  set from_control [dict create]
  set front {}
  foreach register [all_registers -clock ctl_clk] {
    foreach iterm [[sta::sta_to_db_inst $register] getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend front [$iterm getNet]
      }
    }
  }
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set key "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[dict exists $from_control $key]} continue
        dict set from_control $key 1
        if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} continue
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
    }
    set front $next
  }
  puts "ECO trim: [dict size $from_control] pins behind ctl_clk registers"
  set removed {}
  set skipped [dict create]
  for {set step 0} {$step < 400} {incr step} {
    set candidate {}
    set paths {}
    foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 2000 -endpoint_path_count 1] {
      lappend paths [list [expr {[$path_end slack] * 1e9}] [[$path_end path] pins]]
    }
    foreach path $paths {
      lassign $path slack pins
      foreach pin $pins {
        if {[get_property $pin direction] ne "output"} continue
        set cell [get_cells -of_objects $pin]
        set cell_name [get_full_name $cell]
        if {[dict exists $skipped $cell_name]} continue
        if {![string match sg13g2_dlygate* [get_property $cell ref_name]]} continue
        set input [get_pins -of_objects $cell -filter "direction == input"]
        if {[dict exists $from_control [get_full_name $input]] || [kept_around [sta::sta_to_db_inst $cell]]} {
          dict set skipped $cell_name 1
          continue
        }
        set delay [expr {max([get_property $pin arrival_min_rise] - [get_property $input arrival_min_rise],
                             [get_property $pin arrival_min_fall] - [get_property $input arrival_min_fall])}]
        set hold [get_property $pin slack_min]
        if {$hold - $delay < $spare} {
          dict set skipped $cell_name 1
          continue
        }
        set candidate [list $cell_name $hold $delay $slack]
        break
      }
      if {$candidate ne ""} break
    }
    if {$candidate eq ""} break
    lassign $candidate name hold delay slack
    if {[llength [get_cells -quiet $name]] != 1} {
      dict set skipped $name 1
      continue
    }
    puts [format "ECO trim: %s (hold %.3f, fast delay %.3f, setup %.3f)" $name $hold $delay $slack]
    remove_buffers $name
    lappend removed $name
  }
  puts "ECO trim removed [llength $removed] delay cells"
  return $removed
}

# ECO PASSES
# A pass repairs against the extraction, routes its changes and extracts again. A second pass
# starts only if that extraction still shows a miss: the nets that the first pass made or changed
# were judged by the placement estimate, and on run 015 the 84 hold buffers of the one pass left
# -0.053 ns at u_record_out.beat once routed.
proc eco_misses {} {
  tee -quiet -variable checks {report_check_types -max_slew -max_capacitance -violators -digits 3}
  set electrical [regexp -all -line {\(VIOLATED\)} $checks]
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  puts "ECO misses: setup [format %.3f $setup], hold [format %.3f $hold], $electrical slew and load pins"
  return [expr {$setup < 0 || $hold < 0 || $electrical > 0}]
}

extract_apart pass0_before
eco_report pass0_before
for {set pass 0} {$pass < 2} {incr pass} {
  set spef $::env(BUILD)/route_eco_[expr {$pass ? "pass[expr {$pass - 1}]_after" : "pass0_before"}].spef
  foreach object [concat $capture_registers $capture_nets] {
    $object setDoNotTouch 1
  }
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }

  # REPAIR
  # Loads and slews first: the router detours some nets well beyond their global route (run 010:
  # 1.6 to 2.1 mm over spans of 200 to 480 um), and the weak drivers of those nets set the worst
  # setup paths of run 012 (sg13g2_nor3_2 into 284 fF at 2.76 ns of slew). Then setup by sizing and
  # pin swaps only, since buffering fails on the routed database (RSZ-0075, or a crash in
  # GlobalRouter::getPinGridPositions). Then hold, keeping a setup margin. The incremental global
  # route gives the new and changed nets their guides.
  remove_fillers
  global_route -start_incremental
  foreach net $capture_inputs {
    $net setDoNotTouch 1
  }
  repair_design -slew_margin 5 -cap_margin 5
  foreach net $capture_inputs {
    $net setDoNotTouch 0
  }
  for {set round 0} {$round < 3} {incr round} {
    set sized [size_up_violators]
    puts "ECO sized up $sized drivers of load and slew misses"
    if {!$sized} break
    read_signoff_spef $spef
  }

  # Delay cells come off setup misses before sizing, since a removed cell gains its whole delay.
  if {[llength [trim_delay_cells 0.1]]} {
    read_signoff_spef $spef
  }

  # Each net that the repair touches falls back to the placement estimate, which misses the
  # router's detours: sizing that closed setup in the estimate left -0.29 ns against the extraction
  # on run 013's database. The extraction is read again between rounds.
  for {set round 0} {$round < 3} {incr round} {
    repair_timing -setup -sequence sizeup,swap -setup_margin 0.05 -repair_tns 100 -skip_last_gasp
    read_signoff_spef $spef
    puts "ECO setup round $round"
    report_worst_slack -max -digits 3
  }
  foreach object [concat $capture_registers $capture_nets] {
    $object setDoNotTouch 0
  }
  repair_timing -hold -hold_margin 0.03 -setup_margin 0.05 -max_buffer_percent 5
  place_at_macro_inputs $block $before

  # Cells that the repair left alone stay where they are.
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
        [lindex [dict get $before $name] 1] eq [$inst getLocation] && [$inst getPlacementStatus] eq "PLACED"} {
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
  puts "ECO pass $pass: $new_cells new cells, $changed_cells resized or moved cells"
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

  # PARASITICS AFTER THE PASS
  extract_apart pass${pass}_after
  eco_report pass${pass}_after
  if {![eco_misses]} break
}

write_db $::env(OUTPUT)
