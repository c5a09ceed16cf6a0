# Top layout command lines: partition views, synthesis against them, and the
# stages through placement

# One run at a time, on eight cores of its own
TOP_THREADS ?= 8
TOP_CPUS ?= 7-14
TOP_VIEW_CORNERS ?= WC TC BC
VIEW_CORNER_WC = slow
VIEW_CORNER_TC = typical
VIEW_CORNER_BC = fast

# One run of the top's layout: $(1) folder, $(2) revision, $(3) stage name,
# $(4) script, $(5) file that the run must leave behind, $(6) laypnr's own
# options, $(7) the script that laypnr starts, $(8) more of the environment
top_run = mkdir -p $(1)/logs $(1)/reports && \
  DESIGN_NAME=bpu_top RESULTS_DIR=$(abspath $(1)) REPORTS_DIR=$(abspath $(1))/reports \
  SDC_FILE=$(abspath $(TOP_SDC)) PLATFORM_DIR=$(PLATFORM_DIR) \
  PART_LEF=$(abspath $(BUILD)/bpu_part-$(2)/abstract/bpu_part.lef) \
  PART_LIB=$(abspath $(BUILD)/bpu_part-$(2)/abstract/bpu_part_WC.lib) \
  PART_LIB_FAST=$(abspath $(BUILD)/bpu_part-$(2)/abstract/bpu_part_BC.lib) \
  PART_NETLIST=$(abspath $(BUILD)/bpu_part-$(2)/abstract/bpu_part.v) \
  PART_SPEF=$(abspath $(BUILD)/bpu_part-$(2)/abstract/bpu_part_WC.spef) \
  PART_CLOCK_REPORT=$(abspath $(BUILD)/bpu_part-$(2)/reports/final.clock.rpt) \
  DONT_USE_CELLS='$(DONT_USE_CELLS)' STAGE=$(3) STAGE_SCRIPT=$(4) FLOW_LEVEL=top $(8) \
  taskset -c $(TOP_CPUS) $(LAYPNR) $(6) -exit -no_init -no_splash -threads $(TOP_THREADS) $(7) \
  > $(1)/logs/$(3).log 2>&1 || { tail -40 $(1)/logs/$(3).log; exit 1; }; \
  test -s $(5) || { echo "$(3): $(5) not written"; exit 1; }

# A layout stage runs under the stage checks, like the partition's, and a
# report runs plain: $(1) folder, $(2) revision, $(3) stage, $(4) script,
# and for a stage $(5) more of its environment, for a report the file that
# it writes. The partitions are timing
# views here, whose inputs laypnr warns it cannot follow inside (STA-3792,
# STA-3793). Those two pass, and the flat loop report times the inside.
top_stage = $(call top_run,$(1),$(2),$(3),$(4),$(1)/$(3).odb,--no-guess --allow STA-3792$(comma)STA-3793,tools/stage_checks.tcl,$(5))
top_report = $(call top_run,$(1),$(2),$(3),$(4),$(5),,$(4))

# From the clock tree on, a stage times and repairs at the slow and the fast
# corner, with the partition's own settings and allowances (tools/flow.mk).
# Behind the tree, laypnr counts the 18 inputs that drive nothing as
# unconstrained endpoints (STA-9764). That passes here, and each stage fails
# on any other unconstrained endpoint by a check of its own.
TOP_BACKEND_OPTIONS = --no-guess --allow STA-3792$(comma)STA-3793$(comma)STA-9764$(comma)$(subst --allow ,,$(BACKEND_OPTIONS))
top_backend_stage = $(call top_run,$(1),$(2),$(3),$(4),$(1)/$(3).odb,$(TOP_BACKEND_OPTIONS),tools/stage_checks.tcl,$(BACKEND_ENV) $(5))
TOP_BACKEND_SOURCES = flow/top/reports.tcl flow/part/reports.tcl $(TOP_STAGE_SOURCES)

TOP_STAGE_SOURCES = flow/common/load.tcl flow/common/platform.tcl flow/top/settings.tcl tools/stage_checks.tcl $(TOP_SDC)

define top_layout_rules
TOP_DIR_$(1) = $(BUILD)/bpu_top-$(1)
ABSTRACT_DIR_$(1) = $(BUILD)/bpu_part-$(1)/abstract

