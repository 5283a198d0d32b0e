TOP := texel_cache
DESIGN ?= design.json
FLOW := build/flow
THREADS := 8

RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')

include tools/tools.mk
include tests/checks.mk
include tests/depth.mk
include tests/proofs.mk
include tests/tag_unit.mk
include tests/spares.mk
include tests/census.mk
include tests/reset_interlock.mk
include eco/surface.mk
include eco/surface_bench.mk
include eco/surface_mutants.mk
.DEFAULT_GOAL := layout

# A stage that fails leaves no output behind for the next one to take.
.DELETE_ON_ERROR:

.PHONY: synth floorplan power place ci-flow slack-table slack-table-cts picture equiv check-floorplan check-floorplan-catches FORCE
.PHONY: cts route gds eco views handoff handoff-netlist handoff-spef handoff-sdc layout
.PHONY: l2-window correlation correlation-catches check-clock check-clock-catches check-views check-views-catches port-hold-buffers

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

# every endpoint of the placed layout below a slack margin, by unit and by start point
SLACK_MARGIN := 50
slack-table: $(FLOW)/place/$(TOP).def
	$(call layout,scripts/slack_table.tcl,$(FLOW)/slack_table.log,FLOW_BUILD=$(FLOW) FLOW_DB=$(FLOW)/place/$(TOP).odb \
	  FLOW_MARGIN=$(SLACK_MARGIN) FLOW_TABLE=$(FLOW)/place/slack_table.txt)
	@cat $(FLOW)/place/slack_table.txt

# the same after the clock tree, with propagated clocks
slack-table-cts: $(FLOW)/cts/$(TOP).def
	$(call layout,scripts/slack_table.tcl,$(FLOW)/slack_table_cts.log,FLOW_BUILD=$(FLOW) FLOW_DB=$(FLOW)/cts/$(TOP).odb \
	  FLOW_MARGIN=$(SLACK_MARGIN) FLOW_TABLE=$(FLOW)/cts/slack_table.txt FLOW_PROPAGATED=1)
	@cat $(FLOW)/cts/slack_table.txt

# Each stage hashes its inputs and rewrites the sum only when the content changes,
# so a stage is redone after an edit and not after a touch or a fresh checkout.
define content_sum
$(FLOW)/$(1).sum: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo "$(3)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

LAYOUT_COMMON := flow/settings.tcl flow/setup.tcl flow/checks.tcl constraints/func.sdc $(LAYOUT_HOOK)

$(eval $(call content_sum,synth,$(DESIGN) $(RTL_FILES) tools/synth.tcl flow/settings.tcl constraints/func.sdc))
$(eval $(call content_sum,floorplan,$(FLOW)/synth/$(TOP).v flow/floorplan.tcl flow/scan_replace.tcl $(LAYOUT_COMMON),CELL_AREA=$(CELL_AREA)))
$(eval $(call content_sum,power,$(FLOW)/floorplan/$(TOP).def flow/power.tcl $(LAYOUT_COMMON)))
$(eval $(call content_sum,place,$(FLOW)/power/$(TOP).def flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl $(LAYOUT_COMMON)))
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

# hold buffers behind the input ports of the latest layout
port-hold-buffers:
	@CHECK_DEF=$(CHECK_DEF) $(OPENROAD_CHECKS) scripts/port_hold_buffers.tcl 2>&1 | grep '^hold buffers'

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
.PHONY: handoff-commit check-handoff check-handoff-catches
HANDOFF := build/handoff
HANDOFF_RUNS := build/handoff-runs
HANDOFF_MODES := func shift
HANDOFF_VIEWS := $(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).lib) $(foreach mode,$(HANDOFF_MODES),$(TOP)_$(mode).sdc) \
  $(TOP)_scan_chains.txt $(TOP)_spares.txt
HANDOFF_COPIES := $(HANDOFF)/$(TOP).gds $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP).spef
HANDOFF_FILES := $(HANDOFF_COPIES) $(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS))

handoff: $(HANDOFF_FILES)
handoff-netlist: $(HANDOFF)/$(TOP).v
handoff-spef: $(HANDOFF)/$(TOP).spef
handoff-sdc: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(TOP)_$(mode).sdc)

$(HANDOFF)/$(TOP).gds: $(FLOW)/gds/$(TOP).gds
$(HANDOFF)/$(TOP).v: $(FLOW)/eco/$(TOP)_handoff.v
$(HANDOFF)/$(TOP).spef: $(FLOW)/eco/$(TOP).spef
$(HANDOFF_COPIES):
	@mkdir -p $(@D)
	cp $< $@

# The abstract and the timing models start with a line of their own in place of the writer's.
$(HANDOFF)/$(TOP).lef: $(FLOW)/views/$(TOP).lef
	@mkdir -p $(@D)
	{ echo '# written by make handoff from the routed layout, do not edit'; sed '1{/^#/d}' $<; } > $@

# free spare cells of the routed layout
$(HANDOFF)/$(TOP)_spares.txt: $(FLOW)/eco/$(TOP).def tests/spares.mk scripts/spare_list.tcl scripts/spare_cells.tcl
	@mkdir -p $(@D)
	$(MAKE) --no-print-directory spare-list CHECK_DEF=$< SPARE_LIST=$@

# scan order: chain, position from scan_in, clock and flop, one flop a line
$(HANDOFF)/$(TOP)_scan_chains.txt: $(FLOW)/cts/chains.txt
	@mkdir -p $(@D)
	{ echo '# written by make handoff from the routed layout, do not edit'; cat $<; } > $@

$(HANDOFF)/$(TOP)_%.lib: $(FLOW)/views/$(TOP)_%.lib
	@mkdir -p $(@D)
	{ echo '/* written by make handoff from the routed layout, do not edit */'; sed '1{\|^/\*.*\*/$$|d}' $<; } > $@

