source flow/setup.tcl
write_signoff_spef $::env(SPEF)
