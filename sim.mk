# Four-state simulation after reset, and the scan shift through every chain

include tools/sim.mk

SIM_BUILD = $(BUILD)/sim$(TOP_TAG)
SIM_SEED ?= 1
FOURSTATE_BLOCKS ?= 70

# The complete routed netlists by default; any stitched netlist can stand in. They are
# read as they stand, so route the levels first.
SCAN_PART_NETLIST ?= $(BUILD)/lpc_part/routed.v
SCAN_TOP_NETLIST ?= $(BUILD)/$(TOP_BUILD)/routed.v

# Kit models
SRAM_MODEL_DIR = $(KIT)/sg13g2_sram/verilog
PART_SRAMS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
TOP_SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
SRAM_CORES = $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SRAM_MODEL_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
PART_SRAM_MODELS = $(SRAM_CORES) $(foreach sram,$(PART_SRAMS),$(SRAM_MODEL_DIR)/$(sram).v)
ALL_SRAM_MODELS = $(PART_SRAM_MODELS) $(foreach sram,$(TOP_SRAMS),$(SRAM_MODEL_DIR)/$(sram).v)
CELL_MODELS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# Chain tracing reads the cells' Liberty and the SRAMs' port declarations
SCAN_TRACE = $(PYTHON) scripts/sim/scan_chains.py --lib $(SLOW_LIB)
PART_MACROS = $(foreach sram,$(PART_SRAMS),--macro $(SRAM_MODEL_DIR)/$(sram).v)
ALL_MACROS = $(foreach sram,$(PART_SRAMS) $(TOP_SRAMS),--macro $(SRAM_MODEL_DIR)/$(sram).v)
PART_CHAINS = --top lpc_part --chains 4 --clock 0-3=clk
TOP_CHAINS = --top lpc_top --chains 20 --clock 0-18=clk --clock 19=pclk

RTL_FILES = $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/part/*.sv)) $(sort $(wildcard rtl/top/*.sv))
SCAN_BENCH = tests/sim/scan_watch.sv

# The four-state runs read the committed RTL, bench and the top's synthesized
# netlist, or on a changed top the copy of the RTL and bench that its patch
# was applied to (make eco ECO=NAME) and a netlist synthesized from that
# copy. The bench reads the ID register, so it must be the changed one too.
FOURSTATE_COPY = $(BUILD)/eco/src
FOURSTATE_RTL_DIR ?= $(if $(TOP_TAG),$(FOURSTATE_COPY)/rtl,rtl)
FOURSTATE_RTL ?= $(foreach folder,lib part top,$(sort $(wildcard $(FOURSTATE_RTL_DIR)/$(folder)/*.sv)))
FOURSTATE_BENCH ?= $(if $(TOP_TAG),$(FOURSTATE_COPY)/tests/sim/fourstate_tb.sv,tests/sim/fourstate_tb.sv)
FOURSTATE_TRACKED ?= $(if $(TOP_TAG),rtl tests eco,rtl)
FOURSTATE_TOP_NETLIST ?= $(BUILD)/$(TOP_BUILD)/synth.v

# write_list: file, paths
write_list = mkdir -p $(dir $(1)) && printf '%s\n' $(2) > $(1)

.PHONY: sim-fourstate sim-fourstate-netlist sim-scan-part sim-scan-top sim-cases check-gating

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

# Clock gate pulses on the main bench's workload run, counted by a monitor
# bound into both levels and judged against the gate table
GATING = $(SIM_BUILD)/gating
GATING_BENCH = tb/lpc_ref_pkg.sv tb/lpc_tb.sv tests/power/gate_monitor.sv

check-gating:
	@rm -rf $(GATING) $(GATING).txt
	@$(call write_list,$(GATING)/sources.f,$(ALL_SRAM_MODELS) $(RTL_FILES) $(GATING_BENCH))
	$(PYTHON) scripts/power/gate_check.py --table doc/power_gates.csv \
		--events doc/power_gate_events.csv --rtl rtl --log $(GATING)/sim.log \
		--report $(GATING).txt -- $(call sim_command,$(GATING),lpc_tb,+test=workload)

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
	$(foreach fault,$(SCAN_FAULTS),$(call scan_case,$(fault))$(newline))
	@if $(SCAN_TRACE) $(PART_MACROS) $(PART_CHAINS) --report $(SIM_CASES)/break_chains.txt \
		--header $(SIM_CASES)/break_chains.svh $(SIM_CASES)/scan_break/netlist.v > $(SIM_CASES)/break_chains.log 2>&1; \
		then echo "sim-cases: the chain trace passed a broken chain"; exit 1; fi
	@grep -q "^ERROR chain 1: .* reaches flop .*, flop " $(SIM_CASES)/break_chains.txt \
		|| { echo "sim-cases: the chain trace failed on the broken chain for another reason"; \
		cat $(SIM_CASES)/break_chains.log; exit 1; }
	@echo "sim-cases: the chain trace rejects the broken chain as it must"

define newline


endef

# fourstate_case: name of a patch in tests/cases, applied to a copy of rtl/
define fourstate_case
	rm -rf $(SIM_CASES)/fourstate_$(1)
	mkdir -p $(SIM_CASES)/fourstate_$(1)
	cp -r rtl $(SIM_CASES)/fourstate_$(1)/rtl
	cd $(SIM_CASES)/fourstate_$(1) && patch -p1 --quiet < $(CURDIR)/tests/cases/sim_fourstate_$(1).patch
	$(call write_list,$(SIM_CASES)/fourstate_$(1)/sources.f,$(ALL_SRAM_MODELS) \
		$(addprefix $(SIM_CASES)/fourstate_$(1)/,$(RTL_FILES)) tests/sim/fourstate_tb.sv)
	$(call sim_run,Four-state run of lpc_top with sim_fourstate_$(1).patch,$(SIM_CASES)/fourstate_$(1),fourstate_tb,\
		FOURSTATE PASS,+blocks=2,--expect-failure "$(fourstate_expect_$(1))")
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
