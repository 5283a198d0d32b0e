# synthesis: $(call synthesize,rtl files,sdc,output folder)
synthesize = SYNTH_FILES="$(1)" SYNTH_SDC=$(2) SYNTH_OUTPUT=$(3) \
  gatesyn tools/synth.tcl > $(3).log 2>&1 || { tail -30 $(3).log; exit 1; }

# layout: $(call layout,stage script,log,environment)
layout = $(3) laypnr -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }

# equivalence: $(call equivalence,rtl files,netlist,synthesis stages,folder)
equivalence = python3 tools/equiv.py "$(1)" $(2) $(3) $(4)

# open tools for views and pictures
OPENROAD = openroad -threads $(THREADS) -no_splash -exit
