# Hand-off views of both levels and their read-back

# Signed-off layout of each level, revision $(1), as a stem of .odb .def .v .gds
view_layout_part = $(BUILD)/bpu_part-$(1)/final
view_layout_top = $(BUILD)/bpu_top-$(1)/final

# last whole sign-off run of level $(1), revision $(2)
view_signoff = $(BUILD)/signoff/$(1)-$(2)

LAYPNR ?= laypnr
VIEW_THREADS ?= 3
VIEW_CPUS ?= 12-14
VIEWS_DIR = $(BUILD)/views
VIEWS_WORK = $(BUILD)/work/views
VIEW_CORNERS = WC TC BC
VIEW_MODES = func shift

# sign-off's parasitics of each view corner
VIEW_PARASITICS_WC = SS
VIEW_PARASITICS_TC = TT
VIEW_PARASITICS_BC = FF

# A laypnr session of script $(2) with the environment $(3), log $(1)
view_pnr = $(3) PLATFORM_DIR=$(PLATFORM_DIR) taskset -c $(VIEW_CPUS) $(LAYPNR) -exit -no_init -no_splash \
  -threads $(VIEW_THREADS) $(2) > $(1) 2>&1 || { tail -20 $(1); exit 1; }

# hand-off set of level $(2), revision $(1)
view_files = $(addprefix $(VIEWS_DIR)/$(1)/$(2)/$(2),.gds .lef .v \
  $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(VIEW_MODES),_$(mode).sdc))

# Views of one level: $(1) revision, $(2) level, $(3) layout stem, $(4)
# constraints, $(5) the partition's timing view for the top (with % for the
# corner)
define view_rules
VIEW_DIR_$(2)_$(1) = $(VIEWS_DIR)/$(1)/$(2)
VIEW_WORK_$(2)_$(1) = $(VIEWS_WORK)/$(1)/$(2)
VIEW_SOURCES_$(2)_$(1) = $(3).odb $$(call hashed,flow/common/views.tcl flow/common/platform.tcl $(4))

$$(VIEW_DIR_$(2)_$(1))/$(2).gds: $(3).gds
	mkdir -p $$(@D) && cp $$< $$@

$$(VIEW_DIR_$(2)_$(1))/$(2).v: $(3).v
	mkdir -p $$(@D) && cp $$< $$@

# the sign-off command's own extraction of the layout, one file a corner
$(foreach corner,$(VIEW_CORNERS),
$$(VIEW_DIR_$(2)_$(1))/$(2)_$(corner).spef: $$(wildcard $$(call view_signoff,$(2),$(1))/parasitics/$$(VIEW_PARASITICS_$(corner)).spef)
	$$(call need,$$(call view_signoff,$(2),$(1))/parasitics/$$(VIEW_PARASITICS_$(corner)).spef)
	mkdir -p $$(@D) && cp $$(call view_signoff,$(2),$(1))/parasitics/$$(VIEW_PARASITICS_$(corner)).spef $$@
)

# one session a corner, and the LEF abstract from the slow one
$$(VIEW_DIR_$(2)_$(1))/$(2)_%.lib: $$(VIEW_SOURCES_$(2)_$(1)) $$(VIEW_DIR_$(2)_$(1))/$(2)_%.spef $(5)
	mkdir -p $$(@D) $$(VIEW_WORK_$(2)_$(1))
	$$(call view_pnr,$$(VIEW_WORK_$(2)_$(1))/view_$$*.log,flow/common/views.tcl,CORNERS=$$(VIEW_CORNER_$$*) \
	  VIEW_CORNER=$$* VIEW_LAYOUT=$$(abspath $(3).odb) VIEW_SPEF=$$(abspath $$(VIEW_DIR_$(2)_$(1))/$(2)_$$*.spef) \
	  VIEW_LIB=$$(abspath $$@) VIEW_WORK=$$(abspath $$(VIEW_WORK_$(2)_$(1))) SDC_FILE=$$(abspath $(4)) SIGNOFF_MODE=func \
	  $$(if $$(filter WC,$$*),VIEW_LEF=$$(abspath $$(VIEW_DIR_$(2)_$(1))/$(2).lef)) \
	  $(if $(5),PART_LIB=$$(abspath $(subst %,$$*,$(5)))))
	test -s $$@

