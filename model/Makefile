# Murphi models of the slot protocol and the scheduler pipeline

BUILD ?= ../build/model
RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16
THREADS ?= 4
TIMEOUT ?= 300

RUNS := protocol protocol_liveness scheduler_la2 scheduler_la4 scheduler_liveness
SEEDED := protocol_free_early scheduler_r1

# run name, model, constant overrides (name=value ...)
protocol := slot_protocol PROVE_LIVENESS=0
protocol_liveness := slot_protocol TILES=2 BEATS=2 EXTRA=1
scheduler_la2 := scheduler LOOKAHEAD=2 PROVE_LIVENESS=0
scheduler_la4 := scheduler LOOKAHEAD=4 PROVE_LIVENESS=0
scheduler_liveness := scheduler LOOKAHEAD=2 TILES=2 BEATS=2 BANKS=2
protocol_free_early := slot_protocol PROVE_LIVENESS=0 FREE_NEEDS_DONE=0
scheduler_r1 := scheduler LOOKAHEAD=2 PROVE_LIVENESS=0 JOIN_ACROSS_CYCLES=0

# the error each seeded run must report
protocol_free_early_error := slot allocated while its burst is not done
scheduler_r1_error := use count equals the unfinished

model = $(firstword $($(1)))
settings = $(wordlist 2,99,$($(1)))
setting_name = $(word 1,$(subst =, ,$(1)))
setting_value = $(word 2,$(subst =, ,$(1)))
overrides = $(foreach setting,$(settings),-e 's/^  $(call setting_name,$(setting)): .*;$$/  $(call setting_name,$(setting)): $(call setting_value,$(setting));/')

.PHONY: all seeded clean $(RUNS) $(SEEDED)

all: $(RUNS)

seeded: $(SEEDED)

$(BUILD):
	mkdir -p $@

# Constants are switched in a copy, because Murphi has no command-line defines.
$(BUILD)/%.m: FORCE | $(BUILD)
	sed $(call overrides,$*) $(call model,$*).m > $@
	@for setting in $(call settings,$*); do \
	  grep -q "^  $${setting%%=*}: $${setting#*=};" $@ || { echo "no constant $$setting in $(call model,$*).m"; rm -f $@; exit 1; }; \
	done

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuttering --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(RUNS): %: $(BUILD)/%.bin
	@echo "model $*: $($*)"
	@status=0; timeout $(TIMEOUT) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	grep -E 'states, |hit [0-9]+ times|not hit' $(BUILD)/$*.log; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log; then \
	  grep -A3 'error trace for' $(BUILD)/$*.log; \
	  echo "model $*: FAIL (exit $$status, log $(BUILD)/$*.log)"; exit 1; \
	fi; \
	echo "model $*: pass"

$(SEEDED): %: $(BUILD)/%.bin
	@echo "seeded bug $*: $($*)"
	@status=0; timeout $(TIMEOUT) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "seeded bug $*: FAIL (time-out)"; exit 1; fi; \
	if [ $$status -ne 0 ] && grep -q '$($*_error)' $(BUILD)/$*.log; then \
	  grep -A2 'error trace for' $(BUILD)/$*.log; grep -E 'states, ' $(BUILD)/$*.log; \
	  echo "seeded bug $*: found, as it must be"; \
	else \
	  echo "seeded bug $*: FAIL (not found, exit $$status, log $(BUILD)/$*.log)"; exit 1; \
	fi

FORCE:

clean:
	rm -f $(foreach run,$(RUNS) $(SEEDED),$(BUILD)/$(run).m $(BUILD)/$(run).c $(BUILD)/$(run).bin $(BUILD)/$(run).log)
