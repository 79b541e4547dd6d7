DESIGN ?= cullera_pb
BUILD_DIR ?= build/$(DESIGN)
THREADS ?= 8

FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
LOG_DIR := $(BUILD_DIR)/logs
REPORT_DIR := $(BUILD_DIR)/reports

# sources, as design.json lists them
RTL_FILES ?= $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),rtl/pb_pkg.sv $(filter-out rtl/pb_pkg.sv,$(sort $(wildcard rtl/*.sv))))
RTL_INCLUDES ?= $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json")).get("inc") or []))'))
SDC_FUNC := constraints/$(DESIGN)_func.sdc
SDC_SHIFT := constraints/$(DESIGN)_shift.sdc
SDC_FILES := $(SDC_FUNC) $(SDC_SHIFT) $(wildcard constraints/$(DESIGN)_common.tcl)

# kit views at the slow corner
cell_libs = $(foreach vt,$(1),$(foreach group,AO INVBUF OA SIMPLE SEQ,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))
MACROS := fakeram_256x128 fakeregfile_128x64 fakeram7_64x256
MACRO_LIBS := $(MACROS:%=$(LIB_DIR)/%.lib)
MACRO_LEFS := $(MACROS:%=$(LEF_DIR)/%.lef)
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# synthesis maps to LVT and RVT only, and leaves SLVT to timing repair
SYNTH_LIBS := $(call cell_libs,LVT RVT)
DFF_LIB := $(wildcard $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_2*.lib)
CELL_LIBS := $(call cell_libs,LVT RVT SLVT)
ABC_PERIOD_PS ?= 1000
TIE_CELLS ?= TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L
SYNTH_BUFFER ?= BUFx2_ASAP7_75t_L

# DFFHQx4 has no scan twin, so flops map to DFFHQN and scan replacement swaps them for SDFH.
# The HB delay cells are slow by design and are left to hold repair.
# Seven complex gates are left out because the router cannot reach their M1 pins cleanly.
# In the first-iteration routes of runs next-2 and next-3 they carried 0.7 to 1.4
# violations an instance, against 0.02 to 0.05 for buffers, inverters and two-input gates
# and 0.2 for the scan flop (runs/fifth_pass.rst).
POOR_ACCESS ?= A2O1A1Ixp33 O2A1O1Ixp33 OAI221xp5 OAI222xp33 AOI221xp5 OA222x2 OAI32xp33
DONT_USE ?= DFFHQx4_ASAP7_75t_* HB*_ASAP7_75t_* $(addsuffix _ASAP7_75t_*,$(POOR_ACCESS))

# floorplan: the frozen outline, 1.59:1, which gave 54% utilisation at the first full pass
CORE_WIDTH ?= 330.048
CORE_HEIGHT ?= 207.36
CORE_MARGIN ?= 2.16
MACRO_HALO ?= 2.0
TAP_CELL ?= TAPCELL_ASAP7_75t_R
PIN_ORDER ?= $(wildcard flow/$(DESIGN).pins)

# placement
PLACE_DENSITY ?= 0.55
# Global placement pads every cell by two sites on each side and the legaliser by one, so
# that the cells spread evenly over the free area and the router reaches their M1 pins. The
# first full pass packed unpadded cells into clusters at the target density, and detailed
# routing left 68,302 violations on M2 and M3 inside them.
GPL_PADDING ?= 2
CELL_PADDING ?= 1
TREE_PORTS ?= scan_en test_mode
# Spread out, the control paths cross the die (-400 ps at placement), so global placement
# is timing-driven. It takes about 25 minutes against 2.5 without.
GPL_TIMING_DRIVEN ?= 1
SETUP_MARGIN ?= 0
MAX_SLVT_PERCENT ?= 35

export DESIGN BUILD_DIR THREADS FLOW_DIR PLATFORM_DIR LOG_DIR REPORT_DIR RTL_FILES RTL_INCLUDES SDC_FUNC SDC_SHIFT
export MACROS MACRO_LIBS MACRO_LEFS TECH_LEF CELL_LEFS SYNTH_LIBS DFF_LIB CELL_LIBS ABC_PERIOD_PS TIE_CELLS SYNTH_BUFFER DONT_USE
export CORE_WIDTH CORE_HEIGHT CORE_MARGIN MACRO_HALO TAP_CELL PIN_ORDER PLACE_DENSITY GPL_PADDING CELL_PADDING GPL_TIMING_DRIVEN TREE_PORTS SETUP_MARGIN MAX_SLVT_PERCENT

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
OPENROAD_PYTHON := openroad -no_splash -exit -python

# A stage's hash file is rewritten only when the hash of its inputs and settings changes,
# so its stage reruns after a change of content and not after a mere touch.
define hash_inputs
	@mkdir -p $(@D) $(LOG_DIR) $(REPORT_DIR)
	@{ sha256sum $(1); $(foreach name,$(2),echo '$(name)=$($(name))';) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# a failing step prints the end of its log and removes the stage's output
define run_logged
	@echo "$(2)"
	@$(1) > $(LOG_DIR)/$(2).log 2>&1 || { tail -n 40 $(LOG_DIR)/$(2).log; echo "$(2) failed, see $(LOG_DIR)/$(2).log"; rm -f $@; exit 1; }
endef

.PHONY: synth size-table floorplan grid scan global_place place flow-ci flow-clean FORCE
synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
grid: $(BUILD_DIR)/3_grid.odb
scan: $(BUILD_DIR)/4_scan.odb
global_place: $(BUILD_DIR)/5_global_place.odb
place: $(BUILD_DIR)/6_place.odb
FORCE:

# synthesis
$(BUILD_DIR)/synth.hash: FORCE
	$(call hash_inputs,$(RTL_FILES) $(FLOW_DIR)/synth.tcl,RTL_FILES RTL_INCLUDES SYNTH_LIBS DFF_LIB MACRO_LIBS ABC_PERIOD_PS TIE_CELLS SYNTH_BUFFER DONT_USE)

$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.hash
	$(call run_logged,yosys -c $(FLOW_DIR)/synth.tcl,1_synth)
	@mv $(BUILD_DIR)/synth.tmp.v $@
	@grep -A3 "Chip area" $(REPORT_DIR)/synth_stat.txt | head -n 2

# cells and flip-flops by unit, from a synthesis that keeps the hierarchy
SIZE_DIR := $(BUILD_DIR)/size
export SIZE_DIR

size-table: $(BUILD_DIR)/synth.v
	@mkdir -p $(SIZE_DIR)
	$(call run_logged,yosys -c $(FLOW_DIR)/size.tcl,1_size)
	python3 scripts/size_table.py $(SIZE_DIR) $(REPORT_DIR)/synth_stat.txt

# floorplan: outline, macros, rows, taps and pins
$(BUILD_DIR)/2_floorplan.hash: $(BUILD_DIR)/synth.v FORCE
	$(call hash_inputs,$< $(SDC_FILES) $(PIN_ORDER) $(addprefix $(FLOW_DIR)/,common.tcl floorplan.tcl floorplan.py pins.py),CORE_WIDTH CORE_HEIGHT CORE_MARGIN MACRO_HALO TAP_CELL TIE_CELLS CELL_LIBS)

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/2_floorplan.hash
	$(call run_logged,$(OPENROAD) $(FLOW_DIR)/floorplan.tcl,2_1_floorplan)
	$(call run_logged,$(OPENROAD_PYTHON) $(FLOW_DIR)/floorplan.py,2_2_macros)
	$(call run_logged,$(OPENROAD_PYTHON) $(FLOW_DIR)/pins.py,2_3_pins)
	@mv $(BUILD_DIR)/2_3_pins.odb $@

# power grid
$(BUILD_DIR)/3_grid.hash: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call hash_inputs,$< $(addprefix $(FLOW_DIR)/,common.tcl pdn.tcl),)

$(BUILD_DIR)/3_grid.odb: $(BUILD_DIR)/3_grid.hash
	$(call run_logged,$(OPENROAD) $(FLOW_DIR)/pdn.tcl,3_grid)

# scan replacement
$(BUILD_DIR)/4_scan.hash: $(BUILD_DIR)/3_grid.odb FORCE
	$(call hash_inputs,$< $(FLOW_DIR)/scan_replace.py,)

$(BUILD_DIR)/4_scan.odb: $(BUILD_DIR)/4_scan.hash
	$(call run_logged,$(OPENROAD_PYTHON) $(FLOW_DIR)/scan_replace.py,4_scan)

# placement
$(BUILD_DIR)/5_global_place.hash: $(BUILD_DIR)/4_scan.odb FORCE
	$(call hash_inputs,$< $(SDC_FILES) $(addprefix $(FLOW_DIR)/,common.tcl global_place.tcl scan_stitch.py),CELL_LIBS MACRO_LIBS DONT_USE PLACE_DENSITY GPL_PADDING GPL_TIMING_DRIVEN TREE_PORTS)

# the chains are stitched by location once the flops have their places
$(BUILD_DIR)/5_global_place.odb: $(BUILD_DIR)/5_global_place.hash
	$(call run_logged,$(OPENROAD) $(FLOW_DIR)/global_place.tcl,5_1_global_place)
	$(call run_logged,$(OPENROAD_PYTHON) $(FLOW_DIR)/scan_stitch.py,5_2_scan_stitch)

$(BUILD_DIR)/6_place.hash: $(BUILD_DIR)/5_global_place.odb FORCE
	$(call hash_inputs,$< $(SDC_FILES) $(addprefix $(FLOW_DIR)/,common.tcl port_trees.py place.tcl),CELL_LIBS MACRO_LIBS DONT_USE CELL_PADDING TREE_PORTS SETUP_MARGIN MAX_SLVT_PERCENT)

$(BUILD_DIR)/6_place.odb: $(BUILD_DIR)/6_place.hash
	$(call run_logged,$(OPENROAD_PYTHON) $(FLOW_DIR)/port_trees.py,6_1_port_trees)
	$(call run_logged,env QT_QPA_PLATFORM=offscreen $(OPENROAD) $(FLOW_DIR)/place.tcl,6_place)
	@cat $(REPORT_DIR)/place_summary.txt

# both modes' constraints are read strictly on the globally placed design
flow-ci: $(BUILD_DIR)/5_global_place.odb
	$(call run_logged,env SDC_MODE=func $(OPENROAD) $(FLOW_DIR)/check_sdc.tcl,5_check_func)
	$(call run_logged,env SDC_MODE=shift $(OPENROAD) $(FLOW_DIR)/check_sdc.tcl,5_check_shift)
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(BUILD_DIR)
	$(OPENROAD_PYTHON) scripts/check_chains.py $(BUILD_DIR)/5_global_place.odb

flow-clean:
	rm -rf $(BUILD_DIR)

include $(FLOW_DIR)/backend.mk
