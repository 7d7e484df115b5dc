# ECO 1 on the base layout: the change between the base registers is
# synthesized onto the spare cells' functions and mapped onto the nearest
# free spares of the base's routed database

ECO1 = $(BUILD)/eco1
ECO1_PATCH_DIR = $(ECO1)/patch
ECO1_PATCH = $(ECO1_PATCH_DIR)/eco1_patch.v
ECO1_GATES = $(ECO1_PATCH_DIR)/gates.tcl

# Every cell but the spare gates' is barred from the patch
ECO1_SPARE_CELLS = $(sort $(foreach entry,$(SPARE_GATES),$(word 2,$(subst :, ,$(entry)))))
ECO1_LIB_CELLS = $(shell grep '^ *cell' $(firstword $(SLOW_LIBS)) | grep -o 'sg13g2_[a-z0-9_]*' | sort -u)
ECO1_DONT_USE = $(filter-out $(ECO1_SPARE_CELLS),$(ECO1_LIB_CELLS)) sg13g2_sdf* sg13g2_df* sg13g2_dl*

$(ECO1_PATCH): eco/eco1/patch.sv eco/eco1/patch.sdc tools/synth.tcl
	rm -rf $(ECO1_PATCH_DIR)
	mkdir -p $(ECO1_PATCH_DIR)
	echo eco/eco1/patch.sv > $(ECO1_PATCH_DIR)/files.f
	SYNTH_TOP=eco1_patch SYNTH_FILELIST=$(ECO1_PATCH_DIR)/files.f SYNTH_PARAMETERS= \
	SYNTH_SDC=eco/eco1/patch.sdc SYNTH_SDC_DIR=eco/eco1 SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(LEFS)" \
	SYNTH_THREADS=$(THREADS) SYNTH_DONT_USE="$(ECO1_DONT_USE)" SYNTH_OUT_DIR=$(ECO1_PATCH_DIR) \
	  $(SYNTH_RUN) > $(ECO1_PATCH_DIR)/synth.log 2>&1 || (tail -20 $(ECO1_PATCH_DIR)/synth.log; exit 1)

$(ECO1_GATES): $(ECO1_PATCH) scripts/eco_patch.py
	$(PYTHON) scripts/eco_patch.py --module eco1_patch $< > $@
	grep -c '^gate' $@

.PHONY: eco1-patch
eco1-patch: $(ECO1_GATES)
	cat $(ECO1_PATCH_DIR)/synth_cells.txt

# The ECO stage on the base's routed database, as a flow variant of its own:
# mapping onto the spares, routing of the changed nets, then the flow's final
# report and GDS merge
ECO1_RESULTS = $(LAYOUT)/results/ihp-sg13g2/$(TOP)/eco1
ECO1_LOGS = $(LAYOUT)/logs/ihp-sg13g2/$(TOP)/eco1
ECO1_FINAL = $(BUILD)/$(TOP)_eco1
ECO1_RUN = ECO_NAME=eco1 ECO_START_ODB=$(RESULTS)/6_final.odb ECO_GATES=$(abspath $(ECO1_GATES)) \
  ECO_HOOKUP=$(abspath eco/eco1/hookup.tcl) ECO_REPORT=$(ECO1_RESULTS)/eco_map.tsv \
  ECO_EDIT_ODB=$(ECO1_RESULTS)/6_eco_edit.odb ECO_NETS=$(ECO1_RESULTS)/eco_nets.txt \
  ECO_ROUTED_ODB=$(ECO1_RESULTS)/6_1_fill.odb ECO_DRC_REPORT=$(ECO1_RESULTS)/eco_route_drc.rpt \
  ECO_TOP_LAYER=Metal3 ECO_MAX_FANOUT=8 ECO_LAYER_HOOK=$(ECO_LAYER_HOOK)

