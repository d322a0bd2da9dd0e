# Four-state simulation after reset, and the scan shift through every chain

include tools/sim.mk

SIM_BUILD = $(BUILD)/sim$(TOP_TAG)
SIM_SEED ?= 1
FOURSTATE_BLOCKS ?= 70

# The complete routed netlists by default; any stitched netlist can stand in. They are
# read as they stand, so route the levels first.
SCAN_PART_NETLIST ?= $(BUILD)/lpc_part/routed.v
SCAN_TOP_NETLIST ?= $(BUILD)/$(call level_build,lpc_top)/routed.v
SCAN_R32_NETLIST ?= $(BUILD)/$(call level_build,lpc_top_r32)/routed.v

# Kit models
SRAM_MODEL_DIR = $(KIT)/sg13g2_sram/verilog
PART_SRAMS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
TOP_SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
R32_SRAMS = RM_IHPSG13_1P_64x64_c2_bm_bist
SRAM_CORES = $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SRAM_MODEL_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
PART_SRAM_MODELS = $(SRAM_CORES) $(foreach sram,$(PART_SRAMS),$(SRAM_MODEL_DIR)/$(sram).v)
ALL_SRAM_MODELS = $(PART_SRAM_MODELS) $(foreach sram,$(TOP_SRAMS),$(SRAM_MODEL_DIR)/$(sram).v)
CELL_MODELS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# Chain tracing reads the cells' Liberty and the SRAMs' port declarations
SCAN_TRACE = $(PYTHON) scripts/sim/scan_chains.py --lib $(SLOW_LIB)
PART_MACROS = $(foreach sram,$(PART_SRAMS),--macro $(SRAM_MODEL_DIR)/$(sram).v)
ALL_MACROS = $(foreach sram,$(PART_SRAMS) $(TOP_SRAMS),--macro $(SRAM_MODEL_DIR)/$(sram).v)
R32_MACROS = $(foreach sram,$(PART_SRAMS) $(R32_SRAMS),--macro $(SRAM_MODEL_DIR)/$(sram).v)
PART_CHAINS = --top lpc_part --chains 4 --clock 0-3=clk
TOP_CHAINS = --top lpc_top --chains 20 --clock 0-18=clk --clock 19=pclk
R32_CHAINS = --top lpc_top_r32 --chains 12 --clock 0-10=clk --clock 11=pclk

# The derivative's main bench and its level, as its sign-off runs it
R32_DESIGN = designs/lpc_top_r32.json
r32_bench = $(shell $(PYTHON) scripts/sim/bench_sources.py $(R32_DESIGN))

