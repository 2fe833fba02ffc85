set core_period 7.353

# CLOCKS
create_clock -name core_clk -period $core_period [get_ports core_clk]

# ctl_clk is core_clk through the integrated clock gate, whose enable (ctl_clk_en) is high in every
# other core cycle, so the gate's output is timed as core_clk divided by two.
create_generated_clock -name ctl_clk -source [get_ports core_clk] -edges {1 2 5} [get_pins *u_ctl_gate*/GCLK]

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Functional mode: the clock mux passes core_clk and the synchronizers are in the reset path.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan flops take their D input and the clock gate follows ctl_clk_en.
set_case_analysis 0 [get_ports scan_en]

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
set core_outside [at_mean_arrival core_clk]
set ctl_outside [at_mean_arrival ctl_clk]

# PIXEL STREAM
set pixel_inputs [get_ports {pix_tvalid pix_tdata* pix_tlast}]
set_input_delay {*}$core_outside -max 2.9 $pixel_inputs
set_input_delay {*}$core_outside -min 0.0 $pixel_inputs
set_output_delay {*}$core_outside -max 2.9 [get_ports pix_tready]
set_output_delay {*}$core_outside -min 0.0 [get_ports pix_tready]

# RECORD STREAM
set record_outputs [get_ports {rec_tvalid rec_tdata* rec_tlast}]
set_input_delay {*}$core_outside -max 3.7 [get_ports rec_tready]
set_input_delay {*}$core_outside -min 0.0 [get_ports rec_tready]
set_output_delay {*}$core_outside -max 3.7 $record_outputs
set_output_delay {*}$core_outside -min 0.0 $record_outputs

# AXI4-LITE
set control_inputs [get_ports {axil_awvalid axil_awaddr* axil_wvalid axil_wdata* axil_wstrb* axil_bready axil_arvalid axil_araddr* axil_rready}]
set control_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp* axil_arready axil_rvalid axil_rdata* axil_rresp*}]
set_input_delay {*}$ctl_outside -max 6.6 $control_inputs
set_input_delay {*}$ctl_outside -min 0.0 $control_inputs
set_output_delay {*}$ctl_outside -max 6.6 $control_outputs
set_output_delay {*}$ctl_outside -min 0.0 $control_outputs

# CLOCK ENABLE
set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] [get_ports ctl_clk_en]
set_input_delay {*}$core_outside -min 0.0 [get_ports ctl_clk_en]

# TEST PORTS
# The scan inputs reach the scan flops' SCD pins, whose checks stay active with scan_en at 0.
set test_inputs [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] $test_inputs
set_input_delay {*}$core_outside -min 0.0 $test_inputs
set_output_delay {*}$core_outside -max [expr {0.4 * $core_period}] [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]

# RESETS
# core_rst_n is asserted and released asynchronously and reaches only the first stage of its
# synchronizer. The bound keeps that wire within one core cycle, and hold has no meaning for it.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_period
set_false_path -hold -from [get_ports core_rst_n]
# ctl_rst_n is asynchronous in the same way and reaches only its own synchronizer on ctl_clk.
set_max_delay -ignore_clock_latency -from [get_ports ctl_rst_n] $core_period
set_false_path -hold -from [get_ports ctl_rst_n]
