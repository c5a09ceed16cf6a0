# Command lines of the project's own checks beyond sign-off

# The checks read what the flows or the last sign-off runs left and rebuild
# nothing, so no layout is a prerequisite. A layout stage whose sources have
# changed would otherwise run again under a check.

LAYPNR ?= laypnr
POPPY ?= poppy
CHECK_THREADS ?= 4
CHECK_TIMEOUT ?= 900
CHECKS_DIR = $(BUILD)/work/checks

# flow: the latest layout of each level in its build folder; signoff: the
# layout and parasitics of each level's last whole sign-off run
CHECK_SOURCE ?= flow

# Layout, netlist and parasitics of $(1) (bpu_part or bpu_top), revision $(2),
# corner $(3). Before routing, the partition's netlist and placement
# parasitics are those of its views, and clocks stay ideal until the top has
# a tree.
ifeq ($(CHECK_SOURCE),signoff)
check_def = $(BUILD)/signoff/$(1)-$(2)/layout/final.def
check_netlist = $(BUILD)/signoff/$(1)-$(2)/layout/final.v
check_spef = $(BUILD)/signoff/$(1)-$(2)/parasitics/$(3).spef
check_clocks = propagated
else ifeq ($(CHECK_SOURCE),flow)
routed = $(wildcard $(BUILD)/$(1)-$(2)/final.v)
check_def = $(BUILD)/$(1)-$(2)/$(if $(call routed,$(1),$(2)),final.def,7_place.def)
check_netlist = $(BUILD)/$(1)-$(2)/$(if $(call routed,$(1),$(2)),final.v,$(if $(filter bpu_top,$(1)),7_place.v,abstract/bpu_part.v))
check_spef = $(BUILD)/$(1)-$(2)/$(if $(call routed,$(1),$(2)),final.spef,$(if $(filter bpu_top,$(1)),7_place.spef,abstract/bpu_part_$(CHECK_VIEW_$(3)).spef))
check_clocks = $(if $(call routed,bpu_top,$(1)),propagated,ideal)
else
$(error CHECK_SOURCE is $(CHECK_SOURCE), not flow or signoff)
endif
CHECK_VIEW_slow = WC
CHECK_VIEW_fast = BC
check_part_lef = $(BUILD)/bpu_part-$(1)/abstract/bpu_part.lef

# Every results file $(1) must exist and hold only PASS, FAIL, note and
# figure lines. A FAIL line without its first word is the row that the miss
# takes in signoff/pending.
define check_verdict
status=0; \
for file in $(1); do \
  if [ ! -s $$file ]; then echo "FAIL $$file: no results"; status=1; continue; fi; \
  while read -r verdict rest; do \
    case "$$verdict" in \
      PASS|note) echo "$$verdict $$rest" ;; \
      FAIL) echo "FAIL $$rest"; status=1 ;; \
      figure) ;; \
      *) echo "FAIL $$file: unparsed line: $$verdict $$rest"; status=1 ;; \
    esac; \
  done < $$file; \
done; \
exit $$status
endef

# A laypnr session of script $(2) with the environment $(3), log $(1)
check_pnr = $(3) PLATFORM_DIR=$(PLATFORM_DIR) $(LAYPNR) -exit -no_init -no_splash -threads $(CHECK_THREADS) $(2) \
  > $(1) 2>&1 || { tail -20 $(1); exit 1; }

# A file that the check reads must be there, or the check fails.
need = $(foreach file,$(1),test -s $(file) || { echo "missing $(file)"; exit 1; };)

# The kit's cell models are RVT only. The LVT and SLVT cells behave alike, so
# copies under their names serve, made outside the repository.
CHECK_MODELS = $(CHECKS_DIR)/models
KIT_MODELS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))

$(CHECK_MODELS)/models.f:
	mkdir -p $(@D)
	for model in $(KIT_MODELS); do \
	  for vt in L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(@D)/$$(basename $$model | sed "s/RVT/$${vt}VT/"); \
	  done; \
	done
	printf '%s\n' $(abspath $(KIT_MODELS)) $(abspath $(@D))/asap7sc7p5t_*.v $(abspath $(MACRO_MODELS)) > $@
	test $$(wc -l < $@) -eq 17

