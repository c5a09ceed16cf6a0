# Testbench command lines: Verilator as sign-off builds the bench, and Poppy
# in four states. The runs are the bench plusargs of designs/bpu_top-REV.json.

VERILATOR ?= verilator
POPPY ?= poppy
SIM_BUILD = $(BUILD)/sim
SIM_PERIOD_NS ?= 1.176
SIM_TIMEOUT ?= 300

BENCH_SOURCES = tb/bpu_model_pkg.sv tb/bpu_bench_pkg.sv tb/bpu_tb.sv
MACRO_MODELS = models/fakeregfile_128x64.v models/fakeregfile_64x64.v

# The clock gate wrapper instantiates the kit's ICG cell, whose model is read
# where the platform keeps it.
KIT_SEQ_MODEL = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

VERILATOR_FLAGS = --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-UNOPTFLAT -Wno-SPECIFYIGN \
  --top-module bpu_tb -j 4

# Runs that must fail, each on one rule of the bench or of the model, with
# the message that must name it
BENCH_FAULTS = "+test=workload +inject=prediction|prediction of the request" \
  "+test=workload +inject=register|register 0x.. read" \
  "+test=workload +inject=alternation|contract: thread . presented in two consecutive cycles" \
  "+test=workload +inject=model|model self-test" \
  "+test=random +seed=1 +inject=flight|contract: block ID .* given out again" \
  "+test=random +seed=1 +inject=restore|contract: thread 0 presented . cycles after its flush" \
  "+test=tables +inject=ladder|ladder: slot . climbed to table" \
  "+test=core_reset +inject=early|contract: request in cycle [0-9]*, before cycle F" \
  "+test=core_reset +inject=short_reset|contract: core reset held" \
  "+test=ids +inject=ids|ids: refill block 0 has ID" \
  "+test=reset_phase +inject=reset_phase|reset_phase: request in cycle F-1" \
  "+test=aging_forward +inject=aging_forward|aging_forward: read in cycle .* useful" \
  "+test=aging_older +inject=aging_older|aging_older: read in cycle .* useful" \
  "+test=duplicates +inject=duplicates|duplicates: probe 0 saw table 0 way 0" \
  "+test=workload +inject=ack_rise|cfg_ack rose with no access waiting" \
  "+test=registers +inject=ack_edge|cfg_ack changed to . .* ns after a rising cfg_clk edge" \
  "+test=cfg_reset +inject=ack_release|cfg_ack rose at cfg_clk edge 5 after a reset's release, before edge 6" \
  "+test=watchdog|watchdog: no verdict"

# Every run of $(1) (a file of plusargs, one run a line) with the command
# $(2), logs in folder $(3). A run passes on exit 0 with BENCH PASS and no
# BENCH FAIL.
define sim_runs
test -s $(1) || { echo "no bench runs in $(1)"; exit 1; }; \
failed=0; \
while read -r args; do \
  name=$$(echo $$args | tr -d '+' | tr ' ' ','); \
  log=$(3)/$$name.log; \
  start=$$(date +%s.%N); \
  timeout $(SIM_TIMEOUT) $(2) $$args +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1 </dev/null; code=$$?; \
  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
  if [ $$code = 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then verdict=pass; else verdict=fail; fi; \
  if [ $$verdict = pass ]; then printf 'PASS %-40s %6.2f s  %s\n' "$$args" $$seconds "$$(grep -m1 '^checks:' $$log)"; \
  else printf 'FAIL %-40s %6.2f s  %s\n' "$$args" $$seconds "$$(grep -m1 -E '^ERROR|%Error|BENCH FAIL' $$log)"; failed=1; fi; \
done < $(1); \
test $$failed = 0
endef

define sim_rules
SIM_$(1) = $(SIM_BUILD)/$(1)

$$(SIM_$(1))/runs.txt: designs/bpu_top-$(1).json
	mkdir -p $$(@D)
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $$< > $$@

$$(SIM_$(1))/verilator/bench: $$(call top_rtl,$(1)) $(MACRO_MODELS) $(BENCH_SOURCES)
	rm -rf $$(@D) && mkdir -p $$(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) -Mdir $$(@D)/obj -o ../bench $$^ $(KIT_SEQ_MODEL) > $$(@D)/build.log 2>&1 \
	  || { grep -m5 '%Error' $$(@D)/build.log; tail -5 $$(@D)/build.log; exit 1; }
	test -x $$@

$$(SIM_$(1))/poppy/files.f: $$(call top_rtl,$(1)) $(MACRO_MODELS) $(BENCH_SOURCES)
	mkdir -p $$(@D)
	printf '%s\n' $$^ $(KIT_SEQ_MODEL) > $$@

.PHONY: sim-$(1) sim-poppy-$(1)
sim-$(1): $$(SIM_$(1))/verilator/bench $$(SIM_$(1))/runs.txt
	@$$(call sim_runs,$$(SIM_$(1))/runs.txt,$$<,$$(SIM_$(1))/verilator)

sim-poppy-$(1): $$(SIM_$(1))/poppy/files.f $$(SIM_$(1))/runs.txt
	@$$(call sim_runs,$$(SIM_$(1))/runs.txt,$(POPPY) sim -f $$< --top bpu_tb --timescale 1ns/1ps --cache $$(SIM_$(1))/poppy/cache,$$(SIM_$(1))/poppy)

# the bench's own checks, each seen to fail on a bad input
.PHONY: sim-faults-$(1)
sim-faults-$(1): $$(SIM_$(1))/verilator/bench $(SIM_BUILD)/faults.txt
	@mkdir -p $$(SIM_$(1))/faults; \
	failed=0; \
	while IFS='|' read -r args message; do \
	  log=$$(SIM_$(1))/faults/$$$$(echo $$$$args | tr -d '+' | tr ' ' ',').log; \
	  timeout $(SIM_TIMEOUT) $$< $$$$args +period_ns=$(SIM_PERIOD_NS) > $$$$log 2>&1 </dev/null; code=$$$$?; \
	  if [ $$$$code != 0 ] && grep -q 'BENCH FAIL' $$$$log && grep -q -- "$$$$message" $$$$log; then echo "fails as it must ($(1)): $$$$args"; \
	  else echo "NOT CAUGHT ($(1)): $$$$args, no \"$$$$message\" ($$$$log)"; failed=1; fi; \
	done < $(SIM_BUILD)/faults.txt; \
	test $$$$failed = 0
endef

$(foreach revision,$(REVISIONS),$(eval $(call sim_rules,$(revision))))

$(SIM_BUILD)/faults.txt: tools/sim.mk
	mkdir -p $(@D)
	printf '%s\n' $(BENCH_FAULTS) > $@

.PHONY: sim sim-poppy sim-all sim-faults
sim: sim-base
sim-poppy: sim-poppy-base
sim-all: $(addprefix sim-,$(REVISIONS)) $(addprefix sim-poppy-,$(REVISIONS))
sim-faults: $(addprefix sim-faults-,$(REVISIONS))

