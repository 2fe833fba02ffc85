set_thread_count 8

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}

# CORNERS
# Both corners by default. A stage that repairs only one corner loads only that one.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
define_corners {*}$corners
set standard_cells [dict create slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C]
set macro_corners [dict create slow slow_1p08V_125C fast fast_1p32V_m55C]
foreach corner $corners {
  read_liberty -corner $corner $platform/lib/[dict get $standard_cells $corner].lib
  foreach macro $macros {
    read_liberty -corner $corner $sram/lib/${macro}_[dict get $macro_corners $corner].lib
  }
}

# DESIGN
# A stage starts from the netlist (with the LEFs) or from the database of the stage before.
if {[file extension $::env(INPUT)] eq ".v"} {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach macro $macros {
    read_lef $sram/lef/$macro.lef
  }
  read_verilog $::env(INPUT)
  link_design mitosis_evp
} else {
  read_db $::env(INPUT)
}

# PARASITICS ESTIMATE
# Layer and cut values fitted to the sign-off extraction of run 006 over all its routed nets (run
# 007): wire resistance 4.4e-4 kohm/um on Metal2 to Metal5, a fifth of the platform's, 20 ohm a cut
# on Via1 to Via4 and 4 on TopVia1, and Metal5 capacitance twice the platform's. The lumped values
# for the placement estimate spread the vias over the length. Capacitance is nominal, scaled by
# 1.12 at the slow corner and 0.88 at the fast one as sign-off scales it. Metal1 keeps the
# platform's values, since no signal is routed on it.
# Clock wires: with 2.19e-3 kohm/um the estimate put 2,457 clock pins of run 010 on average 0.33 ns
# (fast) and 0.47 ns (slow) later than the sign-off SPEF. 0.7e-3 kohm/um with 0.85 of the signal
# capacitance brings the mean within 0.02 ns at both corners (run 011).
source $platform/setRC.tcl
set capacitance_scale [dict create slow 1.12 fast 0.88]
foreach corner $corners {
  set scale [dict get $capacitance_scale $corner]
  foreach {layer resistance capacitance} {
    Metal2 4.37e-4 1.505e-4
    Metal3 4.41e-4 1.802e-4
    Metal4 4.36e-4 1.637e-4
    Metal5 4.39e-4 1.931e-4
    TopMetal1 9.98e-6 1.395e-4
  } {
    set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}] -corner $corner
  }
  foreach {via ohms} {Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4 TopVia2 2.2} {
    set_layer_rc -via $via -resistance [expr {$ohms / 1000.0}] -corner $corner
  }
  set_wire_rc -signal -resistance 2.52e-3 -capacitance [expr {1.717e-4 * $scale}] -corner $corner
  set_wire_rc -clock -resistance 0.7e-3 -capacitance [expr {1.431e-4 * $scale}] -corner $corner
}

# LAYERS
# TopMetal2 carries the supply only. Tracks exist from the floorplan on.
set signal_bottom_layer Metal2
set signal_top_layer TopMetal1
if {[llength [[ord::get_db_block] getTrackGrids]]} {
  set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock $signal_bottom_layer-$signal_top_layer
}

# CELLS KEPT OUT OF REPAIR
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_dont_use $dont_use

# CONSTRAINTS
# A constraint that matches nothing stops the flow.
tee -variable sdc_messages "read_sdc $::env(SDC)"
if {[regexp -line {^\[WARNING STA-\d+\].*not found.*$} $sdc_messages unmatched]} {
  error "constraint matches nothing: $unmatched"
}

# CONTROL CLOCK IN SHARED SESSIONS
# With both corners loaded, OpenSTA gives ctl_clk the earliest and the latest of the two corners'
# source latencies at each corner (run 008), so hold on every path to or from ctl_clk reads up to
# 1.3 ns worse than it is. Sessions with both corners leave hold on those paths to the fast corner's
# own session. This exception exists only in the flow; the sign-off constraints do not have it.
if {[llength $corners] > 1 && [llength [get_clocks -quiet ctl_clk]]} {
  set_false_path -hold -from [get_clocks ctl_clk]
  set_false_path -hold -to [get_clocks ctl_clk]
}