# Flat timing at one corner in one mode: $(1) revision, $(2) corner, $(3)
# mode, $(4) folder, $(5) SDC
flat_run = $(call need,$(call check_netlist,bpu_top,$(1)) $(call check_spef,bpu_top,$(1),$(2)) \
    $(call check_netlist,bpu_part,$(1)) $(call check_spef,bpu_part,$(1),$(2))) \
  $(call check_pnr,$(4)/$(2)_$(3).log,scripts/flat_timing.tcl,CHECK_NAME=bpu_top-$(1) CORNER=$(2) \
    SIGNOFF_MODE=$(3) CLOCKS=$(call check_clocks,$(1)) SDC_FILE=$(5) \
    TOP_NETLIST=$(call check_netlist,bpu_top,$(1)) TOP_SPEF=$(call check_spef,bpu_top,$(1),$(2)) \
    PART_NETLIST=$(call check_netlist,bpu_part,$(1)) PART_SPEF=$(call check_spef,bpu_part,$(1),$(2)) \
    REPORT_STEM=$(abspath $(4))/$(2)_$(3))

define flat_session
$(CHECKS_DIR)/$(1)/flat/$(2)_$(3).results.txt: FORCE
	mkdir -p $$(@D)
	$$(call flat_run,$(1),$(2),$(3),$$(@D),$(abspath $(TOP_SDC)))
	test -s $$@
endef

# Scan shift: the netlist and chains of level $(2), revision $(1), and the
# bench on them
define scan_netlist
$(CHECKS_DIR)/$(1)/scan/$(2)/chains.txt: $(if $(filter bpu_top,$(2)),$(CHECKS_DIR)/$(1)/scan/bpu_part/chains.txt) FORCE
	mkdir -p $$(@D)
	$$(call need,$$(call check_def,$(2),$(1)) $(if $(filter bpu_top,$(2)),$$(call check_part_lef,$(1))))
	$$(call check_pnr,$$(@D)/netlist.log,scripts/scan_netlist.tcl,OUTPUT_DIR=$$(abspath $$(@D)) \
	  DEF_FILE=$$(call check_def,$(2),$(1)) \
	  $(if $(filter bpu_top,$(2)),PART_LEF=$$(call check_part_lef,$(1)) PART_CHAINS=$$(abspath $$<)))
	test -s $$@
endef

# $(1) folder with netlist, instance and chains, $(2) the netlists, $(3) name in the results
define scan_sim
printf '%s\n' $(abspath $(2) tests/scan_shift_tb.sv) | cat $(CHECK_MODELS)/models.f - > $(1)/files.f; \
timeout $(CHECK_TIMEOUT) $(POPPY) sim -f $(1)/files.f -I $(1) --top scan_shift_tb -nospecify --seed 1 \
  --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --cache $(1)/cache +chains=$(1)/chains.txt \
  > $(1)/sim.log 2>&1 </dev/null; code=$$?; \
if [ $$code = 0 ] && grep -q '^SCAN PASS' $(1)/sim.log && ! grep -q 'SCAN FAIL' $(1)/sim.log; then \
  echo "PASS $(3).scan_shift  $$(grep -c '^chain ' $(1)/chains.txt) chains of $$(awk '{printf "%s%s", sep, $$3; sep=", "}' $(1)/chains.txt) flops, every bit out as it went in"; \
else \
  echo "FAIL $(3).scan_shift  $$(grep -m1 -E 'SCAN FAIL|error|ERROR|fatal' $(1)/sim.log || echo "simulator exit $$code, no verdict") ($(1)/sim.log)"; \
fi > $(1)/results.txt
endef

# Four-state start: $(1) RTL files, $(2) folder, $(3) name in the results
define xprop_sim
mkdir -p $(2); \
printf '%s\n' $(abspath $(1) $(MACRO_MODELS) tests/xprop_icg.sv tests/xprop_tb.sv) > $(2)/files.f; \
timeout $(CHECK_TIMEOUT) $(POPPY) sim -f $(2)/files.f --top xprop_tb --timescale 1ns/1ps --seed 1 \
  --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --cache $(2)/cache \
  > $(2)/sim.log 2>&1 </dev/null; code=$$?; \
