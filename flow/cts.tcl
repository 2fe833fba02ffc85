if {$::env(CTS_STEP) ne "tree"} {
  set ::clock_tree_built 1
}
source flow/setup.tcl
set block [ord::get_db_block]

if {$::env(CTS_STEP) eq "tree"} {
  # MACRO CLOCK PINS
  # The tree builder would give the 16 SRAM clock pins a macro tree of their own, balanced apart from
  # the registers. They are taken off the clock net here and hung on the register tree afterwards.
  set macro_clock_pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {A_CLK B_CLK}} {
        lappend macro_clock_pins $iterm [[$iterm getNet] getName]
        $iterm disconnect
      }
    }
  }

  # CLOCK TREE
  # Liberty's fanout limit of 8 holds on clock nets too, so leaf clusters take at most eight sinks.
  # The tree builder counts the 448 clock gates as macro sinks, in clusters of four across the whole
  # core by default, so their clusters are bounded like the registers'.
  repair_clock_inverters
  estimate_parasitics -placement
  clock_tree_synthesis -buf_list {sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
    -macro_clustering_size 8 -macro_clustering_max_diameter 200 \
    -distance_between_buffers 200 -repair_clock_nets -dont_use_dummy_load
  set_propagated_clock [all_clocks]

  # CONTROL CLOCK BRANCH
  # The tree builder balances the registers behind ctl_clk as if their latency started at the gate,
  # so it strings about 3 ns of delay buffers in front of u_ctl_gate. The unshared ones are removed,
  # which leaves the control registers at the latency of the other gated branches.
  set chain {}
  set net [[[$block findInst u_ctl_gate.u_cell] findITerm CLK] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] != 2} break
    set inst [$driver getInst]
    if {![string match delaybuf* [$inst getName]]} break
    lappend chain [$inst getName]
    set net [[$inst findITerm A] getNet]
  }
  puts "CTS removed [llength $chain] delay buffers ahead of u_ctl_gate"
  if {[llength $chain]} {
    remove_buffers {*}$chain
  }
  estimate_parasitics -placement

  # MACROS ON THE REGISTER TREE
  # Each SRAM gets a buffer of its own at its clock pins, fed from the net that feeds the nearest
  # ungated leaf buffer, so that it is clocked like the registers one level further down.
  proc ungated_root {net} {
    while {1} {
      if {$net eq "NULL"} {
        return ""
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        return ""
      }
      set inst [$driver getInst]
      if {[[$inst getMaster] getName] eq "sg13g2_mux2_2"} {
        return [$net getName]
      }
      if {![string match sg13g2_buf* [[$inst getMaster] getName]]} {
        return ""
      }
      set net [[$inst findITerm A] getNet]
    }
  }
  set leaf_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} continue
    if {[ungated_root $net] eq ""} continue
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getInst] isCore] && [string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers} {
      lappend leaf_nets $net
    }
  }
  set macro_buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
  set serial 0
  foreach {iterm net_name} $macro_clock_pins {
    set inst [$iterm getInst]
    set macro_buffer [$block findInst clkbuf_macro_[$inst getName]]
    if {$macro_buffer eq "NULL"} {
      lassign [$iterm getAvgXY] found pin_x pin_y
      set best {}
      foreach net $leaf_nets {
        set driver [[$net getFirstOutput] getInst]
        set feed [[$driver findITerm A] getNet]
        if {[llength [$feed getITerms]] > 8} continue
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $feed]
        }
      }
      if {$best eq ""} {
        error "no clock net with a free load near [$inst getName]"
      }
      set macro_buffer [odb::dbInst_create $block $macro_buffer_master clkbuf_macro_[$inst getName]]
      $macro_buffer setLocation $pin_x $pin_y
      $macro_buffer setPlacementStatus PLACED
      [$macro_buffer findITerm A] connect [lindex $best 1]
      set macro_clock_net [odb::dbNet_create $block clknet_macro_[incr serial]]
      $macro_clock_net setSigType CLOCK
      [$macro_buffer findITerm X] connect $macro_clock_net
    }
    $iterm connect [[$macro_buffer findITerm X] getNet]
  }

  # CLOCK FANOUT AND SPREAD
  # The tree builder gave the root buffers of two gated branches 16 loads each (run 006), over
  # Liberty's fanout limit of 8. Such a buffer gets copies on the same input, and the loads are
  # shared out among them in groups along the longer side of their box, so the branch keeps its
  # depth.
  # Leaf clusters are bounded at 100 um, yet a gated branch with few registers can end on one leaf
  # across the slice channels: the slice-3 entry leaf's sg13g2_buf_16 drove two register pairs
  # 355 um apart, at 213 ps of slew at typical against 150 (runs 013 and 015). A leaf whose
  # registers span more than 300 um (width plus height) is split in two the same way.
  # Each copy is one more load on the net above it, which took the slice-2 and slice-4 branch
  # buffers to 9 and 10 loads in run 016, so the pass repeats until no clock net is over its limit.
  set split_nets {}
  for {set round 0} {$round < 4} {incr round} {
    set split 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set loads {}
      set leaf 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lappend loads [list [lindex [$iterm getAvgXY] 1] [lindex [$iterm getAvgXY] 2] $iterm]
        if {![string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
          set leaf 0
        }
      }
      if {[llength $loads] < 2} continue
      set xs [lsearch -all -inline -index 0 -subindices $loads *]
      set ys [lsearch -all -inline -index 1 -subindices $loads *]
      set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
      set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      set spread [expr {($width + $height) / 1000.0}]
      if {[llength $loads] <= 8 && !($leaf && $spread > 300 && [$net getName] ni $split_nets)} continue
      lappend split_nets [$net getName]
      incr split
      set source [$driver getInst]
      if {![string match sg13g2_buf* [[$source getMaster] getName]]} {
        error "clock net [$net getName] has [llength $loads] loads behind [$source getName]"
      }
      set groups [expr {max(2, int(ceil([llength $loads] / 8.0)))}]
      set size [expr {int(ceil([llength $loads] / double($groups)))}]
      set loads [lsort -integer -index [expr {$height > $width}] $loads]
      for {set group 1} {$group < $groups} {incr group} {
        set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set copy [odb::dbInst_create $block [$source getMaster] [$source getName]_copy${round}_$group]
        set copy_net [odb::dbNet_create $block [$net getName]_copy${round}_$group]
        lappend split_nets [$copy_net getName]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect [[$source findITerm A] getNet]
        [$copy findITerm X] connect $copy_net
        set sum_x 0
        set sum_y 0
        foreach member $members {
          lassign $member x y iterm
          $iterm disconnect
          $iterm connect $copy_net
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
        }
        $copy setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
        $copy setPlacementStatus PLACED
      }
      if {[llength $loads] <= 8} {
        set members [lrange $loads 0 [expr {$size - 1}]]
        set xs [lsearch -all -inline -index 0 -subindices $members *]
        set ys [lsearch -all -inline -index 1 -subindices $members *]
        $source setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $members]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $members]}]
      }
      puts "CTS [$net getName]: [llength $loads] loads over [format %.0f $spread] um shared among $groups buffers"
    }
    if {!$split} break
  }

  # CLOCK BUFFER SIZES
  # The tree builder makes every buffer an sg13g2_buf_16, and such a leaf draws four times the
  # internal power of an sg13g2_buf_4 at the same 40 fF. Each clock buffer is made the smallest size
  # whose load gives at most 0.18 ns of slew at the slow corner, deepest first so that a buffer is
  # sized to the inputs below it. The 0.18 ns is the sign-off limit of 150 ps at typical divided by
  # the slow corner's ratio of about 1.55 for these buffers, with 0.05 ns kept for the routed wire.
  # A buffer that drives buffers or gates is held to 0.10 ns and is at least an sg13g2_buf_8. Sized
  # like a leaf, the 15 levels above a slice register took 4.3 ns at the slow corner, against 2.7 ns
  # with sg13g2_buf_16, and with sg13g2_buf_2 and buf_4 allowed at 0.10 ns the tree still spread
  # 0.86 ns and global routing ended 0.91 ns short (run 029).
  # The loads in fF at which each size reaches 0.18 and 0.10 ns are read off the slow Liberty's
  # transition tables at an input slew of 0.097 ns.
  # A swapped master drops the estimate of the wires on both of its nets, so the wire capacitance
  # is read once before any swap, and the slews are checked after a fresh estimate.
  proc clock_buffer_depths {block} {
    set depths {}
    set root [[[$block findInst u_clock_mux.u_cell] findITerm X] getNet]
    set pending [list $root 0]
    while {[llength $pending]} {
      set pending [lassign $pending net depth]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
          dict set depths [$inst getName] [expr {$depth + 1}]
          lappend pending [[$inst findITerm X] getNet] [expr {$depth + 1}]
        } elseif {$master eq "sg13g2_slgcp_1"} {
          lappend pending [[$inst findITerm GCLK] getNet] [expr {$depth + 1}]
        }
      }
    }
    return $depths
  }
  proc drives_branches {inst} {
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match sg13g2_buf_* $master] || $master eq "sg13g2_slgcp_1"} {
        return 1
      }
    }
    return 0
  }
  proc net_capacitance {inst kind} {
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} {
      return 0.0
    }
    tee -quiet -variable text "report_net -digits 5 {[$net getName]}"
    if {![regexp "$kind capacitance: (?:\\S+-)?(\\S+)" $text found capacitance]} {
      error "no $kind capacitance for [$net getName]"
    }
    return [expr {$capacitance * 1000.0}]
  }
  proc load_slew {inst} {
    set worst 0.0
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} {
      return $worst
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
  }
  proc size_clock_buffers {block} {
    set leaf_loads {sg13g2_buf_2 53 sg13g2_buf_4 103 sg13g2_buf_8 211 sg13g2_buf_16 419}
    set branch_loads {sg13g2_buf_8 103 sg13g2_buf_16 204}
    estimate_parasitics -placement
    set depths [clock_buffer_depths $block]
    set order [lsort -integer -decreasing -stride 2 -index 1 $depths]
    set wires {}
    foreach {name depth} $order {
      dict set wires $name [net_capacitance [$block findInst $name] Wire]
    }
    set counts {}
    foreach {name depth} $order {
      set inst [$block findInst $name]
      set load [expr {[dict get $wires $name] + [net_capacitance $inst Pin]}]
      set bounds [expr {[drives_branches $inst] ? $branch_loads : $leaf_loads}]
      foreach {size bound} $bounds {
        if {$load <= $bound} break
      }
      $inst swapMaster [[ord::get_db] findMaster $size]
      dict incr counts $size
    }
    puts "CTS clock buffers sized: $counts"

    # Buffers whose loads still see more than the slew limit move up one size.
    for {set round 0} {$round < 4} {incr round} {
      estimate_parasitics -placement
      set raised {}
      foreach {name depth} $order {
        set inst [$block findInst $name]
        set limit [expr {[drives_branches $inst] ? 0.10 : 0.18}]
        if {[load_slew $inst] <= $limit + 0.01} continue
        set sizes [dict keys $leaf_loads]
        set index [lsearch -exact $sizes [[$inst getMaster] getName]]
        if {$index < 0 || $index == [llength $sizes] - 1} continue
        lappend raised $inst [lindex $sizes [expr {$index + 1}]]
      }
      foreach {inst size} $raised {
        $inst swapMaster [[ord::get_db] findMaster $size]
      }
      puts "CTS clock buffer sizes, round $round: [expr {[llength $raised] / 2}] raised"
      if {![llength $raised]} break
    }
    estimate_parasitics -placement
  }
  size_clock_buffers $block

  # CLOCK GATES AT THEIR BRANCHES
  # The placer puts a gate by its enable logic, and the tree builder puts the branch root behind it
  # at the gate's registers. The slice-3 entry gate (sg13g2_slgcp_1) was left 318 um from its only
  # load, with its clock source beside that load, and gave 1.07 ns with 0.95 ns of slew at sign-off
  # (run 010). A gate whose loads lie more than 30 um away is put at the mean of its loads.
  proc place_gates_at_loads {block} {
    set moved 0
    foreach gate [$block getInsts] {
      if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} continue
      lassign [$gate getLocation] gate_x gate_y
      set sum_x 0
      set sum_y 0
      set count 0
      set farthest 0
      foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
        set farthest [expr {max($farthest, abs($x - $gate_x) + abs($y - $gate_y))}]
      }
      if {!$count || $farthest <= 30000} continue
      $gate setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      incr moved
    }
    return $moved
  }
  puts "CTS [place_gates_at_loads $block] clock gates put at the mean of their loads"

  # RESET TREES
  # Each reset reaches thousands of registers through the fanout tree of placement repair, which is
  # built of sg13g2_buf_1. Routed, those buffers drove up to 285 fF with 1.8 ns of slew, and the core
  # reset missed recovery by 1.67 ns at slice 5 (run 010), while the estimate had passed it. Every
  # buffer on a reset tree is made at least sg13g2_buf_4.
  set reset_buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
  set resized 0
  foreach synchronizer {u_core_rst_sync u_ctl_rst_sync u_record_rst} {
    set pending [list [[[$block findInst $synchronizer.u_bypass] findITerm X] getNet]]
    while {[llength $pending]} {
      set pending [lassign $pending net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_buf_* $master]} continue
        if {$master in {sg13g2_buf_1 sg13g2_buf_2}} {
          $inst swapMaster $reset_buffer_master
          incr resized
        }
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
  puts "CTS $resized reset buffers made sg13g2_buf_4"
  global_connect
  detailed_placement

  # The tree builder leaves a gated branch's root buffer on top of its gate, and where that spot has
  # no free row the legalizer can push the two apart: in run 011 the slice-3 entry gate and its root
  # went to the channels on either side of the slice-3 and slice-4 macros, 318 um apart. The gates
  # are therefore put at their legalized loads once more.
  puts "CTS [place_gates_at_loads $block] clock gates put at their legalized loads"
  detailed_placement

  # GATED BRANCHES
  # A clock gate whose registers arrive more than 0.1 ns away from the mean of all registers is moved
  # to another net of the ungated tree within 500 um, earlier or later by that difference, with a
  # load to spare. The control registers behind u_ctl_gate and some gated slice registers were up
  # to 0.5 ns late after the tree builder (run 009).
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  proc register_arrivals {net} {
    set found {}
    if {$net eq "NULL"} {
      return $found
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_*df* $master]} {
        lappend found [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
      } elseif {[string match sg13g2_buf* $master]} {
        lappend found {*}[register_arrivals [[$inst findITerm X] getNet]]
      }
    }
    return $found
  }
  set all_arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[string match sg13g2_*df* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend all_arrivals [get_property $pin arrival_max_rise]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$all_arrivals] / [llength $all_arrivals]}]
  set tree_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} continue
    if {[ungated_root $net] eq ""} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads >= 8} continue
    lassign [[$driver getInst] getLocation] x y
    lappend tree_nets [list $net [get_property [get_pins [[$driver getInst] getName]/X] arrival_max_rise] $x $y $loads]
  }
  set moved_gates 0
  foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set arrivals [register_arrivals [[$gate findITerm GCLK] getNet]]
    if {![llength $arrivals]} continue
    set late [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $mean}]
    if {abs($late) < 0.1} continue
    set clock_pin [$gate findITerm CLK]
    set target [expr {[get_property [get_pins [$gate getName]/CLK] arrival_max_rise] - $late}]
    lassign [$gate getLocation] gate_x gate_y
    set best {}
    foreach entry $tree_nets {
      lassign $entry net arrival x y loads
      if {$loads >= 8 || abs($arrival - $target) > 0.08} continue
      set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / 1000.0}]
      if {$distance > 500} continue
      set cost [expr {abs($arrival - $target) + $distance * 0.0005}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $net]
      }
    }
    if {$best eq ""} {
      puts "CTS [$gate getName] registers [format %+.3f $late] ns from the mean, no tree net within reach"
      continue
    }
    set net [lindex $best 1]
    $clock_pin disconnect
    $clock_pin connect $net
    set index [lsearch -exact -index 0 $tree_nets $net]
    lset tree_nets $index 4 [expr {[lindex $tree_nets $index 4] + 1}]
    incr moved_gates
    puts "CTS [$gate getName] registers [format %+.3f $late] ns from the mean, moved to [$net getName]"
  }
  puts "CTS $moved_gates clock gates moved"

  # A moved gate is one more load, with its wire, on a net that was sized without it, so every
  # buffer is sized again.
  estimate_parasitics -placement
  size_clock_buffers $block
  detailed_placement
  estimate_parasitics -placement

  # TREE REPORT
  # Port budgets now count from the registers' mean clock arrival at each corner.
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  estimate_parasitics -placement
  source scripts/clock_tree_report.tcl
  clock_tree_report $::env(BUILD)/reports/cts_clock_tree.txt
}

