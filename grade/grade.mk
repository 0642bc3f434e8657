# The 1300 MHz grade (release 2.0): the RTL of release 1.2 implemented again
# from synthesis at the grade's period, in the same die and pins, in
# $(GRADE_DIR). The grade's chain is the main Makefile's, run on that folder
# with the grade's design file, constraints and layout settings.

GRADE_DIR := build/kvg_1300
GRADE_SRC := $(GRADE_DIR)/src
GRADE_PATCHES := eco/rtl.patch eco/tb.patch eco/rtl_1_2.patch eco/tb_1_2.patch
GRADE_BENCH_RUNS := +test=first_fault
GRADE_CONFIG := signoff/kvg_1300.toml
GRADE_SETTINGS := grade/settings.tcl
GRADE_PIN_TABLE := grade/pins_1_2.tcl
GRADE_SIGNOFF_OUT := $(GRADE_DIR)/signoff

# The period and the bounds stand in the grade's constraints alone.
GRADE_SDC := constraints/kvg_1300
GRADE_CONSTRAINTS := $(sort $(wildcard $(GRADE_SDC)_*.sdc)) constraints/kvg_common.sdc
GRADE_PERIOD_PS := $(shell sed -n 's/^set core_period \([0-9.]*\)$$/\1/p' $(GRADE_SDC)_grade.sdc)
GRADE_PERIOD_NS := $(shell python3 -c 'print($(GRADE_PERIOD_PS) / 1000)')

GRADE_BUS_PLAN := doc/bus_plan_1300.rst
GRADE_SUBMAKE = $(MAKE) BUILD_DIR=$(GRADE_DIR) BUS_PLAN_DOC=$(GRADE_BUS_PLAN) DESIGN_JSON=$(GRADE_DIR)/design.json SIGNOFF_CONFIG=$(GRADE_CONFIG) \
    SYNTH_SDC=$(GRADE_SDC)_func.sdc CONSTRAINTS='$(GRADE_CONSTRAINTS)' KVG_GRADE_SETTINGS=$(GRADE_SETTINGS) GRADE_FLOW_INPUTS=$(GRADE_PIN_TABLE) \
    SIMCHK_DIR=$(GRADE_DIR)/simchk

# The grade's pins are held to those of release 1.2, whose layouts all keep
# the pins of release 1.0: the placed design in continuous integration, the
# hand-off abstract in sign-off.
GRADE_PIN_REFERENCE_PLACED := build/kvg/place.def
GRADE_PIN_REFERENCE := build/kvg_fix/handoff/kvg.lef

ifneq ($(abspath $(BUILD_DIR)),$(abspath $(GRADE_DIR)))

.PHONY: grade-reset-sweep grade-check-bus-plan grade-reset-x grade-reset-x-netlist grade-check-routed grade-hold-compare grade-path-report grade-bus-plan-routed grade-bus-plan grade-scan-shift grade-pin-table grade-src grade-synth grade-place grade-gds grade-function grade-equiv grade-early grade-check-floorplan \
    grade-pins-placed grade-pins grade-pins-fails grade-signoff grade-checks grade-handoff grade-picture grade-picture-routed \
    grade-pclk-limit grade-memory-latency

# Patched copy of release 1.2
grade-src: $(GRADE_DIR)/design.json

