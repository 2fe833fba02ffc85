set "::so::activity(core_clk)" {2.72e+08 0.5}
set "::so::activity(u_clock_mux.u_cell.X)" {2.72e+08 0.5}
set "::so::activity(clkbuf_0_clk.A)" {2.72e+08 0.5}
set "::so::activity(clkbuf_0_clk.X)" {2.72e+08 0.5}
set "::so::activity(u_labeler.u_run_gate.u_cell.CLK)" {2.72e+08 0.5}
set "::so::activity(u_labeler.u_run_gate.u_cell.GCLK)" {3.4e+07 0.0625}
set "::so::activity(u_labeler.run_count\[0\]$_DFF_PN0_.CLK)" {3.4e+07 0.0625}
set "::so::activity(u_labeler.run_count\[0\]$_DFF_PN0_.Q)" {8.5e+06 0.5}
set "::so::activity(u_labeler.run_count\[1\]$_DFF_PN0_.CLK)" {3.4e+07 0.0625}
set "::so::activity(u_labeler.run_count\[1\]$_DFF_PN0_.Q)" {4.25e+06 0.5}
set "::so::activity(u_run_sums.ad_sum\[0\]$_DFF_PN0_.CLK)" {2.72e+08 0.5}
set "::so::activity(u_run_sums.ad_sum\[0\]$_DFF_PN0_.Q)" {1.36e+07 0.5}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
}
