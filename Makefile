TOP := texel_cache
DESIGN ?= design.json
FLOW := build/flow
THREADS := 8

RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')

include tools/tools.mk
include tests/checks.mk
include tests/depth.mk
.DEFAULT_GOAL := layout

# A stage that fails leaves no output behind for the next one to take.
.DELETE_ON_ERROR:

.PHONY: synth floorplan power place ci-flow picture equiv check-floorplan check-floorplan-catches FORCE
.PHONY: cts route gds eco views handoff handoff-netlist handoff-spef handoff-sdc layout
.PHONY: check-clock check-clock-catches check-views check-views-catches

synth: $(FLOW)/synth/$(TOP).v
floorplan: $(FLOW)/floorplan/$(TOP).def
power: $(FLOW)/power/$(TOP).def
place: $(FLOW)/place/$(TOP).def
cts: $(FLOW)/cts/$(TOP).def
route: $(FLOW)/route/$(TOP).def
eco: $(FLOW)/eco/$(TOP).def
gds: $(FLOW)/gds/$(TOP).gds
layout: gds eco
picture: $(FLOW)/layout.png

ci-flow: $(FLOW)/place/$(TOP).def
	@cat $(FLOW)/place/figures.txt

# Each stage hashes its inputs and rewrites the sum only when the content changes,
# so a stage is redone after an edit and not after a touch or a fresh checkout.
define content_sum
$(FLOW)/$(1).sum: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo "$(3)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

LAYOUT_COMMON := flow/settings.tcl flow/setup.tcl flow/checks.tcl constraints/func.sdc

$(eval $(call content_sum,synth,$(DESIGN) $(RTL_FILES) tools/synth.tcl flow/settings.tcl constraints/func.sdc))
$(eval $(call content_sum,floorplan,$(FLOW)/synth/$(TOP).v flow/floorplan.tcl flow/scan_replace.tcl $(LAYOUT_COMMON),CELL_AREA=$(CELL_AREA)))
$(eval $(call content_sum,power,$(FLOW)/floorplan/$(TOP).def flow/power.tcl $(LAYOUT_COMMON)))
$(eval $(call content_sum,place,$(FLOW)/power/$(TOP).def flow/place.tcl flow/scan_stitch.tcl $(LAYOUT_COMMON)))
$(eval $(call content_sum,cts,$(FLOW)/place/$(TOP).def flow/cts.tcl flow/scan_reorder.tcl $(LAYOUT_COMMON)))
$(eval $(call content_sum,route,$(FLOW)/cts/$(TOP).def flow/route.tcl $(LAYOUT_COMMON)))
$(eval $(call content_sum,eco,$(FLOW)/route/$(TOP).def flow/eco.tcl $(LAYOUT_COMMON)))
$(eval $(call content_sum,gds,$(FLOW)/eco/$(TOP).def flow/gds.py))
$(eval $(call content_sum,views,$(FLOW)/eco/$(TOP).def $(FLOW)/views/$(TOP).sdc flow/views.tcl flow/settings.tcl $(VIEW_HOOK)))

$(FLOW)/synth/$(TOP).v: $(FLOW)/synth.sum
	$(call synthesize,$(RTL_FILES),constraints/func.sdc,$(FLOW)/synth)

# CELL_AREA=N sizes a trial outline for N um2 of cells in place of the netlist's.
$(FLOW)/floorplan/$(TOP).def: $(FLOW)/floorplan.sum
	$(call layout,flow/floorplan.tcl,$(FLOW)/floorplan.log,FLOW_BUILD=$(FLOW) FLOW_NETLIST=$(FLOW)/synth/$(TOP).v FLOW_CELL_AREA=$(CELL_AREA))

$(FLOW)/power/$(TOP).def: $(FLOW)/power.sum
	$(call layout,flow/power.tcl,$(FLOW)/power.log,FLOW_BUILD=$(FLOW) FLOW_DB=$(FLOW)/floorplan/$(TOP).odb)