$(GRADE_DIR)/src.inputs: FORCE
	@mkdir -p $(GRADE_DIR)/logs
	@test -n "$(GRADE_PERIOD_PS)" || { echo "$(GRADE_SDC)_grade.sdc sets no core_period"; exit 1; }
	@sha256sum $(DESIGN_JSON) $(RTL_FILES) $(BENCH_FILES) $(GRADE_PATCHES) grade/design_json.py $(GRADE_SDC)_grade.sdc > $@.new
	@echo 'patch -p1 $(GRADE_BENCH_RUNS) $(GRADE_PERIOD_NS)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(GRADE_DIR)/design.json: $(GRADE_DIR)/src.inputs
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r rtl tb $(GRADE_SRC)/
	for patch in $(GRADE_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(GRADE_SRC) < $$patch; done
	python3 grade/design_json.py $(DESIGN_JSON) $@ $(GRADE_SRC) $(GRADE_PERIOD_NS) $(GRADE_SDC)_flow.sdc $(GRADE_BENCH_RUNS)

# Layout stages, in the main chain
grade-synth: $(GRADE_DIR)/design.json
	$(GRADE_SUBMAKE) synth

grade-place: $(GRADE_DIR)/design.json
	$(GRADE_SUBMAKE) place

grade-gds: $(GRADE_DIR)/design.json
	$(GRADE_SUBMAKE) gds

# The locked testbench of release 1.2 at the grade's period
grade-function: $(GRADE_DIR)/design.json
	signoff run $(GRADE_CONFIG) -D build_dir=$(GRADE_DIR) --only lock,design,bench --out $(GRADE_SIGNOFF_OUT)/function -j 8

grade-equiv: $(GRADE_DIR)/design.json
	$(GRADE_SUBMAKE) equiv

grade-early: $(GRADE_DIR)/design.json
	$(GRADE_SUBMAKE) early

# Placed floorplan, with the spares that the place stage lists
grade-check-floorplan: $(GRADE_DIR)/design.json
	$(GRADE_SUBMAKE) place
	python3 flow/check_floorplan.py --spares $(GRADE_DIR)/spares.tsv $(GRADE_DIR)/place.def

grade-scan-shift: $(GRADE_DIR)/design.json
	$(GRADE_SUBMAKE) scan-shift

# Pins against release 1.2
# The grade places its pins from a table of the layout of release 1.2, which
# grade-pin-table writes again from the fix's final layout.
grade-pin-table: $(FIX_DIR)/final.def
	python3 flow/pin_table.py $< $(GRADE_PIN_TABLE)

grade-pins-placed: $(GRADE_DIR)/design.json
	$(GRADE_SUBMAKE) place
	$(MAKE) place
	python3 flow/compare_pins.py $(GRADE_PIN_REFERENCE_PLACED) $(GRADE_DIR)/place.def

grade-pins: $(GRADE_DIR)/handoff/kvg.lef
	$(MAKE) fix-handoff
	python3 flow/compare_pins.py $(GRADE_PIN_REFERENCE) $(GRADE_DIR)/handoff/kvg.lef

# The comparison must reject the grade's placed design with one pin moved by a track.
grade-pins-fails: $(GRADE_DIR)/design.json
	$(GRADE_SUBMAKE) place
	$(MAKE) place
	python3 tests/move_pin.py $(GRADE_DIR)/place.def $(GRADE_DIR)/pins_bad.def --pin 'cons2_error' --dy 0.144
	! python3 flow/compare_pins.py $(GRADE_PIN_REFERENCE_PLACED) $(GRADE_DIR)/pins_bad.def > $(GRADE_DIR)/logs/compare_pins_bad.log
	grep -q '^FAIL pin cons2_error: ' $(GRADE_DIR)/logs/compare_pins_bad.log
	@echo "pin comparison rejects cons2_error moved by 0.144 um along its edge ($$(tail -1 $(GRADE_DIR)/logs/compare_pins_bad.log))"

# Sign-off of the grade, then our own checks on it
grade-signoff: $(GRADE_DIR)/design.json
	$(GRADE_SUBMAKE) gds
	signoff run $(GRADE_CONFIG) -D build_dir=$(GRADE_DIR) -j 8 $(SIGNOFF_FLAGS) --out $(GRADE_SIGNOFF_OUT)/kvg | tee $(GRADE_DIR)/logs/signoff.log
	$(MAKE) grade-checks

# The comparison with release 1.2's abstract (grade-pins) runs once the chain
# has built it, after both sign-offs.
grade-checks: grade-reset-sweep grade-pclk-limit grade-memory-latency grade-scan-shift grade-reset-x grade-reset-x-netlist grade-check-routed grade-hold-compare grade-path-report grade-bus-plan-routed

grade-reset-x: $(GRADE_DIR)/design.json
	@mkdir -p $(GRADE_DIR)/simchk
	SIM_RTL_RUN='$(SIM_RTL_RUN)' python3 tests/reset_x.py $(foreach file,$(RTL_FILES),--replace $(file)=$(GRADE_SRC)/$(file)) --work $(GRADE_DIR)/simchk/reset 2>&1 | tee $(GRADE_DIR)/simchk/reset_x.log

grade-reset-x-netlist: $(GRADE_DIR)/design.json
	$(GRADE_SUBMAKE) gds
	@mkdir -p $(GRADE_DIR)/simchk
	SIM_NETLIST_RUN='$(SIM_NETLIST_RUN)' python3 tests/reset_x.py --netlist $(GRADE_DIR)/final.v --work $(GRADE_DIR)/simchk/reset_netlist 2>&1 | tee $(GRADE_DIR)/simchk/reset_x_netlist.log

# Routed floorplan, SLVT share and the spares placed with the design
grade-check-routed: $(GRADE_DIR)/design.json
	$(GRADE_SUBMAKE) gds
	python3 flow/check_floorplan.py --routed --spares $(GRADE_DIR)/spares.tsv $(GRADE_DIR)/final.def

grade-hold-compare: $(GRADE_DIR)/design.json
	$(GRADE_SUBMAKE) hold-report hold-compare

grade-path-report: $(GRADE_DIR)/design.json
	$(GRADE_SUBMAKE) path-report

grade-bus-plan-routed: $(GRADE_DIR)/design.json
	$(GRADE_SUBMAKE) check-bus-plan-routed

# The placed design against the grade's table, in continuous integration
grade-check-bus-plan: $(GRADE_DIR)/design.json
	$(GRADE_SUBMAKE) check-bus-plan

# The grade's bus plan table from its layout and sign-off run (rewrites $(GRADE_BUS_PLAN))
grade-bus-plan: $(GRADE_DIR)/design.json
	$(GRADE_SUBMAKE) bus-plan-routed BUS_PLAN_RUN='the 1300 MHz grade in $(GRADE_DIR) and its sign-off run' \
	    BUS_PLAN_BENCH='$(GRADE_SIGNOFF_OUT)/kvg/bench/run.test=workload,period_ns=$(GRADE_PERIOD_NS).log'

# The core reset sweep of first_fault, counted in core cycles for 833 ps,
# stops short of the report handshake at the grade's period (design review
# G12). A copy of the locked testbench with the sweep widened to 108 cycles and
# pulses to 110 runs every bench run on the grade's RTL.
GRADE_SWEEP_DIR := $(GRADE_DIR)/reset_sweep

grade-reset-sweep: $(GRADE_DIR)/design.json
	rm -rf $(GRADE_SWEEP_DIR)
	mkdir -p $(GRADE_SWEEP_DIR)
	cp -r $(GRADE_SRC) $(GRADE_SWEEP_DIR)/src
	patch -p1 --no-backup-if-mismatch -d $(GRADE_SWEEP_DIR)/src < tests/cases/reset_sweep_1300.patch
	python3 grade/design_json.py $(DESIGN_JSON) $(GRADE_SWEEP_DIR)/design.json $(GRADE_SWEEP_DIR)/src $(GRADE_PERIOD_NS) $(GRADE_SDC)_flow.sdc $(GRADE_BENCH_RUNS)
	signoff run $(GRADE_CONFIG) -D build_dir=$(GRADE_SWEEP_DIR) --only bench --out $(GRADE_SWEEP_DIR)/signoff -j 8 | tee $(GRADE_SWEEP_DIR)/signoff.log
	grep -h 'report_core_reset:' $(GRADE_SWEEP_DIR)/signoff/bench/run.test=first_fault*.log

# Limits in time (design review G8 and G9)
# The settle count after a core reset and the sixteen slots are counted in
# core cycles, so their limits in time shrink with the period. The event
# crossing's unit bench runs at the slowest pclk of each grade, taking the
# periods from the constraints, and must reject the grade at 80 MHz by the
# specification's rule and lose events at 40 MHz. The memory latency runs take
# a copy of the locked testbench whose workload sets its latency by plusarg.
CORE_PERIOD_NS := $(shell python3 -c "print($$(sed -n 's/^set core_period \([0-9.]*\)$$/\1/p' constraints/kvg_func.sdc) / 1000)")
HANDSHAKE_DIR := $(GRADE_DIR)/event_handshake
HANDSHAKE_RTL := kvg_sync2 kvg_reset_sync kvg_event_sync

# $(call event_handshake,NAME,CORE_NS,PCLK_NS) runs the unit bench into NAME.log.
define event_handshake
$(SIM_RTL_RUN) -f $(HANDSHAKE_DIR)/files.f --top event_handshake_tb +period_ns=$(2) +pclk_ns=$(3) > $(HANDSHAKE_DIR)/$(1).log 2>&1
endef

grade-pclk-limit: $(GRADE_DIR)/design.json
	rm -rf $(HANDSHAKE_DIR)
	mkdir -p $(HANDSHAKE_DIR)
	printf '%s\n' $(foreach module,$(HANDSHAKE_RTL),$(abspath $(GRADE_SRC)/rtl/$(module).sv)) $(abspath tests/event_handshake_tb.sv) > $(HANDSHAKE_DIR)/files.f
	$(call event_handshake,grade_86mhz,$(GRADE_PERIOD_NS),11.628) || { tail -5 $(HANDSHAKE_DIR)/grade_86mhz.log; exit 1; }
	$(call event_handshake,release_1_2_80mhz,$(CORE_PERIOD_NS),12.5) || { tail -5 $(HANDSHAKE_DIR)/release_1_2_80mhz.log; exit 1; }
	! $(call event_handshake,grade_80mhz,$(GRADE_PERIOD_NS),12.5)
	grep -q ' 0 lost, 0 duplicated, [1-9][0-9]* short of the rule' $(HANDSHAKE_DIR)/grade_80mhz.log
	! $(call event_handshake,grade_40mhz,$(GRADE_PERIOD_NS),25.0)
	grep -q ' [1-9][0-9]* lost, ' $(HANDSHAKE_DIR)/grade_40mhz.log
	@grep -h 'event handshake:' $(HANDSHAKE_DIR)/grade_86mhz.log $(HANDSHAKE_DIR)/release_1_2_80mhz.log $(HANDSHAKE_DIR)/grade_80mhz.log $(HANDSHAKE_DIR)/grade_40mhz.log

# The workload at 950 cycles of memory latency (731 ns at the grade's period)
# must keep one tile every 64 cycles, and at 1,000 cycles (769 ns) must not.
GRADE_LATENCY_DIR := $(GRADE_DIR)/memory_latency
GRADE_LATENCY_CYCLES := 950
GRADE_LATENCY_BAD_CYCLES := 1000

grade-memory-latency: $(GRADE_DIR)/design.json
	rm -rf $(GRADE_LATENCY_DIR)
	mkdir -p $(GRADE_LATENCY_DIR)
	cp -r $(GRADE_SRC) $(GRADE_LATENCY_DIR)/src
	patch -p1 --no-backup-if-mismatch -d $(GRADE_LATENCY_DIR)/src < tests/cases/workload_latency.patch
	python3 grade/design_json.py $(DESIGN_JSON) $(GRADE_LATENCY_DIR)/all.json $(GRADE_LATENCY_DIR)/src $(GRADE_PERIOD_NS) $(GRADE_SDC)_flow.sdc $(GRADE_BENCH_RUNS)
	python3 tests/bench_runs.py $(GRADE_LATENCY_DIR)/all.json $(GRADE_LATENCY_DIR)/good/design.json +workload_latency=$(GRADE_LATENCY_CYCLES) --test workload
	python3 tests/bench_runs.py $(GRADE_LATENCY_DIR)/all.json $(GRADE_LATENCY_DIR)/bad/design.json +workload_latency=$(GRADE_LATENCY_BAD_CYCLES) --test workload
	signoff run $(GRADE_CONFIG) -D build_dir=$(GRADE_LATENCY_DIR)/good --only bench --out $(GRADE_LATENCY_DIR)/good/signoff -j 2 | tee $(GRADE_LATENCY_DIR)/good.log
	signoff run $(GRADE_CONFIG) -D build_dir=$(GRADE_LATENCY_DIR)/bad --only bench --out $(GRADE_LATENCY_DIR)/bad/signoff -j 2 | tee $(GRADE_LATENCY_DIR)/bad.log
	python3 tests/tile_interval.py $(GRADE_LATENCY_DIR)/good/signoff/bench --max 64
	! python3 tests/tile_interval.py $(GRADE_LATENCY_DIR)/bad/signoff/bench --max 64

grade-handoff: $(GRADE_DIR)/design.json
	$(GRADE_SUBMAKE) gds handoff handoff-check-fails handoff-compare

grade-picture: $(GRADE_DIR)/design.json
	$(GRADE_SUBMAKE) picture picture-routed

$(GRADE_DIR)/handoff/kvg.lef: $(GRADE_DIR)/design.json
	$(GRADE_SUBMAKE) handoff


endif
