.PHONY: cell-census

CENSUS := build/census
CENSUS_DEF ?= $(FLOW)/eco/$(TOP).def
CENSUS_CSV ?= $(CENSUS)/cell_census.csv
CENSUS_LOG = $(basename $(CENSUS_CSV)).log

# placed cells of the routed layout by unit and kind, and their area by kind
cell-census: $(CENSUS_DEF)
	@mkdir -p $(CENSUS) $(dir $(CENSUS_CSV))
	@FLOW_DEF=$< FLOW_CENSUS=$(CENSUS_CSV) $(OPENROAD_CHECKS) scripts/cell_census.tcl > $(CENSUS_LOG) 2>&1 || \
	  { grep -v '^\[INFO' $(CENSUS_LOG) | tail -25; exit 1; }
	@sed -n '/^census of /,$$p' $(CENSUS_LOG)
	@echo "written to $(CENSUS_CSV)"
