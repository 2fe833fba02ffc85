read_liberty $::env(STANDARD_CELLS)
read_liberty $::env(MODEL)
read_verilog $::env(WRAPPER)
link_design mitosis_evp_wrapper
read_sdc $::env(WRAPPER_SDC)

source $::env(SCRIPTS)/check_views_ports.tcl
write_port_slacks $::env(REPORT)
