# Power by group, unit and clock gate from each sign-off run, and the idle and whole-workload power of every level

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

# Power of every configuration over the whole workload, as sign-off counted
# it before release 4.0, for comparison with earlier releases. Each top counts
# its partitions at their own whole-run figure of the same grade, which the
# partition's run hands on as power.macro_mw. One sign-off run at a time.
WHOLE = $(BUILD)/power_whole
WHOLE_RUN = $(PYTHON) scripts/power/whole_run.py
WHOLE_RUNS = lpc_part_whole lpc_top_whole lpc_top_r32_whole lpc_part_whole_g128 lpc_top_whole_g128 lpc_top_r32_whole_g128
WHOLE_REPORT = $(POWER)/whole.rst

.PHONY: power-whole
.NOTPARALLEL: power-whole

power-whole: $(foreach run,$(WHOLE_RUNS),$(WHOLE)/$(run)/report.json)
	@mkdir -p $(POWER)
	$(WHOLE_RUN) table --signoff $(BUILD)/signoff --whole $(WHOLE) --build $(BUILD) > $(WHOLE_REPORT).new
	@mv $(WHOLE_REPORT).new $(WHOLE_REPORT)
	@echo "power-whole: $(WHOLE_REPORT)"

# Each top after the partition run of its grade
$(foreach top,lpc_top lpc_top_r32,$(WHOLE)/$(top)_whole/report.json): $(WHOLE)/lpc_part_whole.toml
$(foreach top,lpc_top lpc_top_r32,$(WHOLE)/$(top)_whole_g128/report.json): $(WHOLE)/lpc_part_whole_g128.toml

$(WHOLE)/%.toml: $(WHOLE)/%/report.json scripts/power/whole_run.py
	$(WHOLE_RUN) macro $< --name $* > $@.new
	@mv $@.new $@

# The layouts are not prerequisites, so that make never starts a layout run
# from here. The table fails on a run of another DEF than the build's.
$(WHOLE)/%/report.json: signoff/power/%.toml
	signoff run $< $(if $(findstring top,$*),-D whole=$(WHOLE)) --only power --out $(@D) -j $(THREADS)

check-power-cases:
	$(call own_case,power_breakdown_bad,$(POWER_BREAKDOWN) $(CHECK_CASES) --netlist $(BUILD)/lpc_part/routed.v \
		--instances tests/cases/power_breakdown_bad.tsv,power_breakdown_bad.tsv:4: 5 fields where the header has 6)
	$(call own_case,supply_sessions,$(SUPPLY_TABLE) --signoff tests/cases/supply_sessions \
		--sessions tests/cases/supply_sessions,supply_sessions/lpc_part/typ_1p20V_25C.txt:3: unparsed line)
	$(call own_case,power_whole_partition,$(WHOLE_RUN) table --signoff $(WHOLE_CASE)/signoff --whole $(WHOLE_CASE)/whole \
		--build $(WHOLE_CASE)/build --config lpc_part --config lpc_top,counts lpc_part at 21.000 mW each)
	$(call own_case,power_whole_window,$(WHOLE_RUN) macro $(WHOLE_CASE)/signoff/lpc_part/report.json --name lpc_part,\
		not over the whole run)
	$(call own_case,supply_window_short,$(SUPPLY_WINDOW) tests/cases/supply_window_short.log --period 8.68 \
		--blocks $(SUPPLY_BLOCKS),the run is shorter than $(SUPPLY_BLOCKS) blocks)
	@rm -rf $(SUPPLY_CASE_RUN) && mkdir -p $(SUPPLY_CASE_RUN)/lpc_top_r32_eco
	@printf '%s\n' '{"name": "lpc_top_r32", "figures": {"power_mw": 47.0}, "inputs": {}}' \
		> $(SUPPLY_CASE_RUN)/lpc_top_r32_eco/report.json
	$(call own_case,supply_wrong_run,$(SUPPLY_TABLE) --partitions --signoff $(SUPPLY_CASE_RUN) \
		--sessions $(SUPPLY_CASE_RUN) --build $(SUPPLY_CASE_RUN) --top lpc_top_r32_eco \
		--top-signoff '$(SUPPLY_CASE_RUN)/%',a run of lpc_top_r32$(comma) not lpc_top_r32_eco)
	@rm -rf $(SUPPLY_CASE_LAYOUT) && mkdir -p $(SUPPLY_CASE_LAYOUT)/lpc_top_r32
	@printf '%s\n' 'DESIGN lpc_top_r32 ;' > $(SUPPLY_CASE_LAYOUT)/lpc_top_r32/final.def
	@printf '%s\n' '{"name": "lpc_top_r32", "figures": {"power_mw": 47.0}, "inputs": {"build/lpc_top_r32/final.def": "$(SUPPLY_CASE_DIGEST)"}}' \
		> $(SUPPLY_CASE_LAYOUT)/lpc_top_r32/report.json
	$(call own_case,supply_other_layout,$(SUPPLY_TABLE) --partitions --signoff $(SUPPLY_CASE_LAYOUT) \
		--sessions $(SUPPLY_CASE_LAYOUT) --build $(SUPPLY_CASE_LAYOUT) --top lpc_top_r32,\
		the run read another build/lpc_top_r32/final.def)