if [ $$code = 0 ] && grep -q '^XPROP PASS' $(2)/sim.log && ! grep -q 'XPROP FAIL' $(2)/sim.log; then \
  echo "PASS $(3).xprop  $$(grep -m1 '^cycle F' $(2)/sim.log), no unknown control output, hit or end slot"; \
else \
  echo "FAIL $(3).xprop  $$(grep -m1 -E '^cycle [0-9]+: |error|ERROR|fatal' $(2)/sim.log || echo "simulator exit $$code, no verdict") ($(2)/sim.log)"; \
fi > $(2)/results.txt
endef

# Drop from the top's straps to the partitions' pins, revision $(1), into $(2).
# The partition's power and own drop come from its last whole sign-off run,
# or from report $(3) in its place.
check_ir = $(call need,$(call check_def,bpu_top,$(1)) $(call check_part_lef,$(1)) $(3)) \
  python3 scripts/partition_pin_drop.py --def $(call check_def,bpu_top,$(1)) --lef $(call check_part_lef,$(1)) \
    --report $(3) --rc $(PLATFORM_DIR)/setRC.tcl --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    --name bpu_top-$(1) --results $(2) > $(2:.txt=.log) 2>&1 || { tail -5 $(2:.txt=.log); exit 1; }
part_report = $(BUILD)/signoff/bpu_part-$(1)/report.json

# Targets of level $(2), revision $(1), into $(3), with the clock figures $(4)
check_targets = $(call check_pnr,$(3:.results.txt=.log),scripts/check_targets.tcl,LEVEL=$(2) \
  CHECK_NAME=$(2)-$(1) REVISION=$(1) DEF_FILE=$(call check_def,$(2),$(1)) \
  PART_LEF=$(call check_part_lef,$(1)) PART_FIGURES=$(CHECKS_DIR)/$(1)/targets/bpu_part.results.txt \
  CLOCK_FIGURES=$(4) RESULTS_FILE=$(abspath $(3)))

# Floorplan check of revision $(1), placed layout in $(2), log into $(3),
# reference DEF $(4) for the macro placement
floorplan_check = REVISION=$(1) RESULTS_DIR=$(2) PLATFORM_DIR=$(PLATFORM_DIR) $(if $(4),REFERENCE_DEF=$(4)) \
  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl > $(3)/check.log 2>&1; \
  status=$$?; grep -E '^(pass|FAIL|note) ' $(3)/check.log; exit $$status

# Spare report of level $(2), revision $(1), read from DEF $(3), into
# $(4).results.txt and $(4).rpt
spare_run = LEVEL=$(2) CHECK_NAME=$(2)-$(1) DEF_FILE=$(abspath $(3)) PLATFORM_DIR=$(PLATFORM_DIR) \
  SPARE_PLAN=$(abspath $(BUILD)/$(2)-$(1)/spares.txt) \
  $(if $(filter bpu_top,$(2)),PART_LEF=$(abspath $(call check_part_lef,$(1)))) \
  RESULTS_FILE=$(abspath $(4)).results.txt REPORT_FILE=$(abspath $(4)).rpt \
  openroad -exit -no_init -no_splash scripts/check_spares.tcl > $(4).log 2>&1 || { tail -20 $(4).log; exit 1; }

define check_rules
CHECK_$(1) = $(CHECKS_DIR)/$(1)
FLAT_$(1) = $$(foreach corner,slow fast,$$(foreach mode,func shift,$(CHECKS_DIR)/$(1)/flat/$$(corner)_$$(mode).results.txt))

$(foreach corner,slow fast,$(foreach mode,func shift,$(eval $(call flat_session,$(1),$(corner),$(mode)))))
$(foreach level,bpu_part bpu_top,$(eval $(call scan_netlist,$(1),$(level))))

.PHONY: check-flat-$(1) check-scan-$(1) check-xprop-$(1) check-targets-$(1) check-floorplan-$(1) check-ir-$(1) check-spares-$(1) checks-$(1)
check-flat-$(1): $$(FLAT_$(1))
	@$$(call check_verdict,$$^)

