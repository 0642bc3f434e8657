# Build of kvg from RTL through placement, with equivalence and sign-off checks
#
# A stage runs again when the content of one of its inputs changes, not its date. Each stage keeps
# a record of its inputs' SHA-256 sums (build/kvg/STAGE.inputs) that is rewritten only when the sums
# differ, and its results depend on that record alone.

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.SUFFIXES:

.DEFAULT_GOAL := all

include tools/tools.mk
include tools/sim_checks.mk

BUILD_DIR := build/kvg
LOG_DIR := $(BUILD_DIR)/logs
DESIGN_JSON := design.json
SIGNOFF_CONFIG := signoff/kvg.toml

RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)
CONSTRAINTS := $(filter-out constraints/kvg_1300_% constraints/kvg_compact_%,$(sort $(wildcard constraints/*.sdc)))
SYNTH_SDC := constraints/kvg_func.sdc
FLOW_COMMON := flow/lib.tcl flow/settings.tcl flow/scan.tcl $(PNR_HOOKS) $(KVG_GRADE_SETTINGS) $(GRADE_FLOW_INPUTS)

.PHONY: all synth floorplan pdn place cts route eco gds signoff equiv early check-floorplan check-routed check-floorplan-fails function model test picture picture-routed power-sources print-test-steps clean FORCE

all: gds

# Input records
# $(call inputs,STAGE,FILES,WORDS) writes the sums of FILES and the WORDS (tool version, command).
define inputs
@mkdir -p $(BUILD_DIR) $(LOG_DIR)
@sha256sum $(2) > $(BUILD_DIR)/$(1).inputs.new
@echo '$(3)' >> $(BUILD_DIR)/$(1).inputs.new
@if cmp -s $(BUILD_DIR)/$(1).inputs.new $(BUILD_DIR)/$(1).inputs; then \
    rm $(BUILD_DIR)/$(1).inputs.new; \
else \
    mv $(BUILD_DIR)/$(1).inputs.new $(BUILD_DIR)/$(1).inputs; \
fi
endef

# Synthesis
synth: $(BUILD_DIR)/synth.v

$(BUILD_DIR)/synth.inputs: FORCE
	@test -n "$(RTL_FILES)" || { echo "$(DESIGN_JSON) lists no RTL files"; exit 1; }
	$(call inputs,synth,$(DESIGN_JSON) $(RTL_FILES) $(CONSTRAINTS) $(SYNTH_SCRIPTS) tools/tools.mk,$(SYNTH_VERSION) $(SYNTH_RUN))

$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.inputs
	printf '%s\n' $(RTL_FILES) > $(BUILD_DIR)/rtl.f
	$(SYNTH_RUN) $(BUILD_DIR) $(BUILD_DIR)/rtl.f $(SYNTH_SDC) 2>&1 | tee $(LOG_DIR)/synth.log
	test -s $@

# Layout stages
# $(call layout,STAGE) runs flow/STAGE.tcl from the repository root.
define layout
rm -f $(BUILD_DIR)/$(1).odb $(BUILD_DIR)/$(1).def
BUILD_DIR=$(BUILD_DIR) $(PNR_RUN) flow/$(1).tcl 2>&1 | tee $(LOG_DIR)/$(1).log
test -s $(BUILD_DIR)/$(1).odb && test -s $(BUILD_DIR)/$(1).def
endef

floorplan: $(BUILD_DIR)/floorplan.odb
pdn: $(BUILD_DIR)/pdn.odb
place: $(BUILD_DIR)/place.odb

$(BUILD_DIR)/floorplan.inputs: $(BUILD_DIR)/synth.v FORCE
	$(call inputs,floorplan,$< $(CONSTRAINTS) $(FLOW_COMMON) flow/floorplan.tcl tools/tools.mk,$(PNR_VERSION) $(PNR_RUN))

$(BUILD_DIR)/pdn.inputs: $(BUILD_DIR)/floorplan.odb FORCE
	$(call inputs,pdn,$< $(CONSTRAINTS) $(FLOW_COMMON) flow/pdn.tcl tools/tools.mk,$(PNR_VERSION) $(PNR_RUN))

$(BUILD_DIR)/place.inputs: $(BUILD_DIR)/pdn.odb FORCE
	$(call inputs,place,$< $(CONSTRAINTS) $(FLOW_COMMON) flow/place.tcl tools/tools.mk,$(PNR_VERSION) $(PNR_RUN))

$(BUILD_DIR)/%.odb: $(BUILD_DIR)/%.inputs
	$(call layout,$*)

# Clock tree, routing and GDS
cts: $(BUILD_DIR)/cts.odb
route: $(BUILD_DIR)/route.odb
gds: $(BUILD_DIR)/final.gds

$(BUILD_DIR)/cts.inputs: $(BUILD_DIR)/place.odb FORCE
	$(call inputs,cts,$< $(CONSTRAINTS) $(FLOW_COMMON) flow/cts.tcl flow/clock_report.tcl tools/tools.mk,$(PNR_VERSION) $(PNR_RUN))

$(BUILD_DIR)/route.inputs: $(BUILD_DIR)/cts.odb FORCE
	$(call inputs,route,$< $(CONSTRAINTS) $(FLOW_COMMON) flow/route.tcl flow/clock_report.tcl tools/tools.mk,$(PNR_VERSION) $(PNR_RUN))

# The ECO stage repairs on extracted wires and writes the final database.
eco: $(BUILD_DIR)/final.odb

$(BUILD_DIR)/eco.inputs: $(BUILD_DIR)/route.odb FORCE
	$(call inputs,eco,$< $(CONSTRAINTS) $(FLOW_COMMON) flow/eco.tcl flow/clock_report.tcl tools/tools.mk,$(PNR_VERSION) $(PNR_RUN))

$(BUILD_DIR)/final.odb: $(BUILD_DIR)/eco.inputs
	rm -f $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.def $(BUILD_DIR)/final.v
	BUILD_DIR=$(BUILD_DIR) $(PNR_RUN) flow/eco.tcl 2>&1 | tee $(LOG_DIR)/eco.log
	test -s $@ && test -s $(BUILD_DIR)/final.def && test -s $(BUILD_DIR)/final.v

$(BUILD_DIR)/final.def $(BUILD_DIR)/final.v: $(BUILD_DIR)/final.odb
	test -s $@

# The GDS merge runs in KLayout, an open tool.
$(BUILD_DIR)/gds.inputs: $(BUILD_DIR)/final.def FORCE
	$(call inputs,gds,$(BUILD_DIR)/final.def flow/gds.py,$(shell klayout -v))

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/gds.inputs
	rm -f $@
	BUILD_DIR=$(BUILD_DIR) klayout -zz -r flow/gds.py 2>&1 | tee $(LOG_DIR)/gds.log
	test -s $@

# Hand-off views
# Each corner's session extracts the routed block into that corner's SPEF, and
# the slow session also writes the abstract and the copies of the routed netlist
# and GDS. Each mode's constraints come from a session of their own on the slow
# SPEF, and each Liberty view kvg_MODE_CORNER.lib from a session of its own on
# its corner's SPEF. Shift is timed at the sign-off corners only.
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_SHIFT_CORNERS := slow fast
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),kvg_func_$(corner)) $(foreach corner,$(HANDOFF_SHIFT_CORNERS),kvg_shift_$(corner))
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,kvg.lef kvg.v kvg.gds $(foreach mode,$(HANDOFF_MODES),kvg_$(mode).sdc) $(foreach corner,$(HANDOFF_CORNERS),kvg_$(corner).spef) $(addsuffix .lib,$(HANDOFF_LIBS)))

HANDOFF_BLOCK := $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.v $(BUILD_DIR)/final.gds

.PHONY: handoff handoff-check-fails handoff-compare

handoff: $(HANDOFF_DIR)/views.checked

$(BUILD_DIR)/handoff_%.inputs: $(BUILD_DIR)/final.gds FORCE
	$(call inputs,handoff_$*,$(HANDOFF_BLOCK) $(CONSTRAINTS) $(FLOW_COMMON) flow/handoff.tcl tools/tools.mk,$(PNR_VERSION) $(PNR_RUN))

$(HANDOFF_DIR)/kvg_%.spef: $(BUILD_DIR)/handoff_%.inputs
	rm -f $@
	BUILD_DIR=$(BUILD_DIR) OUT_DIR=$(HANDOFF_DIR) CORNER=$* $(PNR_RUN) flow/handoff.tcl 2>&1 | tee $(LOG_DIR)/handoff_$*.log
	test -s $@

$(HANDOFF_DIR)/kvg.lef $(HANDOFF_DIR)/kvg.v $(HANDOFF_DIR)/kvg.gds: $(HANDOFF_DIR)/kvg_slow.spef
	test -s $@

# $(call handoff_lib,MODE,CORNER) writes kvg_MODE_CORNER.lib.
define handoff_lib
rm -f $(HANDOFF_DIR)/kvg_$(1)_$(2).lib
BUILD_DIR=$(BUILD_DIR) OUT_DIR=$(HANDOFF_DIR) MODE=$(1) CORNER=$(2) $(PNR_RUN) flow/handoff.tcl 2>&1 | tee $(LOG_DIR)/handoff_$(1)_$(2).log
test -s $(HANDOFF_DIR)/kvg_$(1)_$(2).lib
endef

$(HANDOFF_DIR)/kvg_func_%.lib: $(HANDOFF_DIR)/kvg_%.spef
	$(call handoff_lib,func,$*)

$(HANDOFF_DIR)/kvg_shift_%.lib: $(HANDOFF_DIR)/kvg_%.spef
	$(call handoff_lib,shift,$*)

# A mode's constraints are timed with the slow SPEF.
$(HANDOFF_DIR)/kvg_%.sdc: $(HANDOFF_DIR)/kvg_slow.spef
	rm -f $@
	BUILD_DIR=$(BUILD_DIR) OUT_DIR=$(HANDOFF_DIR) MODE=$* $(PNR_RUN) flow/handoff.tcl 2>&1 | tee $(LOG_DIR)/handoff_$*.log
	test -s $@

# Every view must exist and be non-empty, the LEF must have both supply pins on
# M9 under the bumps, each SDC must hold SDC commands alone, the LEF and each
# Liberty view must parse in a fresh session and list the same pins, and each
# Liberty view must state its derates.
$(HANDOFF_DIR)/views.checked: $(HANDOFF_VIEWS) flow/handoff.tcl
	rm -f $@
	BUILD_DIR=$(BUILD_DIR) OUT_DIR=$(HANDOFF_DIR) HANDOFF_CHECK=1 $(PNR_RUN) flow/handoff.tcl 2>&1 | tee $(LOG_DIR)/handoff_check.log
	touch $@

# The read-back check must reject a LEF cut in half, a LEF without its VDD pin,
# an SDC that sources a file, a Liberty view cut in half and one without its
# derates. $(call handoff_bad,CASE,VIEW) links every view but VIEW into
# $(HANDOFF_BAD_DIR)/CASE, where the recipe then writes the bad VIEW.
HANDOFF_BAD_DIR := $(BUILD_DIR)/handoff_bad

define handoff_bad
rm -rf $(HANDOFF_BAD_DIR)/$(1)
mkdir -p $(HANDOFF_BAD_DIR)/$(1)
for view in $(filter-out $(2),$(notdir $(HANDOFF_VIEWS))); do ln -s $(abspath $(HANDOFF_DIR))/$$view $(HANDOFF_BAD_DIR)/$(1)/$$view; done
endef

define handoff_rejects
! BUILD_DIR=$(BUILD_DIR) OUT_DIR=$(HANDOFF_BAD_DIR)/$(1) HANDOFF_CHECK=1 $(PNR_RUN) flow/handoff.tcl > $(LOG_DIR)/handoff_check_$(1).log 2>&1
grep -q '$(2)' $(LOG_DIR)/handoff_check_$(1).log
endef

handoff-check-fails: $(HANDOFF_VIEWS)
	$(call handoff_bad,cut_lef,kvg.lef)
	head -c $$(( $$(stat -c %s $(HANDOFF_DIR)/kvg.lef) / 2 )) $(HANDOFF_DIR)/kvg.lef > $(HANDOFF_BAD_DIR)/cut_lef/kvg.lef
	$(call handoff_rejects,cut_lef,kvg.lef does not parse)
	@echo "hand-off check rejects the cut kvg.lef"
	$(call handoff_bad,no_vdd,kvg.lef)
	sed '/^  PIN VDD$$/,/^  END VDD$$/d' $(HANDOFF_DIR)/kvg.lef > $(HANDOFF_BAD_DIR)/no_vdd/kvg.lef
	! grep -q '^  PIN VDD$$' $(HANDOFF_BAD_DIR)/no_vdd/kvg.lef
	$(call handoff_rejects,no_vdd,kvg.lef has no VDD pin)
	@echo "hand-off check rejects kvg.lef without its VDD pin"
	$(call handoff_bad,sdc_source,kvg_func.sdc)
	sed '/^current_design /a source /opt/signoff/sdc.tcl' $(HANDOFF_DIR)/kvg_func.sdc > $(HANDOFF_BAD_DIR)/sdc_source/kvg_func.sdc
	$(call handoff_rejects,sdc_source,kvg_func.sdc does not stand alone: invalid command name "source")
	@echo "hand-off check rejects kvg_func.sdc that sources a file"
	$(call handoff_bad,cut_lib,kvg_shift_fast.lib)
	head -c $$(( $$(stat -c %s $(HANDOFF_DIR)/kvg_shift_fast.lib) / 2 )) $(HANDOFF_DIR)/kvg_shift_fast.lib > $(HANDOFF_BAD_DIR)/cut_lib/kvg_shift_fast.lib
	$(call handoff_rejects,cut_lib,kvg_shift_fast.lib does not parse)
	@echo "hand-off check rejects the cut kvg_shift_fast.lib"
	$(call handoff_bad,no_derate,kvg_func_slow.lib)
	sed '/^  comment : "Delay arcs derated /d' $(HANDOFF_DIR)/kvg_func_slow.lib > $(HANDOFF_BAD_DIR)/no_derate/kvg_func_slow.lib
	! grep -q 'Delay arcs derated' $(HANDOFF_BAD_DIR)/no_derate/kvg_func_slow.lib
	$(call handoff_rejects,no_derate,kvg_func_slow.lib carries no derate)
	@echo "hand-off check rejects kvg_func_slow.lib without its derates"

# Liberty views against the block
# For each view the block session times the routed block with the corner's SPEF,
# and the model session then times the view alone and compares every port. Both
# take the mode's constraints with zero port delays, and the model session fails
# where view and block differ by more than its tolerance.
HANDOFF_COMPARE_DIR := $(HANDOFF_DIR)/compare
HANDOFF_COMPARE := $(addprefix $(HANDOFF_COMPARE_DIR)/,$(addsuffix .rpt,$(HANDOFF_LIBS)))

handoff-compare: $(HANDOFF_COMPARE)
	@grep -h '^largest .* overall\|^exception\|checks compared' $(HANDOFF_COMPARE)

$(HANDOFF_COMPARE_DIR)/kvg_%.rpt: $(HANDOFF_DIR)/views.checked $(FLOW_COMMON) flow/handoff_compare.tcl
	rm -f $@ $(HANDOFF_COMPARE_DIR)/block_$*.txt
	BUILD_DIR=$(BUILD_DIR) OUT_DIR=$(HANDOFF_DIR) MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) SIDE=block $(PNR_RUN) flow/handoff_compare.tcl 2>&1 | tee $(LOG_DIR)/handoff_compare_block_$*.log
	BUILD_DIR=$(BUILD_DIR) OUT_DIR=$(HANDOFF_DIR) MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) SIDE=model $(PNR_RUN) flow/handoff_compare.tcl 2>&1 | tee $(LOG_DIR)/handoff_compare_model_$*.log
	test -s $@

# Equivalence
# The synthesized and the placed netlist are each proved against the RTL, with scan_en held at 0.
EQUIV_DIR := $(BUILD_DIR)/equivalence

equiv: $(EQUIV_DIR)/synth.pass $(EQUIV_DIR)/place.pass

$(EQUIV_DIR)/reference.inputs: FORCE
	@test -n "$(RTL_FILES)" || { echo "$(DESIGN_JSON) lists no RTL files"; exit 1; }
	@mkdir -p $(EQUIV_DIR)
	$(call inputs,equivalence/reference,$(DESIGN_JSON) $(RTL_FILES) $(EQUIV_SCRIPTS) tools/tools.mk,$(SYNTH_VERSION) $(REF_RUN))

$(EQUIV_DIR)/reference.v: $(EQUIV_DIR)/reference.inputs
	$(REF_RUN) $@ $(RTL_FILES) 2>&1 | tee $(LOG_DIR)/reference.log

$(BUILD_DIR)/place.v: $(BUILD_DIR)/place.odb
	test -s $@

$(EQUIV_DIR)/%.inputs: $(BUILD_DIR)/%.v $(EQUIV_DIR)/reference.v FORCE
	$(call inputs,equivalence/$*,$(BUILD_DIR)/$*.v $(EQUIV_DIR)/reference.v $(EQUIV_SCRIPTS) tools/tools.mk,$(EQUIV_VERSION) $(EQUIV_RUN))

$(EQUIV_DIR)/%.pass: $(EQUIV_DIR)/%.inputs
	rm -f $@
	$(EQUIV_JOB) $(EQUIV_DIR)/$* $(EQUIV_DIR)/reference.v $(BUILD_DIR)/$*.v $(BUILD_DIR)/synth/stages
	cd $$(realpath $(EQUIV_DIR)/$*) && $(EQUIV_RUN) 2>&1 | tee $(CURDIR)/$(LOG_DIR)/equivalence_$*.log
	cp $(EQUIV_DIR)/$*.inputs $@

# Checks
# The early sign-off check judges the constraints and taps on the placed design.
SIGNOFF_OUT := $(BUILD_DIR)/signoff

early: $(BUILD_DIR)/place.odb
	signoff run $(SIGNOFF_CONFIG) -D build_dir=$(BUILD_DIR) --early $(BUILD_DIR)/place.def --out $(SIGNOFF_OUT)/early -j 8

check-floorplan: $(BUILD_DIR)/place.odb
	python3 flow/check_floorplan.py $(BUILD_DIR)/place.def

# Hold buffers of the final layout by the end they serve and by that end's slack before repair
.PHONY: hold-report

# Worst setup at SS and hold at FF from scan_en in the shift mode, on a sign-off run's layout and
# extraction. SCAN_ENABLE_LEVELS pairs each level's sign-off output with its shift constraints.
STA_RUN = openroad -no_init -no_splash -exit
SCAN_ENABLE_LEVELS := build/kvg/signoff/kvg:constraints/kvg_shift.sdc build/kvg_eco/signoff/kvg:constraints/kvg_shift.sdc \
    build/kvg_spare/signoff/kvg:constraints/kvg_shift.sdc build/kvg_fix/signoff/kvg:constraints/kvg_shift.sdc \
    build/kvg_1300/signoff/kvg:constraints/kvg_1300_shift.sdc build/kvg_compact/signoff/kvg:constraints/kvg_compact_shift.sdc \
    build/kvg_compact_eco/signoff/kvg:constraints/kvg_compact_shift.sdc

.PHONY: scan-enable-paths
scan-enable-paths:
	@for level in $(SCAN_ENABLE_LEVELS); do \
	    run=$${level%%:*}; sdc=$${level#*:}; \
	    test -s $$run/layout/final.odb || { echo "no sign-off layout in $$run"; exit 1; }; \
	    for corner in slow fast; do \
	        SIGNOFF_RUN=$$run CORNER=$$corner SHIFT_SDC=$$sdc $(STA_RUN) flow/scan_enable_paths.tcl > $$run/scan_enable_$$corner.log 2>&1 || \
	            { echo "$$run: the report failed at $$corner"; exit 1; }; \
	        grep '^scan_en ' $$run/scan_enable_$$corner.log | sed "s#^#$$run #" || { echo "$$run: no report at $$corner"; exit 1; }; \
	    done; \
	done

hold-report: $(BUILD_DIR)/final.odb
	BUILD_DIR=$(BUILD_DIR) $(PNR_RUN) flow/hold_report.tcl 2>&1 | tee $(LOG_DIR)/hold_report.log
	cat $(BUILD_DIR)/reports/hold_buffers.rpt

# The flow's hold slack against sign-off's at sign-off's worst fast-corner ends, which bounds the
# flow's hold margin
.PHONY: hold-compare

hold-compare: $(BUILD_DIR)/final.odb $(SIGNOFF_OUT)/kvg/report.json
	SIGNOFF_DIR=$(SIGNOFF_OUT)/kvg BUILD_DIR=$(BUILD_DIR) $(PNR_RUN) flow/hold_compare.tcl 2>&1 | tee $(LOG_DIR)/hold_compare.log
	cat $(BUILD_DIR)/reports/hold_compare.rpt

check-routed: $(BUILD_DIR)/final.def
	python3 flow/check_floorplan.py --routed $(BUILD_DIR)/final.def

# The floorplan check must reject a layout that breaks its targets.
check-floorplan-fails:
	@mkdir -p $(LOG_DIR)
	! python3 flow/check_floorplan.py tests/cases/floorplan_bad.def > $(LOG_DIR)/check_floorplan_bad.log
	@echo "floorplan check rejects tests/cases/floorplan_bad.def ($$(tail -1 $(LOG_DIR)/check_floorplan_bad.log))" | sed 's/ passed, / accepted, /; s/ failed)/ rejected)/'

# Bus plan
# The placed design is traced again and held to the committed table in CI, after
# the placement stage. The routed rules read the routed layout and its sign-off
# run; bus-plan-routed rewrites the generated parts of doc/bus_plan.rst.
BUS_PLAN_DIR := $(BUILD_DIR)
BUS_PLAN_SIGNOFF := $(SIGNOFF_OUT)/kvg
BUS_PLAN_RUN := the routed layout in $(BUILD_DIR) and its sign-off run
BUS_PLAN_DOC := doc/bus_plan.rst
BUS_PLAN_BENCH = $(BUS_PLAN_SIGNOFF)/bench/run.test=workload.log

.PHONY: bus-plan check-bus-plan bus-plan-routed check-bus-plan-routed check-bus-plan-fails

bus-plan: check-bus-plan

$(BUS_PLAN_DIR)/bus_plan_placed.json: FORCE
	@mkdir -p $(BUS_PLAN_DIR)
	rm -f $@
	BUILD_DIR=$(BUILD_DIR) BUS_PLAN_JSON=$@ $(PNR_RUN) flow/bus_plan.tcl 2>&1 | tee $(BUS_PLAN_DIR)/bus_plan_placed.log
	test -s $@

$(BUS_PLAN_DIR)/bus_plan.json: FORCE
	@mkdir -p $(BUS_PLAN_DIR)
	rm -f $@
	BUILD_DIR=$(BUILD_DIR) BUS_PLAN_SIGNOFF=$(BUS_PLAN_SIGNOFF) BUS_PLAN_JSON=$@ $(PNR_RUN) flow/bus_plan.tcl 2>&1 | tee $(BUS_PLAN_DIR)/bus_plan.log
	test -s $@

check-bus-plan: $(BUS_PLAN_DIR)/bus_plan_placed.json
	python3 flow/check_bus_plan.py --plan $< $(BUS_PLAN_DOC)

bus-plan-routed: $(BUS_PLAN_DIR)/bus_plan.json
	python3 flow/bus_plan_table.py $< $(BUS_PLAN_DOC) --bench '$(BUS_PLAN_BENCH)' --run '$(BUS_PLAN_RUN)'
	python3 flow/check_bus_plan.py --routed --plan $< $(BUS_PLAN_DOC)

check-bus-plan-routed: $(BUS_PLAN_DIR)/bus_plan.json
	python3 flow/check_bus_plan.py --routed --plan $< $(BUS_PLAN_DOC)

# The check must reject a table with one width and one station count wrong and a row left out.
check-bus-plan-fails: $(BUS_PLAN_DIR)/bus_plan_placed.json
	! python3 flow/check_bus_plan.py --plan $< tests/cases/bus_plan_bad.rst > $(BUS_PLAN_DIR)/check_bus_plan_bad.log
	grep -q '^FAIL: fill.station_slice1 to bank2.slice1 (wd_in): width 127, design 128$$' $(BUS_PLAN_DIR)/check_bus_plan_bad.log
	grep -q '^FAIL: crossbar_slice0.port2 to port2.station_slice0: stations 3, design 2$$' $(BUS_PLAN_DIR)/check_bus_plan_bad.log
	grep -q '^FAIL: missing row: port3.station_slice0 to port3.output_slice0' $(BUS_PLAN_DIR)/check_bus_plan_bad.log
	grep -q ' 3 failed$$' $(BUS_PLAN_DIR)/check_bus_plan_bad.log
	@echo "bus plan check rejects tests/cases/bus_plan_bad.rst ($$(tail -1 $(BUS_PLAN_DIR)/check_bus_plan_bad.log))"

# Worst paths and path classes of the sign-off run, one session for each mode and corner
PATH_REPORT_DIR := $(BUILD_DIR)/paths
PATH_REPORT_SESSIONS := func_SS func_FF shift_SS shift_FF

.PHONY: path-report

path-report: $(foreach session,$(PATH_REPORT_SESSIONS),$(PATH_REPORT_DIR)/paths_$(session).tsv)

$(PATH_REPORT_DIR)/paths_%.tsv: flow/path_report.tcl $(FLOW_COMMON) $(SIGNOFF_OUT)/kvg/report.json
	@mkdir -p $(PATH_REPORT_DIR)
	SIGNOFF_DIR=$(SIGNOFF_OUT)/kvg MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) OUT_DIR=$(PATH_REPORT_DIR) \
	    BUILD_DIR=$(BUILD_DIR) $(PNR_RUN) flow/path_report.tcl 2>&1 | tee $(PATH_REPORT_DIR)/path_report_$*.log
	test -s $@

# Scan shift and reset checks
SIMCHK_DIR := build/simchk
SCAN_NETLIST = $(if $(wildcard $(BUILD_DIR)/final.v),$(BUILD_DIR)/final.v,$(BUILD_DIR)/place.v)
SCAN_CHAINS = $(if $(wildcard $(BUILD_DIR)/final.v),$(BUILD_DIR)/scan_chains.txt,$(BUILD_DIR)/scan_chains_place.txt)

.PHONY: scan-shift scan-shift-fails reset-x reset-x-synth reset-x-fails

# Every chain of the latest netlist must give its pattern back after exactly its length.
scan-shift: $(BUILD_DIR)/place.v
	@mkdir -p $(SIMCHK_DIR)
	SIM_NETLIST_RUN='$(SIM_NETLIST_RUN)' python3 tests/scan_shift.py $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --work $(SIMCHK_DIR)/scan 2>&1 | tee $(SIMCHK_DIR)/scan_shift.log

# The scan check must reject the placed netlist with one flop cut out of chain 5.
scan-shift-fails: $(BUILD_DIR)/place.v
	@mkdir -p $(SIMCHK_DIR)
	python3 tests/break_scan_chain.py $(BUILD_DIR)/place.v $(SIMCHK_DIR)/broken_chain.v --chains $(BUILD_DIR)/scan_chains_place.txt --chain 5
	! SIM_NETLIST_RUN='$(SIM_NETLIST_RUN)' python3 tests/scan_shift.py $(SIMCHK_DIR)/broken_chain.v --chains $(BUILD_DIR)/scan_chains_place.txt --work $(SIMCHK_DIR)/scan_broken > $(SIMCHK_DIR)/scan_shift_broken.log 2>&1
	grep -q '^chain 5 FAIL: length' $(SIMCHK_DIR)/scan_shift_broken.log
	grep -qx '15 passed, 1 failed' $(SIMCHK_DIR)/scan_shift_broken.log
	@echo "scan shift check rejects the cut chain 5 ($$(tail -1 $(SIMCHK_DIR)/scan_shift_broken.log))"

# After both resets, every control output of the RTL must be known and at its reset value.
reset-x:
	@mkdir -p $(SIMCHK_DIR)
	SIM_RTL_RUN='$(SIM_RTL_RUN)' python3 tests/reset_x.py --work $(SIMCHK_DIR)/reset 2>&1 | tee $(SIMCHK_DIR)/reset_x.log

# The same check on the synthesized netlist.
reset-x-synth: $(BUILD_DIR)/synth.v
	@mkdir -p $(SIMCHK_DIR)
	SIM_NETLIST_RUN='$(SIM_NETLIST_RUN)' python3 tests/reset_x.py --netlist $(BUILD_DIR)/synth.v --work $(SIMCHK_DIR)/reset_synth 2>&1 | tee $(SIMCHK_DIR)/reset_x_synth.log

# The reset check must reject the RTL with the reset of CTRL.enable dropped.
reset-x-fails:
	@mkdir -p $(SIMCHK_DIR)
	python3 tests/drop_reset.py $(SIMCHK_DIR)/reset_bad/kvg_apb_regs.sv
	! SIM_RTL_RUN='$(SIM_RTL_RUN)' python3 tests/reset_x.py --replace rtl/kvg_apb_regs.sv=$(SIMCHK_DIR)/reset_bad/kvg_apb_regs.sv --work $(SIMCHK_DIR)/reset_bad > $(SIMCHK_DIR)/reset_x_bad.log 2>&1
	grep -q '^core_first idx_ready FAIL' $(SIMCHK_DIR)/reset_x_bad.log
	grep -q '^apb_first idx_ready FAIL' $(SIMCHK_DIR)/reset_x_bad.log
	grep -Eqx '[0-9]+ passed, [1-9][0-9]* failed' $(SIMCHK_DIR)/reset_x_bad.log
	@echo "reset check rejects the dropped reset of CTRL.enable ($$(tail -1 $(SIMCHK_DIR)/reset_x_bad.log))"

function:
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/function -j 8

# Whole sign-off: the command on the routed layout, then our own checks of what it does not judge
# SIGNOFF_FLAGS passes --release or --record to the command.
SIGNOFF_FLAGS :=

# make signoff builds the seven layouts, then signs each off and runs our own
# checks on it. The release 1.2 chain (release 1.0, its ECO release 1.1 in
# eco/eco.mk, the spare database and the metal-only fix) builds beside the
# compact derivative (compact/compact.mk) with its ECO of release 3.1
# (eco/compact_eco.mk) and the 1300 MHz grade (grade/grade.mk), which need
# nothing of the chain but its RTL patches. The bus plan's table is that of
# the release-1.2 layout, so its routed check runs on the layouts that share
# it. Last, the grade's abstract is compared with that of release 1.2, and
# that of release 3.1 with that of release 3.0.
#
# One sign-off takes about 18 GB in its first ten minutes and about 10 GB for
# the hour after. Three started together ran this 47 GB machine out of memory,
# so the queue runs at most three, starts them 12 minutes apart and starts one
# only with 24 GB available, the third only with 30 GB, since the release run
# of 3.0 came within 3.7 GB of the end with the third started at 24. Each job
# writes build/logs/queue_GOAL.log.
SIGNOFF_QUEUE := kvg-signoff-run+kvg-checks eco-signoff-run+eco-checks compact-signoff-run+compact-checks \
    compact-eco-signoff-run+compact-eco-checks spare-signoff-run+spare-checks fix-signoff-run+fix-checks grade-signoff
SIGNOFF_QUEUE_OPTIONS := --most 3 --stagger 720 --free-gb 24 --free-gb-last 30

.PHONY: signoff-layouts kvg-signoff-run kvg-checks

signoff: signoff-layouts
	python3 flow/run_queue.py --make '$(MAKE)' $(SIGNOFF_QUEUE_OPTIONS) --log-dir $(LOG_DIR) $(subst +, ,$(foreach job,$(SIGNOFF_QUEUE),'$(job)'))
	$(MAKE) grade-pins compact-eco-pins

signoff-layouts:
	@mkdir -p $(LOG_DIR) $(GRADE_DIR)/logs $(COMPACT_DIR)/logs
	$(MAKE) compact-gds compact-eco-gds compact-eco-synth grade-gds > $(LOG_DIR)/make_derivative_layouts.log 2>&1 & derivatives=$$!; \
	    status=0; $(MAKE) gds eco-gds eco-synth spare-gds fix-gds fix-synth || status=$$?; \
	    wait $$derivatives || status=$$?; \
	    test $$status -eq 0

kvg-signoff-run:
	signoff run $(SIGNOFF_CONFIG) -D build_dir=$(BUILD_DIR) -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/kvg | tee $(LOG_DIR)/signoff.log

kvg-checks:
	$(MAKE) scan-shift reset-x reset-x-synth check-floorplan check-routed hold-report hold-compare path-report
	cat $(BUILD_DIR)/reports/clock_*.rpt

# The test command of continuous integration
FUNCTION_CHECKS := lock,design,bench,coverage,mutants

# The steps run in four lanes side by side, one for release 1.2 and its ECOs, one for each
# derivative and one for release 3.1's sources, since they share nothing, each step after the one
# before it in its lane. The
# pin comparison reads the layouts of two lanes, so it runs after them. Each lane writes its output
# to build/test_LANE.log, which the test command prints.
TEST_LANES := main grade compact eco31
TEST_STEPS_main := function eco-function fix-function reset-x reset-x-fails check-floorplan-fails place check-floorplan bus-plan \
    check-bus-plan-fails scan-shift scan-shift-fails reset-x-synth equiv early
TEST_STEPS_grade := grade-function grade-pclk-limit grade-place grade-check-floorplan grade-check-bus-plan grade-scan-shift grade-equiv grade-early
TEST_STEPS_compact := compact-lock compact-place compact-check-floorplan compact-check-floorplan-fails compact-check-bus-plan compact-scan-shift \
    compact-equiv compact-early
TEST_STEPS_eco31 := compact-eco-function reset-crossing reset-crossing-fails reset-skew reset-skew-fails compact-eco-synth compact-eco-equiv \
    compact-eco-early
TEST_STEPS_after := grade-pins-placed grade-pins-fails
TEST_STEPS := $(foreach lane,$(TEST_LANES) after,$(TEST_STEPS_$(lane)))

# $(call test_lane,LANE) runs the lane's steps one by one and stops at the first that fails.
define test_lane
for step in $(TEST_STEPS_$(1)); do \
    echo "=== make $$step"; started=$$SECONDS; \
    if $(MAKE) --no-print-directory $$step; then echo "=== make $$step passed in $$((SECONDS - started)) s"; \
    else echo "=== make $$step failed"; exit 1; fi; \
done
endef

.PHONY: $(addprefix test-lane-,$(TEST_LANES))

test:
	@mkdir -p build
	@started=$$SECONDS; pids=""; \
	for lane in $(TEST_LANES); do \
	    $(MAKE) --no-print-directory test-lane-$$lane > build/test_$$lane.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; failed=""; set -- $(TEST_LANES); \
	for pid in $$pids; do wait $$pid || { status=1; failed="$$failed $$1"; }; shift; done; \
	for lane in $(TEST_LANES); do grep -h '^=== make' build/test_$$lane.log; done; \
	for lane in $$failed; do echo "=== lane $$lane failed; the end of build/test_$$lane.log:"; tail -40 build/test_$$lane.log; done; \
	echo "=== lanes took $$((SECONDS - started)) s"; \
	test $$status -eq 0
	@$(call test_lane,after)

$(addprefix test-lane-,$(TEST_LANES)):
	@$(call test_lane,$(patsubst test-lane-%,%,$@))

model:
	$(MAKE) -C model

# Pictures of the placed design by unit and of the routed buses
# The pictures go beside the DEF unless PICTURE_DIR names another folder.
PICTURE_DIR ?= $(BUILD_DIR)
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -no_settings -exit
PICTURE_LABEL := commit $(shell git rev-parse --short HEAD 2>/dev/null)

picture: $(PICTURE_DIR)/kvg_placed_units.png
picture-routed: $(PICTURE_DIR)/kvg_routed_buses.png

$(PICTURE_DIR)/kvg_placed_units.png: $(BUILD_DIR)/place.def flow/picture_units.tcl flow/settings.tcl
	@mkdir -p $(PICTURE_DIR) $(LOG_DIR)
	rm -f $@
	BUILD_DIR=$(BUILD_DIR) PICTURE=$@ PICTURE_LABEL="$(PICTURE_LABEL)" $(PICTURE_RUN) flow/picture_units.tcl 2>&1 | tee $(LOG_DIR)/picture_units.log
	test -s $@

$(PICTURE_DIR)/kvg_routed_buses.png: $(BUILD_DIR)/final.def flow/picture.tcl flow/settings.tcl
	@mkdir -p $(PICTURE_DIR) $(LOG_DIR)
	rm -f $@
	BUILD_DIR=$(BUILD_DIR) PICTURE=$@ PICTURE_LABEL="$(PICTURE_LABEL)" $(PICTURE_RUN) flow/picture.tcl 2>&1 | tee $(LOG_DIR)/picture_buses.log
	test -s $@

clean:
	rm -rf $(BUILD_DIR)

FORCE:

print-test-steps:
	@echo $(TEST_STEPS)

# Supply feed points for sign-off, under the chip's bumps, generated from the power grid
POWER_SOURCES := signoff/kvg_power_sources.toml

power-sources: $(BUILD_DIR)/pdn.odb
	BUILD_DIR=$(BUILD_DIR) $(PNR_RUN) flow/power_sources.tcl > $(LOG_DIR)/power_sources.log
	{ echo "# Generated by 'make power-sources' (flow/power_sources.tcl) from the power grid: the M9 points"; \
	  echo "# under each 16 um bump of the 40 um grid, VDD and VSS alternating. Do not edit by hand."; \
	  sed -n '/^\[power\]/,$$p' $(LOG_DIR)/power_sources.log | grep -v '^\[INFO\|^\[WARNING'; } > $(POWER_SOURCES)

include eco/eco.mk
include eco/spare.mk
include eco/metal_fix.mk
include grade/grade.mk
include compact/compact.mk
include eco/compact_eco.mk
