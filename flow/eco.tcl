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
# A driver with no larger size gets a buffer beside it that takes the net's loads, once per driver
# (run 033: an sg13g2_nand4_1 of the coefficient BIST compare with 2.96 ns of slew over 320 um).
set buffered_drivers [dict create]
proc size_up_violators {} {
  global buffered_drivers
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
    if {$larger eq ""} {
      set net [get_nets -of_objects $pin]
      set db_net [sta::sta_to_db_net $net]
      if {[dict exists $buffered_drivers [get_full_name $cell]] || [$db_net isDoNotTouch]} continue
      lassign [[sta::sta_to_db_inst $cell] getLocation] x y
      set name eco$::env(ECO_PASS)_buffer_[dict size $buffered_drivers]
      if {[catch {insert_buffer -buffer_cell sg13g2_buf_4 -net [get_full_name $net] -buffer_name $name \
                    -net_name ${name}_net -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]} message]} {
        puts "ECO size-up cannot buffer [get_full_name $net]: $message"
        continue
      }
      puts "ECO size-up buffers [get_full_name $net] behind [get_full_name $cell]"
      dict set buffered_drivers [get_full_name $cell] 1
      incr sized
      continue
    }
    replace_cell $cell [lindex $larger 1]
    incr sized
  }
  return $sized
}

# CLOCK SLEW
# Sign-off holds clock pins to 150 ps at the typical corner, and the tree sizes its buffers on the
# placement estimate. Run 035 had 11 pins over it, up to 267 ps behind an sg13g2_buf_4 leaf with
# 237 fF of routed wire, which read 419 ps at the slow corner (a ratio of 1.57). The driver of a
# clock pin over 0.2 ns at the slow corner gets the next larger size, in up to three rounds (on
# run 035's layout two rounds sized 10 drivers and left 6 pins at 0.203 to 0.212 ns behind an
# sg13g2_buf_16).
proc size_up_clock_drivers {} {
  set drivers [dict create]
  foreach pin [get_pins -hierarchical -filter "is_clock == 1"] {
    if {[get_property $pin direction] ne "input" || [get_property $pin slew_max] <= 0.2} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set cell [get_cells -of_objects $driver]
    dict set drivers [get_full_name $cell] $cell
  }
  set sized 0
  dict for {name cell} $drivers {
    set master [get_property $cell ref_name]
    set larger {}
    if {[regexp {^sg13g2_buf_([0-9]+)$} $master -> size]} {
      foreach lib_cell [get_lib_cells -quiet */sg13g2_buf_*] {
        if {[regexp {^sg13g2_buf_([0-9]+)$} [get_name $lib_cell] -> other] && $other > $size &&
            [get_name $lib_cell] ni $::dont_use && ($larger eq "" || $other < [lindex $larger 0])} {
          set larger [list $other [get_name $lib_cell]]
        }
      }
    }
    if {$larger eq ""} {
      puts "ECO clock slew: $name ($master) has no larger size"
      continue
    }
    replace_cell $cell [lindex $larger 1]
    puts "ECO clock slew: $name from $master to [lindex $larger 1]"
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

# ECO PASS
# Each pass repairs against the extraction, routes its changes and extracts again, in a session of
# its own. The second pass starts only from an extraction that still shows a miss: the nets that
# the first pass made or changed were judged by the placement estimate, and on run 015 the 84 hold
# buffers of the one pass left -0.053 ns at u_record_out.beat once routed.
proc eco_misses {} {
  tee -quiet -variable checks {report_check_types -max_slew -max_capacitance -violators -digits 3}
  set electrical [regexp -all -line {\(VIOLATED\)} $checks]
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  puts "ECO misses: setup [format %.3f $setup], hold [format %.3f $hold], $electrical slew and load pins"
  return [expr {$setup < 0 || $hold < 0 || $electrical > 0}]
}

set pass $::env(ECO_PASS)

# PASS AT THE FAST CORNER
# With both corners loaded, OpenSTA finds no hold path at the fast corner from a ctl_clk register
# to an SRAM data input (run 035: u_regs.coef_wdata[17] to A_DIN[49] of u_ff_coef0, -0.013 ns in
# sign-off, no path in a session with both corners). The last pass loads the fast corner alone and,
# as the fast session of the global route does, repairs hold only on paths to and from ctl_clk,
# whose setup has at least one core_clk period.
set fast_only [expr {$corners eq "fast"}]
if {$fast_only} {
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks core_clk]
}

# Nets of the previous pass that its router left with a marker are routed again.
set carried_nets {}
if {$pass > 0} {
  set file [open $::env(BUILD)/eco[expr {$pass - 1}]_marker_nets.txt]
  foreach name [split [string trim [read $file]] "\n"] {
    if {$name ne ""} {
      lappend carried_nets $name
    }
  }
  close $file
}

extract_apart pass${pass}_before
eco_report pass${pass}_before
if {![eco_misses] && ![llength $carried_nets]} {
  puts "ECO pass $pass: nothing to repair"
  close [open $::env(BUILD)/eco${pass}_marker_nets.txt w]
  write_db $::env(OUTPUT)
  exit
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] [net_pins $net]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set spef $::env(BUILD)/route_eco_pass${pass}_before.spef
foreach object [concat $capture_registers $capture_nets] {
  $object setDoNotTouch 1
}

remove_fillers

# REPAIR
# Loads and slews first: the router detours some nets well beyond their global route (run 010:
# 1.6 to 2.1 mm over spans of 200 to 480 um), and the weak drivers of those nets set the worst
# setup paths of run 012 (sg13g2_nor3_2 into 284 fF at 2.76 ns of slew). Then setup by sizing
# only, since buffering fails on the routed database (RSZ-0075, or a crash in
# GlobalRouter::getPinGridPositions), and a pin swap stopped run 033's second pass with signal 11
# in GlobalRouter::addDirtyNet (run 034's passes swapped 1 to 4 pins). Then hold, keeping a setup
# margin.
if {!$fast_only} {
  # Without the estimate first, the next repair_design stopped with EST-0104 (inconsistent
  # parasitics state) after the clock buffers' new sizes.
  for {set round 0} {$round < 3} {incr round} {
    if {![size_up_clock_drivers]} break
    estimate_parasitics -placement
    read_signoff_spef $spef
  }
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
    repair_timing -setup -sequence sizeup -setup_margin 0.05 -repair_tns 100 -skip_last_gasp
    read_signoff_spef $spef
    puts "ECO setup round $round"
    report_worst_slack -max -digits 3
  }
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
set changed_cells {}
set new_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr new_cells
    lappend changed_cells $inst
  } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName] ||
            [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
    lappend changed_cells $inst
  }
}
puts "ECO pass $pass: $new_cells new cells, [expr {[llength $changed_cells] - $new_cells}] resized or moved cells"

