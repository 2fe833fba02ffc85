source flow/setup.tcl
set block [ord::get_db_block]
set failures 0

proc verdict {ok message} {
  global failures
  if {$ok} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    incr failures
  }
}

proc microns {dbu} {
  return [expr {$dbu / 1000.0}]
}

# Reads 'set NAME VALUE' from a flow script, so that the check holds the settings as written.
proc setting {file name} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp -line "^\\s*set $name (\\S+)" $text -> value]} {
    error "no setting $name in $file"
  }
  return $value
}

# TARGETS
# Utilization of cells and macros over the core is 56% when the design is finished, within 2 points.
# Before the clock tree the cells are about a sixth smaller (tree, hold and repair buffers grew the
# cell area by 20% from placement to routing in run 006), so a placed database may lie 8 points below.
set target_utilization 0.56
set target_aspect 1.3
set target_halo 20.0
set target_channel 90.0
set target_chains 8

# FLOW SETTINGS
verdict [expr {[setting flow/floorplan.tcl halo] == $target_halo}] "floorplan keeps 20 um halos"
set rows [setting flow/floorplan.tcl channel_rows]
verdict [expr {$rows * 3.78 >= $target_channel}] "floorplan channels hold $rows rows ([expr {$rows * 3.78}] um)"
verdict [expr {[setting flow/scan.tcl chains] == $target_chains}] "scan stitching makes 8 chains"
set layer_order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set bottom [lsearch $layer_order $signal_bottom_layer]
set top [lsearch $layer_order $signal_top_layer]
verdict [expr {$bottom >= 0 && $top >= $bottom && $top <= 5}] "signals route on $signal_bottom_layer to $signal_top_layer, within Metal1 to TopMetal1"

# OUTLINE AND UTILIZATION
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
verdict [expr {abs($aspect - $target_aspect) <= 0.01}] [format "outline %.1f x %.1f um, aspect %.3f, long side west to east" [microns [$die dx]] [microns [$die dy]] $aspect]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} continue
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {$area / ([microns [$core dx]] * [microns [$core dy]])}]
set clock_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [string match clknet* [$net getName]]} {
    incr clock_buffers
  }
}
set lowest [expr {$clock_buffers ? $target_utilization - 0.02 : $target_utilization - 0.08}]
verdict [expr {$utilization >= $lowest && $utilization <= $target_utilization + 0.02}] \
  [format "utilization %.1f%% (target 56%%, %s allowed %.0f%% to 58%%)" [expr {100 * $utilization}] \
  [expr {$clock_buffers ? "database with its clock tree" : "placed database"}] [expr {100 * $lowest}]]

# MACROS
proc macro_named {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no macro matches $pattern"
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
verdict [expr {[llength $macros] == 13}] "13 macros"
foreach inst $macros {
  set box [$inst getBBox]
  verdict [expr {[$box xMin] % 5 == 0 && [$box yMin] % 5 == 0 && [$inst isFixed]}] "[$inst getName] fixed on the manufacturing grid"
}

# Macros at least one halo apart (back-to-back pairs share it), hence never overlapping
set close {}
foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} continue
    set a [$first getBBox]
    set b [$second getBBox]
    set dx [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
    set dy [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
    if {max($dx, $dy) < round($target_halo * 1000)} {
      lappend close "[$first getName]/[$second getName]"
    }
  }
}
verdict [expr {[llength $close] == 0}] "macros at least 20 um apart $close"

# No standard cell within a halo
set crowded 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set cell [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    set halo [expr {round($target_halo * 1000) - 5}]
    if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
        [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
      incr crowded
      if {$crowded <= 5} {
        puts "  [$inst getName] lies within the halo of [$macro getName]"
      }
    }
  }
}
verdict [expr {$crowded == 0}] "no cell within 20 um of a macro ($crowded found)"

