# Release 3.1: the reset-domain crossing fix and the reset-assertion race fix,
# made as ECOs on the routed database of the compact derivative in
# $(COMPACT_DIR). Its RTL and testbench patches go on top of those of release
# 1.2. The crossing fix goes to $(COMPACT_ECO_CROSSING_DIR) and the race fix,
# on top of it, to $(COMPACT_ECO_DIR).

COMPACT_ECO_DIR := build/kvg_compact_eco
COMPACT_ECO_SRC := $(COMPACT_ECO_DIR)/src
COMPACT_ECO_CROSSING_DIR := $(COMPACT_ECO_DIR)/crossing
COMPACT_ECO_PATCHES := $(COMPACT_PATCHES) eco/rtl_3_1.patch eco/rtl_3_1_races.patch eco/tb_3_1.patch
COMPACT_ECO_CONFIG := signoff/kvg_compact_eco.toml
COMPACT_ECO_SIGNOFF_OUT := $(COMPACT_ECO_DIR)/signoff
COMPACT_ECO_RTL_FILES = $(patsubst rtl/%,$(COMPACT_ECO_SRC)/rtl/%,$(RTL_FILES))
COMPACT_ECO_BUS_PLAN := doc/bus_plan_compact_eco.rst
COMPACT_ECO_SUBMAKE = $(MAKE) BUILD_DIR=$(COMPACT_ECO_DIR) BUS_PLAN_DOC=$(COMPACT_ECO_BUS_PLAN) DESIGN_JSON=$(COMPACT_ECO_DIR)/design.json \
    SIGNOFF_CONFIG=$(COMPACT_ECO_CONFIG) SYNTH_SDC=$(COMPACT_SDC)_func.sdc CONSTRAINTS='$(COMPACT_CONSTRAINTS)' \
    KVG_GRADE_SETTINGS=$(COMPACT_SETTINGS) GRADE_FLOW_INPUTS='$(COMPACT_FLOW_INPUTS)' SIMCHK_DIR=$(COMPACT_ECO_DIR)/simchk \
    POWER_SOURCES=$(COMPACT_POWER_SOURCES) $(foreach file,final.odb final.def final.v final.gds synth.v,-o $(COMPACT_ECO_DIR)/$(file))

ifeq ($(filter $(abspath $(BUILD_DIR)),$(abspath $(COMPACT_DIR) $(COMPACT_ECO_DIR))),)

.PHONY: compact-eco-src compact-eco-synth compact-eco-function compact-eco-layout compact-eco-gds compact-eco-signoff compact-eco-signoff-run \
    compact-eco-checks compact-eco-scan-shift compact-eco-reset-x compact-eco-reset-x-netlist compact-eco-check-routed compact-eco-hold-compare \
    compact-eco-path-report compact-eco-bus-plan-routed compact-eco-mutants compact-eco-mutants-fails compact-eco-handoff compact-eco-picture compact-eco-pins-routed compact-eco-pins \
    compact-eco-equiv compact-eco-early compact-eco-ends-before reset-crossing reset-crossing-fails reset-skew reset-skew-fails compact-eco-bus-plan

# Patched copy of release 3.0
compact-eco-src: $(COMPACT_ECO_DIR)/design.json

