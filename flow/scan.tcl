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

  # PORT BUFFERS
  # Each scan port gets a buffer of its own, placed inside the core in front of its pin and
  # legalized by detailed placement.
  proc port_buffer {block bterm name} {
    set core [$block getCoreArea]
    set pin [$bterm getBBox]
    set margin 10000
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set x [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - $margin)}]
    set y [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - $margin)}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
  }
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
    set buffer [port_buffer $block $scan_in scan_in_buffer_$chain]
    [$buffer findITerm A] connect [$scan_in getNet]
    set previous [odb::dbNet_create $block scan_in_buffered_$chain]
    [$buffer findITerm X] connect $previous
    foreach inst $order {
      set scan_data [$inst findITerm SCD]
      $scan_data disconnect
      $scan_data connect $previous
      set previous [[$inst findITerm Q] getNet]
    }

    # scan_out leaves its tie cell for a port buffer fed by the last flop. buffer_ports passes over
    # tied outputs, so without this buffer the port sits on a Q net that also feeds logic (run 013,
    # scan_out[3] and [4]).
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$scan_out getNet]
    $scan_out disconnect
    set drivers [$old_net getITerms]
    if {[llength $drivers] == 1} {
      set tie [[lindex $drivers 0] getInst]
      if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
    set buffer [port_buffer $block $scan_out scan_out_buffer_$chain]
    [$buffer findITerm A] connect $previous
    set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    [$buffer findITerm X] connect $port_net
    $scan_out connect $port_net

    puts "SCAN chain $chain: [llength $order] flops"
    puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $order]"
    foreach inst $order {
      puts $report "  [$inst getName]"
    }
  }
  close $report
}

write_db $::env(OUTPUT)
