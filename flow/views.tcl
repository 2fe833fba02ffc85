set_thread_count 8

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
set views $::env(BUILD)/views
set step $::env(VIEW_STEP)

# CORNER LIBRARIES
# One corner a session. With several loaded, the generated ctl_clk takes the slow corner's source
# latency at the others, and the fast model would carry the slow clock-to-output times.
set standard_cells [dict create \
  slow_1p08V_125C sg13g2_stdcell_slow_1p08V_125C \
  fast_1p32V_m40C sg13g2_stdcell_fast_1p32V_m40C \
  typ_1p20V_25C   sg13g2_stdcell_typ_1p20V_25C]
set macro_corners [dict create \
  slow_1p08V_125C slow_1p08V_125C \
  fast_1p32V_m40C fast_1p32V_m55C \
  typ_1p20V_25C   typ_1p20V_25C]
if {$step ne "layout"} {
  set corner $::env(CORNER)
  define_corners $corner
  read_liberty $platform/lib/[dict get $standard_cells $corner].lib
  foreach macro $macros {
    read_liberty $sram/lib/${macro}_[dict get $macro_corners $corner].lib
  }
}

read_db $::env(BUILD)/final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

if {$step eq "layout"} {
  # ABSTRACT
  write_abstract_lef -bloat_occupied_layers $views/mitosis_evp.abstract.lef

  # SUPPLY LANDINGS
  # The landings are the supply pins of the database. Each must sit where power_taps.txt says, so
  # that the chip ring, the IR analysis and the LEF agree.
  set taps [open $::env(BUILD)/reports/power_taps.txt]
  set listed [lsort -unique [lmap line [split [string trim [read $taps]] \n] { lrange $line 0 3 }]]
  close $taps
  set landings {}
  foreach net_name {VDD VSS} {
    foreach pin [[$block findBTerm $net_name] getBPins] {
      foreach box [$pin getBoxes] {
        lappend landings [list $net_name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set found [lsort -unique [lmap landing $landings {
    lassign $landing net_name layer x0 y0 x1 y1
    list $net_name $layer [format %.3f [expr {($x0 + $x1) / 2000.0}]] [format %.3f [expr {($y0 + $y1) / 2000.0}]]
  }]]
  if {$found ne $listed || [llength $found] != 10} {
    error "supply landings in the database ($found) differ from power_taps.txt ($listed)"
  }

  # OBSTRUCTIONS
  # Metal1 to TopMetal1 are closed over the whole outline, because write_abstract_lef stops at the
  # top of the occupied rows. On TopMetal2 only the straps are closed, and the landings are cut out
  # of them so that the ring can reach the pins.
  set die [$block getDieArea]
  set obstructions {}
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    lappend obstructions [list $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  }
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
        set pieces [list [list [$box xMin] [$box xMax]]]
        foreach landing $landings {
          lassign $landing landing_net layer x0 y0 x1 y1
          if {$y1 <= [$box yMin] || $y0 >= [$box yMax] || $x1 <= [$box xMin] || $x0 >= [$box xMax]} continue
          if {$y0 > [$box yMin] || $y1 < [$box yMax]} {
            error "landing $landing covers part of the height of a TopMetal2 strap"
          }
          set pieces [concat {*}[lmap piece $pieces {
            lassign $piece left right
            set kept {}
            if {$left < $x0} { lappend kept [list $left [expr {min($right, $x0)}]] }
            if {$right > $x1} { lappend kept [list [expr {max($left, $x1)}] $right] }
            set kept
          }]]
        }
        foreach piece $pieces {
          lassign $piece left right
          lappend obstructions [list TopMetal2 $left [$box yMin] $right [$box yMax]]
        }
      }
    }
  }

  # The abstract keeps its pins, and its OBS section is replaced.
  set abstract [open $views/mitosis_evp.abstract.lef]
  set text [read $abstract]
  close $abstract
  set cut [string first "\n  OBS\n" $text]
  if {$cut < 0} {
    error "no OBS section in the abstract LEF"
  }
  set lef [open $views/mitosis_evp.lef w]
  puts -nonewline $lef [string range $text 0 $cut]
  puts $lef "  OBS"
  set previous ""
  foreach obstruction $obstructions {
    lassign $obstruction layer x0 y0 x1 y1
    if {$layer ne $previous} {
      puts $lef "    LAYER $layer ;"
      set previous $layer
    }
    puts $lef [format "      RECT %.3f %.3f %.3f %.3f ;" {*}[lmap value [list $x0 $y0 $x1 $y1] { expr {$value / 1000.0} }]]
  }
  puts $lef "  END"
  puts $lef "END mitosis_evp"
  puts $lef ""
  puts $lef "END LIBRARY"
  close $lef
  file delete $views/mitosis_evp.abstract.lef

  # PARASITICS
  # Extracted as sign-off extracts, with the kit's rules file and its cut resistances.
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $views/mitosis_evp.extracted.spef

  # CORNER SPEF
  # The rules file has one process corner. Sign-off scales the capacitance of each corner through
  # the C_UNIT of the header (1.12 slow, 0.88 fast), and so do we.
  foreach {corner scale} {slow_1p08V_125C 1.12 fast_1p32V_m40C 0.88 typ_1p20V_25C 1} {
    set source [open $views/mitosis_evp.extracted.spef]
    set target [open $views/mitosis_evp_$corner.spef w]
    set unit ""
    while {$unit eq "" && [gets $source line] >= 0} {
      if {[regexp {^\*C_UNIT 1 PF$} $line]} {
        set unit "*C_UNIT $scale PF"
        set line $unit
      }
      puts $target $line
    }
    if {$unit eq ""} {
      error "no *C_UNIT 1 PF line in the extracted SPEF"
    }
    fcopy $source $target
    close $source
    close $target
  }
  file delete $views/mitosis_evp.extracted.spef
  exit
}

# TIMING SESSION
# Parasitics of the session's corner, then the mode's constraints on the propagated tree.
set ::clock_tree_built 1
read_spef $views/mitosis_evp_$corner.spef
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_sdc $::env(SDC)

if {$step eq "liberty"} {
  # TIMING MODEL
  # The model has no pin for the generated ctl_clk, so its paths would be left out. Without it the
  # control registers are timed from core_clk through the clock gate, with the same latency, and
  # the library's comment tells the chip that the AXI4-Lite pins belong to ctl_clk.
  delete_generated_clock [get_clocks ctl_clk]
  set model $views/mitosis_evp_$corner.lib
  write_timing_model -library_name mitosis_evp_$corner -cell_name mitosis_evp $model.raw

  # SUPPLY PINS
  # write_timing_model lists VDD and VSS as signal inputs. They become supply pins at the corner's
  # voltage, as in the LEF.
  set raw [open $model.raw]
  set text [read $raw]
  close $raw
  if {![regexp {\n  nom_voltage\s+: ([0-9.]+);} $text -> voltage]} {
    error "no nom_voltage in the timing model"
  }
  regsub {\n  nom_voltage\s+: [0-9.]+;\n} $text "&  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n" text
  set note "axil_* pins are timed on ctl_clk, core_clk divided by two at the core_clk pin (edges 1 2 5)"
  if {[regsub {\n  comment\s+: "";} $text "\n  comment : \"$note\";" text] != 1} {
    error "no comment line in the timing model"
  }
  foreach {net_name type} {VDD primary_power VSS primary_ground} {
    set pattern "\n    pin\\(\"$net_name\"\\) \{\n      direction : input;\n      capacitance : \[0-9.\]+;\n    \}\n"
    set replacement "\n    pg_pin(\"$net_name\") {\n      voltage_name : $net_name;\n      pg_type : $type;\n    }\n"
    if {[regsub $pattern $text $replacement text] != 1} {
      error "no signal pin $net_name in the timing model"
    }
  }
  set lib [open $model w]
  puts -nonewline $lib $text
  close $lib
  file delete $model.raw
}

if {$step eq "constraints"} {
  # STANDALONE CONSTRAINTS
  # write_sdc resolves the port budgets to their reference pins, so the file needs no script of
  # the sign-off installation.
  write_sdc -no_timestamp $views/mitosis_evp_$::env(MODE).sdc
}