$(FLOW)/place/$(TOP).def: $(FLOW)/place.sum
	$(call layout,flow/place.tcl,$(FLOW)/place.log,FLOW_BUILD=$(FLOW) FLOW_DB=$(FLOW)/power/$(TOP).odb)

$(FLOW)/cts/$(TOP).def: $(FLOW)/cts.sum
	$(call layout,flow/cts.tcl,$(FLOW)/cts.log,FLOW_BUILD=$(FLOW) FLOW_DB=$(FLOW)/place/$(TOP).odb)

$(FLOW)/route/$(TOP).def: $(FLOW)/route.sum
	$(call layout,flow/route.tcl,$(FLOW)/route.log,FLOW_BUILD=$(FLOW) FLOW_DB=$(FLOW)/cts/$(TOP).odb)

$(FLOW)/eco/$(TOP).def: $(FLOW)/eco.sum
	$(call layout,flow/eco.tcl,$(FLOW)/eco.log,FLOW_BUILD=$(FLOW) FLOW_DB=$(FLOW)/route/$(TOP).odb)

$(FLOW)/gds/$(TOP).gds: $(FLOW)/gds.sum
	@mkdir -p $(@D)
	$(call stream,flow/gds.py,$(FLOW)/eco/$(TOP).def,$@,$(FLOW)/gds.log)

$(FLOW)/layout.png: $(FLOW)/eco/$(TOP).def flow/picture.py
	$(KLAYOUT_PYTHON) flow/picture.py $< $@ > $(FLOW)/picture.log 2>&1 || { tail -30 $(FLOW)/picture.log; exit 1; }

# hand-off views, one session a corner
# The views are written from the constraints without their driving cells, which would add the
# clock driver's delay to every arc.
VIEW_CORNERS := SS TT FF
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(FLOW)/views/$(TOP)_$(corner).lib)

views: $(VIEW_LIBS) $(FLOW)/views/$(TOP).lef

$(FLOW)/views/$(TOP).sdc: constraints/func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(FLOW)/views/$(TOP)_%.lib: $(FLOW)/views.sum
	$(call layout,flow/views.tcl,$(FLOW)/views_$*.log,FLOW_BUILD=$(FLOW) FLOW_CORNER=$* FLOW_VIEW_HOOK=$(VIEW_HOOK))

$(FLOW)/views/$(TOP).lef: $(FLOW)/views/$(TOP)_SS.lib

check-views: $(VIEW_LIBS)
	FLOW_BUILD=$(FLOW) $(call tcl_script,scripts/compare_views.tcl,$(foreach corner,$(VIEW_CORNERS),$(corner)=$(FLOW)/views/$(TOP)_$(corner).lib))

# The comparison must fail on a model with one arc shifted by 20 ps, and name that port.
check-views-catches: $(FLOW)/views/$(TOP)_SS.lib
	$(call tcl_script,tests/cases/shift_arc.tcl,$< $(FLOW)/views/shifted_SS.lib req_valid 20)
	@if FLOW_BUILD=$(FLOW) $(call tcl_script,scripts/compare_views.tcl,SS=$(FLOW)/views/shifted_SS.lib) > $(FLOW)/views/shifted.log 2>&1; then \
	  echo "the view comparison passed a shifted arc"; exit 1; fi
	@grep -q '^FAIL SS' $(FLOW)/views/shifted.log && grep -q 'req_valid' $(FLOW)/views/shifted.log || \
	  { cat $(FLOW)/views/shifted.log; echo "the view comparison missed the shifted arc"; exit 1; }
	@grep '^FAIL\|req_valid' $(FLOW)/views/shifted.log

# clock insertion and skew at the slow corner
check-clock: $(FLOW)/eco/$(TOP).def
	FLOW_DEF=$< FLOW_SPEF=$(FLOW)/eco/$(TOP).spef $(OPENROAD) scripts/check_clock.tcl

