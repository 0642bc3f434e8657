# The compact derivative (release 3.0): the RTL of release 1.2 implemented
# again from synthesis at 1.2 GHz in a 315.36 x 157.68 um die, in
# $(COMPACT_DIR). Its chain is the main Makefile's, run on that folder with the
# derivative's design file, constraints and layout settings.

COMPACT_DIR := build/kvg_compact
COMPACT_SRC := $(COMPACT_DIR)/src
COMPACT_PATCHES := eco/rtl.patch eco/tb.patch eco/rtl_1_2.patch eco/tb_1_2.patch
COMPACT_BENCH_RUNS := +test=first_fault
COMPACT_CONFIG := signoff/kvg_compact.toml
COMPACT_SETTINGS := compact/settings.tcl
COMPACT_PIN_PLAN := compact/pins.tcl
COMPACT_SIGNOFF_OUT := $(COMPACT_DIR)/signoff
# The place stage puts the spares in with the design, so their plan is one of its inputs.
COMPACT_FLOW_INPUTS := $(COMPACT_PIN_PLAN) flow/spare_plan.tcl flow/spare_groups.tcl

# The clocks and budgets are those of the first grade, so the derivative's
# constraints source its files.
COMPACT_SDC := constraints/kvg_compact
COMPACT_CONSTRAINTS := $(sort $(wildcard $(COMPACT_SDC)_*.sdc)) constraints/kvg_common.sdc constraints/kvg_flow.sdc constraints/kvg_func.sdc constraints/kvg_shift.sdc
COMPACT_PERIOD_NS := $(shell python3 -c "print($$(sed -n 's/^set core_period \([0-9.]*\)$$/\1/p' constraints/kvg_func.sdc) / 1000)")

COMPACT_BUS_PLAN := doc/bus_plan_compact.rst
COMPACT_POWER_SOURCES := signoff/kvg_compact_power_sources.toml
COMPACT_SUBMAKE = $(MAKE) BUILD_DIR=$(COMPACT_DIR) BUS_PLAN_DOC=$(COMPACT_BUS_PLAN) DESIGN_JSON=$(COMPACT_DIR)/design.json SIGNOFF_CONFIG=$(COMPACT_CONFIG) \
    SYNTH_SDC=$(COMPACT_SDC)_func.sdc CONSTRAINTS='$(COMPACT_CONSTRAINTS)' KVG_GRADE_SETTINGS=$(COMPACT_SETTINGS) GRADE_FLOW_INPUTS='$(COMPACT_FLOW_INPUTS)' \
    SIMCHK_DIR=$(COMPACT_DIR)/simchk POWER_SOURCES=$(COMPACT_POWER_SOURCES)

# Release 1.2's pins on the new outline: north and east pins move with the die,
# the west edge and port 3 move down their edges by whole 0.384 um steps.
COMPACT_DIE := 315.36 157.68
COMPACT_PIN_SHIFTS := --shift west=-9.984 --shift cons3=-5.376

ifneq ($(abspath $(BUILD_DIR)),$(abspath $(COMPACT_DIR)))

.PHONY: compact-src compact-pin-plan compact-synth compact-place compact-gds compact-lock compact-function compact-equiv compact-early \
    compact-check-floorplan compact-check-floorplan-fails compact-check-bus-plan compact-scan-shift compact-power-sources \
    compact-signoff compact-signoff-run compact-checks compact-reset-x compact-reset-x-netlist compact-check-routed compact-hold-compare \
    compact-path-report compact-bus-plan-routed compact-bus-plan compact-handoff compact-picture

# Patched copy of release 1.2
compact-src: $(COMPACT_DIR)/design.json