if {$::env(CTS_STEP) eq "slow"} {
  # REPAIR WITH BOTH CORNERS
  # Slews, loads and setup, then hold with the slow corner's setup in view, so that a delay cell
  # never goes on a path without the setup margin to carry it (five of them on one slice-6 path cost
  # 2 ns in run 006, when hold was repaired with the fast corner alone). With both corners loaded
  # the fast corner sees ctl_clk at the slow corner's source latency, which can only add hold
  # buffers on paths into the control registers; the fast session below repairs what it hides.
  # The SRAMs want up to 0.9 ns of hold on their data inputs, which delay cells at the pins cover.
  estimate_parasitics -placement
  repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 400
  repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_last_gasp
  repair_timing -hold -hold_margin 0.05 -setup_margin 0.1 -max_buffer_percent 40
  place_at_macro_inputs $block
  detailed_placement
}

if {$::env(CTS_STEP) eq "fast"} {
  # REPAIR AT THE FAST CORNER
  # Hold on the paths to and from ctl_clk, which the shared session left out. The paths within
  # core_clk were repaired there with the slow corner's setup in view, and a miss left on one of
  # them has no setup margin for a delay cell, so this session does not see them.
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks core_clk]
  estimate_parasitics -placement
  repair_timing -hold -hold_margin 0.05 -max_buffer_percent 40
  place_at_macro_inputs $block
  detailed_placement
}

