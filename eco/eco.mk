# STEPPING B
# B is an ECO on each level's routed A database, which make rebuilds from A's
# sources and scripts as they are. B's results are the FLOW_VARIANT b of the
# level's ORFS build (build/LEVEL/results/asap7/LEVEL/b), and B's own stages
# are stamped like A's, in build/LEVEL/stamps/b-STAGE.inputs.
ECO_LEVELS := tru_bank tru_tx tru_top
ECO_CORES ?= 4
# The top's ECO runs alone once the partitions' B is done, and takes twelve
# threads: its router's first two passes sweep the whole top (about 9 minutes
# each on eight threads in the release build).
ECO_CORES_tru_top ?= 12
eco_cores = $(or $(ECO_CORES_$(1)),$(ECO_CORES))
ECO_SIGNOFF_CORES ?= 3

eco_results = build/$(1)/results/asap7/$(1)/b
eco_sdc = $(call eco_results,$(1))/$(1)_b.sdc
eco_stamp = python3 eco/stamp.py build/$(1)/stamps/b-$(2).inputs

# The top is built against B's views of the partitions.
ECO_TOP_VIEWS := build/tru_top/views_b
eco_partition_dirs = $(if $(filter tru_top,$(1)),PARTITION_DIRS='$(CURDIR)/$(ECO_TOP_VIEWS)/tru_tx $(CURDIR)/$(ECO_TOP_VIEWS)/tru_bank' \
	FASTROUTE_TCL=$(CURDIR)/flow/tru_top/eco_fastroute.tcl)

# ORFS for B of one level: $(call eco_orfs,LEVEL) TARGETS
eco_orfs = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(CURDIR)/build/$(1) \
	FLOW_VARIANT=b \
	NUM_CORES=$(call eco_cores,$(1)) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	SDC_FILE=$(CURDIR)/$(call eco_sdc,$(1)) \
	$(call eco_partition_dirs,$(1))

.PHONY: eco signoff-b $(foreach level,$(ECO_LEVELS),eco-$(level) run-eco-$(level) eco-gds-$(level) signoff-$(level)_b)
.PHONY: $(foreach level,$(FLOW_PARTITIONS),eco-abstract-$(level)) eco-views-tru_top

eco: $(foreach level,$(ECO_LEVELS),eco-gds-$(level))

# B'S SDC
# A's SDC with the override of eco/stepping_b.sdc read after it.
define eco_sdc_rule
$(call eco_sdc,$(1)): flow/$(1)/$(1).sdc eco/stepping_b.sdc
	mkdir -p $$(dir $$@)
	cat $$^ > $$@
endef
$(foreach level,$(ECO_LEVELS),$(eval $(call eco_sdc_rule,$(level))))

# ECO
# Slew and hold repair to B's limits on A's final database, with the
# parasitics of A's sign-off run on it, then incremental routing, fill, and
# B's database, netlist and SPEF. The partitions' A sign-off runs must be on
# that database; eco/start_check.py stops the ECO otherwise.
ECO_SCRIPTS := eco/eco.tcl eco/procs.tcl
ECO_HOLD_MARGIN ?= 3
# The slew margin is a share of B's 100 ps: with 5%, repair on the ECO's own
# parasitics left tru_bank's routed B with 5 pins at 100.9 ps in sign-off.
# On tru_tx, 10% touched 693 of 22,978 instances (3.02%) and 5% touched 404.
ECO_SLEW_MARGIN ?= 10
ECO_SLEW_MARGIN_tru_tx ?= 7
# At the top, nets over 95 ps first get faster drivers by a change of flavor
# where that alone mends them (eco/eco.tcl), which moves no cell and is timed
# exactly on A's extracted routes; repair_design then works 5% inside B's
# limit on what is left. With 90 ps and 10% on 7725abc's top, 888 drivers
# changed flavor (each net's driver, mended or not) and repair_design still
# buffered 486 nets over 90 ps: 1,439 of 33,462 instances touched (4.3%).
ECO_SLEW_MARGIN_tru_top ?= 5
eco_slew_margin = $(or $(ECO_SLEW_MARGIN_$(1)),$(ECO_SLEW_MARGIN))
ECO_VT_SLEW_TARGET_tru_top := 95
ECO_FULL_ROUTE_tru_top := 1
eco_level_settings = $(if $(ECO_VT_SLEW_TARGET_$(1)),ECO_VT_SLEW_TARGET=$(ECO_VT_SLEW_TARGET_$(1))) \
	$(if $(ECO_FULL_ROUTE_$(1)),ECO_FULL_ROUTE=$(ECO_FULL_ROUTE_$(1)))
