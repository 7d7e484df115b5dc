# Tool commands of the flow, included by the top-level Makefile

TOOLS_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))

SYNTH_EXE ?= gatesyn
PNR_EXE ?= $(shell command -v laypnr)
EQUIV_EXE ?= eqcheck

# Synthesis reads its inputs from the SYNTH_* variables of the Makefile
SYNTH_RUN = $(SYNTH_EXE) $(TOOLS_DIR)synth.tcl

# Layout steps: the ORFS make flow and single scripts on the same program
ORFS_TOOLS = OPENROAD_EXE=$(PNR_EXE)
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
