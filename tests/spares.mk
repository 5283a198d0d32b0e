.PHONY: check-spares check-spares-catches spare-list

SPARE_LIST := handoff/$(TOP)_spares.txt

# count, kinds, ties and spread of the spare cells in the latest layout
check-spares:
	@mkdir -p $(CHECKS)
	@CHECK_DEF=$(CHECK_DEF) $(OPENROAD_CHECKS) scripts/check_spares.tcl > $(CHECKS)/spares.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|PENDING) |passed, .* failed$$' $(CHECKS)/spares.log || tail -5 $(CHECKS)/spares.log; exit $$status

# The check must fail on a small layout whose spares stand in one corner with no XOR2 among them.
check-spares-catches:
	@mkdir -p $(CHECKS)
	@if CHECK_DEF=tests/cases/spares_bunched.def CHECK_ITEM=spare_case $(OPENROAD_CHECKS) scripts/check_spares.tcl > $(CHECKS)/spares_case.log 2>&1; then \
	  tail -2 $(CHECKS)/spares_case.log; echo "the spare check passed bunched spares"; exit 1; fi
	@grep '^FAIL' $(CHECKS)/spares_case.log
	@grep -q '^FAIL spare_case_kinds: no xor2' $(CHECKS)/spares_case.log || \
	  { tail -5 $(CHECKS)/spares_case.log; echo "the spare check missed the XOR2"; exit 1; }
	@grep -q '^FAIL spare_case_spread_inv: ' $(CHECKS)/spares_case.log || \
	  { tail -5 $(CHECKS)/spares_case.log; echo "the spare check missed the spread"; exit 1; }

# spare cells of the latest layout, by name, master and lower left corner in um
spare-list:
	@[ -f "$(CHECK_DEF)" ] || { echo "no layout in any of the stages $(CHECK_STAGES)"; exit 1; }
	@mkdir -p $(dir $(SPARE_LIST))
	@{ echo "# written by make spare-list from the $(notdir $(patsubst %/,%,$(dir $(CHECK_DEF)))) stage, $(CHECK_DEF)"; \
	  echo "# name, master, lower left x and y in um"; \
	  awk '/^UNITS DISTANCE MICRONS/ { unit = $$4 } \
	    /^COMPONENTS/ { inside = 1; next } /^END COMPONENTS/ { inside = 0 } \
	    inside && $$1 == "-" && $$2 ~ /^spare_/ { \
	      for (field = 3; field <= NF; field++) if ($$field == "(") break; \
	      printf "%s %s %.3f %.3f\n", $$2, $$3, $$(field + 1) / unit, $$(field + 2) / unit }' $(CHECK_DEF); } > $(SPARE_LIST)
	@echo "$$(grep -vc '^#' $(SPARE_LIST)) spares listed in $(SPARE_LIST)"
