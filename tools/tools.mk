# Tool commands of the flow, included by the top-level Makefile

TOOLS_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))

SYNTH_EXE ?= gatesyn
PNR_EXE ?= $(shell command -v laypnr)
EQUIV_EXE ?= eqcheck

# Synthesis reads its inputs from the SYNTH_* variables of the Makefile
SYNTH_RUN = $(SYNTH_EXE) $(TOOLS_DIR)synth.tcl

# Layout steps: the ORFS make flow and single scripts on the same program.
# The tree builder trades skew for slack unless -max_skew bounds it, and its
# arguments replace the flow's, so every size of flow/clock_tree.mk is
# passed here again.
CTS_SKEW ?= 0.2
CTS_TREE_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $(CTS_BUF_DISTANCE) -root_buf $(CTS_ROOT_BUF) -buf_list {$(strip $(CTS_BUF_LIST))} \
  -max_skew $(CTS_SKEW) $(if $(CTS_NDR),-apply_ndr $(CTS_NDR))
ORFS_TOOLS = OPENROAD_EXE=$(PNR_EXE) CTS_ARGS="$(CTS_TREE_ARGS)"

# A level that balances its clock tree on estimates which foretell the
# extraction (CTS_ESTIMATE_RULES = 1) has the balancing step source this hook
export CTS_ESTIMATE_HOOK = $(if $(filter 1,$(CTS_ESTIMATE_RULES)),$(TOOLS_DIR)estimate_rules.tcl)
PNR_RUN = $(PNR_EXE) -no_init -no_splash -threads $(THREADS) -exit

# Equivalence of a layout netlist with the RTL: equivalence.sh NETLIST DIR
EQUIV_RUN = $(TOOLS_DIR)equivalence.sh

# The programs that the steps above need
.PHONY: check-tools
check-tools:
	@for program in $(SYNTH_EXE) $(PNR_EXE) $(EQUIV_EXE); do \
	  command -v $$program > /dev/null || { echo "missing program: $$program"; exit 1; }; \
	done

# The equivalence step under the checker's own name
.PHONY: eqcheck
eqcheck: equivalence

# Simulation of the scan and reset benches: simulate.sh FILELIST TOP [PLUSARGS]
SIM_RUN = $(TOOLS_DIR)simulate.sh

# Equivalence proofs of the mutants that no test can catch, each a patch of the
# RTL in tests/mutants: mutant_proof.sh PATCH DIR. A level's proofs take its
# patch, swaps and defines, so the 512-word derivative's survivors are proved
# against its own RTL by a second make with DERIVATIVE=sb512. The negative run
# proves a mutant that the bench catches (94, a TAPRF read served as a plain
# read) and must end NOT EQUIVALENT.
MUTANT_PROOF_RUN = $(TOOLS_DIR)mutant_proof.sh
MUTANT_PROOFS ?= 8 12 20 93 100 107
MUTANT_PROOFS_SB512 ?= sb512_20
MUTANT_PROOF_BUDGET ?= 1500
MUTANT_PROOF_UNSET ?= fixed
MUTANT_PROOF_ENV = EQ_LIBS="$(SLOW_LIBS)" EQ_THREADS=$(THREADS) N_LANES=$(N_LANES) EQ_BUDGET=$(MUTANT_PROOF_BUDGET) \
  EQ_UNSET_REGISTERS=$(MUTANT_PROOF_UNSET) \
  SYNTH_SDC=$(abspath $(SDC)) SYNTH_SDC_DIR=$(SDC_INCLUDE_DIR) SYNTH_LIBS="$(SLOW_LIBS)" \
  SYNTH_LEFS="$(LEFS)" SYNTH_DONT_USE="$(DONT_USE)" \
  RTL_PATCH=$(RTL_PATCH) RTL_SWAP="$(RTL_SWAP)" RTL_DEFINES="$(RTL_DEFINES)"

.PHONY: mutant-proofs mutant-proofs-level mutant-proof-negative
mutant-proofs:
	status=0; \
	$(MAKE) --no-print-directory mutant-proofs-level || status=1; \
	$(MAKE) --no-print-directory mutant-proofs-level GRADE=base DERIVATIVE=sb512 MUTANT_PROOFS="$(MUTANT_PROOFS_SB512)" || status=1; \
	exit $$status

mutant-proofs-level:
	status=0; \
	for number in $(MUTANT_PROOFS); do \
	  echo "mutant $$number of $(LEVEL)"; \
	  $(MUTANT_PROOF_ENV) $(MUTANT_PROOF_RUN) tests/mutants/$$number.patch $(BUILD)/mutant_proofs/$$number \
	    || status=1; \
	done; \
	exit $$status

mutant-proof-negative:
	$(MUTANT_PROOF_ENV) $(MUTANT_PROOF_RUN) tests/mutants/94.patch $(BUILD)/mutant_proofs/94; \
	  test $$? -eq 1

# Layer range of the nets that an ECO keeps low, with the router's own command
ECO_LAYER_HOOK = $(TOOLS_DIR)eco_layers.tcl
