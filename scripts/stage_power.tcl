# STAGE POWER ESTIMATE
# A database before sign-off, at the typical corner with the placement estimate of its wires and
# the activity of a sign-off power run (ACTIVITY, its activity/activity.tcl), for comparing trees and
# gates before a full run. Pins that the activity file does not name, such as new clock buffers,
# take the activity that OpenSTA propagates from the named ones.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
  read_liberty $sram/lib/${macro}_typ_1p20V_25C.lib
}
read_db $::env(INPUT)
source $platform/setRC.tcl
foreach {layer resistance capacitance} {
  Metal2 4.37e-4 1.505e-4
  Metal3 4.41e-4 1.802e-4
  Metal4 4.36e-4 1.637e-4
  Metal5 4.39e-4 1.931e-4
  TopMetal1 9.98e-6 1.395e-4
} {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
set_wire_rc -signal -resistance 2.52e-3 -capacitance 1.717e-4
set_wire_rc -clock -resistance 0.7e-3 -capacitance 1.431e-4
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if {![file readable $::env(ACTIVITY)]} {
  error "no activity file $::env(ACTIVITY)"
}
namespace eval ::so {}
source $::env(ACTIVITY)

# GROUPS AND CLOCK CELLS
report_power -digits 3
set sizes {}
set power {}
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {![string match sg13g2_buf_* $master] && $master ne "sg13g2_slgcp_1" && ![string match sg13g2_inv_* $master]} continue
  set pin [get_pins -quiet [get_full_name $inst]/X]
  if {![llength $pin]} { set pin [get_pins -quiet [get_full_name $inst]/GCLK] }
  if {![llength $pin]} { set pin [get_pins -quiet [get_full_name $inst]/Y] }
  if {![llength $pin] || ![get_property $pin is_clock]} continue
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
  dict incr sizes $master
  dict set power $master [expr {[dict exists $power $master] ? [dict get $power $master] + $total : $total}]
}
foreach master [lsort [dict keys $sizes]] {
  puts [format "CLOCK CELLS %-16s %6d %8.3f mW" $master [dict get $sizes $master] [expr {[dict get $power $master] * 1e3}]]
}
