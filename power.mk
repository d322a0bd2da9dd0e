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
	$(call own_case,supply_sessions,$(SUPPLY_TABLE) --signoff tests/cases/supply_sessions \
		--sessions tests/cases/supply_sessions,supply_sessions/lpc_part/typ_1p20V_25C.txt:3: unparsed line)
	$(call own_case,supply_window_short,$(SUPPLY_WINDOW) tests/cases/supply_window_short.log --period 8.68 \
		--blocks $(SUPPLY_BLOCKS),the run is shorter than $(SUPPLY_BLOCKS) blocks)

# Supply current and power of every level at the typical, fast and slow corners,
# with sign-off's workload activity and parasitics of each configuration. The
# typical session repeats sign-off's own figure, which the table script holds
# it to, so that the same session at the other corners can be trusted.
SUPPLY = $(BUILD)/power_supply
SUPPLY_TABLE = $(PYTHON) scripts/power/supply_table.py
SUPPLY_CORNERS = typ_1p20V_25C fast_1p32V_m40C slow_1p08V_125C
sram_corner_typ_1p20V_25C = typ_1p20V_25C
supply_view_typ_1p20V_25C = typ
supply_view_fast_1p32V_m40C = fast
supply_view_slow_1p08V_125C = slow
supply_level = $(if $(findstring top_r32,$(1)),lpc_top_r32,$(if $(findstring top,$(1)),lpc_top,lpc_part))
supply_block_lib = $(if $(findstring top,$(1)),$(BUILD)/lpc_part/views/lpc_part_$(supply_view_$(2)).lib)

# $(1) configuration, $(2) corner. A session that fails leaves no report,
# which the table script then finds missing.
define supply_session
	@mkdir -p $(SUPPLY)/$(1) && rm -f $(SUPPLY)/$(1)/$(2).txt
	SUPPLY_LIBS="$(call corner_libs,$(2)) $(call supply_block_lib,$(1),$(2))" \
	SUPPLY_NETLIST=$(BUILD)/$(call supply_level,$(1))/routed.v SUPPLY_TOP=$(call supply_level,$(1)) \
	SUPPLY_SPEF=$(BUILD)/signoff/$(1)/parasitics/$(2).spef SUPPLY_PORTS=$(BUILD)/signoff/$(1)/power/ports.sdc \
	SUPPLY_ACTIVITY=$(BUILD)/signoff/$(1)/activity/activity.tcl SUPPLY_CORNER=$(2) \
	SUPPLY_REPORT=$(SUPPLY)/$(1)/$(2).txt \
		$(TIMER) -no_init -threads $(THREADS) -exit scripts/power/supply_corner.tcl \
		> $(SUPPLY)/$(1)/$(2).log 2>&1 || { tail $(SUPPLY)/$(1)/$(2).log; exit 1; }

endef

.PHONY: power-supply

power-supply:
	@mkdir -p $(POWER) && rm -f $(POWER)/supply.rst
	$(foreach run,$(POWER_RUNS),$(foreach corner,$(SUPPLY_CORNERS),$(call supply_session,$(run),$(corner))))
	$(SUPPLY_TABLE) --signoff $(BUILD)/signoff --sessions $(SUPPLY) > $(POWER)/supply.rst.new
	@mv $(POWER)/supply.rst.new $(POWER)/supply.rst
	@echo "power-supply: $(POWER)/supply.rst"

# Each partition instance's own activity on the workload of each top, from a
# netlist run of the main bench with the routed netlists. The window is the
# run's last six blocks, all in enabled integrations: an RTL run of the same
# bench finds where the run ends, since both runs end on the same cycle.
SUPPLY_BLOCKS = 6
SUPPLY_SIMS = lpc_top lpc_top_g128 lpc_top_r32 lpc_top_r32_g128
SUPPLY_PART_CORNERS = typ_1p20V_25C fast_1p32V_m40C
SUPPLY_WINDOW = $(PYTHON) scripts/power/supply_window.py
supply_period = $(if $(findstring _g128,$(1)),7.8125,8.68)
supply_define = $(if $(findstring r32,$(1)),+define+LPC_R32)
supply_part_run = lpc_part$(if $(findstring _g128,$(1)),_g128)
supply_scopes = $(foreach index,$(wordlist 1,$(partitions_$(call supply_level,$(1))),0 1 2 3),lpc_tb/dut/u_part$(index))
SUPPLY_BENCH = tb/lpc_ref_pkg.sv tb/lpc_tb.sv tests/power/supply_end.sv

