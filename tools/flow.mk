# Synthesis, place-and-route and equivalence command lines

FLOW_THREADS ?= 8
LAYPNR ?= laypnr
GATESYN ?= gatesyn
EQCHECK ?= eqcheck

# Synthesis runs in the flow's Makefile with gatesyn's own step added, so
# that gatesyn reads the platform's and the design's variables.
# $(1) level, $(2) revision, $(3) folder, $(4) constraints
orfs_synth = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f tools/orfs/synth.mk \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1).mk REVISION=$(2) SDC_FILE=$(abspath $(4)) \
  RESULTS_DIR=$(abspath $(3))/results REPORTS_DIR=$(abspath $(3))/reports \
  LOG_DIR=$(abspath $(3))/logs OBJECTS_DIR=$(abspath $(3))/objects \
  NUM_CORES=$(FLOW_THREADS) PNR_TOOL=laypnr 'DONT_USE_CELLS=$(DONT_USE_CELLS)' \
  SYNTH_GATESYN_TCL=$(CURDIR)/tools/synth.tcl SYNTH_GATESYN_STAGES=$(abspath $(3))/stages \
  $(if $(PART_LIB),PART_LIB=$(abspath $(PART_LIB))) gatesyn-synth

# One stage of the partition's layout: $(1) folder, $(2) stage, $(3) script,
# $(4) more of the stage's environment, $(5) laypnr's own options. A stage
# that ends on an error or a failed check, or leaves no database, fails.
# Stages run on cores of their own, with a fixed thread count, so that runs
# repeat.
PART_CPUS ?= 0-7
run_stage = mkdir -p $(1)/logs $(1)/reports && \
  DESIGN_NAME=bpu_part RESULTS_DIR=$(abspath $(1)) REPORTS_DIR=$(abspath $(1))/reports \
  SDC_FILE=$(abspath $(PART_SDC)) PLATFORM_DIR=$(PLATFORM_DIR) \
  NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(DONT_USE_CELLS)' STAGE=$(2) FLOW_LEVEL=part $(4) \
  STAGE_SCRIPT=$(3) taskset -c $(PART_CPUS) $(LAYPNR) --no-guess $(5) -exit -no_init -no_splash -threads $(FLOW_THREADS) \
  tools/stage_checks.tcl > $(1)/logs/$(2).log 2>&1 \
  || { tail -40 $(1)/logs/$(2).log; exit 1; }; \
  test -s $(1)/$(2).odb || { echo "$(2): no database written"; exit 1; }

# From the clock tree on, stages time and repair at the slow and the fast
# corner. laypnr's tree builder spends skew on timing unless -max_skew bounds
# it (ps), and its hold repair pads ends that already meet the margin against
# crosstalk, which sign-off does not time, unless -hold_missed_only. Five
# messages pass --no-guess there: the register files' one typical view is
# read for both corners (STA-1140), the fast libraries' XOR and XNOR cells
# carry an arc without condition beside the conditional arcs that both
# corners share (STA-1122), the run's own end checks name no corner
# (STA-1556), the router holds no metal density rule of the technology LEF
# (DRT-9890), which is left to fill and the kit's deck, and that LEF has no
# antenna rule, so the antenna check finds nothing (ANT-9700).
BACKEND_ENV = CORNERS='slow fast' CTS_ARGS='-max_skew 20' HOLD_REPAIR_ARGS='-hold_missed_only'
BACKEND_OPTIONS = --allow STA-1140,STA-1122,STA-1556,DRT-9890,ANT-9700
BACKEND_SOURCES = flow/part/reports.tcl flow/common/load.tcl tools/stage_checks.tcl $(PART_SETTINGS) $(PART_SDC)

# Parasitics of a filled layout as the sign-off command extracts them, at
# each corner: $(1) level, $(2) revision, $(3) folder
ECO_SIGNOFF_CORES ?= 4
eco_parasitics = rm -rf $(3)/eco && \
  $(SIGNOFF) run signoff/$(1).toml -D variant=$(2) -D stage=11_fill --only parasitics \
    -j $(ECO_SIGNOFF_CORES) --out $(3)/eco > $(3)/logs/eco_parasitics.log 2>&1 \
  || { tail -20 $(3)/logs/eco_parasitics.log; exit 1; }; \
  test -s $(3)/eco/parasitics/SS.spef && test -s $(3)/eco/parasitics/FF.spef

