ECO_START ?= $(FINAL_DB)
ECO_DIR := $(BUILD_DIR)/eco
ECO_DB ?= $(ECO_DIR)/10_final.odb
MAX_CHANGED_PERCENT ?= 15
KIT_UPDATE_FILES := $(addprefix $(KIT_UPDATE_DIR)/,dont_use.txt layer_rc.tcl rcx_patterns.rules)
ECO_ENV := env BUILD_DIR=$(ECO_DIR) REPORT_DIR=$(ECO_DIR)/reports RCX_RULES=$(KIT_UPDATE_DIR)/rcx_patterns.rules
export ECO_START ECO_DIR

.PHONY: eco views eco-checks eco-share eco-banned eco-what-if eco-layout eco-chains eco-scan-sim eco-four-state eco-signoff

eco: $(ECO_DIR)/views/$(DESIGN).v

# the hand-off views come from the ECO database
views: eco

$(KIT_UPDATE_FILES) &: $(FLOW_DIR)/kit_update.py $(FLOW_DIR)/flow.mk $(FLOW_DIR)/common.tcl
	python3 $(FLOW_DIR)/kit_update.py $(KIT_UPDATE_DIR)

# the closed route extracted with the updated rules
$(ECO_DIR)/0_start.spef: $(ECO_START) $(KIT_UPDATE_FILES) $(FLOW_DIR)/extract.tcl
	@mkdir -p $(ECO_DIR) $(LOG_DIR)
	$(call run_logged,env EXTRACT_DB=$(ECO_START) EXTRACT_RULES=$(KIT_UPDATE_DIR)/rcx_patterns.rules EXTRACT_SPEF=$@ $(OPENROAD) $(FLOW_DIR)/extract.tcl,eco_1_extract)

# swap, repair in both modes and incremental global route
$(ECO_DIR)/8_repair.odb: $(ECO_DIR)/0_start.spef $(SDC_FILES) eco/eco_repair.tcl $(addprefix $(FLOW_DIR)/,common.tcl corners.tcl wire_changes.tcl)
	@mkdir -p $(ECO_DIR)/reports
	$(call run_logged,$(OPENROAD) eco/eco_repair.tcl,eco_2_repair)
	@cat $(ECO_DIR)/reports/eco_repair.txt

# The cleared nets are routed by the flow's route steps, whose first sweep keeps every net
# that still has wires. The database is written with any violations left, for sign-off to judge.
$(ECO_DIR)/9_1_route.odb: $(ECO_DIR)/8_repair.odb eco/eco_route.tcl $(FLOW_DIR)/route_steps.tcl
	$(call run_logged,env ROUTE_IN=$< ROUTE_OUT=$@ ROUTE_DRC_REPORT=$(ECO_DIR)/reports/eco_route_drc.rpt ROUTE_SUMMARY=$(ECO_DIR)/reports/eco_route_summary.txt ROUTE_KEEP_VIOLATIONS=1 $(OPENROAD) eco/eco_route.tcl,eco_3_route)
	@cat $(ECO_DIR)/reports/eco_route_summary.txt

# second repair on the route's own parasitics, and the route of what it changed
$(ECO_DIR)/9_1_route.spef: $(ECO_DIR)/9_1_route.odb $(KIT_UPDATE_FILES) $(FLOW_DIR)/extract.tcl
	$(call run_logged,env EXTRACT_DB=$< EXTRACT_RULES=$(KIT_UPDATE_DIR)/rcx_patterns.rules EXTRACT_SPEF=$@ $(OPENROAD) $(FLOW_DIR)/extract.tcl,eco_4_extract)

$(ECO_DIR)/9_2_repair.odb: $(ECO_DIR)/9_1_route.spef $(SDC_FILES) eco/eco_route_repair.tcl $(addprefix $(FLOW_DIR)/,common.tcl corners.tcl wire_changes.tcl)
	$(call run_logged,$(OPENROAD) eco/eco_route_repair.tcl,eco_5_repair)
	@cat $(ECO_DIR)/reports/eco_route_repair.txt

