# ECO 1, revision 1 of the block, from patched copies of the sources

ECO1 = $(BUILD)/eco1
ECO1_SOURCES = $(ECO1)/src
ECO1_COPIED = rtl tb model tests/reset
ECO1_PATCHES = $(sort $(wildcard eco/eco1/*.patch))
ECO1_SYNTH = $(ECO1)/synth
ECO1_CHECKS = $(ECO1)/checks

.PHONY: eco1-sources eco1-synth eco1-equivalence eco1-equivalence-negative

# The copies are made again only when a source, a patch or the run list
# changes in content. The targets are phony because BUILD is not yet set where
# this file is included, and the sums stand in for the dates.
eco1-sources:
	mkdir -p $(ECO1)
	sha256sum $(ECO1_PATCHES) eco/eco1/bench_runs.txt design.json scripts/eco_design.py \
	  $$(find $(ECO1_COPIED) -type f ! -name '*.pyc' | sort) > $(ECO1)/sources.sha256.new
	if cmp -s $(ECO1)/sources.sha256.new $(ECO1)/sources.sha256 && [ -f $(ECO1)/design.json ]; then \
	  rm $(ECO1)/sources.sha256.new; \
	  echo "eco1-sources: up to date"; \
	else \
	  rm -rf $(ECO1_SOURCES) $(ECO1)/sources.sha256 $(ECO1)/design.json; \
	  mkdir -p $(ECO1_SOURCES)/tests; \
	  cp -r rtl tb model $(ECO1_SOURCES)/ && cp -r tests/reset $(ECO1_SOURCES)/tests/ || exit 1; \
	  for patch in $(ECO1_PATCHES); do \
	    echo "patch $$patch"; \
	    patch -s -p1 -d $(ECO1_SOURCES) < $$patch || exit 1; \
	  done; \
	  sed 's|^rtl/|$(ECO1_SOURCES)/rtl/|' $(ECO1_SOURCES)/rtl/files.f > $(ECO1_SOURCES)/files.f.new \
	    && mv $(ECO1_SOURCES)/files.f.new $(ECO1_SOURCES)/rtl/files.f || exit 1; \
	  $(PYTHON) scripts/eco_design.py design.json --sources $(ECO1_SOURCES) --copied $(ECO1_COPIED) \
	    --runs eco/eco1/bench_runs.txt --output $(ECO1)/design.json || exit 1; \
	  mv $(ECO1)/sources.sha256.new $(ECO1)/sources.sha256; \
	fi

# The base recipe of synthesis on the patched copy
eco1-synth: eco1-sources
	$(MAKE) --no-print-directory synth FILELIST=$(ECO1_SOURCES)/rtl/files.f SYNTH_DIR=$(ECO1_SYNTH)

# The synthesized netlist against the patched RTL, and once the base netlist
# against the same RTL, which must end not equivalent
ECO1_NETLIST_RUN = NETLIST_LEFS="$(LEFS)" NETLIST_TOP=$(TOP) $(PNR_RUN) scripts/write_netlist.tcl
ECO1_EQUIV = EQ_TOP=$(TOP) EQ_FILELIST=$(ECO1_SYNTH)/rtl/files.f EQ_PARAMETERS="N_LANES=$(N_LANES)" \
  EQ_LIBS="$(SLOW_LIBS)" EQ_CLOCKS="clk_core clk_fab" EQ_THREADS=$(THREADS) EQ_BUDGET=$(EQ_BUDGET) $(EQUIV_RUN)

eco1-equivalence: eco1-synth
	mkdir -p $(ECO1_CHECKS)
	NETLIST_VERILOG=$(ECO1_SYNTH)/$(TOP).v NETLIST_OUT=$(abspath $(ECO1_CHECKS)/equivalence.v) \
	  $(ECO1_NETLIST_RUN) > $(ECO1_CHECKS)/write_netlist.log 2>&1
	$(ECO1_EQUIV) $(ECO1_CHECKS)/equivalence.v $(ECO1_SYNTH)/stages $(ECO1)/equivalence

eco1-equivalence-negative: eco1-synth
	$(MAKE) --no-print-directory synth
	mkdir -p $(ECO1_CHECKS)
	NETLIST_VERILOG=$(SYNTH_DIR)/$(TOP).v NETLIST_OUT=$(abspath $(ECO1_CHECKS)/equivalence_base.v) \
	  $(ECO1_NETLIST_RUN) > $(ECO1_CHECKS)/write_netlist_base.log 2>&1
	$(ECO1_EQUIV) $(ECO1_CHECKS)/equivalence_base.v $(SYNTH_DIR)/stages $(ECO1)/equivalence_base; status=$$?; \
	  if [ $$status -eq 1 ]; then echo "eco1-equivalence-negative: the base netlist was caught"; \
	  else echo "eco1-equivalence-negative: the base netlist was NOT caught (exit $$status)"; exit 1; fi

# ECO 1 in CI: its bench on the patched copies, the bench's and the
# equivalence's negative runs, and the early checks on its netlist
.PHONY: eco1-ci
eco1-ci: eco1-synth
	$(SIGNOFF) run signoff/khoper_eq_eco1.toml --only lock,design,bench -j $(THREADS) --out $(SIGNOFF_OUT)/eco1_bench
	$(MAKE) --no-print-directory eco1-bench-negative
	$(MAKE) --no-print-directory eco1-equivalence
	$(MAKE) --no-print-directory eco1-equivalence-negative
	$(SIGNOFF) run signoff/khoper_eq_eco1.toml --early $(ECO1_SYNTH)/$(TOP).v --out $(SIGNOFF_OUT)/eco1_early