# GDS: the cells' layouts merged into the routed DEF by the flow scripts' own
# merge script. The register files have no layout, and KLayout finds the LEFs
# from the DEF's real folder.
PART_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
PART_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT ?= klayout
PYTHON_EXE ?= python3

# libraries of the slow corner, as synthesis reads them
SLOW_LIBS = $(foreach vt,RVT LVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
  SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz)) \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# The final revision keeps the base revision's pins: $(1) level, $(2) revision
PIN_REFERENCE := base
pin_source = $(if $(filter-out $(PIN_REFERENCE),$(2)),$(BUILD)/$(1)-$(PIN_REFERENCE)/pins.txt)

define part_rules
PART_$(1) = $(BUILD)/bpu_part-$(1)

$$(PART_$(1))/synth/results/1_2_yosys.v: $$(call hashed,$$(call part_rtl,$(1)) $$(PART_SDC) flow/rtl.mk flow/bpu_part.mk tools/synth.tcl tools/orfs/synth.mk)
	$$(call orfs_synth,bpu_part,$(1),$$(PART_$(1))/synth,$$(PART_SDC))

$$(PART_$(1))/2_floorplan.odb: $$(PART_$(1))/synth/results/1_2_yosys.v $$(call pin_source,bpu_part,$(1)) \
    $$(call hashed,flow/part/floorplan.tcl flow/common/pins.tcl flow/common/load.tcl tools/stage_checks.tcl $$(PART_SETTINGS) $$(PART_SDC))
	$$(call run_stage,$$(PART_$(1)),2_floorplan,flow/part/floorplan.tcl,$$(addprefix PIN_SOURCE=,$$(abspath $$(call pin_source,bpu_part,$(1)))))

$$(PART_$(1))/pins.txt: $$(PART_$(1))/2_floorplan.odb

$$(PART_$(1))/3_scan_swap.odb: $$(PART_$(1))/2_floorplan.odb $$(call hashed,flow/common/scan_swap.tcl flow/common/load.tcl tools/stage_checks.tcl $$(PART_SETTINGS))
	$$(call run_stage,$$(PART_$(1)),3_scan_swap,flow/common/scan_swap.tcl)

$$(PART_$(1))/4_pdn.odb: $$(PART_$(1))/3_scan_swap.odb $$(call hashed,flow/part/pdn.tcl flow/common/load.tcl tools/stage_checks.tcl $$(PART_SETTINGS))
	$$(call run_stage,$$(PART_$(1)),4_pdn,flow/part/pdn.tcl)

$$(PART_$(1))/5_global_place.odb: $$(PART_$(1))/4_pdn.odb $$(call hashed,flow/part/global_place.tcl flow/common/load.tcl tools/stage_checks.tcl $$(PART_SETTINGS))
	$$(call run_stage,$$(PART_$(1)),5_global_place,flow/part/global_place.tcl)

$$(PART_$(1))/6_scan_stitch.odb: $$(PART_$(1))/5_global_place.odb $$(call hashed,flow/common/scan_stitch.tcl flow/common/load.tcl tools/stage_checks.tcl $$(PART_SETTINGS))
	$$(call run_stage,$$(PART_$(1)),6_scan_stitch,flow/common/scan_stitch.tcl)

$$(PART_$(1))/6_spares.odb: $$(PART_$(1))/6_scan_stitch.odb $$(call hashed,flow/common/spares.tcl flow/common/load.tcl tools/stage_checks.tcl $$(PART_SETTINGS))
	$$(call run_stage,$$(PART_$(1)),6_spares,flow/common/spares.tcl)

