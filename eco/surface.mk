# Release 2.1: ring operation 3 (invalidate surface), made on a copy of the frozen sources and, as a metal-only
# ECO, on release 2.0's routed layout with its spare cells
# The RTL patch and the bench patch are applied in that order to a copy of rtl/, model/, tb/ and the design
# description, so release 2.0's sources never change.
R21 := build/release-2.1
R21_SRC := $(R21)/src
R21_PATCHES := eco/surface_rtl.patch eco/surface_bench.patch
R21_DESIGN := $(R21)/design.json

.PHONY: src-2.1 bench-2.1

src-2.1: $(R21_DESIGN)

$(R21)/src.sum: design.json $(RTL_FILES) $(wildcard model/*.sv tb/*.sv) $(wildcard $(R21_PATCHES)) scripts/copy_design.py FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(R21_DESIGN): $(R21)/src.sum
	@rm -rf $(R21_SRC) && mkdir -p $(R21_SRC)
	@cp -r rtl model tb design.json $(R21_SRC)/
	@for patch in $(wildcard $(R21_PATCHES)); do \
	  patch -s -p1 -d $(R21_SRC) < $$patch || exit 1; done
	python3 scripts/copy_design.py $(R21_SRC)/design.json $@

# specification lock, design description, testbench, coverage and mutants of the patched copy
bench-2.1: $(R21_DESIGN)
	signoff run signoff/$(TOP)_2_1.toml --only lock,design,bench,coverage,mutants --out build/signoff/bench-2.1