# NETS TO ROUTE
# The detailed router, in a session that did not route the design, routes every net that has a
# guide. The nets that the pass made, the nets whose pins changed, moved or changed size, and
# the nets whose Metal1 or Metal2 wires lie over a new or changed cell (they would block its pin
# access, 413 Metal2 shorts in a trial of release 1.2's ECO) lose their wires and keep a guide.
# Every other net keeps its wire and loses its guide.
set touched [dict create]
foreach inst $changed_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
set file [open $::env(BUILD)/eco${pass}_cell_boxes.txt w]
foreach inst $changed_cells {
  set box [$inst getBBox]
  puts $file "[expr {[$box xMin] - 300}] [expr {[$box yMin] - 300}] [expr {[$box xMax] + 300}] [expr {[$box yMax] + 300}]"
}
close $file
write_def $::env(BUILD)/eco${pass}_placed.def
exec python3 scripts/eco_wires_over.py $::env(BUILD)/eco${pass}_placed.def $::env(BUILD)/eco${pass}_cell_boxes.txt \
  $::env(BUILD)/eco${pass}_wires_over.txt >@ stdout
file delete $::env(BUILD)/eco${pass}_placed.def
set file [open $::env(BUILD)/eco${pass}_wires_over.txt]
set over 0
foreach name [split [string trim [read $file]] "\n"] {
  if {$name ne ""} {
    dict set touched $name 1
    incr over
  }
}
close $file

foreach name $carried_nets {
  dict set touched $name 1
}
puts "ECO pass $pass routes [llength $carried_nets] nets again that kept a router marker in the previous pass"

# A net whose pins are unchanged and that still has its guide from the routing session keeps that
# guide, which the global route of the whole design made. The global route below sees none of the
# wires that stay: with its guides for all 1,735 nets of run 036's first pass, the router left
# shorts on them on Metal2 and on TopMetal1 over the feature macros, where run 035's first pass,
# with the routing session's guides, left one. Every other net of the pass is
# routed globally afresh. The global route skips every net that has a wire, so those nets lose
# their wires first, and the rest after it (run 035 took every wire off after the global route,
# and 115 nets without a guide were left with no wire at all).
set added 0
set rerouted {}
set fresh 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $start_nets $name]} {
    incr added
    dict set touched $name 1
  } elseif {[dict get $start_nets $name] ne [net_pins $net] || [dict exists $touched $name]} {
    dict set touched $name 1
    lappend rerouted $name
    if {[dict get $start_nets $name] ne [net_pins $net] || ![llength [$net getGuides]]} {
      $net clearGuides
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr fresh
    }
  }
}
puts "ECO pass $pass routes $added new nets and [llength $rerouted] nets again, $over of them over changed cells; $fresh of them get a new guide"
set report [open $::env(BUILD)/reports/eco${pass}_rerouted_nets.txt w]
puts $report [join $rerouted "\n"]
close $report