check-scan-$(1): $$(CHECK_$(1))/scan/bpu_part/chains.txt $$(CHECK_$(1))/scan/bpu_top/chains.txt $(CHECK_MODELS)/models.f
	$$(call scan_sim,$$(CHECK_$(1))/scan/bpu_part,$$(CHECK_$(1))/scan/bpu_part/netlist.v,bpu_part-$(1))
	$$(call scan_sim,$$(CHECK_$(1))/scan/bpu_top,$$(CHECK_$(1))/scan/bpu_part/netlist.v $$(CHECK_$(1))/scan/bpu_top/netlist.v,bpu_top-$(1))
	@$$(call check_verdict,$$(CHECK_$(1))/scan/bpu_part/results.txt $$(CHECK_$(1))/scan/bpu_top/results.txt)

check-xprop-$(1):
	$$(call xprop_sim,$$(call top_rtl,$(1)),$$(CHECK_$(1))/xprop,bpu_top-$(1))
	@$$(call check_verdict,$$(CHECK_$(1))/xprop/results.txt)

check-targets-$(1): $(CHECKS_DIR)/$(1)/flat/slow_func.results.txt
	mkdir -p $$(CHECK_$(1))/targets
	$$(call need,$$(call check_def,bpu_part,$(1)) $$(call check_def,bpu_top,$(1)) $$(call check_part_lef,$(1)))
	$$(call check_targets,$(1),bpu_part,$$(CHECK_$(1))/targets/bpu_part.results.txt,)
	$$(call check_targets,$(1),bpu_top,$$(CHECK_$(1))/targets/bpu_top.results.txt,$$(abspath $$(CHECK_$(1)))/flat/slow_func.clock.txt)
	@$$(call check_verdict,$$(CHECK_$(1))/targets/bpu_part.results.txt $$(CHECK_$(1))/targets/bpu_top.results.txt)

# The partition's floorplan at placement, and the final revision's macros
# against the base revision's
check-floorplan-$(1):
	mkdir -p $$(CHECK_$(1))/floorplan
	$$(call need,$(BUILD)/bpu_part-$(1)/7_place.def $(BUILD)/bpu_part-base/7_place.def)
	$$(call floorplan_check,$(1),$(abspath $(BUILD)/bpu_part-$(1)),$$(CHECK_$(1))/floorplan,$(if $(filter-out base,$(1)),$(abspath $(BUILD)/bpu_part-base/7_place.def)))

check-ir-$(1):
	mkdir -p $$(CHECK_$(1))/ir
	$$(call check_ir,$(1),$$(CHECK_$(1))/ir/results.txt,$$(call part_report,$(1)))
	@$$(call check_verdict,$$(CHECK_$(1))/ir/results.txt)

# spare cells of both levels, on the routed layouts
check-spares-$(1):
	mkdir -p $$(CHECK_$(1))/spares
	$$(call need,$$(call check_def,bpu_part,$(1)) $$(call check_def,bpu_top,$(1)) $$(call check_part_lef,$(1)) \
	  $(BUILD)/bpu_part-$(1)/spares.txt $(BUILD)/bpu_top-$(1)/spares.txt)
	$$(call spare_run,$(1),bpu_part,$$(call check_def,bpu_part,$(1)),$$(CHECK_$(1))/spares/bpu_part)
	$$(call spare_run,$(1),bpu_top,$$(call check_def,bpu_top,$(1)),$$(CHECK_$(1))/spares/bpu_top)
	@$$(call check_verdict,$$(CHECK_$(1))/spares/bpu_part.results.txt $$(CHECK_$(1))/spares/bpu_top.results.txt)

# every check, each one run to its end whatever the others gave
checks-$(1):
	status=0; \
	for check in flat scan xprop targets floorplan ir spares; do $$(MAKE) --no-print-directory check-$$$$check-$(1) || status=1; done; \
	exit $$$$status
endef

$(foreach revision,$(REVISIONS),$(eval $(call check_rules,$(revision))))

# Each check seen to fail on a bad input, planted in a scratch copy of the
# base revision's files. A fault passes here only when its check names the
# item that it broke.
FAULTS = $(CHECKS_DIR)/faults
expect_fail = grep -q "^FAIL $(2)" $(1) || { echo "NOT CAUGHT: $(2) ($(1))"; exit 1; }; echo "fails as it must: $(2)"

.PHONY: check-faults check-faults-flat check-faults-scan check-faults-xprop check-faults-targets check-faults-floorplan check-faults-ir check-faults-spares
check-faults: check-faults-flat check-faults-scan check-faults-xprop check-faults-targets check-faults-floorplan check-faults-ir check-faults-spares

