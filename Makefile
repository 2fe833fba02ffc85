SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

DESIGN    := mitosis_evp
BUILD     ?= build/$(DESIGN)
LOGS      := $(BUILD)/logs
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
OPENROAD  := openroad -no_init -no_splash -exit
YOSYS     := yosys -q

PYTHON_EXE ?= python3

export FLOW_HOME PDK_ROOT
export BUILD RTL_FILES

SETUP := flow/setup.tcl constraints/func.sdc

.PHONY: all synth floorplan scan pdn place cts grt route final gds views signoff four-state scan-shift scan-shift-bad current-density image early check-floorplan ci ci-flow clean FORCE
all: place

# INPUT HASHES
# Each stage depends on a hash file that is rewritten only when the content of the stage's inputs
# changes, so a touched but unchanged file reruns nothing.
define inputs
$(BUILD)/$(1).inputs: $(2) FORCE | $(LOGS)
	@sha256sum $(2) > $$@.new
	@cmp -s $$@.new $$@ && rm -f $$@.new || mv $$@.new $$@
endef

$(LOGS):
	mkdir -p $@ $(BUILD)/reports

$(eval $(call inputs,synth,$(RTL_FILES) flow/synth.tcl))
$(eval $(call inputs,floorplan,$(BUILD)/1_synth.v $(SETUP) flow/floorplan.tcl))
$(eval $(call inputs,scan,$(BUILD)/2_floorplan.odb $(SETUP) flow/scan.tcl))
$(eval $(call inputs,pdn,$(BUILD)/2_scan.odb $(SETUP) flow/pdn.tcl))
$(eval $(call inputs,gplace,$(BUILD)/2_pdn.odb $(SETUP) flow/place.tcl))
$(eval $(call inputs,stitch,$(BUILD)/3_gplace.odb $(SETUP) flow/scan.tcl))
$(eval $(call inputs,place,$(BUILD)/3_stitch.odb $(SETUP) flow/place.tcl))
$(eval $(call inputs,tree,$(BUILD)/3_place.odb $(SETUP) flow/cts.tcl scripts/clock_tree_report.tcl))
$(eval $(call inputs,cts_slow,$(BUILD)/4_1_tree.odb $(SETUP) flow/cts.tcl scripts/clock_tree_report.tcl))
$(eval $(call inputs,cts_fast,$(BUILD)/4_2_slow.odb $(SETUP) flow/cts.tcl scripts/clock_tree_report.tcl))
$(eval $(call inputs,cts,$(BUILD)/4_3_fast.odb $(SETUP) constraints/shift.sdc flow/cts.tcl scripts/clock_tree_report.tcl))
$(eval $(call inputs,grt_slow,$(BUILD)/4_cts.odb $(SETUP) flow/route.tcl))
$(eval $(call inputs,grt,$(BUILD)/5_1_slow.odb $(SETUP) flow/route.tcl))
$(eval $(call inputs,route,$(BUILD)/5_1_grt.odb $(SETUP) flow/route.tcl))
$(eval $(call inputs,eco0,$(BUILD)/5_2_detailed.odb $(SETUP) flow/eco.tcl flow/extract.tcl scripts/eco_wires_over.py))
$(eval $(call inputs,eco1,$(BUILD)/5_3_eco0.odb $(SETUP) flow/eco.tcl flow/extract.tcl scripts/eco_wires_over.py))
$(eval $(call inputs,eco2,$(BUILD)/5_4_eco1.odb $(SETUP) flow/eco.tcl flow/extract.tcl scripts/eco_wires_over.py))
$(eval $(call inputs,eco3,$(BUILD)/5_5_eco2.odb $(SETUP) flow/eco.tcl flow/extract.tcl scripts/eco_wires_over.py))
$(eval $(call inputs,last,$(BUILD)/5_6_eco.odb $(SETUP) flow/eco_last.tcl flow/eco_last_round.tcl flow/eco_last_finish.tcl flow/clock_drivers.tcl flow/extract.tcl))
$(eval $(call inputs,final,$(BUILD)/5_7_last.odb $(SETUP) flow/final.tcl scripts/clock_tree_report.tcl))

