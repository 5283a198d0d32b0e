include tools/proofs.mk

# proofs that surviving mutants change no port
PROOFS := build/proofs

.PHONY: proofs proofs-catches proofs-equivalence
.PHONY: proofs-tag-stale proofs-fifo-write proofs-tag-visible proofs-fifo-visible
.PHONY: proofs-pitch-reset proofs-pitch-visible proofs-tag-stall proofs-tag-stall-visible

# $(call proof_copy,folder,patch,unit)
# A copy of the RTL with the patch applied, and the changed unit renamed so that it can stand beside the original.
define proof_copy
	@rm -rf $(PROOFS)/$(1) && mkdir -p $(PROOFS)/$(1) && cp -r rtl $(PROOFS)/$(1)/
	@patch -s -p1 -d $(PROOFS)/$(1) < $(2)
	@sed -E 's/^module $(3)( \(|$$)/module $(3)_mutant\1/' $(PROOFS)/$(1)/rtl/$(3).sv > $(PROOFS)/$(1)/$(3)_mutant.sv
	@grep -Eq '^module $(3)_mutant( \(|$$)' $(PROOFS)/$(1)/$(3)_mutant.sv || { echo "FAIL $(1): no module $(3) in the copy"; exit 1; }
endef

# $(call proof_run,folder,proof,task,expected status)
# The status file is read rather than the exit code alone, so that a time-out or an undecided proof fails.
define proof_run
	@mkdir -p $(PROOFS)/$(1)
	@$(call formal_proof,tests/proofs/$(2).sby,$(3),$(PROOFS)/$(1)/run); status=$$?; \
	  verdict=$$(awk 'NR == 1 {print $$1}' $(PROOFS)/$(1)/run/status 2> /dev/null); \
	  if [ "$$verdict" = "$(4)" ] && { [ $$status = 0 ] || [ "$(4)" = FAIL ]; }; then \
	    echo "PASS $(1): $(2) $(3) ended $$verdict as expected"; \
	  else \
	    echo "FAIL $(1): $(2) $(3) ended '$$verdict' (exit $$status), not $(4)"; \
	    grep -a -E 'failed assertion|DONE|ERROR|rror:' $(PROOFS)/$(1)/run.log | head -n 5; exit 1; \
	  fi
endef

proofs: proofs-tag-stale proofs-fifo-write proofs-tag-stall proofs-pitch-reset
	$(call proof_copy,metadata_address,tests/cases/mutant_metadata_address.patch,metadata_cache)
	$(call proof_run,metadata_address,metadata_lookup,address,PASS)
	$(call proof_copy,metadata_way,tests/cases/mutant_metadata_way.patch,metadata_cache)
	$(call proof_run,metadata_way,metadata_lookup,way,PASS)
	$(call proof_copy,descriptor_clock,tests/cases/mutant_descriptor_clock.patch,config_registers)
	$(call proof_run,descriptor_clock,descriptor_edge,clock,PASS)

# Each proof must fail on a change that the ports do show. The last run lets ring_rst_n fall after the start, and the
# descriptor change then reaches a footprint.
proofs-catches: proofs-tag-visible proofs-fifo-visible proofs-tag-stall-visible proofs-pitch-visible
	$(call proof_copy,metadata_visible,tests/cases/mutant_metadata_nibble.patch,metadata_cache)
	$(call proof_run,metadata_visible,metadata_lookup,visible,FAIL)
	$(call proof_copy,descriptor_visible,tests/cases/mutant_apply_in_traffic.patch,config_registers)
	$(call proof_run,descriptor_visible,descriptor_edge,visible,FAIL)
	$(call proof_copy,descriptor_ring_reset,tests/cases/mutant_descriptor_clock.patch,config_registers)
	$(call proof_run,descriptor_ring_reset,descriptor_edge,ring_reset,FAIL)

# The tag array taking a hit of the footprint ahead in quadrant 0 for an allocation (mutant 99 of the second draw).
# Every input of the unit is free but for a fill done, which names a present line, and every output is compared, the
# entry and miss fields with their valid bits.
proofs-tag-stale:
	$(call proof_copy,tag_stale,tests/cases/mutant_seed2_99.patch,tag_array)
	$(call proof_run,tag_stale,tag_stale,stale,PASS)