$(ECO1_RESULTS)/6_1_fill.odb: $(RESULTS)/6_final.odb $(ECO1_GATES) eco/eco1/hookup.tcl flow/eco_map.tcl \
                              flow/eco_route.tcl flow/layers.tcl $(ECO_LAYER_HOOK)
	mkdir -p $(ECO1_RESULTS) $(ECO1_LOGS)
	$(ECO1_RUN) $(PNR_RUN) flow/eco_map.tcl > $(ECO1_LOGS)/6_eco_map.log 2>&1 \
	  || (tail -20 $(ECO1_LOGS)/6_eco_map.log; exit 1)
	$(ECO1_RUN) $(PNR_RUN) flow/eco_route.tcl > $(ECO1_LOGS)/6_eco_route.log 2>&1 \
	  || (tail -20 $(ECO1_LOGS)/6_eco_route.log; exit 1)
	for sdc in 5_route.sdc 6_1_fill.sdc; do cp $(RESULTS)/$$sdc $(ECO1_RESULTS)/$$sdc; done
	tail -n 3 $(ECO1_LOGS)/6_eco_map.log $(ECO1_LOGS)/6_eco_route.log

$(ECO1_RESULTS)/6_final.gds: $(ECO1_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=eco1 do-6_final.sdc do-6_report do-gds

.PHONY: eco1-gds
eco1-gds: $(ECO1_RESULTS)/6_final.gds eco1-synth
	mkdir -p $(ECO1_FINAL)
	cp $(ECO1_SYNTH)/$(TOP).v $(ECO1_FINAL)/synth.v
	cp $(ECO1_RESULTS)/6_final.def $(ECO1_FINAL)/final.def
	cp $(ECO1_RESULTS)/6_final.gds $(ECO1_FINAL)/final.gds

# The base's targets on the ECO's layout: views, and the own checks of the
# sign-off (scan shift, four-state, floorplan, stage timing, views, and the
# slack of the paths that the ECO touched), with the
# base's first placement for the utilisation and its scan log for the chains
ECO1_LEVEL = RESULTS=$(ECO1_RESULTS) FINAL=$(ECO1_FINAL) ROUTE_TIMING=$(ECO1_RESULTS) \
  CHECK_START_ODB=$(RESULTS)/2_floorplan.odb CHECK_SPARES_ODB=$(RESULTS)/3_3_place_gp.odb \
  TREE_DIR=$(ECO1)/clock_tree TREE_SPEF_DIR=$(SIGNOFF_OUT)/eco1/parasitics \
  SCAN_FLOW_LOG=$(SCAN_FLOW_LOG) -o $(ECO1_RESULTS)/6_final.gds

.PHONY: eco1-views eco1-signoff-scripts eco1-signoff
eco1-views: eco1-gds
	$(MAKE) --no-print-directory views $(ECO1_LEVEL)

eco1-signoff-scripts: eco1-views
	status=0; \
	for target in $(SIGNOFF_SCRIPTS); do \
	  $(MAKE) --no-print-directory $$target $(ECO1_LEVEL) CHECKS=$(ECO1)/checks/final \
	    SCAN_ODB=$(ECO1_RESULTS)/6_final.odb CHECK_ODB=$(ECO1_RESULTS)/6_final.odb \
	    || { echo "eco1-signoff-scripts: $$target FAILED"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory eco1-paths -o $(ECO1_RESULTS)/6_final.gds \
	  || { echo "eco1-signoff-scripts: eco1-paths FAILED"; status=1; }; \
	exit $$status

# Sign-off of the ECO with its own configuration, then its own checks. Its
# frozen check starts from the base's routed DEF.
ECO1_SIGNOFF_CONFIG = signoff/khoper_eq_eco1.toml
ECO1_FROZEN_START = $(BASE_DEF)

eco1-signoff: $(ECO1_FROZEN_START) eco1-views
	$(SIGNOFF) run $(ECO1_SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/eco1; status=$$?; \
	  $(MAKE) --no-print-directory eco1-signoff-scripts || status=1; exit $$status

# The fanout guard of the mapping, on a limit of 2 that every clock leaf of
# the model registers already meets: the mapping must stop
.PHONY: eco1-fanout-negative
eco1-fanout-negative: $(RESULTS)/6_final.odb $(ECO1_GATES)
	mkdir -p $(ECO1)/fanout_negative
	$(ECO1_RUN) ECO_MAX_FANOUT=2 ECO_REPORT=$(abspath $(ECO1)/fanout_negative/map.tsv) \
	ECO_EDIT_ODB=$(abspath $(ECO1)/fanout_negative/edit.odb) ECO_NETS=$(abspath $(ECO1)/fanout_negative/nets.txt) \
	  $(PNR_RUN) flow/eco_map.tcl > $(ECO1)/fanout_negative/map.log 2>&1; status=$$?; \
	  grep -m1 'already has' $(ECO1)/fanout_negative/map.log; \
	  if [ $$status -ne 0 ] && grep -q 'already has .* loads' $(ECO1)/fanout_negative/map.log; \
	  then echo "eco1-fanout-negative: the full net was refused"; \
	  else echo "eco1-fanout-negative: the full net was NOT refused"; exit 1; fi

# Setup and hold on the paths that ECO 1 touched, in each mode: into its two
# flops and the registers whose next state it changed, and out of its flops
ECO1_PATH_MODES = func scan

.PHONY: eco1-paths
ECO1_PATH_SDC = $(abspath constraints)/$$mode.sdc

eco1-paths: $(ECO1_RESULTS)/6_final.gds scripts/eco_paths.tcl scripts/timing_load.tcl
	for mode in $(ECO1_PATH_MODES); do \
	  $(STAGE_TIMING) TIMING_ODB=$(ECO1_RESULTS)/6_final.odb TIMING_SDC=$(ECO1_PATH_SDC) TIMING_PARASITICS=extract \
	  TIMING_REPORT=$(ECO1_RESULTS)/eco_paths_$$mode.tsv ECO_REPORT=$(ECO1_RESULTS)/eco_map.tsv \
	  $(PNR_RUN) scripts/eco_paths.tcl > $(ECO1_RESULTS)/eco_paths_$$mode.log 2>&1 \
	    || { tail -5 $(ECO1_RESULTS)/eco_paths_$$mode.log; exit 1; }; \
	  echo "== $$mode"; column -t -s "$$(printf '\t')" $(ECO1_RESULTS)/eco_paths_$$mode.tsv; \
	  if awk -F'\t' 'NR > 1 && ($$4 < 0 || $$5 < 0) {bad = 1} END {exit !bad}' $(ECO1_RESULTS)/eco_paths_$$mode.tsv; \
	  then echo "eco1-paths: a negative slack in $$mode"; exit 1; fi; \
	done

# The same report with the core clock cut to 1.5 ns must find negative slack
.PHONY: eco1-paths-negative
eco1-paths-negative: $(ECO1_RESULTS)/6_final.gds scripts/eco_paths.tcl scripts/timing_load.tcl
	mkdir -p $(ECO1)/paths_negative
	printf 'source %s\ncreate_clock -name clk_core -period 1.5 [get_ports clk_core]\n' \
	  $(abspath constraints/func.sdc) > $(ECO1)/paths_negative/bad.sdc
	$(MAKE) --no-print-directory eco1-paths ECO1_PATH_MODES=bad ECO1_PATH_SDC=$(abspath $(ECO1)/paths_negative)/bad.sdc \
	  -o $(ECO1_RESULTS)/6_final.gds > $(ECO1)/paths_negative/run.log 2>&1; status=$$?; \
	  grep 'eco1-paths:' $(ECO1)/paths_negative/run.log; \
	  if [ $$status -ne 0 ] && grep -q 'eco1-paths: a negative slack' $(ECO1)/paths_negative/run.log; \
	  then echo "eco1-paths-negative: the cut period was caught"; \
	  else echo "eco1-paths-negative: the cut period was NOT caught"; exit 1; fi
