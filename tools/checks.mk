# simulator of the own checks: $(call simulate,file list,top,log,library files,options)
# The seed and the thread count are fixed so that a run repeats exactly.
simulate = timeout $(CHECK_SECONDS) poppy sim -f $(1) $(foreach library,$(4),-v $(library)) $(5) --top $(2) \
  --seed 1 --threads 1 --build-threads 2 > $(3) 2>&1

# netlists run on the cells' functions alone
NETLIST_SIMULATION := -nospecify

# open tools, two threads
OPENROAD_CHECKS = openroad -threads 2 -no_splash -exit
