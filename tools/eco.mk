# Changes in metal on the released tops: patched sources, synthesis of the
# patched RTL, the ECO stages on the top as make rebuilds it, and the checks,
# record and views of the changed top. An ECO named NAME keeps its RTL and
# test patches and its scripts in eco/NAME/, and its sign-off configuration
# in signoff/bpu_top-NAME.toml.

ECOS := alloc_disable port_reset

# ECOs whose RTL and test patches are made and simulated, with the sign-off
# command's function checks. ECOS, above, are those also made in metal, in
# this order. An ECO may start from another's changed top: ECO_BASE_NAME
# names it, and its copies take that one's patches first.
ECO_RTL := alloc_disable port_reset
ECO_BASE_port_reset := alloc_disable

# the patches of an ECO, its base's first
eco_patches = $(if $(ECO_BASE_$(1)),$(call eco_patches,$(ECO_BASE_$(1)))) $(sort $(wildcard eco/$(1)/*.patch))
ECO_COPIES = $(BUILD)/eco
# Each ECO has its own connect.tcl; the routing, splice and finish are common.
ECO_SCRIPTS = eco/common/eco_procs.tcl eco/common/trim.py eco/common/route.tcl eco/common/splice.py \
  eco/common/finish.tcl eco/common/slack.tcl
ECO_SIGNOFF_CORES ?= 4

# The changed nets are routed on M2 to M4 and reach the cells' pins on M1,
# so every layer from M5 up keeps its shapes.
ECO_BOTTOM_LAYER := M2
ECO_TOP_LAYER := M4

# After the change every pin that it joins or loads keeps this much setup
# and the top's hold margin (flow/top/settings.tcl), or what it had.
ECO_SETUP_FLOOR_PS := 10
ECO_HOLD_FLOOR_PS := 12

# Copies of rtl/ and tb/ with the ECO's patches (its base's first), the RTL's
# first
define eco_source_rules
$(ECO_COPIES)/$(1)/patched: $$(call hashed,$$(sort $$(shell find rtl tb -type f)) $$(call eco_patches,$(1)))
	rm -rf $(ECO_COPIES)/$(1)/rtl $(ECO_COPIES)/$(1)/tb && mkdir -p $(ECO_COPIES)/$(1)
	cp -r rtl tb $(ECO_COPIES)/$(1)/
	for patch in $$(call eco_patches,$(1)); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO_COPIES)/$(1) < $$$$patch || exit 1; \
	done
	touch $$@

.PHONY: eco-sources-$(1)
eco-sources-$(1): $(ECO_COPIES)/$(1)/patched
endef

# One ECO on one revision's top: $(1) ECO, $(2) revision
define eco_rules
ECO_DIR_$(1)_$(2) = $(BUILD)/bpu_top-$(1)-$(2)
ECO_RELEASED_$(1)_$(2) = $(BUILD)/bpu_top-$(if $(ECO_BASE_$(1)),$(ECO_BASE_$(1))-)$(2)
ECO_RELEASED_CONFIG_$(1) = signoff/bpu_top$(if $(ECO_BASE_$(1)),-$(ECO_BASE_$(1))).toml
ECO_ENV_$(1)_$(2) = CORNERS='slow fast' ECO_START=$$(abspath $$(ECO_RELEASED_$(1)_$(2)))/final.odb \
  ECO_PARASITICS=$$(abspath $$(ECO_DIR_$(1)_$(2)))/before/parasitics \
  ECO_BOTTOM_LAYER=$(ECO_BOTTOM_LAYER) ECO_TOP_LAYER=$(ECO_TOP_LAYER)

# The patched RTL's netlist, against the partition's slow view: the reference
# for equivalence, never a layout
$$(ECO_DIR_$(1)_$(2))/synth/results/1_2_yosys.v: $(ECO_COPIES)/$(1)/patched $(BUILD)/bpu_part-$(2)/abstract/bpu_part_WC.lib \
    $$(call hashed,$(TOP_SDC) flow/rtl.mk flow/bpu_top.mk tools/synth.tcl tools/orfs/synth.mk)
	taskset -c $$(TOP_CPUS) $$(call orfs_synth,bpu_top,$(2),$$(ECO_DIR_$(1)_$(2))/synth,$(TOP_SDC)) \
	  PART_LIB=$$(abspath $(BUILD)/bpu_part-$(2)/abstract/bpu_part_WC.lib) \
	  'VERILOG_FILES=$$(addprefix $$(abspath $(ECO_COPIES)/$(1))/,$$(call top_rtl,$(2)))'

# the sign-off command's parasitics of the released top, for the slack before
$$(ECO_DIR_$(1)_$(2))/before/parasitics/SS.spef: $$(ECO_RELEASED_$(1)_$(2))/final.def
	mkdir -p $$(ECO_DIR_$(1)_$(2))/logs
	rm -rf $$(ECO_DIR_$(1)_$(2))/before
	$(SIGNOFF) run $$(ECO_RELEASED_CONFIG_$(1)) -D variant=$(2) --only parasitics -j $(ECO_SIGNOFF_CORES) \
	  --out $$(ECO_DIR_$(1)_$(2))/before > $$(ECO_DIR_$(1)_$(2))/logs/before_parasitics.log 2>&1 \
	  || { tail -20 $$(ECO_DIR_$(1)_$(2))/logs/before_parasitics.log; exit 1; }
	test -s $$@ && test -s $$(@D)/FF.spef

# The change: spares wired by query, the changed nets routed with every
# other net held, their wiring spliced into the connected layout, and the
# database, netlist and parasitics of the result
$$(ECO_DIR_$(1)_$(2))/final.odb: $$(ECO_RELEASED_$(1)_$(2))/final.odb $$(ECO_DIR_$(1)_$(2))/before/parasitics/SS.spef \
    $$(call hashed,eco/$(1)/connect.tcl $(ECO_SCRIPTS) $(TOP_STAGE_SOURCES))
	$$(call top_run,$$(ECO_DIR_$(1)_$(2)),$(2),eco_connect,eco/$(1)/connect.tcl,$$(ECO_DIR_$(1)_$(2))/eco.connected.def,,eco/$(1)/connect.tcl,$$(ECO_ENV_$(1)_$(2)))
	python3 eco/common/trim.py $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(ECO_TOP_LAYER) $$(ECO_DIR_$(1)_$(2))/eco.connected.def \
	  $$(ECO_DIR_$(1)_$(2))/eco.trim_nets.txt $$(ECO_DIR_$(1)_$(2))/eco.trim_pins.txt > $$(ECO_DIR_$(1)_$(2))/logs/eco_trim.log 2>&1 \
	  || { cat $$(ECO_DIR_$(1)_$(2))/logs/eco_trim.log; exit 1; }
	$$(call top_run,$$(ECO_DIR_$(1)_$(2)),$(2),eco_route,eco/common/route.tcl,$$(ECO_DIR_$(1)_$(2))/eco.routed_scratch.def,,eco/common/route.tcl,$$(ECO_ENV_$(1)_$(2)))
	cd $$(ECO_DIR_$(1)_$(2)) && python3 $$(abspath eco/common/splice.py) eco.connected.def eco.routed_scratch.def \
	  eco.changed_nets.txt eco.branch_nets.txt eco.trim_nets.txt reports/eco.route_drc.rpt \
	  $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef final.def > logs/eco_splice.log 2>&1 \
	  || { cat logs/eco_splice.log; exit 1; }
	$$(call top_run,$$(ECO_DIR_$(1)_$(2)),$(2),eco_finish,eco/common/finish.tcl,$$(ECO_DIR_$(1)_$(2))/final.odb,,eco/common/finish.tcl,$$(ECO_ENV_$(1)_$(2)))
	test -s $$(ECO_DIR_$(1)_$(2))/final.v && test -s $$(ECO_DIR_$(1)_$(2))/final.spef

$$(ECO_DIR_$(1)_$(2))/final.def $$(ECO_DIR_$(1)_$(2))/final.v $$(ECO_DIR_$(1)_$(2))/final.spef: $$(ECO_DIR_$(1)_$(2))/final.odb

# every spare wired so far: the base ECO's and this one's
$(if $(ECO_BASE_$(1)),$$(ECO_DIR_$(1)_$(2))/reports/eco.spares_all.rpt: $$(ECO_DIR_$(1)_$(2))/final.odb
	(cat $$(ECO_RELEASED_$(1)_$(2))/reports/eco.spares$(if $(ECO_BASE_$(ECO_BASE_$(1))),_all).rpt; \
	  tail -n +2 $$(ECO_DIR_$(1)_$(2))/reports/eco.spares.rpt) > $$@)

$$(ECO_DIR_$(1)_$(2))/final.gds: $$(ECO_DIR_$(1)_$(2))/final.odb $(BUILD)/bpu_part-$(2)/final.gds
	mkdir -p $$(ECO_DIR_$(1)_$(2))/objects
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $$(ECO_DIR_$(1)_$(2))/objects/klayout.lyt --lef-files $(PART_LEFS) $(BUILD)/bpu_part-$(2)/abstract/bpu_part.lef \
	  --reference-dir $$(ECO_DIR_$(1)_$(2))
	GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=bpu_top \
	  -rd in_def=$$$$(realpath $$(ECO_DIR_$(1)_$(2)))/final.def \
	  -rd in_files="$(PART_GDS) $$(abspath $(BUILD)/bpu_part-$(2)/final.gds)" -rd seal_file= \
	  -rd out_file=$$(abspath $$@) -rd tech_file=$$(abspath $$(ECO_DIR_$(1)_$(2)))/objects/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $$(ECO_DIR_$(1)_$(2))/logs/gds.log 2>&1 \
	  || { tail -20 $$(ECO_DIR_$(1)_$(2))/logs/gds.log; exit 1; }
	test -s $$@

$$(ECO_DIR_$(1)_$(2))/final.png: $$(ECO_DIR_$(1)_$(2))/final.odb $$(call hashed,flow/top/image.tcl)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$$(ECO_DIR_$(1)_$(2))/final.def IMAGE_FILE=$$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	  PART_LEF=$(BUILD)/bpu_part-$(2)/abstract/bpu_part.lef \
	  openroad -exit -no_init -no_splash flow/top/image.tcl > $$(@:.png=.image.log) 2>&1 \
	  || { tail -20 $$(@:.png=.image.log); exit 1; }
	test -s $$@

# the change itself, in the strip around the used spares
$$(ECO_DIR_$(1)_$(2))/eco.png: $$(ECO_DIR_$(1)_$(2))/final.odb $$(call hashed,eco/common/image.tcl)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$$(ECO_DIR_$(1)_$(2))/final.def IMAGE_FILE=$$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	  PART_LEF=$(BUILD)/bpu_part-$(2)/abstract/bpu_part.lef USED_SPARES=$$(ECO_DIR_$(1)_$(2))/reports/eco.spares.rpt \
	  CHANGED_NETS=$$(ECO_DIR_$(1)_$(2))/eco.changed_nets.txt BRANCH_NETS=$$(ECO_DIR_$(1)_$(2))/eco.branch_nets.txt \
	  IMAGE_RESOLUTION=0.03 openroad -exit -no_init -no_splash eco/common/image.tcl > $$(@:.png=.image.log) 2>&1 \
	  || { tail -20 $$(@:.png=.image.log); exit 1; }
	test -s $$@

.PHONY: eco-$(1)-$(2) eco-synth-$(1)-$(2) eco-images-$(1)-$(2)
eco-images-$(1)-$(2): $$(ECO_DIR_$(1)_$(2))/final.png $$(ECO_DIR_$(1)_$(2))/eco.png
eco-synth-$(1)-$(2): $$(ECO_DIR_$(1)_$(2))/synth/results/1_2_yosys.v
eco-$(1)-$(2): $$(ECO_DIR_$(1)_$(2))/final.gds $$(ECO_DIR_$(1)_$(2))/synth/results/1_2_yosys.v $(if $(ECO_BASE_$(1)),$$(ECO_DIR_$(1)_$(2))/reports/eco.spares_all.rpt)
endef

# The rules are made in the Makefile, once every include has set the
# variables that they read.

# The project's own checks on a changed top, with the released partitions:
# $(1) ECO, $(2) revision. They read what the ECO stages and the last sign-off
# runs left and rebuild nothing.
define eco_check_rules
ECO_CHECK_$(1)_$(2) = $(CHECKS_DIR)/$(1)-$(2)
ECO_NAME_$(1)_$(2) = bpu_top-$(1)-$(2)
ECO_USED_$(1)_$(2) = $$(abspath $$(ECO_DIR_$(1)_$(2)))/reports/eco.spares.rpt
ECO_USED_ALL_$(1)_$(2) = $(if $(ECO_BASE_$(1)),$$(abspath $$(ECO_DIR_$(1)_$(2)))/reports/eco.spares_all.rpt,$$(ECO_USED_$(1)_$(2)))
ECO_PINS_$(1)_$(2) = $$(abspath $$(ECO_DIR_$(1)_$(2)))/eco.pins.txt

# Flat timing at each corner in each mode, with the slack through the
# changed pins, of the changed top (after) and of the released one (before)
$(foreach corner,slow fast,$(foreach mode,func shift,
$$(ECO_CHECK_$(1)_$(2))/flat/$(corner)_$(mode).results.txt: FORCE
	mkdir -p $$(@D)
	$$(call need,$$(ECO_DIR_$(1)_$(2))/final.v $$(ECO_DIR_$(1)_$(2))/final.spef $$(ECO_PINS_$(1)_$(2)) \
	  $$(call check_netlist,bpu_part,$(2)) $$(call check_spef,bpu_part,$(2),$(corner)))
	$$(call check_pnr,$$(@D)/$(corner)_$(mode).log,scripts/flat_timing.tcl,CHECK_NAME=$$(ECO_NAME_$(1)_$(2)) \
	  CORNER=$(corner) SIGNOFF_MODE=$(mode) CLOCKS=propagated SDC_FILE=$(abspath $(TOP_SDC)) \
	  TOP_NETLIST=$$(ECO_DIR_$(1)_$(2))/final.v TOP_SPEF=$$(ECO_DIR_$(1)_$(2))/final.spef \
	  PART_NETLIST=$$(call check_netlist,bpu_part,$(2)) PART_SPEF=$$(call check_spef,bpu_part,$(2),$(corner)) \
	  PIN_LIST=$$(ECO_PINS_$(1)_$(2)) REPORT_STEM=$$(abspath $$(@D))/$(corner)_$(mode))
	test -s $$@

$$(ECO_CHECK_$(1)_$(2))/flat_before/$(corner)_$(mode).pins.txt: FORCE
	mkdir -p $$(@D)
	$$(call need,$$(ECO_RELEASED_$(1)_$(2))/final.v $$(ECO_RELEASED_$(1)_$(2))/final.spef $$(ECO_PINS_$(1)_$(2)) \
	  $$(call check_netlist,bpu_part,$(2)) $$(call check_spef,bpu_part,$(2),$(corner)))
	$$(call check_pnr,$$(@D)/$(corner)_$(mode).log,scripts/flat_timing.tcl,CHECK_NAME=bpu_top-$(if $(ECO_BASE_$(1)),$(ECO_BASE_$(1))-)$(2) \
	  CORNER=$(corner) SIGNOFF_MODE=$(mode) CLOCKS=propagated SDC_FILE=$(abspath $(TOP_SDC)) \
	  TOP_NETLIST=$$(ECO_RELEASED_$(1)_$(2))/final.v TOP_SPEF=$$(ECO_RELEASED_$(1)_$(2))/final.spef \
	  PART_NETLIST=$$(call check_netlist,bpu_part,$(2)) PART_SPEF=$$(call check_spef,bpu_part,$(2),$(corner)) \
	  PIN_LIST=$$(ECO_PINS_$(1)_$(2)) REPORT_STEM=$$(abspath $$(@D))/$(corner)_$(mode))
	test -s $$@
))

# Slack through the changed pins at the level, on the sign-off command's
# parasitics, of the released top and of the changed one, in each mode
$(foreach mode,func shift,$(foreach side,before after,
$$(ECO_CHECK_$(1)_$(2))/level/$(side)_$(mode).txt: FORCE
	mkdir -p $$(@D)
	$$(call need,$$(if $$(filter before,$(side)),$$(ECO_RELEASED_$(1)_$(2))/final.odb $$(ECO_DIR_$(1)_$(2))/before/parasitics/SS.spef,$$(ECO_DIR_$(1)_$(2))/final.odb $(BUILD)/signoff/$$(ECO_NAME_$(1)_$(2))/parasitics/SS.spef) $$(ECO_PINS_$(1)_$(2)))
	$$(call top_run,$$(@D),$(2),$(side)_$(mode),eco/common/slack.tcl,$$@,,eco/common/slack.tcl,CORNERS='slow fast' SIGNOFF_MODE=$(mode) \
	  SLACK_LAYOUT=$$(abspath $$(if $$(filter before,$(side)),$$(ECO_RELEASED_$(1)_$(2)),$$(ECO_DIR_$(1)_$(2))))/final.odb \
	  SLACK_PARASITICS=$$(abspath $$(if $$(filter before,$(side)),$$(ECO_DIR_$(1)_$(2))/before,$(BUILD)/signoff/$$(ECO_NAME_$(1)_$(2))))/parasitics \
	  PIN_LIST=$$(ECO_PINS_$(1)_$(2)) SLACK_REPORT=$$(abspath $$@))
))

.PHONY: check-flat-$(1)-$(2) check-slack-$(1)-$(2) check-scan-$(1)-$(2) check-xprop-$(1)-$(2) check-targets-$(1)-$(2) check-spares-$(1)-$(2) checks-$(1)-$(2)
check-flat-$(1)-$(2): $(foreach corner,slow fast,$(foreach mode,func shift,$$(ECO_CHECK_$(1)_$(2))/flat/$(corner)_$(mode).results.txt))
	@$$(call check_verdict,$$^)

# the changed pins' slack before and after, at the level and flat
check-slack-$(1)-$(2): $(foreach mode,func shift,$(foreach side,before after,$$(ECO_CHECK_$(1)_$(2))/level/$(side)_$(mode).txt)) \
    $(foreach corner,slow fast,$(foreach mode,func shift,$$(ECO_CHECK_$(1)_$(2))/flat/$(corner)_$(mode).results.txt $$(ECO_CHECK_$(1)_$(2))/flat_before/$(corner)_$(mode).pins.txt))
	python3 scripts/eco_slack.py --name $$(ECO_NAME_$(1)_$(2)) --setup $(ECO_SETUP_FLOOR_PS) --hold $(ECO_HOLD_FLOOR_PS) \
	  $(foreach mode,func shift,--pair level_$(mode) $$(ECO_CHECK_$(1)_$(2))/level/before_$(mode).txt $$(ECO_CHECK_$(1)_$(2))/level/after_$(mode).txt \
	    --pair flat_$(mode) $$(ECO_CHECK_$(1)_$(2))/flat_before/slow_$(mode).pins.txt$$(comma)$$(ECO_CHECK_$(1)_$(2))/flat_before/fast_$(mode).pins.txt \
	    $$(ECO_CHECK_$(1)_$(2))/flat/slow_$(mode).pins.txt$$(comma)$$(ECO_CHECK_$(1)_$(2))/flat/fast_$(mode).pins.txt) \
	  --table $$(ECO_CHECK_$(1)_$(2))/slack.rpt --results $$(ECO_CHECK_$(1)_$(2))/slack.results.txt
	@$$(call check_verdict,$$(ECO_CHECK_$(1)_$(2))/slack.results.txt)

# Scan shift through every chain of the changed top, the new flop among them
check-scan-$(1)-$(2): $(CHECKS_DIR)/$(2)/scan/bpu_part/chains.txt $(CHECK_MODELS)/models.f
	mkdir -p $$(ECO_CHECK_$(1)_$(2))/scan/bpu_top
	$$(call need,$$(ECO_DIR_$(1)_$(2))/final.def $$(call check_part_lef,$(2)) $$(ECO_USED_ALL_$(1)_$(2)))
	$$(call check_pnr,$$(ECO_CHECK_$(1)_$(2))/scan/bpu_top/netlist.log,scripts/scan_netlist.tcl, \
	  OUTPUT_DIR=$$(abspath $$(ECO_CHECK_$(1)_$(2)))/scan/bpu_top DEF_FILE=$$(ECO_DIR_$(1)_$(2))/final.def \
	  PART_LEF=$$(call check_part_lef,$(2)) PART_CHAINS=$$(abspath $$<) USED_SPARES=$$(ECO_USED_ALL_$(1)_$(2)))
	$$(call scan_sim,$$(ECO_CHECK_$(1)_$(2))/scan/bpu_top,$(CHECKS_DIR)/$(2)/scan/bpu_part/netlist.v $$(ECO_CHECK_$(1)_$(2))/scan/bpu_top/netlist.v,$$(ECO_NAME_$(1)_$(2)))
	@$$(call check_verdict,$$(ECO_CHECK_$(1)_$(2))/scan/bpu_top/results.txt)

# four-state start of the patched RTL
check-xprop-$(1)-$(2): $(ECO_COPIES)/$(1)/patched
	$$(call xprop_sim,$$(addprefix $(ECO_COPIES)/$(1)/,$$(call top_rtl,$(2))),$$(ECO_CHECK_$(1)_$(2))/xprop,$$(ECO_NAME_$(1)_$(2)))
	@$$(call check_verdict,$$(ECO_CHECK_$(1)_$(2))/xprop/results.txt)

# the targets of the changed top, with the released partition's figures
check-targets-$(1)-$(2): $$(ECO_CHECK_$(1)_$(2))/flat/slow_func.results.txt
	mkdir -p $$(ECO_CHECK_$(1)_$(2))/targets
	$$(call need,$$(ECO_DIR_$(1)_$(2))/final.def $$(call check_part_lef,$(2)) $(CHECKS_DIR)/$(2)/targets/bpu_part.results.txt)
	$$(call check_pnr,$$(ECO_CHECK_$(1)_$(2))/targets/bpu_top.log,scripts/check_targets.tcl,LEVEL=bpu_top \
	  CHECK_NAME=$$(ECO_NAME_$(1)_$(2)) REVISION=$(2) DEF_FILE=$$(ECO_DIR_$(1)_$(2))/final.def \
	  PART_LEF=$$(call check_part_lef,$(2)) PART_FIGURES=$(CHECKS_DIR)/$(2)/targets/bpu_part.results.txt \
	  CLOCK_FIGURES=$$(abspath $$(ECO_CHECK_$(1)_$(2)))/flat/slow_func.clock.txt \
	  RESULTS_FILE=$$(abspath $$(ECO_CHECK_$(1)_$(2)))/targets/bpu_top.results.txt)
	@$$(call check_verdict,$$(ECO_CHECK_$(1)_$(2))/targets/bpu_top.results.txt)

# the spare report: the used spares wired, every other one still tied and open
check-spares-$(1)-$(2):
	mkdir -p $$(ECO_CHECK_$(1)_$(2))/spares
	$$(call need,$$(ECO_DIR_$(1)_$(2))/final.def $$(call check_part_lef,$(2)) $(BUILD)/bpu_top-$(2)/spares.txt $$(ECO_USED_ALL_$(1)_$(2)))
	LEVEL=bpu_top CHECK_NAME=$$(ECO_NAME_$(1)_$(2)) DEF_FILE=$$(abspath $$(ECO_DIR_$(1)_$(2)))/final.def PLATFORM_DIR=$(PLATFORM_DIR) \
	  SPARE_PLAN=$$(abspath $(BUILD)/bpu_top-$(2)/spares.txt) PART_LEF=$$(abspath $$(call check_part_lef,$(2))) \
	  USED_SPARES=$$(ECO_USED_ALL_$(1)_$(2)) RESULTS_FILE=$$(abspath $$(ECO_CHECK_$(1)_$(2)))/spares/bpu_top.results.txt \
	  REPORT_FILE=$$(abspath $$(ECO_CHECK_$(1)_$(2)))/spares/bpu_top.rpt \
	  openroad -exit -no_init -no_splash scripts/check_spares.tcl > $$(ECO_CHECK_$(1)_$(2))/spares/bpu_top.log 2>&1 \
	  || { tail -20 $$(ECO_CHECK_$(1)_$(2))/spares/bpu_top.log; exit 1; }
	@$$(call check_verdict,$$(ECO_CHECK_$(1)_$(2))/spares/bpu_top.results.txt)

# The partition and its floorplan are the release's, and [frozen] holds the
# top's pins, outline and base layers at sign-off, so the floorplan check is
# the released revision's own.
checks-$(1)-$(2):
	status=0; \
	for check in flat-$(1)-$(2) slack-$(1)-$(2) scan-$(1)-$(2) xprop-$(1)-$(2) targets-$(1)-$(2) spares-$(1)-$(2) floorplan-$(2); do \
	  $$(MAKE) --no-print-directory check-$$$$check || status=1; \
	done; \
	exit $$$$status
endef

# Hand-off views of a changed top (its partitions' are the release's) and
# their read-back: $(1) ECO, $(2) revision. The view rules themselves are
# those of the released levels (tools/views.mk), made for the name ECO-REV.
define eco_view_rules
.PHONY: views-$(1)-$(2) views-readback-$(1)-$(2)
views-$(1)-$(2): $$(call view_files,$(1)-$(2),bpu_top)

views-readback-$(1)-$(2): $$(call view_files,$(1)-$(2),bpu_top) $$(call view_files,$(2),bpu_part)
	rm -rf $$(call readback_dir,$(1)-$(2)) && mkdir -p $$(call readback_dir,$(1)-$(2))
	$$(call need,$$(call view_signoff,bpu_top,$(1)-$(2))/report.json)
	$$(call readback_run,$(1)-$(2),bpu_top,abstract)
	$$(call readback_run,$(1)-$(2),bpu_top,netlist,SIGNOFF_REPORT=$$(abspath $$(call view_signoff,bpu_top,$(1)-$(2)))/report.json \
	  PART_VIEW_DIR=$$(abspath $(VIEWS_DIR)/$(2)/bpu_part))
	@$$(call check_verdict,$$(call readback_dir,$(1)-$(2))/results.txt)
endef

# The patched bench in Verilator, as sign-off builds it, with the release's
# bench faults and the ECO's own: $(1) ECO, $(2) revision
ECO_BENCH_FAULTS_alloc_disable = "+test=alloc_disable +inject=alloc_disable|register 0x1c read" \
  "+test=alloc_flight +inject=alloc_flight|register 0x1c read"
ECO_BENCH_FAULTS_port_reset = $(ECO_BENCH_FAULTS_alloc_disable) \
  "+test=cfg_reset_short +inject=short_premise|cfg_reset_short: round 0, the clk edge"

# An ECO's own tests against its base's RTL, each of which must fail there
# with the message given: the fault that the ECO mends, seen by its bench
ECO_BENCH_MISSES_port_reset = "+test=cfg_reset_short|register 0x.. read"

define eco_sim_rules
ECO_SIM_$(1)_$(2) = $(SIM_BUILD)/$(1)-$(2)

$$(ECO_SIM_$(1)_$(2))/verilator/bench: $(ECO_COPIES)/$(1)/patched $(MACRO_MODELS)
	rm -rf $$(@D) && mkdir -p $$(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) -Mdir $$(@D)/obj -o ../bench \
	  $$(addprefix $(ECO_COPIES)/$(1)/,$$(call top_rtl,$(2)) $(BENCH_SOURCES)) $(MACRO_MODELS) $(KIT_SEQ_MODEL) \
	  > $$(@D)/build.log 2>&1 || { grep -m5 '%Error' $$(@D)/build.log; tail -5 $$(@D)/build.log; exit 1; }
	test -x $$@

$$(ECO_SIM_$(1)_$(2))/faults.txt: tools/sim.mk tools/eco.mk
	mkdir -p $$(@D)
	printf '%s\n' $(BENCH_FAULTS) $$(ECO_BENCH_FAULTS_$(1)) > $$@

.PHONY: sim-faults-$(1)-$(2)
sim-faults-$(1)-$(2): $$(ECO_SIM_$(1)_$(2))/verilator/bench $$(ECO_SIM_$(1)_$(2))/faults.txt
	@mkdir -p $$(ECO_SIM_$(1)_$(2))/faults; \
	failed=0; \
	while IFS='|' read -r args message; do \
	  log=$$(ECO_SIM_$(1)_$(2))/faults/$$$$(echo $$$$args | tr -d '+' | tr ' ' ',').log; \
	  timeout $(SIM_TIMEOUT) $$< $$$$args +period_ns=$(SIM_PERIOD_NS) > $$$$log 2>&1 </dev/null; code=$$$$?; \
	  if [ $$$$code != 0 ] && grep -q 'BENCH FAIL' $$$$log && grep -q -- "$$$$message" $$$$log; then echo "fails as it must ($(1)-$(2)): $$$$args"; \
	  else echo "NOT CAUGHT ($(1)-$(2)): $$$$args, no \"$$$$message\" ($$$$log)"; failed=1; fi; \
	done < $$(ECO_SIM_$(1)_$(2))/faults.txt; \
	test $$$$failed = 0
$(if $(ECO_BASE_$(1)),$(call eco_miss_rules,$(1),$(2),$(ECO_BASE_$(1))))
endef

# $(1) ECO, $(2) revision, $(3) base ECO: the ECO's bench on the base's RTL
define eco_miss_rules

$$(ECO_SIM_$(1)_$(2))/miss/bench: $(ECO_COPIES)/$(1)/patched $(ECO_COPIES)/$(3)/patched $(MACRO_MODELS)
	rm -rf $$(@D) && mkdir -p $$(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) -Mdir $$(@D)/obj -o ../bench \
	  $$(addprefix $(ECO_COPIES)/$(3)/,$$(call top_rtl,$(2))) $$(addprefix $(ECO_COPIES)/$(1)/,$(BENCH_SOURCES)) \
	  $(MACRO_MODELS) $(KIT_SEQ_MODEL) > $$(@D)/build.log 2>&1 \
	  || { grep -m5 '%Error' $$(@D)/build.log; tail -5 $$(@D)/build.log; exit 1; }
	test -x $$@

$$(ECO_SIM_$(1)_$(2))/miss/runs.txt: tools/eco.mk
	mkdir -p $$(@D)
	printf '%s\n' $$(ECO_BENCH_MISSES_$(1)) > $$@

.PHONY: sim-miss-$(1)-$(2)
sim-faults-$(1)-$(2): sim-miss-$(1)-$(2)
sim-miss-$(1)-$(2): $$(ECO_SIM_$(1)_$(2))/miss/bench $$(ECO_SIM_$(1)_$(2))/miss/runs.txt
	@test -s $$(ECO_SIM_$(1)_$(2))/miss/runs.txt || { echo "no runs for the $(3) RTL"; exit 1; }; \
	failed=0; \
	while IFS='|' read -r args message; do \
	  log=$$(ECO_SIM_$(1)_$(2))/miss/$$$$(echo $$$$args | tr -d '+' | tr ' ' ',').log; \
	  timeout $(SIM_TIMEOUT) $$< $$$$args +period_ns=$(SIM_PERIOD_NS) > $$$$log 2>&1 </dev/null; code=$$$$?; \
	  if [ $$$$code != 0 ] && grep -q 'BENCH FAIL' $$$$log && grep -q -- "$$$$message" $$$$log; then \
	    echo "fails as it must ($(3) RTL, $(2)): $$$$args: $$$$(grep -m1 -- "$$$$message" $$$$log)"; \
	  else echo "NOT CAUGHT ($(3) RTL, $(2)): $$$$args, no \"$$$$message\" ($$$$log)"; failed=1; fi; \
	done < $$(ECO_SIM_$(1)_$(2))/miss/runs.txt; \
	test $$$$failed = 0
endef

# The ECO's own checks seen to fail on bad inputs, planted in scratch copies
# of the base revision's changed top: an unused spare's input off its tie,
# a spare listed as used that the change left alone, the new flop moved four
# sites, a slack floor above every pin's slack, and a routing violation on
# a net routed anew.
define eco_fault_rules
.PHONY: check-faults-eco-$(1)
check-faults-eco-$(1):
	rm -rf $(FAULTS)/eco-$(1) && mkdir -p $(FAULTS)/eco-$(1)
	$$(call need,$$(ECO_DIR_$(1)_base)/final.def $$(ECO_USED_$(1)_base) $$(ECO_CHECK_$(1)_base)/level/before_func.txt \
	  $$(ECO_CHECK_$(1)_base)/level/after_func.txt $$(ECO_DIR_$(1)_base)/reports/eco.route_drc.rpt)
	perl -pe 's/\( spare_strip_g00_AND2x2_0 A \) ?//' $$(ECO_DIR_$(1)_base)/final.def > $(FAULTS)/eco-$(1)/untied.def
	FLOP=$$$$(awk 'NR > 1 && $$$$2 ~ /^SDFH/ { print $$$$1; exit }' $$(ECO_USED_$(1)_base)) \
	  perl -pe 's/^(\s*- $$$$ENV{FLOP} \S+ \+ FIXED \( )(\d+)/$$$$1.($$$$2 + 216)/e' $$(ECO_DIR_$(1)_base)/final.def > $(FAULTS)/eco-$(1)/moved.def
	(cat $$(ECO_USED_$(1)_base); echo "spare_strip_g00_NAND2x1_0 NAND2x1_ASAP7_75t_R 0.0") > $(FAULTS)/eco-$(1)/used.rpt
	$(foreach fault,untied moved,! cmp -s $$(ECO_DIR_$(1)_base)/final.def $(FAULTS)/eco-$(1)/$(fault).def &&) true
	$(foreach fault,untied moved used,\
	  LEVEL=bpu_top CHECK_NAME=$$(ECO_NAME_$(1)_base) PLATFORM_DIR=$(PLATFORM_DIR) \
	  DEF_FILE=$$(abspath $$(if $$(filter used,$(fault)),$$(ECO_DIR_$(1)_base)/final.def,$(FAULTS)/eco-$(1)/$(fault).def)) \
	  SPARE_PLAN=$$(abspath $(BUILD)/bpu_top-base/spares.txt) PART_LEF=$$(abspath $$(call check_part_lef,base)) \
	  USED_SPARES=$$(if $$(filter used,$(fault)),$$(abspath $(FAULTS)/eco-$(1)/used.rpt),$$(ECO_USED_$(1)_base)) \
	  RESULTS_FILE=$$(abspath $(FAULTS)/eco-$(1)/$(fault).results.txt) REPORT_FILE=$$(abspath $(FAULTS)/eco-$(1)/$(fault).rpt) \
	  openroad -exit -no_init -no_splash scripts/check_spares.tcl > $(FAULTS)/eco-$(1)/$(fault).log 2>&1 \
	  || { tail -20 $(FAULTS)/eco-$(1)/$(fault).log; exit 1; };)
	python3 scripts/eco_slack.py --name $$(ECO_NAME_$(1)_base) --setup 100000 --hold $(ECO_HOLD_FLOOR_PS) \
	  --pair level_func $$(ECO_CHECK_$(1)_base)/level/before_func.txt $$(ECO_CHECK_$(1)_base)/level/after_func.txt \
	  --table $(FAULTS)/eco-$(1)/slack.rpt --results $(FAULTS)/eco-$(1)/slack.results.txt > /dev/null
	(cat $$(ECO_DIR_$(1)_base)/reports/eco.route_drc.rpt; \
	  printf 'violation type: Short\n\tsrcs: net:%s net:other\n\tbbox = (0 0) - (1 1) on Layer M2\n' $$$$(head -1 $$(ECO_DIR_$(1)_base)/eco.changed_nets.txt)) \
	  > $(FAULTS)/eco-$(1)/route_drc.rpt
	cd $$(ECO_DIR_$(1)_base) && ! python3 $$(abspath eco/common/splice.py) eco.connected.def eco.routed_scratch.def \
	  eco.changed_nets.txt eco.branch_nets.txt eco.trim_nets.txt $$(abspath $(FAULTS)/eco-$(1)/route_drc.rpt) \
	  $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $$(abspath $(FAULTS)/eco-$(1)/splice.def) \
	  > $$(abspath $(FAULTS)/eco-$(1)/splice.log) 2>&1
	@grep -q "routing violations on nets routed anew, branched or trimmed" $(FAULTS)/eco-$(1)/splice.log && echo "fails as it must: splice on a routing violation" \
	  || { echo "NOT CAUGHT: splice on a routing violation ($(FAULTS)/eco-$(1)/splice.log)"; exit 1; }; \
	 $$(call expect_fail,$(FAULTS)/eco-$(1)/untied.results.txt,$$(ECO_NAME_$(1)_base).spare_ties); \
	 $$(call expect_fail,$(FAULTS)/eco-$(1)/moved.results.txt,$$(ECO_NAME_$(1)_base).spare_plan); \
	 $$(call expect_fail,$(FAULTS)/eco-$(1)/used.results.txt,$$(ECO_NAME_$(1)_base).spare_used); \
	 $$(call expect_fail,$(FAULTS)/eco-$(1)/slack.results.txt,$$(ECO_NAME_$(1)_base).eco_slack_level_func)
endef
