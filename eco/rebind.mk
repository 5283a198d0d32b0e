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
	  patch -s -p1 -d $(REBIND_SRC) < $$patch || exit 1; done
	python3 scripts/rebind_design.py $(REBIND_SRC)/design.json $@

# specification lock, design description, testbench, coverage and mutants of the patched copy
bench-rebind: $(REBIND_DESIGN)
	signoff run signoff/$(TOP)_rebind.toml --only lock,design,bench,coverage,mutants --out build/signoff/bench-rebind

# the patched RTL through the same synthesis as release 1.0
REBIND_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(REBIND_DESIGN)"))["files"]))' 2>/dev/null)

# Only the patched RTL's content counts, so a bench change leaves the layout alone.
REBIND_SYNTH_INPUTS = tools/synth.tcl flow/settings.tcl constraints/func.sdc

$(REBIND)/synth.sum: $(REBIND_DESIGN) $(REBIND_SYNTH_INPUTS) FORCE
	@sha256sum $$(python3 -c 'import json; print(" ".join(json.load(open("$(REBIND_DESIGN)"))["files"]))') \
	  $(REBIND_SYNTH_INPUTS) | sed 's| build/rebind/src/| |' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(REBIND)/synth/$(TOP).v: $(REBIND)/synth.sum
	@mkdir -p $(@D)
	$(call synthesize,$(REBIND_RTL),constraints/func.sdc,$(REBIND)/synth)

# netlist change: the patched synthesis against the routed netlist of release 1.0
REBIND_LIBERTY = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_*VT_SS_nldm_*))

$(REBIND)/patch.sum: $(FLOW)/eco/$(TOP).v $(REBIND)/synth/$(TOP).v eco/netlist_patch.py FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(REBIND)/patch/edits.tcl: $(REBIND)/patch.sum
	@mkdir -p $(@D)
	python3 eco/netlist_patch.py $(FLOW)/eco/$(TOP).v $(REBIND)/synth/$(TOP).v $@ $(REBIND)/patch/summary.txt \
	  $(REBIND_LIBERTY) > $(REBIND)/patch.log 2>&1 || { tail -20 $(REBIND)/patch.log; exit 1; }

# the change on the routed layout
REBIND_LAYOUT_INPUTS = $(FLOW)/eco/$(TOP).def $(FLOW)/cts/chains.txt $(REBIND)/patch/edits.tcl eco/rebind.tcl eco/rebind_edit.tcl \
  eco/held_route.tcl \
  $(LAYOUT_COMMON)

