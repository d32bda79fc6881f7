LEVELS := tru_tx tru_bank tru_top
SIGNOFF_CORES ?= 4

include flow/flow.mk
include eco/eco.mk

.PHONY: ci ci-function ci-flow ci-early ci-checks model model-test lock xcheck band-tracks clean
.PHONY: $(foreach level,$(LEVELS),function-$(level) early-$(level) floorplan-check-$(level))

# CI
# The function checks and the flow run side by side; each level's sign-off run
# has its own output folder. The top is synthesized against the placed
# partitions' views, so that CI routes nothing.
ci:
	$(MAKE) model-test lock
	$(MAKE) -k -j 4 ci-function ci-flow TOP_VIEWS_FROM=place
	$(MAKE) ci-early ci-checks

ci-function: $(foreach level,$(LEVELS),function-$(level))

$(foreach level,$(LEVELS),function-$(level)): function-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants \
	  -j $(SIGNOFF_CORES) --out build/signoff-ci/$*

ci-flow: ci-place place-tru_tx synth-tru_top

ci-early: early-tru_bank early-tru_tx early-tru_top

early-tru_bank early-tru_tx: early-%:
	signoff run signoff/$*.toml --early $(call flow_results,$*)/3_place.odb \
	  -j $(SIGNOFF_CORES) --out build/signoff-ci/$*.early

early-tru_top:
	signoff run signoff/tru_top.toml --early $(call flow_results,tru_top)/1_2_yosys.v \
	  -j $(SIGNOFF_CORES) --out build/signoff-ci/tru_top.early

ci-checks: xcheck floorplan-check-tru_bank floorplan-check-tru_tx

# OWN CHECKS
xcheck:
	checks/xcheck.sh

$(foreach level,$(LEVELS),floorplan-check-$(level)): floorplan-check-%:
	openroad -python -no_splash -exit -threads 4 checks/floorplan_check.py $*

# Long nets across each band of the placed top against the tracks left by the straps.
band-tracks:
	openroad -python -no_splash -exit -threads 2 checks/band_tracks.py $(call flow_results,tru_top)/3_place.odb

# MODELS
model-test:
	python3 -m pytest -q -p no:cacheprovider model

model:
	$(MAKE) -C formal

lock:
	signoff lock