# constraints with every port budget resolved on the routed block, all corners in one timing session
$(HANDOFF)/$(TOP)_%.sdc: constraints/%.sdc scripts/handoff_sdc.tcl flow/settings.tcl $(FLOW)/eco/$(TOP)_handoff.v $(FLOW)/eco/$(TOP).spef
	@mkdir -p $(HANDOFF_RUNS)
	FLOW_CONSTRAINTS=$< FLOW_NETLIST=$(FLOW)/eco/$(TOP)_handoff.v FLOW_SPEF=$(FLOW)/eco/$(TOP).spef FLOW_HANDOFF=$@ \
	  $(STA) scripts/handoff_sdc.tcl > $(HANDOFF_RUNS)/sdc_$*.log 2>&1 || { tail -30 $(HANDOFF_RUNS)/sdc_$*.log; exit 1; }

$(FLOW)/eco/$(TOP)_handoff.v $(FLOW)/eco/$(TOP).spef: $(FLOW)/eco/$(TOP).def
$(FLOW)/cts/chains.txt: $(FLOW)/cts/$(TOP).def

# the abstract, timing models and constraints under version control
handoff-commit: $(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS))
	@mkdir -p handoff
	cp $^ handoff/

# each hand-off SDC read in a session of its own, with only the netlist, parasitics and kit views
HANDOFF_READ = FLOW_NETLIST=$(HANDOFF)/$(TOP).v FLOW_SPEF=$(HANDOFF)/$(TOP).spef $(STA) scripts/read_handoff.tcl

check-handoff: $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP).spef $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(TOP)_$(mode).sdc)
	@mkdir -p $(HANDOFF_RUNS)
	@for mode in $(HANDOFF_MODES); do \
	  log=$(HANDOFF_RUNS)/read_$$mode.log; \
	  FLOW_HANDOFF=$(HANDOFF)/$(TOP)_$$mode.sdc $(HANDOFF_READ) > $$log 2>&1; status=$$?; \
	  grep '^PASS\|^FAIL' $$log || tail -5 $$log; \
	  [ $$status -eq 0 ] && grep -q '^PASS' $$log || exit 1; done

# The check must fail on a file that names a port the block lacks, and on one that sources the sign-off procedures.
check-handoff-catches: $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP).spef
	@mkdir -p $(HANDOFF_RUNS)
	@for case in port:req_colour source:source; do \
	  name=$${case%%:*}; word=$${case#*:}; log=$(HANDOFF_RUNS)/bad_handoff_$$name.log; \
	  if FLOW_HANDOFF=tests/cases/bad_handoff_$$name.sdc $(HANDOFF_READ) > $$log 2>&1; then \
	    echo "the hand-off check passed tests/cases/bad_handoff_$$name.sdc"; exit 1; fi; \
	  grep -q "^FAIL.*$$word" $$log || { cat $$log; echo "the hand-off check missed tests/cases/bad_handoff_$$name.sdc"; exit 1; }; \
	  grep '^FAIL' $$log; done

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

ci: bench bench-2.1 tag-unit tag-unit-catches reset-interlock reset-interlock-catches ci-flow equiv early check-floorplan-catches check-floorplan check-spares-catches check-spares check-clock-catches cell-census-catches checks-catches checks bench-2.1-on-2.0 mutants-2.1

# the whole sign-off run on the routed layout, then the project's own checks on it, then both again for
# release 2.1's layout
# SIGNOFF_ARGS=--release applies the release bars.
SIGNOFF_ARGS ?=
signoff: layout views handoff
	signoff run signoff/$(TOP).toml -j 8 $(SIGNOFF_ARGS)
	$(MAKE) checks check-clock check-views check-floorplan check-handoff
	$(MAKE) signoff-2.1

# L2 input paths sink by sink: slack with and without the hold cells, clock arrivals and distance from the pin
L2_WINDOW_PORTS := l2_rsp_data[82],l2_rsp_data[245],l2_rsp_data[40],l2_rsp_data[213],l2_rsp_data[0]
l2-window: $(FLOW)/eco/$(TOP).def
	$(foreach corner,SS FF,$(call layout,scripts/l2_window.tcl,$(FLOW)/l2_window_$(corner).log,FLOW_BUILD=$(FLOW) FLOW_CORNER=$(corner) \
	  FLOW_PORTS='$(L2_WINDOW_PORTS)' FLOW_REPORT=$(FLOW)/eco/l2_window_$(corner).txt);)
	@cat $(FLOW)/eco/l2_window_SS.txt $(FLOW)/eco/l2_window_FF.txt

# the flow's worst endpoints beside sign-off's, on one layout: setup at SS and hold at FF
CORRELATION_SIGNOFF ?= build/signoff/slack
correlation: $(FLOW)/eco/$(TOP).def
	python3 scripts/correlation.py $(FLOW)/eco/endpoints.tsv $(CORRELATION_SIGNOFF)/timing/func 20

# A flow list with a line that is not side, endpoint and slack must stop the comparison.
correlation-catches: $(FLOW)/eco/$(TOP).def
	@mkdir -p $(FLOW)/correlation
	@{ head -3 $(FLOW)/eco/endpoints.tsv; echo "max scan_out[0]"; } > $(FLOW)/correlation/bad.tsv
	@if python3 scripts/correlation.py $(FLOW)/correlation/bad.tsv $(CORRELATION_SIGNOFF)/timing/func 20 > $(FLOW)/correlation/bad.log 2>&1; then \
	  echo "the comparison took a malformed line"; exit 1; fi
	@grep 'not a line of side, endpoint and slack' $(FLOW)/correlation/bad.log