$$(VIEW_DIR_$(2)_$(1))/$(2).lef: $$(VIEW_DIR_$(2)_$(1))/$(2)_WC.lib
	$$(call need,$$@)

# constraints of one mode, read at the slow corner, where the port budgets
# take their reference pin
$$(VIEW_DIR_$(2)_$(1))/$(2)_%.sdc: $$(VIEW_SOURCES_$(2)_$(1)) $$(VIEW_DIR_$(2)_$(1))/$(2)_WC.spef $(subst %,WC,$(5))
	mkdir -p $$(@D) $$(VIEW_WORK_$(2)_$(1))
	$$(call view_pnr,$$(VIEW_WORK_$(2)_$(1))/sdc_$$*.log,flow/common/views.tcl,CORNERS=slow SIGNOFF_MODE=$$* \
	  VIEW_LAYOUT=$$(abspath $(3).odb) VIEW_SPEF=$$(abspath $$(VIEW_DIR_$(2)_$(1))/$(2)_WC.spef) \
	  VIEW_SDC=$$(abspath $$@) SDC_FILE=$$(abspath $(4)) \
	  $(if $(5),PART_LIB=$$(abspath $(subst %,WC,$(5)))))
	test -s $$@
endef

# One read-back session: $(1) revision, $(2) level, $(3) abstract or
# netlist, $(4) more of the environment. A session that ends on an error
# leaves a FAIL line of its own.
readback_dir = $(VIEWS_WORK)/$(1)/readback
readback_run = READBACK=$(3) LEVEL=$(2) CHECK_NAME=$(2)-$(1) VIEW_DIR=$(abspath $(VIEWS_DIR)/$(1)/$(2)) \
  WORK_DIR=$(abspath $(readback_dir)) RESULTS_FILE=$(abspath $(readback_dir))/results.txt $(4) \
  PLATFORM_DIR=$(PLATFORM_DIR) taskset -c $(VIEW_CPUS) $(LAYPNR) -exit -no_init -no_splash -threads $(VIEW_THREADS) \
  scripts/readback_views.tcl > $(readback_dir)/$(2).$(3).log 2>&1 \
  || echo "FAIL $(2)-$(1).readback_$(3)  session ended on an error ($(readback_dir)/$(2).$(3).log)" >> $(readback_dir)/results.txt

define views_rules
$(call view_rules,$(1),bpu_part,$(call view_layout_part,$(1)),$(PART_SDC))
$(call view_rules,$(1),bpu_top,$(call view_layout_top,$(1)),$(TOP_SDC),$(VIEWS_DIR)/$(1)/bpu_part/bpu_part_%.lib)

VIEW_FILES_$(1) = $$(call view_files,$(1),bpu_part) $$(call view_files,$(1),bpu_top)

.PHONY: views-$(1) views-readback-$(1)
views-$(1): $$(VIEW_FILES_$(1))

# The LEF and slow timing view of each level in a wrapper of its own, then
# the routed netlists with the slow parasitics against the last sign-off run
views-readback-$(1): $$(VIEW_FILES_$(1))
	rm -rf $$(call readback_dir,$(1)) && mkdir -p $$(call readback_dir,$(1))
	$$(call need,$$(VIEW_FILES_$(1)) $$(call view_signoff,bpu_part,$(1))/report.json $$(call view_signoff,bpu_top,$(1))/report.json)
	$$(call readback_run,$(1),bpu_part,abstract,PORT_BUDGETS=$$(abspath signoff/bpu_part.toml))
	$$(call readback_run,$(1),bpu_top,abstract)
	$$(call readback_run,$(1),bpu_part,netlist,SIGNOFF_REPORT=$$(abspath $$(call view_signoff,bpu_part,$(1)))/report.json)
	$$(call readback_run,$(1),bpu_top,netlist,SIGNOFF_REPORT=$$(abspath $$(call view_signoff,bpu_top,$(1)))/report.json \
	  PART_VIEW_DIR=$$(abspath $(VIEWS_DIR)/$(1)/bpu_part))
	@$$(call check_verdict,$$(call readback_dir,$(1))/results.txt)
endef

$(foreach revision,$(REVISIONS),$(eval $(call views_rules,$(revision))))
