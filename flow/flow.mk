FLOW_HOME ?= /opt/orfs/flow
FLOW_LEVELS := tru_bank tru_tx tru_top
FLOW_PARTITIONS := tru_bank tru_tx
# Threads of each level's runs, fixed, since a run repeats exactly only at the same count.
# tru_tx routes longest of the partitions and takes eight, tru_bank runs beside it on four.
# The top takes six for placement and the tree, so that two placements can be judged side by
# side, three for global routing (the count of the route in the project's build), and eight
# for detailed routing and the final stage, beside a stepping B run of four.
FLOW_CORES ?= 4
FLOW_CORES_tru_tx ?= 8
FLOW_CORES_tru_top ?= 6
FLOW_CORES_tru_top_grt ?= 3
FLOW_CORES_tru_top_route ?= 8
flow_cores = $(or $(FLOW_CORES_$(1)),$(FLOW_CORES))

# DFFHQx4 has no scan twin, and the platform sets DONT_USE_CELLS itself, so the list goes on the command line.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ORFS for one level: $(call orfs,LEVEL) TARGETS
# ORFS names some outputs only as side effects of other steps, so its own steps run one at a time
# even when levels run side by side.
orfs = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(CURDIR)/build/$(1) \
	NUM_CORES=$(call flow_cores,$(1)) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

# One of our scripts in the ORFS environment of a level: $(call orfs_script,LEVEL,SCRIPT)
orfs_script = $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/$(2).tcl RUN_LOG_NAME_STEM=$(2)

flow_results = build/$(1)/results/asap7/$(1)/base
flow_reports = build/$(1)/reports/asap7/$(1)/base
flow_logs = build/$(1)/logs/asap7/$(1)/base

# STAGES
# Each stage target runs its run- target only when the content of its inputs
# has changed since that stage last passed: its ORFS settings, the files they
# name, the results of the stage before it and the scripts listed after the
# stage's name. The manifests are in build/LEVEL/stamps. A run- target runs
# its stage unconditionally. Reports are left out of the stamps, since they
# change no result.
# $(call stage,LEVEL,STAGE,SCRIPTS)
stage = python3 flow/common/stage.py $(1) $(2) $(3) -- $(MAKE) --no-print-directory run-$(2)-$(1)

FLOW_STAGES := synth floorplan place
PARTITION_STAGES := cts grt route final gds abstract

.PHONY: $(foreach level,$(FLOW_LEVELS),settings-$(level) image-$(level))
.PHONY: $(foreach level,$(FLOW_LEVELS),$(foreach step,$(FLOW_STAGES),$(step)-$(level) run-$(step)-$(level)))
.PHONY: $(foreach level,$(FLOW_PARTITIONS),$(foreach step,$(PARTITION_STAGES),$(step)-$(level) run-$(step)-$(level)))
.PHONY: $(foreach level,$(FLOW_PARTITIONS),routed-image-$(level)) ci-place

# The settings of a level, written once for each invocation of make.
$(foreach level,$(FLOW_LEVELS),settings-$(level)): settings-%:
	@$(call orfs,$*) vars > /dev/null

# SYNTHESIS
# The top reads its partitions as abstracts (see PARTITION VIEWS).

$(foreach level,$(FLOW_LEVELS),synth-$(level)): synth-%: settings-%
	@$(call stage,$*,synth,flow/common/synth_report.py)

$(foreach level,$(FLOW_LEVELS),run-synth-$(level)): run-synth-%:
	$(call orfs,$*) do-yosys-canonicalize do-yosys do-1_synth
	python3 flow/common/synth_report.py $(call flow_reports,$*)/synth_stat.txt \
	  | tee $(call flow_reports,$*)/synth_cells.txt

# FLOORPLAN
$(foreach level,$(FLOW_LEVELS),floorplan-$(level)): floorplan-%: synth-%
	@$(call stage,$*,floorplan)