$(COMPACT_DIR)/src.inputs: FORCE
	@mkdir -p $(COMPACT_DIR)/logs
	@test -n "$(COMPACT_PERIOD_NS)" || { echo "constraints/kvg_func.sdc sets no core_period"; exit 1; }
	@sha256sum $(DESIGN_JSON) $(RTL_FILES) $(BENCH_FILES) $(COMPACT_PATCHES) grade/design_json.py > $@.new
	@echo 'patch -p1 $(COMPACT_BENCH_RUNS) $(COMPACT_PERIOD_NS) $(COMPACT_SDC)_flow.sdc' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(COMPACT_DIR)/design.json: $(COMPACT_DIR)/src.inputs
	rm -rf $(COMPACT_SRC)
	mkdir -p $(COMPACT_SRC)
	cp -r rtl tb $(COMPACT_SRC)/
	for patch in $(COMPACT_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(COMPACT_SRC) < $$patch; done
	python3 grade/design_json.py $(DESIGN_JSON) $@ $(COMPACT_SRC) $(COMPACT_PERIOD_NS) $(COMPACT_SDC)_flow.sdc $(COMPACT_BENCH_RUNS)

# The pin plan (rewrites $(COMPACT_PIN_PLAN))
compact-pin-plan:
	python3 compact/pin_plan.py grade/pins_1_2.tcl $(COMPACT_PIN_PLAN) --die $(COMPACT_DIE) $(COMPACT_PIN_SHIFTS)

# Layout stages, in the main chain
compact-synth: $(COMPACT_DIR)/design.json
	$(COMPACT_SUBMAKE) synth

compact-place: $(COMPACT_DIR)/design.json
	$(COMPACT_SUBMAKE) place

compact-gds: $(COMPACT_DIR)/design.json
	$(COMPACT_SUBMAKE) gds

# The bench of release 1.2 is the fix's, which continuous integration runs, so
# the derivative's own runs are left to its sign-off.
compact-lock: $(COMPACT_DIR)/design.json
	signoff run $(COMPACT_CONFIG) -D build_dir=$(COMPACT_DIR) --only lock --out $(COMPACT_SIGNOFF_OUT)/lock -j 2

compact-function: $(COMPACT_DIR)/design.json
	signoff run $(COMPACT_CONFIG) -D build_dir=$(COMPACT_DIR) --only lock,design,bench --out $(COMPACT_SIGNOFF_OUT)/function -j 8

compact-equiv: $(COMPACT_DIR)/design.json
	$(COMPACT_SUBMAKE) equiv

compact-early: $(COMPACT_DIR)/design.json
	$(COMPACT_SUBMAKE) early

compact-power-sources: $(COMPACT_DIR)/design.json
	$(COMPACT_SUBMAKE) power-sources

# Placed floorplan, with the spares that the place stage lists and the pin plan
compact-check-floorplan: $(COMPACT_DIR)/design.json
	$(COMPACT_SUBMAKE) place
	KVG_GRADE_SETTINGS=$(COMPACT_SETTINGS) python3 flow/check_floorplan.py --spares $(COMPACT_DIR)/spares.tsv $(COMPACT_DIR)/place.def

# The floorplan check must reject the placed derivative with one pin moved by a track.
compact-check-floorplan-fails: $(COMPACT_DIR)/design.json
	$(COMPACT_SUBMAKE) place
	python3 tests/move_pin.py $(COMPACT_DIR)/place.def $(COMPACT_DIR)/pins_bad.def --pin 'cons3_error' --dy 0.096
	! KVG_GRADE_SETTINGS=$(COMPACT_SETTINGS) python3 flow/check_floorplan.py --spares $(COMPACT_DIR)/spares.tsv $(COMPACT_DIR)/pins_bad.def > $(COMPACT_DIR)/logs/check_floorplan_bad.log
	grep -q '^FAIL pin_plan: .*cons3_error' $(COMPACT_DIR)/logs/check_floorplan_bad.log
	@echo "floorplan check rejects cons3_error moved by 0.096 um along its edge ($$(tail -1 $(COMPACT_DIR)/logs/check_floorplan_bad.log))"

compact-check-bus-plan: $(COMPACT_DIR)/design.json
	$(COMPACT_SUBMAKE) check-bus-plan

compact-scan-shift: $(COMPACT_DIR)/design.json
	$(COMPACT_SUBMAKE) scan-shift

# Sign-off of the derivative, then our own checks on it
compact-signoff: compact-gds compact-signoff-run
	$(MAKE) compact-checks

compact-signoff-run: $(COMPACT_DIR)/design.json
	$(COMPACT_SUBMAKE) gds
	signoff run $(COMPACT_CONFIG) -D build_dir=$(COMPACT_DIR) -j 8 $(SIGNOFF_FLAGS) --out $(COMPACT_SIGNOFF_OUT)/kvg | tee $(COMPACT_DIR)/logs/signoff.log

compact-checks: compact-check-floorplan compact-scan-shift compact-reset-x compact-reset-x-netlist compact-check-routed compact-hold-compare compact-path-report compact-bus-plan-routed

compact-reset-x: $(COMPACT_DIR)/design.json
	@mkdir -p $(COMPACT_DIR)/simchk
	SIM_RTL_RUN='$(SIM_RTL_RUN)' python3 tests/reset_x.py $(foreach file,$(RTL_FILES),--replace $(file)=$(COMPACT_SRC)/$(file)) --work $(COMPACT_DIR)/simchk/reset 2>&1 | tee $(COMPACT_DIR)/simchk/reset_x.log

compact-reset-x-netlist: $(COMPACT_DIR)/design.json
	$(COMPACT_SUBMAKE) gds
	@mkdir -p $(COMPACT_DIR)/simchk
	SIM_NETLIST_RUN='$(SIM_NETLIST_RUN)' python3 tests/reset_x.py --netlist $(COMPACT_DIR)/final.v --work $(COMPACT_DIR)/simchk/reset_netlist 2>&1 | tee $(COMPACT_DIR)/simchk/reset_x_netlist.log

# Routed floorplan, SLVT share, pin plan and the spares placed with the design
compact-check-routed: $(COMPACT_DIR)/design.json
	$(COMPACT_SUBMAKE) gds
	KVG_GRADE_SETTINGS=$(COMPACT_SETTINGS) python3 flow/check_floorplan.py --routed --spares $(COMPACT_DIR)/spares.tsv $(COMPACT_DIR)/final.def

compact-hold-compare: $(COMPACT_DIR)/design.json
	$(COMPACT_SUBMAKE) hold-report hold-compare

compact-path-report: $(COMPACT_DIR)/design.json
	$(COMPACT_SUBMAKE) path-report

compact-bus-plan-routed: $(COMPACT_DIR)/design.json
	$(COMPACT_SUBMAKE) check-bus-plan-routed

# The derivative's bus plan table from its layout and sign-off run (rewrites $(COMPACT_BUS_PLAN))
compact-bus-plan: $(COMPACT_DIR)/design.json
	$(COMPACT_SUBMAKE) bus-plan-routed BUS_PLAN_RUN='the compact derivative in $(COMPACT_DIR) and its sign-off run' \
	    BUS_PLAN_BENCH='$(COMPACT_SIGNOFF_OUT)/kvg/bench/run.test=workload,period_ns=$(COMPACT_PERIOD_NS).log'

compact-handoff: $(COMPACT_DIR)/design.json
	$(COMPACT_SUBMAKE) gds handoff handoff-check-fails handoff-compare

# The pictures in runs/ are the drawings cut to 32 colors, which keeps them near 100 kB.
compact-picture: $(COMPACT_DIR)/design.json
	$(COMPACT_SUBMAKE) picture picture-routed PICTURE_DIR=$(COMPACT_DIR)/pictures
	convert $(COMPACT_DIR)/pictures/kvg_placed_units.png -colors 32 runs/kvg_compact_placed.png
	convert $(COMPACT_DIR)/pictures/kvg_routed_buses.png -colors 32 runs/kvg_compact_routed.png

endif
