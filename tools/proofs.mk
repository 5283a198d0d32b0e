# formal proof: $(call formal_proof,sby file,task,folder)
# Each proof runs its base case and its induction side by side, two threads.
formal_proof = sby -f -d $(3) $(1) $(2) > $(3).log 2>&1

# one unit against a changed copy: $(call unit_equivalence,top,golden files,candidate files,folder)
unit_equivalence = python3 tools/unit_equiv.py $(1) "$(2)" "$(3)" $(4) > $(4).log 2>&1
