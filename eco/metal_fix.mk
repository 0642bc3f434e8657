# Release 1.2, second step: the fix of the short core reset (design review E2),
# made in metal only on the spare database in $(SPARE_DIR). Its RTL and
# testbench patches go on top of those of release 1.1, and the layout goes to
# $(FIX_DIR).

FIX_DIR := build/kvg_fix
FIX_SRC := $(FIX_DIR)/src
FIX_PATCHES := $(ECO_PATCHES) eco/rtl_1_2.patch eco/tb_1_2.patch
FIX_BENCH_RUNS := $(ECO_BENCH_RUNS)
FIX_CONFIG := signoff/kvg_fix.toml
FIX_SIGNOFF_OUT := $(FIX_DIR)/signoff
FIX_SUBMAKE = $(MAKE) BUILD_DIR=$(FIX_DIR) $(foreach file,final.odb final.def final.v final.gds synth.v,-o $(FIX_DIR)/$(file))
FIX_RTL_FILES = $(patsubst rtl/%,$(FIX_SRC)/rtl/%,$(RTL_FILES))

# The spare types that the patch may be mapped to, and where it goes in
FIX_GATES := XOR2xp5_ASAP7_75t_L XNOR2xp5_ASAP7_75t_L NAND2xp5_ASAP7_75t_L NOR2xp33_ASAP7_75t_L AND2x2_ASAP7_75t_L \
    OA21x2_ASAP7_75t_L AO21x1_ASAP7_75t_L AO22x1_ASAP7_75t_L INVx1_ASAP7_75t_L BUFx4_ASAP7_75t_L
FIX_PATCH_ARGS := --module kvg_event_sync --instance event_sync --new-register settle_count \
    --source-register acknowledge_synchronizer.q --replacement acknowledge_seen --reset-register core_reset_sync.rst_n_out
FIX_PATCH_RTL = $(FIX_SRC)/rtl/kvg_event_sync.sv $(FIX_SRC)/rtl/kvg_sync2.sv

ifeq ($(filter $(abspath $(BUILD_DIR)),$(abspath $(ECO_DIR) $(SPARE_DIR) $(FIX_DIR))),)

.PHONY: fix-src fix-synth fix-layout fix-gds fix-function fix-signoff fix-signoff-run fix-checks fix-scan-shift fix-reset-x fix-reset-x-netlist fix-check-routed fix-hold-compare fix-bus-plan-routed fix-mutants fix-mutants-fails fix-bus-plan fix-handoff fix-picture fix-picture-routed

# Patched copies
fix-src: $(FIX_DIR)/design.json

