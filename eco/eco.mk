# Release 1.1: the first-fault ERROR_INDEX change, made as a functional ECO on
# the routed database of release 1.0 in $(BUILD_DIR). The RTL and testbench of
# release 1.0 stay as they are. Their patched copies, the new synthesis and the
# ECO layout go to $(ECO_DIR).

ECO_DIR := build/kvg_eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_BENCH_RUNS := +test=first_fault
ECO_CONFIG := signoff/kvg_eco.toml
ECO_SIGNOFF_OUT := $(ECO_DIR)/signoff
ECO_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeregfile_64x64.lef)
ECO_LIBERTY := $(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,INVBUF_LVT_SS_nldm_220122.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz AO_LVT_SS_nldm_211120.lib.gz OA_LVT_SS_nldm_211120.lib.gz)
ECO_SUBMAKE = $(MAKE) BUILD_DIR=$(ECO_DIR) $(foreach file,final.odb final.def final.v final.gds synth.v,-o $(ECO_DIR)/$(file))
BENCH_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(DESIGN_JSON) 2>/dev/null)

# $(call eco_inputs,STAGE,FILES,WORDS) keeps the ECO stage's input record, as $(call inputs) does.
define eco_inputs
@mkdir -p $(ECO_DIR)/logs
@sha256sum $(2) > $(ECO_DIR)/$(1).inputs.new
@echo '$(3)' >> $(ECO_DIR)/$(1).inputs.new
@if cmp -s $(ECO_DIR)/$(1).inputs.new $(ECO_DIR)/$(1).inputs; then \
    rm $(ECO_DIR)/$(1).inputs.new; \
else \
    mv $(ECO_DIR)/$(1).inputs.new $(ECO_DIR)/$(1).inputs; \
fi
endef

# The rules below are left out when the Makefile runs on the ECO's own folder,
# as it does for the checks that it shares with release 1.0.
ifneq ($(abspath $(BUILD_DIR)),$(abspath $(ECO_DIR)))

.PHONY: eco-bus-plan eco-mutants eco-mutants-fails eco-handoff eco-picture eco-src eco-synth eco-layout eco-gds eco-function eco-signoff eco-signoff-run eco-checks eco-scan-shift eco-reset-x eco-reset-x-synth eco-check-routed eco-hold-compare eco-bus-plan-routed

# Patched copies
eco-src: $(ECO_DIR)/design.json

$(ECO_DIR)/src.inputs: FORCE
	$(call eco_inputs,src,$(DESIGN_JSON) $(RTL_FILES) $(BENCH_FILES) $(ECO_PATCHES) eco/design_json.py,patch -p1 $(ECO_BENCH_RUNS))

$(ECO_DIR)/design.json: $(ECO_DIR)/src.inputs
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch; done
	python3 eco/design_json.py $(DESIGN_JSON) $@ $(ECO_SRC) $(ECO_BENCH_RUNS)

ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))

# Synthesis of the patched RTL, with the script and constraints of release 1.0
eco-synth: $(ECO_DIR)/synth.v

$(ECO_DIR)/synth.inputs: $(ECO_DIR)/design.json FORCE
	$(call eco_inputs,synth,$(ECO_DIR)/design.json $(ECO_RTL_FILES) $(CONSTRAINTS) $(SYNTH_SCRIPTS) tools/tools.mk,$(SYNTH_VERSION) $(SYNTH_RUN))

$(ECO_DIR)/synth.v: $(ECO_DIR)/synth.inputs
	printf '%s\n' $(ECO_RTL_FILES) > $(ECO_DIR)/rtl.f
	$(SYNTH_RUN) $(ECO_DIR) $(ECO_DIR)/rtl.f constraints/kvg_func.sdc 2>&1 | tee $(ECO_DIR)/logs/synth.log
	test -s $@