RTL_FILES = $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/part/*.sv)) $(sort $(wildcard rtl/top/*.sv))
SCAN_BENCH = tests/sim/scan_watch.sv

# The four-state runs read the committed RTL, bench and the top's synthesized
# netlist, or on a changed top of either product the copy of the RTL and
# bench that its patch was applied to (make eco ECO=NAME) and a netlist
# synthesized from that copy. The bench reads the ID register, so it must be
# the changed one too.
FOURSTATE_COPY = $(BUILD)/eco/src
FOURSTATE_RTL_DIR ?= $(if $(TOP_TAG),$(FOURSTATE_COPY)/rtl,rtl)
FOURSTATE_RTL ?= $(foreach folder,lib part top,$(sort $(wildcard $(FOURSTATE_RTL_DIR)/$(folder)/*.sv)))
FOURSTATE_BENCH ?= $(if $(TOP_TAG),$(FOURSTATE_COPY)/tests/sim/fourstate_tb.sv,tests/sim/fourstate_tb.sv)
FOURSTATE_TRACKED ?= $(if $(TOP_TAG),rtl tests eco,rtl)
FOURSTATE_TOP_NETLIST ?= $(BUILD)/$(call level_build,lpc_top)/synth.v
FOURSTATE_R32_NETLIST ?= $(BUILD)/$(call level_build,lpc_top_r32)/synth.v

# write_list: file, paths
write_list = mkdir -p $(dir $(1)) && printf '%s\n' $(2) > $(1)

.PHONY: sim-fourstate sim-fourstate-netlist sim-scan-part sim-scan-top sim-cases check-gating \
	sim-fourstate-r32 sim-fourstate-netlist-r32 sim-scan-r32

# Four-state runs of the RTL and of both synthesized netlists
sim-fourstate:
	@[ -n "$(strip $(FOURSTATE_RTL))" ] || { echo "$@: no RTL in $(FOURSTATE_RTL_DIR)"; exit 1; }
	@rm -rf $(SIM_BUILD)/fourstate_rtl $(SIM_BUILD)/fourstate_rtl.txt
	@$(call write_list,$(SIM_BUILD)/fourstate_rtl/sources.f,$(ALL_SRAM_MODELS) $(FOURSTATE_RTL) $(FOURSTATE_BENCH))
	$(call sim_run,Four-state run of lpc_top (RTL),$(SIM_BUILD)/fourstate_rtl,fourstate_tb,FOURSTATE PASS,\
		+blocks=$(FOURSTATE_BLOCKS),$(foreach folder,$(FOURSTATE_TRACKED),--tracked $(folder)))

sim-fourstate-netlist: $(FOURSTATE_TOP_NETLIST) $(BUILD)/lpc_part/synth.v
	@rm -rf $(SIM_BUILD)/fourstate_netlist $(SIM_BUILD)/fourstate_netlist.txt
	@$(call write_list,$(SIM_BUILD)/fourstate_netlist/sources.f,$(ALL_SRAM_MODELS) $^ $(FOURSTATE_BENCH))
	$(call sim_run,Four-state run of lpc_top (synthesized netlists),$(SIM_BUILD)/fourstate_netlist,fourstate_tb,\
		FOURSTATE PASS,+blocks=$(FOURSTATE_BLOCKS),$(foreach netlist,$^,--input $(netlist)))

# The same runs of the derivative, whose bench is chosen with LPC_R32
sim-fourstate-r32:
	@[ -n "$(strip $(FOURSTATE_RTL))" ] || { echo "$@: no RTL in $(FOURSTATE_RTL_DIR)"; exit 1; }
	@rm -rf $(SIM_BUILD)/fourstate_r32_rtl $(SIM_BUILD)/fourstate_r32_rtl.txt
	@$(call write_list,$(SIM_BUILD)/fourstate_r32_rtl/sources.f,+define+LPC_R32 $(ALL_SRAM_MODELS) \
		$(FOURSTATE_RTL) $(FOURSTATE_BENCH))
	$(call sim_run,Four-state run of lpc_top_r32 (RTL),$(SIM_BUILD)/fourstate_r32_rtl,fourstate_tb,FOURSTATE PASS,\
		+blocks=$(FOURSTATE_BLOCKS),$(foreach folder,$(FOURSTATE_TRACKED),--tracked $(folder)))

sim-fourstate-netlist-r32: $(FOURSTATE_R32_NETLIST) $(BUILD)/lpc_part/synth.v
	@rm -rf $(SIM_BUILD)/fourstate_r32_netlist $(SIM_BUILD)/fourstate_r32_netlist.txt
	@$(call write_list,$(SIM_BUILD)/fourstate_r32_netlist/sources.f,+define+LPC_R32 $(ALL_SRAM_MODELS) $^ \
		$(FOURSTATE_BENCH))
	$(call sim_run,Four-state run of lpc_top_r32 (synthesized netlists),$(SIM_BUILD)/fourstate_r32_netlist,fourstate_tb,\
		FOURSTATE PASS,+blocks=$(FOURSTATE_BLOCKS),$(foreach netlist,$^,--input $(netlist)))

# Scan shift of each level's netlist, after tracing its chains
sim-scan-part:
	@rm -rf $(SIM_BUILD)/scan_part $(SIM_BUILD)/scan_part.txt
	@mkdir -p $(SIM_BUILD)/scan_part
	$(SCAN_TRACE) $(PART_MACROS) $(PART_CHAINS) --report $(SIM_BUILD)/scan_part/chains.txt \
		--header $(SIM_BUILD)/scan_part/chains.svh $(SCAN_PART_NETLIST)
	@$(call write_list,$(SIM_BUILD)/scan_part/sources.f,$(PART_SRAM_MODELS) $(SCAN_PART_NETLIST) \
		$(SCAN_BENCH) tests/sim/scan_part_tb.sv)
	$(call sim_run,Scan shift of lpc_part,$(SIM_BUILD)/scan_part,scan_part_tb,SCAN PASS,,\
		--input $(SCAN_PART_NETLIST) --attach $(SIM_BUILD)/scan_part/chains.txt,$(SIM_BUILD)/scan_part tests/sim)

sim-scan-r32:
	@rm -rf $(SIM_BUILD)/scan_r32 $(SIM_BUILD)/scan_r32.txt
	@mkdir -p $(SIM_BUILD)/scan_r32
	$(SCAN_TRACE) $(R32_MACROS) $(R32_CHAINS) --report $(SIM_BUILD)/scan_r32/chains.txt \
		--header $(SIM_BUILD)/scan_r32/chains.svh $(SCAN_R32_NETLIST) $(SCAN_PART_NETLIST)
	@$(call write_list,$(SIM_BUILD)/scan_r32/sources.f,+define+LPC_R32 $(ALL_SRAM_MODELS) $(SCAN_R32_NETLIST) \
		$(SCAN_PART_NETLIST) $(SCAN_BENCH) tests/sim/scan_watch_top.sv tests/sim/scan_top_tb.sv)
	$(call sim_run,Scan shift of lpc_top_r32,$(SIM_BUILD)/scan_r32,scan_top_tb,SCAN PASS,,\
		--input $(SCAN_R32_NETLIST) --input $(SCAN_PART_NETLIST) --attach $(SIM_BUILD)/scan_r32/chains.txt,\
		$(SIM_BUILD)/scan_r32 tests/sim)

sim-scan-top:
	@rm -rf $(SIM_BUILD)/scan_top $(SIM_BUILD)/scan_top.txt
	@mkdir -p $(SIM_BUILD)/scan_top
	$(SCAN_TRACE) $(ALL_MACROS) $(TOP_CHAINS) --report $(SIM_BUILD)/scan_top/chains.txt \
		--header $(SIM_BUILD)/scan_top/chains.svh $(SCAN_TOP_NETLIST) $(SCAN_PART_NETLIST)
	@$(call write_list,$(SIM_BUILD)/scan_top/sources.f,$(ALL_SRAM_MODELS) $(SCAN_TOP_NETLIST) $(SCAN_PART_NETLIST) \
		$(SCAN_BENCH) tests/sim/scan_watch_top.sv tests/sim/scan_top_tb.sv)
	$(call sim_run,Scan shift of lpc_top,$(SIM_BUILD)/scan_top,scan_top_tb,SCAN PASS,,\
		--input $(SCAN_TOP_NETLIST) --input $(SCAN_PART_NETLIST) --attach $(SIM_BUILD)/scan_top/chains.txt,\
		$(SIM_BUILD)/scan_top tests/sim)

# Clock gate pulses on each top's workload run of its main bench, counted by
# a monitor bound into the partition and the top and judged against the gate
# table. Every top runs before the target fails, each into its own folder;
# TOPS=lpc_top_r32 runs one. A changed top (TOP_BUILD=PRODUCT_eco) runs the
# patched copy of the RTL and bench.
gating_dir = $(SIM_BUILD)/gating$(call level_suffix,$(1))
GATING_SOURCE = $(if $(TOP_TAG),$(FOURSTATE_COPY)/)
GATING_RTL = $(if $(TOP_TAG),$(foreach folder,lib part top,$(sort $(wildcard $(FOURSTATE_COPY)/rtl/$(folder)/*.sv))),$(RTL_FILES))
GATING_R32_DESIGN = $(GATING_SOURCE)$(R32_DESIGN)
gating_bench_lpc_top = $(addprefix $(GATING_SOURCE),tb/lpc_ref_pkg.sv tb/lpc_tb.sv tests/power/gate_monitor.sv)
gating_bench_lpc_top_r32 = $(shell $(PYTHON) scripts/sim/bench_sources.py $(GATING_R32_DESIGN)) \
	$(addprefix $(GATING_SOURCE),tests/power/gate_monitor.sv tests/power/gate_bind_r32.sv)
gating_top_lpc_top = lpc_tb
gating_top_lpc_top_r32 = $(shell $(PYTHON) scripts/sim/bench_sources.py --top $(GATING_R32_DESIGN))

check-gating:
	@[ -n "$(strip $(GATING_RTL))" ] || { echo "$@: no RTL in $(GATING_SOURCE)rtl"; exit 1; }
	@status=0; $(foreach top,$(TOPS),echo "== $(top)"; rm -rf $(call gating_dir,$(top)) $(call gating_dir,$(top)).txt; \
		$(call write_list,$(call gating_dir,$(top))/sources.f,$(ALL_SRAM_MODELS) $(GATING_RTL) $(gating_bench_$(top))) \
		&& $(PYTHON) scripts/power/gate_check.py --table doc/power_gates.csv --partitions $(partitions_$(top)) \
			--events doc/power_gate_events.csv --rtl $(GATING_SOURCE)rtl --log $(call gating_dir,$(top))/sim.log \
			--report $(call gating_dir,$(top)).txt \
			-- $(call sim_command,$(call gating_dir,$(top)),$(or $(gating_top_$(top)),missing_bench),+test=workload) \
		|| status=1;) exit $$status

# Bad inputs, each of which must fail for the reason given
SIM_CASES = $(SIM_BUILD)/cases
FOURSTATE_CASES = clear_without_reset tlast_without_reset
fourstate_expect_clear_without_reset = never completed
fourstate_expect_tlast_without_reset = UNKNOWN m_axis_tlast
SCAN_FAULTS = break reset enable
scan_expect_break = CHAIN 1 edge
scan_expect_reset = RESET scan_part_tb.dut.
scan_expect_enable = ENABLE scan_part_tb.dut.

sim-cases: sim-scan-part
	@rm -rf $(SIM_CASES)
	@mkdir -p $(SIM_CASES)
	$(foreach case,$(FOURSTATE_CASES),$(call fourstate_case,$(case))$(newline))
	$(call fourstate_case,tlast_without_reset,_r32,+define+LPC_R32,lpc_top_r32)
	$(foreach fault,$(SCAN_FAULTS),$(call scan_case,$(fault))$(newline))
	@if $(SCAN_TRACE) $(PART_MACROS) $(PART_CHAINS) --report $(SIM_CASES)/break_chains.txt \
		--header $(SIM_CASES)/break_chains.svh $(SIM_CASES)/scan_break/netlist.v > $(SIM_CASES)/break_chains.log 2>&1; \
		then echo "sim-cases: the chain trace passed a broken chain"; exit 1; fi
	@grep -q "^ERROR chain 1: .* reaches flop .*, flop " $(SIM_CASES)/break_chains.txt \
		|| { echo "sim-cases: the chain trace failed on the broken chain for another reason"; \
		cat $(SIM_CASES)/break_chains.log; exit 1; }
	@echo "sim-cases: the chain trace rejects the broken chain as it must"
	@if $(SCAN_TRACE) $(R32_MACROS) --top lpc_top_r32 --chains 12 --clock 0-11=clk --report $(SIM_CASES)/r32_clock.txt \
		--header $(SIM_CASES)/r32_clock.svh $(SCAN_R32_NETLIST) $(SCAN_PART_NETLIST) > $(SIM_CASES)/r32_clock.log 2>&1; \
		then echo "sim-cases: the derivative's chain trace passed chain 11 on clk"; exit 1; fi
	@grep -q "^ERROR chain 11: flops on pclk, expected clk only" $(SIM_CASES)/r32_clock.txt \
		|| { echo "sim-cases: the derivative's chain trace failed for another reason"; cat $(SIM_CASES)/r32_clock.log; exit 1; }
	@echo "sim-cases: the derivative's chain trace rejects its APB chain on clk as it must"

define newline


endef

# fourstate_case: name of a patch in tests/cases, applied to a copy of rtl/;
# for another top, the case folder's suffix, the bench's define and the top
define fourstate_case
	rm -rf $(SIM_CASES)/fourstate_$(1)$(2)
	mkdir -p $(SIM_CASES)/fourstate_$(1)$(2)
	cp -r rtl $(SIM_CASES)/fourstate_$(1)$(2)/rtl
	cd $(SIM_CASES)/fourstate_$(1)$(2) && patch -p1 --quiet < $(CURDIR)/tests/cases/sim_fourstate_$(1).patch
	$(call write_list,$(SIM_CASES)/fourstate_$(1)$(2)/sources.f,$(3) $(ALL_SRAM_MODELS) \
		$(addprefix $(SIM_CASES)/fourstate_$(1)$(2)/,$(RTL_FILES)) tests/sim/fourstate_tb.sv)
	$(call sim_run,Four-state run of $(or $(4),lpc_top) with sim_fourstate_$(1).patch,$(SIM_CASES)/fourstate_$(1)$(2),\
		fourstate_tb,FOURSTATE PASS,+blocks=2,--expect-failure "$(fourstate_expect_$(1))")
endef

# scan_case: fault that tests/cases/sim_scan_faults.py puts into a copy of the
# partition netlist, simulated against the chains traced from the original
define scan_case
	mkdir -p $(SIM_CASES)/scan_$(1)
	$(PYTHON) tests/cases/sim_scan_faults.py $(1) --lib $(SLOW_LIB) $(PART_MACROS) \
		$(SCAN_PART_NETLIST) $(SIM_CASES)/scan_$(1)/netlist.v
	cp $(SIM_BUILD)/scan_part/chains.svh $(SIM_CASES)/scan_$(1)/chains.svh
	$(call write_list,$(SIM_CASES)/scan_$(1)/sources.f,$(PART_SRAM_MODELS) $(SIM_CASES)/scan_$(1)/netlist.v \
		$(SCAN_BENCH) tests/sim/scan_part_tb.sv)
	$(call sim_run,Scan shift of lpc_part with the $(1) fault,$(SIM_CASES)/scan_$(1),scan_part_tb,SCAN PASS,,\
		--input $(SIM_CASES)/scan_$(1)/netlist.v --expect-failure "$(scan_expect_$(1))",$(SIM_CASES)/scan_$(1) tests/sim)
endef
