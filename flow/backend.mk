# clock tree
CTS_ROOT_BUFFER ?= BUFx12f_ASAP7_75t_L
CTS_BUFFERS ?= BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L
CTS_MACRO_BUFFER ?= BUFx8_ASAP7_75t_L
CTS_MACRO_GROUP ?= 15
# The SRAM buffer pairs are fed from the top of the register tree. Fed two levels above the
# leaves, a data SRAM's clock came 170 ps after its address register's at SS, and the tree
# stage left 10,143 hold cells (run next-5). Fed from the top, it left 8,543 (run next-6).
CTS_MACRO_LEVEL ?= 4
CTS_REPAIR_TNS ?= 100
# Balancing after the tree puts buffers in series ahead of early gates and leaves, up to
# the latest leaf's arrival at SS less the allowance in ps. The builder's own delay chains
# on the ungated root are BUFx12f, so balancing uses the same cell. With BUFx4 the two
# scaled apart by about 70 ps at FF in run next-3, and hold repair filled the difference.
CTS_BALANCE_BUFFER ?= BUFx12f_ASAP7_75t_L
CTS_BALANCE_ALLOWANCE ?= 20
HOLD_MARGIN ?= 5
CLOCK_REPORT_DB ?= 7_cts.odb

# routing
# A trial route of the placed design at 0.25 on every layer left 7 overflows on M4 and
# M6 near the south edge, where the port buffers sit, so those two layers keep more of
# their tracks. M2 and M3 are held to half and two thirds of their tracks, which leaves
# the detailed router room at the cells' pins.
ROUTE_LAYER_ADJUSTMENT ?= M2 0.5 M3 0.35 M4 0.15 M5 0.25 M6 0.15 M7 0.25
# Slew and capacitance are mended at global route with a margin in percent, since the
# detailed route lengthens nets: run next-2 had 72 pins over the slew limit at global route
# and 266 in sign-off on its route.
SLEW_MARGIN ?= 20
# the router's three sweeps of the whole die (iterations 0 to 2), then route_steps.tcl
DRT_END_ITERATION ?= 2
ROUTE_KEEP_VIOLATIONS ?= 0
# a session's end in seconds since the epoch, at which route_steps.tcl stops and writes out
ROUTE_DEADLINE ?= 0

# finishing, with fill of each threshold voltage, since filler placement matches the
# implant of the cells around each gap
FILL_CELLS ?= $(foreach vt,L R SL,$(addsuffix _ASAP7_75t_$(vt),DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5))
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_FILES := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY ?= fakeram.*|fakeregfile.*

export CLOCK_REPORT_DB CTS_BALANCE_BUFFER CTS_BALANCE_ALLOWANCE CTS_ROOT_BUFFER CTS_BUFFERS CTS_MACRO_BUFFER CTS_MACRO_GROUP CTS_MACRO_LEVEL CTS_REPAIR_TNS HOLD_MARGIN ROUTE_LAYER_ADJUSTMENT SLEW_MARGIN DRT_END_ITERATION ROUTE_KEEP_VIOLATIONS ROUTE_DEADLINE
export FILL_CELLS RCX_RULES GDS_ALLOW_EMPTY

.PHONY: cts global_route route final clock_report
cts: $(BUILD_DIR)/7_cts.odb
global_route: $(BUILD_DIR)/8_global_route.odb
route: $(BUILD_DIR)/9_route.odb
final: $(BUILD_DIR)/$(DESIGN).gds
clock_report: $(REPORT_DIR)/clock_ports.txt

# clock tree, repair in the functional mode, then hold repair of the shift paths
$(BUILD_DIR)/7_cts.hash: $(BUILD_DIR)/6_place.odb FORCE
	$(call hash_inputs,$< $(SDC_FILES) /opt/signoff/sdc.tcl $(addprefix $(FLOW_DIR)/,common.tcl corners.tcl cts.tcl clock_balance.tcl scan_reorder.tcl cts_shift_hold.tcl),CELL_LIBS MACRO_LIBS DONT_USE CELL_PADDING SETUP_MARGIN CTS_BALANCE_BUFFER CTS_BALANCE_ALLOWANCE CTS_ROOT_BUFFER CTS_BUFFERS CTS_MACRO_BUFFER CTS_MACRO_GROUP CTS_MACRO_LEVEL CTS_REPAIR_TNS HOLD_MARGIN)

$(BUILD_DIR)/7_cts.odb: $(BUILD_DIR)/7_cts.hash
	$(call run_logged,$(OPENROAD) $(FLOW_DIR)/cts.tcl,7_1_cts)
	$(call run_logged,$(OPENROAD) $(FLOW_DIR)/cts_shift_hold.tcl,7_2_shift_hold)
	@cat $(REPORT_DIR)/cts_summary.txt

$(REPORT_DIR)/clock_ports.txt: $(BUILD_DIR)/7_cts.odb $(FLOW_DIR)/clock_report.tcl
	$(call run_logged,$(OPENROAD) $(FLOW_DIR)/clock_report.tcl,7_3_clock_report)
	@cat $@

# global route
$(BUILD_DIR)/8_global_route.hash: $(BUILD_DIR)/7_cts.odb FORCE
	$(call hash_inputs,$< $(SDC_FILES) $(addprefix $(FLOW_DIR)/,common.tcl corners.tcl global_route.tcl),CELL_LIBS MACRO_LIBS DONT_USE CELL_PADDING SETUP_MARGIN HOLD_MARGIN ROUTE_LAYER_ADJUSTMENT SLEW_MARGIN)

$(BUILD_DIR)/8_global_route.odb: $(BUILD_DIR)/8_global_route.hash
	$(call run_logged,$(OPENROAD) $(FLOW_DIR)/global_route.tcl,8_global_route)
	@cat $(REPORT_DIR)/global_route_summary.txt

