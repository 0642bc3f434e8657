# Commands of the four design tools, included by the Makefile

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

SYNTH_THREADS := 8
PNR_THREADS := 8
EQUIV_THREADS := 4

# Versions go into every stage's input record, so a new tool redoes its stages.
SYNTH_VERSION := $(shell gatesyn --version)
PNR_VERSION := $(shell laypnr --version)
EQUIV_VERSION := $(shell eqcheck --version)
SIM_VERSION := $(shell poppy --version)

# Synthesis: $(SYNTH_RUN) BUILD_DIR RTL_LIST SDC
SYNTH_RUN = SYNTH_THREADS=$(SYNTH_THREADS) gatesyn tools/synth.tcl
SYNTH_SCRIPTS = tools/synth.tcl

# Place and route: $(PNR_RUN) SCRIPT, from the repository root
# The hooks replace procedures of flow/lib.tcl where the layout tool has options of its own.
PNR_HOOKS := tools/pnr_hooks.tcl
PNR_RUN = PNR_HOOKS=$(PNR_HOOKS) laypnr -no_init -no_splash -exit -threads $(PNR_THREADS)

# The functional ECO adds hooks of its own: $(ECO_PNR_RUN) SCRIPT
ECO_HOOKS := tools/eco_hooks.tcl
ECO_PNR_RUN = ECO_HOOKS=$(ECO_HOOKS) $(PNR_RUN)

# Equivalence reference: $(REF_RUN) OUTPUT RTL_FILES
REF_RUN = gatesyn ref --top kvg \
    --lib $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
    --lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
    --lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
    --blackbox fakeram_256x128 --blackbox fakeregfile_64x64 \
    --remove-port scan_out -o

# Equivalence: $(EQUIV_JOB) FOLDER REFERENCE NETLIST HINTS, then $(EQUIV_RUN) inside FOLDER
EQUIV_JOB = EQUIV_THREADS=$(EQUIV_THREADS) tclsh tools/equiv_job.tcl
EQUIV_RUN = eqcheck --config job.yaml
EQUIV_SCRIPTS = tools/equiv_job.tcl

# Simulation: $(SIM_RUN) -f FILE_LIST --top TOP
SIM_RUN = poppy sim

# Every tool the flow calls must be installed
tools-check:
	@for tool in gatesyn laypnr eqcheck poppy; do \
	    command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
.PHONY: tools-check
