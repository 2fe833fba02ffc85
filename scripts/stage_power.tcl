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

report_power -digits 3
