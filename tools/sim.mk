# Simulation with poppy

POPPY ?= poppy

# The kit's cell models run without their specify blocks, and every register
# and SRAM word starts unknown
SIM_OPTIONS = -DFUNCTIONAL -nospecify --timescale 1ns/1ps --threads $(THREADS) --seed $(SIM_SEED)

# sim_run: title, work folder (sources.f inside, report beside it), top module,
# pass line, plusargs, options of tools/sim_run.py, include folders
sim_run = $(PYTHON) tools/sim_run.py --title "$(strip $(1))" --log $(strip $(2))/sim.log --report $(strip $(2)).txt \
	--pass-line "$(strip $(4))" $(6) -- $(POPPY) sim $(SIM_OPTIONS) $(foreach model,$(CELL_MODELS),-v $(model)) \
	$(foreach folder,$(7),+incdir+$(folder)) -f $(strip $(2))/sources.f --top $(strip $(3)) $(5)

# sim_command: work folder (sources.f inside), top module, plusargs. The
# caller runs and judges it.
sim_command = $(POPPY) sim $(SIM_OPTIONS) $(foreach model,$(CELL_MODELS),-v $(model)) \
	-f $(strip $(1))/sources.f --top $(strip $(2)) $(3)

# sim_activity: work folder (sources.f inside), top module, plusargs, SAIF
# file, scope, start of the window in ps. The window runs to the end of the
# run. The caller runs and judges it.
sim_activity = $(call sim_command,$(1),$(2),$(3)) --activity $(strip $(4)) --activity-scope $(strip $(5)) \
	--activity-from $(strip $(6))
