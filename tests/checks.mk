include tools/checks.mk

CHECKS := build/checks
CHECK_SECONDS := 120

# the latest layout, unless given
CHECK_STAGES := place cts route eco
CHECK_NETLIST ?= $(lastword $(wildcard $(foreach stage,$(CHECK_STAGES),$(FLOW)/$(stage)/$(TOP).v)))
CHECK_DEF ?= $(lastword $(wildcard $(foreach stage,$(CHECK_STAGES),$(FLOW)/$(stage)/$(TOP).def)))
# Chains are stitched after placement and put in order along the clock tree after it is built.
SCAN_CHAINS ?= $(lastword $(wildcard $(FLOW)/scan/chains.txt $(FLOW)/cts/chains.txt))

# cell and macro models
# dff.v repeats three flops of the sequential cell file, so it stays out.
CELL_MODELS = $(filter-out %/dff.v,$(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/*.v))
GATE_MODEL = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
MACRO_MODELS = $(wildcard sim/macros/*.v)

.PHONY: checks checks-catches xcheck xcheck-catches scan-shift scan-shift-catches check-slvt check-slvt-catches monitor monitor-catches

checks: xcheck scan-shift check-slvt monitor bench-depth
checks-catches: xcheck-catches scan-shift-catches check-slvt-catches monitor-catches

# $(call rtl_run,folder,rtl files,bench)
define rtl_run
	@rm -rf $(1) && mkdir -p $(1)
	@printf '%s\n' $(2) $(MACRO_MODELS) $(3) > $(1)/files.f
	@$(call simulate,$(1)/files.f,$(basename $(notdir $(3))),$(1)/sim.log,$(GATE_MODEL)); echo $$? > $(1)/status
endef

# $(call netlist_run,folder,netlist,bench,plusargs file)
# The kit models RVT cells only, so the other thresholds get shells around them first.
define netlist_run
	@if [ -f "$(2)" ]; then \
	  tclsh scripts/flavor_models.tcl $(2) $(1)/flavors.v $(CELL_MODELS) > $(1)/sim.log 2>&1 && \
	  { printf '%s\n' $(2) $(MACRO_MODELS) $(3); cat $(4) /dev/null 2> /dev/null; } > $(1)/files.f && \
	  $(call simulate,$(1)/files.f,$(basename $(notdir $(3))),$(1)/sim.log,$(CELL_MODELS) $(1)/flavors.v,$(NETLIST_SIMULATION)); \
	  echo $$? > $(1)/status; \
	else \
	  echo "error: no netlist$(if $(2), '$(2)', in any of the stages $(CHECK_STAGES))" > $(1)/sim.log; echo 2 > $(1)/status; \
	fi
endef

# no unknown control output after reset, on the RTL and the latest netlist
xcheck:
	$(call rtl_run,$(CHECKS)/xcheck_rtl,$(RTL_FILES),tests/xcheck_tb.sv)
	@rm -rf $(CHECKS)/xcheck_netlist && mkdir -p $(CHECKS)/xcheck_netlist
	$(call netlist_run,$(CHECKS)/xcheck_netlist,$(CHECK_NETLIST),tests/xcheck_tb.sv)
	@tclsh scripts/check_unknowns.tcl xcheck_rtl=$(CHECKS)/xcheck_rtl xcheck_netlist=$(CHECKS)/xcheck_netlist

# The check must fail on RTL whose response skid count has no reset, and name rsp_valid.
XCHECK_BAD := $(CHECKS)/xcheck_bad
xcheck-catches:
	@rm -rf $(XCHECK_BAD)/rtl && mkdir -p $(XCHECK_BAD) && cp -r rtl $(XCHECK_BAD)/
	@patch -s -p1 -d $(XCHECK_BAD) < tests/cases/xcheck_no_reset.patch
	$(call rtl_run,$(XCHECK_BAD)/run,$(patsubst rtl/%,$(XCHECK_BAD)/rtl/%,$(RTL_FILES)),tests/xcheck_tb.sv)
	@if tclsh scripts/check_unknowns.tcl xcheck_bad=$(XCHECK_BAD)/run > $(XCHECK_BAD)/check.log 2>&1; then \
	  cat $(XCHECK_BAD)/check.log; echo "the unknown-output check passed RTL with a reset removed"; exit 1; fi
	@grep '^FAIL' $(XCHECK_BAD)/check.log
	@grep -q '^FAIL xcheck_bad: unknown after reset: .*rsp_valid' $(XCHECK_BAD)/check.log || \
	  { echo "the unknown-output check missed rsp_valid"; exit 1; }

# $(call scan_run,folder,netlist,chain list)
define scan_run
	@rm -rf $(1) && mkdir -p $(1)
	@tclsh scripts/scan_lengths.tcl $(3) $(1)/lengths.f 2> $(1)/lengths.log; echo $$? > $(1)/lengths.status
	$(call netlist_run,$(1),$(2),tests/scan_shift_tb.sv,$(1)/lengths.f)
endef

# every chain of the stitched netlist shifts, with the length that stitching listed
scan-shift:
	$(call scan_run,$(CHECKS)/scan,$(CHECK_NETLIST),$(SCAN_CHAINS))
	@tclsh scripts/check_scan.tcl scan_chain_ $(CHECKS)/scan

# The check must fail on a small netlist whose chain 9 is cut, and on that chain alone.
scan-shift-catches:
	$(call scan_run,$(CHECKS)/scan_case,tests/cases/scan_break.v,tests/cases/scan_break_chains.txt)
	@if tclsh scripts/check_scan.tcl scan_case_ $(CHECKS)/scan_case > $(CHECKS)/scan_case/check.log 2>&1; then \
	  cat $(CHECKS)/scan_case/check.log; echo "the scan check passed a broken chain"; exit 1; fi
	@grep '^FAIL' $(CHECKS)/scan_case/check.log
	@[ "$$(grep -c '^FAIL' $(CHECKS)/scan_case/check.log)" = 1 ] && grep -q '^FAIL scan_case_9:' $(CHECKS)/scan_case/check.log || \
	  { echo "the scan check did not fail chain 9 alone"; exit 1; }

# share of SLVT cells in the latest layout
check-slvt:
	@mkdir -p $(CHECKS)
	@CHECK_DEF=$(CHECK_DEF) $(OPENROAD_CHECKS) scripts/check_slvt.tcl > $(CHECKS)/slvt.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|PENDING) |passed, .* failed$$' $(CHECKS)/slvt.log || tail -5 $(CHECKS)/slvt.log; exit $$status

# The check must fail on a small layout with four SLVT cells in ten.
check-slvt-catches:
	@mkdir -p $(CHECKS)
	@if CHECK_DEF=tests/cases/slvt_heavy.def CHECK_ITEM=slvt_case $(OPENROAD_CHECKS) scripts/check_slvt.tcl > $(CHECKS)/slvt_case.log 2>&1; then \
	  tail -2 $(CHECKS)/slvt_case.log; echo "the SLVT check passed a layout over the limit"; exit 1; fi
	@grep '^FAIL slvt_case: 4 of 10 cells are SLVT' $(CHECKS)/slvt_case.log || \
	  { tail -5 $(CHECKS)/slvt_case.log; echo "the SLVT check missed the share"; exit 1; }

# repair-stage rules, watched inside the design through every bench run
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(run.replace(" ", ",") for run in json.load(open("design.json"))["bench"]["plusargs"]))')
BENCH_PERIOD := +period_ns=0.8

# $(call monitor_run,folder,rtl files,runs,extra plusargs)
define monitor_run
	@rm -rf $(1) && mkdir -p $(1)
	@printf '%s\n' $(2) $(MACRO_MODELS) $(BENCH_FILES) tests/review_monitor.sv > $(1)/files.f
	@for run in $(3); do \
	  log=$(1)/$$(echo $$run | tr -d + | tr -c 'a-z0-9=,\n' _).log; \
	  $(call simulate,$(1)/files.f,texel_cache_tb,$$log,$(GATE_MODEL),$$(echo $$run | tr , ' ') $(BENCH_PERIOD) $(4)); \
	  echo $$? > $$log.status; \
	done
endef

monitor:
	$(call monitor_run,$(CHECKS)/monitor,$(RTL_FILES),$(BENCH_RUNS))
	@failed=0; for status in $(CHECKS)/monitor/*.status; do log=$${status%.status}; \
	  if [ "$$(cat $$status)" = 0 ] && grep -q '^BENCH PASS' $$log && grep -q '^monitor: .*, 0 failures$$' $$log; then \
	    echo "PASS monitor $$(basename $$log .log): $$(grep '^monitor: ' $$log)"; \
	  else echo "FAIL monitor $$(basename $$log .log): $$(grep -m 3 'monitor: \|BENCH\|rror' $$log | tr '\n' ' ')"; failed=1; fi; done; \
	  [ "$$(ls $(CHECKS)/monitor/*.status | wc -l)" = "$(words $(BENCH_RUNS))" ] || { echo "FAIL monitor: runs missing"; failed=1; }; \
	  exit $$failed

# The monitor must fail when the fill rule asks for one edge more than the design gives, and on a tag array whose
# victim choice ignores the reference counts.
MONITOR_BAD := $(CHECKS)/monitor_bad
monitor-catches:
	$(call monitor_run,$(MONITOR_BAD)/gap,$(RTL_FILES),+test=fills,+fill_gap=15)
	@grep -q 'monitor: line .* first written 14 edges after its allocation, under 15' $(MONITOR_BAD)/gap/*.log || \
	  { echo "the monitor missed a fill under its gap"; exit 1; }
	@rm -rf $(MONITOR_BAD)/rtl && mkdir -p $(MONITOR_BAD) && cp -r rtl $(MONITOR_BAD)/
	@patch -s -p1 -d $(MONITOR_BAD) < tests/cases/victim_ignores_count.patch
	$(call monitor_run,$(MONITOR_BAD)/victim,$(patsubst rtl/%,$(MONITOR_BAD)/rtl/%,$(RTL_FILES)),+test=backpressure)
	@grep -q 'monitor: line .* allocated with [1-9][0-9]* references' $(MONITOR_BAD)/victim/*.log || \
	  { echo "the monitor missed a victim with references"; exit 1; }
	@grep -h -m 1 'monitor: line' $(MONITOR_BAD)/gap/*.log $(MONITOR_BAD)/victim/*.log
