source flow/setup.tcl
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbp_1]
set scan_enable [[$block findBTerm scan_en] getNet]

if {$::env(SCAN_STEP) eq "replace"} {
  # SCAN REPLACEMENT
  # Every flop becomes a muxed-D sg13g2_sdfrbp_1 under its own name, with SCE on scan_en and SCD on
  # its own Q until the chains are stitched after global placement. This runs before the power grid,
  # because scan_replace crashes on IHP once the grid exists. Synchronizer flops stay as they are,
  # so that no chain passes through a first stage.
  set replaced 0
  set kept {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match sg13g2_dfrbp* [[$inst getMaster] getName]]} continue
    if {[regexp {(^|\.)u_[a-z_]*(rst|sync)[a-z_]*\.stage[0-9]+} $name]} {
      lappend kept $name
      continue
    }
    set nets {}
    foreach pin {D CLK RESET_B Q Q_N} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        dict set nets $pin [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    if {[dict exists $nets Q]} {
      [$scan_flop findITerm SCD] connect [dict get $nets Q]
    }
    incr replaced
  }
  puts "SCAN replaced $replaced flops, kept [llength $kept]: $kept"
} else {
  # CHAIN STITCHING
  # Eight chains, one per vertical stripe of the core with equal flop counts. A chain starts at the
  # south edge, runs north through the stripe's western half and back south through its eastern
  # half, in bands of 20 um taken in alternate directions, so both ends lie near the test pins.
  set chains 8
  set band 20.0
  set flops {}
  # Timing-driven placement sizes some scan flops up to sg13g2_sdfrbp_2, so every size is stitched.
  foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbp_* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }
  }
  set flops [lsort -real -index 1 $flops]
  set total [llength $flops]
  set report [open $::env(BUILD)/reports/scan_chains.txt w]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set stripe [lrange $flops $first $last]
    set half [expr {[llength $stripe] / 2}]
    set order {}
    foreach part [list [lrange $stripe 0 [expr {$half - 1}]] [lrange $stripe $half end]] direction {north south} {
      set keyed {}
      foreach flop $part {
        lassign $flop inst x y
        set row [expr {int(floor($y / $band))}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $inst $row $along]
      }
      set keyed [lsort -real -index 2 $keyed]
      set keyed [lsort -integer -index 1 [expr {$direction eq "south" ? "-decreasing" : "-increasing"}] $keyed]
      foreach flop $keyed {
        lappend order [lindex $flop 0]
      }
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {[$scan_in getNet] eq "NULL"} {
      $scan_in connect [odb::dbNet_create $block "scan_in\[$chain\]"]
    }
    set previous [$scan_in getNet]
    foreach inst $order {
      set scan_data [$inst findITerm SCD]
      $scan_data disconnect
      $scan_data connect $previous
      set previous [[$inst findITerm Q] getNet]
    }

    # scan_out leaves its tie cell for the last flop's Q net. The port buffer of global placement
    # stays in front of the port: run 010 connected scan_out[3] and [4] straight to their flops.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set port_input $scan_out
    set driver [[$scan_out getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
      set port_input [[$driver getInst] findITerm A]
    }
    set old_net [$port_input getNet]
    $port_input disconnect
    set drivers [$old_net getITerms]
    if {[llength $drivers] == 1} {
      set tie [[lindex $drivers 0] getInst]
      if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old_net
      }
    }
    $port_input connect $previous

    puts "SCAN chain $chain: [llength $order] flops"
    puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $order]"
    foreach inst $order {
      puts $report "  [$inst getName]"
    }
  }
  close $report
}

write_db $::env(OUTPUT)