# A top's whole run that counts its partitions at their steady figure, and a
# partition's run over a window handed on as its whole-run figure
WHOLE_CASE = tests/cases/power_whole

# A report of the derivative's base run given as its changed top's, and a
# report of a layout other than the DEF in the build
SUPPLY_CASE_RUN = $(CHECK_CASES)/supply_wrong_run
SUPPLY_CASE_LAYOUT = $(CHECK_CASES)/supply_other_layout
SUPPLY_CASE_DIGEST = 0000000000000000000000000000000000000000000000000000000000000000

# Supply current and power of every level at the typical, fast and slow corners,
# with sign-off's workload activity and parasitics of each configuration. The
# typical session repeats sign-off's own figure, which the table script holds
# it to, so that the same session at the other corners can be trusted.
SUPPLY_TABLE = $(PYTHON) scripts/power/supply_table.py

# A changed top (TOP_BUILD=PRODUCT_eco ECO=NAME) is measured alone, with the
# partition, from its routed netlist, its RTL and bench (below) and the
# sign-off runs of its own configurations. SUPPLY_SIGNOFF names a
# top's sign-off folder, with % for the configuration. The reports of a
# changed top stay in its own supply folder.
SUPPLY_SIGNOFF ?= $(BUILD)/signoff/%
SUPPLY = $(BUILD)/power_supply$(if $(TOP_TAG),_eco)
SUPPLY_REPORTS = $(if $(TOP_TAG),$(SUPPLY),$(POWER))
SUPPLY_TOPS ?= $(if $(TOP_TAG),$(notdir $(TOP_BUILD)),lpc_top lpc_top_r32)
SUPPLY_RUNS = lpc_part lpc_part_g128 $(foreach top,$(SUPPLY_TOPS),$(top) $(top)_g128)
supply_signoff = $(if $(findstring top,$(1)),$(subst %,$(1),$(SUPPLY_SIGNOFF)),$(BUILD)/signoff/$(1))
supply_netlist = $(BUILD)/$(call level_build,$(call supply_level,$(1)))/routed.v
SUPPLY_TABLE_TOPS = --top-signoff '$(SUPPLY_SIGNOFF)' $(foreach top,$(SUPPLY_TOPS),--top $(top))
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
	SUPPLY_NETLIST=$(call supply_netlist,$(1)) SUPPLY_TOP=$(call supply_level,$(1)) \
	SUPPLY_SPEF=$(call supply_signoff,$(1))/parasitics/$(2).spef SUPPLY_PORTS=$(call supply_signoff,$(1))/power/ports.sdc \
	SUPPLY_ACTIVITY=$(call supply_signoff,$(1))/activity/activity.tcl SUPPLY_CORNER=$(2) \
	SUPPLY_REPORT=$(SUPPLY)/$(1)/$(2).txt \
		$(TIMER) -no_init -threads $(THREADS) -exit scripts/power/supply_corner.tcl \
		> $(SUPPLY)/$(1)/$(2).log 2>&1 || { tail $(SUPPLY)/$(1)/$(2).log; exit 1; }

endef

.PHONY: power-supply

SUPPLY_LEVELS_REPORT = $(SUPPLY_REPORTS)/supply$(TOP_TAG).rst

power-supply:
	@mkdir -p $(SUPPLY_REPORTS) && rm -f $(SUPPLY_LEVELS_REPORT)
	$(foreach run,$(SUPPLY_RUNS),$(foreach corner,$(SUPPLY_CORNERS),$(call supply_session,$(run),$(corner))))
	$(SUPPLY_TABLE) --signoff $(BUILD)/signoff --sessions $(SUPPLY) --build $(BUILD) $(SUPPLY_TABLE_TOPS) \
		> $(SUPPLY_LEVELS_REPORT).new
	@mv $(SUPPLY_LEVELS_REPORT).new $(SUPPLY_LEVELS_REPORT)
	@echo "power-supply: $(SUPPLY_LEVELS_REPORT)"

# Each partition instance's own activity on the workload of each top, from a
# netlist run of the main bench with the routed netlists. The window is the
# run's last six blocks, all in enabled integrations: an RTL run of the same
# bench finds where the run ends, since both runs end on the same cycle.
SUPPLY_BLOCKS = 6
SUPPLY_SIMS = $(foreach top,$(SUPPLY_TOPS),$(top) $(top)_g128)
SUPPLY_PART_CORNERS = typ_1p20V_25C fast_1p32V_m40C
SUPPLY_WINDOW = $(PYTHON) scripts/power/supply_window.py
supply_period = $(if $(findstring _g128,$(1)),7.8125,8.68)
supply_define = $(if $(findstring r32,$(1)),+define+LPC_R32)
supply_part_run = lpc_part$(if $(findstring _g128,$(1)),_g128)
supply_scopes = $(foreach index,$(wordlist 1,$(partitions_$(call supply_level,$(1))),0 1 2 3),lpc_tb/dut/u_part$(index))

