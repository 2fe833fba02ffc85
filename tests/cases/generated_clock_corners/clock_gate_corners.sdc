# CLOCKS
create_clock -name core_clk -period 7.353 [get_ports core_clk]
create_generated_clock -name ctl_clk -source [get_ports core_clk] -edges {1 2 5} [get_pins u_ctl_gate/GCLK]
set_propagated_clock [all_clocks]

# CLOCK NET LOADS
# There is no placement, so each clock net gets a lumped load that makes the buffer delays differ
# clearly between the corners.
set_load 0.2 [get_nets {clock_root gate_feed_0 gate_feed_1 gate_clock core_leaf ctl_clk}]

# MODE
set_case_analysis 0 [get_ports test_en]