# SYNTHESIS
synth: $(BUILD)/1_synth.v
$(BUILD)/1_synth.v: $(BUILD)/synth.inputs
	$(YOSYS) -l $(LOGS)/1_synth.log -c flow/synth.tcl
	ln -sf 1_synth.v $(BUILD)/synth.v

# FLOORPLAN, SCAN REPLACEMENT, POWER GRID
floorplan: $(BUILD)/2_floorplan.odb
$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.inputs
	INPUT=$(BUILD)/1_synth.v SDC=constraints/func.sdc OUTPUT=$@ \
	  $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log

scan: $(BUILD)/2_scan.odb
$(BUILD)/2_scan.odb: $(BUILD)/scan.inputs
	SCAN_STEP=replace INPUT=$(BUILD)/2_floorplan.odb SDC=constraints/func.sdc OUTPUT=$@ \
	  $(OPENROAD) flow/scan.tcl 2>&1 | tee $(LOGS)/2_scan.log

pdn: $(BUILD)/2_pdn.odb
$(BUILD)/2_pdn.odb: $(BUILD)/pdn.inputs
	INPUT=$(BUILD)/2_scan.odb SDC=constraints/func.sdc OUTPUT=$@ \
	  $(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/2_pdn.log

# PLACEMENT
$(BUILD)/3_gplace.odb: $(BUILD)/gplace.inputs
	PLACE_STEP=global INPUT=$(BUILD)/2_pdn.odb SDC=constraints/func.sdc OUTPUT=$@ \
	  $(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/3_gplace.log

$(BUILD)/3_stitch.odb: $(BUILD)/stitch.inputs
	SCAN_STEP=stitch INPUT=$(BUILD)/3_gplace.odb SDC=constraints/func.sdc OUTPUT=$@ \
	  $(OPENROAD) flow/scan.tcl 2>&1 | tee $(LOGS)/3_stitch.log

place: $(BUILD)/3_place.odb
$(BUILD)/3_place.odb: $(BUILD)/place.inputs
	PLACE_STEP=detailed INPUT=$(BUILD)/3_stitch.odb SDC=constraints/func.sdc OUTPUT=$@ \
	  $(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/3_place.log

# CLOCK TREE
# The tree is built once, then repaired with both corners loaded, with the fast corner alone, and
# in shift mode, each in a session of its own.
cts: $(BUILD)/4_cts.odb
$(BUILD)/4_1_tree.odb: $(BUILD)/tree.inputs
	CTS_STEP=tree INPUT=$(BUILD)/3_place.odb SDC=constraints/func.sdc OUTPUT=$@ \
	  $(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/4_1_tree.log

$(BUILD)/4_2_slow.odb: $(BUILD)/cts_slow.inputs
	CTS_STEP=slow CORNERS="slow fast" INPUT=$(BUILD)/4_1_tree.odb SDC=constraints/func.sdc OUTPUT=$@ \
	  $(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/4_2_slow.log

$(BUILD)/4_3_fast.odb: $(BUILD)/cts_fast.inputs
	CTS_STEP=fast CORNERS=fast INPUT=$(BUILD)/4_2_slow.odb SDC=constraints/func.sdc OUTPUT=$@ \
	  $(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/4_3_fast.log

$(BUILD)/4_cts.odb: $(BUILD)/cts.inputs
	CTS_STEP=shift INPUT=$(BUILD)/4_3_fast.odb SDC=constraints/shift.sdc OUTPUT=$@ \
	  $(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/4_4_shift.log

# ROUTING
# Global routing with repair at each corner, then detailed routing with antenna repair.
grt: $(BUILD)/5_1_grt.odb
$(BUILD)/5_1_slow.odb: $(BUILD)/grt_slow.inputs
	ROUTE_STEP=slow CORNERS="slow fast" INPUT=$(BUILD)/4_cts.odb SDC=constraints/func.sdc OUTPUT=$@ \
	  $(OPENROAD) flow/route.tcl 2>&1 | tee $(LOGS)/5_1_slow.log

$(BUILD)/5_1_grt.odb: $(BUILD)/grt.inputs
	ROUTE_STEP=fast CORNERS=fast INPUT=$(BUILD)/5_1_slow.odb SDC=constraints/func.sdc OUTPUT=$@ \
	  $(OPENROAD) flow/route.tcl 2>&1 | tee $(LOGS)/5_1_grt.log

route: $(BUILD)/5_7_last.odb
$(BUILD)/5_2_detailed.odb: $(BUILD)/route.inputs
	ROUTE_STEP=detailed GLOBAL_ROUTE_LOG=$(LOGS)/5_1_grt.log INPUT=$(BUILD)/5_1_grt.odb SDC=constraints/func.sdc \
	  OUTPUT=$@ $(OPENROAD) flow/route.tcl 2>&1 | tee $(LOGS)/5_2_detailed.log

# ECO on the routed layout against its own extraction, one pass a session (flow/eco.tcl). In the
# session that routed the design the router's pin access stays live, and its incremental update
# stopped both runs of the release 1.3 baseline and of the sized tree with signal 11; a new session
# starts the router afresh. A later pass repairs only what the routes of the pass before still
# miss, and routes again the nets of the router markers that the pass before left on its own nets.
# A pass with nothing to do writes its input out unchanged. The last pass loads the fast corner
# alone for hold on the paths to and from ctl_clk, which a session with both corners does not see.
$(BUILD)/5_3_eco0.odb: $(BUILD)/eco0.inputs
	ECO_PASS=0 INPUT=$(BUILD)/5_2_detailed.odb SDC=constraints/func.sdc OUTPUT=$@ \
	  $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/5_3_eco0.log

$(BUILD)/5_4_eco1.odb: $(BUILD)/eco1.inputs
	ECO_PASS=1 INPUT=$(BUILD)/5_3_eco0.odb SDC=constraints/func.sdc OUTPUT=$@ \
	  $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/5_4_eco1.log

$(BUILD)/5_5_eco2.odb: $(BUILD)/eco2.inputs
	ECO_PASS=2 INPUT=$(BUILD)/5_4_eco1.odb SDC=constraints/func.sdc OUTPUT=$@ \
	  $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/5_5_eco2.log

$(BUILD)/5_6_eco.odb: $(BUILD)/eco3.inputs
	ECO_PASS=3 CORNERS=fast INPUT=$(BUILD)/5_5_eco2.odb SDC=constraints/func.sdc OUTPUT=$@ \
	  $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/5_6_eco.log

# A last session moves clock buffers of the largest size that miss the slew limit to their sinks,
# and routes every net without a wire (the antenna rounds of the passes leave some) together with
# the nets that kept a router marker in the last pass.
$(BUILD)/5_7_last.odb: $(BUILD)/last.inputs
	INPUT=$(BUILD)/5_6_eco.odb SDC=constraints/func.sdc OUTPUT=$@ \
	  $(OPENROAD) flow/eco_last.tcl 2>&1 | tee $(LOGS)/5_7_last.log

# FINAL DATABASE, NETLIST, DEF, SDC AND SPEF
# The flow's own report of the final stage is at the slow corner; sign-off times both.
final: $(BUILD)/final.odb
$(BUILD)/final.odb: $(BUILD)/final.inputs
	CORNERS=slow INPUT=$(BUILD)/5_7_last.odb SDC=constraints/func.sdc \
	  $(OPENROAD) flow/final.tcl 2>&1 | tee $(LOGS)/6_final.log

# GDS
# The DEF is streamed with the kit's cell and SRAM layouts by the flow's own merge script. The
# technology file lists its LEFs relative to the DEF's folder, so it is written there.
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
# The SRAM LEFs name bit-cell edge and corner cells that have no layout of their own.
SRAM_EMPTY_CELLS := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
gds: $(BUILD)/final.gds
$(BUILD)/final.gds: $(BUILD)/final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(BUILD)/klayout.lyt --reference-dir $(BUILD) --map-files $(PLATFORM_DIR)/sg13g2.map \
	  --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)
	GDS_ALLOW_EMPTY='$(SRAM_EMPTY_CELLS)' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(BUILD)/final.def \
	  -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(SRAM_DIR)/gds/$(macro).gds)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOGS)/6_gds.log
	@! grep -q "ERROR" $(LOGS)/6_gds.log

# CHECKS
check-floorplan: $(BUILD)/3_place.odb
	INPUT=$(BUILD)/3_place.odb SDC=constraints/func.sdc \
	  $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# MANIFEST
# The SHA-256 of every stage's database and output in $(BUILD), GDS and SPEF with their dates
# blanked (scripts/manifest.py). manifest writes one and fails on a missing stage, unless
# MANIFEST_FLAGS=--partial for a folder not taken that far; manifest-compare prints match or differs
# per entry against a release's manifest (MANIFEST, by default release 1.1's, runs/020_manifest.txt)
# and exits 0 either way, 1 on a difference with MANIFEST_FLAGS=--strict, 2 on a missing file or
# manifest. manifest-bad runs each check on bad copies of a folder that matches the manifest (BUILD is only read).
.PHONY: manifest manifest-compare manifest-bad
RELEASE_MANIFEST := runs/020_manifest.txt
MANIFEST_FLAGS ?=
manifest: MANIFEST ?= $(BUILD)/manifest.txt
manifest-compare manifest-bad: MANIFEST ?= $(RELEASE_MANIFEST)
manifest:
	$(PYTHON_EXE) scripts/manifest.py write $(BUILD) --output $(MANIFEST) $(MANIFEST_FLAGS)
manifest-compare:
	$(PYTHON_EXE) scripts/manifest.py compare $(BUILD) $(MANIFEST) $(MANIFEST_FLAGS)
manifest-bad:
	PYTHON_EXE=$(PYTHON_EXE) tests/cases/manifest_bad/run.sh $(BUILD) $(MANIFEST) build/manifest_bad

# Layout picture for runs/ and the README
image: $(BUILD)/3_place.png
$(BUILD)/3_place.png: $(BUILD)/3_place.odb scripts/layout_image.py
	printf 'read_db %s\nwrite_def %s\n' $(BUILD)/3_place.odb $(BUILD)/3_place.def > $(BUILD)/write_def.tcl
	$(OPENROAD) $(BUILD)/write_def.tcl > $(LOGS)/write_def.log 2>&1
	$(PYTHON_EXE) scripts/layout_image.py $(BUILD)/3_place.def $@

early: $(BUILD)/3_place.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/3_place.odb

# The landing check: the flow through global placement, which stops on an unconstrained endpoint,
# a constraint that matches nothing, an illegal macro or an unconnected supply.
ci-flow: $(BUILD)/3_gplace.odb

# CONTINUOUS INTEGRATION
# The test command of the README: the locked limits, the design and the bench with its mutants and coverage,
# the flow through global placement, then stitching and detailed placement, the early sign-off of
# the placed database and the floorplan check on it, which needs legal cells and stitched chains.
# The bench and the flow run side by side, and the unit tests follow.
ci:
	mkdir -p $(BUILD)
	@status=0; \
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage -j 6 --out $(BUILD)/signoff_function \
	  > $(BUILD)/ci_function.log 2>&1 & function_job=$$!; \
	$(MAKE) ci-flow place > $(BUILD)/ci_flow.log 2>&1; flow_status=$$?; \
	$(MAKE) unit-feature > $(BUILD)/ci_unit.log 2>&1; unit_status=$$?; \
	wait $$function_job; function_status=$$?; \
	tail -n 30 $(BUILD)/ci_function.log; tail -n 20 $(BUILD)/ci_flow.log; \
	tail -n 12 $(BUILD)/ci_unit.log; \
	early_status=1; floorplan_status=1; \
	if [ $$flow_status -eq 0 ]; then \
	  signoff run signoff/$(DESIGN).toml --early $(BUILD)/3_place.odb --out $(BUILD)/signoff_early 2>&1 | tee $(BUILD)/ci_early.log; \
	  early_status=$${PIPESTATUS[0]}; \
	  INPUT=$(BUILD)/3_place.odb SDC=constraints/func.sdc $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/ci_floorplan.log; \
	  floorplan_status=$${PIPESTATUS[0]}; \
	fi; \
	$(MAKE) unit-regs > $(BUILD)/ci_unit_regs.log 2>&1; unit_regs_status=$$?; \
	tail -n 8 $(BUILD)/ci_unit_regs.log; \
	passed=0; failed=0; \
	for result in $$function_status $$flow_status $$early_status $$floorplan_status $$unit_status \
	  $$unit_regs_status; do \
	  if [ $$result -eq 0 ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "ci: function $$function_status, flow $$flow_status, early $$early_status, floorplan $$floorplan_status, unit_feature $$unit_status, unit_regs $$unit_regs_status"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# LATER STAGES
# HAND-OFF VIEWS
# The block as the chip takes it, in $(BUILD)/views: the routed GDS, the abstract LEF, both netlists,
# SPEF and Liberty at each corner and SDC for each mode. views-check reads the LEF back against the
# GDS and the slow and fast Liberty against the flat layout, and views fails when either fails. The
# IR and current-density maps are drawn from the IR files of the sign-off run, which make signoff
# starts after the views, so views-maps runs after that run.
VIEWS        := $(BUILD)/views
VIEW_CHECKS  := $(BUILD)/views_check
VIEW_CORNERS := slow_1p08V_125C fast_1p32V_m40C typ_1p20V_25C
LIB_CHECKS   := slow_1p08V_125C fast_1p32V_m40C
VIEW_FILES   := $(VIEWS)/mitosis_evp.gds $(VIEWS)/mitosis_evp.v $(VIEWS)/mitosis_evp_pg.v $(VIEWS)/mitosis_evp.lef \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/mitosis_evp_$(corner).spef $(VIEWS)/mitosis_evp_$(corner).lib) \
  $(VIEWS)/mitosis_evp_func.sdc $(VIEWS)/mitosis_evp_shift.sdc

.PHONY: views-check views-maps views-bad
views: $(VIEW_FILES) views-check

$(VIEWS)/mitosis_evp.gds: $(BUILD)/final.gds | $(LOGS)
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/mitosis_evp.v: $(BUILD)/final.v | $(LOGS)
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/mitosis_evp_pg.v: $(BUILD)/final_pg.v | $(LOGS)
	mkdir -p $(VIEWS)
	cp $< $@

# Abstract and extraction in one session. The corners' SPEF differ only in the header's C_UNIT.
$(VIEWS)/mitosis_evp.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/mitosis_evp_$(corner).spef) &: \
  $(BUILD)/final.odb $(BUILD)/reports/power_taps.txt flow/views.tcl | $(LOGS)
	mkdir -p $(VIEWS)
	VIEW_STEP=layout $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/7_views_layout.log

# write_timing_model adds the input driver's delay to every arc from an input, so the model is
# written from the functional constraints less set_driving_cell.
$(BUILD)/views_model.sdc: constraints/func.sdc | $(LOGS)
	test $$(grep -c '^set_driving_cell ' $<) -eq 1
	grep -v '^set_driving_cell ' $< > $@

# One corner a session
$(VIEWS)/mitosis_evp_%.lib: $(VIEWS)/mitosis_evp_%.spef $(BUILD)/views_model.sdc flow/views.tcl
	VIEW_STEP=liberty CORNER=$* SDC=$(BUILD)/views_model.sdc \
	  $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/7_views_$*.log
	grep -q 'cell ("mitosis_evp")' $@

# Written at the slow corner, with the port budgets resolved to their reference pins
$(VIEWS)/mitosis_evp_%.sdc: constraints/%.sdc $(VIEWS)/mitosis_evp_slow_1p08V_125C.spef flow/views.tcl
	VIEW_STEP=constraints CORNER=slow_1p08V_125C MODE=$* SDC=$< \
	  $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/7_views_$*.log
	grep -q '^create_clock ' $@
	! grep -n -E '^source|/opt/|at_mean_arrival' $@

# READ-BACK CHECKS
# The LEF against the GDS, then each checked corner's Liberty in a wrapper against the flat layout
# under constraints/func.sdc.
$(VIEW_CHECKS)/flat_%.txt: $(VIEWS)/mitosis_evp_%.spef $(VIEWS)/mitosis_evp_func.sdc constraints/func.sdc \
  scripts/check_views_flat.tcl scripts/check_views_ports.tcl
	mkdir -p $(VIEW_CHECKS)
	rm -f $@
	CORNER=$* OUT=$(VIEW_CHECKS) $(OPENROAD) scripts/check_views_flat.tcl 2>&1 | tee $(LOGS)/check_views_flat_$*.log
	test -s $@

views-check: $(VIEW_FILES) $(foreach corner,$(LIB_CHECKS),$(VIEW_CHECKS)/flat_$(corner).txt)
	$(PYTHON_EXE) scripts/check_views_lef.py $(VIEWS)/mitosis_evp.lef $(VIEWS)/mitosis_evp.gds 2>&1 | tee $(LOGS)/check_views_lef.log
	$(foreach corner,$(LIB_CHECKS),$(PYTHON_EXE) scripts/check_views_timing.py $(corner) --views $(VIEWS) \
	  --work $(VIEW_CHECKS) 2>&1 | tee $(LOGS)/check_views_timing_$(corner).log &&) true

# Each check on a broken copy of its view must fail with the expected line.
views-bad: views
	mkdir -p $(VIEW_CHECKS)/bad
	$(PYTHON_EXE) tests/cases/views_bad_lef/break_lef.py $(VIEWS)/mitosis_evp.lef $(VIEW_CHECKS)/bad/mitosis_evp.lef
	! $(PYTHON_EXE) scripts/check_views_lef.py $(VIEW_CHECKS)/bad/mitosis_evp.lef $(VIEWS)/mitosis_evp.gds \
	  > $(VIEW_CHECKS)/bad/lef.txt
	cat $(VIEW_CHECKS)/bad/lef.txt
	grep -q 'pin pix_tdata\[5\]: LEF Metal3' $(VIEW_CHECKS)/bad/lef.txt
	grep -q 'pin rec_tlast: LEF Metal2' $(VIEW_CHECKS)/bad/lef.txt
	cp $(foreach kind,flat flat_ocv latency latency_ocv,$(VIEW_CHECKS)/$(kind)_slow_1p08V_125C.txt) $(VIEW_CHECKS)/bad/
	$(PYTHON_EXE) tests/cases/views_bad_lib/break_lib.py $(VIEWS)/mitosis_evp_slow_1p08V_125C.lib \
	  $(VIEW_CHECKS)/bad/mitosis_evp_slow_1p08V_125C.lib
	! $(PYTHON_EXE) scripts/check_views_timing.py slow_1p08V_125C --views $(VIEWS) --work $(VIEW_CHECKS)/bad \
	  --liberty $(VIEW_CHECKS)/bad/mitosis_evp_slow_1p08V_125C.lib > $(VIEW_CHECKS)/bad/lib.txt
	cat $(VIEW_CHECKS)/bad/lib.txt
	grep -q '^  pix_tlast setup: ' $(VIEW_CHECKS)/bad/lib.txt

# The maps of the peak workload at 1.25 times its power, from the sign-off run's IR files, with the
# solver's node voltages and branch currents as their tables.
views-maps: current-density
	mkdir -p $(VIEWS)/ir
	cp $(IR_DIR)/VDD.voltage.csv $(IR_DIR)/VSS.voltage.csv $(IR_DIR)/VDD.current.csv $(IR_DIR)/VSS.current.csv $(VIEWS)/ir/
	test -s $(VIEWS)/ir_drop.png
	test -s $(VIEWS)/current_density.png

# SIGN-OFF
# The whole sign-off run on 8 cores and the project's own checks: the floorplan check on the final
# database, the scan shift through every chain of the final netlist, the four-state run, and the
# strap and via current density from the sign-off run's IR files with the maps for the views. Every
# one runs, and the target fails if any did. SIGNOFF_FLAGS=--record renews runs/signoff.csv after a
# change that moves the figures.
SIGNOFF_OUT := build/signoff/$(DESIGN)
SIGNOFF_FLAGS ?=
signoff: $(BUILD)/final.gds views
	@status=0; \
	signoff run signoff/$(DESIGN).toml -j 8 $(SIGNOFF_FLAGS) 2>&1 | tee $(BUILD)/signoff_run.log; \
	signoff_status=$${PIPESTATUS[0]}; \
	INPUT=$(BUILD)/final.odb SDC=constraints/func.sdc $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan_final.log; \
	floorplan_status=$${PIPESTATUS[0]}; \
	$(MAKE) scan-shift SCAN_NETLIST=$(BUILD)/final.v; scan_status=$$?; \
	$(MAKE) four-state; four_status=$$?; \
	$(MAKE) views-maps IR_DIR=$(SIGNOFF_OUT)/ir; density_status=$$?; \
	echo "signoff: command $$signoff_status, floorplan $$floorplan_status, scan_shift $$scan_status, four_state $$four_status, current_density $$density_status"; \
	grep -E "^SIGNOFF (PASS|OPEN|FAIL|PARTIAL|ERROR)" $(BUILD)/signoff_run.log | tail -n 1; \
	[ $$signoff_status -eq 0 ] && [ $$floorplan_status -eq 0 ] && [ $$scan_status -eq 0 ] && \
	  [ $$four_status -eq 0 ] && [ $$density_status -eq 0 ]

# OWN CHECKS
four-state:
	scripts/four_state.sh

# The shift through every chain, on the routed netlist unless told otherwise. scan-shift-bad swaps
# two links of chain 2 in a copy and must see that chain 1,000 flops short.
SCAN_NETLIST ?= $(BUILD)/final.v
SCAN_CHAINS  ?= $(BUILD)/reports/scan_chains.txt
scan-shift: | $(LOGS)
	scripts/scan_shift.sh $(SCAN_NETLIST) $(SCAN_CHAINS) build/scan_shift 2>&1 | tee $(LOGS)/scan_shift.log

scan-shift-bad:
	mkdir -p build/scan_shift/bad
	$(PYTHON_EXE) tests/cases/scan_shift_bad/swap_links.py $(SCAN_NETLIST) $(SCAN_CHAINS) build/scan_shift/bad/netlist.v
	! scripts/scan_shift.sh build/scan_shift/bad/netlist.v $(SCAN_CHAINS) build/scan_shift/bad > build/scan_shift/bad/result.txt
	cat build/scan_shift/bad/result.txt
	awk '$$1 == "chain" && $$2 == 2 && $$6 == $$4 - 1000 { found = 1 } END { exit !found }' build/scan_shift/bad/result.txt

# Strap and via current density at 1.25 times the analysed power, with the IR and current-density
# maps of the peak-workload run for the hand-off
IR_DIR ?= $(SIGNOFF_OUT)/ir
current-density: | $(LOGS)
	$(PYTHON_EXE) scripts/current_density.py $(IR_DIR) --odb $(BUILD)/final.odb --maps $(BUILD)/views \
	  2>&1 | tee $(LOGS)/current_density.log

# UNIT TESTS
# The feature store alone with its seven macros (scripts/unit_feature.sh, tb/evp_feature_store_tb.sv):
# every enable of every macro matched to an operation of the table in doc/plan.rst (Feature port,
# Operations), in build/unit/feature. unit-feature-bad applies each patch of
# tests/cases/feature_enables_bad to its own copy of rtl/ in build/unit/feature_bad and succeeds only
# if the test fails on every copy with the line that the patch's .expect file matches.
.PHONY: unit-feature unit-feature-bad
UNIT_BAD := build/unit/feature_bad
unit-feature:
	scripts/unit_feature.sh feature

unit-feature-bad:
	@status=0; \
	for patch in tests/cases/feature_enables_bad/*.patch; do \
	  name=$$(basename $$patch .patch); copy=$(UNIT_BAD)/$$name; \
	  rm -rf $$copy; mkdir -p $$copy; cp -r rtl $$copy/rtl || { status=1; continue; }; \
	  if ! patch -p1 --batch --forward -d $$copy < $$patch > $$copy/patch.log 2>&1; then \
	    echo "$$name: the patch does not apply (see $$copy/patch.log)"; status=1; continue; \
	  fi; \
	  if scripts/unit_feature.sh feature --rtl $$copy/rtl --out $$copy/run > $$copy/result.txt 2>&1; then \
	    echo "$$name: the test PASSES on the patched copy (see $$copy/result.txt)"; status=1; continue; \
	  fi; \
	  line=$$(grep -m 1 -E -f $${patch%.patch}.expect $$copy/result.txt); \
	  if [ -n "$$line" ]; then \
	    echo "$$name: the test fails as expected: $$line"; grep -E '^UNIT_TEST FAIL' $$copy/result.txt; \
	  else \
	    echo "$$name: the test fails without the expected line:"; tail -n 5 $$copy/result.txt; status=1; \
	  fi; \
	done; \
	[ $$status -eq 0 ]

# POWER BREAKDOWN
# Sign-off's power run in SIGNOFF_OUT by group, unit, clock tree level, clock-net capacitance, clock
# gate and register group. scripts/power_breakdown.tcl walks the final database that the run read and
# writes its tables to $(BREAKDOWN_WORK), and scripts/power_breakdown.py joins them with the run's own
# files. power-breakdown-bad must see the script stop on the short instances.tsv line of
# tests/cases/power_breakdown_bad.
.PHONY: power-breakdown power-breakdown-bad
BREAKDOWN_WORK ?= $(BUILD)/power_breakdown
BREAKDOWN_REPORT ?= $(BUILD)/reports/power_breakdown.txt
BREAKDOWN_BAD := tests/cases/power_breakdown_bad
power-breakdown: | $(LOGS)
	SIGNOFF_OUT=$(SIGNOFF_OUT) BREAKDOWN_WORK=$(BREAKDOWN_WORK) \
	  $(OPENROAD) -threads 4 scripts/power_breakdown.tcl 2>&1 | tee $(LOGS)/power_breakdown.log
	$(PYTHON_EXE) scripts/power_breakdown.py $(SIGNOFF_OUT) $(BREAKDOWN_WORK) --output $(BREAKDOWN_REPORT)

power-breakdown-bad: | $(LOGS)
	! $(PYTHON_EXE) scripts/power_breakdown.py $(BREAKDOWN_BAD)/out $(BREAKDOWN_BAD)/work \
	  --output $(BUILD)/power_breakdown_bad.txt 2> $(LOGS)/power_breakdown_bad.log
	cat $(LOGS)/power_breakdown_bad.log
	grep -q -F 'instances.tsv line 8: 4 fields where the header has 6' $(LOGS)/power_breakdown_bad.log

clean:
	rm -rf $(BUILD)

FORCE:

# UNIT TESTS OF EVP_REGS
# unit-regs-bad breaks a copy of evp_regs with each patch of tests/cases/regs_bad and must see the
# bench fail with the line that the case's .expect file holds.
UNIT_BUILD     := build/unit
REGS_BAD_CASES := count_wins wrap three_bit_command swapped_inputs

.PHONY: unit-regs unit-regs-bad
unit-regs:
	mkdir -p $(UNIT_BUILD)
	printf '%s\n' rtl/evp_pkg.sv rtl/evp_regs.sv tb/evp_regs_tb.sv > $(UNIT_BUILD)/regs.files
	scripts/unit_test.sh evp_regs_tb $(UNIT_BUILD)/regs.files $(UNIT_BUILD)/regs

unit-regs-bad:
	@for case in $(REGS_BAD_CASES); do \
	  copy=$(UNIT_BUILD)/regs_bad/$$case; \
	  rm -rf $$copy; mkdir -p $$copy/rtl; \
	  cp rtl/evp_pkg.sv rtl/evp_regs.sv $$copy/rtl/; \
	  patch -d $$copy -p1 --batch --forward --no-backup-if-mismatch < tests/cases/regs_bad/$$case.patch > $$copy/patch.log \
	    || { echo "unit-regs-bad: $$case.patch does not apply"; exit 1; }; \
	  printf '%s\n' $$copy/rtl/evp_pkg.sv $$copy/rtl/evp_regs.sv tb/evp_regs_tb.sv > $$copy/regs.files; \
	  if scripts/unit_test.sh evp_regs_tb $$copy/regs.files $$copy/run > $$copy/result.txt; then \
	    echo "unit-regs-bad: $$case passed the bench"; exit 1; \
	  fi; \
	  grep -F -f tests/cases/regs_bad/$$case.expect $$copy/result.txt \
	    || { echo "unit-regs-bad: $$case failed without the expected line"; tail -n 5 $$copy/result.txt; exit 1; }; \
	  echo "unit-regs-bad: $$case fails as expected"; \
	done
