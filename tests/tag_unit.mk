# unit testbench of the tag array, at one and at two compare stages in one run
TAG_UNIT := build/tag_unit
TAG_UNIT_RTL ?= rtl

.PHONY: tag-unit tag-unit-catches

# $(call tag_unit_run,folder,rtl folder)
define tag_unit_run
	@rm -rf $(1) && mkdir -p $(1)
	@printf '%s\n' $(2)/texel_cache_pkg.sv $(2)/tag_array.sv tests/tag_array_tb.sv > $(1)/files.f
	@$(call simulate,$(1)/files.f,tag_array_tb,$(1)/sim.log); echo $$? > $(1)/status
endef

# A run passes on exit 0 with the final PASS line and no FAIL line.
tag-unit:
	$(call tag_unit_run,$(TAG_UNIT)/rtl,$(TAG_UNIT_RTL))
	@grep -E '^(PASS|FAIL) ' $(TAG_UNIT)/rtl/sim.log || tail -n 5 $(TAG_UNIT)/rtl/sim.log
	@[ "$$(cat $(TAG_UNIT)/rtl/status)" = 0 ] && grep -qx 'PASS tag_array_tb' $(TAG_UNIT)/rtl/sim.log && \
	  ! grep -q '^FAIL' $(TAG_UNIT)/rtl/sim.log || { echo "FAIL tag-unit, see $(TAG_UNIT)/rtl/sim.log"; exit 1; }

# $(call tag_unit_catch,patch,failure line pattern)
define tag_unit_catch
	@rm -rf $(TAG_UNIT)/$(1) && mkdir -p $(TAG_UNIT)/$(1) && cp -r rtl $(TAG_UNIT)/$(1)/
	@patch -s -p1 -d $(TAG_UNIT)/$(1) < tests/cases/$(1).patch
	$(call tag_unit_run,$(TAG_UNIT)/$(1)/run,$(TAG_UNIT)/$(1)/rtl)
	@if grep -qx 'PASS tag_array_tb' $(TAG_UNIT)/$(1)/run/sim.log; then echo "FAIL the testbench passed $(1)"; exit 1; fi
	@grep -E '$(2)' $(TAG_UNIT)/$(1)/run/sim.log || \
	  { tail -n 5 $(TAG_UNIT)/$(1)/run/sim.log; echo "FAIL $(1) did not fail the expected case"; exit 1; }
	@grep -m 1 '^error: ' $(TAG_UNIT)/$(1)/run/sim.log
endef

# Cut forwarding must fail case A at two compare stages, and late hit references case B. The replacement trees
# reset to all ones (a survivor of sign-off's mutant draw, which the system testbench can't tell apart) must fail
# case B, whose cold allocations take ways 3, 1, 2, 0.
tag-unit-catches:
	$(call tag_unit_catch,tag_forward_cut,^FAIL COMPARE_STAGES=2 case A )
	$(call tag_unit_catch,tag_late_hit_reference,^FAIL COMPARE_STAGES=[12] case B )
	$(call tag_unit_catch,mutant_lru_reset,^FAIL COMPARE_STAGES=[12] case B )
