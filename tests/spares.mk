.PHONY: check-spares check-spares-catches spare-list

SPARE_LIST := handoff/$(TOP)_spares.txt

# SPARE_RELEASE=2.1 checks a layout after the metal-only ECO, where a spare is used once an input leaves its tie
# net or its output drives a net. The used spares and those left are reported, only the free ones are held to
# their ties, and the spread over the free ones is reported without the bound. SPARE_LIST, the committed list
# unless given, must then name exactly the free spares, and an empty SPARE_LIST leaves that comparison out.
SPARE_RELEASE := 2.0

# count, kinds, ties and spread of the spare cells in the latest layout
check-spares:
	@mkdir -p $(CHECKS)
	@CHECK_DEF=$(CHECK_DEF) SPARE_RELEASE=$(SPARE_RELEASE) SPARE_LIST=$(SPARE_LIST) $(OPENROAD_CHECKS) scripts/check_spares.tcl \
	  > $(CHECKS)/spares.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|PENDING|used) |passed, .* failed$$' $(CHECKS)/spares.log || tail -5 $(CHECKS)/spares.log; exit $$status

# The check must fail on a small layout whose spares stand in one corner with no XOR2 among them. In the release
# 2.1 setting it must fail on a list that names a used spare as free and leaves out a free one, and fault nothing
# else in that layout, where the used spare's pins are on logic nets.
check-spares-catches:
	@mkdir -p $(CHECKS)
	@if CHECK_DEF=tests/cases/spares_bunched.def CHECK_ITEM=spare_case $(OPENROAD_CHECKS) scripts/check_spares.tcl > $(CHECKS)/spares_case.log 2>&1; then \
	  tail -2 $(CHECKS)/spares_case.log; echo "the spare check passed bunched spares"; exit 1; fi
	@grep '^FAIL' $(CHECKS)/spares_case.log
	@grep -q '^FAIL spare_case_kinds: no xor2' $(CHECKS)/spares_case.log || \
	  { tail -5 $(CHECKS)/spares_case.log; echo "the spare check missed the XOR2"; exit 1; }
	@grep -q '^FAIL spare_case_spread_inv: ' $(CHECKS)/spares_case.log || \
	  { tail -5 $(CHECKS)/spares_case.log; echo "the spare check missed the spread"; exit 1; }
	@if CHECK_DEF=tests/cases/spares_used.def CHECK_ITEM=spare_used_case SPARE_RELEASE=2.1 SPARE_LIST=tests/cases/spares_used.txt \
	  $(OPENROAD_CHECKS) scripts/check_spares.tcl > $(CHECKS)/spares_used_case.log 2>&1; then \
	  tail -2 $(CHECKS)/spares_used_case.log; echo "the spare check passed a used spare listed as free"; exit 1; fi
	@grep '^used \|^FAIL' $(CHECKS)/spares_used_case.log
	@grep -q '^FAIL spare_used_case_list: spare_0_nand2_0 is listed as free but is used' $(CHECKS)/spares_used_case.log || \
	  { tail -5 $(CHECKS)/spares_used_case.log; echo "the spare check missed the used spare in the list"; exit 1; }
	@grep -q '^FAIL spare_used_case_list: .*free spare_0_xor2_0 is not listed' $(CHECKS)/spares_used_case.log || \
	  { tail -5 $(CHECKS)/spares_used_case.log; echo "the spare check missed the free spare left out"; exit 1; }
	@[ "$$(grep -c '^FAIL' $(CHECKS)/spares_used_case.log)" -eq 1 ] || \
	  { grep '^FAIL' $(CHECKS)/spares_used_case.log; echo "the spare check faulted more than the list"; exit 1; }

# free spare cells of the latest layout, by name, master and lower left corner in um
spare-list:
	@[ -f "$(CHECK_DEF)" ] || { echo "no layout in any of the stages $(CHECK_STAGES)"; exit 1; }
	@mkdir -p $(dir $(SPARE_LIST)) $(CHECKS)
	@CHECK_DEF=$(CHECK_DEF) SPARE_LIST=$(SPARE_LIST).new $(OPENROAD_CHECKS) scripts/spare_list.tcl > $(CHECKS)/spare_list.log 2>&1 || \
	  { tail -5 $(CHECKS)/spare_list.log; rm -f $(SPARE_LIST).new; exit 1; }
	@mv $(SPARE_LIST).new $(SPARE_LIST)
	@echo "$$(grep -vc '^#' $(SPARE_LIST)) free spares listed in $(SPARE_LIST)"