$(ECO_DIR)/9_route.odb: $(ECO_DIR)/9_2_repair.odb eco/eco_route.tcl $(FLOW_DIR)/route_steps.tcl
	$(call run_logged,env ROUTE_IN=$< ROUTE_OUT=$@ ROUTE_DRC_REPORT=$(ECO_DIR)/reports/eco_route_repair_drc.rpt ROUTE_SUMMARY=$(ECO_DIR)/reports/eco_route_repair_summary.txt ROUTE_KEEP_VIOLATIONS=1 $(OPENROAD) eco/eco_route.tcl,eco_6_route)
	@cat $(ECO_DIR)/reports/eco_route_repair_summary.txt

# the flow's own fill, extraction and final timing, with the updated extraction rules
$(ECO_DIR)/10_final.odb: $(ECO_DIR)/9_route.odb $(addprefix $(FLOW_DIR)/,finish.tcl final_timing.tcl)
	$(call run_logged,$(ECO_ENV) $(OPENROAD) $(FLOW_DIR)/finish.tcl,eco_7_finish)
	$(call run_logged,$(ECO_ENV) TIMING_MODE=func $(OPENROAD) $(FLOW_DIR)/final_timing.tcl,eco_8_timing_func)
	$(call run_logged,$(ECO_ENV) TIMING_MODE=shift $(OPENROAD) $(FLOW_DIR)/final_timing.tcl,eco_9_timing_shift)
	@head -n 3 $(ECO_DIR)/reports/final_func.txt $(ECO_DIR)/reports/final_shift.txt

$(ECO_DIR)/$(DESIGN).gds: $(ECO_DIR)/10_final.odb $(KLAYOUT_TECH)
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) --output $(ECO_DIR)/asap7.lyt \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --reference-dir $(realpath $(ECO_DIR)) --use-relative-paths
	$(call run_logged,klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(ECO_DIR)/10_final.def -rd in_files="$(GDS_FILES)" -rd seal_file= -rd layer_map= -rd out_file=$@ -rd tech_file=$(ECO_DIR)/asap7.lyt -r $(FLOW_HOME)/util/def2stream.py,eco_10_gds)

$(ECO_DIR)/views/$(DESIGN).v: $(ECO_DIR)/10_final.odb $(ECO_DIR)/$(DESIGN).gds $(FLOW_DIR)/views.tcl
	$(call run_logged,$(ECO_ENV) VIEW_CORNER=slow $(OPENROAD) $(FLOW_DIR)/views.tcl,eco_11_views_slow)
	$(call run_logged,$(ECO_ENV) VIEW_CORNER=fast $(OPENROAD) $(FLOW_DIR)/views.tcl,eco_12_views_fast)

# own checks of the ECO database; ECO_DB=$(ECO_DIR)/8_repair.odb counts before detailed routing
eco-share: $(ECO_DB)
	$(OPENROAD_PYTHON) eco/eco_share.py $(ECO_START) $< --max $(MAX_CHANGED_PERCENT) --report $(ECO_DIR)/reports/eco_share.txt

eco-banned: $(ECO_DB) $(KIT_UPDATE_DIR)/dont_use.txt
	$(OPENROAD_PYTHON) eco/eco_banned.py $< $(KIT_UPDATE_DIR)/dont_use.txt --report $(ECO_DIR)/reports/eco_banned.txt

eco-what-if: $(ECO_DIR)/10_final.odb $(KIT_UPDATE_FILES)
	$(call run_logged,$(ECO_ENV) WHAT_IF_DB=$< $(OPENROAD) $(FLOW_DIR)/what_if.tcl,eco_what_if)
	@cat $(ECO_DIR)/reports/what_if.txt

# the closed database's own checks, run again on the ECO database and its netlist
eco-layout: $(ECO_DB)
	$(OPENROAD_PYTHON) scripts/check_layout.py $< $(BUILD_DIR)/2_floorplan.odb --pins flow/$(DESIGN).pins

eco-chains: $(ECO_DB)
	$(OPENROAD_PYTHON) scripts/check_chains.py $<

eco-scan-sim: $(ECO_DB)
	python3 scripts/scan_shift_sim.py $< --work $(ECO_DIR)/scan_sim

eco-four-state: $(ECO_DIR)/views/$(DESIGN).v
	python3 scripts/four_state_sim.py $< $(ECO_DIR)/four_state

eco-checks: eco-share eco-banned eco-what-if eco-layout eco-chains eco-scan-sim eco-four-state

eco-signoff: eco
	signoff run signoff/cullera_pb_eco.toml $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS)) --out build/signoff/cullera_pb_eco