# partition views from its routed database, one corner per session
$$(ABSTRACT_DIR_$(1))/bpu_part_%.lib: $(BUILD)/bpu_part-$(1)/final.odb \
    $$(call hashed,flow/part/abstract.tcl flow/part/settings.tcl flow/common/platform.tcl $(PART_SDC))
	mkdir -p $$(@D)
	CORNER=$$* CORNERS=$$(VIEW_CORNER_$$*) ABSTRACT_SOURCE=$$(abspath $$<) ABSTRACT_DIR=$$(abspath $$(@D)) \
	  SDC_FILE=$$(abspath $(PART_SDC)) PLATFORM_DIR=$(PLATFORM_DIR) \
	  taskset -c $(TOP_CPUS) $(LAYPNR) -exit -no_init -no_splash -threads $(TOP_THREADS) \
	  flow/part/abstract.tcl > $$(@D)/view_$$*.log 2>&1 || { tail -30 $$(@D)/view_$$*.log; exit 1; }
	test -s $$@ && test -s $$(@D)/bpu_part_$$*.spef

$$(ABSTRACT_DIR_$(1))/bpu_part.lef $$(ABSTRACT_DIR_$(1))/bpu_part.v: $$(ABSTRACT_DIR_$(1))/bpu_part_WC.lib

# Synthesis of the top against the placed partition's slow view. The netlist
# stamp changes only when the netlist does.
$$(TOP_DIR_$(1))/synth/netlist.sha: $$(ABSTRACT_DIR_$(1))/bpu_part_WC.lib FORCE
	taskset -c $(TOP_CPUS) $$(MAKE) --no-print-directory PART_LIB=$$(ABSTRACT_DIR_$(1))/bpu_part_WC.lib \
	  $$(TOP_DIR_$(1))/synth/results/1_2_yosys.v
	sha1sum $$(TOP_DIR_$(1))/synth/results/1_2_yosys.v | cmp -s - $$@ 2>/dev/null \
	  || sha1sum $$(TOP_DIR_$(1))/synth/results/1_2_yosys.v > $$@

$$(TOP_DIR_$(1))/2_floorplan.odb: $$(TOP_DIR_$(1))/synth/netlist.sha $$(ABSTRACT_DIR_$(1))/bpu_part.lef \
    $$(call pin_source,bpu_top,$(1)) \
    $$(call hashed,flow/top/floorplan.tcl flow/top/straps.tcl flow/common/pins.tcl $(TOP_STAGE_SOURCES))
	$$(call top_stage,$$(TOP_DIR_$(1)),$(1),2_floorplan,flow/top/floorplan.tcl,$$(addprefix PIN_SOURCE=,$$(abspath $$(call pin_source,bpu_top,$(1)))))

$$(TOP_DIR_$(1))/pins.txt: $$(TOP_DIR_$(1))/2_floorplan.odb

$$(TOP_DIR_$(1))/3_scan_swap.odb: $$(TOP_DIR_$(1))/2_floorplan.odb $$(call hashed,flow/common/scan_swap.tcl $(TOP_STAGE_SOURCES))
	$$(call top_stage,$$(TOP_DIR_$(1)),$(1),3_scan_swap,flow/common/scan_swap.tcl)

$$(TOP_DIR_$(1))/4_pdn.odb: $$(TOP_DIR_$(1))/3_scan_swap.odb $$(call hashed,flow/top/pdn.tcl flow/top/straps.tcl $(TOP_STAGE_SOURCES))
	$$(call top_stage,$$(TOP_DIR_$(1)),$(1),4_pdn,flow/top/pdn.tcl)

$$(TOP_DIR_$(1))/5_global_place.odb: $$(TOP_DIR_$(1))/4_pdn.odb $$(call hashed,flow/top/global_place.tcl $(TOP_STAGE_SOURCES))
	$$(call top_stage,$$(TOP_DIR_$(1)),$(1),5_global_place,flow/top/global_place.tcl)

$$(TOP_DIR_$(1))/6_scan_stitch.odb: $$(TOP_DIR_$(1))/5_global_place.odb $$(call hashed,flow/top/scan_stitch.tcl $(TOP_STAGE_SOURCES))
	$$(call top_stage,$$(TOP_DIR_$(1)),$(1),6_scan_stitch,flow/top/scan_stitch.tcl)