# Facing pairs: upper R0 with pins down, lower MX with pins up, 90 um of rows between halos
set pairs {
  {*u_slice0.u_feat.u_mem *u_slice1.u_feat.u_mem}
  {*u_slice2.u_feat.u_mem *u_slice3.u_feat.u_mem}
  {*u_slice4.u_feat.u_mem *u_slice5.u_feat.u_mem}
  {*u_slice6.u_feat.u_mem *u_smooth.u_pix_delay.u_mem}
  {*u_ff_coef0.u_mem *u_ff_coef1.u_mem}
}
set upright [expr {[[macro_named *u_slice0.u_feat.u_mem] getOrient] eq "R0"}]
foreach pair $pairs {
  set upper [macro_named [lindex $pair 0]]
  set lower [macro_named [lindex $pair 1]]
  set name "[$upper getName] and [$lower getName]"
  if {$upright || [string match *coef* $name]} {
    verdict [expr {[$upper getOrient] eq "R0" && [$lower getOrient] eq "MX"}] "$name face each other (R0 over MX)"
    set gap [microns [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
    set overlap [expr {min([[$upper getBBox] xMax], [[$lower getBBox] xMax]) - max([[$upper getBBox] xMin], [[$lower getBBox] xMin])}]
  } else {
    verdict [expr {[$upper getOrient] eq "R90" && [$lower getOrient] eq "R270"}] "$name face each other (R90 beside R270)"
    set gap [microns [expr {[[$lower getBBox] xMin] - [[$upper getBBox] xMax]}]]
    set overlap [expr {min([[$upper getBBox] yMax], [[$lower getBBox] yMax]) - max([[$upper getBBox] yMin], [[$lower getBBox] yMin])}]
  }
  verdict [expr {$overlap > 0 && $gap >= 2 * $target_halo + $target_channel && $gap <= 2 * $target_halo + $target_channel + 2 * 3.78}] \
    [format "%s channel %.2f um between edges (90 um and two halos)" $name $gap]
}
verdict [expr {[[macro_named *u_labeler.u_equiv_mem.u_mem] getOrient] eq "R0"}] "u_equiv_mem faces down (R0)"
verdict [expr {[[macro_named *u_labeler.u_label_mem.u_mem] getOrient] eq "MX"}] "u_label_mem faces up (MX)"
verdict [expr {[[macro_named *u_smooth.u_line_buf.u_mem] getOrient] eq "MX"}] "u_line_buf faces up (MX)"

# SRAM OUTPUTS
# Each DOUT bit drives its capture register, or one buffer, within 50 um of the pin, so that the
# macro's 64 fF and its read slack hold.
set far 0
foreach macro $macros {
  foreach iterm [$macro getITerms] {
    if {![string match *DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    foreach sink [[$iterm getNet] getITerms] {
      if {[$sink getInst] eq $macro || ![$sink isInputSignal]} continue
      lassign [$sink getAvgXY] found sink_x sink_y
      set distance [microns [expr {abs($sink_x - $pin_x) + abs($sink_y - $pin_y)}]]
      if {$distance > 50.0} {
        incr far
        if {$far <= 5} {
          puts "  [$macro getName]/[[$iterm getMTerm] getName] drives [[$sink getInst] getName] at $distance um"
        }
      }
    }
  }
}
verdict [expr {$far == 0}] "every SRAM output's loads within 50 um of the pin ($far found)"

# PINS
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  if {[string match pix_* $name]} {
    set side west
    set ok [expr {[$box xMin] == [$die xMin]}]
  } elseif {[string match rec_* $name]} {
    set side east
    set ok [expr {[$box xMax] == [$die xMax]}]
  } else {
    set side south
    set ok [expr {[$box yMin] == [$die yMin]}]
  }
  set level [lsearch $layer_order [$layer getName]]
  if {!$ok || $level < $bottom || $level > $top} {
    lappend misplaced "$name ($side, [$layer getName])"
  }
}
verdict [expr {[llength $misplaced] == 0}] "pixel pins west, record pins east, the rest south, on signal layers [lrange $misplaced 0 9]"

# SIGNAL LAYERS
set high {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    if {[lsearch $layer_order [[$decoder getLayer] getName]] > $top} {
      lappend high [$net getName]
      break
    }
  }
}
verdict [expr {[llength $high] == 0}] "no signal wire above $signal_top_layer [lrange $high 0 9]"

# SUPPLY LANDINGS
# Five TopMetal2 landings a rail, three north and two south, and the sign-off configuration's power
# sources on exactly those points, so that an outline change cannot leave the IR run fed elsewhere.
set handle [open signoff/mitosis_evp.toml]
set configuration [read $handle]
close $handle
foreach net_name {VDD VSS} {
  set landings {}
  set terminal [$block findBTerm $net_name]
  if {$terminal ne "NULL"} {
    foreach pin [$terminal getBPins] {
      set box [$pin getBBox]
      lappend landings [format "%.3f %.3f %s" [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [microns [expr {([$box yMin] + [$box yMax]) / 2}]] [expr {[$box yMin] > [$die yCenter] ? "north" : "south"}]]
    }
  }
  set blocked 0
  if {$terminal ne "NULL"} {
    set other_name [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
    set other [$block findNet $other_name]
    foreach pin [$terminal getBPins] {
      set box [$pin getBBox]
      if {[$box yMax] != [$die yMax] && [$box yMin] != [$die yMin]} {
        incr blocked
        puts "  $net_name landing at [microns [$box xMin]] [microns [$box yMin]] does not reach the die edge"
      }
      foreach swire [$other getSWires] {
        foreach shape [$swire getWires] {
          if {[$shape isVia] || [[$shape getTechLayer] getName] ne "TopMetal2"} continue
          if {[$shape xMax] > [$box xMin] && [$shape xMin] < [$box xMax] &&
              [$shape yMax] > [$box yMin] && [$shape yMin] < [$box yMax]} {
            incr blocked
            puts "  $net_name landing at [microns [$box xMin]] [microns [$box yMin]] crosses $other_name TopMetal2"
          }
        }
      }
    }
  }
  verdict [expr {$terminal ne "NULL" && $blocked == 0}] "every $net_name landing reaches the die edge without crossing the other rail ($blocked found)"
  set north [llength [lsearch -all $landings *north]]
  set south [llength [lsearch -all $landings *south]]
  verdict [expr {$north == 3 && $south == 2}] "$net_name lands at $north north and $south south points"
  set sources {}
  if {[regexp -line "^sources\\.$net_name = \\\[(.*)\\\]\\s*$" $configuration -> list]} {
    foreach {-> x y} [regexp -all -inline {"TopMetal2", ([-\d.]+), ([-\d.]+)} $list] {
      lappend sources [format "%.3f %.3f" $x $y]
    }
  }
  set points {}
  foreach landing $landings {
    lappend points [lrange $landing 0 1]
  }
  verdict [expr {[lsort $sources] eq [lsort $points]}] "power sources of $net_name in signoff/mitosis_evp.toml are its landings"
}

# SCAN CHAINS
# Each chain is traced from its scan_in port through SCD and Q to a scan_out port, across the
# buffers that repair may have put on the way.
proc next_in_chain {net} {
  set nets [list $net]
  set found {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $inst
      } elseif {[regexp {^sg13g2_(buf|dlygate|dlyb)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set lengths {}
set synchronizers {}
for {set chain 0} {$chain < $target_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set end "no scan_out"
  while {$length <= 100000} {
    set next [next_in_chain $net]
    if {[llength $next] != 1} {
      set end "a fork or an open after $length flops"
      break
    }
    set next [lindex $next 0]
    if {[string match scan_out* $next]} {
      set end $next
      break
    }
    incr length
    if {[regexp {(rst|sync)[a-z_]*\.stage1} [$next getName]]} {
      lappend synchronizers [$next getName]
    }
    set net [[$next findITerm Q] getNet]
  }
  lappend lengths $length
  verdict [string match scan_out* $end] "chain $chain from scan_in\[$chain\] to $end, $length flops"
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
verdict [expr {$shortest > 0 && $longest <= 1.1 * $shortest}] "chains balanced within 10% ($shortest to $longest)"
verdict [expr {[llength $synchronizers] == 0}] "no synchronizer first stage in a chain $synchronizers"

if {$failures} {
  puts "FLOORPLAN CHECK FAILED: $failures"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