# The routed netlists are not prerequisites, so that make never starts a
# layout run from here. The table script fails on a netlist newer than the
# activity.
$(SUPPLY)/sim_%/activity.saif: $(SUPPLY_BENCH) scripts/power/supply_window.py
	$(call need,$(BUILD)/$(call supply_level,$*)/routed.v $(BUILD)/lpc_part/routed.v)
	@rm -rf $(@D) && mkdir -p $(@D)/rtl $(@D)/netlist
	@$(call write_list,$(@D)/rtl/sources.f,$(call supply_define,$*) $(ALL_SRAM_MODELS) $(RTL_FILES) $(SUPPLY_BENCH))
	$(call sim_command,$(@D)/rtl,lpc_tb,+test=workload +period_ns=$(call supply_period,$*)) \
		> $(@D)/rtl/sim.log 2>&1 || { tail $(@D)/rtl/sim.log; exit 1; }
	@$(call write_list,$(@D)/netlist/sources.f,$(call supply_define,$*) $(ALL_SRAM_MODELS) \
		$(BUILD)/$(call supply_level,$*)/routed.v $(BUILD)/lpc_part/routed.v $(SUPPLY_BENCH))
	start=$$($(SUPPLY_WINDOW) $(@D)/rtl/sim.log --period $(call supply_period,$*) --blocks $(SUPPLY_BLOCKS)) \
		&& $(call sim_activity,$(@D)/netlist,lpc_tb,+test=workload +period_ns=$(call supply_period,$*),$@.new,\
			lpc_tb.dut,$$start) > $(@D)/netlist/sim.log 2>&1 || { tail $(@D)/netlist/sim.log; exit 1; }
	@mv $@.new $@

# $(1) simulated configuration, $(2) corner, $(3) level, $(4) sign-off run
# of the level, $(5) scopes, $(6) report
define supply_saif_session
	@rm -f $(6)
	SUPPLY_LIBS="$(call corner_libs,$(2)) $(call supply_block_lib,$(3),$(2))" \
	SUPPLY_NETLIST=$(BUILD)/$(3)/routed.v SUPPLY_TOP=$(3) \
	SUPPLY_SPEF=$(BUILD)/signoff/$(4)/parasitics/$(2).spef SUPPLY_PORTS=$(BUILD)/signoff/$(4)/power/ports.sdc \
	SUPPLY_SAIF=$(SUPPLY)/sim_$(1)/activity.saif SUPPLY_SCOPES="$(5)" SUPPLY_CORNER=$(2) SUPPLY_REPORT=$(6) \
		$(TIMER) -no_init -threads $(THREADS) -exit scripts/power/supply_saif.tcl \
		> $(basename $(6)).log 2>&1 || { tail $(basename $(6)).log; exit 1; }

endef

# Each partition instance, and the top's own cells
supply_partition_session = $(call supply_saif_session,$(1),$(2),lpc_part,$(call supply_part_run,$(1)),$\
	$(call supply_scopes,$(1)),$(SUPPLY)/sim_$(1)/$(2).txt)
supply_top_session = $(call supply_saif_session,$(1),$(2),$(call supply_level,$(1)),$(1),lpc_tb/dut,$\
	$(SUPPLY)/sim_$(1)/top_$(2).txt)

.PHONY: power-supply-partitions

power-supply-partitions: $(foreach run,$(SUPPLY_SIMS),$(SUPPLY)/sim_$(run)/activity.saif)
	@mkdir -p $(POWER) && rm -f $(POWER)/supply_partitions.rst
	$(foreach run,$(SUPPLY_SIMS),$(foreach corner,$(SUPPLY_PART_CORNERS),\
		$(call supply_partition_session,$(run),$(corner))$(call supply_top_session,$(run),$(corner))))
	$(SUPPLY_TABLE) --signoff $(BUILD)/signoff --sessions $(SUPPLY) --partitions --build $(BUILD) --blocks $(SUPPLY_BLOCKS) \
		> $(POWER)/supply_partitions.rst.new
	@mv $(POWER)/supply_partitions.rst.new $(POWER)/supply_partitions.rst
	@echo "power-supply-partitions: $(POWER)/supply_partitions.rst"
