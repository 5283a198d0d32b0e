# core reset interlock at the request port, with each first stage of the two reset synchronizers in turn one edge late
RESET_INTERLOCK := build/reset_interlock
RESET_INTERLOCK_BENCH := tests/reset_interlock_tb.sv

.PHONY: reset-interlock

# A run passes on exit 0 with the final PASS line and no FAIL line.
reset-interlock:
	$(call rtl_run,$(RESET_INTERLOCK)/rtl,$(RTL_FILES),$(RESET_INTERLOCK_BENCH))
	@grep -E '^(PASS|FAIL) ' $(RESET_INTERLOCK)/rtl/sim.log || tail -n 5 $(RESET_INTERLOCK)/rtl/sim.log
	@[ "$$(cat $(RESET_INTERLOCK)/rtl/status)" = 0 ] && grep -qx 'PASS reset_interlock_tb' $(RESET_INTERLOCK)/rtl/sim.log && \
	  ! grep -q '^FAIL' $(RESET_INTERLOCK)/rtl/sim.log || { echo "FAIL reset-interlock, see $(RESET_INTERLOCK)/rtl/sim.log"; exit 1; }