# After the passes, drivers of nets still over 95 ps are made faster by
# flavor where that mends the net; at the top, nets still over B's 100 ps
# limit are tried again against the limit, setup paths under 5 ps get faster
# cells the same way, and hold paths under 1 ps slower ones (eco/finish.tcl).
ECO_FINISH_tru_tx := ECO_FINISH_SLEW=95
ECO_FINISH_tru_top := ECO_FINISH_SLEW=95 ECO_FINISH_SLEW_LIMIT=100 ECO_FINISH_SETUP=1 ECO_FINISH_HOLD=1
eco_spef_dir = build/signoff/$(1)/parasitics
eco_inputs = $(call flow_results,$(1))/6_final.odb $(call eco_sdc,$(1)) \
	$(call eco_spef_dir,$(1))/SS.spef $(call eco_spef_dir,$(1))/FF.spef $(ECO_SCRIPTS) flow/$(1)/config.mk \
	$(if $(ECO_FINISH_$(1)),eco/finish.tcl eco/vt_slew.tcl flow/common/vt_swap.tcl) \
	$(if $(filter tru_top,$(1)),$(wildcard $(ECO_TOP_VIEWS)/*/*) eco/full_route.tcl eco/held_route.tcl eco/clock_keepout.tcl eco/route_check.tcl eco/keepout_route.tcl eco/router_retry.tcl flow/tru_top/eco_fastroute.tcl)

eco-tru_bank: final-tru_bank $(call eco_sdc,tru_bank)
eco-tru_tx: final-tru_tx $(call eco_sdc,tru_tx)
eco-tru_top: final-tru_top eco-views-tru_top $(call eco_sdc,tru_top)

$(foreach level,$(ECO_LEVELS),eco-$(level)): eco-%:
	@$(call eco_stamp,$*,eco) --inputs $(call eco_inputs,$*) \
	  --settings hold_margin=$(ECO_HOLD_MARGIN) slew_margin=$(call eco_slew_margin,$*) $(call eco_level_settings,$*) $(ECO_FINISH_$*) \
	  --outputs $(addprefix $(call eco_results,$*)/,6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.sdc) \
	  -- $(MAKE) --no-print-directory run-eco-$*

# The top and tru_tx run a third pass on the second's routes and parasitics.
# At the top, with the clock wiring held (d8fdfb5, release build), the second
# pass still left 8 signal nets over 100 ps on its own extraction, each on a
# net that repair had buffered (up to 127.3 ps). tru_tx's second pass at
# df71d20 left one scan enable net of 36 loads at 105.2 ps, which a third
# repair_design on its routes split (a probe on that database: 6 nets, 9
# buffers). eco.tcl prints every pass after the first as the second in its
# "touched" line, and a pass after the first ends early when nothing is over
# B's limits.
ECO_THIRD_PASS := tru_top tru_tx
$(foreach level,$(ECO_LEVELS),run-eco-$(level)): run-eco-%:
	python3 eco/start_check.py build/signoff/$*/report.json $(call flow_results,$*)/6_final.odb
	$(call eco_orfs,$*) run RUN_SCRIPT=$(CURDIR)/eco/eco.tcl RUN_LOG_NAME_STEM=eco \
	  ECO_START=$(CURDIR)/$(call flow_results,$*)/6_final.odb \
	  ECO_SPEF_DIR=$(CURDIR)/$(call eco_spef_dir,$*) \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SLEW_MARGIN=$(call eco_slew_margin,$*) $(call eco_level_settings,$*) ECO_PASS=1
	grep -q "^ECO after" build/$*/logs/asap7/$*/b/eco.log
	$(call eco_orfs,$*) run RUN_SCRIPT=$(CURDIR)/eco/eco.tcl RUN_LOG_NAME_STEM=eco_second \
	  ECO_START=$(CURDIR)/$(call eco_results,$*)/6_final.odb \
	  ECO_SPEF=$(CURDIR)/$(call eco_results,$*)/6_final.spef \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SLEW_MARGIN=$(call eco_slew_margin,$*) $(call eco_level_settings,$*) ECO_PASS=2
	grep -q "^ECO second pass\|^ECO after" build/$*/logs/asap7/$*/b/eco_second.log
	$(if $(filter $(ECO_THIRD_PASS),$*),$(call eco_orfs,$*) run RUN_SCRIPT=$(CURDIR)/eco/eco.tcl RUN_LOG_NAME_STEM=eco_third \
	  ECO_START=$(CURDIR)/$(call eco_results,$*)/6_final.odb \
	  ECO_SPEF=$(CURDIR)/$(call eco_results,$*)/6_final.spef \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SLEW_MARGIN=$(call eco_slew_margin,$*) $(call eco_level_settings,$*) ECO_PASS=3)
	$(if $(filter $(ECO_THIRD_PASS),$*),grep -q "^ECO second pass\|^ECO after" build/$*/logs/asap7/$*/b/eco_third.log)
	$(if $(ECO_FINISH_$*),$(call eco_orfs,$*) run RUN_SCRIPT=$(CURDIR)/eco/finish.tcl RUN_LOG_NAME_STEM=eco_finish $(ECO_FINISH_$*))
	$(if $(ECO_FINISH_$*),grep -q "^ECO finish by flavor" build/$*/logs/asap7/$*/b/eco_finish.log)

# GDS
# Made as A's are: a partition's own cells take its name as a prefix, and the
# top merges platform cells from the platform and each partition's other cells
# from its own file.
eco_orfs_value = $$($(call eco_orfs,$(1)) print-$(2) | sed -n 's/^$(2): //p')

$(foreach level,$(ECO_LEVELS),eco-gds-$(level)): eco-gds-%: eco-%
	@$(call eco_stamp,$*,gds) --inputs $(call eco_results,$*)/6_final.def \
	  $(if $(filter tru_top,$*),$(wildcard $(ECO_TOP_VIEWS)/*/*.gds) flow/tru_top/gds_merge.py,flow/common/gds_names.py) \
	  --outputs $(call eco_results,$*)/6_final.gds \
	  -- $(MAKE) --no-print-directory run-eco-gds-$*

.PHONY: $(foreach level,$(ECO_LEVELS),run-eco-gds-$(level))
$(foreach level,$(FLOW_PARTITIONS),run-eco-gds-$(level)): run-eco-gds-%:
	$(call eco_orfs,$*) do-gds
	$(gds_python) flow/common/gds_names.py $(call eco_results,$*)/6_final.gds --top $* \
	  --platform "$(call eco_orfs_value,$*,PLATFORM_DIR)" \
	  --gds "$(call eco_orfs_value,$*,GDS_FILES)" \
	  --lef "$(call eco_orfs_value,$*,SC_LEF) $(call eco_orfs_value,$*,ADDITIONAL_LEFS)"

run-eco-gds-tru_top:
	$(call eco_orfs,tru_top) do-klayout_tech do-klayout
	$(gds_python) flow/tru_top/gds_merge.py --top tru_top \
	  --def $(call eco_results,tru_top)/6_final.def \
	  --tech "$(call eco_orfs_value,tru_top,OBJECTS_DIR)/klayout.lyt" \
	  --layer-map "$(call eco_orfs_value,tru_top,GDS_LAYER_MAP)" \
	  --platform "$(call eco_orfs_value,tru_top,PLATFORM_DIR)" \
	  --gds "$(call eco_orfs_value,tru_top,GDS_FILES)" \
	  --lef "$(call eco_orfs_value,tru_top,SC_LEF) $(call eco_orfs_value,tru_top,ADDITIONAL_LEFS)" \
	  --allow-empty "$(call eco_orfs_value,tru_top,GDS_ALLOW_EMPTY)" \
	  --out $(call eco_results,tru_top)/6_1_merged.gds
	cp $(call eco_results,tru_top)/6_1_merged.gds $(call eco_results,tru_top)/6_final.gds

# PARTITION VIEWS
# LEF and Liberty of B's database, one corner a session, from B's SDC without
# a driving cell, as A's are written.
$(foreach level,$(FLOW_PARTITIONS),eco-abstract-$(level)): eco-abstract-%: eco-gds-%
	@$(call eco_stamp,$*,abstract) --inputs $(addprefix $(call eco_results,$*)/,6_final.odb 6_final.spef) \
	  $(call eco_sdc,$*) flow/common/abstract.tcl \
	  --outputs $(addprefix $(call eco_results,$*)/,$*.lef $*_slow.lib $*_typical.lib $*_fast.lib) \
	  -- $(MAKE) --no-print-directory run-eco-abstract-$*

.PHONY: $(foreach level,$(FLOW_PARTITIONS),run-eco-abstract-$(level))
$(foreach level,$(FLOW_PARTITIONS),run-eco-abstract-$(level)): run-eco-abstract-%:
	for corner in slow typical fast; do \
	  $(call eco_orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_$$corner CORNERS=$$corner SDC_DRIVING_CELL= || exit 1; \
	done

# The top's copy of B's partition views, taken before its ECO, so that a
# partition run that writes new views changes nothing under a top run.
eco-views-tru_top: $(foreach level,$(FLOW_PARTITIONS),eco-abstract-$(level))
	rm -rf $(ECO_TOP_VIEWS)
	for level in $(FLOW_PARTITIONS); do \
	  results=$(call eco_results,$$level); \
	  mkdir -p $(ECO_TOP_VIEWS)/$$level; \
	  cp -p $$results/$$level.lef $$results/$${level}_slow.lib $$results/$${level}_typical.lib \
	    $$results/$${level}_fast.lib $(ECO_TOP_VIEWS)/$$level/ || exit 1; \
	  cp -p $$results/6_final.gds $(ECO_TOP_VIEWS)/$$level/$$level.gds || exit 1; \
	done

# SIGN-OFF
# B's configuration includes A's supply feeds, taken from A's configuration.
# The partitions are run first, since the top reads their B reports.
define eco_power_rule
$(call eco_results,$(1))/power.toml: signoff/$(1).toml eco/power_sources.py
	python3 eco/power_sources.py $$< $$@

signoff-$(1)_b: eco-gds-$(1) $(call eco_results,$(1))/power.toml
endef
$(foreach level,$(ECO_LEVELS),$(eval $(call eco_power_rule,$(level))))

signoff-tru_top_b: signoff-tru_bank_b signoff-tru_tx_b

# The top's B sign-off takes the threads of A's (SIGNOFF_RUN_CORES).
eco_signoff_run = signoff run signoff/$(1)_b.toml -j $(if $(filter tru_top,$(1)),$(SIGNOFF_RUN_CORES),$(ECO_SIGNOFF_CORES)) \
	--out build/signoff/$(1)_b --record
eco_touch_report = openroad -python -no_splash -exit -threads $(ECO_CORES) checks/eco_touch.py \
	  $(foreach level,$(ECO_LEVELS),$(level)=$(call flow_results,$(level))/6_final.odb,$(call eco_results,$(level))/6_final.odb)

$(foreach level,$(ECO_LEVELS),signoff-$(level)_b): signoff-%_b:
	$(call eco_signoff_run,$*)

signoff-b: signoff-tru_top_b
	$(eco_touch_report)

# HAND-OFF VIEWS
# B's views of each level in build/handoff/LEVEL_b, made as A's are (see the
# Makefile) from B's database, SDC and sign-off run, with the ECO's scripts
# and eco_touch.py's count of the instances that the ECO touched.
.PHONY: handoff-b $(foreach level,$(ECO_LEVELS),handoff-$(level)_b)
ECO_HANDOFF_SCRIPTS := $(ECO_SCRIPTS) eco/stepping_b.sdc
ECO_HANDOFF_SCRIPTS_tru_tx := eco/finish.tcl eco/vt_slew.tcl flow/common/vt_swap.tcl
ECO_HANDOFF_SCRIPTS_tru_top := eco/full_route.tcl eco/held_route.tcl eco/clock_keepout.tcl eco/route_check.tcl eco/keepout_route.tcl eco/router_retry.tcl eco/finish.tcl eco/vt_slew.tcl flow/common/vt_swap.tcl

handoff-b: $(foreach level,$(ECO_LEVELS),handoff-$(level)_b)

# The scripts and the touch count: $(call handoff_eco,LEVEL)
define handoff_eco
cp $(ECO_HANDOFF_SCRIPTS) $(ECO_HANDOFF_SCRIPTS_$(1)) $(HANDOFF)/$(1)_b/
openroad -python -no_splash -exit -threads 1 checks/eco_touch.py \
  $(1)=$(call flow_results,$(1))/6_final.odb,$(call eco_results,$(1))/6_final.odb \
  > $(HANDOFF)/$(1)_b/touched.txt; status=$$?; cat $(HANDOFF)/$(1)_b/touched.txt; exit $$status
endef

handoff-tru_bank_b handoff-tru_tx_b: handoff-%_b: eco-abstract-%
	$(call handoff_views,$*,eco_orfs,$(call eco_results,$*),build/signoff/$*_b,$(HANDOFF)/$*_b)
	$(call handoff_abstracts,$*,$(call eco_results,$*),$(HANDOFF)/$*_b)
	$(call handoff_eco,$*)

handoff-tru_top_b: eco-gds-tru_top
	$(call handoff_views,tru_top,eco_orfs,$(call eco_results,tru_top),build/signoff/tru_top_b,$(HANDOFF)/tru_top_b)
	$(call handoff_top_abstracts,eco_orfs,$(HANDOFF)/tru_top_b)
	$(call handoff_eco,tru_top)
