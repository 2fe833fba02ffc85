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

.PHONY: all synth floorplan scan pdn place image early check-floorplan ci ci-flow cts route views gds signoff clean FORCE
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

# CHECKS
check-floorplan: $(BUILD)/3_place.odb
	INPUT=$(BUILD)/3_place.odb SDC=constraints/func.sdc \
	  $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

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
# The test command of the README: the locked limits, the design and the bench with its mutants,
# the flow through global placement, then stitching and detailed placement, the early sign-off of
# the placed database and the floorplan check on it, which needs legal cells and stitched chains.
# The bench and the flow run side by side.
ci:
	mkdir -p $(BUILD)
	@status=0; \
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants -j 6 --out $(BUILD)/signoff_function \
	  > $(BUILD)/ci_function.log 2>&1 & function_job=$$!; \
	$(MAKE) ci-flow place > $(BUILD)/ci_flow.log 2>&1; flow_status=$$?; \
	wait $$function_job; function_status=$$?; \
	tail -n 30 $(BUILD)/ci_function.log; tail -n 20 $(BUILD)/ci_flow.log; \
	early_status=1; floorplan_status=1; \
	if [ $$flow_status -eq 0 ]; then \
	  signoff run signoff/$(DESIGN).toml --early $(BUILD)/3_place.odb --out $(BUILD)/signoff_early 2>&1 | tee $(BUILD)/ci_early.log; \
	  early_status=$${PIPESTATUS[0]}; \
	  INPUT=$(BUILD)/3_place.odb SDC=constraints/func.sdc $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/ci_floorplan.log; \
	  floorplan_status=$${PIPESTATUS[0]}; \
	fi; \
	passed=0; failed=0; \
	for result in $$function_status $$flow_status $$early_status $$floorplan_status; do \
	  if [ $$result -eq 0 ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "ci: function $$function_status, flow $$flow_status, early $$early_status, floorplan $$floorplan_status"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# LATER STAGES
cts route views gds signoff:
	@echo "$@: not yet"; exit 1

clean:
	rm -rf $(BUILD)

FORCE:
