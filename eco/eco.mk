# Negative variance ECO

PYTHON ?= python3
ECO_PATCH = eco/negative_variance.patch
ECO_BUILD = build/eco
ECO_TREE = $(ECO_BUILD)/tree
ECO_STAMP = $(ECO_TREE)/.patched
ECO_SOURCES := $(shell find rtl tb model tests/cases -type f ! -path '*/__pycache__/*') doc/specification.rst
ECO_DESIGNS = $(ECO_BUILD)/txp_tile_eco.json $(ECO_BUILD)/txp_top_eco.json

.PHONY: eco-tree eco-model

eco-tree: $(ECO_STAMP) $(ECO_DESIGNS)

# Copy the locked sources afresh and patch the copy. A hunk that needed an
# offset or fuzz leaves a .orig file, which stops the build as a failed hunk does.
$(ECO_STAMP): $(ECO_PATCH) $(ECO_SOURCES) eco/eco.mk
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)/doc $(ECO_TREE)/tests
	cp -R rtl tb model $(ECO_TREE)/
	cp -R tests/cases $(ECO_TREE)/tests/
	cp doc/specification.rst $(ECO_TREE)/doc/
	find $(ECO_TREE) -name __pycache__ -prune -exec rm -rf {} +
	patch -d $(ECO_TREE) -p1 --forward --batch < $(ECO_PATCH)
	@leftovers="$$(find $(ECO_TREE) -name '*.rej' -o -name '*.orig')"; \
	if [ -n "$$leftovers" ]; then \
	  echo "eco-tree: FAIL, the patch did not apply exactly:" $$leftovers; exit 1; \
	fi
	# The benches open their vectors by a path from the folder they run in. Sign-off runs them from
	# the repository root, so the tree's copies name the tree's own vectors from there.
	for bench in txp_tile_tb txp_top_tb; do \
	  sed -i 's|"tests/cases/vectors/"|"$(ECO_TREE)/tests/cases/vectors/"|' $(ECO_TREE)/tb/$$bench.sv; \
	  grep -q '"$(ECO_TREE)/tests/cases/vectors/"' $(ECO_TREE)/tb/$$bench.sv || exit 1; \
	done
	touch $@
	@echo "eco-tree: $(ECO_PATCH) applied to $(ECO_TREE)"

# Design files of both levels, pointing at the tree
$(ECO_BUILD)/txp_%_eco.json: designs/txp_%.json eco/design_files.py $(ECO_STAMP)
	$(PYTHON) eco/design_files.py --tree $(ECO_TREE) $< $@

# Model self-checks and the vector check in the tree
eco-model: eco-tree
	cd $(ECO_TREE) && PYTHONDONTWRITEBYTECODE=1 $(PYTHON) model/test_txp_model.py
	cd $(ECO_TREE) && PYTHONDONTWRITEBYTECODE=1 $(PYTHON) model/gen_vectors.py --check