# The FIFO macro written at the falling clock edge (mutant 17 of the second draw), under the request and tag stages
# whose room count keeps the FIFO from being written while full.
proofs-fifo-write:
	$(call proof_copy,fifo_write,tests/cases/mutant_seed2_17.patch,fifo_ram)
	$(call proof_run,fifo_write,fifo_edge,write,PASS)

# The tag array's stall is low at each edge after one that sampled the core reset, which the pitch reset proof
# assumes. Every input of the unit is free, and the reset is held from power-up and for three edges at least.
proofs-tag-stall:
	$(call proof_run,tag_stall,tag_stall_reset,stall,PASS)

# The pitch multiply's valid bit without the core reset (mutant 96 of the control draw). The stage before it is
# reset, and the tag stage's stall is low from the second reset edge, as proofs-tag-stall proves, so it is flushed
# before the reset ends.
proofs-pitch-reset:
	$(call proof_copy,pitch_reset,tests/cases/mutant_product_valid_reset.patch,address_generator)
	$(call proof_run,pitch_reset,pitch_reset,reset,PASS)

# Both must fail on a change that the ports show: a stale check that ignores the way, and the falling-edge write with a
# read address bit flipped.
proofs-tag-visible:
	$(call proof_copy,tag_visible,tests/cases/mutant_stale_any_way.patch,tag_array)
	$(call proof_run,tag_visible,tag_stale,visible,FAIL)

proofs-fifo-visible:
	$(call proof_copy,fifo_visible,tests/cases/mutant_fifo_read_address.patch,fifo_ram)
	$(call proof_run,fifo_visible,fifo_edge,visible,FAIL)

# The compare stages' valid bits without the core reset: a lookup taken in at the first reset edge misses while the
# miss queue is not ready, and stalls at the next edge.
proofs-tag-stall-visible:
	$(call proof_copy,tag_stall_visible,tests/cases/mutant_tag_stall_no_reset.patch,tag_array)
	$(call proof_run,tag_stall_visible,tag_stall_reset,visible,FAIL)

# The same valid bit held through the reset, which the next advance sends on as a footprint.
proofs-pitch-visible:
	$(call proof_copy,pitch_visible,tests/cases/mutant_product_valid_held.patch,address_generator)
	$(call proof_run,pitch_visible,pitch_reset,visible,FAIL)

# The equivalence checker on each changed unit alone, which finds the differences that the proofs above show
# no port can see. Every run must end not equal.
EQUIVALENCE_UNITS := metadata_address:metadata_cache metadata_way:metadata_cache descriptor_clock:config_registers
UNIT_FILES_metadata_cache := rtl/texel_cache_pkg.sv rtl/clock_gate.sv rtl/metadata_ram.sv rtl/metadata_cache.sv
UNIT_FILES_config_registers := rtl/texel_cache_pkg.sv rtl/synchronizer.sv rtl/clock_gate.sv rtl/config_registers.sv

proofs-equivalence:
	@for pair in $(EQUIVALENCE_UNITS); do \
	  name=$${pair%%:*}; unit=$${pair##*:}; \
	  rm -rf $(PROOFS)/equivalence/$$name && mkdir -p $(PROOFS)/equivalence/$$name && cp -r rtl $(PROOFS)/equivalence/$$name/ && \
	  patch -s -p1 -d $(PROOFS)/equivalence/$$name < tests/cases/mutant_$$name.patch || exit 1; \
	  case $$unit in metadata_cache) golden="$(UNIT_FILES_metadata_cache)";; *) golden="$(UNIT_FILES_config_registers)";; esac; \
	  candidate=$$(echo $$golden | sed "s#rtl/#$(PROOFS)/equivalence/$$name/rtl/#g"); \
	  $(call unit_equivalence,$$unit,$$golden,$$candidate,$(PROOFS)/equivalence/$$name/run); status=$$?; \
	  if [ $$status = 1 ]; then echo "$$name: not equal as a unit (exit 1)"; \
	  else echo "FAIL $$name: unit equivalence exit $$status, expected 1"; exit 1; fi; \
	done
