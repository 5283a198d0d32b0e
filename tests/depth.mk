# testbench runs on the tag array with one repair stage between tag compare and resolve
# Each run's hit latency is the design's added stages and this one more.
# BENCH_RUNS, BENCH_FILES and BENCH_PERIOD are shared with the monitor runs of the own checks.
DEPTH := build/depth
DEPTH_STAGES := 1

.PHONY: bench-depth

# Every run goes on after a failure, so that the summary lists them all. A run passes on exit 0 with a
# BENCH PASS line, no BENCH FAIL and no failure of the monitor.
bench-depth:
	@rm -rf $(DEPTH) && mkdir -p $(DEPTH)/runs && cp -r rtl $(DEPTH)/
	@patch -s -p1 -d $(DEPTH) < tests/cases/two_compare_stages.patch
	@grep -q 'COMPARE_STAGES = 2$$' $(DEPTH)/rtl/tag_array.sv || { echo "FAIL the patch left COMPARE_STAGES unchanged"; exit 1; }
	@printf '%s\n' $(patsubst rtl/%,$(DEPTH)/rtl/%,$(RTL_FILES)) $(MACRO_MODELS) $(BENCH_FILES) tests/review_monitor.sv > $(DEPTH)/files.f
	@[ -n "$(strip $(BENCH_RUNS))" ] || { echo "FAIL no bench runs in $(DESIGN)"; exit 1; }
	@for run in $(BENCH_RUNS); do \
	  log=$(DEPTH)/runs/$$(echo $$run | tr -d +).log; \
	  stages=$$(echo $$run | sed -n 's/.*+added_stages=\([0-9]*\).*/\1/p'); \
	  plusargs=$$(echo $$run | tr , '\n' | grep -v '^+added_stages=' | tr '\n' ' '); \
	  $(call simulate,$(DEPTH)/files.f,texel_cache_tb,$$log,$(GATE_MODEL),$$plusargs +added_stages=$$(($${stages:-0} + $(DEPTH_STAGES))) $(BENCH_PERIOD)); \
	  echo $$? > $$log.status; \
	done
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(DEPTH)/runs/$$(echo $$run | tr -d +).log; \
	  if [ "$$(cat $$log.status)" = 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log && \
	     grep -q '^monitor: .*, 0 failures$$' $$log; then \
	    echo "PASS $$(basename $$log .log)"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL $$(basename $$log .log) (exit $$(cat $$log.status)): $$(grep -m 1 -E '^error|BENCH FAIL|watchdog' $$log || tail -n 1 $$log)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	grep -h '^note: finding R1[4-8]' $(DEPTH)/runs/*.log; \
	echo "bench-depth: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