# The check must fail on a small layout whose registers sit at the two ends of a long buffer chain.
check-clock-catches:
	@mkdir -p $(FLOW)
	@if FLOW_DEF=tests/cases/bad_clock.def $(OPENROAD) scripts/check_clock.tcl > $(FLOW)/bad_clock.log 2>&1; then \
	  echo "the clock check passed a bad tree"; exit 1; fi
	@grep -q '^FAIL skew' $(FLOW)/bad_clock.log || { cat $(FLOW)/bad_clock.log; echo "the clock check missed the skew"; exit 1; }
	@grep '^FAIL' $(FLOW)/bad_clock.log

# hand-off: layout, abstract, timing views, netlist, parasitics and constraints
HANDOFF := build/handoff
HANDOFF_FILES := $(HANDOFF)/$(TOP).gds $(HANDOFF)/$(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(TOP)_$(corner).lib) \
  $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP).spef $(HANDOFF)/$(TOP)_func.sdc $(HANDOFF)/$(TOP)_shift.sdc

handoff: $(HANDOFF_FILES)
handoff-netlist: $(HANDOFF)/$(TOP).v
handoff-spef: $(HANDOFF)/$(TOP).spef
handoff-sdc: $(HANDOFF)/$(TOP)_func.sdc $(HANDOFF)/$(TOP)_shift.sdc

$(HANDOFF)/$(TOP).gds: $(FLOW)/gds/$(TOP).gds
$(HANDOFF)/$(TOP).lef: $(FLOW)/views/$(TOP).lef
$(foreach corner,$(VIEW_CORNERS),$(eval $(HANDOFF)/$(TOP)_$(corner).lib: $(FLOW)/views/$(TOP)_$(corner).lib))
$(HANDOFF)/$(TOP).v: $(FLOW)/eco/$(TOP)_handoff.v
$(HANDOFF)/$(TOP).spef: $(FLOW)/eco/$(TOP).spef
$(HANDOFF)/$(TOP)_func.sdc: constraints/func.sdc
$(HANDOFF)/$(TOP)_shift.sdc: constraints/shift.sdc
$(HANDOFF_FILES):
	@mkdir -p $(@D)
	cp $< $@

$(FLOW)/eco/$(TOP)_handoff.v $(FLOW)/eco/$(TOP).spef: $(FLOW)/eco/$(TOP).def

equiv: $(FLOW)/place/$(TOP).def
	$(call equivalence,$(RTL_FILES),$(FLOW)/place/$(TOP).v,$(FLOW)/synth/stages,$(FLOW)/equiv)

check-floorplan: $(FLOW)/place/$(TOP).def
	FLOW_DEF=$< $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a small layout that breaks the floorplan, and name what it breaks.
check-floorplan-catches:
	@mkdir -p $(FLOW)
	@if FLOW_DEF=tests/cases/bad_floorplan.def $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW)/bad_floorplan.log 2>&1; then \
	  echo "the floorplan check passed a bad layout"; exit 1; fi
	@grep '^FAIL' $(FLOW)/bad_floorplan.log
	@for item in outline keep-outs pins macros; do \
	  grep -q "^FAIL $$item" $(FLOW)/bad_floorplan.log || { echo "the floorplan check missed $$item"; exit 1; }; done
	@grep -q "^FAIL macros:.*turned a quarter" $(FLOW)/bad_floorplan.log || { echo "the floorplan check missed a turned macro"; exit 1; }

FORCE:

# protocol models, outside CI
.PHONY: model bench early ci signoff
model:
	$(MAKE) -C protocol model

# specification lock, design description, testbench, coverage and mutants
bench:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out build/signoff/bench

# constraints and taps on the placed layout
early: $(FLOW)/place/$(TOP).def
	signoff run signoff/$(TOP).toml --early $< --out build/signoff/early

ci: bench ci-flow equiv early check-floorplan-catches check-floorplan check-clock-catches checks-catches checks

# the whole sign-off on the routed layout, then the project's own checks
signoff: layout views handoff
	signoff run signoff/$(TOP).toml -j 8
	$(MAKE) checks check-clock check-views check-floorplan
