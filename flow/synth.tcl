yosys -import

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set build $::env(BUILD)
set period_ps 7353

# LIBRARIES
# Macros, the clock gate and the clock mux come in as black boxes from Liberty.
set stdcell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -overwrite -setattr liberty_cell -lib $stdcell_lib
set stat_libs [list -liberty $stdcell_lib]
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
  read_liberty -overwrite -setattr liberty_cell -lib $sram_lib/${macro}_slow_1p08V_125C.lib
  lappend stat_libs -liberty $sram_lib/${macro}_slow_1p08V_125C.lib
}

# Cells that the platform keeps out of mapping
set dont_use {}
foreach cell {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2} {
  lappend dont_use -dont_use $cell
}

# ELABORATION
read_slang -D SYNTHESIS --top mitosis_evp --ignore-assertions --keep-hierarchy -j 8 {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top mitosis_evp

# COARSE SYNTHESIS
# No generic ABC pass inside synth: it turned the Brent-Kung adders into ripple chains, 2 ns too
# slow in the feature slices' merge (runs/002_placement_adders.rst).
# Large modules keep their hierarchy through mapping, so that ABC works on pieces of a size it
# handles (one call for the flat design did not end within 40 minutes). Everything is flattened after
# mapping, and each instance keeps its path in its name (u_feature_store.u_slice0.u_feat.u_mem),
# which the floorplan and the constraints query.
# The platform's Kogge-Stone map (-extra-map lcu_kogge_stone.v) is left out: with it, synthesis of
# a single 24x24 multiplier did not finish in a minute.
synth -noabc -top mitosis_evp -run :fine
setattr -mod -set gate_cost_equivalent 1 =A:liberty_cell
keep_hierarchy -min_cost 2000
synth -noabc -flatten -top mitosis_evp -run coarse:fine
synth -noabc -top mitosis_evp -run fine:
chformal -remove
delete t:\$print
opt -purge

# REGISTER NAMES
# Each flip-flop takes the name of the register bit it holds, so that equivalence matches by name.
splitnets
yosys rename -wire t:*DFF*

# MAPPING
dfflibmap -liberty $stdcell_lib {*}$dont_use
opt
setundef -zero

# ABC maps with the delay-oriented script (map -B 0.9, then sizing) against the core period, which
# gives faster logic on this kit than the stock &if script.
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints
abc -script "+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c" \
  -D $period_ps -liberty $stdcell_lib {*}$dont_use -constr $build/abc.constr

setattr -mod -unset keep_hierarchy
flatten
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# REPORTS AND NETLIST
tee -o $build/reports/synth_check.txt check -mapped
tee -o $build/reports/synth_stat.txt stat {*}$stat_libs
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