# Cones of the changed registers, from both synthesized netlists
$(ECO_DIR)/eco_patch.tcl: $(BUILD_DIR)/synth.v $(ECO_DIR)/synth.v flow/eco_cones.py
	python3 flow/eco_cones.py $(BUILD_DIR)/synth.v $(ECO_DIR)/synth.v $@ --report $(ECO_DIR)/eco_cones.txt \
	    $(addprefix --lef ,$(ECO_LEFS)) $(addprefix --liberty ,$(ECO_LIBERTY)) 2>&1 | tee $(ECO_DIR)/logs/eco_cones.log

# The ECO on the routed database of release 1.0
eco-layout: $(ECO_DIR)/final.odb

$(ECO_DIR)/layout.inputs: $(BUILD_DIR)/final.odb $(ECO_DIR)/eco_patch.tcl FORCE
	$(call eco_inputs,layout,$(BUILD_DIR)/final.odb $(ECO_DIR)/eco_patch.tcl $(CONSTRAINTS) $(FLOW_COMMON) $(ECO_HOOKS) flow/functional_eco.tcl flow/clock_report.tcl tools/tools.mk,$(PNR_VERSION) $(ECO_PNR_RUN))

$(ECO_DIR)/final.odb: $(ECO_DIR)/layout.inputs
	rm -f $(ECO_DIR)/final.odb $(ECO_DIR)/final.def $(ECO_DIR)/final.v
	BUILD_DIR=$(ECO_DIR) BASE_DIR=$(BUILD_DIR) $(ECO_PNR_RUN) flow/functional_eco.tcl 2>&1 | tee $(ECO_DIR)/logs/eco.log
	test -s $@ && test -s $(ECO_DIR)/final.def && test -s $(ECO_DIR)/final.v
	cp $(BUILD_DIR)/scan_chains.txt $(ECO_DIR)/scan_chains.txt

$(ECO_DIR)/final.def $(ECO_DIR)/final.v: $(ECO_DIR)/final.odb
	test -s $@

eco-gds: $(ECO_DIR)/final.gds

$(ECO_DIR)/gds.inputs: $(ECO_DIR)/final.def FORCE
	$(call eco_inputs,gds,$(ECO_DIR)/final.def flow/gds.py,$(shell klayout -v))

$(ECO_DIR)/final.gds: $(ECO_DIR)/gds.inputs
	rm -f $@
	BUILD_DIR=$(ECO_DIR) klayout -zz -r flow/gds.py 2>&1 | tee $(ECO_DIR)/logs/gds.log
	test -s $@

# The patched testbench on the patched RTL, in continuous integration
eco-function: $(ECO_DIR)/design.json
	signoff run $(ECO_CONFIG) -D build_dir=$(ECO_DIR) -D base_dir=$(BUILD_DIR) --only lock,design,bench --out $(ECO_SIGNOFF_OUT)/function -j 8

# Sign-off of the ECO layout, then our own checks on it
eco-signoff: $(ECO_DIR)/final.gds $(ECO_DIR)/design.json
	$(MAKE) eco-signoff-run
	$(MAKE) eco-checks

# The command alone, on a layout that is built already
eco-signoff-run:
	signoff run $(ECO_CONFIG) -D build_dir=$(ECO_DIR) -D base_dir=$(BUILD_DIR) -j 8 $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT)/kvg | tee $(ECO_DIR)/logs/signoff.log

# The bus plan's table is that of release 1.2, so the routed bus check of
# release 1.1 (eco-bus-plan-routed) is left out here, as that of release 1.0
# is: its own table stays at the commit of release 1.1.
eco-checks: eco-scan-shift eco-reset-x eco-reset-x-synth eco-check-routed eco-hold-compare eco-mutants eco-mutants-fails

eco-scan-shift: $(ECO_DIR)/final.v
	@mkdir -p $(ECO_DIR)/simchk
	SIM_NETLIST_RUN='$(SIM_NETLIST_RUN)' python3 tests/scan_shift.py $(ECO_DIR)/final.v --chains $(ECO_DIR)/scan_chains.txt --work $(ECO_DIR)/simchk/scan 2>&1 | tee $(ECO_DIR)/simchk/scan_shift.log