clean:
	rm -rf build/*

# SIGN-OFF
# Every level from its sources to GDS, the sign-off command on each (the
# partitions first, since the top reads their reports), its row in
# runs/signoff.csv, our own checks on the final layouts, then stepping B's
# ECO and sign-off at every level. The steps run side by side as far as their
# inputs allow: each partition is signed off as soon as its GDS is built, and
# its B ECO and B sign-off follow while the top is still being built. A step
# that fails stops only the steps after it; make returns the failure at the
# end. Sign-off runs are not stamped, so the signoff-LEVEL targets below,
# meant for one level's built layout, have no prerequisites, and the release-
# targets, which make signoff runs, carry the order.
SIGNOFF_RUN_CORES ?= 8
SIGNOFF_PARTITION_CORES ?= 4
signoff_cores = $(if $(filter tru_top,$(1)),$(SIGNOFF_RUN_CORES),$(SIGNOFF_PARTITION_CORES))
signoff_run = signoff run signoff/$(1).toml -j $(call signoff_cores,$(1)) --out build/signoff/$(1) --record
.PHONY: signoff layouts handoff $(foreach level,$(LEVELS),signoff-$(level) handoff-$(level))
.PHONY: release $(foreach level,$(LEVELS),release-signoff-$(level) release-b-$(level)) release-checks release-flat-timing

layouts: gds-tru_bank gds-tru_tx gds-tru_top

# A failed sign-off run is listed in SIGNOFF_MISSES, so that the steps after
# it still run (stepping B starts from A's routed database whatever A's
# verdict), and the release fails at its end.
SIGNOFF_MISSES := build/signoff/misses.txt

signoff:
	mkdir -p build/signoff && rm -f $(SIGNOFF_MISSES)
	$(MAKE) --no-print-directory -k -j 8 release

release: release-checks release-b-tru_top
	@if [ -s $(SIGNOFF_MISSES) ]; then echo "sign-off did not pass at: $$(cat $(SIGNOFF_MISSES))"; exit 1; fi

$(foreach level,$(LEVELS),signoff-$(level)): signoff-%:
	$(call signoff_run,$*)

release-signoff-tru_bank release-signoff-tru_tx: release-signoff-%: gds-%
	$(call signoff_run,$*) || echo $* >> $(SIGNOFF_MISSES)

release-signoff-tru_top: gds-tru_top release-signoff-tru_bank release-signoff-tru_tx
	$(call signoff_run,tru_top) || echo tru_top >> $(SIGNOFF_MISSES)

# Flat timing of A is listed as a miss when it fails, so that the top's B,
# which waits for it, still runs.
release-flat-timing: release-signoff-tru_top
	$(MAKE) --no-print-directory flat-timing || echo flat_timing >> $(SIGNOFF_MISSES)

release-checks: release-flat-timing
	status=0; \
	$(MAKE) --no-print-directory -k scan-chains scan-shift || status=1; \
	$(MAKE) --no-print-directory targets || status=1; \
	exit $$status

# B of a partition needs A's sign-off run on the same database (eco/start_check.py);
# the top's B ECO reads the partitions' B views.
release-b-tru_bank release-b-tru_tx: release-b-%: release-signoff-%
	$(MAKE) --no-print-directory eco-abstract-$* $(call eco_results,$*)/power.toml
	$(call eco_signoff_run,$*) || echo $*_b >> $(SIGNOFF_MISSES)

# B's flat timing reads the SPEF of every level's B sign-off run, so it runs
# once the top's B run has ended, whatever that run's verdict, and so does the
# touch report. The top's B waits for the top's sign-off and flat timing of A:
# its keep-out routes run a second openroad session of about 18 GB beside the
# first (eco/keepout_route.tcl), and the machine has 48 GiB. The scan shift and
# the targets script, which are small, run beside it.
release-b-tru_top: release-flat-timing release-b-tru_bank release-b-tru_tx
	$(MAKE) --no-print-directory eco-gds-tru_top $(call eco_results,tru_top)/power.toml
	status=0; \
	$(call eco_signoff_run,tru_top) || status=1; \
	$(MAKE) --no-print-directory flat-timing-b || status=1; \
	$(eco_touch_report) || status=1; \
	exit $$status

# HAND-OFF VIEWS
# What each level hands on, from its final database, in build/handoff/LEVEL
# for stepping A and build/handoff/LEVEL_b for B (eco/eco.mk): GDS, LEF,
# Liberty at SS, TT and FF, netlist, the SPEF that its sign-off run extracted
# at each corner, and an SDC for each mode and corner, written with that SPEF.
# The SPEF holds only for the layout that the run read, so the rule stops
# unless the run's digests of the database and GDS match. The partitions' LEF
# and Liberty are the abstracts that the top reads, and the top's are written
# by the same script. MANIFEST.csv lists every file with its digest and runs.
HANDOFF := build/handoff
HANDOFF_CORES ?= 2
handoff_corners := slow:SS typical:TT fast:FF

# GDS, netlist, SPEF and the SDC of each mode and corner, one session each:
# $(call handoff_views,LEVEL,ORFS,RESULTS,SIGNOFF,OUT), where ORFS is orfs or eco_orfs
define handoff_views
rm -f $(HANDOFF)/MANIFEST.csv
python3 flow/common/handoff_manifest.py check $(4) $(3)/6_final.odb $(3)/6_final.gds
rm -rf $(5) && mkdir -p $(5)
cp $(3)/6_final.gds $(5)/$(1).gds
cp $(3)/6_final.v $(5)/$(1).v
for pair in $(handoff_corners); do \
  corner=$${pair%:*}; name=$${pair#*:}; \
  cp $(4)/parasitics/$$name.spef $(5)/$(1)_$$name.spef || exit 1; \
  for mode in func shift; do \
    $(call $(2),$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/handoff_sdc.tcl \
      RUN_LOG_NAME_STEM=handoff_sdc_$${mode}_$$name NUM_CORES=$(HANDOFF_CORES) \
      CORNERS=$$corner SIGNOFF_MODE=$$mode HANDOFF_SPEF=$(CURDIR)/$(5)/$(1)_$$name.spef \
      HANDOFF_SDC=$(CURDIR)/$(5)/$(1)_$${mode}_$$name.sdc || exit 1; \
  done; \
done
endef

# A partition's abstracts: $(call handoff_abstracts,LEVEL,RESULTS,OUT)
define handoff_abstracts
cp $(2)/$(1).lef $(3)/
for pair in $(handoff_corners); do \
  cp $(2)/$(1)_$${pair%:*}.lib $(3)/$(1)_$${pair#*:}.lib || exit 1; \
done
endef

# The top's LEF and Liberty, one corner a session and without a driving cell,
# as the partitions' are written: $(call handoff_top_abstracts,ORFS,OUT)
define handoff_top_abstracts
for pair in $(handoff_corners); do \
  corner=$${pair%:*}; \
  $(call $(1),tru_top) run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl \
    RUN_LOG_NAME_STEM=handoff_abstract_$$corner NUM_CORES=$(HANDOFF_CORES) \
    CORNERS=$$corner SDC_DRIVING_CELL= ABSTRACT_DIR=$(CURDIR)/$(2) || exit 1; \
  mv $(2)/tru_top_$$corner.lib $(2)/tru_top_$${pair#*:}.lib || exit 1; \
done
endef

$(foreach level,$(FLOW_PARTITIONS),handoff-$(level)): handoff-%: abstract-%
	$(call handoff_views,$*,orfs,$(call flow_results,$*),build/signoff/$*,$(HANDOFF)/$*)
	$(call handoff_abstracts,$*,$(call flow_results,$*),$(HANDOFF)/$*)

handoff-tru_top: gds-tru_top
	$(call handoff_views,tru_top,orfs,$(call flow_results,tru_top),build/signoff/tru_top,$(HANDOFF)/tru_top)
	$(call handoff_top_abstracts,orfs,$(HANDOFF)/tru_top)

# MANIFEST
# Written last, from both steppings' folders; a missing or unexpected file, or
# a layout that its sign-off run did not read, fails it.
handoff_entry = $(1),$(2),$(HANDOFF)/$(3),build/signoff/$(3),$(4)/6_final.odb,$(4)/6_final.gds

handoff: $(foreach level,$(LEVELS),handoff-$(level)) handoff-b
	python3 flow/common/handoff_manifest.py write $(HANDOFF)/MANIFEST.csv \
	  $(foreach level,$(LEVELS),$(call handoff_entry,$(level),A,$(level),$(call flow_results,$(level)))) \
	  $(foreach level,$(ECO_LEVELS),$(call handoff_entry,$(level),B,$(level)_b,$(call eco_results,$(level))))

# OWN CHECKS ON THE FINAL LAYOUTS
# Outside CI: the top's scan shift takes about half an hour.
FINAL_NETLIST = build/signoff/$(1)/layout/final.v
FLAT_NETLISTS = $(foreach level,tru_top tru_tx tru_bank,$(call FINAL_NETLIST,$(level)))

.PHONY: scan-chains scan-shift flat-timing flat-timing-b targets $(foreach level,$(LEVELS),scan-shift-$(level))

# Flops and wire of every chain at every level, from the final netlists and DEFs.
scan-chains:
	python3 checks/scan_chains.py $(FLAT_NETLISTS) \
	  --placement $(foreach level,tru_top tru_tx tru_bank,build/signoff/$(level)/layout/final.def)

scan-shift: $(foreach level,$(LEVELS),scan-shift-$(level))

scan-shift-tru_tx scan-shift-tru_bank: scan-shift-%:
	checks/scan_shift.sh $* $(call FINAL_NETLIST,$*)

scan-shift-tru_top:
	checks/scan_shift.sh tru_top $(FLAT_NETLISTS)

# Flat timing of one stepping: $(call flat_timing,SUFFIX,SDC), where SUFFIX is
# empty for A and _b for B. Each stepping's logs and the SDC as read go to
# build/checks/flat_timing$(SUFFIX).
define flat_timing
mkdir -p build/checks/flat_timing$(1)
status=0; \
for mode in func shift; do \
  for corner in SS FF; do \
    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=$(2) FLAT_DIR=build/checks/flat_timing$(1) \
    FLAT_NETLISTS="$(foreach level,tru_top tru_tx tru_bank,$(call FINAL_NETLIST,$(level)$(1)))" \
    FLAT_SPEF="$(foreach level,tru_top tru_tx tru_bank,$(level)=build/signoff/$(level)$(1)/parasitics/$$corner.spef)" \
    sta -no_splash -threads 4 -exit checks/flat_timing.tcl \
      > build/checks/flat_timing$(1)/$${mode}_$$corner.log || status=1; \
    cat build/checks/flat_timing$(1)/$${mode}_$$corner.log; \
  done; \
done; \
exit $$status
endef

flat-timing:
	$(call flat_timing,,flow/tru_top/tru_top.sdc)

# B's finals and the SPEF of B's sign-off runs, with B's SDC of the top.
flat-timing-b: $(call eco_sdc,tru_top)
	$(call flat_timing,_b,$(call eco_sdc,tru_top))

targets:
	openroad -python -no_splash -exit -threads 4 checks/targets.py \
	  $(foreach level,$(LEVELS),--odb $(level)=build/signoff/$(level)/layout/final.odb --report $(level)=build/signoff/$(level)/report.json) \
	  $(foreach level,$(LEVELS),--placed $(level)=$(call flow_results,$(level))/3_place.odb) \
	  --bench build/signoff/tru_top/bench --flat-timing build/checks/flat_timing/func_SS.log
