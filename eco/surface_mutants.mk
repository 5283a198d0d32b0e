# mutants of the operation 3 lines
# Each mutant is applied to its own copy of the release 2.1 sources and run in the one case that must catch it.
R21_MUTANT_RUNS := build/mutants-2.1
R21_MUTANTS := handshake_no_op3:forwarding handshake_low_bits:other_ops write_not_invalidate:registers \
  write_bit0:registers drop_no_op3:own_lines drop_base_only:register_numbers

.PHONY: mutants-2.1

# A mutant is caught only by a BENCH FAIL with an error line, so that a crash, a build error or a patch that does not
# apply is never taken for a catch.
mutants-2.1: $(R21_DESIGN)
	@rm -rf $(R21_MUTANT_RUNS) && mkdir -p $(R21_MUTANT_RUNS)
	@caught=0; other=0; \
	for pair in $(R21_MUTANTS); do \
	  name=$${pair%%:*}; case=$${pair#*:}; folder=$(R21_MUTANT_RUNS)/$$name; log=$$folder/$$case.log; \
	  mkdir -p $$folder && cp -r $(R21_SRC)/rtl $(R21_SRC)/model $(R21_SRC)/tb $$folder/ && : > $$log; \
	  if patch -s -p1 -d $$folder < tests/cases/mutant_surface_$$name.patch > $$folder/patch.log 2>&1; then \
	    printf '%s\n' $(patsubst rtl/%,$$folder/rtl/%,$(RTL_FILES)) $(MACRO_MODELS) \
	      $(addprefix $$folder/,$(BENCH_FILES)) > $$folder/files.f; \
	    $(call simulate,$$folder/files.f,texel_cache_tb,$$log,$(GATE_MODEL),$(R21_CASE_PLUSARGS) +case=$$case); \
	    status=$$?; \
	  else status="patch failed"; fi; \
	  first=$$(grep -m 1 '^error: ' $$log | sed 's/^error: [0-9.]* ns edge [0-9]*: //'); \
	  if [ "$$status" = 0 ] && grep -q '^BENCH FAIL' $$log && [ -n "$$first" ]; then \
	    caught=$$((caught + 1)); \
	    echo "CAUGHT $$name by $$case ($$(grep -c '^error: ' $$log) errors), first: $$first"; \
	  elif [ "$$status" = 0 ] && grep -qx 'BENCH PASS' $$log; then \
	    other=$$((other + 1)); echo "MISSED $$name: $$case passed"; \
	  else \
	    other=$$((other + 1)); echo "BROKEN $$name in $$case: $$status"; \
	    tail -n 3 $$folder/patch.log $$log 2> /dev/null; \
	  fi; \
	done; \
	echo "mutants-2.1: $$caught caught, $$other not caught"; [ $$other -eq 0 ]