# A changed top with a patch runs the patched copy, which make eco-source
# ECO=NAME writes, and one without a patch the committed sources. The copy is
# read as it stands, since other runs read it too, and the reverse patch must
# apply to it, so that a copy of another change is refused.
SUPPLY_PATCH = $(if $(TOP_TAG),$(ECO_PATCH))
SUPPLY_SOURCE = $(if $(SUPPLY_PATCH),$(ECO_SOURCE)/)
SUPPLY_RTL = $(if $(SUPPLY_PATCH),$(foreach folder,lib part top,$(sort $(wildcard $(ECO_SOURCE)/rtl/$(folder)/*.sv))),$(RTL_FILES))
SUPPLY_BENCH = $(addprefix $(SUPPLY_SOURCE),tb/lpc_ref_pkg.sv tb/lpc_tb.sv tests/power/supply_end.sv)

# The routed netlists are not prerequisites, so that make never starts a
# layout run from here. The table script fails on a netlist newer than the
# activity.
$(SUPPLY)/sim_%/activity.saif: $(SUPPLY_BENCH) $(SUPPLY_PATCH) scripts/power/supply_window.py
	$(call need,$(call supply_netlist,$*) $(BUILD)/lpc_part/routed.v)
	$(if $(SUPPLY_PATCH),@patch -p1 -R --dry-run -s -f -d $(ECO_SOURCE) < $(SUPPLY_PATCH) > /dev/null \
		|| { echo "$@: $(ECO_SOURCE) is not the copy patched with $(SUPPLY_PATCH); run make eco-source ECO=$(ECO)"; exit 1; })
	@rm -rf $(@D) && mkdir -p $(@D)/rtl $(@D)/netlist
	@$(call write_list,$(@D)/rtl/sources.f,$(call supply_define,$*) $(ALL_SRAM_MODELS) $(SUPPLY_RTL) $(SUPPLY_BENCH))
	$(call sim_command,$(@D)/rtl,lpc_tb,+test=workload +period_ns=$(call supply_period,$*)) \
		> $(@D)/rtl/sim.log 2>&1 || { tail $(@D)/rtl/sim.log; exit 1; }
	@$(call write_list,$(@D)/netlist/sources.f,$(call supply_define,$*) $(ALL_SRAM_MODELS) \
		$(call supply_netlist,$*) $(BUILD)/lpc_part/routed.v $(SUPPLY_BENCH))
	start=$$($(SUPPLY_WINDOW) $(@D)/rtl/sim.log --period $(call supply_period,$*) --blocks $(SUPPLY_BLOCKS)) \
		&& $(call sim_activity,$(@D)/netlist,lpc_tb,+test=workload +period_ns=$(call supply_period,$*),$@.new,\
			lpc_tb.dut,$$start) > $(@D)/netlist/sim.log 2>&1 || { tail $(@D)/netlist/sim.log; exit 1; }
	@mv $@.new $@

# $(1) simulated configuration, $(2) corner, $(3) level, $(4) sign-off run
# of the level, $(5) scopes, $(6) report
define supply_saif_session
	@rm -f $(6)
	SUPPLY_LIBS="$(call corner_libs,$(2)) $(call supply_block_lib,$(3),$(2))" \
	SUPPLY_NETLIST=$(call supply_netlist,$(3)) SUPPLY_TOP=$(3) \
	SUPPLY_SPEF=$(call supply_signoff,$(4))/parasitics/$(2).spef SUPPLY_PORTS=$(call supply_signoff,$(4))/power/ports.sdc \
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

SUPPLY_PARTITIONS_REPORT = $(SUPPLY_REPORTS)/supply_partitions$(TOP_TAG).rst

power-supply-partitions: $(foreach run,$(SUPPLY_SIMS),$(SUPPLY)/sim_$(run)/activity.saif)
	@mkdir -p $(SUPPLY_REPORTS) && rm -f $(SUPPLY_PARTITIONS_REPORT)
	$(foreach run,$(SUPPLY_SIMS),$(foreach corner,$(SUPPLY_PART_CORNERS),\
		$(call supply_partition_session,$(run),$(corner))$(call supply_top_session,$(run),$(corner))))
	$(SUPPLY_TABLE) --signoff $(BUILD)/signoff --sessions $(SUPPLY) $(SUPPLY_TABLE_TOPS) --partitions --build $(BUILD) \
		--blocks $(SUPPLY_BLOCKS) > $(SUPPLY_PARTITIONS_REPORT).new
	@mv $(SUPPLY_PARTITIONS_REPORT).new $(SUPPLY_PARTITIONS_REPORT)
	@echo "power-supply-partitions: $(SUPPLY_PARTITIONS_REPORT)"
