# Khoper-EQ implementation: synthesis, layout and sign-off
#
# Each step names its tool in tools/tools.mk, and tools/README.rst says which
# program runs it. Results go to $(BUILD).

include tools/tools.mk
include flow/plan.mk
include flow/outline.mk
include flow/clock_tree.mk

TOP := khoper_eq
N_LANES ?= 2
THREADS ?= 4
BUILD ?= build

# Level: the base block, a speed grade other than the base's 138.67 MHz
# (GRADE) or a derivative (DERIVATIVE), never both. Any level but the base
# signs off as khoper_eq_NAME, builds into build/khoper_eq_NAME and reads its
# own settings from flow/grade_NAME.mk or flow/derivative_NAME.mk, which the
# layout flow reads too. The constraints take the grade's periods from
# SPEED_GRADE (constraints/periods.sdc).
GRADE ?= base
DERIVATIVE ?= none
export SPEED_GRADE := $(GRADE)
export DERIVATIVE

ifneq ($(DERIVATIVE),none)
ifneq ($(GRADE),base)
$(error a derivative is built at the base's speed grade)
endif
LEVEL := $(TOP)_$(DERIVATIVE)
LEVEL_SETTINGS := flow/derivative_$(DERIVATIVE).mk
else ifneq ($(GRADE),base)
LEVEL := $(TOP)_$(GRADE)
LEVEL_SETTINGS := flow/grade_$(GRADE).mk
else
LEVEL := $(TOP)
endif
LEVEL_BUILD := $(if $(LEVEL_SETTINGS),$(BUILD)/$(LEVEL),$(BUILD))

# The base's settings, which a level's file may override
DESIGN := design.json
FILELIST ?= rtl/files.f
SYNTH_DIR = $(LEVEL_BUILD)/synth/lanes$(N_LANES)
OUTLINE_FILE := flow/outline.mk
OUTLINE_ARGS :=
RTL_PATCH := none
BENCH_SOURCE := tb/khoper_eq_tb.sv
POWER_UP_BENCH := tests/reset/power_up_tb.sv
BASE_DEF = $(BUILD)/$(TOP)/final.def
FROZEN_START :=
MACROS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
RTL_DEFINES :=
GATE_DUTY_LIMITS := tests/gates/duty_limits.txt
BROKEN_MACRO_RULES := macros.sb3:

FLOW_DIR := flow/
include $(LEVEL_SETTINGS)

# The benches run at the core period of the grade's design description
export BENCH_PERIOD_NS := $(shell python3 -c "import json; print(next(c['period_ns'] for c in \
  json.load(open('$(DESIGN)'))['clocks'] if c['port'] == 'clk_core'))")

# The layout extractor of the sign-off's LVS crashes without a home folder
ifeq ($(HOME),)
export HOME := $(abspath $(BUILD))/home
$(shell mkdir -p $(HOME))
endif
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PYTHON ?= python3
OPENROAD ?= openroad
EQ_BUDGET ?= 900
export PDK_ROOT FLOW_HOME

# Constraints: the flow reads flow.sdc, which sources its neighbours and the
# sign-off procedures for port budgets
SDC ?= constraints/flow.sdc
SDC_FILES := $(wildcard constraints/*.sdc)
SDC_INCLUDE_DIR ?= /opt/signoff
export CONSTRAINTS_DIR := $(abspath constraints)
export FLOW_SDC := $(abspath $(SDC))

# Views
KIT := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SLOW_LIBS := $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(foreach m,$(MACROS),$(SRAM)/lib/$(m)_slow_1p08V_125C.lib)
LEFS := $(KIT)/lef/sg13g2_tech.lef $(KIT)/lef/sg13g2_stdcell.lef \
        $(foreach m,$(MACROS),$(SRAM)/lef/$(m).lef)
CELL_LIBS := $(foreach lib,$(SLOW_LIBS),--lib $(lib))
DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl* \
            sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*

RTL := $(shell grep -v '^\#' $(FILELIST) 2>/dev/null)

NETLIST = $(SYNTH_DIR)/$(TOP).v
LAYOUT_DIR = $(LEVEL_BUILD)/layout
LAYOUT = $(abspath $(LAYOUT_DIR))
ROUTE_TIMING = $(LAYOUT_DIR)
RESULTS = $(LAYOUT)/results/ihp-sg13g2/$(TOP)/base
CHECKS = $(LEVEL_BUILD)/checks

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(LAYOUT) NUM_CORES=$(THREADS) $(ORFS_TOOLS)
FLOW_FILES := $(wildcard flow/*.tcl flow/*.mk) tools/tools.mk

.PHONY: congestion-picture density signoff-level signoff-scripts synth sizing outline floorplan place timing picture route-picture cts grt route gds timing-cts timing-route clock-tree power-groups signoff ci ci-flow signoff-bench signoff-early check-constraints \
        check-constraints-negative check-floorplan check-floorplan-negative equivalence clean \
        scan-shift scan-shift-negative four-state four-state-netlist four-state-negative

# Synthesis, from a copy of the sources that the equivalence check reads too
synth: $(SYNTH_DIR)/cells.tsv

$(NETLIST): $(FILELIST) $(RTL) $(SDC) $(SDC_FILES) tools/synth.tcl
	rm -rf $(SYNTH_DIR)/rtl
	mkdir -p $(SYNTH_DIR)/rtl
	cp $(RTL) $(SYNTH_DIR)/rtl/
	for source in $(RTL); do echo $(SYNTH_DIR)/rtl/$$(basename $$source); done > $(SYNTH_DIR)/rtl/files.f
	SYNTH_TOP=$(TOP) SYNTH_FILELIST=$(SYNTH_DIR)/rtl/files.f SYNTH_PARAMETERS="N_LANES=$(N_LANES)" SYNTH_DEFINES="$(RTL_DEFINES)" \
	SYNTH_SDC=$(SDC) SYNTH_SDC_DIR=$(SDC_INCLUDE_DIR) SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(LEFS)" \
	SYNTH_THREADS=$(THREADS) SYNTH_DONT_USE="$(DONT_USE)" SYNTH_OUT_DIR=$(SYNTH_DIR) \
	  $(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)

$(SYNTH_DIR)/cells.tsv: $(NETLIST) scripts/cells.py
	$(PYTHON) scripts/cells.py --header --label "N_LANES=$(N_LANES)" $(CELL_LIBS) $< > $@
	cat $@

sizing:
	for lanes in 2 4 8; do $(MAKE) --no-print-directory synth N_LANES=$$lanes || exit 1; done
	(head -1 $(BUILD)/synth/lanes4/cells.tsv; \
	 for lanes in 2 4 8; do tail -1 $(BUILD)/synth/lanes$$lanes/cells.tsv; done) > $(BUILD)/synth/sizing.tsv
	column -t $(BUILD)/synth/sizing.tsv

# The outline is committed, so it changes only when asked for

outline: $(NETLIST) scripts/outline.py scripts/cells.py
	$(PYTHON) scripts/outline.py $(CELL_LIBS) --utilisation $(UTILISATION) $(OUTLINE_ARGS) \
	  --spare-gates "$(SPARE_GATES)" --spare-pitch $(SPARE_PITCH) --tie-fanout $(SPARE_TIE_FANOUT) \
	  --label "$(LEVEL) at N_LANES=$(N_LANES)" --output $(OUTLINE_FILE) $(NETLIST)

# Layout: the synthesized netlist enters the flow in place of its own synthesis
$(RESULTS)/1_synth.odb: $(NETLIST) $(SDC) $(SDC_FILES)
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(FLOW_FILES)
	$(ORFS) do-floorplan

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

place: $(RESULTS)/3_place.odb timing picture

timing: $(LAYOUT_DIR)/timing_place.tsv

$(LAYOUT_DIR)/timing_place.tsv: $(RESULTS)/3_place.odb scripts/report_timing.tcl
	TIMING_LIBS="$(SLOW_LIBS)" TIMING_ODB=$(RESULTS)/3_place.odb TIMING_SDC=$(RESULTS)/3_place.sdc \
	TIMING_RC=$(KIT)/setRC.tcl TIMING_REPORT=$(abspath $@) \
	  $(PNR_RUN) scripts/report_timing.tcl > $(LAYOUT_DIR)/timing_place.log 2>&1
	column -t $@

picture: $(LAYOUT_DIR)/place.png

# The placed DEF serves the picture and the sign-off early checks
PLACED_DEF = $(RESULTS)/3_place.def

$(PLACED_DEF): $(RESULTS)/3_place.odb scripts/write_def.tcl
	DEF_ODB=$(RESULTS)/3_place.odb DEF_OUT=$@ \
	  $(PNR_RUN) scripts/write_def.tcl > $(LAYOUT_DIR)/write_def.log 2>&1

$(LAYOUT_DIR)/place.png: $(PLACED_DEF) scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(LEFS)" PICTURE_DEF=$(PLACED_DEF) \
	PICTURE_PNG=$(abspath $@) $(OPENROAD) -no_init -no_splash -exit scripts/picture.tcl \
	  > $(LAYOUT_DIR)/picture.log 2>&1
	@echo "picture: $@"

# The README's routed picture, cut to 700 pixels and 64 colours
route-picture: $(LAYOUT_DIR)/route.png

# The placed layout with the gcells that the global route left over capacity,
# from the report after its last repair
CONGESTION_REPORT = $(LAYOUT)/reports/ihp-sg13g2/$(TOP)/base/congestion_post_region_buffers.rpt

congestion-picture: $(RESULTS)/5_1_grt.odb $(PLACED_DEF) scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(LEFS)" PICTURE_DEF=$(PLACED_DEF) PICTURE_CONGESTION=$(CONGESTION_REPORT) \
	PICTURE_PNG=$(abspath $(LAYOUT_DIR)/grt.png) $(OPENROAD) -no_init -no_splash -exit scripts/picture.tcl \
	  > $(LAYOUT_DIR)/congestion_picture.log 2>&1
	convert $(LAYOUT_DIR)/grt_congestion.png -resize 700x700 $(LAYOUT_DIR)/congestion.png
	@echo "picture: $(LAYOUT_DIR)/congestion.png"

$(LAYOUT_DIR)/route.png: $(RESULTS)/6_final.def scripts/route_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(LEFS)" PICTURE_DEF=$(RESULTS)/6_final.def \
	PICTURE_PNG=$(abspath $(LAYOUT_DIR)/route_full.png) $(OPENROAD) -no_init -no_splash -exit scripts/route_picture.tcl \
	  > $(LAYOUT_DIR)/route_picture.log 2>&1
	convert $(LAYOUT_DIR)/route_full.png -resize 700x700 -colors 64 $@
	@echo "picture: $@"

# Clock tree, routing and the merged GDS
cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(FLOW_FILES)
	$(ORFS) do-cts

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb
	$(ORFS) do-5_1_grt

grt: $(RESULTS)/5_1_grt.odb

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

route: $(RESULTS)/5_route.odb

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb
	$(ORFS) do-finish do-gds

# Setup and hold at both corners, in the sign-off modes, after the tree and
# after routing, with the level's own wire parasitics where it sets them.
# A level with WIRE_CORNER_SCALES reads its extraction at each corner with
# the capacitance scaled, as the sign-off does.
FAST_LIBS := $(KIT)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
             $(foreach m,$(MACROS),$(SRAM)/lib/$(m)_fast_1p32V_m55C.lib)
STAGE_TIMING = TIMING_SLOW_LIBS="$(SLOW_LIBS)" TIMING_FAST_LIBS="$(FAST_LIBS)" TIMING_RC=$(abspath $(or $(LAYER_PARASITICS_FILE),$(KIT)/setRC.tcl)) \
               TIMING_RCX=$(KIT)/rcx_patterns.rules TIMING_CLOCK_TREE=1 TIMING_WIRE_SCALES="$(WIRE_CORNER_SCALES)"

$(LAYOUT_DIR)/timing_cts_%.tsv: $(RESULTS)/4_cts.odb scripts/report_stage.tcl scripts/timing_load.tcl constraints/%.sdc
	$(STAGE_TIMING) TIMING_ODB=$(RESULTS)/4_cts.odb TIMING_SDC=$(abspath constraints/$*.sdc) \
	TIMING_PARASITICS=estimate TIMING_REPORT=$(abspath $@) \
	  $(PNR_RUN) scripts/report_stage.tcl > $(@:.tsv=.log) 2>&1
	column -t $@

$(ROUTE_TIMING)/timing_route_%.tsv: $(RESULTS)/6_final.gds scripts/report_stage.tcl scripts/timing_load.tcl \
                                    scripts/scaled_spef.tcl constraints/%.sdc
	$(STAGE_TIMING) TIMING_ODB=$(RESULTS)/6_final.odb TIMING_SDC=$(abspath constraints/$*.sdc) \
	TIMING_PARASITICS=extract TIMING_REPORT=$(abspath $@) \
	  $(PNR_RUN) scripts/report_stage.tcl > $(@:.tsv=.log) 2>&1
	column -t $@

# Clock trees of a layout: cells, levels, insertion, skew and slack per clock,
# one session for each corner. Routed layouts are extracted.
TREE_ODB ?= $(RESULTS)/4_cts.odb
TREE_LABEL ?= $(basename $(notdir $(TREE_ODB)))
TREE_PARASITICS ?= $(if $(filter 5_% 6_%,$(notdir $(TREE_ODB))),extract,estimate)
TREE_SDC ?= constraints/func.sdc
TREE_SPEF_DIR ?= $(SIGNOFF_OUT)/full/parasitics
TREE_DIR = $(LAYOUT_DIR)/clock_tree
TREE_RUN = TREE_ODB=$(abspath $(TREE_ODB)) TREE_SDC=$(abspath $(TREE_SDC)) TREE_RC=$(KIT)/setRC.tcl \
           TREE_RCX=$(KIT)/rcx_patterns.rules TREE_PARASITICS=$(TREE_PARASITICS) TREE_WIRE_SCALES="$(WIRE_CORNER_SCALES)"

clock-tree: $(TREE_ODB) scripts/clock_tree.tcl scripts/scaled_spef.tcl
	mkdir -p $(TREE_DIR)
	$(TREE_RUN) TREE_CORNER=slow TREE_LIBS="$(SLOW_LIBS)" TREE_REPORT=$(abspath $(TREE_DIR)/$(TREE_LABEL)_slow.txt) \
	TREE_SPEF=$(abspath $(TREE_SPEF_DIR))/slow_1p08V_125C.spef \
	  $(PNR_RUN) scripts/clock_tree.tcl > $(TREE_DIR)/$(TREE_LABEL)_slow.log 2>&1 \
	  || (tail -20 $(TREE_DIR)/$(TREE_LABEL)_slow.log; exit 1)
	$(TREE_RUN) TREE_CORNER=fast TREE_LIBS="$(FAST_LIBS)" TREE_REPORT=$(abspath $(TREE_DIR)/$(TREE_LABEL)_fast.txt) \
	TREE_SPEF=$(abspath $(TREE_SPEF_DIR))/fast_1p32V_m40C.spef \
	  $(PNR_RUN) scripts/clock_tree.tcl > $(TREE_DIR)/$(TREE_LABEL)_fast.log 2>&1 \
	  || (tail -20 $(TREE_DIR)/$(TREE_LABEL)_fast.log; exit 1)
	cat $(TREE_DIR)/$(TREE_LABEL)_slow.txt $(TREE_DIR)/$(TREE_LABEL)_fast.txt

# Skew of the routed trees at both corners on the sign-off's parasitics
# (TREE_PARASITICS=spef), held at the slow corner to the level's
# CLOCK_SKEW_LIMIT where it sets one. The negative run makes the latest
# register 0.25 ns later in a copy of the slow table, which must fail.
SKEW_CLOCKS = clk_core clk_fab
SKEW_TABLE = $(TREE_DIR)/routed_signoff_slow.txt.sinks.tsv

.PHONY: clock-skew clock-skew-negative
clock-skew: scripts/clock_skew.py
	$(MAKE) --no-print-directory clock-tree TREE_ODB=$(FINAL_ODB) TREE_PARASITICS=spef TREE_LABEL=routed_signoff
	$(PYTHON) scripts/clock_skew.py $(SKEW_TABLE) $(addprefix --clock ,$(SKEW_CLOCKS)) \
	  $(if $(CLOCK_SKEW_LIMIT),--limit $(CLOCK_SKEW_LIMIT))
	$(PYTHON) scripts/clock_skew.py $(TREE_DIR)/routed_signoff_fast.txt.sinks.tsv $(addprefix --clock ,$(SKEW_CLOCKS))

# The core clock's leaves coloured by their late arrival at the slow corner
# on the sign-off's parasitics, blue at 1.6 ns and red at 2.15 ns, after
# make clock-skew
TREE_PICTURE_RANGE ?= --low 1.6 --high 2.15
.PHONY: tree-picture
tree-picture: scripts/tree_picture.py
	$(PYTHON) scripts/tree_picture.py $(SKEW_TABLE) --def $(FINAL)/final.def \
	  $(foreach m,$(MACROS),--lef $(SRAM)/lef/$(m).lef) $(TREE_PICTURE_RANGE) -o $(LAYOUT_DIR)/tree.png

clock-skew-negative: scripts/clock_skew.py
	awk -F'\t' -v OFS='\t' 'NR == FNR { if ($$1 == "clk_core" && $$2 == "register" && $$8 > latest) { latest = $$8; pin = $$9 } next } \
	  $$9 == pin { $$8 = sprintf("%.4f", $$8 + 0.25) } { print }' $(SKEW_TABLE) $(SKEW_TABLE) > $(TREE_DIR)/late_register.tsv
	$(PYTHON) scripts/clock_skew.py $(TREE_DIR)/late_register.tsv --clock clk_core --limit $(or $(CLOCK_SKEW_LIMIT),0.2); \
	  if [ $$? -eq 1 ]; then echo "clock-skew-negative: the late register was caught"; \
	  else echo "clock-skew-negative: the late register was NOT caught"; exit 1; fi

timing-cts: $(LAYOUT_DIR)/timing_cts_func.tsv $(LAYOUT_DIR)/timing_cts_scan.tsv

timing-route: $(ROUTE_TIMING)/timing_route_func.tsv $(ROUTE_TIMING)/timing_route_scan.tsv

# Setup slack of the flow's readings against the sign-off's at the slow
# corner in func mode, for the 200 worst endpoints of each clock. The flow's
# routed reading and its estimate at global route come from the layout
# program; the sign-off's SPEF, at its own and at nominal capacitance, and the
# flow's SPEF of the routed reading, at nominal and at the slow corner's
# capacitance, are timed on the routed DEF as the sign-off times it, which
# also gives each endpoint its clock. A level without wire corner scales
# reads its SPEF at nominal only, so its two flow SPEF columns are the same.
CORRELATION ?= $(LEVEL_BUILD)/correlation
CORRELATION_SIGNOFF ?= $(SIGNOFF_OUT)/full
CORRELATION_CSV ?= runs/$(LEVEL)_correlation.csv
CORRELATION_LABEL ?= $(LEVEL)
FLOW_SPEF = $(abspath $(CORRELATION))/flow_route/route.spef
FLOW_CORNER_READING = $(if $(WIRE_CORNER_SCALES),flow_spef_corner,flow_spef)
CORRELATION_SPEFS = signoff_slow:$(CORRELATION_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
                    signoff_nominal:$(CORRELATION_SIGNOFF)/parasitics/typ_1p20V_25C.spef \
                    flow_spef:$(FLOW_SPEF) \
                    $(if $(WIRE_CORNER_SCALES),flow_spef_corner:$(FLOW_SPEF:.spef=.slow.spef))
FLOW_READING = $(STAGE_TIMING) TIMING_SDC=$(abspath constraints/func.sdc) TIMING_PATHS=1500

.PHONY: timing-correlation
timing-correlation: scripts/endpoint_paths.tcl scripts/timing_load.tcl scripts/scaled_spef.tcl scripts/slack_correlation.py
	mkdir -p $(CORRELATION)/flow_route $(CORRELATION)/flow_estimate
	cd $(CORRELATION)/flow_route && $(FLOW_READING) TIMING_ODB=$(RESULTS)/6_final.odb TIMING_PARASITICS=extract \
	  TIMING_REPORT=$(abspath $(CORRELATION))/flow_route/route $(PNR_RUN) $(abspath scripts/endpoint_paths.tcl) > run.log 2>&1
	cd $(CORRELATION)/flow_estimate && $(FLOW_READING) TIMING_ODB=$(RESULTS)/5_1_grt.odb TIMING_PARASITICS=global_routing \
	  TIMING_REPORT=$(abspath $(CORRELATION))/flow_estimate/route $(PNR_RUN) $(abspath scripts/endpoint_paths.tcl) > run.log 2>&1
	for reading in $(CORRELATION_SPEFS); do \
	  name=$${reading%%:*}; mkdir -p $(CORRELATION)/$$name; \
	  TIMING_LEFS="$(LEFS)" TIMING_SLOW_LIBS="$(SLOW_LIBS)" TIMING_DEF=$(abspath $(FINAL))/final.def \
	  TIMING_SPEF=$${reading#*:} TIMING_SDC=$(abspath constraints/func.sdc) TIMING_PATHS=1500 \
	  TIMING_REPORT=$(abspath $(CORRELATION))/$$name/route \
	    $(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/endpoint_paths.tcl > $(CORRELATION)/$$name/run.log 2>&1 \
	    || exit 1; \
	done
	$(PYTHON) scripts/slack_correlation.py --signoff $(CORRELATION_SIGNOFF)/timing/func/slow_1p08V_125C/sta.tsv \
	  --clocks $(CORRELATION)/signoff_slow/route.ends --signoff-paths $(CORRELATION)/signoff_slow/route.paths \
	  --flow $(CORRELATION)/flow_route/route.ends --flow-paths $(CORRELATION)/flow_route/route.paths \
	  --estimate $(CORRELATION)/flow_estimate/route.ends --nominal $(CORRELATION)/signoff_nominal/route.ends \
	  --flow-spef $(CORRELATION)/flow_spef/route.ends --flow-spef-corner $(CORRELATION)/$(FLOW_CORNER_READING)/route.ends \
	  --def $(FINAL)/final.def --label "$(CORRELATION_LABEL)" -o $(CORRELATION_CSV) > $(CORRELATION)/summary.txt; \
	  status=$$?; cat $(CORRELATION)/summary.txt; exit $$status
	$(PYTHON) scripts/layer_rc_fit.py --def $(FINAL)/final.def flow=$(FLOW_SPEF) \
	  signoff_slow=$(CORRELATION_SIGNOFF)/parasitics/slow_1p08V_125C.spef > $(CORRELATION)/layer_rc.txt; \
	  status=$$?; cat $(CORRELATION)/layer_rc.txt; exit $$status

# Files of the sign-off configuration
FINAL = $(BUILD)/$(LEVEL)

gds: $(RESULTS)/6_final.gds
	mkdir -p $(FINAL)
	cp $(RESULTS)/1_2_yosys.v $(FINAL)/synth.v
	cp $(RESULTS)/6_final.def $(FINAL)/final.def
	cp $(RESULTS)/6_final.gds $(FINAL)/final.gds

# Checks of the CI flow, each with its test on a bad input
CHECK_ODB ?= $(RESULTS)/3_place.odb
CHECK_START_ODB ?= $(RESULTS)/2_floorplan.odb
CHECK_SPARES_ODB ?= $(RESULTS)/3_3_place_gp.odb

check-constraints: $(CHECK_ODB)
	mkdir -p $(CHECKS)
	CHECK_LIBS="$(SLOW_LIBS)" CHECK_ODB=$(CHECK_ODB) CHECK_SDC=$(abspath $(SDC)) \
	  $(PNR_RUN) scripts/check_constraints.tcl > $(CHECKS)/constraints.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL)|passed' $(CHECKS)/constraints.log; exit $$status

check-constraints-negative: $(CHECK_ODB)
	mkdir -p $(CHECKS)
	printf 'source %s\nset_input_delay 1.0 -clock clk_core [get_ports no_such_port]\ndelete_clock [get_clocks clk_fab]\n' \
	  $(abspath $(SDC)) > $(CHECKS)/bad.sdc
	CHECK_LIBS="$(SLOW_LIBS)" CHECK_ODB=$(CHECK_ODB) CHECK_SDC=$(abspath $(CHECKS)/bad.sdc) \
	  $(PNR_RUN) scripts/check_constraints.tcl > $(CHECKS)/constraints_bad.log 2>&1; status=$$?; \
	  grep '^FAIL' $(CHECKS)/constraints_bad.log; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL sdc.matches' $(CHECKS)/constraints_bad.log \
	     && grep -q '^FAIL sdc.endpoints' $(CHECKS)/constraints_bad.log; \
	  then echo "check-constraints-negative: the bad constraints were caught"; \
	  else echo "check-constraints-negative: the bad constraints were NOT caught"; exit 1; fi

$(CHECKS)/start_area.txt: $(CHECK_START_ODB) $(CHECK_SPARES_ODB) scripts/start_area.tcl scripts/areas.tcl
	mkdir -p $(CHECKS)
	AREA_ODB=$(CHECK_START_ODB) AREA_OUT=$(abspath $(CHECKS)/start_cells.txt) \
	  $(PNR_RUN) scripts/start_area.tcl > $(CHECKS)/start_area.log 2>&1
	AREA_ODB=$(CHECK_SPARES_ODB) AREA_ONLY='spare_*' AREA_OUT=$(abspath $(CHECKS)/start_spares.txt) \
	  $(PNR_RUN) scripts/start_area.tcl >> $(CHECKS)/start_area.log 2>&1
	paste -d ' ' $(CHECKS)/start_cells.txt $(CHECKS)/start_spares.txt \
	  | awk '{printf "%.1f %.1f %s+spares_of_%s\n", $$1 + $$4, $$2, $$3, $$6}' > $@
	cat $@

# Floorplan checks that the level is known to miss, with their reasons
FLOORPLAN_MISSES ?= flow/floorplan.misses

check-floorplan: $(CHECK_ODB) $(CHECKS)/start_area.txt
	CHECK_ODB=$(CHECK_ODB) CHECK_START_AREA=$(abspath $(CHECKS)/start_area.txt) N_LANES=$(N_LANES) \
	CHECK_MISSES=$(abspath $(FLOORPLAN_MISSES)) \
	  $(PNR_RUN) scripts/check_floorplan.tcl > $(CHECKS)/floorplan.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL)|passed' $(CHECKS)/floorplan.log; exit $$status

check-floorplan-negative: $(CHECK_ODB) $(CHECKS)/start_area.txt
	BREAK_ODB=$(CHECK_ODB) BREAK_OUT=$(abspath $(CHECKS)/broken.odb) \
	  $(PNR_RUN) scripts/break_floorplan.tcl > $(CHECKS)/break_floorplan.log 2>&1
ifdef NOTCH_X
	CHECK_ODB=$(abspath $(CHECKS)/broken.odb) CHECK_START_AREA=$(abspath $(CHECKS)/start_area.txt) N_LANES=$(N_LANES) \
	CHECK_MISSES=$(abspath $(FLOORPLAN_MISSES)) \
	  $(PNR_RUN) scripts/check_floorplan.tcl > $(CHECKS)/floorplan_broken.log 2>&1; status=$$?; \
	  grep '^FAIL' $(CHECKS)/floorplan_broken.log | grep -v 'listed miss'; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL macros.sb3:' $(CHECKS)/floorplan_broken.log \
	     && grep -q '^FAIL supplies.pins:' $(CHECKS)/floorplan_broken.log \
	     && grep -q '^FAIL grid.metal5:' $(CHECKS)/floorplan_broken.log \
	     && grep -q '^FAIL grid.metal5_clear:' $(CHECKS)/floorplan_broken.log \
	     && grep -q '^FAIL scan.gates:' $(CHECKS)/floorplan_broken.log \
	     && grep -q '^FAIL spares.reach:' $(CHECKS)/floorplan_broken.log \
	     && grep -q '^FAIL spares.tied:' $(CHECKS)/floorplan_broken.log; \
	  then echo "check-floorplan-negative: the moved macro, the open supply, the Metal5 stripes, the clock gate and the spares were caught"; \
	  else echo "check-floorplan-negative: the broken floorplan was NOT caught"; exit 1; fi
else
	awk '{printf "%.1f %.1f %s\n", $$1 * 0.9, $$2, $$3}' $(CHECKS)/start_area.txt > $(CHECKS)/start_area_broken.txt
	CHECK_ODB=$(abspath $(CHECKS)/broken.odb) \
	CHECK_START_AREA=$(abspath $(CHECKS)/start_area_broken.txt) N_LANES=$(N_LANES) CHECK_MISSES=$(abspath $(FLOORPLAN_MISSES)) \
	  $(PNR_RUN) scripts/check_floorplan.tcl > $(CHECKS)/floorplan_broken.log 2>&1; status=$$?; \
	  grep '^FAIL' $(CHECKS)/floorplan_broken.log | grep -v 'listed miss'; missed=; \
	  for caught in outline.die: outline.no_blockage: outline.no_obstruction: 'outline.rows_span:.* [1-9][0-9]* of [0-9]* row positions without a row' utilisation: \
	      $(BROKEN_MACRO_RULES) 'macros.bb0:.*not west of the sample pins' 'pins.sample:.*smp_valid' 'pins.status:.*irq' \
	      'scan.named:.*in no chain' scan.coverage: supplies.pins: grid.metal5: grid.metal5_clear: scan.gates: \
	      spares.reach: spares.tied:; do \
	    grep -q "^FAIL $$caught" $(CHECKS)/floorplan_broken.log || missed="$$missed $$caught"; \
	  done; \
	  if [ $$status -ne 0 ] && [ -z "$$missed" ]; \
	  then echo "check-floorplan-negative: the die, the blockage, the obstruction, the missing row, the start area, the moved macros and pins, the open supply, the Metal5 stripes, the clock gate, the spares and the flop out of its chain were caught"; \
	  else echo "check-floorplan-negative: the broken floorplan was NOT caught:$$missed"; exit 1; fi
endif

# Equivalence of the last netlist of the CI flow with the RTL it came from
EQ_ODB ?= $(RESULTS)/3_place.odb

equivalence: $(EQ_ODB) $(NETLIST)
	mkdir -p $(CHECKS)
	NETLIST_ODB=$(EQ_ODB) NETLIST_OUT=$(abspath $(CHECKS)/equivalence.v) \
	  $(PNR_RUN) scripts/write_netlist.tcl > $(CHECKS)/write_netlist.log 2>&1
	EQ_TOP=$(TOP) EQ_FILELIST=$(SYNTH_DIR)/rtl/files.f EQ_PARAMETERS="N_LANES=$(N_LANES)" \
	EQ_LIBS="$(SLOW_LIBS)" EQ_CLOCKS="clk_core clk_fab" EQ_THREADS=$(THREADS) EQ_BUDGET=$(EQ_BUDGET) \
	  $(EQUIV_RUN) $(CHECKS)/equivalence.v $(SYNTH_DIR)/stages $(LEVEL_BUILD)/equivalence

ci-flow: check-tools
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory check-constraints
	$(MAKE) --no-print-directory check-constraints-negative
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory check-floorplan-negative
	$(MAKE) --no-print-directory equivalence

# Sign-off command: lock, design, bench, mutants and, from RTL freeze on,
# coverage on every landing, then the early checks of the constraints on the
# placed DEF
SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
SIGNOFF_OUT = $(LEVEL_BUILD)/signoff
signoff-bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(SIGNOFF_OUT)/bench

signoff-early: $(PLACED_DEF)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(SIGNOFF_OUT)/early

# The whole sign-off of every level: the base, on the GDS that the tree and
# routing make from the RTL, then the project's own checks of the same layout,
# then the same for ECO 1 on that layout, for the 156 MHz grade and for the
# compact and 512-word soft-bit derivatives. It reads build/khoper_eq, so it runs with the default
# BUILD only. SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_ARGS ?=
signoff:
	status=0; \
	  $(MAKE) --no-print-directory signoff-level GRADE=base || status=1; \
	  $(MAKE) --no-print-directory eco1-signoff GRADE=base || status=1; \
	  $(MAKE) --no-print-directory signoff-level GRADE=g156 || status=1; \
	  $(MAKE) --no-print-directory eco1-sources || status=1; \
	  $(MAKE) --no-print-directory signoff-level DERIVATIVE=compact || status=1; \
	  $(MAKE) --no-print-directory derivative-sources DERIVATIVE=sb512 || status=1; \
	  $(MAKE) --no-print-directory signoff-level DERIVATIVE=sb512 || status=1; exit $$status

# The sign-off of one level's layout, and the own checks of it
signoff-level: $(FROZEN_START) gds views
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/full; status=$$?; \
	  $(MAKE) --no-print-directory signoff-scripts || status=1; exit $$status

# The base's routed DEF, where the frozen check of another level starts, is
# made by the base's own make when it is missing and never made again here.
# That make must not see this level's exports in its environment, because
# the base takes some settings from there (SPARE_PITCH in flow/plan.mk) and
# leaves others unset (SOFTBIT_EDGE), so every variable of these makefiles is
# cleared for it.
MAKEFILE_VARIABLES = $(foreach name,$(.VARIABLES),$(if $(filter file override,$(origin $(name))),$(name)))

$(BASE_DEF):
	env $(addprefix -u ,$(filter-out MAKEFLAGS MFLAGS SHELL,$(MAKEFILE_VARIABLES))) \
	  $(MAKE) --no-print-directory gds GRADE=base DERIVATIVE=none

# Supply feed points of the power check, where the chip's TopMetal2 straps
# cross the block's TopMetal1 stripes, written into the level's power
# settings after the routed DEF of a new outline
FEED_CONFIG = signoff/$(LEVEL).power.toml

.PHONY: feed-points
feed-points: scripts/feed_points.py
	$(PYTHON) scripts/feed_points.py $(FINAL)/final.def --pitch 100.8 --offset VDD=25.2 --offset VSS=75.6 \
	  > $(LEVEL_BUILD)/feed_points.toml
	sed -i '/^# Generated by scripts\/feed_points.py/,$$d' $(FEED_CONFIG)
	cat $(LEVEL_BUILD)/feed_points.toml >> $(FEED_CONFIG)

# Power by kind of cell and by unit, from the sign-off's power table and the
# DEF that it was computed on
POWER_TABLE ?= $(SIGNOFF_OUT)/full/power/instances.tsv
POWER_DEF ?= $(FINAL)/final.def

power-groups: scripts/power_groups.py
	$(PYTHON) scripts/power_groups.py $(POWER_TABLE) --def $(POWER_DEF) $(foreach lib,$(TYP_LIBS),--liberty $(lib))

# Own checks of the routed layout: scan shift and four-state simulation of the
# final netlist, outline, utilization and read-port wires, clock arrival at
# the port registers with setup and hold per mode, and the hand-off views.
# Every check runs, and any failure fails the target.
FINAL_ODB = $(RESULTS)/6_final.odb
FINAL_CHECKS = $(CHECKS)/final
SIGNOFF_SCRIPTS := scan-shift four-state-netlist check-floorplan timing-route views-check power-up gate-duty \
                   clock-skew $(LEVEL_SIGNOFF_SCRIPTS)

signoff-scripts: gds views
	status=0; \
	for target in $(SIGNOFF_SCRIPTS); do \
	  $(MAKE) --no-print-directory $$target CHECKS=$(FINAL_CHECKS) SCAN_ODB=$(FINAL_ODB) CHECK_ODB=$(FINAL_ODB) \
	    || { echo "signoff-scripts: $$target FAILED"; status=1; }; \
	done; \
	exit $$status

# The kit's density rules on the block's GDS, which the sign-off's DRC leaves
# out. The kit's runner exits non-zero on any marker and on a crash alike, so
# its status is not used: the table fails on a marker, on a rule that did not
# run and on a log or database that is missing or can't be read.
DENSITY_GDS ?= $(FINAL)/final.gds
DENSITY ?= $(BUILD)/density
DENSITY_NOTCH ?= $(NOTCH_X) $(NOTCH_Y)
KIT_DRC = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc

density: scripts/density_table.py
	rm -rf $(DENSITY)/run
	mkdir -p $(DENSITY)
	$(PYTHON) $(KIT_DRC)/run_drc.py --path=$(DENSITY_GDS) --topcell=$(TOP) --run_dir=$(DENSITY)/run \
	  --density_only --mp=1 --density_thr=$(THREADS) > $(DENSITY)/run.log 2>&1 || true
	$(PYTHON) scripts/density_table.py --run $(DENSITY)/run --gds $(DENSITY_GDS) --top $(TOP) \
	  --notch $(DENSITY_NOTCH) --boundary 189/4 > $(DENSITY)/table.txt; status=$$?; cat $(DENSITY)/table.txt; exit $$status

# The resets run on copies of the RTL whose core reset leaves the trellis
# running, from the patches in tests/mutants. Each copy must fail the run and
# the RTL itself must pass it.
reset-trellis-negative:
	scripts/mutant_bench.sh none $(LEVEL_BUILD)/mutants/none +test=resets
	for patch in trellis_reset trellis_state; do \
	  if scripts/mutant_bench.sh tests/mutants/$$patch.patch $(LEVEL_BUILD)/mutants/$$patch +test=resets; then \
	    echo "reset-trellis-negative: $$patch passed the resets run"; exit 1; \
	  fi; \
	done

# Power-up with both resets low from time 0, from a random two-state start a
# seed: every register with a reset value must read it after the release. The
# negative run is a copy whose tap file entry gates stay shut in reset.
POWER_UP_SEEDS ?= 1 2 3 4 5 6 7 8

.PHONY: power-up power-up-negative
power-up:
	POWER_UP_BENCH=$(POWER_UP_BENCH) scripts/power_up.sh $(RTL_PATCH) $(LEVEL_BUILD)/power_up/rtl $(POWER_UP_SEEDS)

power-up-negative:
	mkdir -p $(LEVEL_BUILD)/power_up
	scripts/power_up.sh tests/mutants/taprf_reset.patch $(LEVEL_BUILD)/power_up/taprf_reset $(POWER_UP_SEEDS) \
	  > $(LEVEL_BUILD)/power_up/taprf_reset.txt; status=$$?; \
	  grep '^FAIL' $(LEVEL_BUILD)/power_up/taprf_reset.txt; \
	  if [ $$status -eq 1 ] && grep -q '^FAIL .*(TAPRF[0-9]*) reads' $(LEVEL_BUILD)/power_up/taprf_reset.txt; \
	  then echo "power-up-negative: the tap file left out of reset was caught"; \
	  else echo "power-up-negative: the tap file left out of reset was NOT caught"; exit 1; fi

# The TAPRF reset bench on the RTL and on sign-off mutant 16, whose DFE term
# goes on with its first reads of a half after a core reset. The RTL must pass
# and the copy must fail.
TAPRF_RESET_BENCH = BENCH_TOP=taprf_reset_tb BENCH_FILE=tests/reset/taprf_reset_tb.sv

.PHONY: reset-taprf-negative
reset-taprf-negative:
	$(TAPRF_RESET_BENCH) scripts/mutant_bench.sh none $(LEVEL_BUILD)/mutants/taprf_reset_none +test=taprf_reset
	$(TAPRF_RESET_BENCH) scripts/mutant_bench.sh tests/mutants/16.patch $(LEVEL_BUILD)/mutants/taprf_reset_16 \
	  +test=taprf_reset; status=$$?; \
	  if [ $$status -eq 1 ]; then echo "reset-taprf-negative: mutant 16 was caught"; \
	  else echo "reset-taprf-negative: mutant 16 was NOT caught (exit $$status)"; exit 1; fi

# The split reset bench on the RTL, which must pass, and on three copies. In
# the first two the resets clear the other domain's handshake flops between
# its clock edges again: the bridge's acknowledge synchronizer, cleared by the
# core reset, and the soft-bit port's core-side levels, cleared by the fabric
# reset. Each of them must fail in its own part of the bench, at an edge where
# the bench split the flops. The third reads fab_active again before it raises
# st_overrun and must fail the take-back sweep, which splits no edge.
RESET_SPLIT_BENCH = BENCH_TOP=reset_split_tb BENCH_FILE=tests/reset/reset_split_tb.sv
RESET_SPLIT_MUTANTS = bridge_reset:split:'register port' sb_port_reset:split:'burst buffers' \
                      overrun_fab_active:sweep:'take-back sweep'

.PHONY: reset-split reset-split-negative
reset-split:
	$(RESET_SPLIT_BENCH) scripts/mutant_bench.sh none $(LEVEL_BUILD)/mutants/reset_split_none +test=reset_split

reset-split-negative:
	status=0; \
	for mutant in $(RESET_SPLIT_MUTANTS); do \
	  name=$${mutant%%:*}; kind=$${mutant#*:}; kind=$${kind%%:*}; part=$${mutant#*:*:}; \
	  log=$(LEVEL_BUILD)/mutants/reset_split_$$name/run.test.reset_split.log; \
	  $(RESET_SPLIT_BENCH) scripts/mutant_bench.sh tests/mutants/$$name.patch $(LEVEL_BUILD)/mutants/reset_split_$$name \
	    +test=reset_split; caught=$$?; \
	  if [ $$caught -eq 1 ] && grep -q "^ERROR .*: $$part" $$log \
	     && { [ $$kind != split ] || grep -q '^split at' $$log; }; \
	  then echo "reset-split-negative: $$name was caught ($$part)"; \
	  else echo "reset-split-negative: $$name was NOT caught ($$part, exit $$caught)"; status=1; fi; \
	done; exit $$status

# The 512-word derivative's two-cycle read, run with DERIVATIVE=sb512 for its
# patch, bench, defines and sources: once with the correlator's read enable
# held for both cycles of a read and once with the capture one edge after the
# read. The assertions of the correlator and of the soft-bit pair must stop
# each.
TWO_CYCLE_MUTANTS = read_spacing:'in consecutive cycles' \
                    capture_early:'not captured on the second edge'

.PHONY: two-cycle-read-negative
two-cycle-read-negative:
	mkdir -p $(LEVEL_BUILD)/mutants
	status=0; \
	for mutant in $(TWO_CYCLE_MUTANTS); do \
	  name=$${mutant%%:*}; message=$${mutant#*:}; \
	  cat $(RTL_PATCH) tests/mutants/$$name.patch > $(LEVEL_BUILD)/mutants/$$name.patch; \
	  BENCH_FILE=$(BENCH_SOURCE) scripts/mutant_bench.sh $(LEVEL_BUILD)/mutants/$$name.patch $(LEVEL_BUILD)/mutants/$$name +test=mixed; \
	  if [ $$? -eq 1 ] && grep -q "$$message" $(LEVEL_BUILD)/mutants/$$name/run.*.log; \
	  then echo "two-cycle-read-negative: $$name was caught"; \
	  else echo "two-cycle-read-negative: $$name was NOT caught"; status=1; fi; \
	done; exit $$status

# The 512-word derivative's soft-bit ownership at the macro pins, run with
# DERIVATIVE=sb512 like the two-cycle read: the ownership run on the RTL must
# pass, and each copy must fail it on the assertions named after it. The first
# copy skips the take-back, so the packer writes into a timeslot the decoder
# holds, the second enables port B in every fabric cycle, and the third hands
# a block over without counting it as the decoder's. The copies run on past
# the first failure, so that both hand-over checks can report.
OWNERSHIP_MUTANTS = takeback_skipped:port_a_owner port_b_always:port_b_owner \
                    owner_unset:handover_core,handover_fabric

.PHONY: port-ownership-negative
port-ownership-negative:
	mkdir -p $(LEVEL_BUILD)/mutants
	BENCH_FILE=$(BENCH_SOURCE) scripts/mutant_bench.sh $(RTL_PATCH) $(LEVEL_BUILD)/mutants/ownership_rtl +test=ownership \
	  || { echo "port-ownership-negative: the RTL failed the ownership run"; exit 1; }
	status=0; \
	for mutant in $(OWNERSHIP_MUTANTS); do \
	  name=$${mutant%%:*}; labels=$${mutant#*:}; \
	  cat $(RTL_PATCH) tests/mutants/$$name.patch > $(LEVEL_BUILD)/mutants/$$name.patch; \
	  BENCH_FILE=$(BENCH_SOURCE) scripts/mutant_bench.sh $(LEVEL_BUILD)/mutants/$$name.patch $(LEVEL_BUILD)/mutants/$$name \
	    "+test=ownership +verilator+error+limit+20"; caught=$$?; \
	  for label in $$(echo $$labels | tr , ' '); do \
	    grep -q "\.$$label: khoper_eq: " $(LEVEL_BUILD)/mutants/$$name/run.*.log || caught=0; \
	  done; \
	  if [ $$caught -eq 1 ]; then echo "port-ownership-negative: $$name was caught by $$labels"; \
	  else echo "port-ownership-negative: $$name was NOT caught by $$labels"; status=1; fi; \
	done; exit $$status

# The derivative's USF correlator against the base one over USF lengths 0 to
# 40 and 63: the same USF and margin, min(L, 36) core cycles later, as the
# interface specification states. The negative run ends the issue one USF bit
# early, which must fail it.
.PHONY: usf-delay usf-delay-negative
usf-delay:
	scripts/usf_delay.sh none $(LEVEL_BUILD)/usf_delay/rtl

usf-delay-negative:
	scripts/usf_delay.sh tests/mutants/usf_issue_count.patch $(LEVEL_BUILD)/usf_delay/issue_count; status=$$?; \
	  if [ $$status -eq 1 ]; then echo "usf-delay-negative: the short issue was caught"; \
	  else echo "usf-delay-negative: the short issue was NOT caught (exit $$status)"; exit 1; fi

# Duty of every gated clock in the workload run, from the simulator's toggle
# coverage, against the level's limits (GATE_DUTY_LIMITS). The negative run takes the
# sign-off mutants that only leave a gate open more often (tests/mutants), and
# each must fail. gate-duty-limits rewrites the limits from the last run.
GATE_DUTY_MUTANTS = 8 12 93 100
GATE_DUTY = $(abspath $(LEVEL_BUILD))/gate_duty
GATE_DUTY_RUN = +test=workload +cadence=33
GATE_DUTY_FLAGS = --coverage-toggle --coverage-max-width 65536
COVERAGE_DAT = $(GATE_DUTY)/rtl/workload.dat

$(COVERAGE_DAT): $(RTL) $(BENCH_SOURCE) scripts/mutant_bench.sh
	BENCH_FLAGS="$(GATE_DUTY_FLAGS)" BENCH_FILE=$(BENCH_SOURCE) scripts/mutant_bench.sh $(RTL_PATCH) $(GATE_DUTY)/rtl \
	  "$(GATE_DUTY_RUN) +verilator+coverage+file+$@"

# Each register's change rate at the workload (the design plan's activity figures)
activity: $(COVERAGE_DAT) scripts/activity.py
	$(PYTHON) scripts/activity.py $(COVERAGE_DAT) rtl | tee $(GATE_DUTY)/activity.txt

.PHONY: activity gate-duty gate-duty-negative gate-duty-limits
gate-duty: $(COVERAGE_DAT)
	$(PYTHON) scripts/gate_duty.py $(COVERAGE_DAT) $(GATE_DUTY_LIMITS)

gate-duty-negative:
	status=0; \
	for number in $(GATE_DUTY_MUTANTS); do \
	  BENCH_FLAGS="$(GATE_DUTY_FLAGS)" scripts/mutant_bench.sh tests/mutants/$$number.patch $(GATE_DUTY)/mutant$$number \
	    "$(GATE_DUTY_RUN) +verilator+coverage+file+$(GATE_DUTY)/mutant$$number/workload.dat" || status=1; \
	  if $(PYTHON) scripts/gate_duty.py $(GATE_DUTY)/mutant$$number/workload.dat $(GATE_DUTY_LIMITS) \
	       > $(GATE_DUTY)/mutant$$number/duty.txt; then \
	    echo "gate-duty-negative: mutant $$number was NOT caught"; status=1; \
	  else \
	    echo "gate-duty-negative: mutant $$number caught: $$(grep -m1 '^FAIL' $(GATE_DUTY)/mutant$$number/duty.txt)"; \
	  fi; \
	done; \
	exit $$status

gate-duty-limits: $(COVERAGE_DAT)
	$(PYTHON) scripts/gate_duty.py $(COVERAGE_DAT) $(GATE_DUTY_LIMITS) --write --run "$(RUN)"

# The test command of the README
ci:
	$(MAKE) --no-print-directory signoff-bench
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory scan-shift
	$(MAKE) --no-print-directory scan-shift-negative
	$(MAKE) --no-print-directory four-state
	$(MAKE) --no-print-directory four-state-negative
	$(MAKE) --no-print-directory power-up
	$(MAKE) --no-print-directory power-up-negative
	$(MAKE) --no-print-directory gate-duty
	$(MAKE) --no-print-directory gate-duty-negative
	$(MAKE) --no-print-directory reset-taprf-negative
	$(MAKE) --no-print-directory reset-split
	$(MAKE) --no-print-directory reset-split-negative
	$(MAKE) --no-print-directory signoff-early
	$(MAKE) --no-print-directory eco1-ci
	$(MAKE) --no-print-directory level-ci GRADE=g156
	$(MAKE) --no-print-directory level-ci DERIVATIVE=compact
	$(MAKE) --no-print-directory derivative-sources DERIVATIVE=sb512
	$(MAKE) --no-print-directory level-ci DERIVATIVE=sb512
	$(MAKE) --no-print-directory two-cycle-read-negative DERIVATIVE=sb512
	$(MAKE) --no-print-directory usf-delay DERIVATIVE=sb512
	$(MAKE) --no-print-directory usf-delay-negative DERIVATIVE=sb512
	$(MAKE) --no-print-directory port-ownership-negative DERIVATIVE=sb512

# The 156 MHz grade and the compact derivative in CI: lock and design checks
# of their configurations, and their constraints on their synthesized
# netlists (a placement would take CI over 20 minutes)
.PHONY: level-ci
level-ci: $(NETLIST)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design -j $(THREADS) --out $(SIGNOFF_OUT)/design
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(NETLIST) --out $(SIGNOFF_OUT)/early

# A derivative's own sources: revision 1's patched copies with the level's
# swaps (RTL_SWAP, OLD=NEW by file name), as a source list and a design
# description with the level's defines and memories. Each is written again
# only when its content changes.
.PHONY: derivative-sources
derivative-sources: eco1-sources
	mkdir -p $(LEVEL_BUILD)
	sed $(foreach swap,$(RTL_SWAP),-e 's|/$(firstword $(subst =, ,$(swap)))$$|/$(lastword $(subst =, ,$(swap)))|') \
	  $(ECO1_SOURCES)/rtl/files.f > $(FILELIST).new
	$(PYTHON) scripts/eco_design.py design.json --sources $(ECO1_SOURCES) --copied $(ECO1_COPIED) \
	  --runs eco/eco1/bench_runs.txt --defines $(RTL_DEFINES) --swap $(RTL_SWAP) --macros $(MACROS) \
	  --output $(LEVEL_BUILD)/design.json.new
	for file in $(FILELIST) $(LEVEL_BUILD)/design.json; do \
	  cmp -s $$file.new $$file && rm $$file.new || mv $$file.new $$file; \
	done

# Scan shift through every chain of the placed netlist, and its negative run on
# a copy with chain 2 cut and one flop of chain 5 bypassed
SCAN_ODB ?= $(RESULTS)/3_place.odb
SCAN_NETLIST = $(CHECKS)/scan.v
SCAN_FLOW_LOG = $(LAYOUT)/logs/ihp-sg13g2/$(TOP)/base/3_3_place_gp.log

$(SCAN_NETLIST): $(SCAN_ODB) tests/scan/write_netlist.tcl
	mkdir -p $(CHECKS)
	NETLIST_ODB=$(SCAN_ODB) NETLIST_OUT=$(abspath $@) \
	  $(PNR_RUN) tests/scan/write_netlist.tcl > $(CHECKS)/write_scan_netlist.log 2>&1

scan-shift: $(SCAN_NETLIST)
	SIM_RUN=$(SIM_RUN) SIM_THREADS=$(THREADS) scripts/scan_sim.sh $(SCAN_NETLIST) $(SCAN_FLOW_LOG) $(CHECKS)/scan_shift

scan-shift-negative: $(SCAN_NETLIST)
	$(PYTHON) tests/scan/break_chains.py $(SCAN_NETLIST) $(CHECKS)/scan_broken.v
	SIM_RUN=$(SIM_RUN) SIM_THREADS=$(THREADS) scripts/scan_sim.sh $(CHECKS)/scan_broken.v $(SCAN_FLOW_LOG) \
	  $(CHECKS)/scan_shift_broken > $(CHECKS)/scan_shift_broken.txt; status=$$?; \
	  grep -E 'FAIL' $(CHECKS)/scan_shift_broken.txt; \
	  if [ $$status -ne 0 ] && grep -q '^chain 2 on clk_core: length none within the limit, .*FAIL$$' $(CHECKS)/scan_shift_broken.txt \
	     && grep -q '^chain 5 on clk_core: .*FAIL$$' $(CHECKS)/scan_shift_broken.txt \
	     && [ $$(grep -c ': ok$$' $(CHECKS)/scan_shift_broken.txt) -eq 6 ]; \
	  then echo "scan-shift-negative: the cut and the shortened chain were caught"; \
	  else echo "scan-shift-negative: the broken chains were NOT caught"; exit 1; fi

# No control output unknown after reset, on the RTL and on the placed netlist,
# and the negative run on an RTL copy whose st_mod_8psk flop has no reset
four-state:
	SIM_RUN=$(SIM_RUN) SIM_THREADS=$(THREADS) scripts/four_state.sh $(FILELIST) $(CHECKS)/four_state_rtl

four-state-netlist: $(SCAN_NETLIST)
	SIM_RUN=$(SIM_RUN) SIM_THREADS=$(THREADS) scripts/four_state.sh $(SCAN_NETLIST) $(CHECKS)/four_state_netlist

four-state-negative:
	tests/reset/drop_reset.sh $(FILELIST) $(CHECKS)/four_state_bad_rtl
	SIM_RUN=$(SIM_RUN) SIM_THREADS=$(THREADS) scripts/four_state.sh $(CHECKS)/four_state_bad_rtl/files.f \
	  $(CHECKS)/four_state_bad > $(CHECKS)/four_state_bad.txt; status=$$?; \
	  grep 'X or Z\|FAIL' $(CHECKS)/four_state_bad.txt; \
	  if [ $$status -ne 0 ] && grep -q '^st_mod_8psk: X or Z' $(CHECKS)/four_state_bad.txt; \
	  then echo "four-state-negative: the unreset st_mod_8psk was caught"; \
	  else echo "four-state-negative: the unreset flop was NOT caught"; exit 1; fi

# Hand-off views of the routed block for the chip. Each view is read from the
# routed database, which the flow writes together with the GDS.
VIEWS = $(FINAL)/views
VIEWS_LOGS = $(VIEWS)/logs
VIEWS_WORK = $(VIEWS)/work
VIEWS_ODB = $(RESULTS)/6_final.odb
VIEWS_CORNERS := slow typ fast
VIEWS_MODES := func scan
TYP_LIBS := $(KIT)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
            $(foreach m,$(MACROS),$(SRAM)/lib/$(m)_typ_1p20V_25C.lib)
VIEWS_LIBS_slow = $(SLOW_LIBS)
VIEWS_LIBS_typ = $(TYP_LIBS)
VIEWS_LIBS_fast = $(FAST_LIBS)

# The platform's extraction rules hold a single model, the one that timing
# after routing uses, so all three corners get the same nominal extraction
VIEWS_RULES_slow = $(KIT)/rcx_patterns.rules
VIEWS_RULES_typ = $(KIT)/rcx_patterns.rules
VIEWS_RULES_fast = $(KIT)/rcx_patterns.rules

VIEWS_FILES = $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).pg.v \
              $(foreach mode,$(VIEWS_MODES),$(VIEWS)/$(TOP)_$(mode).sdc) \
              $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/$(TOP)_$(corner).spef $(VIEWS)/$(TOP)_$(corner).lib)

.PHONY: views views-check views-check-negative

views: $(VIEWS_FILES)

$(VIEWS_LOGS):
	mkdir -p $@ $(VIEWS_WORK)

$(VIEWS)/$(TOP).lef: $(RESULTS)/6_final.gds scripts/views/abstract.tcl | $(VIEWS_LOGS)
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_LEF=$(abspath $@) \
	  $(PNR_RUN) scripts/views/abstract.tcl > $(VIEWS_LOGS)/abstract.log 2>&1 || (tail -20 $(VIEWS_LOGS)/abstract.log; exit 1)

$(VIEWS)/$(TOP).gds: $(RESULTS)/6_final.gds | $(VIEWS_LOGS)
	cp $< $@

$(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).pg.v &: $(RESULTS)/6_final.gds scripts/views/netlist.tcl | $(VIEWS_LOGS)
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_NETLIST=$(abspath $(VIEWS)/$(TOP).v) VIEWS_PG_NETLIST=$(abspath $(VIEWS)/$(TOP).pg.v) \
	  $(PNR_RUN) scripts/views/netlist.tcl > $(VIEWS_LOGS)/netlist.log 2>&1 || (tail -20 $(VIEWS_LOGS)/netlist.log; exit 1)

$(VIEWS)/$(TOP)_%.spef: $(RESULTS)/6_final.gds scripts/views/extract.tcl | $(VIEWS_LOGS)
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_RULES=$(VIEWS_RULES_$*) VIEWS_SPEF=$(abspath $@) \
	  $(PNR_RUN) scripts/views/extract.tcl > $(VIEWS_LOGS)/extract_$*.log 2>&1 || (tail -20 $(VIEWS_LOGS)/extract_$*.log; exit 1)

# Standalone SDC of a mode, written after reading the committed constraints
VIEWS_CORNER_FILES = VIEWS_CORNERS="$(VIEWS_CORNERS)" \
  $(foreach corner,$(VIEWS_CORNERS),VIEWS_LIBS_$(corner)="$(VIEWS_LIBS_$(corner))" \
    VIEWS_SPEF_$(corner)=$(abspath $(VIEWS)/$(TOP)_$(corner).spef))

$(VIEWS)/$(TOP)_%.sdc: constraints/%.sdc $(SDC_FILES) scripts/views/sdc.tcl \
                       $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/$(TOP)_$(corner).spef) | $(VIEWS_LOGS)
	$(VIEWS_CORNER_FILES) VIEWS_ODB=$(VIEWS_ODB) VIEWS_MODE_SDC=$(abspath $<) VIEWS_SDC=$(abspath $@) \
	  $(PNR_RUN) scripts/views/sdc.tcl > $(VIEWS_LOGS)/sdc_$*.log 2>&1 || (tail -20 $(VIEWS_LOGS)/sdc_$*.log; exit 1)

# The models' constraints: the func mode without its port drivers. Those name
# the slow library, which the other corners' sessions don't load, and a
# model's arcs are to hold no driver delay.
$(VIEWS_WORK)/model.sdc: $(VIEWS)/$(TOP)_func.sdc | $(VIEWS_LOGS)
	awk '/^set_driving_cell/ {skip = 1} !skip {print} !/\\$$/ {skip = 0}' $< > $@
	! grep -q set_driving_cell $@

VIEWS_MODEL = VIEWS_ODB=$(VIEWS_ODB) VIEWS_SDC=$(abspath $(VIEWS_WORK)/model.sdc)

$(VIEWS)/$(TOP)_%.lib: $(VIEWS)/$(TOP)_%.spef $(VIEWS_WORK)/model.sdc scripts/views/timing_model.tcl
	$(VIEWS_MODEL) VIEWS_CORNER=$* VIEWS_LIBS="$(VIEWS_LIBS_$*)" VIEWS_SPEF=$(abspath $<) VIEWS_LIB=$(abspath $@) \
	  $(PNR_RUN) scripts/views/timing_model.tcl > $(VIEWS_LOGS)/timing_model_$*.log 2>&1 \
	  || (tail -20 $(VIEWS_LOGS)/timing_model_$*.log; exit 1)

# Read-back of the views by OpenROAD, with the chip's TopMetal2 supply straps
# as the sign-off configuration assumes them (every 50.4 um, VDD first)
VIEWS_STRAPS = -width 2.0 -pitch 100.8 -spacing 48.4 -offset 24.2
VIEWS_CHECK = VIEWS_TOP=$(TOP) VIEWS_TECH_LEF=$(KIT)/lef/sg13g2_tech.lef VIEWS_CELL_LEF=$(KIT)/lef/sg13g2_stdcell.lef \
  VIEWS_SITE=CoreSite VIEWS_STRAPS="$(VIEWS_STRAPS)" VIEWS_NETLIST=$(abspath $(VIEWS)/$(TOP).v) \
  VIEWS_DEF=$(RESULTS)/6_final.def
VIEWS_CHECK_SDC = VIEWS_TOP=$(TOP) VIEWS_LEFS="$(LEFS)" VIEWS_LIBS="$(FAST_LIBS)" \
  VIEWS_NETLIST=$(abspath $(VIEWS)/$(TOP).v)
VIEWS_LIBERTY = $(foreach corner,$(VIEWS_CORNERS),$(corner) $(abspath $(VIEWS)/$(TOP)_$(corner).lib))
VIEWS_SDCS = $(foreach mode,$(VIEWS_MODES),$(abspath $(VIEWS)/$(TOP)_$(mode).sdc))
VIEWS_READ = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit

# No drawn shape of the block may enter the notch, or leave a rectangle's
# boundary (189/4 is the outline, which spans the whole box)
NOTCH_ARGS = $(if $(NOTCH_X),--notch $(NOTCH_X) $(NOTCH_Y))
VIEWS_CHECK_GDS = $(PYTHON) scripts/views/check_gds.py --top $(TOP) $(NOTCH_ARGS) \
  --clearance 0 --boundary 189/4

views-check: $(VIEWS_FILES) scripts/views/check_views.tcl scripts/views/check_sdc.tcl scripts/views/check_gds.py
	mkdir -p $(VIEWS_WORK)/check
	$(VIEWS_CHECK) VIEWS_WORK=$(abspath $(VIEWS_WORK)/check) VIEWS_LEF=$(abspath $(VIEWS)/$(TOP).lef) \
	VIEWS_LIBERTY="$(VIEWS_LIBERTY)" $(VIEWS_READ) scripts/views/check_views.tcl > $(VIEWS_LOGS)/check.log 2>&1; \
	  views=$$?; \
	$(VIEWS_CHECK_SDC) VIEWS_SDCS="$(VIEWS_SDCS)" $(VIEWS_READ) scripts/views/check_sdc.tcl > $(VIEWS_LOGS)/check_sdc.log 2>&1; \
	  sdc=$$?; \
	$(VIEWS_CHECK_GDS) $(VIEWS)/$(TOP).gds > $(VIEWS_LOGS)/check_gds.log 2>&1; \
	  gds=$$?; \
	grep -hE '^(PASS|FAIL|insertion|clock-to-output|views-check)' $(VIEWS_LOGS)/check.log $(VIEWS_LOGS)/check_sdc.log \
	  $(VIEWS_LOGS)/check_gds.log; \
	[ $$views -eq 0 ] && [ $$sdc -eq 0 ] && [ $$gds -eq 0 ]

# The same read-back on broken copies: an abstract that is narrower, lacks
# irq, has a VDD stripe out of the straps' reach and an obstruction in the
# notch (a rectangle's Metal3 one cut short), a GDS with a wire in the notch
# (or beyond a rectangle's east edge), a fast model written with the slow
# libraries loaded, and a func SDC that names a port the block lacks
VIEWS_BROKEN = $(VIEWS_WORK)/negative

views-check-negative: $(VIEWS_FILES) scripts/views/break_views.py scripts/views/check_views.tcl \
                      scripts/views/check_sdc.tcl scripts/views/check_gds.py
	mkdir -p $(VIEWS_BROKEN)
	$(PYTHON) scripts/views/break_views.py $(NOTCH_ARGS) \
	  --lef $(VIEWS)/$(TOP).lef $(VIEWS_BROKEN)/$(TOP).lef --gds $(VIEWS)/$(TOP).gds $(VIEWS_BROKEN)/$(TOP).gds \
	  --sdc $(VIEWS)/$(TOP)_func.sdc $(VIEWS_BROKEN)/$(TOP)_func.sdc
	$(VIEWS_MODEL) VIEWS_CORNER=fast VIEWS_LIBS="$(SLOW_LIBS)" VIEWS_SPEF=$(abspath $(VIEWS)/$(TOP)_fast.spef) \
	VIEWS_LIB=$(abspath $(VIEWS_BROKEN)/$(TOP)_fast.lib) \
	  $(PNR_RUN) scripts/views/timing_model.tcl > $(VIEWS_LOGS)/timing_model_broken.log 2>&1
	$(VIEWS_CHECK) VIEWS_WORK=$(abspath $(VIEWS_BROKEN)) VIEWS_LEF=$(abspath $(VIEWS_BROKEN)/$(TOP).lef) \
	VIEWS_LIBERTY="$(subst $(abspath $(VIEWS)/$(TOP)_fast.lib),$(abspath $(VIEWS_BROKEN)/$(TOP)_fast.lib),$(VIEWS_LIBERTY))" \
	  $(VIEWS_READ) scripts/views/check_views.tcl > $(VIEWS_LOGS)/check_broken.log 2>&1; \
	  views=$$?; \
	$(VIEWS_CHECK_SDC) VIEWS_SDCS=$(abspath $(VIEWS_BROKEN)/$(TOP)_func.sdc) \
	  $(VIEWS_READ) scripts/views/check_sdc.tcl > $(VIEWS_LOGS)/check_sdc_broken.log 2>&1; \
	  sdc=$$?; \
	$(VIEWS_CHECK_GDS) $(VIEWS_BROKEN)/$(TOP).gds > $(VIEWS_LOGS)/check_gds_broken.log 2>&1; \
	  gds=$$?; \
	grep -h '^FAIL' $(VIEWS_LOGS)/check_broken.log $(VIEWS_LOGS)/check_sdc_broken.log $(VIEWS_LOGS)/check_gds_broken.log; \
	if [ $$views -ne 0 ] && [ $$sdc -ne 0 ] && [ $$gds -ne 0 ] \
	   && grep -q '^FAIL lef.size:' $(VIEWS_LOGS)/check_broken.log \
	   && grep -q '^FAIL $(if $(NOTCH_X),lef.notch,lef.obstructions):' $(VIEWS_LOGS)/check_broken.log \
	   && grep -q '^FAIL lef.pins:' $(VIEWS_LOGS)/check_broken.log \
	   && grep -q '^FAIL join.VDD:' $(VIEWS_LOGS)/check_broken.log \
	   && grep -q '^FAIL liberty.fast.faster:' $(VIEWS_LOGS)/check_broken.log \
	   && grep -q '^FAIL sdc.func:' $(VIEWS_LOGS)/check_sdc_broken.log \
	   && grep -q '^FAIL gds.$(if $(NOTCH_X),notch,outline):' $(VIEWS_LOGS)/check_gds_broken.log; \
	then echo "views-check-negative: every broken view was caught"; \
	else echo "views-check-negative: the broken views were NOT all caught"; exit 1; fi

clean:
	rm -rf $(BUILD)/synth $(BUILD)/layout $(BUILD)/checks $(BUILD)/equivalence $(BUILD)/signoff $(BUILD)/$(TOP)

# ECOs on the base layout
include eco/eco1.mk
include eco/eco1_bench.mk
include eco/eco1_layout.mk
