# core reset interlock at the request port, with each first stage of the two reset synchronizers in turn one edge late
RESET_INTERLOCK := build/reset_interlock
RESET_INTERLOCK_BENCH := tests/reset_interlock_tb.sv

.PHONY: reset-interlock reset-interlock-catches

# A run passes on exit 0 with the final PASS line and no FAIL line.
reset-interlock:
	$(call rtl_run,$(RESET_INTERLOCK)/rtl,$(RTL_FILES),$(RESET_INTERLOCK_BENCH))
	@grep -E '^(PASS|FAIL) ' $(RESET_INTERLOCK)/rtl/sim.log || tail -n 5 $(RESET_INTERLOCK)/rtl/sim.log
	@[ "$$(cat $(RESET_INTERLOCK)/rtl/status)" = 0 ] && grep -qx 'PASS reset_interlock_tb' $(RESET_INTERLOCK)/rtl/sim.log && \
	  ! grep -q '^FAIL' $(RESET_INTERLOCK)/rtl/sim.log || { echo "FAIL reset-interlock, see $(RESET_INTERLOCK)/rtl/sim.log"; exit 1; }

# A core reset without the interlock must fail the case whose request stage is late, at its third reset edge.
RESET_INTERLOCK_BAD := $(RESET_INTERLOCK)/no_interlock
reset-interlock-catches:
	@rm -rf $(RESET_INTERLOCK_BAD) && mkdir -p $(RESET_INTERLOCK_BAD) && cp -r rtl $(RESET_INTERLOCK_BAD)/
	@patch -s -p1 -d $(RESET_INTERLOCK_BAD) < tests/cases/mutant_reset_no_interlock.patch
	$(call rtl_run,$(RESET_INTERLOCK_BAD)/run,$(patsubst rtl/%,$(RESET_INTERLOCK_BAD)/rtl/%,$(RTL_FILES)),$(RESET_INTERLOCK_BENCH))
	@if [ "$$(cat $(RESET_INTERLOCK_BAD)/run/status)" = 0 ] || grep -qx 'PASS reset_interlock_tb' $(RESET_INTERLOCK_BAD)/run/sim.log; then \
	  echo "FAIL the testbench passed a core reset without the interlock"; exit 1; fi
	@grep -E '^FAIL case request-late/[0-9]+, reset edge 3: core reset asserted while req_ready is 1' $(RESET_INTERLOCK_BAD)/run/sim.log || \
	  { tail -n 5 $(RESET_INTERLOCK_BAD)/run/sim.log; echo "FAIL mutant_reset_no_interlock did not fail the expected case"; exit 1; }
