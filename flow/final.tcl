set ::clock_tree_built 1
source flow/setup.tcl
set block [ord::get_db_block]

# CONNECTIONS
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# DATABASE AND NETLIST
# The netlist leaves out filler cells, which have no pins but the supplies.
write_db $::env(BUILD)/final.odb
set fillers {}
foreach master {sg13g2_fill_1 sg13g2_fill_2} {
  lappend fillers $master
}
write_verilog -remove_cells $fillers $::env(BUILD)/final.v
write_verilog -include_pwr_gnd -remove_cells $fillers $::env(BUILD)/final_pg.v
write_def $::env(BUILD)/final.def
write_sdc -no_timestamp $::env(BUILD)/final.sdc

# PARASITICS
extract_signoff $::env(BUILD)/final.spef

# REPORTS
set report $::env(BUILD)/reports/final_timing.txt
report_worst_slack -max -digits 3 > $report
report_tns -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -min -digits 3 >> $report
report_checks -path_delay max -group_path_count 10 -format end -digits 3 >> $report
report_checks -path_delay min -group_path_count 10 -format end -digits 3 >> $report
report_checks -path_delay max -digits 3 -fields {fanout} >> $report
report_design_area >> $report
source scripts/clock_tree_report.tcl
clock_tree_report $::env(BUILD)/reports/final_clock_tree.txt
