# Extreme track bench at the top's ports

SIM ?= poppy sim --threads 2 --build-threads 2 --seed 1
EXTREMES_PORTS_BUILD = build/checks/extremes_ports
EXTREMES_PORTS_BENCH ?= tests/extremes/txp_top_extremes_ports_tb.sv
EXTREMES_PORTS_DESIGN = $(filter-out tb/txp_top_tb.sv,$(shell cat tb/txp_top_tb.f))
EXTREMES_PORTS_SETTINGS = 10 6 8

.PHONY: bench-extremes-ports bench-extremes-ports-bad-input

# Run the bench on files $(1) with options $(2), into $(3).log with the simulator's exit status in $(3).status
# and the wall time in $(3).seconds
extremes_ports_run = start=$$(date +%s%N); \
  $(SIM) $(2) $(1) $(EXTREMES_PORTS_BENCH) --top txp_top_extremes_ports_tb +seed=1 +period_ns=0.943 \
    > $(3).log 2>&1; \
  echo $$? > $(3).status; \
  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
  printf '%d.%03d\n' $$((milliseconds / 1000)) $$((milliseconds % 1000)) > $(3).seconds

# A bench that names an instance path, forces a net or opens a file cannot run on the flattened netlist
extremes_ports_portable = ! grep -nE '\<dut\.|\<(force|release)\>|\$$(fopen|readmem[bh])' $(EXTREMES_PORTS_BENCH)

bench-extremes-ports:
	@mkdir -p $(EXTREMES_PORTS_BUILD)
	$(extremes_ports_portable)
	@failed=0; \
	for multipliers in $(EXTREMES_PORTS_SETTINGS); do \
	  log=$(EXTREMES_PORTS_BUILD)/txp_top_extremes_ports_m$$multipliers; \
	  echo "bench-extremes-ports: $$multipliers multipliers, log $$log.log"; \
	  $(call extremes_ports_run,$(EXTREMES_PORTS_DESIGN),+define+TXP_MULTIPLIERS=$$multipliers,$$log); \
	  if [ "$$(cat $$log.status)" = 0 ] && [ "$$(tail -n 1 $$log.log)" = "BENCH PASS" ]; then \
	    result=pass; else result=FAIL; failed=$$((failed + 1)); tail -n 5 $$log.log; fi; \
	  echo "bench-extremes-ports: $$multipliers multipliers $$result in $$(cat $$log.seconds) s,$$(grep -o ' [0-9]* records checked' $$log.log | tail -n 1)"; \
	done; \
	echo "bench-extremes-ports: $$(($(words $(EXTREMES_PORTS_SETTINGS)) - failed)) passed, $$failed failed"; \
	test $$failed = 0

# Mutant 31: tile 5 holds its M04 result flag (g_result[7]) at 0. The bench cannot force it by hierarchy, so a copy
# of the RTL gives the tile a parameter HELD_FLAG, which the top sets to 7 for tile 5 alone.
EXTREMES_PORTS_MUTANT = $(EXTREMES_PORTS_BUILD)/mutant31
EXTREMES_PORTS_MUTANT_LOG = $(EXTREMES_PORTS_MUTANT)/txp_top_extremes_ports
EXTREMES_PORTS_EXPECTED = rec0 of the track transferred at [0-9]* to tile 5 differs in status bit 1$$

# Pass only when the bench fails on the mutant, and only by records of tile 5 whose status bit 1 is wrong
bench-extremes-ports-bad-input:
	rm -rf $(EXTREMES_PORTS_MUTANT)
	mkdir -p $(EXTREMES_PORTS_MUTANT)
	cp -r rtl $(EXTREMES_PORTS_MUTANT)/rtl
	sed -i -e "s/^  parameter int MULTIPLIERS = txp_pkg::MULTIPLIERS$$/&,\n  parameter int HELD_FLAG = -1/" \
	  -e "s/^      flag <= rounded_flag\[ROW\];$$/      flag <= (j == HELD_FLAG) ? 1'b0 : rounded_flag[ROW];/" \
	  $(EXTREMES_PORTS_MUTANT)/rtl/tile/txp_tile.sv
	sed -i "s/^      txp_tile u_tile ($$/      txp_tile #(.HELD_FLAG(C == 5 ? 7 : -1)) u_tile (/" \
	  $(EXTREMES_PORTS_MUTANT)/rtl/top/txp_top.sv
	diff -ru rtl $(EXTREMES_PORTS_MUTANT)/rtl > $(EXTREMES_PORTS_MUTANT)/mutant31.diff; test $$? = 1
	test "$$(grep -c '^+.*HELD_FLAG' $(EXTREMES_PORTS_MUTANT)/mutant31.diff)" = 3
	$(extremes_ports_portable)
	$(call extremes_ports_run,$(patsubst rtl/%,$(EXTREMES_PORTS_MUTANT)/rtl/%,$(EXTREMES_PORTS_DESIGN)),,$(EXTREMES_PORTS_MUTANT_LOG))
	test "$$(cat $(EXTREMES_PORTS_MUTANT_LOG).status)" != 0
	grep -q "^BENCH FAIL" $(EXTREMES_PORTS_MUTANT_LOG).log
	grep "$(EXTREMES_PORTS_EXPECTED)" $(EXTREMES_PORTS_MUTANT_LOG).log
	! grep "^ERROR" $(EXTREMES_PORTS_MUTANT_LOG).log | grep -v "$(EXTREMES_PORTS_EXPECTED)"
	@echo "bench-extremes-ports-bad-input: mutant 31, the M04 flag of tile 5 held at 0, was caught by $$(grep -c "$(EXTREMES_PORTS_EXPECTED)" $(EXTREMES_PORTS_MUTANT_LOG).log) record mismatches in $$(cat $(EXTREMES_PORTS_MUTANT_LOG).seconds) s"