$(foreach level,$(FLOW_LEVELS),run-floorplan-$(level)): run-floorplan-%:
	$(call orfs,$*) do-floorplan

# PLACEMENT
# Global placement, port buffering and repair_design, detailed placement, then
# the placed timing report at SS.
# The top's own stitch sources the common one, which its settings then do not name.
PLACE_SCRIPTS_tru_top := flow/common/scan_stitch.tcl

$(foreach level,$(FLOW_LEVELS),place-$(level)): place-%: floorplan-%
	@$(call stage,$*,place,flow/common/place_report.tcl $(PLACE_SCRIPTS_$*))

$(foreach level,$(FLOW_LEVELS),run-place-$(level)): run-place-%:
	$(call orfs,$*) do-place
	$(call orfs_script,$*,place_report)
	cp $(call flow_logs,$*)/place_report.log $(call flow_reports,$*)/place_timing.rpt

# CLOCK TREE
# The tree, then setup and hold repair at both corners against the SDC read
# again (cts_repair.tcl), and the timing report of the tree.
$(foreach level,$(FLOW_PARTITIONS),cts-$(level)): cts-%: place-%
	@$(call stage,$*,cts)

$(foreach level,$(FLOW_PARTITIONS),run-cts-$(level)): run-cts-%:
	$(call orfs,$*) do-cts
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/common/timing_report.tcl \
	  RUN_LOG_NAME_STEM=timing_cts REPORT_STAGE=4_cts CORNERS='slow typical fast'
	cp $(call flow_logs,$*)/timing_cts.log $(call flow_reports,$*)/timing_cts.rpt

# GLOBAL ROUTE
# Routing is judged here, on the congestion report and the paths with global
# route parasitics, before detailed routing starts.
$(foreach level,$(FLOW_PARTITIONS),grt-$(level)): grt-%: cts-%
	@$(call stage,$*,grt)

$(foreach level,$(FLOW_PARTITIONS),run-grt-$(level)): run-grt-%:
	$(call orfs,$*) do-5_1_grt
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/common/timing_report.tcl \
	  RUN_LOG_NAME_STEM=timing_grt REPORT_STAGE=5_1_grt CORNERS='slow typical fast'
	cp $(call flow_logs,$*)/timing_grt.log $(call flow_reports,$*)/timing_grt.rpt

# DETAILED ROUTE
# Detailed routing and the filler cells.
$(foreach level,$(FLOW_PARTITIONS),route-$(level)): route-%: grt-%
	@$(call stage,$*,route)

$(foreach level,$(FLOW_PARTITIONS),run-route-$(level)): run-route-%:
	$(call orfs,$*) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# FINAL DATABASE
# 6_final.odb, its DEF, netlist and extracted SPEF, and the timing report on
# that SPEF, read for each corner.
$(foreach level,$(FLOW_PARTITIONS),final-$(level)): final-%: route-%
	@$(call stage,$*,final)

$(foreach level,$(FLOW_PARTITIONS),run-final-$(level)): run-final-%:
	$(call orfs,$*) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/common/timing_report.tcl \
	  RUN_LOG_NAME_STEM=timing_final REPORT_STAGE=6_final CORNERS='slow typical fast'
	cp $(call flow_logs,$*)/timing_final.log $(call flow_reports,$*)/timing_final.rpt

# GDS
# The partition's own cells (its generated vias and the tech LEF's) take its
# name as a prefix, since vias of one name can differ between partitions and
# the top's merge would join them. Its sign-off judges the renamed file.
# A setting of a level as ORFS resolves it: $(call orfs_value,LEVEL,NAME)
orfs_value = $$($(call orfs,$(1)) print-$(2) | sed -n 's/^$(2): //p')
gds_python = $(or $(PYTHON_EXE),python3)

$(foreach level,$(FLOW_PARTITIONS),gds-$(level)): gds-%: final-%
	@$(call stage,$*,gds,flow/common/gds_names.py)

