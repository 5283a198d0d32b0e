# synthesis: $(call synthesize,rtl files,sdc,output folder)
synthesize = SYNTH_FILES="$(1)" SYNTH_SDC=$(2) SYNTH_OUTPUT=$(3) \
  gatesyn tools/synth.tcl > $(3).log 2>&1 || { tail -30 $(3).log; exit 1; }

# layout: $(call layout,stage script,log,environment)
layout = $(3) FLOW_LAYOUT_HOOK=$(LAYOUT_HOOK) laypnr -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }

# settings that the router's own timer needs for the hand-off views
VIEW_HOOK = tools/views_hook.tcl

# settings that the router takes in every layout stage
LAYOUT_HOOK = tools/layout_hook.tcl

# equivalence: $(call equivalence,rtl files,netlist,synthesis stages,folder)
equivalence = python3 tools/equiv.py "$(1)" $(2) $(3) $(4)

# open tools for views and pictures
OPENROAD = openroad -threads $(THREADS) -no_splash -exit

# layout stream: $(call stream,script,def,gds,log)
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
stream = $(KLAYOUT_PYTHON) $(1) $(2) $(3) > $(4) 2>&1 || { tail -30 $(4); exit 1; }

# project scripts that start timing sessions of their own: $(call tcl_script,script,arguments)
STA = sta -threads $(THREADS) -no_splash -exit
tcl_script = TIMER="$(STA)" tclsh $(1) $(2)
