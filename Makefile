# TOOLS AND KIT
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON ?= python3

# LEVEL
# tamarack_eq is release 1.0 at two lanes, tamarack_eq_l4 the four-lane
# derivative. Each level has its own design description, build folder,
# floorplan settings and sign-off configuration.
LEVEL ?= tamarack_eq
DESIGN_JSON_tamarack_eq := design.json
DESIGN_JSON_tamarack_eq_l4 := design_l4.json
DESIGN_JSON := $(DESIGN_JSON_$(LEVEL))
ifeq ($(DESIGN_JSON),)
$(error unknown LEVEL $(LEVEL))
endif

# DESIGN
design = $(shell $(PYTHON) -c 'import json; v = json.load(open("$(DESIGN_JSON)"))["$(1)"]; print(v if isinstance(v, str) else " ".join(v))')
TOP := $(call design,top)
RTL_FILES := $(call design,files)
RTL_INCLUDES := $(call design,inc)
RTL_HEADERS := $(wildcard $(addsuffix /*.svh,$(RTL_INCLUDES)))
CORE_PERIOD_NS := 8.138
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
SDC_FILES := $(FUNC_SDC) $(SHIFT_SDC) constraints/crossings.tcl

# FLOW
BUILD ?= build/$(TOP)
SIGNOFF_CONFIG := signoff/$(TOP).toml
# A signoff run empties its folder, so each run has its own.
SIGNOFF_OUT := build/signoff/$(TOP)
REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs
FLOW_COMMON := flow/common.tcl flow/settings.tcl flow/levels/$(TOP).tcl
LANE_BLOCK_FILES := $(if $(filter tamarack_eq_l4,$(TOP)),flow/lane_block.tcl flow/lane_area.tcl flow/lane_registers.tcl)

export FLOW_HOME PDK_ROOT TOP RTL_FILES RTL_INCLUDES CORE_PERIOD_NS
export RESULT_DIR := $(BUILD)
export REPORT_DIR := $(REPORTS)
export SDC_FILE := $(FUNC_SDC)
export TMPDIR := /tmp

.PHONY: synth floorplan scan pdn place detail clone cts groute droute repair fill eco final gds timing cells solver-slack \
  check-floorplan check-flow ci-flow image final-image clean-flow utilization FORCE
.DELETE_ON_ERROR:

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
scan: $(BUILD)/3_scan.odb
pdn: $(BUILD)/4_pdn.odb
place: $(BUILD)/5_global_place.odb
detail: $(BUILD)/6_detail_place.odb
clone: $(BUILD)/6_clone.odb
cts: $(BUILD)/7_clock_tree.odb
groute: $(BUILD)/8_global_route.odb
droute: $(BUILD)/9_detail_route.odb
repair: $(BUILD)/10_route_repair.odb
fill: $(BUILD)/11_fill.odb
eco: $(BUILD)/12_eco.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds
timing: $(REPORTS)/6_detail_place_timing.txt
cells: $(REPORTS)/module_cells.txt

# A stage runs again only when the content of one of its inputs changes. Each
# stage has a stamp with the checksums of its inputs, rewritten only when they
# differ from the last run.
define stamp
	@mkdir -p $(@D) $(REPORTS) $(LOGS)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# A failing step shows the end of its log.
run = $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# SYNTHESIS
# The stamps name the RTL files rather than the design description, whose
# bench section doesn't change the netlist.
$(BUILD)/synth.md5: $(RTL_FILES) $(RTL_HEADERS) flow/synth.tcl flow/synth_read.tcl FORCE
	$(stamp)
$(BUILD)/1_synth.v: $(BUILD)/synth.md5
	$(call run,$(YOSYS) -c flow/synth.tcl,$(LOGS)/1_synth.log)

$(BUILD)/cells.md5: $(RTL_FILES) $(RTL_HEADERS) flow/module_cells.tcl FORCE
	$(stamp)
$(REPORTS)/module_cells.txt: $(BUILD)/cells.md5
	$(call run,$(YOSYS) -c flow/module_cells.tcl,$(LOGS)/module_cells.log)

# FLOORPLAN, SCAN AND POWER GRID
$(BUILD)/floorplan.md5: $(BUILD)/1_synth.v flow/floorplan.tcl $(FLOW_COMMON) $(LANE_BLOCK_FILES) FORCE
	$(stamp)
$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.md5
	$(call run,$(OPENROAD) -no_init -exit flow/floorplan.tcl,$(LOGS)/2_floorplan.log)

$(BUILD)/scan.md5: $(BUILD)/2_floorplan.odb flow/scan_replace.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(BUILD)/3_scan.odb: $(BUILD)/scan.md5
	$(call run,$(OPENROAD) -no_init -exit flow/scan_replace.tcl,$(LOGS)/3_scan.log)

$(BUILD)/pdn.md5: $(BUILD)/3_scan.odb flow/pdn.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(BUILD)/4_pdn.odb: $(BUILD)/pdn.md5
	$(call run,$(OPENROAD) -no_init -exit flow/pdn.tcl,$(LOGS)/4_pdn.log)

# PLACEMENT
$(BUILD)/place.md5: $(BUILD)/4_pdn.odb flow/global_place.tcl flow/scan_stitch.tcl $(FLOW_COMMON) $(SDC_FILES) $(LANE_BLOCK_FILES) FORCE
	$(stamp)
$(BUILD)/5_global_place.odb: $(BUILD)/place.md5
	$(call run,$(OPENROAD) -no_init -exit flow/global_place.tcl,$(LOGS)/5_global_place.log)

$(BUILD)/detail.md5: $(BUILD)/5_global_place.odb flow/detail_place.tcl flow/spare_cells.tcl $(FLOW_COMMON) $(SDC_FILES) FORCE
	$(stamp)
$(BUILD)/6_detail_place.odb: $(BUILD)/detail.md5
	$(call run,$(OPENROAD) -no_init -exit flow/detail_place.tcl,$(LOGS)/6_detail_place.log)

# REGISTER CLONING
$(BUILD)/clone.md5: $(BUILD)/6_detail_place.odb flow/clone_registers.tcl $(FLOW_COMMON) $(SDC_FILES) FORCE
	$(stamp)
$(BUILD)/6_clone.odb: $(BUILD)/clone.md5
	$(call run,$(OPENROAD) -no_init -exit flow/clone_registers.tcl,$(LOGS)/6_clone.log)
	@sed -n '/^CLONED/,/^$$/p' $(REPORTS)/6_clone_registers.txt

# CLOCK TREE AND ROUTING
BACKEND_COMMON := $(FLOW_COMMON) flow/stage_report.tcl

$(BUILD)/cts.md5: $(BUILD)/6_clone.odb flow/clock_tree.tcl $(BACKEND_COMMON) $(SDC_FILES) FORCE
	$(stamp)
$(BUILD)/7_clock_tree.odb: $(BUILD)/cts.md5
	$(call run,$(OPENROAD) -no_init -exit flow/clock_tree.tcl,$(LOGS)/7_clock_tree.log)

$(BUILD)/groute.md5: $(BUILD)/7_clock_tree.odb flow/global_route.tcl flow/macro_obstructions.tcl $(BACKEND_COMMON) $(SDC_FILES) FORCE
	$(stamp)
$(BUILD)/8_global_route.odb: $(BUILD)/groute.md5
	$(call run,$(OPENROAD) -no_init -exit flow/global_route.tcl,$(LOGS)/8_global_route.log)

$(BUILD)/droute.md5: $(BUILD)/8_global_route.odb flow/detail_route.tcl $(BACKEND_COMMON) $(SDC_FILES) FORCE
	$(stamp)
$(BUILD)/9_detail_route.odb: $(BUILD)/droute.md5
	$(call run,$(OPENROAD) -no_init -exit flow/detail_route.tcl,$(LOGS)/9_detail_route.log)

# Route repair runs twice. The second round takes the few nets that the
# first round's hold buffers and reroutes brought back near a limit.
$(BUILD)/repair.md5: $(BUILD)/9_detail_route.odb flow/route_repair.tcl flow/reroute.tcl $(BACKEND_COMMON) $(SDC_FILES) FORCE
	$(stamp)
$(BUILD)/10_route_repair_1.odb: $(BUILD)/repair.md5
	REPAIR_INPUT=9_detail_route REPAIR_OUTPUT=10_route_repair_1 \
	  $(call run,$(OPENROAD) -no_init -exit flow/route_repair.tcl,$(LOGS)/10_route_repair_1.log)

$(BUILD)/repair_2.md5: $(BUILD)/10_route_repair_1.odb flow/route_repair.tcl flow/reroute.tcl $(BACKEND_COMMON) $(SDC_FILES) FORCE
	$(stamp)
$(BUILD)/10_route_repair.odb: $(BUILD)/repair_2.md5
	REPAIR_INPUT=10_route_repair_1 REPAIR_OUTPUT=10_route_repair \
	  $(call run,$(OPENROAD) -no_init -exit flow/route_repair.tcl,$(LOGS)/10_route_repair.log)

$(BUILD)/fill.md5: $(BUILD)/10_route_repair.odb flow/fill.tcl flow/macro_obstructions.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(BUILD)/11_fill.odb: $(BUILD)/fill.md5
	$(call run,$(OPENROAD) -no_init -exit flow/fill.tcl,$(LOGS)/11_fill.log)

# SIGN-OFF ECO
# Timing is repaired against the sign-off's RC corners on the filled layout,
# which the final views then take.
$(BUILD)/eco.md5: $(BUILD)/11_fill.odb flow/eco.tcl flow/reroute.tcl flow/macro_obstructions.tcl flow/scale_spef.py \
  $(BUILD)/register_aliases.txt $(BACKEND_COMMON) $(SDC_FILES) FORCE
	$(stamp)
$(BUILD)/12_eco.odb: $(BUILD)/eco.md5
	ALIAS_FILE=$(BUILD)/register_aliases.txt $(call run,$(OPENROAD) -no_init -exit flow/eco.tcl,$(LOGS)/12_eco.log)

# FINAL VIEWS
# The database, DEF, netlist and SPEF come from one session. The GDS merges
# the kit's cell and SRAM layouts into the DEF.
$(BUILD)/final.md5: $(BUILD)/12_eco.odb flow/final.tcl $(BACKEND_COMMON) $(SDC_FILES) FORCE
	$(stamp)
$(BUILD)/final.odb: $(BUILD)/final.md5
	$(call run,$(OPENROAD) -no_init -exit flow/final.tcl,$(LOGS)/final.log)

GDS_FILES := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(foreach master,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(master).gds)
LEF_FILES := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(foreach master,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(master).lef)

$(BUILD)/gds.md5: $(BUILD)/final.odb flow/stream_gds.py FORCE
	$(stamp)
$(BUILD)/final.gds: $(BUILD)/gds.md5
	$(call run,klayout -b -zz -r flow/stream_gds.py -rd def_file=$(BUILD)/final.def -rd top_cell=$(TOP) \
	  -rd output_file=$@ -rd lef_files="$(LEF_FILES)" -rd gds_files="$(GDS_FILES)" \
	  -rd map_file=$(abspath $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map),$(LOGS)/final_gds.log)

# HAND-OFF VIEWS
# The views come after the sign-off run, whose parasitics they carry: the
# slow model is written with its maximum-RC SPEF, the fast model with its
# minimum-RC SPEF, each in a session with only its own corner loaded, since
# with both corners in the session the fast model gets the slow corner's
# clock-to-output. The LEF and the SDC come with the slow model.
HANDOFF := $(BUILD)/handoff
SIGNOFF_PARASITICS := $(SIGNOFF_OUT)/full/parasitics
MAX_RC_SPEF := $(SIGNOFF_PARASITICS)/slow_1p08V_125C.spef
MIN_RC_SPEF := $(SIGNOFF_PARASITICS)/fast_1p32V_m40C.spef
VIEW_INPUTS := $(BUILD)/final.odb $(BUILD)/final.gds flow/views.tcl flow/settings.tcl $(SDC_FILES)
export VIEW_DIR := $(HANDOFF)
.PHONY: handoff

handoff: $(HANDOFF)/$(TOP)_slow.lib $(HANDOFF)/$(TOP)_fast.lib $(HANDOFF)/$(TOP)_shift.sdc
	cp $(BUILD)/final.gds $(HANDOFF)/$(TOP).gds
	cp $(BUILD)/final.v $(HANDOFF)/$(TOP).v
	cp $(MAX_RC_SPEF) $(HANDOFF)/$(TOP)_max_rc.spef
	cp $(MIN_RC_SPEF) $(HANDOFF)/$(TOP)_min_rc.spef
	@ls -1 $(HANDOFF)

$(MAX_RC_SPEF) $(MIN_RC_SPEF):
	@echo "$@ is missing: the hand-off views need the full sign-off run's parasitics"; exit 1

$(HANDOFF)/$(TOP)_slow.lib: $(VIEW_INPUTS) $(MAX_RC_SPEF)
	VIEW_CORNER=slow VIEWS="lib lef sdc" SDC_FILE=$(FUNC_SDC) VIEW_SPEF=$(MAX_RC_SPEF) \
	  $(call run,$(OPENROAD) -no_init -exit flow/views.tcl,$(LOGS)/views_slow.log)
$(HANDOFF)/$(TOP)_fast.lib: $(VIEW_INPUTS) $(MIN_RC_SPEF)
	VIEW_CORNER=fast VIEWS=lib SDC_FILE=$(FUNC_SDC) VIEW_SPEF=$(MIN_RC_SPEF) \
	  $(call run,$(OPENROAD) -no_init -exit flow/views.tcl,$(LOGS)/views_fast.log)
$(HANDOFF)/$(TOP)_shift.sdc: $(VIEW_INPUTS) $(MAX_RC_SPEF)
	VIEW_CORNER=slow VIEWS=sdc SDC_FILE=$(SHIFT_SDC) VIEW_SPEF=$(MAX_RC_SPEF) \
	  $(call run,$(OPENROAD) -no_init -exit flow/views.tcl,$(LOGS)/views_shift.log)

# REPORTS
$(REPORTS)/%_timing.txt: $(BUILD)/%.odb flow/report_timing.tcl $(FLOW_COMMON) $(SDC_FILES)
	STAGE=$* $(call run,$(OPENROAD) -no_init -exit flow/report_timing.tcl,$(LOGS)/$*_timing.log)
	@head -5 $@

# Every flip-flop's RTL names, from the front end of synthesis, by which the
# solver table finds each stage's registers.
$(BUILD)/register_aliases.txt: $(RTL_FILES) $(RTL_HEADERS) flow/register_aliases.tcl flow/synth_read.tcl flow/register_aliases.py flow/register_names.py
	@mkdir -p $(LOGS)
	ALIAS_JSON=$(BUILD)/register_aliases.json ALIAS_FILE=$@ \
	  $(call run,$(YOSYS) -c flow/register_aliases.tcl,$(LOGS)/register_aliases.log)

SOLVER_STAGE ?= final
SOLVER_SPEF ?=
solver-slack: $(BUILD)/$(SOLVER_STAGE).odb $(BUILD)/register_aliases.txt
	ALIAS_FILE=$(BUILD)/register_aliases.txt STAGE=$(SOLVER_STAGE) SPEF_FILE=$(SOLVER_SPEF) $(OPENROAD) -no_init -exit flow/solver_slack.tcl > $(LOGS)/$(SOLVER_STAGE)_solver_slack.log 2>&1; \
	  status=$$?; cat $(REPORTS)/$(SOLVER_STAGE)_solver_slack.txt; tail -3 $(LOGS)/$(SOLVER_STAGE)_solver_slack.log; exit $$status

# Utilization at the start is the floorplan check's, at the end the final
# stage report's.
utilization: $(BUILD)/final.odb
	$(PYTHON) tests/utilization/utilization.py --floorplan-log $(LOGS)/check_floorplan.log \
	  --final-report $(REPORTS)/final_report.txt

image: $(BUILD)/6_detail_place.odb
	STAGE=6_detail_place QT_QPA_PLATFORM=offscreen $(call run,$(OPENROAD) -no_init -exit flow/save_image.tcl,$(LOGS)/image.log)

final-image: $(BUILD)/final.odb
	STAGE=final QT_QPA_PLATFORM=offscreen $(call run,$(OPENROAD) -no_init -exit flow/save_image.tcl,$(LOGS)/final_image.log)

# CHECKS
# The floorplan check holds the placed design and the flow's settings to the
# floorplan and scan targets. The flow check fails on an unconstrained
# endpoint, a constraint that matches nothing, an illegal macro or an
# unconnected supply pin.
FLOORPLAN_STAGE ?= 5_global_place
check-floorplan: $(BUILD)/$(FLOORPLAN_STAGE).odb
	STAGE=$(FLOORPLAN_STAGE) $(OPENROAD) -no_init -exit flow/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1; \
	  grep -E '^(FAIL| +|PASS|NOTE|Error)' $(LOGS)/check_floorplan.log || true
	@grep -q '^FLOORPLAN PASS' $(LOGS)/check_floorplan.log

check-flow: $(BUILD)/5_global_place.odb
	STAGE=5_global_place MODE=func SDC_FILE=$(FUNC_SDC) $(OPENROAD) -no_init -exit flow/check_flow.tcl \
	  > $(LOGS)/check_flow_func.log 2>&1; grep -E '^( *FAIL| +|PASS|Error)' $(LOGS)/check_flow_func.log || true
	STAGE=5_global_place MODE=shift SDC_FILE=$(SHIFT_SDC) $(OPENROAD) -no_init -exit flow/check_flow.tcl \
	  > $(LOGS)/check_flow_shift.log 2>&1; grep -E '^( *FAIL| +|PASS|Error)' $(LOGS)/check_flow_shift.log || true
	@grep -q '^FLOW PASS' $(LOGS)/check_flow_func.log && grep -q '^FLOW PASS' $(LOGS)/check_flow_shift.log

ci-flow: cells check-flow check-floorplan

clean-flow:
	rm -rf $(BUILD)

FORCE:

# TESTS AND SIGN-OFF
# CI runs the model tests once and each level's bench, flow through global
# placement and early sign-off, the two levels side by side. Within a level
# the bench runs beside the flow, and the checks of the placed design beside
# each other.
LEVELS := tamarack_eq tamarack_eq_l4
.PHONY: model-test bench early ci ci-level $(addprefix ci-,$(LEVELS))

model-test:
	$(PYTHON) -m pytest -q tests/model

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/bench

early: $(BUILD)/5_global_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/5_global_place.odb --out $(SIGNOFF_OUT)/early

ci-level: bench ci-flow early

$(addprefix ci-,$(LEVELS)):
	$(MAKE) --no-print-directory -j3 ci-level LEVEL=$(@:ci-%=%)

ci: model-test
	$(MAKE) --no-print-directory -j2 $(addprefix ci-,$(LEVELS))

# POST-LAYOUT CHECKS
# The scan check flushes every chain of a netlist in shift mode and holds it
# to the flow's chain report. The reset check runs the RTL, or RESET_NETLIST
# when one is given, from an unknown state through both resets.
NETLIST ?= $(BUILD)/final.v
SCAN_CHAINS ?= $(REPORTS)/scan_chains.txt
RESET_NETLIST ?=

.PHONY: scan-check reset-check view-check signoff

# The view check holds the hand-off views to the layout and the full sign-off
# run.
view-check:
	$(PYTHON) tests/views/check_views.py --design $(DESIGN_JSON) --views $(HANDOFF) --signoff $(SIGNOFF_OUT)/full --out $(REPORTS)/view_check

scan-check:
	$(PYTHON) tests/scan/scan_check.py --netlist $(NETLIST) --chains $(SCAN_CHAINS) --top $(TOP) \
	  --work $(BUILD)/scan_check

reset-check:
	$(PYTHON) tests/reset_x/reset_x_check.py --design $(DESIGN_JSON) --top $(TOP) --work $(BUILD)/reset_check \
	  $(if $(RESET_NETLIST),--netlist $(RESET_NETLIST))

# ECO TIMING BY MODE
# Setup and hold of the ECO's database at its own parasitics, per mode and
# corner, with the port reference registers, to set beside the sign-off's.
.PHONY: eco-modes
eco-modes: $(BUILD)/12_eco.odb
	@rm -f $(REPORTS)/12_eco_modes.txt
	MODE=func SDC_FILE=$(FUNC_SDC) $(call run,$(OPENROAD) -no_init -exit flow/mode_report.tcl,$(LOGS)/12_eco_mode_func.log)
	MODE=shift SDC_FILE=$(SHIFT_SDC) $(call run,$(OPENROAD) -no_init -exit flow/mode_report.tcl,$(LOGS)/12_eco_mode_shift.log)
	@grep -h -E '^(func|shift) ' $(LOGS)/12_eco_mode_func.log $(LOGS)/12_eco_mode_shift.log | tee $(REPORTS)/12_eco_modes.txt
	@test $$(grep -c 'WNS' $(REPORTS)/12_eco_modes.txt) -eq 4

# CLOCK TREE REPORT
# Insertion delay, skew, tree cells and clock network power of each clock in
# both modes, at every corner that the full sign-off run extracted, with the
# activity of its workload run.
SIGNOFF_ACTIVITY := $(SIGNOFF_OUT)/full/activity/activity.tcl
.PHONY: clock-report

clock-report: $(BUILD)/final.odb
	$(PYTHON) tests/clock/clock_report.py --database $(BUILD)/final.odb --parasitics $(SIGNOFF_PARASITICS) \
	  --sdc $(FUNC_SDC) $(SHIFT_SDC) --activity $(SIGNOFF_ACTIVITY) --openroad $(OPENROAD) \
	  --out $(REPORTS)/clock_report.txt --work $(BUILD)/clock_report

# FULL SIGN-OFF
# Everything from a clean checkout to GDS, the command's full run, the
# hand-off views on its parasitics, then the project's own scripts on the
# final layout. Every step runs, and the target fails if any of them failed
# or the verdict is other than SIGNOFF PASS. SIGNOFF_FLAGS=--record makes the
# run rewrite the level's rows of runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff: gds
	@mkdir -p $(SIGNOFF_OUT); status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full 2>&1 | tee $(SIGNOFF_OUT)/full.log; \
	grep -q '^SIGNOFF PASS' $(SIGNOFF_OUT)/full.log || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(MAKE) --no-print-directory view-check || status=1; \
	$(MAKE) --no-print-directory scan-check NETLIST=$(BUILD)/final.v SCAN_CHAINS=$(BUILD)/6_clone_scan_chains.txt || status=1; \
	$(MAKE) --no-print-directory reset-check RESET_NETLIST=$(BUILD)/final.v || status=1; \
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_STAGE=final || status=1; \
	$(MAKE) --no-print-directory solver-slack SOLVER_STAGE=final SOLVER_SPEF=$(MAX_RC_SPEF) || status=1; \
	$(MAKE) --no-print-directory utilization || status=1; \
	$(MAKE) --no-print-directory clock-report || status=1; \
	$(MAKE) --no-print-directory eco-modes || status=1; \
	exit $$status
