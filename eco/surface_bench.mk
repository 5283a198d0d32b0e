# Release 2.1's operation 3 cases, each run alone on two copies: release 2.0's sources with the bench patch alone, and
# the release 2.1 copy. A case that tells operation 3 apart must fail on release 2.0 with a check of the bench, and
# every case must pass on release 2.1. The other operations are unchanged, so their case passes on both.
R21_CASES := build/bench-2.1-cases
R21_ON_20 := $(R21_CASES)/release-2.0
R21_APART := own_lines other_lines registers forwarding traffic no_lines register_numbers ring_reset core_reset
R21_UNCHANGED := other_ops
R21_CASE_PLUSARGS := +test=invalidate_surface +added_stages=2 $(BENCH_PERIOD)

.PHONY: bench-2.1-on-2.0

# $(call r21_case_runs,sources,folder)
define r21_case_runs
	@rm -rf $(2) && mkdir -p $(2)
	@printf '%s\n' $(patsubst rtl/%,$(1)/rtl/%,$(RTL_FILES)) $(MACRO_MODELS) $(addprefix $(1)/,$(BENCH_FILES)) > $(2)/files.f
	@for name in $(R21_APART) $(R21_UNCHANGED); do \
	  $(call simulate,$(2)/files.f,texel_cache_tb,$(2)/$$name.log,$(GATE_MODEL),$(R21_CASE_PLUSARGS) +case=$$name); \
	  echo $$? > $(2)/$$name.log.status; \
	done
endef

# A case has failed only on a BENCH FAIL with an error line, so that a crash or a build error is never taken for one.
bench-2.1-on-2.0: $(R21_DESIGN)
	@rm -rf $(R21_ON_20) && mkdir -p $(R21_ON_20) && cp -r rtl model tb design.json $(R21_ON_20)/
	@patch -s -p1 -d $(R21_ON_20) < eco/surface_bench.patch
	$(call r21_case_runs,$(R21_ON_20),$(R21_CASES)/on-2.0)
	$(call r21_case_runs,$(R21_SRC),$(R21_CASES)/on-2.1)
	@good=0; bad=0; \
	for name in $(R21_APART) $(R21_UNCHANGED); do \
	  for release in 2.0 2.1; do \
	    log=$(R21_CASES)/on-$$release/$$name.log; status=$$(cat $$log.status); \
	    if [ "$$status" = 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then outcome=pass; \
	    elif [ "$$status" = 0 ] && grep -q '^BENCH FAIL' $$log && grep -q '^error: ' $$log; then outcome=fail; \
	    else outcome="broken (exit $$status)"; fi; \
	    wanted=fail; [ $$release = 2.1 ] && wanted=pass; \
	    case " $(R21_UNCHANGED) " in *" $$name "*) wanted=pass;; esac; \
	    first=$$(grep -m 1 '^error: ' $$log | sed 's/^error: [0-9.]* ns edge [0-9]*: //'); \
	    if [ "$$outcome" = "$$wanted" ]; then good=$$((good + 1)); echo "PASS $$name on $$release: $$outcome$${first:+, first error: $$first}"; \
	    else bad=$$((bad + 1)); echo "FAIL $$name on $$release: $$outcome, expected $$wanted$${first:+, first error: $$first}"; fi; \
	  done; \
	done; \
	echo "bench-2.1-on-2.0: $$good passed, $$bad failed"; [ $$bad -eq 0 ]

# Proofs of the surviving mutants on the release 2.1 copy: its config_registers and ring_node are inside the proofs of
# mutants 9 and 109, and mutant 96 is proved with its assumption as on release 2.0. Each proof reads the committed
# harness with the copy's RTL in place of rtl/, and two changes that the ports do show must fail.
R21_PROOFS := build/proofs-2.1

.PHONY: proofs-2.1

# $(call r21_proof,folder,mutant patch or nothing,unit,proof,task,expected status)
define r21_proof
	@rm -rf $(R21_PROOFS)/$(1) && mkdir -p $(R21_PROOFS)/$(1) && cp -r $(R21_SRC)/rtl $(R21_PROOFS)/$(1)/
	@$(if $(2),patch -s -p1 -d $(R21_PROOFS)/$(1) < tests/cases/$(2).patch,true)
	@sed -E 's/^module $(3)( \(|$$)/module $(3)_mutant\1/' $(R21_PROOFS)/$(1)/rtl/$(3).sv > $(R21_PROOFS)/$(1)/$(3)_mutant.sv
	@sed -E -e 's#(^|: )rtl/#\1$(R21_SRC)/rtl/#' -e 's#build/proofs/[a-z_]+/#$(R21_PROOFS)/$(1)/#' tests/proofs/$(4).sby \
	  > $(R21_PROOFS)/$(1)/$(4).sby
	@$(call formal_proof,$(R21_PROOFS)/$(1)/$(4).sby,$(5),$(R21_PROOFS)/$(1)/run); status=$$?; \
	  verdict=$$(awk 'NR == 1 {print $$1}' $(R21_PROOFS)/$(1)/run/status 2> /dev/null); \
	  if [ "$$verdict" = "$(6)" ] && { [ $$status = 0 ] || [ "$(6)" = FAIL ]; }; then \
	    echo "PASS $(1): $(4) $(5) on release 2.1 ended $$verdict as expected"; \
	  else \
	    echo "FAIL $(1): $(4) $(5) on release 2.1 ended '$$verdict' (exit $$status), not $(6)"; \
	    grep -a -E 'failed assertion|DONE|ERROR|rror:' $(R21_PROOFS)/$(1)/run.log | head -n 5; exit 1; \
	  fi
endef

proofs-2.1: $(R21_DESIGN)
	$(call r21_proof,descriptor_clock,mutant_descriptor_clock,config_registers,descriptor_edge,clock,PASS)
	$(call r21_proof,metadata_address,mutant_metadata_address,metadata_cache,metadata_lookup,address,PASS)
	$(call r21_proof,tag_stall,,tag_array,tag_stall_reset,stall,PASS)
	$(call r21_proof,pitch_reset,mutant_product_valid_reset,address_generator,pitch_reset,reset,PASS)
	$(call r21_proof,descriptor_visible,mutant_apply_in_traffic,config_registers,descriptor_edge,visible,FAIL)
	$(call r21_proof,metadata_visible,mutant_metadata_nibble,metadata_cache,metadata_lookup,visible,FAIL)