$$(PART_$(1))/7_place.odb: $$(PART_$(1))/6_spares.odb $$(call hashed,flow/part/place.tcl flow/common/load.tcl tools/stage_checks.tcl $$(PART_SETTINGS))
	$$(call run_stage,$$(PART_$(1)),7_place,flow/part/place.tcl)

.PHONY: part-synth-$(1) part-floorplan-$(1) part-place-$(1)
part-synth-$(1): $$(PART_$(1))/synth/results/1_2_yosys.v
part-floorplan-$(1): $$(PART_$(1))/4_pdn.odb
part-place-$(1): $$(PART_$(1))/7_place.odb

$$(PART_$(1))/8_cts.odb: $$(PART_$(1))/7_place.odb $$(call hashed,flow/part/cts.tcl flow/common/spare_clocks.tcl $$(BACKEND_SOURCES))
	$$(call run_stage,$$(PART_$(1)),8_cts,flow/part/cts.tcl,$$(BACKEND_ENV),$$(BACKEND_OPTIONS))

# laypnr ends a global route with overflow without an error, where it sees
# tracks left for detailed routing, so the stage reads the total off the
# final congestion report.
$$(PART_$(1))/9_global_route.odb: $$(PART_$(1))/8_cts.odb $$(call hashed,flow/part/global_route.tcl flow/common/pin_columns.tcl $$(BACKEND_SOURCES))
	$$(call run_stage,$$(PART_$(1)),9_global_route,flow/part/global_route.tcl,$$(BACKEND_ENV),$$(BACKEND_OPTIONS))
	awk '/^Total / { overflow = $$$$NF } END { if (overflow != "0") { print "global route overflow: " overflow; exit 1 } }' \
	  $$(PART_$(1))/logs/9_global_route.log

$$(PART_$(1))/10_route.odb: $$(PART_$(1))/9_global_route.odb $$(call hashed,flow/part/route.tcl $$(BACKEND_SOURCES))
	$$(call run_stage,$$(PART_$(1)),10_route,flow/part/route.tcl,$$(BACKEND_ENV),$$(BACKEND_OPTIONS))

$$(PART_$(1))/11_fill.odb: $$(PART_$(1))/10_route.odb $$(call hashed,flow/part/fill.tcl $$(BACKEND_SOURCES))
	$$(call run_stage,$$(PART_$(1)),11_fill,flow/part/fill.tcl,$$(BACKEND_ENV),$$(BACKEND_OPTIONS))

# ECO round on the sign-off command's own parasitics of the filled layout
$$(PART_$(1))/eco/parasitics/SS.spef: $$(PART_$(1))/11_fill.odb
	$$(call eco_parasitics,bpu_part,$(1),$$(PART_$(1)))

$$(PART_$(1))/final.odb: $$(PART_$(1))/eco/parasitics/SS.spef \
    $$(call hashed,flow/part/eco.tcl flow/common/eco.tcl $$(BACKEND_SOURCES))
	$$(call run_stage,$$(PART_$(1)),final,flow/part/eco.tcl,$$(BACKEND_ENV) \
	  ECO_PARASITICS=$$(abspath $$(PART_$(1)))/eco/parasitics,$$(BACKEND_OPTIONS))
	test -s $$(PART_$(1))/final.v && test -s $$(PART_$(1))/final.spef

$$(PART_$(1))/final.def $$(PART_$(1))/final.v $$(PART_$(1))/reports/final.clock.rpt: $$(PART_$(1))/final.odb

$$(PART_$(1))/final.gds: $$(PART_$(1))/final.odb
	mkdir -p $$(PART_$(1))/objects
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $$(PART_$(1))/objects/klayout.lyt --lef-files $(PART_LEFS) --reference-dir $$(PART_$(1))
	GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=bpu_part \
	  -rd in_def=$$$$(realpath $$(PART_$(1)))/final.def -rd in_files="$(PART_GDS)" -rd seal_file= \
	  -rd out_file=$$(abspath $$@) -rd tech_file=$$(abspath $$(PART_$(1)))/objects/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $$(PART_$(1))/logs/gds.log 2>&1 \
	  || { tail -20 $$(PART_$(1))/logs/gds.log; exit 1; }
	test -s $$@