$(REBIND)/layout.sum: $(REBIND_LAYOUT_INPUTS) FORCE
	@sha256sum $(REBIND_LAYOUT_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(REBIND)/layout/$(TOP).def: $(REBIND)/layout.sum
	$(call layout,eco/rebind.tcl,$(REBIND)/layout.log,FLOW_BUILD=$(REBIND) FLOW_DB=$(FLOW)/eco/$(TOP).odb \
	  REBIND_EDITS=$(REBIND)/patch/edits.tcl REBIND_CHAINS=$(FLOW)/cts/chains.txt)

$(REBIND)/gds/$(TOP).gds: $(REBIND)/layout/$(TOP).def flow/gds.py
	@mkdir -p $(@D)
	$(call stream,flow/gds.py,$<,$@,$(REBIND)/gds.log)

.PHONY: rebind-layout
rebind-layout: $(REBIND)/gds/$(TOP).gds

# hand-off views and own checks of the changed layout
# The view writers and checks read a flow folder by stage; the changed layout stands in for those stages
# through links, and -o keeps make from rebuilding release 1.0's stages there.
REBIND_HANDOFF := build/handoff-rebind
REBIND_CHECKS := build/checks-rebind
REBIND_STAGES := eco cts place
REBIND_MAKE = $(MAKE) FLOW=$(REBIND) DESIGN=$(REBIND_DESIGN) HANDOFF=$(REBIND_HANDOFF) \
  HANDOFF_RUNS=$(REBIND_HANDOFF)-runs CHECKS=$(REBIND_CHECKS) CHECK_NETLIST=$(REBIND)/layout/$(TOP).v \
  CHECK_DEF=$(REBIND)/layout/$(TOP).def SCAN_CHAINS=$(REBIND)/layout/chains.txt \
  $(foreach stage,$(REBIND_STAGES),-o $(REBIND)/$(stage)/$(TOP).def) -o $(REBIND)/cts/chains.txt

REBIND_VIEWS := $(addprefix handoff_1_1/,$(HANDOFF_VIEWS))

.PHONY: rebind-links rebind-handoff rebind-handoff-commit rebind-checks rebind-signoff

rebind-links: $(REBIND)/layout/$(TOP).def
	@for stage in $(REBIND_STAGES); do ln -sfn layout $(REBIND)/$$stage; done

rebind-handoff: rebind-links $(REBIND)/gds/$(TOP).gds $(REBIND)/frozen.toml
	$(REBIND_MAKE) -o $(REBIND)/gds/$(TOP).gds $(REBIND_HANDOFF)/$(TOP).v $(REBIND_HANDOFF)/$(TOP).spef \
	  $(addprefix $(REBIND_HANDOFF)/,$(HANDOFF_VIEWS))
	cp $(REBIND)/gds/$(TOP).gds $(REBIND_HANDOFF)/$(TOP).gds

rebind-handoff-commit: rebind-handoff
	@mkdir -p handoff_1_1
	cp $(addprefix $(REBIND_HANDOFF)/,$(HANDOFF_VIEWS)) handoff_1_1/

# the own checks of the changed layout: unknown outputs, scan shift, threshold share, clock, views, floorplan
# and the hand-off constraints
rebind-checks: rebind-handoff
	$(REBIND_MAKE) xcheck scan-shift check-slvt check-clock check-views check-floorplan check-handoff

# the frozen table: release 1.0's routed layout as the start, with the gates that the change left dead
$(REBIND)/frozen.toml: $(REBIND)/layout/$(TOP).def eco/frozen.py
	python3 eco/frozen.py $(REBIND)/layout/removed.txt $@

.PHONY: rebind-frozen-commit
rebind-frozen-commit: $(REBIND)/frozen.toml
	cp $< signoff/$(TOP)_rebind.frozen.toml

# the rebind workload on release 1.0's RTL, for the record: the bench patch alone, with its switch for 1.0's rule
REBIND_SRC10 := $(REBIND)/src10
REBIND_FIGURE10 := $(REBIND)/figure_1_0

.PHONY: rebind-figure-1.0
rebind-figure-1.0:
	@rm -rf $(REBIND_SRC10) $(REBIND_FIGURE10) && mkdir -p $(REBIND_SRC10) $(REBIND_FIGURE10)
	@cp -r rtl model tb design.json $(REBIND_SRC10)/
	@patch -s -p1 -d $(REBIND_SRC10) < eco/rebind_bench.patch
	@python3 scripts/rebind_design.py $(REBIND_SRC10)/design.json $(REBIND_FIGURE10)/design.json
	@{ python3 -c 'import json; print("\n".join(json.load(open("$(REBIND_FIGURE10)/design.json"))["files"]))'; \
	  printf '%s\n' $(MACRO_MODELS); \
	  python3 -c 'import json; print("\n".join(json.load(open("$(REBIND_FIGURE10)/design.json"))["bench"]["files"]))'; \
	  } > $(REBIND_FIGURE10)/files.f
	@$(call simulate,$(REBIND_FIGURE10)/files.f,texel_cache_tb,$(REBIND_FIGURE10)/sim.log,$(GATE_MODEL),\
	  +test=rebind +invalidate_all +period_ns=0.909); echo $$? > $(REBIND_FIGURE10)/status
	@grep 'FIGURE rebind_texels_per_kcycle\|BENCH' $(REBIND_FIGURE10)/sim.log
	@[ "$$(cat $(REBIND_FIGURE10)/status)" = 0 ] && grep -q '^BENCH PASS' $(REBIND_FIGURE10)/sim.log
