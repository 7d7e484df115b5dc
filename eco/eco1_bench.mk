# The revision-1 testbench against the revision-0 RTL

ECO1_BENCH_NEGATIVE = $(BUILD)/eco1_bench_negative

# The mixed run must pass on the patched RTL and fail on the base RTL, both for
# the identifier and for MIXED itself
.PHONY: eco1-bench-negative
eco1-bench-negative:
	rm -rf $(ECO1_BENCH_NEGATIVE)
	mkdir -p $(ECO1_BENCH_NEGATIVE)/tb
	cp tb/khoper_eq_tb.sv $(ECO1_BENCH_NEGATIVE)/tb/
	patch -s -p1 -d $(ECO1_BENCH_NEGATIVE) < eco/eco1/bench.patch
	BENCH_FILE=$$(realpath -s --relative-to=. $(ECO1_BENCH_NEGATIVE)/tb/khoper_eq_tb.sv) \
	  scripts/mutant_bench.sh eco/eco1/rtl.patch $(ECO1_BENCH_NEGATIVE)/revision1 +test=mixed
	BENCH_FILE=$$(realpath -s --relative-to=. $(ECO1_BENCH_NEGATIVE)/tb/khoper_eq_tb.sv) \
	  scripts/mutant_bench.sh none $(ECO1_BENCH_NEGATIVE)/revision0 +test=mixed; status=$$?; \
	  log=$(ECO1_BENCH_NEGATIVE)/revision0/run.test.mixed.log; \
	  grep -m6 '^ERROR' $$log; \
	  if [ $$status -eq 1 ] && grep -q '^ERROR.*ID: register 00 reads 4b455130' $$log \
	     && grep -q '^ERROR.*MIXED' $$log; \
	  then echo "eco1-bench-negative: the revision-0 RTL was caught"; \
	  else echo "eco1-bench-negative: the revision-0 RTL was NOT caught (exit $$status)"; exit 1; fi