.PHONY: part-cts-$(1) part-global-route-$(1) part-route-$(1) part-fill-$(1) part-final-$(1) part-gds-$(1)
part-fill-$(1): $$(PART_$(1))/11_fill.odb
part-cts-$(1): $$(PART_$(1))/8_cts.odb
part-global-route-$(1): $$(PART_$(1))/9_global_route.odb
part-route-$(1): $$(PART_$(1))/10_route.odb
part-final-$(1): $$(PART_$(1))/final.odb
part-gds-$(1): $$(PART_$(1))/final.gds

# The equivalence check runs in the real folder with its inputs one folder
# below, and compares with scan held off and the scan outputs removed.
$$(PART_$(1))/equivalence/pass: $$(PART_$(1))/7_place.odb $$(call hashed,tools/eqcheck_netlist.tcl)
	rm -rf $$(PART_$(1))/equivalence && mkdir -p $$(PART_$(1))/equivalence/ref $$(PART_$(1))/equivalence/net
	cp -r $$(PART_$(1))/synth/stages $$(PART_$(1))/equivalence/stages
	RESULTS_DIR=$$(abspath $$(PART_$(1))) PLATFORM_DIR=$(PLATFORM_DIR) $(LAYPNR) -exit -no_init -no_splash \
	  tools/eqcheck_netlist.tcl > $$(PART_$(1))/equivalence/netlist.log 2>&1 || { tail -20 $$(PART_$(1))/equivalence/netlist.log; exit 1; }
	$(GATESYN) ref --top bpu_part $$(addprefix --lib ,$$(SLOW_LIBS)) --remove-port scan_out \
	  --findings $$(PART_$(1))/equivalence/ref/ref.found -o $$(PART_$(1))/equivalence/ref/ref.v $$(call part_rtl,$(1)) \
	  > $$(PART_$(1))/equivalence/ref.log 2>&1 || { tail -20 $$(PART_$(1))/equivalence/ref.log; exit 1; }
	printf '%s\n' "input_paths:" "  - ['ref/ref.v', 'ref/ref.v.boxes']" "  - ['net/net.v', 'ref/ref.v.boxes']" \
	  "verilog_design1_top: 'bpu_part'" "verilog_design2_top: 'bpu_part'" \
	  "liberty_files: [$$(subst $$(space),$$(comma) ,$$(SLOW_LIBS))]" \
	  "mode: replace" "golden_x: free" "coarse_cells: true" "clock: ['clk']" "constants: {scan_en: 0}" \
	  "hints: ['stages']" "threads: $(FLOW_THREADS)" "budget_wall_s: 900" "report_json: 'report.json'" \
	  > $$(PART_$(1))/equivalence/job.yaml
	cd "$$$$(realpath $$(PART_$(1))/equivalence)" && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 \
	  || { tail -30 eqcheck.log; echo "equivalence check failed"; exit 1; }
	tail -5 $$(PART_$(1))/equivalence/eqcheck.log
	touch $$@

.PHONY: part-equivalence-$(1)
part-equivalence-$(1): $$(PART_$(1))/equivalence/pass
endef

define top_rules
TOP_$(1) = $(BUILD)/bpu_top-$(1)

$$(TOP_$(1))/synth/results/1_2_yosys.v: $$(call hashed,$$(call top_rtl,$(1)) $$(TOP_SDC) flow/rtl.mk flow/bpu_top.mk tools/synth.tcl tools/orfs/synth.mk $$(PART_LIB))
	$$(call orfs_synth,bpu_top,$(1),$$(TOP_$(1))/synth,$$(TOP_SDC))

.PHONY: top-synth-$(1)
top-synth-$(1): $$(TOP_$(1))/synth/results/1_2_yosys.v
endef

$(foreach revision,$(REVISIONS),$(eval $(call part_rules,$(revision))))
$(foreach revision,$(REVISIONS),$(eval $(call top_rules,$(revision))))

.PHONY: ci-equivalence
ci-equivalence: part-equivalence-base
