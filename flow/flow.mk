FLOW_HOME ?= /opt/orfs/flow
FLOW_LEVELS := tru_bank tru_tx tru_top
FLOW_PARTITIONS := tru_bank tru_tx
FLOW_CORES ?= 4

# DFFHQx4 has no scan twin, and the platform sets DONT_USE_CELLS itself, so the list goes on the command line.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ORFS for one level: $(call orfs,LEVEL) TARGETS
# ORFS names some outputs only as side effects of other steps, so its own steps run one at a time
# even when levels run side by side.
orfs = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(CURDIR)/build/$(1) \
	NUM_CORES=$(FLOW_CORES) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

# One of our scripts in the ORFS environment of a level: $(call orfs_script,LEVEL,SCRIPT)
orfs_script = $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/$(2).tcl RUN_LOG_NAME_STEM=$(2)

flow_results = build/$(1)/results/asap7/$(1)/base
flow_reports = build/$(1)/reports/asap7/$(1)/base
flow_logs = build/$(1)/logs/asap7/$(1)/base

.PHONY: $(foreach level,$(FLOW_LEVELS),synth-$(level) floorplan-$(level) place-$(level) image-$(level))
.PHONY: $(foreach level,$(FLOW_PARTITIONS),abstract-$(level)) ci-place

# SYNTHESIS
# The top reads its partitions as abstracts of their placed databases.
synth-tru_top: $(foreach level,$(FLOW_PARTITIONS),abstract-$(level))

$(foreach level,$(FLOW_LEVELS),synth-$(level)): synth-%:
	$(call orfs,$*) synth
	python3 flow/common/synth_report.py $(call flow_reports,$*)/synth_stat.txt \
	  | tee $(call flow_reports,$*)/synth_cells.txt

# FLOORPLAN
$(foreach level,$(FLOW_LEVELS),floorplan-$(level)): floorplan-%: synth-%
	$(call orfs,$*) floorplan

# PLACEMENT
# Global placement, port buffering and repair_design, detailed placement, then
# the placed timing report at SS.
$(foreach level,$(FLOW_LEVELS),place-$(level)): place-%: floorplan-%
	$(call orfs,$*) place
	python3 flow/common/synth_report.py $(call flow_reports,$*)/synth_stat.txt \
	  > $(call flow_reports,$*)/synth_cells.txt
	$(call orfs_script,$*,place_report)
	cp $(call flow_logs,$*)/place_report.log $(call flow_reports,$*)/place_timing.rpt

# LAYOUT PICTURE
$(foreach level,$(FLOW_LEVELS),image-$(level)): image-%:
	lef_files="$$($(call orfs,$*) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed 's/^[A-Z_]*: //')"; \
	klayout -zz -r flow/common/layout_image.py \
	  -rd layout_def=$(call flow_results,$*)/3_place.def \
	  -rd lef_files="$$lef_files" \
	  -rd image=runs/$*_placed.png

# ABSTRACTS
# One corner a session, from the placed database and an SDC without a driving cell.
$(foreach level,$(FLOW_PARTITIONS),abstract-$(level)): abstract-%: place-%
	for corner in slow typical fast; do \
	  $(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_$$corner CORNERS=$$corner SDC_DRIVING_CELL= || exit 1; \
	done

# CI
# tru_bank through placement, failing on an unconstrained endpoint, a constraint
# that matches nothing, an illegal macro or an unconnected supply.
ci-place: place-tru_bank
	$(call orfs_script,tru_bank,place_check)
