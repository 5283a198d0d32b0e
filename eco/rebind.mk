# Release 1.1: the rebind change, made on a copy of the frozen sources
# The RTL patch and the bench patch are applied in that order to a copy of rtl/, model/, tb/ and the design
# description, so release 1.0's sources never change.
REBIND := build/rebind
REBIND_SRC := $(REBIND)/src
REBIND_PATCHES := eco/rebind_rtl.patch eco/rebind_bench.patch
REBIND_DESIGN := $(REBIND)/design.json

.PHONY: rebind-src bench-rebind

rebind-src: $(REBIND_DESIGN)

$(REBIND)/src.sum: design.json $(RTL_FILES) $(wildcard model/*.sv tb/*.sv) $(wildcard $(REBIND_PATCHES)) scripts/rebind_design.py FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(REBIND_DESIGN): $(REBIND)/src.sum
	@rm -rf $(REBIND_SRC) && mkdir -p $(REBIND_SRC)
	@cp -r rtl model tb design.json $(REBIND_SRC)/
	@for patch in $(REBIND_PATCHES); do \
	  if [ -f $$patch ]; then patch -s -p1 -d $(REBIND_SRC) < $$patch || exit 1; fi; done
	python3 scripts/rebind_design.py $(REBIND_SRC)/design.json $@

# specification lock, design description, testbench, coverage and mutants of the patched copy
bench-rebind: $(REBIND_DESIGN)
	signoff run signoff/$(TOP)_rebind.toml --only lock,design,bench,coverage,mutants --out build/signoff/bench-rebind

# the patched RTL through the same synthesis as release 1.0
REBIND_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(REBIND_DESIGN)"))["files"]))' 2>/dev/null)

REBIND_SYNTH_INPUTS = $(REBIND_DESIGN) $(REBIND)/src.sum tools/synth.tcl flow/settings.tcl constraints/func.sdc

$(REBIND)/synth.sum: $(REBIND_SYNTH_INPUTS) FORCE
	@sha256sum $(REBIND_SYNTH_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(REBIND)/synth/$(TOP).v: $(REBIND)/synth.sum
	@mkdir -p $(@D)
	$(call synthesize,$(REBIND_RTL),constraints/func.sdc,$(REBIND)/synth)