# Six more rows on top of the final revision's core, which takes its
# utilization about 1.3 points lower, under the target with the spare cells
# counted (three rows, 0.7 points, no longer reached past the tolerance):
# $(1) DEF in, $(2) DEF out
grow_core = perl -0pe 'my ($$top, $$sites) = (0, 0); while (/^ROW \S+ \S+ \d+ (\d+) \S+ DO (\d+) /mg) { $$top = $$1 if $$1 > $$top; $$sites = $$2 if $$2 > $$sites } \
  my $$rows = join "", map { sprintf "ROW ROW_GROWN_%d asap7sc7p5t 540 %d N DO %d BY 1 STEP 54 0 ;\n", $$_, $$top + 270 * ($$_ + 1), $$sites } 0 .. 5; \
  s/^(ROW [^\n]*\n)/$$1$$rows/m; s/^(DIEAREA \( 0 0 \) \( \d+ )(\d+)/$$1.($$2 + 2000)/me' $(1) > $(2); ! cmp -s $(1) $(2)

# The final revision's placement with one register file 48 nm east of the
# base revision's, and with a core six rows taller
check-faults-floorplan:
	rm -rf $(FAULTS)/floorplan && mkdir -p $(FAULTS)/floorplan/moved $(FAULTS)/floorplan/grown $(FAULTS)/floorplan/raised
	$(call need,$(BUILD)/bpu_part-final/7_place.def $(BUILD)/bpu_part-base/7_place.def)
	perl -pe 's/^(\s*- g_table\\\[2\\\]\.u_table\.g_way\\\[1\\\]\S+ fakeregfile_128x64 \+ FIXED \( )(\d+)/$$1.($$2 + 48)/e' \
	  $(BUILD)/bpu_part-final/7_place.def > $(FAULTS)/floorplan/moved/7_place.def
	! cmp -s $(BUILD)/bpu_part-final/7_place.def $(FAULTS)/floorplan/moved/7_place.def
	$(call grow_core,$(BUILD)/bpu_part-final/7_place.def,$(FAULTS)/floorplan/grown/7_place.def)
	perl -pe 's/^(\s*- u_checkpoint\.g_bank\\\[0\\\]\.u_sram\.u_macro fakeregfile_64x64 \+ FIXED \( \d+ )(\d+)/$$1.($$2 + 1008)/e' \
	  $(BUILD)/bpu_part-base/7_place.def > $(FAULTS)/floorplan/raised/7_place.def
	! cmp -s $(BUILD)/bpu_part-base/7_place.def $(FAULTS)/floorplan/raised/7_place.def
	-$(call floorplan_check,final,$(abspath $(FAULTS)/floorplan/moved),$(FAULTS)/floorplan/moved,$(abspath $(BUILD)/bpu_part-base/7_place.def))
	-$(call floorplan_check,final,$(abspath $(FAULTS)/floorplan/grown),$(FAULTS)/floorplan/grown,)
	-$(call floorplan_check,base,$(abspath $(FAULTS)/floorplan/raised),$(FAULTS)/floorplan/raised,)
	@grep -q '^FAIL  macros placed as in the reference' $(FAULTS)/floorplan/moved/check.log \
	  || { echo "NOT CAUGHT: moved register file"; exit 1; }; echo "fails as it must: moved register file"
	@grep -q '^FAIL  utilization' $(FAULTS)/floorplan/grown/check.log \
	  || { echo "NOT CAUGHT: core six rows taller"; exit 1; }; echo "fails as it must: core six rows taller"
	@grep -q '^FAIL  checkpoint pair at the logic band' $(FAULTS)/floorplan/raised/check.log \
	  || { echo "NOT CAUGHT: checkpoint pair raised 1 um"; exit 1; }; echo "fails as it must: checkpoint pair raised 1 um"