eco-reset-x: $(ECO_DIR)/design.json
	@mkdir -p $(ECO_DIR)/simchk
	SIM_RTL_RUN='$(SIM_RTL_RUN)' python3 tests/reset_x.py $(foreach file,$(RTL_FILES),--replace $(file)=$(ECO_SRC)/$(file)) --work $(ECO_DIR)/simchk/reset 2>&1 | tee $(ECO_DIR)/simchk/reset_x.log

eco-reset-x-synth: $(ECO_DIR)/synth.v
	@mkdir -p $(ECO_DIR)/simchk
	SIM_NETLIST_RUN='$(SIM_NETLIST_RUN)' python3 tests/reset_x.py --netlist $(ECO_DIR)/synth.v --work $(ECO_DIR)/simchk/reset_synth 2>&1 | tee $(ECO_DIR)/simchk/reset_x_synth.log

eco-check-routed: $(ECO_DIR)/final.def
	python3 flow/check_floorplan.py --routed $(ECO_DIR)/final.def

eco-hold-compare: $(ECO_DIR)/final.odb
	$(ECO_SUBMAKE) hold-compare

eco-bus-plan-routed: $(ECO_DIR)/final.odb
	$(ECO_SUBMAKE) check-bus-plan-routed

# Mutants of the changed logic: each must fail the ECO's testbench. The check
# must also report a mutant that changes only a comment as a survivor.
ECO_MUTANTS := $(sort $(wildcard tests/cases/eco_mutants/*.patch))

eco-mutants: $(ECO_DIR)/design.json
	python3 tests/eco_mutants.py $(ECO_MUTANTS) --source $(ECO_SRC) $(addprefix --run ,$(ECO_BENCH_RUNS)) --work $(ECO_DIR)/mutants 2>&1 | tee $(ECO_DIR)/logs/eco_mutants.log

eco-mutants-fails: $(ECO_DIR)/design.json
	! python3 tests/eco_mutants.py tests/cases/eco_mutant_survivor.patch --source $(ECO_SRC) $(addprefix --run ,$(ECO_BENCH_RUNS)) --work $(ECO_DIR)/mutants_bad > $(ECO_DIR)/logs/eco_mutants_bad.log 2>&1
	grep -q '^eco_mutant_survivor survived: every bench run passed$$' $(ECO_DIR)/logs/eco_mutants_bad.log
	grep -qx '0 of 1 mutants caught, 1 not' $(ECO_DIR)/logs/eco_mutants_bad.log
	@echo "mutant check reports the comment-only mutant as a survivor"

# The bus plan's table from the ECO layout and its sign-off run (rewrites doc/bus_plan.rst)
eco-bus-plan: $(ECO_DIR)/final.odb
	$(ECO_SUBMAKE) bus-plan-routed BUS_PLAN_RUN='$(ECO_BUS_PLAN_RUN)'

ECO_BUS_PLAN_RUN := the ECO layout of release 1.1 in $(ECO_DIR) and its sign-off run

# Hand-off views of the ECO layout, read back and compared with the block
eco-handoff: $(ECO_DIR)/final.gds
	$(ECO_SUBMAKE) handoff handoff-check-fails handoff-compare

endif

# Picture of the new cells on the ECO layout
ifneq ($(abspath $(BUILD_DIR)),$(abspath $(ECO_DIR)))
eco-picture: $(ECO_DIR)/kvg_eco_cells.png

$(ECO_DIR)/kvg_eco_cells.png: $(ECO_DIR)/final.def flow/picture_eco.tcl flow/settings.tcl
	rm -f $@
	BUILD_DIR=$(ECO_DIR) PICTURE=$@ PICTURE_LABEL="$(PICTURE_LABEL)" $(PICTURE_RUN) flow/picture_eco.tcl 2>&1 | tee $(ECO_DIR)/logs/picture_eco.log
	test -s $@
endif
