# Simulator runs of the negative-variance directed bench

ECO_TREE ?= build/eco/tree
SIM ?= poppy sim --threads 2 --build-threads 2 --seed 1
ECO_DIRECTED_BUILD = build/eco/directed
ECO_DIRECTED_SETTINGS = 10 6 8
ECO_DIRECTED_RUN = tests/eco/txp_tile_negative_variance_tb.sv --top txp_tile_negative_variance_tb \
  +seed=1 +period_ns=0.943
ECO_DIRECTED_BAD_LOG = $(ECO_DIRECTED_BUILD)/txp_tile_locked_rtl.log

# a field of a negative-variance record that differs
ECO_MISMATCH = ^ERROR negative_variance .*: record of tag [0-9a-f]{4}, .*negative variance \((S00|S11|S00 and S11)\): (mask|status) [0-9a-f]+, expected [0-9a-f]+$$

.PHONY: eco-directed eco-directed-bad-input

# The patched tile and reference package at every setting; each log must end in BENCH PASS
eco-directed: eco-tree
	@mkdir -p $(ECO_DIRECTED_BUILD)
	sed -e '/txp_tile_tb\.sv$$/d' -e 's|^|$(ECO_TREE)/|' $(ECO_TREE)/tb/txp_tile_tb.f > $(ECO_DIRECTED_BUILD)/patched.f
	@failed=0; \
	for multipliers in $(ECO_DIRECTED_SETTINGS); do \
	  log=$(ECO_DIRECTED_BUILD)/txp_tile_m$$multipliers.log; \
	  start=$$(date +%s%N); \
	  $(SIM) +define+TXP_MULTIPLIERS=$$multipliers -f $(ECO_DIRECTED_BUILD)/patched.f $(ECO_DIRECTED_RUN) > $$log 2>&1; \
	  if [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then result=pass; else result=FAIL; failed=$$((failed + 1)); fi; \
	  echo "eco-directed: patched tile at $$multipliers multipliers: $$result, $$((($$(date +%s%N) - start) / 1000000)) ms, $$log"; \
	done; \
	echo "eco-directed: $$((3 - failed)) passed, $$failed failed"; \
	test $$failed = 0

# Pass only when the locked RTL, held to the patched reference package, fails on
# the mask or status of negative-variance records and on nothing else, in traffic
# and in the first window after a reset
eco-directed-bad-input: eco-tree
	@mkdir -p $(ECO_DIRECTED_BUILD)
	sed -e '/txp_tile_tb\.sv$$/d' -e 's|^tb/txp_ref_pkg\.sv$$|$(ECO_TREE)/&|' $(ECO_TREE)/tb/txp_tile_tb.f \
	  > $(ECO_DIRECTED_BUILD)/locked_rtl.f
	grep -q '^rtl/tile/txp_tile.sv$$' $(ECO_DIRECTED_BUILD)/locked_rtl.f
	grep -q '^$(ECO_TREE)/tb/txp_ref_pkg.sv$$' $(ECO_DIRECTED_BUILD)/locked_rtl.f
	$(SIM) -f $(ECO_DIRECTED_BUILD)/locked_rtl.f $(ECO_DIRECTED_RUN) +error_limit=1000 > $(ECO_DIRECTED_BAD_LOG) 2>&1; true
	tail -n 1 $(ECO_DIRECTED_BAD_LOG) | grep -q "^BENCH FAIL"
	grep -Eq '$(ECO_MISMATCH)' $(ECO_DIRECTED_BAD_LOG)
	grep -Eq 'in the first window after reset, negative variance .*: mask' $(ECO_DIRECTED_BAD_LOG)
	! grep '^ERROR' $(ECO_DIRECTED_BAD_LOG) | grep -Ev '$(ECO_MISMATCH)'
	@echo "eco-directed-bad-input: the locked RTL was caught on $$(grep -c '^ERROR' $(ECO_DIRECTED_BAD_LOG)) mask and status fields of negative-variance records"
