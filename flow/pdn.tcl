source flow/setup.tcl
set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP SIZES
# First estimate: 60 mW at 1.2 V, 50 mA a rail, until the peak-workload power replaces it. The
# drop limit at that power is 1.6% (19.2 mV) a rail. TopMetal1 straps of 5 um every 50.4 um cover
# 10% of the area for each net, TopMetal2 straps of 10 um at the same pitch 20%. Fed from both
# edges, the grid's own drop is about 1 mV, the spreading from five taps about 2 mV, and the via
# stacks and Metal1 rails below 1 mV, so the grid carries three to four times the estimate. At
# 1.25 times the estimate a tap carries 16 mA, a fifth of what a 10 um TopMetal2 strap may at 70%
# of its limit.
set strap_pitch 50.4

# CORE GRID
# Metal1 rails on every row, TopMetal1 north to south, TopMetal2 west to east.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -spacing [expr {$strap_pitch / 2 - 5.0}] \
  -pitch $strap_pitch -offset 12.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -spacing [expr {$strap_pitch / 2 - 10.0}] \
  -pitch $strap_pitch -offset 10.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# MACRO GRID
# The macros' VDD!, VDDARRAY! and VSS! pins run upright on Metal4, so Metal5 straps cross them
# and join the TopMetal1 straps above.
define_pdn_grid -name macros -macro -cells $macros -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid macros -layer Metal5 -width 3.0 -spacing 7.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen

# TAP LANDINGS
# Each rail enters at five TopMetal2 landings, 20 um wide: three on the north side at a sixth, a
# half and five sixths of the width, two on the south side at a quarter and three quarters, VSS half
# a strap pitch east of VDD. A landing runs from its rail's outermost strap to the die edge and is
# the block pin there. Where the other rail's strap lies further out, that strap is cut 10 um either
# side of the landing and loses its vias in the gap, so the chip ring reaches every landing on
# TopMetal2 without crossing the other rail.
set tech [ord::get_db_tech]
set top_metal [$tech findLayer TopMetal2]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / 1000.0}]
set core_width [expr {[$core dx] / 1000.0}]
set landing 20.0
set clearance 10000

proc top_straps {net} {
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2" && [$box getDX] > [$box getDY]} {
        lappend straps [list [$box yMin] $box]
      }
    }
  }
  return [lsort -integer -index 0 $straps]
}

set report [open $::env(BUILD)/reports/power_taps.txt w]
foreach net_name {VDD VSS} other_name {VSS VDD} shift {0.0 25.2} {
  set net [$block findNet $net_name]
  set other [$block findNet $other_name]
  set terminal [odb::dbBTerm_create $net $net_name]
  $terminal setIoType INOUT
  $terminal setSigType [$net getSigType]
  set stubs [odb::dbSWire_create $net ROUTED]
  foreach {fraction side} {0.1667 north 0.5 north 0.8333 north 0.25 south 0.75 south} {
    set center [expr {$core_x0 + $fraction * $core_width + $shift}]
    set x0 [expr {round(($center - $landing / 2) * 200) * 5}]
    set x1 [expr {$x0 + round($landing * 1000)}]
    set straps [top_straps $net]
    if {$side eq "north"} {
      set strap [lindex $straps end 1]
      set y0 [$strap yMin]
      set y1 [$die yMax]
    } else {
      set strap [lindex $straps 0 1]
      set y0 [$die yMin]
      set y1 [$strap yMax]
    }

    # Gap in the other rail's strap on the way out
    foreach entry [top_straps $other] {
      set box [lindex $entry 1]
      if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
      set swire [$box getSWire]
      set gap_x0 [expr {$x0 - $clearance}]
      set gap_x1 [expr {$x1 + $clearance}]
      foreach via [$swire getWires] {
        if {![$via isVia] || [$via xMax] <= $gap_x0 || [$via xMin] >= $gap_x1 ||
            [$via yMax] <= [$box yMin] || [$via yMin] >= [$box yMax]} continue
        set definition [expr {[$via getTechVia] ne "NULL" ? [$via getTechVia] : [$via getBlockVia]}]
        if {[[$definition getTopLayer] getName] eq "TopMetal2"} {
          odb::dbSBox_destroy $via
        }
      }
      set left [list [$box xMin] [$box yMin] $gap_x0 [$box yMax]]
      set right [list $gap_x1 [$box yMin] [$box xMax] [$box yMax]]
      odb::dbSBox_destroy $box
      foreach piece [list $left $right] {
        lassign $piece px0 py0 px1 py1
        if {$px1 > $px0} {
          odb::dbSBox_create $swire $top_metal $px0 $py0 $px1 $py1 STRIPE
        }
      }
    }

    odb::dbSBox_create $stubs $top_metal $x0 $y0 $x1 $y1 STRIPE
    set pin [odb::dbBPin_create $terminal]
    odb::dbBox_create $pin $top_metal $x0 $y0 $x1 $y1
    $pin setPlacementStatus FIRM
    puts $report [format "%s TopMetal2 %.3f %.3f %s" $net_name [expr {($x0 + $x1) / 2000.0}] [expr {($y0 + $y1) / 2000.0}] $side]
  }
}
close $report

# SUPPLY CHECK
# Every supply pin must be on its net, and each net in one piece from its landings. Cells are not
# placed yet, so the grid check covers the straps and the macros here and the cells after placement.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $::env(OUTPUT)