if {$::env(CTS_STEP) eq "shift"} {
  # REPAIR IN SHIFT MODE
  # The tester may change an input at the registers' mean clock arrival (minimum input delay 0 on
  # scan_clk), and the resets reach their synchronizers, whose clock arrives later than the mean:
  # -0.59 ns of hold in run 006. Both corners hold one clock here, which loads cannot mix up.
  estimate_parasitics -placement
  repair_timing -hold -hold_margin 0.05 -setup_margin 1.0 -max_buffer_percent 5
  detailed_placement
}

if {$::env(CTS_STEP) ne "tree"} {
  # REPORTS
  check_placement -verbose
  estimate_parasitics -placement
  set report $::env(BUILD)/reports/cts_timing_$::env(CTS_STEP).txt
  report_worst_slack -max -digits 3 > $report
  report_tns -digits 3 >> $report
  report_worst_slack -min -digits 3 >> $report
  report_tns -min -digits 3 >> $report
  report_checks -path_delay max -group_path_count 10 -format end -digits 3 >> $report
  report_checks -path_delay min -group_path_count 10 -format end -digits 3 >> $report
  report_checks -path_delay max -digits 3 -fields {fanout} >> $report
  report_checks -path_delay min -digits 3 -fields {fanout} >> $report
  report_design_area >> $report
  source scripts/clock_tree_report.tcl
  clock_tree_report $::env(BUILD)/reports/cts_clock_tree_$::env(CTS_STEP).txt
}

write_db $::env(OUTPUT)
