SHELL := /bin/bash
THREADS ?= 8
SIGNOFF_CONFIG := signoff/cullera_pb.toml
SIGNOFF_CI_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: all ci bench early model-py clean

all: place

include flow/flow.mk
include model/model.mk

bench:
	signoff run $(SIGNOFF_CONFIG) --only design,bench --out build/signoff/bench

early: $(BUILD_DIR)/5_global_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/5_global_place.odb --out build/signoff/early

model-py:
	python3 -m pytest -q model/test_pb_model.py
	python3 model/pb_schedule.py

ci:
	bash scripts/ci.sh

clean:
	rm -rf build/cullera_pb build/signoff build/model

# layout pictures in runs/, of a stage's database
runs/layout_%.png: $(BUILD_DIR)/%.odb flow/picture.tcl
	env QT_QPA_PLATFORM=offscreen BUILD_DIR=$(BUILD_DIR) PICTURE_DB=$< openroad -no_init -no_splash -exit flow/picture.tcl
	convert $(BUILD_DIR)/picture.png -resize 1200x -colors 64 $@

runs/layout_eco_%.png: $(BUILD_DIR)/eco/%.odb flow/picture.tcl
	env QT_QPA_PLATFORM=offscreen BUILD_DIR=$(BUILD_DIR)/eco PICTURE_DB=$< openroad -no_init -no_splash -exit flow/picture.tcl
	convert $(BUILD_DIR)/eco/picture.png -resize 1200x -colors 64 $@

# own checks of the final layout, netlist and kit update
FINAL_DB := $(BUILD_DIR)/10_final.odb
KIT_UPDATE_DIR ?= $(BUILD_DIR)/kit_update
WHAT_IF_DB ?= $(BUILD_DIR)/10_final.odb
export KIT_UPDATE_DIR WHAT_IF_DB
.PHONY: checks check-layout check-chains scan-sim four-state kit-update what-if closed-views signoff invariants

check-layout: $(FINAL_DB)
	$(OPENROAD_PYTHON) scripts/check_layout.py $< $(BUILD_DIR)/2_floorplan.odb --pins flow/$(DESIGN).pins

check-chains: $(FINAL_DB)
	$(OPENROAD_PYTHON) scripts/check_chains.py $<

scan-sim: $(FINAL_DB)
	python3 scripts/scan_shift_sim.py $< --work $(BUILD_DIR)/scan_sim

four-state: $(BUILD_DIR)/views/$(DESIGN).v
	python3 scripts/four_state_sim.py rtl $(BUILD_DIR)/four_state_rtl
	python3 scripts/four_state_sim.py $< $(BUILD_DIR)/four_state_final

kit-update:
	python3 $(FLOW_DIR)/kit_update.py $(KIT_UPDATE_DIR)

what-if: kit-update $(WHAT_IF_DB)
	$(call run_logged,$(OPENROAD) $(FLOW_DIR)/what_if.tcl,what_if)
	@cat $(REPORT_DIR)/what_if.txt

# the bench under the internal invariants of the specification (about 11 minutes, most of it the build)
invariants:
	bash scripts/invariants.sh $(BUILD_DIR)/invariants

checks: check-layout check-chains scan-sim four-state what-if invariants

# views of the closed database: netlist, abstract, timing views at both corners, SDC, SPEF and GDS
$(BUILD_DIR)/views/$(DESIGN).v: $(FINAL_DB) $(BUILD_DIR)/$(DESIGN).gds $(FLOW_DIR)/views.tcl
	$(call run_logged,env VIEW_CORNER=slow $(OPENROAD) $(FLOW_DIR)/views.tcl,11_views_slow)
	$(call run_logged,env VIEW_CORNER=fast $(OPENROAD) $(FLOW_DIR)/views.tcl,11_views_fast)

closed-views: $(BUILD_DIR)/views/$(DESIGN).v

# From a clean checkout: the layout to GDS, then the sign-off command beside the views and
# the own checks. Every step runs, and the tally says which failed.
signoff:
	bash scripts/signoff.sh

# kit-update ECO
include eco/eco.mk
