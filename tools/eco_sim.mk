# Simulator runs of the negative variance ECO

PYTHON ?= python3
SIM ?= poppy sim --threads 2 --build-threads 2 --seed 1
ECO_BENCH_BUILD = $(ECO_BUILD)/bench
ECO_BENCH_SETTINGS = 6 8 10
ECO_UNPATCHED = $(ECO_BENCH_BUILD)/unpatched

.PHONY: eco-bench eco-bench-bad-input

# Every bench run that the ECO design files list, at 6, 8 and 10 multipliers.
# The tree's file lists name its files from the tree's root, so they are
# prefixed with the tree's path. The simulator's exit status does not follow
# BENCH FAIL, so each log must end in BENCH PASS.
eco-bench: eco-tree
	@mkdir -p $(ECO_BENCH_BUILD)
	@passed=0; failed=0; \
	for multipliers in $(ECO_BENCH_SETTINGS); do \
	  for level in tile top; do \
	    design=$(ECO_BUILD)/txp_$${level}_eco.json; \
	    bench=$$($(PYTHON) -c "import json, sys; print(json.load(open(sys.argv[1]))['bench']['top'])" $$design); \
	    $(PYTHON) -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['bench']['plusargs']))" $$design \
	      > $(ECO_BENCH_BUILD)/plusargs.txt; \
	    while read -r arguments; do \
	      log=$(ECO_BENCH_BUILD)/txp_$${level}_m$${multipliers}_$$(echo $$arguments | tr -c 'a-z0-9\n' '_').log; \
	      start=$$(date +%s%N); \
	      sed 's|^|$(ECO_TREE)/|' $(ECO_TREE)/tb/txp_$${level}_tb.f > $(ECO_BENCH_BUILD)/txp_$${level}_tb.f; \
	      $(SIM) +define+TXP_MULTIPLIERS=$$multipliers -f $(ECO_BENCH_BUILD)/txp_$${level}_tb.f --top $$bench \
	          $$arguments +period_ns=0.943 < /dev/null > $$log 2>&1; \
	      if [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	        result=pass; passed=$$((passed + 1)); \
	      else \
	        result=FAIL; failed=$$((failed + 1)); \
	      fi; \
	      echo "eco-bench: txp_$$level at $$multipliers multipliers, $$arguments: $$result," \
	        "$$((($$(date +%s%N) - start) / 1000000)) ms, $$log"; \
	    done < $(ECO_BENCH_BUILD)/plusargs.txt; \
	  done; \
	done; \
	echo "eco-bench: $$passed passed, $$failed failed"; \
	test $$failed = 0 && test $$passed -gt 0

# Pass only when the patched tile bench fails on the unpatched RTL. The list
# keeps the tree's bench and vectors, and takes the RTL from rtl/.
eco-bench-bad-input: eco-tree
	@mkdir -p $(ECO_UNPATCHED)
	sed -e '/^rtl\//!s|^|$(ECO_TREE)/|' $(ECO_TREE)/tb/txp_tile_tb.f > $(ECO_UNPATCHED)/txp_tile_tb.f
	grep -qx 'rtl/tile/txp_tile_output.sv' $(ECO_UNPATCHED)/txp_tile_tb.f
	grep -qx '$(ECO_TREE)/tb/txp_ref_pkg.sv' $(ECO_UNPATCHED)/txp_tile_tb.f
	$(SIM) +define+TXP_MULTIPLIERS=10 -f $(ECO_UNPATCHED)/txp_tile_tb.f --top txp_tile_tb \
	    +test=vectors +period_ns=0.943 > $(ECO_UNPATCHED)/txp_tile_m10_vectors.log 2>&1; true
	grep -q "^BENCH FAIL" $(ECO_UNPATCHED)/txp_tile_m10_vectors.log
	grep -m 1 -A 2 "record of track started at" $(ECO_UNPATCHED)/txp_tile_m10_vectors.log
	@echo "eco-bench-bad-input: the unpatched RTL fails the patched bench, $(ECO_UNPATCHED)/txp_tile_m10_vectors.log"
