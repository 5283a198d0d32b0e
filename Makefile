TOP := texel_cache
DESIGN ?= design.json
FLOW := build/flow
THREADS := 8

RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')

include tools/tools.mk

# A stage that fails leaves no output behind for the next one to take.
.DELETE_ON_ERROR:

.PHONY: synth floorplan power place ci-flow picture equiv check-floorplan check-floorplan-catches FORCE

synth: $(FLOW)/synth/$(TOP).v
floorplan: $(FLOW)/floorplan/$(TOP).def
power: $(FLOW)/power/$(TOP).def
place: $(FLOW)/place/$(TOP).def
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
$(eval $(call content_sum,place,$(FLOW)/power/$(TOP).def flow/place.tcl $(LAYOUT_COMMON)))

$(FLOW)/synth/$(TOP).v: $(FLOW)/synth.sum
	$(call synthesize,$(RTL_FILES),constraints/func.sdc,$(FLOW)/synth)

# CELL_AREA=N sizes a trial outline for N um2 of cells in place of the netlist's.
$(FLOW)/floorplan/$(TOP).def: $(FLOW)/floorplan.sum
	$(call layout,flow/floorplan.tcl,$(FLOW)/floorplan.log,FLOW_BUILD=$(FLOW) FLOW_NETLIST=$(FLOW)/synth/$(TOP).v FLOW_CELL_AREA=$(CELL_AREA))

$(FLOW)/power/$(TOP).def: $(FLOW)/power.sum
	$(call layout,flow/power.tcl,$(FLOW)/power.log,FLOW_BUILD=$(FLOW) FLOW_DB=$(FLOW)/floorplan/$(TOP).odb)

$(FLOW)/place/$(TOP).def: $(FLOW)/place.sum
	$(call layout,flow/place.tcl,$(FLOW)/place.log,FLOW_BUILD=$(FLOW) FLOW_DB=$(FLOW)/power/$(TOP).odb)

$(FLOW)/layout.png: $(FLOW)/place/$(TOP).def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$< FLOW_IMAGE=$@ $(OPENROAD) flow/picture.tcl > $(FLOW)/picture.log 2>&1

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

FORCE:

# protocol models, outside CI
.PHONY: model bench early ci
model:
	$(MAKE) -C protocol model

# specification lock, design description, testbench and mutants
bench:
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants --out build/signoff/bench

# constraints and taps on the placed layout
early: $(FLOW)/place/$(TOP).def
	signoff run signoff/$(TOP).toml --early $< --out build/signoff/early

ci: bench ci-flow equiv early check-floorplan-catches check-floorplan
