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

# the patched RTL through release 2.0's synthesis
# Only the patched RTL's content counts, so a bench change leaves the layout alone.
R21_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(R21_DESIGN)"))["files"]))' 2>/dev/null)
R21_SYNTH_INPUTS = tools/synth.tcl flow/settings.tcl constraints/func.sdc

$(R21)/synth.sum: $(R21_DESIGN) $(R21_SYNTH_INPUTS) FORCE
	@sha256sum $$(python3 -c 'import json; print(" ".join(json.load(open("$(R21_DESIGN)"))["files"]))') \
	  $(R21_SYNTH_INPUTS) | sed 's| $(R21_SRC)/| |' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(R21)/synth/$(TOP).v: $(R21)/synth.sum
	@mkdir -p $(@D)
	$(call synthesize,$(R21_RTL),constraints/func.sdc,$(R21)/synth)

# the patch: the new synthesis matched by value to release 2.0's routed netlist, mapped onto its spares
R21_LIBERTY = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_*VT_SS_nldm_*))
R21_PATCH_INPUTS = $(FLOW)/eco/$(TOP).v $(FLOW)/eco/$(TOP).def $(R21)/synth/$(TOP).v eco/surface_patch.txt \
  eco/spare_patch.py eco/netlist_values.py

$(R21)/patch.sum: $(R21_PATCH_INPUTS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(R21)/patch/edits.tcl: $(R21)/patch.sum
	@mkdir -p $(@D)
	python3 eco/spare_patch.py $(R21_PATCH_INPUTS:%.py=) $@ $(R21)/patch/record.txt \
	  $(R21_LIBERTY) > $(R21)/patch.log 2>&1 || { tail -20 $(R21)/patch.log; exit 1; }

# the mapped patch timed on the routed database with estimated wires, in both modes, before any routing
R21_MODES := func shift
R21_TIMING_INPUTS = $(FLOW)/eco/$(TOP).odb $(FLOW)/eco/$(TOP).spef $(R21)/patch/edits.tcl eco/surface_timing.tcl \
  eco/surface_edit.tcl flow/settings.tcl constraints/func.sdc constraints/shift.sdc $(LAYOUT_HOOK)

$(R21)/timing.sum: $(R21_TIMING_INPUTS) FORCE
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(R21)/timing/%.txt: $(R21)/timing.sum
	@mkdir -p $(@D)
	$(call layout,eco/surface_timing.tcl,$(R21)/timing/$*.log,FLOW_DB=$(FLOW)/eco/$(TOP).odb SURFACE_MODE=$* \
	  SURFACE_OUTPUT=$(R21)/timing SURFACE_EDITS=$(R21)/patch/edits.tcl SURFACE_POINTS=$(R21)/patch/points.txt \
	  SURFACE_SPEF=$(FLOW)/eco/$(TOP).spef)

.PHONY: timing-2.1
timing-2.1: $(foreach mode,$(R21_MODES),$(R21)/timing/$(mode).txt)

# the patch on the routed layout: pins moved, the touched nets routed with every other net's wires held
R21_LAYOUT_INPUTS = $(FLOW)/eco/$(TOP).odb $(R21)/patch/edits.tcl $(foreach mode,$(R21_MODES),$(R21)/timing/$(mode).txt) \
  eco/surface.tcl eco/surface_edit.tcl eco/held_route.tcl $(LAYOUT_COMMON)

$(R21)/layout.sum: $(R21_LAYOUT_INPUTS) FORCE
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(R21)/layout/$(TOP).def: $(R21)/layout.sum
	$(call layout,eco/surface.tcl,$(R21)/layout.log,FLOW_BUILD=$(R21) FLOW_DB=$(FLOW)/eco/$(TOP).odb \
	  SURFACE_EDITS=$(R21)/patch/edits.tcl)

$(R21)/gds/$(TOP).gds: $(R21)/layout/$(TOP).def flow/gds.py
	@mkdir -p $(@D)
	$(call stream,flow/gds.py,$<,$@,$(R21)/gds.log)

.PHONY: layout-2.1
layout-2.1: $(R21)/gds/$(TOP).gds

# hand-off views and own checks of the changed layout
# The view writers and checks read a flow folder by stage; the changed layout stands in for those stages
# through links, and -o keeps make from rebuilding release 2.0's stages there.
R21_HANDOFF := build/handoff-2.1
R21_CHECKS := build/checks-2.1
R21_STAGES := eco cts place
R21_MAKE = $(MAKE) FLOW=$(R21) DESIGN=$(R21_DESIGN) HANDOFF=$(R21_HANDOFF) \
  HANDOFF_RUNS=$(R21_HANDOFF)-runs CHECKS=$(R21_CHECKS) CHECK_NETLIST=$(R21)/layout/$(TOP).v \
  CHECK_DEF=$(R21)/layout/$(TOP).def SCAN_CHAINS=$(R21)/layout/chains.txt SPARE_RELEASE=2.1 \
  SPARE_LIST=handoff_2_1/$(TOP)_spares.txt \
  $(foreach stage,$(R21_STAGES),-o $(R21)/$(stage)/$(TOP).def) -o $(R21)/cts/chains.txt

.PHONY: links-2.1 handoff-2.1 handoff-commit-2.1 checks-2.1

# The scan chains are release 2.0's: no flop is added or moved.
$(R21)/layout/chains.txt: $(FLOW)/cts/chains.txt $(R21)/layout/$(TOP).def
	cp $< $@

links-2.1: $(R21)/layout/$(TOP).def $(R21)/layout/chains.txt
	@for stage in $(R21_STAGES); do ln -sfn layout $(R21)/$$stage; done

handoff-2.1: links-2.1 $(R21)/gds/$(TOP).gds
	$(R21_MAKE) -o $(R21)/gds/$(TOP).gds $(R21_HANDOFF)/$(TOP).v $(R21_HANDOFF)/$(TOP).spef \
	  $(addprefix $(R21_HANDOFF)/,$(HANDOFF_VIEWS))
	cp $(R21)/gds/$(TOP).gds $(R21_HANDOFF)/$(TOP).gds

handoff-commit-2.1: handoff-2.1
	@mkdir -p handoff_2_1
	cp $(addprefix $(R21_HANDOFF)/,$(HANDOFF_VIEWS)) handoff_2_1/

# own checks of the changed layout: unknown outputs, scan shift, threshold share, clock, views, floorplan,
# spares and the hand-off constraints
checks-2.1: handoff-2.1
	$(R21_MAKE) xcheck scan-shift check-slvt check-clock check-views check-floorplan check-handoff check-spares

# release 2.1 signed off from the same checkout, with its own checks
signoff-2.1: layout-2.1 handoff-2.1
	signoff run signoff/$(TOP)_2_1.toml -j 8 $(SIGNOFF_ARGS)
	$(MAKE) checks-2.1

# the same endpoints on release 2.1's routed layout, from its own extraction
$(R21)/timing-routed/%.txt: $(R21)/layout/$(TOP).def eco/surface_timing.tcl
	@mkdir -p $(@D)
	$(call layout,eco/surface_timing.tcl,$(R21)/timing-routed/$*.log,FLOW_DB=$(R21)/layout/$(TOP).odb SURFACE_MODE=$* \
	  SURFACE_OUTPUT=$(R21)/timing-routed SURFACE_EDITS= SURFACE_POINTS=$(R21)/patch/points.txt \
	  SURFACE_SPEF=$(R21)/layout/$(TOP).spef)

.PHONY: timing-2.1-routed
timing-2.1-routed: $(foreach mode,$(R21_MODES),$(R21)/timing-routed/$(mode).txt)

# The timing check of the patch must stop on one that takes apply through a detour to the far corner.
.PHONY: timing-2.1-catches
timing-2.1-catches: $(R21)/patch/edits.tcl
	@mkdir -p $(R21)/timing-bad
	@if ( $(call layout,eco/surface_timing.tcl,$(R21)/timing-bad/func.log,FLOW_DB=$(FLOW)/eco/$(TOP).odb \
	  SURFACE_MODE=func SURFACE_OUTPUT=$(R21)/timing-bad SURFACE_EDITS=tests/cases/surface_detour_edits.tcl \
	  SURFACE_POINTS=$(R21)/patch/points.txt SURFACE_SPEF=$(FLOW)/eco/$(TOP).spef) ) > /dev/null 2>&1; then \
	  echo "the patch timing passed a detour"; exit 1; fi
	@grep -q "misses the margins in func mode" $(R21)/timing-bad/func.log || \
	  { tail -5 $(R21)/timing-bad/func.log; echo "the patch timing failed for another reason"; exit 1; }
	@grep "misses the margins" $(R21)/timing-bad/func.log | head -1

# The patch script must refuse a patch that leaves the META register number out of the drop.
.PHONY: patch-2.1-catches
patch-2.1-catches: $(R21)/synth/$(TOP).v
	@mkdir -p $(R21)/patch-bad
	@if python3 eco/spare_patch.py $(FLOW)/eco/$(TOP).v $(FLOW)/eco/$(TOP).def $(R21)/synth/$(TOP).v \
	  tests/cases/surface_patch_wrong.txt $(R21)/patch-bad/edits.tcl $(R21)/patch-bad/record.txt $(R21_LIBERTY) \
	  > $(R21)/patch-bad/patch.log 2>&1; then echo "the patch script passed a wrong patch"; exit 1; fi
	@grep -q "differs from the new synthesis at" $(R21)/patch-bad/patch.log || \
	  { tail -5 $(R21)/patch-bad/patch.log; echo "the patch script failed for another reason"; exit 1; }
	@grep "differs\$$" $(R21)/patch-bad/record.txt | head -3
	@tail -1 $(R21)/patch-bad/patch.log

# the patch's corner of the layout: its cells, the spares it took and the wires of the touched nets
.PHONY: picture-2.1
picture-2.1: $(R21)/patch.png

$(R21)/patch.png: $(R21)/layout/$(TOP).def eco/patch_picture.py
	$(KLAYOUT_PYTHON) eco/patch_picture.py $< $(R21)/layout/touched.txt $@ > $(R21)/picture.log 2>&1 || \
	  { tail -30 $(R21)/picture.log; exit 1; }
