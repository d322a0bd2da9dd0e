# ALAMOSA-LPC build

BUILD = build
PYTHON ?= python3
THREADS ?= 4
PDK_ROOT ?= /opt/pdk
SIGNOFF_SDC_DIR ?= /opt/signoff

.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

# Process kit
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIBS = $(sort $(wildcard $(KIT)/sg13g2_stdcell/lib/*.lib))
SLOW_LIB = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
TECH_LEF = $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF = $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
slow_srams = $(foreach sram,$(1),$(KIT)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
PART_SRAM_LIBS = $(call slow_srams,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist)
TOP_SRAM_LIBS = $(call slow_srams,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist)
R32_SRAM_LIBS = $(call slow_srams,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist)

# Sources of each level
# Files of the 32-repeater top end in _r32 and stay out of the 64-repeater levels,
# whose source lists stay those of release 2.1
LIB_FILES = $(sort $(filter-out %_r32.sv,$(wildcard rtl/lib/*.sv)))
PART_FILES = $(LIB_FILES) $(sort $(wildcard rtl/part/*.sv))
TOP_FILES = $(LIB_FILES) $(sort $(filter-out %_r32.sv,$(wildcard rtl/top/*.sv))) rtl/part/lpc_part.sv
R32_FILES = $(sort $(filter-out rtl/lib/lpc_sram_hist.sv,$(wildcard rtl/lib/*.sv))) \
	$(sort $(filter-out rtl/top/lpc_top.sv rtl/top/probe_hist.sv,$(wildcard rtl/top/*.sv))) rtl/part/lpc_part.sv
PART_SOURCES = $(BUILD)/lpc_part/sources.txt
TOP_SOURCES = $(BUILD)/lpc_top/sources.txt
R32_SOURCES = $(BUILD)/lpc_top_r32/sources.txt
PART_SDC = $(addprefix constraints/lpc_part_,func.sdc func_g128.sdc func_common.sdc shift.sdc ports.sdc)
TOP_SDC = $(addprefix constraints/lpc_top_,func.sdc func_g128.sdc func_common.sdc shift.sdc ports.sdc)
R32_CONSTRAINTS = $(addprefix constraints/lpc_top_r32_,func.sdc func_g128.sdc shift.sdc) $(TOP_SDC)

# The top times its partitions by this view once the layout has written one
PART_VIEW_LIB ?=

# Approved cells
CELLS = $(BUILD)/cells

.PHONY: help cells check-cells synth-part synth-top synth-r32 equiv-part equiv-place-part FORCE

help:
	@echo "make cells          approved cell list from the installed Liberty ($(CELLS)/approved.txt, dont_use.txt)"
	@echo "make check-cells    the cell list and netlist checks on their bad inputs in tests/cases"
	@echo "make synth-part     synthesis of lpc_part ($(BUILD)/lpc_part/synth.v)"
	@echo "make synth-top      synthesis of lpc_top, partitions as black boxes ($(BUILD)/lpc_top/synth.v)"
	@echo "make layout         every level to GDS: lpc_part with its views, lpc_top and lpc_top_r32 (place-r32, route-r32, views-r32 alone)"
	@echo "make check-base-defs  the partition's routed DEF against release 2.1's digest (eco/defs_2.1.tsv)"
	@echo "make eco-base       lpc_top's routed DEF and GDS against release 4.0's digests (eco/base_4.0.tsv)"
	@echo "make eco-base-r32   the derivative's routed DEF and GDS against release 4.0's digests (eco/base_r32_4.0.tsv)"
	@echo "make eco-digests    both tops' digests written afresh from the build, after a new layout of a base"
	@echo "make synth-r32      synthesis of the 32-repeater top lpc_top_r32, partitions as black boxes ($(BUILD)/lpc_top_r32/synth.v)"
	@echo "make equiv-part     equivalence of the lpc_part netlist with its RTL"
	@echo "make equiv-place-part  the same for its netlist after global placement"
	@echo "make ci             the landing checks that CI runs (about 20 minutes)"
	@echo "make check-fold     each top's RTL proved equal at its ports to release 3.2's patched RTL, ID made equal (check-fold-case: its bad inputs)"
	@echo "make handoff        GDS, LEF, Liberty, netlist, SPEF, SDC, pin order, spare list and cell list of every level; with TOP_BUILD=PRODUCT_eco ECO=NAME a changed top with its masks against its base and its change list"
	@echo "make check-antenna-strict  the kit's antenna deck, made stricter at diodes, on the routed top"
	@echo "make check-handoff-sdc  the standalone hand-off constraints timed against the sign-off figures"
	@echo "make power-breakdown  power by group, unit and clock gate of each sign-off run ($(BUILD)/checks/power/NAME.rst)"
	@echo "make power-idle     idle power of both levels at both grades, the clocks running after reset"
	@echo "make power-whole    power of all six configurations over the whole workload, beside sign-off's steady window ($(BUILD)/checks/power/whole.rst)"
	@echo "make power-supply   supply current and power of every level and block at the typical, fast and slow corners ($(BUILD)/checks/power/supply.rst)"
	@echo "make power-supply-partitions  each partition instance's power from its own activity in netlist runs of both tops' workload"
	@echo "With TOP_BUILD=lpc_top_eco or lpc_top_r32_eco ECO=NAME both read the changed top, its patched sources and SUPPLY_SIGNOFF's runs"
	@echo "make check-em       current density of the grid, the clock trees and the busiest nets of every level at both grades"
	@echo "make eco ECO=NAME   metal-only change eco/NAME.logic on the routed lpc_top, checked against eco/base_4.0.tsv ($(BUILD)/lpc_top_eco)"
	@echo "make eco ECO=NAME ECO_PRODUCT=lpc_top_r32  the same on the derivative, eco/NAME_r32.logic against eco/base_r32_4.0.tsv ($(BUILD)/lpc_top_r32_eco)"
	@echo "make eco-allocate ECO=NAME  the change's spares and connections afresh (eco/NAME.tsv, eco/NAME_spares.tsv; _r32 for the derivative)"
	@echo "make eco-paths ECO=NAME  every path through the change, worst setup and hold per net"
	@echo "make eco-source ECO=NAME  the patched copy of the RTL, bench and model alone ($(BUILD)/eco/src), for a change that brings eco/NAME.patch"
	@echo "make check-antenna-strict-changed TOP_BUILD=PRODUCT_eco ECO=NAME  the strict antenna deck on a changed top"
	@echo "make signoff        clean rebuild of every level to GDS, the base checks, the sign-off command on all six configurations, the own checks, fold proofs and hand-off"
	@echo "With TOP_BUILD=lpc_top_eco ECO=NAME (or lpc_top_r32_eco) the own checks, simulations and hand-off read that changed top"
	@echo "Variables: THREADS=$(THREADS) PDK_ROOT=$(PDK_ROOT) PART_VIEW_LIB=$(PART_VIEW_LIB)"

cells: $(CELLS)/approved.txt

$(CELLS)/approved.txt $(CELLS)/dont_use.txt $(CELLS)/cells.tsv &: scripts/cells/cell_list.py scripts/cells/liberty.py $(CELL_LIBS)
	$(PYTHON) scripts/cells/cell_list.py --lib $(SLOW_LIB) --also $(CELL_LIBS) --out $(CELLS)

$(CELLS)/scan_view.lib $(CELLS)/scan_pins.txt &: scripts/cells/scan_view.py scripts/cells/liberty.py $(CELLS)/approved.txt $(SLOW_LIB)
	$(PYTHON) scripts/cells/scan_view.py --lib $(SLOW_LIB) --approved $(CELLS)/approved.txt \
		--out $(CELLS)/scan_view.lib --pins $(CELLS)/scan_pins.txt

# expect_failure: name, command, text that the failure must print
define expect_failure
	@mkdir -p $(CELLS)/cases
	@if $(2) > $(CELLS)/cases/$(1).log 2>&1; then echo "check-cells: $(1) passed but must fail"; exit 1; fi
	@grep -qF "$(3)" $(CELLS)/cases/$(1).log \
		|| { echo "check-cells: $(1) failed for another reason"; cat $(CELLS)/cases/$(1).log; exit 1; }
	@echo "check-cells: $(1) fails as it must"
endef

NETLIST_CHECK = $(PYTHON) scripts/cells/check_netlist.py --approved $(CELLS)/approved.txt \
	--library $(CELLS)/cells.tsv --macro 'RM_IHPSG13_*'

check-cells: $(CELLS)/approved.txt
	$(call expect_failure,unknown_kind,$(PYTHON) scripts/cells/cell_list.py --lib tests/cases/cells_unknown_kind.lib \
		--out $(CELLS)/cases/unknown_kind,case_toggle_1 has a state table but is no clock gate)
	$(call expect_failure,broken,$(PYTHON) scripts/cells/cell_list.py --lib tests/cases/cells_broken.lib \
		--out $(CELLS)/cases/broken,group pin is never closed)
	$(call expect_failure,bad_netlist,$(NETLIST_CHECK) tests/cases/cells_bad_netlist.v,cells_bad/u_pick is sg13g2_mux4_1)
	@grep -qF "cells_bad/u_hold is sg13g2_dfrbpq_1" $(CELLS)/cases/bad_netlist.log
	$(NETLIST_CHECK) tests/cases/cells_good_netlist.v

synth-part: $(BUILD)/lpc_part/synth.v

synth-top: $(BUILD)/lpc_top/synth.v

synth-r32: $(BUILD)/lpc_top_r32/synth.v

# Each list changes only when a file joins or leaves its level
$(PART_SOURCES): SOURCE_FILES = $(PART_FILES)
$(TOP_SOURCES): SOURCE_FILES = $(TOP_FILES)
$(R32_SOURCES): SOURCE_FILES = $(R32_FILES)
$(PART_SOURCES) $(TOP_SOURCES) $(R32_SOURCES): FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(SOURCE_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

-include flow/layout.mk
-include checks.mk
-include antenna.mk
-include sim.mk
-include handoff.mk
-include eco.mk
-include power.mk
-include em.mk
include tools/tools.mk

# Landing checks, as CI runs them
.PHONY: ci signoff
ci:
	bash scripts/ci.sh

# Hand-off views of every level for chip integration, from the routed build
# as it stands. The flow merges a GDS afresh whenever it is called, which
# would relay the top, so this target calls no layout step: run make layout
# or make signoff first. The commit and run come from the make signoff run
# that built the layouts, when there was one. With TOP_BUILD=PRODUCT_eco
# ECO=NAME the top is that product's metal-only change, handed over with the
# partition, its masks, its connection list and its change figures, in a
# folder of its own.
HANDOFF = $(BUILD)/handoff$(TOP_TAG)
HANDOFF_COMMIT = $(shell cat $(BUILD)/commit.txt 2>/dev/null || \
	{ git rev-parse --short HEAD; git diff --quiet HEAD || echo "with uncommitted changes"; } | paste -sd' ')
HANDOFF_RUN = $(shell cat $(BUILD)/run.txt 2>/dev/null || echo make handoff)
HANDOFF_CORNERS = slow typ fast
handoff_views = $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(level)/,$(level).gds $(level).lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(level)_$(corner).lib $(level)_$(corner).spef) \
	$(level)_logical.v $(level)_routed.v $(level)_routed_pg.v \
	$(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),sdc/$(level)_$(mode)_$(corner).sdc)) \
	$(level)_pin_order.txt $(level)_spares.tsv)) $(addprefix cells/,approved.txt dont_use.txt cell_list.py liberty.py) \
	$(if $(TOP_TAG),$(addprefix $(CHANGED_TOP)/,$(CHANGED_TOP)_masks.tsv $(CHANGED_TOP)_changes.tsv eco/$(notdir $(TOP_ECO_LIST))))

.PHONY: handoff
handoff: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_inputs,$(level))) \
		$(CELLS)/approved.txt handoff-sdc handoff-spares $(if $(TOP_TAG),handoff-masks handoff-changes)
	rm -rf $(HANDOFF)
	$(foreach level,$(HANDOFF_LEVELS),mkdir -p $(HANDOFF)/$(level)/sdc && \
		cp $(BUILD)/$(call level_build,$(level))/final.gds $(HANDOFF)/$(level)/$(level).gds && \
		cp $(BUILD)/$(call level_build,$(level))/final.v $(HANDOFF)/$(level)/$(level)_logical.v && \
		cp $(BUILD)/$(call level_build,$(level))/routed.v $(HANDOFF)/$(level)/$(level)_routed.v && \
		cp $(BUILD)/$(call level_build,$(level))/routed_pg.v $(HANDOFF)/$(level)/$(level)_routed_pg.v && \
		cp $(BUILD)/$(call level_build,$(level))/spef/$(level)_*.spef $(BUILD)/$(call level_build,$(level))/views/$(level).lef \
			$(BUILD)/$(call level_build,$(level))/views/$(level)_*.lib $(HANDOFF)/$(level)/ && \
		cp $(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),$(HANDOFF_SDC_DIR)/$(level)_$(mode)_$(corner).sdc)) \
			$(HANDOFF)/$(level)/sdc/ && \
		cp flow/$(level)/pins.txt $(HANDOFF)/$(level)/$(level)_pin_order.txt && \
		cp $(HANDOFF_SPARES_DIR)/$(level)_spares.tsv $(HANDOFF)/$(level)/ &&) true
	$(if $(TOP_TAG),mkdir -p $(HANDOFF)/$(CHANGED_TOP)/eco && cp $(TOP_ECO_LIST) $(HANDOFF)/$(CHANGED_TOP)/eco/ && \
		cp $(HANDOFF_MASKS_DIR)/$(CHANGED_TOP)_masks.tsv $(HANDOFF_CHANGES) $(HANDOFF)/$(CHANGED_TOP)/)
	mkdir -p $(HANDOFF)/cells
	cp $(CELLS)/approved.txt $(CELLS)/dont_use.txt scripts/cells/cell_list.py scripts/cells/liberty.py $(HANDOFF)/cells/
	$(PYTHON) scripts/handoff/manifest.py --folder $(HANDOFF) --commit "$(HANDOFF_COMMIT)" --run "$(HANDOFF_RUN)" \
		--expect $(handoff_views) --out $(HANDOFF)/MANIFEST.tsv
	@cat $(HANDOFF)/MANIFEST.tsv | cut -f1,2,4,5
	$(if $(TOP_TAG),@grep -E '^(lef|pin_order)\s' $(HANDOFF_CHANGES) | cut -f1$(comma)2 | sed 's/^/$(CHANGED_TOP) /')

# The manifest on a bad hand-off (one view missing and one empty), the
# spare list of a level that holds only part of its planned spares, and the
# mask comparison's cases (handoff.mk)
HANDOFF_CASE = $(BUILD)/handoff_cases

.PHONY: check-handoff-cases
check-handoff-cases: check-handoff-masks-cases
	@rm -rf $(HANDOFF_CASE) && mkdir -p $(HANDOFF_CASE)/bad/lpc_part
	@echo VERSION 5.8 > $(HANDOFF_CASE)/bad/lpc_part/lpc_part.lef
	@touch $(HANDOFF_CASE)/bad/lpc_part/lpc_part_fast.lib
	@if $(PYTHON) scripts/handoff/manifest.py --folder $(HANDOFF_CASE)/bad --commit case --run case \
		--expect lpc_part/lpc_part.lef lpc_part/lpc_part_fast.lib lpc_part/lpc_part.gds \
		--out $(HANDOFF_CASE)/MANIFEST.tsv > $(HANDOFF_CASE)/bad.log 2>&1; then \
		echo "check-handoff-cases: the bad hand-off passed but must fail"; exit 1; fi
	@grep -qF "lpc_part/lpc_part.gds is missing" $(HANDOFF_CASE)/bad.log
	@grep -qF "lpc_part/lpc_part_fast.lib is empty" $(HANDOFF_CASE)/bad.log
	@test ! -e $(HANDOFF_CASE)/MANIFEST.tsv
	@echo "check-handoff-cases: the bad hand-off fails as it must"
	@if $(PYTHON) scripts/handoff/spares.py --level lpc_part --plan tests/cases/handoff_spares_plan.tsv \
		--def tests/cases/handoff_spares_missing.def --netlist tests/cases/handoff_spares_missing.v \
		--out $(HANDOFF_CASE)/spares.tsv > $(HANDOFF_CASE)/spares.log 2>&1; then \
		echo "check-handoff-cases: the partial spare group passed but must fail"; exit 1; fi
	@grep -qF "spare_g00_inv1 is planned but not in tests/cases/handoff_spares_missing.def" $(HANDOFF_CASE)/spares.log \
		|| { echo "check-handoff-cases: the partial spare group failed for another reason"; \
		cat $(HANDOFF_CASE)/spares.log; exit 1; }
	@test ! -e $(HANDOFF_CASE)/spares.tsv
	@echo "check-handoff-cases: the partial spare group fails as it must"

# Clean rebuild of every level, the sign-off command and the own checks
signoff:
	bash scripts/signoff.sh
