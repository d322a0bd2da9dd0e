# Power by group, unit and clock gate from each sign-off run, and the idle power of every level

POWER = $(BUILD)/checks/power
POWER_IDLE = $(BUILD)/power_idle
POWER_BREAKDOWN = $(PYTHON) scripts/power/breakdown.py
POWER_RUNS = lpc_part lpc_part_g128 lpc_top lpc_top_g128 lpc_top_r32 lpc_top_r32_g128
IDLE_RUNS = lpc_part_idle lpc_part_idle_g128 lpc_top_idle lpc_top_idle_g128 lpc_top_r32_idle lpc_top_r32_idle_g128

# $(1) sign-off folder, $(2) configuration, $(3) output. Each top's breakdown
# adds the partition run of its own grade, which the derivative shares with lpc_top.
power_level = $(if $(findstring top_r32,$(2)),lpc_top_r32,$(if $(findstring top,$(2)),lpc_top,lpc_part))
power_block = $(if $(findstring top,$(2)),--block lpc_part=$(dir $(1))$(subst top,part,$(subst _r32,,$(2))))
define power_breakdown
	$(POWER_BREAKDOWN) $(1) --netlist $(BUILD)/$(power_level)/routed.v $(power_block) --title "$(2)" > $(3).new
	@mv $(3).new $(3)
	@echo "power-breakdown: $(3)"

endef

# $(1) configuration
define power_idle
	signoff run signoff/power/$(1).toml $(if $(findstring top,$(1)),-D idle=$(POWER_IDLE)) \
		--only power --out $(POWER_IDLE)/$(1) -j $(THREADS)

endef

.PHONY: power-breakdown power-idle check-power-cases

power-breakdown:
	@mkdir -p $(POWER)
	$(foreach run,$(POWER_RUNS),$(call power_breakdown,$(BUILD)/signoff/$(run),$(run),$(POWER)/$(run).rst))

# The partitions go first, because the top's breakdown adds their idle power.
# One sign-off run at a time.
power-idle:
	@mkdir -p $(POWER)
	$(foreach run,$(IDLE_RUNS),$(call power_idle,$(run)))
	$(foreach run,$(IDLE_RUNS),$(call power_breakdown,$(POWER_IDLE)/$(run),$(run),$(POWER)/$(run).rst))
	@for run in $(IDLE_RUNS); do printf '%s: ' $$run; grep -h '^power_mw' $(POWER)/$$run.rst; done

check-power-cases:
	$(call own_case,power_breakdown_bad,$(POWER_BREAKDOWN) $(CHECK_CASES) --netlist $(BUILD)/lpc_part/routed.v \
		--instances tests/cases/power_breakdown_bad.tsv,power_breakdown_bad.tsv:4: 5 fields where the header has 6)
