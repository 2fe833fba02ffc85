set scan_period 40.0

# CLOCKS
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Shift mode: the clock mux passes scan_clk to every register and macro, and the reset
# synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every scan flop takes its scan input and the clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports {pix_tready axil_* scan_out*}]
set_load 0.020 [get_ports {rec_tvalid rec_tdata* rec_tlast}]

source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

# SCAN PORTS
set_input_delay {*}$scan_outside -max 6.6 [get_ports {scan_in* scan_en}]
set_input_delay {*}$scan_outside -min 0.0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$scan_outside -max 6.6 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0.0 [get_ports scan_out*]

# OTHER PORTS
# The tester holds the functional inputs, the resets among them, on scan_clk during shift.
set other_inputs [get_ports {core_rst_n ctl_rst_n ctl_clk_en test_mode pix_tvalid pix_tdata* pix_tlast rec_tready axil_awvalid axil_awaddr* axil_wvalid axil_wdata* axil_wstrb* axil_bready axil_arvalid axil_araddr* axil_rready}]
set other_outputs [get_ports {pix_tready rec_tvalid rec_tdata* rec_tlast axil_awready axil_wready axil_bvalid axil_bresp* axil_arready axil_rvalid axil_rdata* axil_rresp*}]
set_input_delay {*}$scan_outside -max 6.6 $other_inputs
set_input_delay {*}$scan_outside -min 0.0 $other_inputs
set_output_delay {*}$scan_outside -max 6.6 $other_outputs
set_output_delay {*}$scan_outside -min 0.0 $other_outputs