$$(TOP_DIR_$(1))/6_spares.odb: $$(TOP_DIR_$(1))/6_scan_stitch.odb $$(call hashed,flow/common/spares.tcl $(TOP_STAGE_SOURCES))
	$$(call top_stage,$$(TOP_DIR_$(1)),$(1),6_spares,flow/common/spares.tcl)

$$(TOP_DIR_$(1))/7_place.odb: $$(TOP_DIR_$(1))/6_spares.odb $$(call hashed,flow/top/place.tcl $(TOP_STAGE_SOURCES))
	$$(call top_stage,$$(TOP_DIR_$(1)),$(1),7_place,flow/top/place.tcl)

# timing, utilisation and congestion of the placement, and the S2 loop
$$(TOP_DIR_$(1))/reports/7_place.wns.rpt: $$(TOP_DIR_$(1))/7_place.odb $$(call hashed,flow/top/report.tcl)
	$$(call top_report,$$(TOP_DIR_$(1)),$(1),7_place_report,flow/top/report.tcl,$$@)

$$(TOP_DIR_$(1))/reports/7_place.loop_matrix.rpt: $$(TOP_DIR_$(1))/7_place.odb $$(call hashed,flow/top/loop.tcl)
	$$(call top_report,$$(TOP_DIR_$(1)),$(1),7_place_loop,flow/top/loop.tcl,$$@)

$$(TOP_DIR_$(1))/reports/7_place.loop_flat_matrix.rpt: $$(TOP_DIR_$(1))/reports/7_place.loop_matrix.rpt \
    $$(call hashed,flow/top/loop_flat.tcl)
	$$(call top_report,$$(TOP_DIR_$(1)),$(1),7_place_loop_flat,flow/top/loop_flat.tcl,$$@)

$$(TOP_DIR_$(1))/7_place.png: $$(TOP_DIR_$(1))/7_place.odb $$(call hashed,flow/top/image.tcl)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$$(TOP_DIR_$(1))/7_place.def IMAGE_FILE=$$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	  PART_LEF=$$(ABSTRACT_DIR_$(1))/bpu_part.lef \
	  openroad -exit -no_init -no_splash flow/top/image.tcl > $$(@:.png=.image.log) 2>&1 \
	  || { tail -20 $$(@:.png=.image.log); exit 1; }
	test -s $$@

# Clock tree on the routed partitions' views, whose clock report sets the
# aim of the top's registers
$$(TOP_DIR_$(1))/8_cts.odb: $$(TOP_DIR_$(1))/7_place.odb $(BUILD)/bpu_part-$(1)/reports/final.clock.rpt \
    $$(ABSTRACT_DIR_$(1))/bpu_part_BC.lib $$(call hashed,flow/top/cts.tcl flow/common/spare_clocks.tcl $$(TOP_BACKEND_SOURCES))
	$$(call top_backend_stage,$$(TOP_DIR_$(1)),$(1),8_cts,flow/top/cts.tcl)

# laypnr ends a global route with overflow without an error, so the stage
# reads the total off the final congestion report, as the partition's does.
$$(TOP_DIR_$(1))/9_global_route.odb: $$(TOP_DIR_$(1))/8_cts.odb $$(call hashed,flow/top/global_route.tcl flow/common/pin_columns.tcl $$(TOP_BACKEND_SOURCES))
	$$(call top_backend_stage,$$(TOP_DIR_$(1)),$(1),9_global_route,flow/top/global_route.tcl)
	awk '/^Total / { overflow = $$$$NF } END { if (overflow != "0") { print "global route overflow: " overflow; exit 1 } }' \
	  $$(TOP_DIR_$(1))/logs/9_global_route.log

$$(TOP_DIR_$(1))/10_route.odb: $$(TOP_DIR_$(1))/9_global_route.odb $$(call hashed,flow/top/route.tcl $$(TOP_BACKEND_SOURCES))
	$$(call top_backend_stage,$$(TOP_DIR_$(1)),$(1),10_route,flow/top/route.tcl)

$$(TOP_DIR_$(1))/11_fill.odb: $$(TOP_DIR_$(1))/10_route.odb $$(call hashed,flow/top/fill.tcl $$(TOP_BACKEND_SOURCES))
	$$(call top_backend_stage,$$(TOP_DIR_$(1)),$(1),11_fill,flow/top/fill.tcl)

