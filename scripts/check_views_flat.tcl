set_thread_count 8

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
set corner $::env(CORNER)
set out $::env(OUT)

# LIBRARIES
set standard_cells [dict create slow_1p08V_125C sg13g2_stdcell_slow_1p08V_125C fast_1p32V_m40C sg13g2_stdcell_fast_1p32V_m40C]
set macro_corners [dict create slow_1p08V_125C slow_1p08V_125C fast_1p32V_m40C fast_1p32V_m55C]
define_corners $corner
read_liberty $platform/lib/[dict get $standard_cells $corner].lib
foreach macro $macros {
  read_liberty $sram/lib/${macro}_[dict get $macro_corners $corner].lib
}

# FLAT LAYOUT
# The corner's SPEF and the functional constraints on the propagated tree, with on-chip variation
# and the recovery and clock-gating checks enabled.
read_db $::env(BUILD)/final.odb
read_spef $::env(BUILD)/views/mitosis_evp_$corner.spef
set ::clock_tree_built 1
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_sdc constraints/func.sdc
foreach clock [all_clocks] {
  set_propagated_clock $clock
}

source scripts/check_views_ports.tcl

# REFERENCE PINS
# The port budgets of the standalone SDC count from a register's clock pin. The model has no such
# pin, so the wrapper gets each reference pin's clock arrival, early and late, added to the budget.
set constraints [open $::env(BUILD)/views/mitosis_evp_func.sdc]
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read $constraints]]]
close $constraints
if {![llength $references]} {
  error "no -reference_pin in the standalone SDC"
}
proc write_latencies {file_name references} {
  set out [open $file_name w]
  foreach reference $references {
    regexp {\{([^\}]+)\}} $reference -> pin_name
    set vertex [lindex [[get_pins $pin_name] vertices] 0]
    set times {}
    foreach side {min max} {
      lappend times [format %.4f [expr {[[sta::vertex_worst_arrival_path_rf $vertex rise $side] arrival] * 1e9}]]
    }
    puts $out "latency {$pin_name} [join $times]"
  }
  close $out
}

# WITH AND WITHOUT DERATES
# Once with the derates of the constraints, as sign-off times the layout, then at nominal delays,
# which is how write_timing_model builds the view.
write_port_slacks $out/flat_ocv_$corner.txt
write_latencies $out/latency_ocv_$corner.txt $references
set_timing_derate -early 1.0
set_timing_derate -late 1.0
write_port_slacks $out/flat_$corner.txt
write_latencies $out/latency_$corner.txt $references