$(FIX_DIR)/src.inputs: FORCE
	@mkdir -p $(FIX_DIR)/logs
	@sha256sum $(DESIGN_JSON) $(RTL_FILES) $(BENCH_FILES) $(FIX_PATCHES) eco/design_json.py > $@.new
	@echo 'patch -p1 $(FIX_BENCH_RUNS)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FIX_DIR)/design.json: $(FIX_DIR)/src.inputs
	rm -rf $(FIX_SRC)
	mkdir -p $(FIX_SRC)
	cp -r rtl tb $(FIX_SRC)/
	for patch in $(FIX_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(FIX_SRC) < $$patch; done
	python3 eco/design_json.py $(DESIGN_JSON) $@ $(FIX_SRC) $(FIX_BENCH_RUNS)

# Synthesis of the patched RTL, for the equivalence checks only
fix-synth: $(FIX_DIR)/synth.v

$(FIX_DIR)/synth.inputs: $(FIX_DIR)/design.json FORCE
	@sha256sum $(FIX_DIR)/design.json $(FIX_RTL_FILES) $(CONSTRAINTS) $(SYNTH_SCRIPTS) tools/tools.mk > $@.new
	@echo '$(SYNTH_VERSION) $(SYNTH_RUN)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FIX_DIR)/synth.v: $(FIX_DIR)/synth.inputs
	printf '%s\n' $(FIX_RTL_FILES) > $(FIX_DIR)/rtl.f
	$(SYNTH_RUN) $(FIX_DIR) $(FIX_DIR)/rtl.f constraints/kvg_func.sdc 2>&1 | tee $(FIX_DIR)/logs/synth.log
	test -s $@

# The changed logic mapped onto the spare types
$(FIX_DIR)/spare_patch.tcl: $(FIX_DIR)/design.json flow/spare_patch.py
	python3 flow/spare_patch.py --rtl $(FIX_PATCH_RTL) $(FIX_PATCH_ARGS) --gates $(FIX_GATES) \
	    --liberty $(ECO_LIBERTY) --work $(FIX_DIR)/patch --out $@ 2>&1 | tee $(FIX_DIR)/logs/spare_patch.log
	test -s $@

# The fix on the spare database
fix-layout: $(FIX_DIR)/final.odb

$(FIX_DIR)/layout.inputs: $(SPARE_DIR)/final.odb $(SPARE_DIR)/spares.tsv $(FIX_DIR)/spare_patch.tcl FORCE
	@sha256sum $(SPARE_DIR)/final.odb $(SPARE_DIR)/spares.tsv $(SPARE_DIR)/scan_chains.txt $(FIX_DIR)/spare_patch.tcl $(CONSTRAINTS) $(FLOW_COMMON) $(ECO_HOOKS) flow/metal_eco.tcl flow/clock_report.tcl tools/tools.mk > $@.new
	@echo '$(PNR_VERSION) $(ECO_PNR_RUN)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FIX_DIR)/final.odb: $(FIX_DIR)/layout.inputs
	rm -f $(FIX_DIR)/final.odb $(FIX_DIR)/final.def $(FIX_DIR)/final.v $(FIX_DIR)/scan_chains.txt
	BUILD_DIR=$(FIX_DIR) BASE_DIR=$(SPARE_DIR) $(ECO_PNR_RUN) flow/metal_eco.tcl 2>&1 | tee $(FIX_DIR)/logs/metal_eco.log
	test -s $@ && test -s $(FIX_DIR)/final.def && test -s $(FIX_DIR)/final.v && test -s $(FIX_DIR)/scan_chains.txt && test -s $(FIX_DIR)/spares_used.tsv

$(FIX_DIR)/final.def $(FIX_DIR)/final.v $(FIX_DIR)/scan_chains.txt $(FIX_DIR)/spares_used.tsv: $(FIX_DIR)/final.odb
	test -s $@

fix-gds: $(FIX_DIR)/final.gds

$(FIX_DIR)/gds.inputs: $(FIX_DIR)/final.def FORCE
	@sha256sum $(FIX_DIR)/final.def flow/gds.py > $@.new
	@echo '$(shell klayout -v)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FIX_DIR)/final.gds: $(FIX_DIR)/gds.inputs
	rm -f $@
	BUILD_DIR=$(FIX_DIR) klayout -zz -r flow/gds.py 2>&1 | tee $(FIX_DIR)/logs/gds.log
	test -s $@

# The patched testbench on the patched RTL, in continuous integration
fix-function: $(FIX_DIR)/design.json
	signoff run $(FIX_CONFIG) -D build_dir=$(FIX_DIR) -D base_dir=$(SPARE_DIR) --only lock,design,bench --out $(FIX_SIGNOFF_OUT)/function -j 8

# Sign-off of the fix, then our own checks on it
fix-signoff: $(FIX_DIR)/final.gds $(FIX_DIR)/design.json $(FIX_DIR)/synth.v
	$(MAKE) fix-signoff-run
	$(MAKE) fix-checks

# The command alone, on a layout that is built already
fix-signoff-run:
	signoff run $(FIX_CONFIG) -D build_dir=$(FIX_DIR) -D base_dir=$(SPARE_DIR) -j 8 $(SIGNOFF_FLAGS) --out $(FIX_SIGNOFF_OUT)/kvg | tee $(FIX_DIR)/logs/signoff.log

fix-checks: fix-scan-shift fix-reset-x fix-reset-x-netlist fix-check-routed fix-hold-compare fix-bus-plan-routed fix-mutants fix-mutants-fails

fix-scan-shift: $(FIX_DIR)/final.v $(FIX_DIR)/scan_chains.txt
	@mkdir -p $(FIX_DIR)/simchk
	SIM_NETLIST_RUN='$(SIM_NETLIST_RUN)' python3 tests/scan_shift.py $(FIX_DIR)/final.v --chains $(FIX_DIR)/scan_chains.txt --work $(FIX_DIR)/simchk/scan 2>&1 | tee $(FIX_DIR)/simchk/scan_shift.log

fix-reset-x: $(FIX_DIR)/design.json
	@mkdir -p $(FIX_DIR)/simchk
	SIM_RTL_RUN='$(SIM_RTL_RUN)' python3 tests/reset_x.py $(foreach file,$(RTL_FILES),--replace $(file)=$(FIX_SRC)/$(file)) --work $(FIX_DIR)/simchk/reset 2>&1 | tee $(FIX_DIR)/simchk/reset_x.log

fix-reset-x-netlist: $(FIX_DIR)/final.v
	@mkdir -p $(FIX_DIR)/simchk
	SIM_NETLIST_RUN='$(SIM_NETLIST_RUN)' python3 tests/reset_x.py --netlist $(FIX_DIR)/final.v --work $(FIX_DIR)/simchk/reset_netlist 2>&1 | tee $(FIX_DIR)/simchk/reset_x_netlist.log

fix-check-routed: $(FIX_DIR)/final.def
	python3 flow/check_floorplan.py --routed --spares $(SPARE_DIR)/spares.tsv $(FIX_DIR)/final.def

fix-hold-compare: $(FIX_DIR)/final.odb
	$(FIX_SUBMAKE) hold-compare

fix-bus-plan-routed: $(FIX_DIR)/final.odb
	$(FIX_SUBMAKE) check-bus-plan-routed

# Mutants of the changed logic: each must fail the fix's testbench. The check
# must also report a mutant that changes only a comment as a survivor.
FIX_MUTANTS := $(sort $(wildcard tests/cases/eco_1_2_mutants/*.patch))

fix-mutants: $(FIX_DIR)/design.json
	python3 tests/eco_mutants.py $(FIX_MUTANTS) --source $(FIX_SRC) $(addprefix --run ,$(FIX_BENCH_RUNS)) --work $(FIX_DIR)/mutants 2>&1 | tee $(FIX_DIR)/logs/fix_mutants.log

fix-mutants-fails: $(FIX_DIR)/design.json
	! python3 tests/eco_mutants.py tests/cases/eco_mutant_survivor.patch --source $(FIX_SRC) $(addprefix --run ,$(FIX_BENCH_RUNS)) --work $(FIX_DIR)/mutants_bad > $(FIX_DIR)/logs/fix_mutants_bad.log 2>&1
	grep -q '^eco_mutant_survivor survived: every bench run passed$$' $(FIX_DIR)/logs/fix_mutants_bad.log
	@echo "mutant check reports the comment-only mutant as a survivor"

# The bus plan's table from the fix's layout and its sign-off run (rewrites doc/bus_plan.rst)
fix-bus-plan: $(FIX_DIR)/final.odb
	$(FIX_SUBMAKE) bus-plan-routed BUS_PLAN_RUN='the metal-only fix of release 1.2 in $(FIX_DIR) and its sign-off run'

# Hand-off views of the fix's layout, read back and compared with the block
fix-handoff: $(FIX_DIR)/final.gds
	$(FIX_SUBMAKE) handoff handoff-check-fails handoff-compare

# The routed picture of the fix's layout. Its rule lies in the main Makefile,
# whose chain would rebuild release 1.0 into the fix's folder from synthesis
# on: the submake takes the fix's layout files as they are.
fix-picture-routed: $(FIX_DIR)/final.def
	$(FIX_SUBMAKE) picture-routed

fix-picture: $(FIX_DIR)/kvg_spares.png

$(FIX_DIR)/kvg_spares.png: $(FIX_DIR)/final.def $(FIX_DIR)/spares_used.tsv flow/picture_spares.tcl flow/settings.tcl
	rm -f $@
	BUILD_DIR=$(FIX_DIR) SPARES=$(SPARE_DIR)/spares.tsv SPARES_USED=$(FIX_DIR)/spares_used.tsv PICTURE=$@ PICTURE_LABEL="$(PICTURE_LABEL)" $(PICTURE_RUN) flow/picture_spares.tcl 2>&1 | tee $(FIX_DIR)/logs/picture_spares.log
	test -s $@

endif
