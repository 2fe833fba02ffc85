yosys -import

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set stdcell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set build $::env(ECO_BUILD)

# LOGIC OF THE ECO
# Mapped as the release's synthesis maps (flow/synth.tcl), flattened into one module whose ports
# are the taps on the release netlist.
read_liberty -overwrite -setattr liberty_cell -lib $stdcell_lib
read_slang --top evp_gap_eco eco/evp_gap_eco.sv
hierarchy -check -top evp_gap_eco
synth -noabc -flatten -top evp_gap_eco
opt -purge
splitnets
yosys rename -wire t:*DFF*

set dont_use {}
foreach cell {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2} {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $stdcell_lib {*}$dont_use
opt
set constraints [open $build/eco_abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints
abc -script "+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c" \
  -D 7353 -liberty $stdcell_lib {*}$dont_use -constr $build/eco_abc.constr
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

tee -o $build/reports/eco_logic_stat.txt stat -liberty $stdcell_lib
check -assert -mapped
write_json $build/eco_logic.json
write_verilog -noattr $build/eco_logic.v