# The final partition's routed layout with every spare XOR2x2 made an XNOR2x2,
# with one spare input taken off its tie, with a spare output on the clock,
# and with one spare moved four sites east
check-faults-spares:
	rm -rf $(FAULTS)/spares && mkdir -p $(FAULTS)/spares
	$(call need,$(call check_def,bpu_part,final) $(call check_part_lef,final) $(BUILD)/bpu_part-final/spares.txt)
	perl -pe 's/^(\s*- spare_\S+_XOR2x2_\d+ )XOR2x2_/$${1}XNOR2x2_/' \
	  $(call check_def,bpu_part,final) > $(FAULTS)/spares/kind.def
	perl -pe 's/\( spare_band_g03_AND2x2_0 A \) ?//' $(call check_def,bpu_part,final) > $(FAULTS)/spares/untied.def
	perl -pe 's/^(\s*- clk \( PIN clk \))/$$1 ( spare_band_g04_INVx1_0 Y )/' $(call check_def,bpu_part,final) > $(FAULTS)/spares/loaded.def
	perl -pe 's/^(\s*- spare_band_g05_NOR2x1_0 \S+ \+ FIXED \( )(\d+)/$$1.($$2 + 216)/e' \
	  $(call check_def,bpu_part,final) > $(FAULTS)/spares/moved.def
	$(foreach fault,kind untied loaded moved,! cmp -s $(call check_def,bpu_part,final) $(FAULTS)/spares/$(fault).def &&) true
	$(foreach fault,kind untied loaded moved,$(call spare_run,final,bpu_part,$(FAULTS)/spares/$(fault).def,$(FAULTS)/spares/$(fault));)
	@$(call expect_fail,$(FAULTS)/spares/kind.results.txt,bpu_part-final.spare_kinds); \
	 $(call expect_fail,$(FAULTS)/spares/untied.results.txt,bpu_part-final.spare_ties); \
	 $(call expect_fail,$(FAULTS)/spares/loaded.results.txt,bpu_part-final.spare_loads); \
	 $(call expect_fail,$(FAULTS)/spares/moved.results.txt,bpu_part-final.spare_plan)

# Each partition drawing twenty times its power
check-faults-ir:
	rm -rf $(FAULTS)/ir && mkdir -p $(FAULTS)/ir
	$(call need,$(call part_report,base))
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); report["figures"]["power_mw"] *= 20; json.dump(report, open(sys.argv[2], "w"))' \
	  $(call part_report,base) $(FAULTS)/ir/report.json
	$(call check_ir,base,$(FAULTS)/ir/results.txt,$(FAULTS)/ir/report.json)
	@$(call expect_fail,$(FAULTS)/ir/results.txt,bpu_top-base.partition_pin_drop_pct)

# The core clock cut from 1176 to 900 ps
check-faults-flat:
	rm -rf $(FAULTS)/flat && mkdir -p $(FAULTS)/flat
	sed 's/^set core_period 1176$$/set core_period 900/' $(TOP_SDC) > $(FAULTS)/flat/bpu_top.sdc
	! cmp -s $(TOP_SDC) $(FAULTS)/flat/bpu_top.sdc
	$(call flat_run,base,slow,func,$(FAULTS)/flat,$(abspath $(FAULTS)/flat/bpu_top.sdc))
	@$(call expect_fail,$(FAULTS)/flat/slow_func.results.txt,bpu_top-base.flat_setup_slow_func_ps)

# One scan flop of the partition with its scan enable tied low
check-faults-scan: $(CHECKS_DIR)/base/scan/bpu_part/chains.txt $(CHECK_MODELS)/models.f
	rm -rf $(FAULTS)/scan && mkdir -p $(FAULTS)/scan
	cp $(CHECKS_DIR)/base/scan/bpu_part/chains.txt $(CHECKS_DIR)/base/scan/bpu_part/dut.svh $(FAULTS)/scan/
	perl -0pe 's/(SDFHx\d_ASAP7_75t_\w+\s+\S+\s+\([^;]*?\.SE\()[^()]*\)/$${1}1\x27b0)/' \
	  $(CHECKS_DIR)/base/scan/bpu_part/netlist.v > $(FAULTS)/scan/netlist.v
	! cmp -s $(CHECKS_DIR)/base/scan/bpu_part/netlist.v $(FAULTS)/scan/netlist.v
	$(call scan_sim,$(FAULTS)/scan,$(FAULTS)/scan/netlist.v,bpu_part-base)
	@$(call expect_fail,$(FAULTS)/scan/results.txt,bpu_part-base.scan_shift)