# GLOBAL ROUTE OF THE PASS'S NETS
# With the layer adjustments of flow/route.tcl. The repair runs without an incremental global
# route: in a session that did not route the design, the first removal of a delay cell stopped
# it with GRT-0703 (no routing segment at a pin).
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.0
set_global_routing_layer_adjustment TopMetal1 0.15
global_route -allow_congestion -congestion_report_file $::env(BUILD)/reports/congestion_eco$pass.rpt

set unguided {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {![dict exists $touched [$net getName]]} {
    $net clearGuides
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {![llength [$net getGuides]] && [$net getITermCount] + [$net getBTermCount] > 1} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided]} {
  error "ECO pass $pass: [llength $unguided] nets to route have no guide: [lrange $unguided 0 9]"
}

# ROUTING THE CHANGES
# The tree's non-default rule doubles the spacing at the default width. A session that did not
# route a clock net reads its wire without the TAPER segments at the pins, so its router holds the
# double spacing up to every clock pin and reports markers there that no iteration clears. Each
# wired net with a rule therefore goes to the router without it, which keeps the width and the
# kit's own spacing, and takes its rule back after the route.
proc route_details {args} {
  set ruled {}
  foreach net [$::block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$net getWire] ne "NULL"} {
      lappend ruled $net $rule
      $net setNonDefaultRule NULL
    }
  }
  puts "ECO router: [expr {[llength $ruled] / 2}] wired nets routed around with the default rule"
  detailed_route {*}$args
  foreach {net rule} $ruled {
    $net setNonDefaultRule $rule
  }
}

# Markers on the pass's own nets are counted apart. Such a marker names the pass's nets on it and
# every other signal net on it without a non-default rule, since the clock wires keep the tree's
# route. A net that this pass left alone has no guide and cannot be routed again in this session,
# so it is routed again in the next pass together with the pass's net (run 034's first pass: a
# Metal2 short of a rerouted accumulator bit against an untouched net, which rerouting the
# accumulator bit alone left in place).
proc eco_markers {report_file} {
  global block touched marker_nets
  set marker_nets [dict create]
  set file [open $report_file]
  set own 0
  set other 0
  foreach line [split [read $file] "\n"] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    # Names keep their escaped brackets, so the line is split on blanks, not read as a list.
    set names {}
    set mine 0
    foreach source [regexp -all -inline {\S+} $sources] {
      if {![regsub {^net:} $source {} name]} continue
      lappend names $name
      if {[dict exists $touched $name]} {
        set mine 1
      }
    }
    if {!$mine} {
      incr other
      continue
    }
    incr own
    foreach name $names {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} &&
          ([dict exists $touched $name] || [$net getNonDefaultRule] eq "NULL")} {
        dict set marker_nets $name 1
      }
    }
  }
  close $file
  puts "ECO router markers: $own on the pass's nets, $other on nets that it left alone"
  return $own
}

filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
set drc_report $::env(BUILD)/reports/route_eco${pass}_drc.rpt
route_details -output_drc $drc_report -droute_end_iter 8 -verbose 1
eco_markers $drc_report

# ANTENNAS
for {set round 0} {$round < 2} {incr round} {
  if {![check_antennas]} break
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 2
  detailed_placement
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  route_details -output_drc $drc_report -droute_end_iter 3 -verbose 1
}
check_antennas -report_file $::env(BUILD)/reports/route_eco${pass}_antennas.txt

# A marker left on the pass's own nets (run 034's first pass: a Metal2 short on a rerouted
# accumulator bit after the 8 iterations) gets the wires of the pass's nets on it taken off and
# routed once more. The report keeps the markers of the first route, so the nets of both go to
# the next pass.
if {[eco_markers $drc_report]} {
  foreach name [dict keys $marker_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [dict exists $touched $name] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  route_details -output_drc $drc_report -droute_end_iter 8 -verbose 1
  eco_markers $drc_report
}
set file [open $::env(BUILD)/eco${pass}_marker_nets.txt w]
puts $file [join [dict keys $marker_nets] "\n"]
close $file

# CLOCK WIRES
# The router writes the clock wires that it read without their rule back without the rule's codes.
# A net with a non-default rule whose path the router left as it was takes its wire back from the
# start database, which holds the same path with its RULE and TAPER codes. Other nets keep the router's wire: taking back
# nets that the router had moved out of the way put them over new routes (run 023).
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
  if {[dict exists $touched $name] || [$net getSigType] in {POWER GROUND} || [$net getNonDefaultRule] eq "NULL"} continue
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
puts "ECO pass $pass: $restored wires with a non-default rule taken back from the start database, $moved moved by the router"

# PARASITICS AFTER THE PASS
extract_apart pass${pass}_after
eco_report pass${pass}_after
eco_misses

write_db $::env(OUTPUT)
