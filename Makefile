# Erice-BPU build

SHELL := /bin/bash
.DEFAULT_GOAL := help

# A stage can write its database and still fail its checks after that.
.DELETE_ON_ERROR:

REVISIONS := base final
BUILD := build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

include flow/rtl.mk

PART_SDC ?= constraints/bpu_part.sdc
TOP_SDC ?= constraints/bpu_top.sdc
PART_SETTINGS = flow/part/settings.tcl flow/common/platform.tcl

# The platform's list, and DFFHQx4, which has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

comma := ,
space := $(subst ,, )

# A stage depends on the content of its sources, not on their dates: each
# source has a checksum file that changes only when the content does.
HASH := $(BUILD)/hash
hashed = $(addprefix $(HASH)/,$(addsuffix .sha,$(1)))

$(HASH)/%.sha: FORCE
	@mkdir -p $(@D)
	@sha1sum $* | cmp -s - $@ 2>/dev/null || sha1sum $* > $@

.PHONY: FORCE

include $(sort $(wildcard tools/*.mk))

# layout picture of a stage, drawn from its DEF
$(BUILD)/bpu_part-%.png: $(BUILD)/bpu_part-%.def $(call hashed,flow/common/image.tcl flow/common/platform.tcl)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(abspath $<) IMAGE_FILE=$(abspath $@) PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -exit -no_init -no_splash flow/common/image.tcl > $(@:.png=.image.log) 2>&1 \
	  || { tail -20 $(@:.png=.image.log); exit 1; }
	test -s $@

.PHONY: $(addprefix part-image-,$(REVISIONS))
$(addprefix part-image-,$(REVISIONS)): part-image-%: $(BUILD)/bpu_part-%/7_place.png

# floorplan, pin, layer and scan targets held against the placed partition
.PHONY: ci-flow ci-floorplan
ci-flow: part-place-base

ci-floorplan: $(BUILD)/bpu_part-base/7_place.odb
	REVISION=base RESULTS_DIR=$(abspath $(BUILD)/bpu_part-base) PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

# continuous integration: the README's test command
SIGNOFF ?= signoff
CI_OUT := $(BUILD)/ci
CI_CHECKS ?= lock,design,bench,mutants,coverage
CI_SIGNOFF_CORES ?= 3
CI_CONFIGS := $(foreach level,bpu_top bpu_part,$(addprefix $(level)-,$(REVISIONS)))
CI_ECO_CONFIGS := $(foreach eco,$(ECO_RTL),$(addprefix $(eco)-,$(REVISIONS)))

.PHONY: ci ci-function ci-layout ci-early $(addprefix ci-function-,$(CI_CONFIGS) $(CI_ECO_CONFIGS))
ci:
	$(MAKE) eco-sources
	$(MAKE) -j 4 ci-function
	$(MAKE) sim-faults sim-faults-eco
	$(MAKE) ci-layout

ci-function: $(addprefix ci-function-,$(CI_CONFIGS) $(CI_ECO_CONFIGS))

# the same on each ECO's patched top, ECO-REV
$(addprefix ci-function-,$(CI_ECO_CONFIGS)): ci-function-%: eco-sources
	@mkdir -p $(CI_OUT)/logs
	eco=$$(echo $* | sed 's/-[a-z]*$$//'); revision=$$(echo $* | sed 's/.*-//'); \
	$(SIGNOFF) run signoff/bpu_top-$$eco.toml -D variant=$$revision --only $(CI_CHECKS) \
	  -j $(CI_SIGNOFF_CORES) --out $(CI_OUT)/bpu_top-$* > $(CI_OUT)/logs/bpu_top-$*.log 2>&1; \
	status=$$?; tail -25 $(CI_OUT)/logs/bpu_top-$*.log; exit $$status

# one sign-off run of the function checks per level and revision
$(addprefix ci-function-,$(CI_CONFIGS)): ci-function-%:
	@mkdir -p $(CI_OUT)/logs
	level=$$(echo $* | cut -d- -f1); revision=$$(echo $* | cut -d- -f2); \
	$(SIGNOFF) run signoff/$$level.toml -D variant=$$revision --only $(CI_CHECKS) \
	  -j $(CI_SIGNOFF_CORES) --out $(CI_OUT)/$* > $(CI_OUT)/logs/$*.log 2>&1; \
	status=$$?; tail -25 $(CI_OUT)/logs/$*.log; exit $$status

ci-layout: ci-flow ci-equivalence ci-floorplan ci-early

# constraints and taps of every level, on what CI placed or synthesized
ci-early: $(BUILD)/bpu_part-base/7_place.odb $(BUILD)/bpu_part-final/synth/results/1_2_yosys.v \
    top-abstract-base $(BUILD)/bpu_top-base/synth/netlist.sha
	$(SIGNOFF) run signoff/bpu_part.toml -D variant=base --early $(BUILD)/bpu_part-base/7_place.def \
	  --out $(CI_OUT)/early-bpu_part-base
	$(SIGNOFF) run signoff/bpu_part.toml -D variant=final --early $(BUILD)/bpu_part-final/synth/results/1_2_yosys.v \
	  --out $(CI_OUT)/early-bpu_part-final
	$(SIGNOFF) run signoff/bpu_top.toml -D variant=base --early $(BUILD)/bpu_top-base/synth/results/1_2_yosys.v \
	  --out $(CI_OUT)/early-bpu_top-base

# Sign-off: every level of both revisions from the sources to GDS, ECO
# rounds included, the sign-off command's whole run on each (the partition
# first, since the top's level check reads its report), then the project's
# own checks and the views, and the same for each change in metal on the
# released top. Every step runs, and the target fails if any did. With -j 2 the
# final revision's layouts are built on cores of their own while the base
# revision is signed off, and the whole sign-off runs go one at a time.
SIGNOFF_CORES ?= 6
SIGNOFF_CPUS_base ?= 0-6
SIGNOFF_CPUS_final ?= 7-13

.PHONY: signoff $(addprefix signoff-,$(REVISIONS)) $(addprefix layouts-,$(REVISIONS))
signoff: $(addprefix signoff-,$(REVISIONS))

# The final revision is held to the base revision's routed pins and outline.
# Each ECO's changed top is made from the released one.
layouts-base: part-gds-base top-abstract-base top-gds-base $(foreach eco,$(ECOS),eco-$(eco)-base)
layouts-final: part-gds-final top-abstract-final top-gds-final part-final-base top-final-base $(foreach eco,$(ECOS),eco-$(eco)-final)
$(foreach revision,$(REVISIONS),$(eval layouts-$(revision): PART_CPUS = $(SIGNOFF_CPUS_$(revision))))
$(foreach revision,$(REVISIONS),$(eval layouts-$(revision): TOP_CPUS = $(SIGNOFF_CPUS_$(revision))))
layouts-%: FLOW_THREADS = 7
layouts-%: TOP_THREADS = 7

signoff-final: signoff-base

$(addprefix signoff-,$(REVISIONS)): signoff-%: layouts-%
	@status=0; \
	$(SIGNOFF) run signoff/bpu_part.toml -D variant=$* -j $(SIGNOFF_CORES) --record || status=1; \
	$(SIGNOFF) run signoff/bpu_top.toml -D variant=$* -j $(SIGNOFF_CORES) --record || status=1; \
	$(MAKE) --no-print-directory checks-$* CHECK_THREADS=7 || status=1; \
	$(MAKE) --no-print-directory views-$* views-readback-$* || status=1; \
	$(MAKE) --no-print-directory signoff-eco-$* || status=1; \
	exit $$status

# each change in metal on a revision's top, on its layouts as they stand
.PHONY: $(addprefix signoff-eco-,$(REVISIONS))
$(addprefix signoff-eco-,$(REVISIONS)): signoff-eco-%: $(foreach eco,$(ECOS),eco-$(eco)-%)
	@status=0; \
	for eco in $(ECOS); do \
	  $(SIGNOFF) run signoff/bpu_top-$$eco.toml -D variant=$* -j $(SIGNOFF_CORES) --record || status=1; \
	  $(MAKE) --no-print-directory checks-$$eco-$* CHECK_THREADS=7 || status=1; \
	  $(MAKE) --no-print-directory views-$$eco-$* views-readback-$$eco-$* || status=1; \
	done; \
	exit $$status

# Pin tables of both levels for the integration notes, from the routed
# layouts. LAYOUT_RUN names the run that made the layouts, for the tables'
# first line (make doc-ports LAYOUT_RUN=011).
LAYOUT_RUN ?=
PORT_TABLES = $(BUILD)/work/doc
PORT_LEVELS := bpu_top bpu_part

# $(1) level, $(2) revision
port_table = $(PORT_TABLES)/$(1)-$(2).rst

define port_table_rule
$(call port_table,$(1),$(2)): FORCE
	mkdir -p $$(@D)
	test -s $(BUILD)/$(1)-$(2)/final.def || { echo "missing $(BUILD)/$(1)-$(2)/final.def"; exit 1; }
	DEF_FILE=$(BUILD)/$(1)-$(2)/final.def TABLE_FILE=$$(abspath $$@) LAYOUT_RUN=$$(LAYOUT_RUN) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(if $(filter bpu_top,$(1)),PART_LEF=$(BUILD)/bpu_part-$(2)/abstract/bpu_part.lef) \
	  openroad -exit -no_init -no_splash scripts/port_table.tcl > $$(@:.rst=.log) 2>&1 \
	  || { tail -20 $$(@:.rst=.log); exit 1; }
	test -s $$@
endef

$(foreach level,$(PORT_LEVELS),$(foreach revision,$(REVISIONS),$(eval $(call port_table_rule,$(level),$(revision)))))

# The documents give one table for both revisions. The base revision's goes
# into doc/ first, and the target then fails if another revision's pins
# differ from it in any row.
.PHONY: doc-ports
doc-ports: $(foreach level,$(PORT_LEVELS),$(foreach revision,$(REVISIONS),$(call port_table,$(level),$(revision))))
	@status=0; \
	for level in $(PORT_LEVELS); do \
	  cp $(call port_table,$$level,base) doc/ports_$$level.rst; \
	  for revision in $(filter-out base,$(REVISIONS)); do \
	    if ! diff <(tail -n +2 $(call port_table,$$level,base)) <(tail -n +2 $(call port_table,$$level,$$revision)) \
	        > $(PORT_TABLES)/$$level-$$revision.diff; then \
	      echo "FAIL $$level: the $$revision revision's pins differ from the base revision's ($(PORT_TABLES)/$$level-$$revision.diff)"; \
	      status=1; \
	    fi; \
	  done; \
	  echo "doc/ports_$$level.rst from $(BUILD)/$$level-base/final.def"; \
	done; \
	exit $$status

# Changes in metal on the released tops, each with its sources, layouts,
# checks and views (tools/eco.mk)
$(foreach eco,$(ECO_RTL),$(eval $(call eco_source_rules,$(eco))))
$(foreach eco,$(ECOS),$(foreach revision,$(REVISIONS),$(eval $(call eco_rules,$(eco),$(revision)))))
$(foreach eco,$(ECOS),$(foreach revision,$(REVISIONS),$(eval $(call eco_check_rules,$(eco),$(revision)))))
$(foreach eco,$(ECOS),$(foreach revision,$(REVISIONS),$(eval $(call view_rules,$(eco)-$(revision),bpu_top,$(BUILD)/bpu_top-$(eco)-$(revision)/final,$(TOP_SDC),$(VIEWS_DIR)/$(revision)/bpu_part/bpu_part_%.lib))))
$(foreach eco,$(ECOS),$(foreach revision,$(REVISIONS),$(eval $(call eco_view_rules,$(eco),$(revision)))))
$(foreach eco,$(ECO_RTL),$(foreach revision,$(REVISIONS),$(eval $(call eco_sim_rules,$(eco),$(revision)))))
$(foreach eco,$(ECOS),$(eval $(call eco_fault_rules,$(eco))))

.PHONY: eco-sources sim-faults-eco check-faults-eco
eco-sources: $(addprefix eco-sources-,$(ECO_RTL))
check-faults-eco: $(addprefix check-faults-eco-,$(ECOS))
sim-faults-eco: $(foreach eco,$(ECO_RTL),$(addprefix sim-faults-$(eco)-,$(REVISIONS)))

.PHONY: designs
designs:
	python3 scripts/make_designs.py

.PHONY: help
help:
	@echo "partition: part-synth-REV part-floorplan-REV part-place-REV part-equivalence-REV part-image-REV"
	@echo "top: top-synth-REV"
	@echo "back end: part-cts-REV part-route-REV part-gds-REV top-cts-REV top-route-REV top-gds-REV"
	@echo "own checks: check-flat-REV check-scan-REV check-xprop-REV check-targets-REV check-ir-REV checks-REV check-faults"
	@echo "sign-off: signoff signoff-REV signoff-eco-REV layouts-REV"
	@echo "hand-off: views-REV views-readback-REV doc-ports"
	@echo "checks: ci ci-function ci-flow ci-equivalence ci-floorplan ci-early"
	@echo "changes in metal: eco-sources eco-ECO-REV checks-ECO-REV views-ECO-REV views-readback-ECO-REV sim-faults-eco"
	@echo "REV is one of: $(REVISIONS); ECO is one of: $(ECOS) (in metal), $(ECO_RTL) (RTL and bench)"