# R7: the history registers' clock gate enable without the reset. R4: table
# lookups not held off during the clearing walk.
check-faults-xprop:
	rm -rf $(FAULTS)/xprop && mkdir -p $(FAULTS)/xprop/r7 $(FAULTS)/xprop/r4
	cp -r rtl $(FAULTS)/xprop/r7/ && cp -r rtl $(FAULTS)/xprop/r4/
	sed -i 's/(shifting || own_restore || !rst_n)/(shifting || own_restore)/' $(FAULTS)/xprop/r7/rtl/top_history.sv
	sed -i 's/s2_lookup <= s1_valid & ~walking;/s2_lookup <= s1_valid;/' $(FAULTS)/xprop/r4/rtl/bpu_part.sv
	! diff -rq rtl $(FAULTS)/xprop/r7/rtl > /dev/null
	! diff -rq rtl $(FAULTS)/xprop/r4/rtl > /dev/null
	$(call xprop_sim,$(addprefix $(FAULTS)/xprop/r7/,$(call top_rtl,base)),$(FAULTS)/xprop/r7,bpu_top-base)
	$(call xprop_sim,$(addprefix $(FAULTS)/xprop/r4/,$(call top_rtl,base)),$(FAULTS)/xprop/r4,bpu_top-base)
	@$(call expect_fail,$(FAULTS)/xprop/r7/results.txt,bpu_top-base.xprop); \
	 $(call expect_fail,$(FAULTS)/xprop/r4/results.txt,bpu_top-base.xprop)

# A layout with every RVT cell swapped for its SLVT twin, one request pin
# moved to the east edge, one partition moved 5 um east and the die 20 um
# taller, the final partition's core six rows taller, and a clock over
# both limits
check-faults-targets:
	rm -rf $(FAULTS)/targets && mkdir -p $(FAULTS)/targets
	$(call need,$(call check_def,bpu_part,final) $(call check_def,bpu_top,base) $(call check_part_lef,base))
	perl -pe 's/(_ASAP7_75t_)R\b/$${1}SL/g' $(call check_def,bpu_part,final) > $(FAULTS)/targets/bpu_part_slvt.def
	$(call grow_core,$(FAULTS)/targets/bpu_part_slvt.def,$(FAULTS)/targets/bpu_part.def)
	perl -0p -e 's/(_ASAP7_75t_)R\b/$${1}SL/g;' \
	  -e 's/(- req_valid \+ NET req_valid[^;]*?\+ PLACED \( )\d+/$${1}303870/;' \
	  -e 's/(- u_part1 bpu_part \+ FIXED \( )(\d+)/$$1.($$2 + 5000)/e;' \
	  -e 's/^(DIEAREA \( 0 0 \) \( \d+ )(\d+)/$$1.($$2 + 20000)/me;' \
	  $(call check_def,bpu_top,base) > $(FAULTS)/targets/bpu_top.def
	printf '%s\n' "tree built" "insertion_ps 612.0 u_part3/planted/CLK" "skew_ps 130.0" > $(FAULTS)/targets/clock.txt
	$(call check_pnr,$(FAULTS)/targets/bpu_part.log,scripts/check_targets.tcl,LEVEL=bpu_part \
	  CHECK_NAME=bpu_part-base REVISION=final DEF_FILE=$(FAULTS)/targets/bpu_part.def \
	  RESULTS_FILE=$(abspath $(FAULTS))/targets/bpu_part.results.txt)
	$(call check_pnr,$(FAULTS)/targets/bpu_top.log,scripts/check_targets.tcl,LEVEL=bpu_top \
	  CHECK_NAME=bpu_top-base REVISION=base DEF_FILE=$(FAULTS)/targets/bpu_top.def \
	  PART_LEF=$(call check_part_lef,base) PART_FIGURES=$(FAULTS)/targets/bpu_part.results.txt \
	  CLOCK_FIGURES=$(FAULTS)/targets/clock.txt RESULTS_FILE=$(abspath $(FAULTS))/targets/bpu_top.results.txt)
	@$(foreach item,slvt_pct utilization_pct,$(call expect_fail,$(FAULTS)/targets/bpu_part.results.txt,bpu_part-base.$(item));) \
	 $(foreach item,slvt_pct die_slvt_pct channel_um aspect_ratio pin_edges clock_insertion_ps clock_skew_ps,$(call expect_fail,$(FAULTS)/targets/bpu_top.results.txt,bpu_top-base.$(item));)
