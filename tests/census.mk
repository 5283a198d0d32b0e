.PHONY: cell-census cell-census-catches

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

# The census must count a small layout exactly, and stop on a copy with a cell of an unknown name, on one with
# an unknown master and on a missing layout.
CENSUS_CASE := tests/cases/census_small.def
census_run = FLOW_DEF=$(1) FLOW_CENSUS=$(CENSUS)/case.csv $(OPENROAD_CHECKS) scripts/cell_census.tcl > $(2) 2>&1

cell-census-catches:
	@mkdir -p $(CENSUS)
	@$(call census_run,$(CENSUS_CASE),$(CENSUS)/case.log) || { tail -5 $(CENSUS)/case.log; echo "the census failed on $(CENSUS_CASE)"; exit 1; }
	@grep -qx 'total,2,1,1,1,1,2,2,2,12' $(CENSUS)/case.csv || \
	  { cat $(CENSUS)/case.csv; echo "the census miscounted $(CENSUS_CASE)"; exit 1; }
	@sed 's/rebuffer6/clone6/' $(CENSUS_CASE) > $(CENSUS)/unknown_name.def
	@sed 's/NAND2x1_ASAP7_75t_R/NAND2x9_ASAP7_75t_R/' $(CENSUS_CASE) > $(CENSUS)/unknown_master.def
	@for case in unknown_name:'clone6 (BUFx2_ASAP7_75t_R, no known name)' unknown_master:'unknown library cell.*NAND2x9' \
	  missing:'no layout at'; do \
	  name=$${case%%:*}; message=$${case#*:}; log=$(CENSUS)/$$name.log; rm -f $(CENSUS)/case.csv; \
	  if $(call census_run,$(CENSUS)/$$name.def,$$log); then echo "the census passed $(CENSUS)/$$name.def"; exit 1; fi; \
	  grep -q "$$message" $$log || { tail -5 $$log; echo "the census missed $$name"; exit 1; }; \
	  [ ! -f $(CENSUS)/case.csv ] || { echo "the census wrote a table for $$name"; exit 1; }; \
	  grep -m 1 "$$message" $$log; done