$(foreach level,$(FLOW_PARTITIONS),run-gds-$(level)): run-gds-%:
	$(call orfs,$*) do-gds
	$(gds_python) flow/common/gds_names.py $(call flow_results,$*)/6_final.gds --top $* \
	  --platform "$(call orfs_value,$*,PLATFORM_DIR)" \
	  --gds "$(call orfs_value,$*,GDS_FILES)" \
	  --lef "$(call orfs_value,$*,SC_LEF) $(call orfs_value,$*,ADDITIONAL_LEFS)"

# ABSTRACTS
# LEF and Liberty of the routed database for the top, one corner a session,
# from the SDC without a driving cell.
$(foreach level,$(FLOW_PARTITIONS),abstract-$(level)): abstract-%: gds-%
	@$(call stage,$*,abstract,flow/common/abstract.tcl)

$(foreach level,$(FLOW_PARTITIONS),run-abstract-$(level)): run-abstract-%:
	for corner in slow typical fast; do \
	  $(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_$$corner CORNERS=$$corner SDC_DRIVING_CELL= || exit 1; \
	done

# PLACED ABSTRACTS
# Views of the placed partitions, in results/placed, for CI's top synthesis
# (TOP_VIEWS_FROM=place), which then needs no routing.
.PHONY: $(foreach level,$(FLOW_PARTITIONS),abstract-placed-$(level) run-abstract-placed-$(level))
$(foreach level,$(FLOW_PARTITIONS),abstract-placed-$(level)): abstract-placed-%: place-%
	@$(call stage,$*,abstract-placed,flow/common/abstract.tcl)

$(foreach level,$(FLOW_PARTITIONS),run-abstract-placed-$(level)): run-abstract-placed-%:
	for corner in slow typical fast; do \
	  $(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_placed_$$corner CORNERS=$$corner SDC_DRIVING_CELL= \
	    ABSTRACT_FROM=place ABSTRACT_DIR=$(CURDIR)/$(call flow_results,$*)/placed || exit 1; \
	done

# LAYOUT PICTURES
$(foreach level,$(FLOW_LEVELS),image-$(level)): image-%:
	lef_files="$$($(call orfs,$*) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed 's/^[A-Z_]*: //')"; \
	klayout -zz -r flow/common/layout_image.py \
	  -rd layout_def=$(call flow_results,$*)/3_place.def \
	  -rd lef_files="$$lef_files" \
	  -rd image=runs/$*_placed.png

$(foreach level,$(FLOW_PARTITIONS),routed-image-$(level)): routed-image-%: final-%
	lef_files="$$($(call orfs,$*) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed 's/^[A-Z_]*: //')"; \
	klayout -zz -r flow/common/layout_image.py \
	  -rd layout_def=$(call flow_results,$*)/6_final.def \
	  -rd lef_files="$$lef_files" -rd wires=1 \
	  -rd image=runs/$*_routed.png

# CI
# tru_bank through placement, failing on an unconstrained endpoint, a constraint
# that matches nothing, an illegal macro or an unconnected supply.
ci-place: place-tru_bank
	$(call orfs_script,tru_bank,place_check)

# TOP LEVEL FROM THE TREE TO GDS
# The top's stages after placement, stamped like the partitions'. The top reads
# a copy of the partitions' views, taken by views-tru_top before its synthesis,
# so that a partition run that writes new views changes nothing under a top run
# in progress.
TOP_STAGES := cts grt route final gds
TOP_VIEWS := build/tru_top/views

.PHONY: views-tru_top run-views-tru_top congestion-image-tru_top routed-image-tru_top
.PHONY: $(foreach step,$(TOP_STAGES),$(step)-tru_top run-$(step)-tru_top)

# PARTITION VIEWS
# The top reads the routed partitions' views. CI sets TOP_VIEWS_FROM=place and
# takes the placed ones, to synthesize the top without routing anything.
TOP_VIEWS_FROM ?= final
top_views_stage = $(if $(filter place,$(TOP_VIEWS_FROM)),abstract-placed,abstract)
top_views_dir = build/$(1)/results/asap7/$(1)/base$(if $(filter place,$(TOP_VIEWS_FROM)),/placed)

synth-tru_top: views-tru_top

# The top's settings name the view files that are present, so they are read
# after the views are copied.
settings-tru_top: views-tru_top

views-tru_top: $(foreach level,$(FLOW_PARTITIONS),$(top_views_stage)-$(level))
	@$(MAKE) --no-print-directory run-views-tru_top

run-views-tru_top:
	rm -rf $(TOP_VIEWS)
	for level in $(FLOW_PARTITIONS); do \
	  results=$(call top_views_dir,$$level); \
	  mkdir -p $(TOP_VIEWS)/$$level; \
	  cp -p $$results/$$level.lef $$results/$${level}_slow.lib $$results/$${level}_typical.lib \
	    $$results/$${level}_fast.lib $(TOP_VIEWS)/$$level/ || exit 1; \
	  if [ -f $$results/6_final.gds ]; then cp -p $$results/6_final.gds $(TOP_VIEWS)/$$level/$$level.gds; fi; \
	done

# CLOCK TREE
# Both trees, the clk_cfg root delay and the repair at both corners
# (flow/tru_top/cts_repair.tcl), then the timing report of the tree.
cts-tru_top: place-tru_top
	@$(call stage,tru_top,cts,flow/tru_top/hold_refit.tcl)

run-cts-tru_top:
	$(call orfs,tru_top) do-cts
	$(call orfs,tru_top) run RUN_SCRIPT=$(CURDIR)/flow/common/timing_report.tcl \
	  RUN_LOG_NAME_STEM=timing_cts REPORT_STAGE=4_cts CORNERS='slow typical fast'
	cp $(call flow_logs,tru_top)/timing_cts.log $(call flow_reports,tru_top)/timing_cts.rpt

# GLOBAL ROUTE
# The bands are judged here, on the congestion report and map, before
# detailed routing starts.
grt-tru_top: cts-tru_top
	@$(call stage,tru_top,grt,flow/tru_top/channel_buffers.tcl flow/tru_top/bank_clock.tcl)

run-grt-tru_top:
	$(call orfs,tru_top) NUM_CORES=$(FLOW_CORES_tru_top_grt) do-5_1_grt
	grep -q "^Bank clock: 5 buffers one flavor slower" $(call flow_logs,tru_top)/5_1_grt.log
	$(call orfs,tru_top) run RUN_SCRIPT=$(CURDIR)/flow/common/timing_report.tcl \
	  RUN_LOG_NAME_STEM=timing_grt REPORT_STAGE=5_1_grt CORNERS='slow typical fast'
	cp $(call flow_logs,tru_top)/timing_grt.log $(call flow_reports,tru_top)/timing_grt.rpt

congestion-image-tru_top: grt-tru_top
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -threads $(call flow_cores,tru_top) \
	  flow/tru_top/congestion_image.tcl

# DETAILED ROUTE
route-tru_top: grt-tru_top
	@$(call stage,tru_top,route)

run-route-tru_top:
	$(call orfs,tru_top) NUM_CORES=$(FLOW_CORES_tru_top_route) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# FINAL DATABASE
# The fill step's database, with the nets that the tree's delay buffers left
# with an instance's name renamed (flow/tru_top/net_names.tcl), then the
# threshold voltage ECO on its extracted routes (flow/tru_top/vt_eco.tcl:
# flavor changes only, so no cell moves and no wire changes), then the final
# report. The route ECO
# (flow/tru_top/route_eco.tcl) is not run: on the rebuild its first pass left
# two clock trunk nets open and setup at -161.3 ps against -49.3 ps before it
# (runs/route_tru_top.rst).
TOP_FINAL_SCRIPTS := flow/tru_top/net_names.tcl flow/common/extract.tcl flow/tru_top/vt_eco.tcl flow/common/vt_swap.tcl
final-tru_top: route-tru_top
	@$(call stage,tru_top,final,$(TOP_FINAL_SCRIPTS))

run-final-tru_top:
	$(call orfs,tru_top) NUM_CORES=$(FLOW_CORES_tru_top_route) do-6_1_fill do-6_1_fill.sdc
	$(call orfs,tru_top) run RUN_SCRIPT=$(CURDIR)/flow/tru_top/net_names.tcl RUN_LOG_NAME_STEM=6_1_net_names
	grep -q "^Net names: " $(call flow_logs,tru_top)/6_1_net_names.log
	$(call orfs,tru_top) NUM_CORES=$(FLOW_CORES_tru_top_route) run RUN_SCRIPT=$(CURDIR)/flow/common/extract.tcl \
	  RUN_LOG_NAME_STEM=6_1_extract_vt EXTRACT_DB=6_1_fill
	$(call orfs,tru_top) NUM_CORES=$(FLOW_CORES_tru_top_route) run RUN_SCRIPT=$(CURDIR)/flow/tru_top/vt_eco.tcl \
	  RUN_LOG_NAME_STEM=6_1_vt_eco CORNERS='slow fast'
	grep -q "^VT ECO: .* cells changed flavor" $(call flow_logs,tru_top)/6_1_vt_eco.log
	$(call orfs,tru_top) NUM_CORES=$(FLOW_CORES_tru_top_route) do-6_final.sdc do-6_report
	$(call orfs,tru_top) run RUN_SCRIPT=$(CURDIR)/flow/common/timing_report.tcl \
	  RUN_LOG_NAME_STEM=timing_final REPORT_STAGE=6_final CORNERS='slow typical fast'
	cp $(call flow_logs,tru_top)/timing_final.log $(call flow_reports,tru_top)/timing_final.rpt

# GDS
# Our own merge in place of ORFS's, which reads every GDS into one layout, so
# that the platform's and each partition's copy of a standard cell were all
# drawn. Platform cells come from the platform alone, and each partition's
# other cells from its own file.
gds-tru_top: final-tru_top
	@$(call stage,tru_top,gds,flow/tru_top/gds_merge.py flow/common/gds_names.py)

run-gds-tru_top:
	$(call orfs,tru_top) do-klayout_tech do-klayout
	$(gds_python) flow/tru_top/gds_merge.py --top tru_top \
	  --def $(call flow_results,tru_top)/6_final.def \
	  --tech "$(call orfs_value,tru_top,OBJECTS_DIR)/klayout.lyt" \
	  --layer-map "$(call orfs_value,tru_top,GDS_LAYER_MAP)" \
	  --platform "$(call orfs_value,tru_top,PLATFORM_DIR)" \
	  --gds "$(call orfs_value,tru_top,GDS_FILES)" \
	  --lef "$(call orfs_value,tru_top,SC_LEF) $(call orfs_value,tru_top,ADDITIONAL_LEFS)" \
	  --allow-empty "$(call orfs_value,tru_top,GDS_ALLOW_EMPTY)" \
	  --out $(call flow_results,tru_top)/6_1_merged.gds
	cp $(call flow_results,tru_top)/6_1_merged.gds $(call flow_results,tru_top)/6_final.gds

routed-image-tru_top: final-tru_top
	lef_files="$$($(call orfs,tru_top) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed 's/^[A-Z_]*: //')"; \
	klayout -zz -r flow/common/layout_image.py \
	  -rd layout_def=$(call flow_results,tru_top)/6_final.def \
	  -rd lef_files="$$lef_files" -rd wires=1 \
	  -rd image=runs/tru_top_routed.png