$(COMPACT_ECO_DIR)/src.inputs: FORCE
	@mkdir -p $(COMPACT_ECO_DIR)/logs
	@sha256sum $(DESIGN_JSON) $(RTL_FILES) $(BENCH_FILES) $(COMPACT_ECO_PATCHES) grade/design_json.py > $@.new
	@echo 'patch -p1 $(COMPACT_BENCH_RUNS) $(COMPACT_PERIOD_NS) $(COMPACT_SDC)_flow.sdc' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(COMPACT_ECO_DIR)/design.json: $(COMPACT_ECO_DIR)/src.inputs
	rm -rf $(COMPACT_ECO_SRC)
	mkdir -p $(COMPACT_ECO_SRC)
	cp -r rtl tb $(COMPACT_ECO_SRC)/
	for patch in $(COMPACT_ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(COMPACT_ECO_SRC) < $$patch; done
	python3 grade/design_json.py $(DESIGN_JSON) $@ $(COMPACT_ECO_SRC) $(COMPACT_PERIOD_NS) $(COMPACT_SDC)_flow.sdc $(COMPACT_BENCH_RUNS)

# Synthesis of the patched RTL with the derivative's script and constraints,
# for the equivalence checks and the patch's logic
compact-eco-synth: $(COMPACT_ECO_DIR)/synth.v

$(COMPACT_ECO_DIR)/synth.inputs: $(COMPACT_ECO_DIR)/design.json FORCE
	@sha256sum $(COMPACT_ECO_DIR)/design.json $(COMPACT_ECO_RTL_FILES) $(COMPACT_CONSTRAINTS) $(SYNTH_SCRIPTS) tools/tools.mk > $@.new
	@echo '$(SYNTH_VERSION) $(SYNTH_RUN)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(COMPACT_ECO_DIR)/synth.v: $(COMPACT_ECO_DIR)/synth.inputs
	printf '%s\n' $(COMPACT_ECO_RTL_FILES) > $(COMPACT_ECO_DIR)/rtl.f
	$(SYNTH_RUN) $(COMPACT_ECO_DIR) $(COMPACT_ECO_DIR)/rtl.f $(COMPACT_SDC)_func.sdc 2>&1 | tee $(COMPACT_ECO_DIR)/logs/synth.log
	test -s $@

# The patched RTL's synthesis proved equal to it, and its constraints held to
# the limits on that netlist, in continuous integration
compact-eco-equiv: $(COMPACT_ECO_DIR)/synth.v
	$(COMPACT_ECO_SUBMAKE) $(COMPACT_ECO_DIR)/equivalence/synth.pass

compact-eco-early: $(COMPACT_ECO_DIR)/synth.v
	signoff run $(COMPACT_ECO_CONFIG) -D build_dir=$(COMPACT_ECO_DIR) -D base_dir=$(COMPACT_DIR) --early $(COMPACT_ECO_DIR)/synth.v \
	    --out $(COMPACT_ECO_SIGNOFF_OUT)/early -j 8

# Reset-domain crossings: each reset alone at every phase of each handshake,
# at pclk 100 and 80 MHz. Release 3.1 must pass, and release 3.0 must fail in
# each of its four cases.
RESET_CROSSING_DIR := $(COMPACT_ECO_DIR)/reset_crossing

reset-crossing: $(COMPACT_ECO_DIR)/design.json
	@mkdir -p $(RESET_CROSSING_DIR)
	SIM_RTL_RUN='$(SIM_RTL_RUN)' python3 tests/reset_crossing.py --rtl-dir $(COMPACT_ECO_SRC)/rtl --work $(RESET_CROSSING_DIR)/release_3_1 \
	    2>&1 | tee $(RESET_CROSSING_DIR)/release_3_1.log

# Release 3.0's RTL is patched into a folder of its own, so that this check
# can run beside the derivative's steps in continuous integration.
reset-crossing-fails:
	rm -rf $(RESET_CROSSING_DIR)/src_3_0
	mkdir -p $(RESET_CROSSING_DIR)/src_3_0
	cp -r rtl $(RESET_CROSSING_DIR)/src_3_0/
	for patch in $(filter eco/rtl%,$(COMPACT_PATCHES)); do patch -p1 --no-backup-if-mismatch -d $(RESET_CROSSING_DIR)/src_3_0 < $$patch; done
	! SIM_RTL_RUN='$(SIM_RTL_RUN)' python3 tests/reset_crossing.py --rtl-dir $(RESET_CROSSING_DIR)/src_3_0/rtl --work $(RESET_CROSSING_DIR)/release_3_0 \
	    > $(RESET_CROSSING_DIR)/release_3_0.log 2>&1
	for case in report_rst_n count_rst_n base_presetn report_presetn; do grep -q "^case $$case FAIL" $(RESET_CROSSING_DIR)/release_3_0.log; done
	grep -qx 'reset crossing: 1 passed, 4 failed' $(RESET_CROSSING_DIR)/release_3_0.log
	@echo "reset crossing check rejects release 3.0 in each of its four cases ($$(tail -1 $(RESET_CROSSING_DIR)/release_3_0.log))"

# Reset-assertion races: each reset reaches the flops of one handshake at
# different clock edges. Release 3.1 must pass, and its RTL before the race fix
# must fail in each of the four cases.
RESET_SKEW_DIR := $(COMPACT_ECO_DIR)/reset_skew

reset-skew: $(COMPACT_ECO_DIR)/design.json
	@mkdir -p $(RESET_SKEW_DIR)
	SIM_RTL_RUN='$(SIM_RTL_RUN)' python3 tests/reset_skew.py --rtl-dir $(COMPACT_ECO_SRC)/rtl --work $(RESET_SKEW_DIR)/release_3_1 \
	    2>&1 | tee $(RESET_SKEW_DIR)/release_3_1.log

reset-skew-fails:
	rm -rf $(RESET_SKEW_DIR)/src_before
	mkdir -p $(RESET_SKEW_DIR)/src_before
	cp -r rtl $(RESET_SKEW_DIR)/src_before/
	for patch in $(filter eco/rtl%,$(COMPACT_PATCHES)) eco/rtl_3_1.patch; do patch -p1 --no-backup-if-mismatch -d $(RESET_SKEW_DIR)/src_before < $$patch; done
	! SIM_RTL_RUN='$(SIM_RTL_RUN)' python3 tests/reset_skew.py --rtl-dir $(RESET_SKEW_DIR)/src_before/rtl --work $(RESET_SKEW_DIR)/before \
	    > $(RESET_SKEW_DIR)/before.log 2>&1
	for case in d5_report_rst_n d6_count_rst_n d7_base_presetn d8_report_presetn; do grep -q "^case $$case FAIL" $(RESET_SKEW_DIR)/before.log; done
	grep -qx 'reset skew: 0 passed, 4 failed' $(RESET_SKEW_DIR)/before.log
	@echo "reset skew check rejects release 3.1 before the race fix in each of its four cases ($$(tail -1 $(RESET_SKEW_DIR)/before.log))"

# The patched testbench on the patched RTL
compact-eco-function: $(COMPACT_ECO_DIR)/design.json
	signoff run $(COMPACT_ECO_CONFIG) -D build_dir=$(COMPACT_ECO_DIR) -D base_dir=$(COMPACT_DIR) --only lock,design,bench --out $(COMPACT_ECO_SIGNOFF_OUT)/function -j 8

# The fixes on the routed derivative
compact-eco-layout: $(COMPACT_DIR)/design.json
	$(COMPACT_SUBMAKE) gds
	$(MAKE) $(COMPACT_ECO_CROSSING_DIR)/final.odb
	$(MAKE) $(COMPACT_ECO_DIR)/final.odb

# The crossing fix on the routed derivative
$(COMPACT_ECO_CROSSING_DIR)/layout.inputs: FORCE
	@mkdir -p $(COMPACT_ECO_CROSSING_DIR)/logs
	@sha256sum $(COMPACT_DIR)/final.odb $(COMPACT_DIR)/spares.tsv $(COMPACT_DIR)/scan_chains.txt $(COMPACT_CONSTRAINTS) $(FLOW_COMMON) \
	    $(COMPACT_SETTINGS) $(ECO_HOOKS) flow/crossing_eco.tcl flow/eco_spares.tcl flow/clock_report.tcl tools/tools.mk > $@.new
	@echo '$(PNR_VERSION) $(ECO_PNR_RUN)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(COMPACT_ECO_CROSSING_DIR)/final.odb: $(COMPACT_ECO_CROSSING_DIR)/layout.inputs
	rm -f $(addprefix $(COMPACT_ECO_CROSSING_DIR)/,final.odb final.def final.v scan_chains.txt spares_used.tsv)
	BUILD_DIR=$(COMPACT_ECO_CROSSING_DIR) BASE_DIR=$(COMPACT_DIR) KVG_GRADE_SETTINGS=$(COMPACT_SETTINGS) $(ECO_PNR_RUN) flow/crossing_eco.tcl \
	    2>&1 | tee $(COMPACT_ECO_CROSSING_DIR)/logs/crossing_eco.log
	test -s $@ && test -s $(COMPACT_ECO_CROSSING_DIR)/final.def && test -s $(COMPACT_ECO_CROSSING_DIR)/scan_chains.txt && test -s $(COMPACT_ECO_CROSSING_DIR)/spares_used.tsv

# The race fix on the routed crossing fix
$(COMPACT_ECO_DIR)/layout.inputs: $(COMPACT_ECO_CROSSING_DIR)/final.odb FORCE
	@mkdir -p $(COMPACT_ECO_DIR)/logs
	@sha256sum $(COMPACT_ECO_CROSSING_DIR)/final.odb $(COMPACT_ECO_CROSSING_DIR)/spares_used.tsv $(COMPACT_ECO_CROSSING_DIR)/scan_chains.txt \
	    $(COMPACT_DIR)/spares.tsv $(COMPACT_CONSTRAINTS) $(FLOW_COMMON) $(COMPACT_SETTINGS) $(ECO_HOOKS) flow/race_eco.tcl flow/eco_spares.tcl \
	    flow/clock_report.tcl tools/tools.mk > $@.new
	@echo '$(PNR_VERSION) $(ECO_PNR_RUN)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(COMPACT_ECO_DIR)/final.odb: $(COMPACT_ECO_DIR)/layout.inputs
	rm -f $(addprefix $(COMPACT_ECO_DIR)/,final.odb final.def final.v scan_chains.txt spares_used.tsv)
	BUILD_DIR=$(COMPACT_ECO_DIR) BASE_DIR=$(COMPACT_ECO_CROSSING_DIR) SPARES=$(COMPACT_DIR)/spares.tsv KVG_GRADE_SETTINGS=$(COMPACT_SETTINGS) \
	    $(ECO_PNR_RUN) flow/race_eco.tcl 2>&1 | tee $(COMPACT_ECO_DIR)/logs/race_eco.log
	test -s $@ && test -s $(COMPACT_ECO_DIR)/final.def && test -s $(COMPACT_ECO_DIR)/final.v && test -s $(COMPACT_ECO_DIR)/scan_chains.txt && test -s $(COMPACT_ECO_DIR)/spares_used.tsv

$(COMPACT_ECO_DIR)/final.def $(COMPACT_ECO_DIR)/final.v $(COMPACT_ECO_DIR)/scan_chains.txt $(COMPACT_ECO_DIR)/spares_used.tsv: $(COMPACT_ECO_DIR)/final.odb
	test -s $@

compact-eco-gds: compact-eco-layout
	$(MAKE) $(COMPACT_ECO_DIR)/final.gds

$(COMPACT_ECO_DIR)/gds.inputs: $(COMPACT_ECO_DIR)/final.def FORCE
	@sha256sum $(COMPACT_ECO_DIR)/final.def flow/gds.py > $@.new
	@echo '$(shell klayout -v)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(COMPACT_ECO_DIR)/final.gds: $(COMPACT_ECO_DIR)/gds.inputs
	rm -f $@
	BUILD_DIR=$(COMPACT_ECO_DIR) klayout -zz -r flow/gds.py 2>&1 | tee $(COMPACT_ECO_DIR)/logs/gds.log
	test -s $@

# Sign-off of the fix, then our own checks on it
compact-eco-signoff: compact-eco-gds
	$(MAKE) compact-eco-signoff-run
	$(MAKE) compact-eco-checks

# The command alone, on a layout that is built already
compact-eco-signoff-run: $(COMPACT_ECO_DIR)/design.json $(COMPACT_ECO_DIR)/synth.v
	signoff run $(COMPACT_ECO_CONFIG) -D build_dir=$(COMPACT_ECO_DIR) -D base_dir=$(COMPACT_DIR) -j 8 $(SIGNOFF_FLAGS) \
	    --out $(COMPACT_ECO_SIGNOFF_OUT)/kvg | tee $(COMPACT_ECO_DIR)/logs/signoff.log

compact-eco-checks: compact-eco-scan-shift compact-eco-reset-x compact-eco-reset-x-netlist compact-eco-check-routed compact-eco-pins-routed \
    compact-eco-hold-compare compact-eco-path-report compact-eco-bus-plan-routed compact-eco-mutants compact-eco-mutants-fails

compact-eco-scan-shift: $(COMPACT_ECO_DIR)/final.v $(COMPACT_ECO_DIR)/scan_chains.txt
	@mkdir -p $(COMPACT_ECO_DIR)/simchk
	SIM_NETLIST_RUN='$(SIM_NETLIST_RUN)' python3 tests/scan_shift.py $(COMPACT_ECO_DIR)/final.v --chains $(COMPACT_ECO_DIR)/scan_chains.txt \
	    --work $(COMPACT_ECO_DIR)/simchk/scan 2>&1 | tee $(COMPACT_ECO_DIR)/simchk/scan_shift.log

compact-eco-reset-x: $(COMPACT_ECO_DIR)/design.json
	@mkdir -p $(COMPACT_ECO_DIR)/simchk
	SIM_RTL_RUN='$(SIM_RTL_RUN)' python3 tests/reset_x.py $(foreach file,$(RTL_FILES),--replace $(file)=$(COMPACT_ECO_SRC)/$(file)) \
	    --work $(COMPACT_ECO_DIR)/simchk/reset 2>&1 | tee $(COMPACT_ECO_DIR)/simchk/reset_x.log

compact-eco-reset-x-netlist: $(COMPACT_ECO_DIR)/final.v
	@mkdir -p $(COMPACT_ECO_DIR)/simchk
	SIM_NETLIST_RUN='$(SIM_NETLIST_RUN)' python3 tests/reset_x.py --netlist $(COMPACT_ECO_DIR)/final.v \
	    --work $(COMPACT_ECO_DIR)/simchk/reset_netlist 2>&1 | tee $(COMPACT_ECO_DIR)/simchk/reset_x_netlist.log

# Routed floorplan, SLVT share and pin plan, with the spares used and left
compact-eco-check-routed: $(COMPACT_ECO_DIR)/final.def
	KVG_GRADE_SETTINGS=$(COMPACT_SETTINGS) python3 flow/check_floorplan.py --routed --spares $(COMPACT_DIR)/spares.tsv $(COMPACT_ECO_DIR)/final.def

compact-eco-hold-compare: $(COMPACT_ECO_DIR)/final.odb
	$(COMPACT_ECO_SUBMAKE) hold-compare

compact-eco-path-report: $(COMPACT_ECO_DIR)/final.odb
	$(COMPACT_ECO_SUBMAKE) path-report

compact-eco-bus-plan-routed: $(COMPACT_ECO_DIR)/final.odb
	$(COMPACT_ECO_SUBMAKE) check-bus-plan-routed

# Mutants of the changed logic: each must fail the fix's testbench or, where a
# zero-delay bench cannot show it, the crossing check or the reset skew check.
# The check must also report a mutant that changes only a comment as a
# survivor.
COMPACT_ECO_MUTANTS := $(sort $(wildcard tests/cases/eco_3_1_mutants/*.patch))
COMPACT_ECO_MUTANT_ARGS = --source $(COMPACT_ECO_SRC) $(addprefix --run ,$(COMPACT_BENCH_RUNS)) --config $(COMPACT_ECO_CONFIG) --crossing --skew

compact-eco-mutants: $(COMPACT_ECO_DIR)/design.json
	SIM_RTL_RUN='$(SIM_RTL_RUN)' python3 tests/eco_mutants.py $(COMPACT_ECO_MUTANTS) $(COMPACT_ECO_MUTANT_ARGS) --work $(COMPACT_ECO_DIR)/mutants 2>&1 | tee $(COMPACT_ECO_DIR)/logs/mutants.log

compact-eco-mutants-fails: $(COMPACT_ECO_DIR)/design.json
	! SIM_RTL_RUN='$(SIM_RTL_RUN)' python3 tests/eco_mutants.py tests/cases/eco_mutant_survivor.patch $(COMPACT_ECO_MUTANT_ARGS) --work $(COMPACT_ECO_DIR)/mutants_bad > $(COMPACT_ECO_DIR)/logs/mutants_bad.log 2>&1
	grep -q '^eco_mutant_survivor survived: every bench run, the crossing check and the skew check passed$$' $(COMPACT_ECO_DIR)/logs/mutants_bad.log
	@echo "mutant check reports the comment-only mutant as a survivor"

# The changed ends of each fix as they were on the database it starts from, for the run records
compact-eco-ends-before: $(COMPACT_ECO_DIR)/final.odb
	BUILD_DIR=$(COMPACT_DIR) KVG_GRADE_SETTINGS=$(COMPACT_SETTINGS) ENDS=$(COMPACT_ECO_CROSSING_DIR)/reports/metal_ends.txt \
	    ENDS_OUT=$(COMPACT_ECO_CROSSING_DIR)/reports/ends_before.txt $(PNR_RUN) flow/ends_report.tcl 2>&1 | tee $(COMPACT_ECO_CROSSING_DIR)/logs/ends_before.log
	BUILD_DIR=$(COMPACT_ECO_CROSSING_DIR) KVG_GRADE_SETTINGS=$(COMPACT_SETTINGS) ENDS=$(COMPACT_ECO_DIR)/reports/metal_ends.txt \
	    ENDS_OUT=$(COMPACT_ECO_DIR)/reports/ends_before.txt $(PNR_RUN) flow/ends_report.tcl 2>&1 | tee $(COMPACT_ECO_DIR)/logs/ends_before.log

# The bus plan's table of release 3.1 from its layout and sign-off run (rewrites $(COMPACT_ECO_BUS_PLAN))
compact-eco-bus-plan: $(COMPACT_ECO_DIR)/final.odb
	$(COMPACT_ECO_SUBMAKE) bus-plan-routed BUS_PLAN_RUN='release 3.1 in $(COMPACT_ECO_DIR) and its sign-off run' \
	    BUS_PLAN_BENCH='$(COMPACT_ECO_SIGNOFF_OUT)/kvg/bench/run.test=workload,period_ns=$(COMPACT_PERIOD_NS).log'

# Hand-off views of release 3.1, read back and compared with the block
compact-eco-handoff: $(COMPACT_ECO_DIR)/final.gds
	$(COMPACT_ECO_SUBMAKE) handoff handoff-check-fails handoff-compare

# The chip floorplan has taken the abstract of release 3.0, so the outline
# and every pin of release 3.1 must equal it, in the layout and in the LEF.
compact-eco-pins-routed: $(COMPACT_ECO_DIR)/final.def
	python3 flow/compare_pins.py $(COMPACT_DIR)/final.def $(COMPACT_ECO_DIR)/final.def

compact-eco-pins: compact-eco-handoff
	$(MAKE) compact-handoff
	python3 flow/compare_pins.py $(COMPACT_DIR)/handoff/kvg.lef $(COMPACT_ECO_DIR)/handoff/kvg.lef

# The spares of the derivative, used and left, on its routed layout. The
# picture in runs/ is the drawing cut to 32 colors.
compact-eco-picture: $(COMPACT_ECO_DIR)/final.def $(COMPACT_ECO_DIR)/spares_used.tsv flow/picture_spares.tcl
	@mkdir -p $(COMPACT_ECO_DIR)/pictures
	rm -f $(COMPACT_ECO_DIR)/pictures/kvg_spares.png
	BUILD_DIR=$(COMPACT_ECO_DIR) KVG_GRADE_SETTINGS=$(COMPACT_SETTINGS) SPARES=$(COMPACT_DIR)/spares.tsv SPARES_USED=$(COMPACT_ECO_DIR)/spares_used.tsv \
	    PICTURE=$(COMPACT_ECO_DIR)/pictures/kvg_spares.png PICTURE_LABEL="$(PICTURE_LABEL)" $(PICTURE_RUN) flow/picture_spares.tcl 2>&1 | tee $(COMPACT_ECO_DIR)/logs/picture_spares.log
	convert $(COMPACT_ECO_DIR)/pictures/kvg_spares.png -colors 32 runs/kvg_compact_eco_spares.png

endif