# detailed route: the router's sweeps, then its steps on the marked regions
$(BUILD_DIR)/9_route.hash: $(BUILD_DIR)/8_global_route.odb FORCE
	$(call hash_inputs,$< $(addprefix $(FLOW_DIR)/,common.tcl detail_route.tcl),DRT_END_ITERATION)

$(BUILD_DIR)/9_1_route.odb: $(BUILD_DIR)/9_route.hash
	$(call run_logged,$(OPENROAD) $(FLOW_DIR)/detail_route.tcl,9_1_route)

$(BUILD_DIR)/9_2_route.hash: $(BUILD_DIR)/9_1_route.odb FORCE
	$(call hash_inputs,$< $(addprefix $(FLOW_DIR)/,common.tcl route_steps.tcl),ROUTE_KEEP_VIOLATIONS)

$(BUILD_DIR)/9_2_route.odb: $(BUILD_DIR)/9_2_route.hash
	$(call run_logged,env ROUTE_IN=$(BUILD_DIR)/9_1_route.odb ROUTE_OUT=$@ ROUTE_DRC_REPORT=$(REPORT_DIR)/route_drc.rpt ROUTE_SUMMARY=$(REPORT_DIR)/route_summary.txt $(OPENROAD) $(FLOW_DIR)/route_steps.tcl,9_2_route)
	@cat $(REPORT_DIR)/route_summary.txt

# Timing, slew and hold are repaired once more on the extracted route, and the nets that
# repair changed are routed by the same steps.
$(BUILD_DIR)/9_2_route.spef: $(BUILD_DIR)/9_2_route.odb $(RCX_RULES) $(FLOW_DIR)/extract.tcl
	@mkdir -p $(LOG_DIR)
	$(call run_logged,env EXTRACT_DB=$< EXTRACT_RULES=$(RCX_RULES) EXTRACT_SPEF=$@ $(OPENROAD) $(FLOW_DIR)/extract.tcl,9_3_extract)

$(BUILD_DIR)/9_3_repair.hash: $(BUILD_DIR)/9_2_route.odb $(BUILD_DIR)/9_2_route.spef FORCE
	$(call hash_inputs,$(BUILD_DIR)/9_2_route.odb $(BUILD_DIR)/9_2_route.spef $(SDC_FILES) $(addprefix $(FLOW_DIR)/,common.tcl corners.tcl wire_changes.tcl route_repair.tcl),CELL_LIBS MACRO_LIBS DONT_USE CELL_PADDING SETUP_MARGIN HOLD_MARGIN CTS_REPAIR_TNS ROUTE_LAYER_ADJUSTMENT)

$(BUILD_DIR)/9_3_repair.odb: $(BUILD_DIR)/9_3_repair.hash
	$(call run_logged,$(OPENROAD) $(FLOW_DIR)/route_repair.tcl,9_4_repair)
	@cat $(REPORT_DIR)/route_repair.txt

$(BUILD_DIR)/9_4_route.hash: $(BUILD_DIR)/9_3_repair.odb FORCE
	$(call hash_inputs,$< $(addprefix $(FLOW_DIR)/,common.tcl route_steps.tcl),ROUTE_KEEP_VIOLATIONS)

$(BUILD_DIR)/9_route.odb: $(BUILD_DIR)/9_4_route.hash
	$(call run_logged,env ROUTE_IN=$(BUILD_DIR)/9_3_repair.odb ROUTE_OUT=$@ ROUTE_DRC_REPORT=$(REPORT_DIR)/route_repair_drc.rpt ROUTE_SUMMARY=$(REPORT_DIR)/route_repair_summary.txt $(OPENROAD) $(FLOW_DIR)/route_steps.tcl,9_5_route)
	@cat $(REPORT_DIR)/route_repair_summary.txt

# fill, extraction, final timing in each mode, and the GDS
$(BUILD_DIR)/10_final.hash: $(BUILD_DIR)/9_route.odb FORCE
	$(call hash_inputs,$< $(SDC_FILES) $(RCX_RULES) $(addprefix $(FLOW_DIR)/,common.tcl corners.tcl finish.tcl final_timing.tcl),CELL_LIBS MACRO_LIBS FILL_CELLS)

$(BUILD_DIR)/10_final.odb: $(BUILD_DIR)/10_final.hash
	$(call run_logged,$(OPENROAD) $(FLOW_DIR)/finish.tcl,10_1_finish)
	$(call run_logged,env TIMING_MODE=func $(OPENROAD) $(FLOW_DIR)/final_timing.tcl,10_2_timing_func)
	$(call run_logged,env TIMING_MODE=shift $(OPENROAD) $(FLOW_DIR)/final_timing.tcl,10_3_timing_shift)
	@head -n 3 $(REPORT_DIR)/final_func.txt $(REPORT_DIR)/final_shift.txt

# The LEF paths in a .lyt count from the DEF's folder, so the copy is written for it.
$(BUILD_DIR)/$(DESIGN).gds: $(BUILD_DIR)/10_final.odb $(KLAYOUT_TECH)
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) --output $(BUILD_DIR)/asap7.lyt \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --reference-dir $(realpath $(BUILD_DIR)) --use-relative-paths
	$(call run_logged,klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(BUILD_DIR)/10_final.def -rd in_files="$(GDS_FILES)" -rd seal_file= -rd layer_map= -rd out_file=$@ -rd tech_file=$(BUILD_DIR)/asap7.lyt -r $(FLOW_HOME)/util/def2stream.py,10_4_gds)
	@grep -E "ERROR|WARNING" $(LOG_DIR)/10_4_gds.log | sort | uniq -c | sort -rn | head -n 20