# SCAN ENABLE
# The flow leaves scan_en free, so that repair buffers its net (a load on every scan flop) and
# hold repair covers the scan inputs. Sign-off's modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]

# EXTRACTION
# As sign-off extracts: the kit's OpenRCX rules with its cut resistances, and the capacitance scaled
# by 1.12 at the slow corner and 0.88 at the fast one. The database's own cut values are put back,
# so a database written later keeps them. Each loaded corner reads its copy of the SPEF.
# extract_parasitics takes the router's patches off every wire of the session's database (run 013,
# 28,661 Min_Area markers), so a session that goes on to write a routed database extracts a copy of
# it in another process (flow/extract.tcl).
proc write_signoff_spef {spef} {
  set tech [ord::get_db_tech]
  set saved {}
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    set cut [$tech findLayer $layer]
    lappend saved $cut [$cut getResistance]
    $cut setResistance $ohms
  }
  if {![info exists ::extraction_corner]} {
    define_process_corner -ext_model_index 0 X
    set ::extraction_corner X
  }
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
  foreach {cut ohms} $saved {
    $cut setResistance $ohms
  }
  write_spef $spef
}

proc read_signoff_spef {spef} {
  global corners
  set scales [dict create slow 1.12 fast 0.88]
  foreach corner $corners {
    set copy [file rootname $spef]_$corner.spef
    exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT [dict get $scales $corner] PF/" $spef > $copy
    read_spef -corner $corner $copy
  }
}

proc extract_signoff {spef} {
  write_signoff_spef $spef
  read_signoff_spef $spef
}

# DRIVERS OF SRAM INPUTS
# Hold repair puts its delay cells near the driving register, so a delay cell or buffer can drive
# a long wire into an SRAM input, whose slew limit is 0.595 ns at the slow corner (run 015: slice-5
# A_DIN[11] at 0.864 ns behind a sg13g2_dlygate4sd3_1 226 um away). A buffer or delay cell that
# drives an SRAM input alone and lies more than 40 um from it is put in front of the pin, outside
# the halo, and the long wire moves to its input. Instances named in the dictionary kept stay.
# Returns the moved instances.
proc place_at_macro_inputs {block {kept {}}} {
  set halo 20.0
  set moved {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {A_CLK B_CLK}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] != 2} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set cell [$driver getInst]
      if {[dict exists $kept [$cell getName]]} continue
      if {![string match sg13g2_dlygate* [[$cell getMaster] getName]] &&
          ![string match sg13g2_buf_* [[$cell getMaster] getName]]} continue
      lassign [$iterm getAvgXY] found pin_x pin_y
      lassign [$cell getLocation] x y
      if {abs($x - $pin_x) + abs($y - $pin_y) <= 40000} continue
      set pin_x [expr {$pin_x / 1000.0}]
      set pin_y [expr {$pin_y / 1000.0}]
      set x0 [expr {[$box xMin] / 1000.0}]
      set y0 [expr {[$box yMin] / 1000.0}]
      set x1 [expr {[$box xMax] / 1000.0}]
      set y1 [expr {[$box yMax] / 1000.0}]
      set width [expr {[[$cell getMaster] getWidth] / 1000.0}]
      set edges [list \
        [expr {$pin_y - $y0}] [list $pin_x [expr {$y0 - $halo - 4.0}]] \
        [expr {$y1 - $pin_y}] [list $pin_x [expr {$y1 + $halo + 1.0}]] \
        [expr {$pin_x - $x0}] [list [expr {$x0 - $halo - $width - 1.0}] $pin_y] \
        [expr {$x1 - $pin_x}] [list [expr {$x1 + $halo + 1.0}] $pin_y]]
      lassign [lindex [lsort -real -stride 2 -index 0 $edges] 1] target_x target_y
      $cell setLocation [expr {round($target_x * 1000)}] [expr {round($target_y * 1000)}]
      lappend moved $cell
    }
  }
  puts "[llength $moved] drivers of SRAM inputs put in front of their pins"
  return $moved
}