# ECO round on the sign-off command's own parasitics, as in the partition.
# The partition's whole sign-off run comes first, because the top's
# configuration reads its report.
$$(TOP_DIR_$(1))/eco/parasitics/SS.spef: $$(TOP_DIR_$(1))/11_fill.odb
	$$(call eco_parasitics,bpu_top,$(1),$$(TOP_DIR_$(1)))

$$(TOP_DIR_$(1))/final.odb: $$(TOP_DIR_$(1))/eco/parasitics/SS.spef \
    $$(call hashed,flow/top/eco.tcl flow/common/eco.tcl $$(TOP_BACKEND_SOURCES))
	$$(call top_backend_stage,$$(TOP_DIR_$(1)),$(1),final,flow/top/eco.tcl,ECO_PARASITICS=$$(abspath $$(TOP_DIR_$(1)))/eco/parasitics)
	test -s $$(TOP_DIR_$(1))/final.v && test -s $$(TOP_DIR_$(1))/final.spef

$$(TOP_DIR_$(1))/final.def $$(TOP_DIR_$(1))/final.v $$(TOP_DIR_$(1))/final.spef: $$(TOP_DIR_$(1))/final.odb

# GDS: the routed top with the cells' layouts, the register files (which have
# none) and each partition's own GDS
$$(TOP_DIR_$(1))/final.gds: $$(TOP_DIR_$(1))/final.odb $(BUILD)/bpu_part-$(1)/final.gds
	mkdir -p $$(TOP_DIR_$(1))/objects
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $$(TOP_DIR_$(1))/objects/klayout.lyt --lef-files $(PART_LEFS) $$(ABSTRACT_DIR_$(1))/bpu_part.lef \
	  --reference-dir $$(TOP_DIR_$(1))
	GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=bpu_top \
	  -rd in_def=$$$$(realpath $$(TOP_DIR_$(1)))/final.def \
	  -rd in_files="$(PART_GDS) $$(abspath $(BUILD)/bpu_part-$(1)/final.gds)" -rd seal_file= \
	  -rd out_file=$$(abspath $$@) -rd tech_file=$$(abspath $$(TOP_DIR_$(1)))/objects/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $$(TOP_DIR_$(1))/logs/gds.log 2>&1 \
	  || { tail -20 $$(TOP_DIR_$(1))/logs/gds.log; exit 1; }
	test -s $$@

# layout picture of a stage after placement
$$(TOP_DIR_$(1))/%.png: $$(TOP_DIR_$(1))/%.odb $$(call hashed,flow/top/image.tcl)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$$(TOP_DIR_$(1))/$$*.def IMAGE_FILE=$$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	  PART_LEF=$$(ABSTRACT_DIR_$(1))/bpu_part.lef \
	  openroad -exit -no_init -no_splash flow/top/image.tcl > $$(@:.png=.image.log) 2>&1 \
	  || { tail -20 $$(@:.png=.image.log); exit 1; }
	test -s $$@

.PHONY: top-cts-$(1) top-global-route-$(1) top-route-$(1) top-fill-$(1) top-final-$(1) top-gds-$(1)
top-fill-$(1): $$(TOP_DIR_$(1))/11_fill.odb
top-cts-$(1): $$(TOP_DIR_$(1))/8_cts.odb
top-global-route-$(1): $$(TOP_DIR_$(1))/9_global_route.odb
top-route-$(1): $$(TOP_DIR_$(1))/10_route.odb
top-final-$(1): $$(TOP_DIR_$(1))/final.odb
top-gds-$(1): $$(TOP_DIR_$(1))/final.gds

.PHONY: top-abstract-$(1) top-floorplan-$(1) top-place-$(1) top-report-$(1)
top-abstract-$(1): $$(addprefix $$(ABSTRACT_DIR_$(1))/bpu_part_,$$(addsuffix .lib,$(TOP_VIEW_CORNERS)))
top-floorplan-$(1): $$(TOP_DIR_$(1))/4_pdn.odb
top-place-$(1): $$(TOP_DIR_$(1))/7_place.odb
top-report-$(1): $$(TOP_DIR_$(1))/reports/7_place.wns.rpt $$(TOP_DIR_$(1))/reports/7_place.loop_matrix.rpt \
  $$(TOP_DIR_$(1))/reports/7_place.loop_flat_matrix.rpt $$(TOP_DIR_$(1))/7_place.png
endef

$(foreach revision,$(REVISIONS),$(eval $(call top_layout_rules,$(revision))))
