# Physical and timing checks of our own, beside sign-off

# The routed top that the checks, simulations and hand-off read, and its
# sign-off report folder. A changed top of either product (TOP_BUILD=lpc_top_eco
# or lpc_top_r32_eco, with ECO=NAME) is read alone with the list of
# connections that its change makes, and its reports are written apart from
# the base's. CHANGED_TOP is the product whose top it is.
TOP_BUILD ?= lpc_top
TOP_SIGNOFF ?= $(TOP_BUILD)
TOP_TAG = $(if $(filter lpc_top,$(TOP_BUILD)),,_$(notdir $(TOP_BUILD)))
CHANGED_TOP = $(if $(TOP_TAG),$(if $(filter lpc_top_r32%,$(notdir $(TOP_BUILD))),lpc_top_r32,lpc_top))
TOP_ECO_LIST ?= $(if $(TOP_TAG),eco/$(ECO)$(if $(filter lpc_top_r32,$(CHANGED_TOP)),_r32).tsv)
ifneq ($(filter eco/.tsv eco/_r32.tsv,$(strip $(TOP_ECO_LIST))),)
$(error TOP_BUILD=$(TOP_BUILD) is a changed top: name its change with ECO=NAME, or its list with TOP_ECO_LIST)
endif
level_build = $(if $(filter $(or $(CHANGED_TOP),lpc_top),$(1)),$(TOP_BUILD),$(1))
level_signoff = $(if $(filter $(or $(CHANGED_TOP),lpc_top),$(1)),$(TOP_SIGNOFF),$(1))

CHECKS = $(BUILD)/checks
CHECK_STAGE ?= final
CHECK_REPORTS = $(CHECKS)/$(CHECK_STAGE)$(TOP_TAG)
CHECK_PYTHON ?= $(or $(PYTHON_EXE),python3)
TIMER ?= sta
ESTIMATOR ?= openroad

# Levels. The derivative top lpc_top_r32 places the same partition twice. A
# changed top is checked with the partition alone, since the other product's
# base has its own run.
TOPS ?= $(or $(CHANGED_TOP),lpc_top lpc_top_r32)
LEVELS = lpc_part $(TOPS)
level_lefs = $(level_lefs_$(1))
level_lefs_lpc_part = $(PART_LEFS)
level_lefs_lpc_top = $(TOP_LEFS)
level_lefs_lpc_top_r32 = $(R32_LEFS)
partitions_lpc_top = 4
partitions_lpc_top_r32 = 2
level_suffix = $(if $(filter lpc_top,$(1)),,_$(1))
FLOORPLAN_CHECK ?= $(PYTHON) scripts/floorplan/check_floorplan.py

comma := ,

# Limits of the specification
HOLD_LIMIT_PCT = 10
CHANNEL_MAX_UM = 25
IR_TOTAL_PCT = 3.0

# The kit's recommended TopMetal2 rule (TM2.bR)
TM2_WIDE_UM = 5
TM2_RUN_UM = 50
TM2_SPACE_UM = 5

# Inputs by stage. The final check reads the routed levels, as complete
# netlists with every physical cell, and the parasitics that sign-off
# extracted from them (override FINAL_SPEF to read others). The
# placed stage is for trials before routing: netlists and parasitics are
# estimated from each level's placement, and the clocks are ideal.
# Every mode reads the 115.2 MHz runs' parasitics, the 128 MHz functional
# mode too: both grades' runs extract the one layout at the same corners, so
# their parasitics are the same, and one set keeps all modes on the same wires.
FINAL_SPEF ?= $(BUILD)/signoff/$(call level_signoff,$(1))/parasitics/$(2).spef
ifeq ($(CHECK_STAGE),final)
check_def = $(BUILD)/$(call level_build,$(1))/final.def
check_netlist = $(BUILD)/$(call level_build,$(1))/routed.v
check_spef = $(call FINAL_SPEF,$(1),$(2))
FLAT_CLOCKS = propagated
FLAT_PARASITICS = extracted
else ifeq ($(CHECK_STAGE),placed)
check_def = $(call PLACED_DEF,$(1))
check_netlist = $(CHECKS)/estimate/$(1).v
check_spef = $(CHECKS)/estimate/$(1).spef
FLAT_CLOCKS = ideal
FLAT_PARASITICS = estimated
else
$(error CHECK_STAGE must be final or placed, not $(CHECK_STAGE))
endif

# Libraries of a corner. The standard cells are the layout platform's copy,
# which the layout and sign-off read; the kit's own copy is a later revision
# with other delays. The SRAMs have no fast view at -40 C, so their -55 C view
# stands in.
CHECK_SRAMS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
	RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
FLAT_CORNERS = slow_1p08V_125C fast_1p32V_m40C
sram_corner_slow_1p08V_125C = slow_1p08V_125C
sram_corner_fast_1p32V_m40C = fast_1p32V_m55C
corner_libs = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(1).lib \
	$(foreach sram,$(CHECK_SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_$(sram_corner_$(1)).lib)

# Fail at once on a missing input: $(1) files
define need
	@for file in $(1); do [ -f "$$file" ] || { echo "$@: $$file is missing"; exit 1; }; done
endef

# Run a check into its report and show it, keeping its verdict: $(1) report, $(2) command
define judged
	@mkdir -p $(dir $(1))
	@( $(2) ) > $(1) 2>&1; status=$$?; cat $(1); exit $$status
endef

# Speed grades by clk in MHz
# Both are signed off on the one layout. The 128 MHz grade's sign-off
# configurations, limits and functional SDC carry the suffix _g128, and its
# runs still name their functional mode func.
GRADES = 115 128
grade_suffix_115 =
grade_suffix_128 = _g128
grade_title_115 = 115.2 MHz grade
grade_title_128 = 128 MHz grade
grade_signoff = $(call level_signoff,$(1))$(grade_suffix_$(2))
grade_report = $(BUILD)/signoff/$(call grade_signoff,$(1),$(2))/report.json

OWN_CHECKS = check-flat-timing check-hold-area check-channels check-topmetal2 check-ir-share \
	check-approved-cells check-utilization check-spares check-gating check-proofs check-em

.PHONY: own-checks check-own-cases $(OWN_CHECKS)

# Every check on the final layout; each one runs, and any failure fails the target
# Proofs that a surviving mutant changes nothing at the ports (tests/proofs),
# on a changed top those of the patched copy
check-proofs:
	PROOF_WORK=$(abspath $(BUILD))/proofs$(TOP_TAG) sh $(if $(TOP_TAG),$(FOURSTATE_COPY)/)tests/proofs/run.sh

# The kit's antenna deck, made stricter at diodes, on a changed top of either
# product (antenna.mk runs the bases)
.PHONY: check-antenna-strict-changed
check-antenna-strict-changed:
	@[ -n "$(TOP_TAG)" ] || { echo "$@: name a changed top with TOP_BUILD=PRODUCT_eco ECO=NAME"; exit 1; }
	$(call antenna_strict,$(CHANGED_TOP),antenna_strict$(TOP_TAG),$(TOP_BUILD))

own-checks:
	@failed=""; for check in $(OWN_CHECKS); do \
		echo "== $$check"; $(MAKE) --no-print-directory $$check CHECK_STAGE=final || failed="$$failed $$check"; done; \
	[ -z "$$failed" ] || { echo "own-checks failed:$$failed"; exit 1; }; echo "own-checks passed"

# Flat timing

# Each grade's functional SDC, and shift, which both grades share
FLAT_MODES = func func_g128 shift

# Netlist and parasitics of a placed level: $(1) level, $(2) its LEF files
define estimate
	@mkdir -p $(CHECKS)/estimate
	ESTIMATE_LEFS="$(2)" ESTIMATE_LIBS="$(call corner_libs,slow_1p08V_125C)" ESTIMATE_DEF=$< \
	ESTIMATE_RC=$(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl \
	ESTIMATE_SPEF=$(CHECKS)/estimate/$(1).spef ESTIMATE_NETLIST=$(CHECKS)/estimate/$(1).v \
		$(ESTIMATOR) -no_init -no_splash -threads $(THREADS) -exit scripts/checks/estimate_parasitics.tcl \
		> $(CHECKS)/estimate/$(1).log 2>&1 || { tail $(CHECKS)/estimate/$(1).log; exit 1; }
endef

PLACED_DEF = $(BUILD)/$(1)/flow/results/ihp-sg13g2/$(1)/base/3_place.def

$(CHECKS)/estimate/lpc_part.v $(CHECKS)/estimate/lpc_part.spef &: $(call PLACED_DEF,lpc_part) \
		scripts/checks/estimate_parasitics.tcl
	$(call estimate,lpc_part,$(PART_LEFS))

$(CHECKS)/estimate/lpc_top.v $(CHECKS)/estimate/lpc_top.spef &: $(call PLACED_DEF,lpc_top) \
		scripts/checks/estimate_parasitics.tcl
	$(call estimate,lpc_top,$(TOP_LEFS))

$(CHECKS)/estimate/lpc_top_r32.v $(CHECKS)/estimate/lpc_top_r32.spef &: $(call PLACED_DEF,lpc_top_r32) \
		scripts/checks/estimate_parasitics.tcl
	$(call estimate,lpc_top_r32,$(R32_LEFS))

# One timer session: $(1) top, $(2) mode, $(3) corner. A session that fails
# leaves no report, which the judge then finds missing.
flat_dir = $(CHECK_REPORTS)/flat$(call level_suffix,$(1))

define flat_session
FLAT_LIBS="$(call corner_libs,$(3))" \
	FLAT_NETLISTS="$(call check_netlist,$(1)) $(call check_netlist,lpc_part)" \
	FLAT_TOP=$(1) FLAT_PARTITIONS=$(partitions_$(1)) \
	FLAT_TOP_SPEF=$(call check_spef,$(1),$(3)) FLAT_PART_SPEF=$(call check_spef,lpc_part,$(3)) \
	FLAT_SDC=constraints/$(1)_$(2).sdc FLAT_MODE=$(2) FLAT_CORNER=$(3) \
	FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_PARASITICS=$(FLAT_PARASITICS) FLAT_REPORT=$(call flat_dir,$(1))/$(2)_$(3).txt \
	$(TIMER) -no_init -threads $(THREADS) -exit scripts/checks/flat_timing.tcl \
	> $(call flat_dir,$(1))/$(2)_$(3).log 2>&1 || tail -3 $(call flat_dir,$(1))/$(2)_$(3).log;
endef

flat_reports = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_dir,$(1))/$(mode)_$(corner).txt))
flat_report = $(CHECK_REPORTS)/flat_timing$(call level_suffix,$(1)).txt

# Every top is judged, each into its own report, before the target fails
check-flat-timing: $(if $(filter placed,$(CHECK_STAGE)),$(foreach level,$(LEVELS),$(call check_spef,$(level))))
	$(call need,$(foreach level,$(LEVELS),$(call check_netlist,$(level)) \
		$(foreach corner,$(FLAT_CORNERS),$(call check_spef,$(level),$(corner)))))
	@$(foreach top,$(TOPS),rm -rf $(call flat_dir,$(top)) && mkdir -p $(call flat_dir,$(top)) &&) true
	@$(foreach top,$(TOPS),$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
		$(call flat_session,$(top),$(mode),$(corner)))))
	@status=0; $(foreach top,$(TOPS),echo "== $(top)"; \
		$(PYTHON) scripts/checks/flat_judge.py --partitions $(partitions_$(top)) \
			$(if $(filter final,$(CHECK_STAGE)),--final) $(call flat_reports,$(top)) > $(call flat_report,$(top)) 2>&1 \
			|| status=1; cat $(call flat_report,$(top));) exit $$status

# Hold cells

CHECK_MACROS = --macro 'RM_IHPSG13_*' --macro lpc_part

check-hold-area: $(CELLS)/cells.tsv
	$(call need,$(foreach level,$(LEVELS),$(call check_def,$(level))))
	$(call judged,$(CHECK_REPORTS)/hold_area.txt,status=0; $(foreach level,$(LEVELS),\
		$(PYTHON) scripts/checks/hold_area.py --level $(level) --def $(call check_def,$(level)) \
		--library $(CELLS)/cells.tsv $(CHECK_MACROS) --limit $(HOLD_LIMIT_PCT) || status=1;) exit $$status)

# Plain channels beside the partitions. The derivative's hub lies between its
# two partitions, so that level must show no channel between partitions.
channels_between_lpc_top_r32 = --between 0

check-channels:
	$(call need,$(foreach top,$(TOPS),$(call check_def,$(top)) flow/$(top)/config.mk $(call level_lefs,$(top))))
	$(call judged,$(CHECK_REPORTS)/channels.txt,status=0; $(foreach top,$(TOPS),echo "== $(top)"; \
		$(PYTHON) scripts/checks/channels.py --def $(call check_def,$(top)) --config flow/$(top)/config.mk \
			--lef $(call level_lefs,$(top)) --max $(CHANNEL_MAX_UM) $(channels_between_$(top)) || status=1;) exit $$status)

# TopMetal2 spacing, on the top's layout only, since the partitions stop at TopMetal1

KIT_LAYERS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
TOPMETAL2_CHECK = $(CHECK_PYTHON) scripts/checks/topmetal2.py --layers $(KIT_LAYERS) \
	--width $(TM2_WIDE_UM) --run $(TM2_RUN_UM) --space $(TM2_SPACE_UM)

check-topmetal2:
	$(call need,$(foreach top,$(TOPS),$(BUILD)/$(call level_build,$(top))/final.gds) $(KIT_LAYERS))
	$(call judged,$(CHECK_REPORTS)/topmetal2.txt,status=0; $(foreach top,$(TOPS),echo "== $(top)"; \
		$(TOPMETAL2_CHECK) --gds $(BUILD)/$(call level_build,$(top))/final.gds || status=1;) exit $$status)

# Static IR drop of the partition and each top from their sign-off reports,
# at each grade against that grade's limits: $(1) grade, $(2) top. Every
# top and grade is judged, each into its own report, before the target fails.

IR_SHARE_CHECK = $(PYTHON) scripts/checks/ir_share.py --total $(IR_TOTAL_PCT)
ir_limits = --part-limits signoff/lpc_part$(grade_suffix_$(1)).limits.toml \
	--top-limits signoff/$(or $(2),lpc_top)$(grade_suffix_$(1)).limits.toml
ir_share_report = $(CHECK_REPORTS)/ir_share$(call level_suffix,$(2))$(grade_suffix_$(1)).txt

check-ir-share:
	@mkdir -p $(CHECK_REPORTS)
	@status=0; $(foreach top,$(TOPS),$(foreach grade,$(GRADES),echo "== $(top), $(grade_title_$(grade))"; \
		$(IR_SHARE_CHECK) $(call ir_limits,$(grade),$(top)) --part $(call grade_report,lpc_part,$(grade)) \
			--top $(call grade_report,$(top),$(grade)) > $(call ir_share_report,$(grade),$(top)) 2>&1 || status=1; \
		cat $(call ir_share_report,$(grade),$(top));)) exit $$status

# Approved cells in every level's netlist, with the count of masters: $(1)
# level, $(2) netlist, $(3) DEF whose instances the netlist must all hold
define cell_count
echo "$(1): $(2)"; $(NETLIST_CHECK) $(if $(filter lpc_top lpc_top_r32,$(1)),--macro lpc_part) $(if $(3),--def $(3)) $(2) \
	> $(CHECKS)/$(1)_cells.log 2>&1 \
	|| status=1; cat $(CHECKS)/$(1)_cells.log; \
	awk -v level=$(1) '/^ +[0-9]+  [^ ]+$$/ { if ($$2 ~ /^(RM_IHPSG13_|lpc_part$$)/) macros++; else cells++ } \
		END { printf "%s: %d cell masters, %d macro masters\n", level, cells, macros }' $(CHECKS)/$(1)_cells.log;
endef

check-approved-cells: $(CELLS)/approved.txt $(CELLS)/cells.tsv \
		$(if $(filter placed,$(CHECK_STAGE)),$(foreach level,$(LEVELS),$(call check_netlist,$(level))))
	$(call need,$(foreach level,$(LEVELS),$(call check_netlist,$(level))))
	$(call judged,$(CHECK_REPORTS)/approved_cells.txt,status=0; \
		$(foreach level,$(LEVELS),$(call cell_count,$(level),$(call check_netlist,$(level)),$(if \
		$(filter final,$(CHECK_STAGE)),$(call check_def,$(level))))) exit $$status)

# Partition utilization by the floorplan check's definition; only its utilization line counts here

UTILIZATION_CONFIG ?= flow/lpc_part/config.mk

check-utilization:
	$(call need,$(call check_def,lpc_part) $(PART_LEFS))
	@mkdir -p $(CHECK_REPORTS)
	-@$(FLOORPLAN_CHECK) --level lpc_part --def $(call check_def,lpc_part) --lef $(PART_LEFS) \
		--config $(UTILIZATION_CONFIG) --targets flow/lpc_part/targets.toml --stage $(CHECK_STAGE) \
		> $(CHECK_REPORTS)/floorplan_lpc_part.txt 2>&1
	$(call judged,$(CHECK_REPORTS)/utilization.txt,grep -E '^(PASS|FAIL|ERROR) ' $(CHECK_REPORTS)/floorplan_lpc_part.txt \
		| grep -E '^[A-Z]+ +utilization:|^ERROR'; grep -qE '^PASS +utilization:' $(CHECK_REPORTS)/floorplan_lpc_part.txt)

# Spare cells against each level's plan

SPARE_CHECK = $(CHECK_PYTHON) scripts/checks/spares.py
spare_lefs = $(PLATFORM_LEF)/sg13g2_stdcell.lef $(filter-out %/sg13g2_tech.lef %/sg13g2_stdcell.lef,$(1))
spare_inputs = --group flow/common/spare_group.tsv --plan flow/$(1)/spares.tsv --grid flow/$(1)/spare_grid.txt

# The changed top's spares that a metal-only change takes into use are those
# on its list; the partition has none in use
check-spares:
	$(call need,$(foreach level,$(LEVELS),$(call check_def,$(level)) $(call check_netlist,$(level))) $(TOP_ECO_LIST))
	$(call judged,$(CHECK_REPORTS)/spares.txt,status=0; $(foreach level,$(LEVELS),\
		$(SPARE_CHECK) --level $(level) --def $(call check_def,$(level)) --netlist $(call check_netlist,$(level)) \
			--lef $(call spare_lefs,$(call level_lefs,$(level))) $(call spare_inputs,$(level)) \
			$(if $(and $(filter $(CHANGED_TOP),$(level)),$(TOP_ECO_LIST)),--eco $(TOP_ECO_LIST)) || status=1;) exit $$status)

# A small level with two groups passes, and fails with a floating input, an
# input on functional logic, a group missing, its register logic out of the
# spares' reach, or no register logic placed. With a change list, a spare
# in use passes, and fails when the list leaves out a spare that is off its
# ties or puts a pin on another net than the layout has. A spare flip-flop in
# use passes, and fails when its output feeds a pin that the list leaves out;
# the derivative's kind of change, with such a flop, fails on a spare off
# its ties that the list leaves out.
SPARE_CASES = $(CHECKS)/cases/spares
spare_case = $(PYTHON) tests/cases/spares_case.py $(SPARE_CASES)/$(1) $(1) && $(SPARE_CHECK) --level case_$(1) \
	--def $(SPARE_CASES)/$(1)/level.def --netlist $(SPARE_CASES)/$(1)/level.v --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
	--group flow/common/spare_group.tsv --plan $(SPARE_CASES)/$(1)/spares.tsv --grid $(SPARE_CASES)/$(1)/spare_grid.txt \
	$(if $(filter in_use unlisted eco_mismatch flop_in_use flop_unlisted r32_unlisted,$(1)),--eco $(SPARE_CASES)/$(1)/eco.tsv)

spares_unlisted_fault = spare_g01_xor/A is driven by ['b'], not by spare_g01_lo1/L_LO, and the ECO list does not name it
spares_eco_mismatch_fault = spare_g00_nand/B is on u_reg_q, but the ECO list puts it on func_d
spares_flop_unlisted_fault = spare_g00_ff0/Q feeds more than the scan chain and the pins that the ECO list puts on it: port y
spares_register_far_fault = register-logic cell u_regs.flag is 85.6 um from the nearest sg13g2_inv_2, over 40 um
spares_register_none_fault = no placed standard cell of the register logic (u_regs) in the DEF

.PHONY: check-spares check-spares-cases
check-spares-cases:
	@mkdir -p $(SPARE_CASES)
	$(call judged,$(SPARE_CASES)/good.log,$(call spare_case,good))
	$(call judged,$(SPARE_CASES)/in_use.log,$(call spare_case,in_use))
	@grep -qF "spare_g00_nand         sg13g2_nand2_2     A=a B=u_reg_q Y=eco_gate" $(SPARE_CASES)/in_use.log \
		|| { echo "spares_in_use: the spare in use is not reported"; exit 1; }
	$(call own_case,spares_floating,$(call spare_case,floating),spare_g01_nand/B is floating)
	$(call own_case,spares_functional,$(call spare_case,functional),spare_g00_mux/S is driven by [('u_logic'$(comma) 'Y')])
	$(call own_case,spares_missing_group,$(call spare_case,missing_group),group g01 is missing from the DEF)
	$(call own_case,spares_register_far,$(call spare_case,register_far),$(spares_register_far_fault))
	$(call own_case,spares_register_none,$(call spare_case,register_none),$(spares_register_none_fault))
	$(call own_case,spares_unlisted,$(call spare_case,unlisted),$(spares_unlisted_fault))
	$(call own_case,spares_eco_mismatch,$(call spare_case,eco_mismatch),$(spares_eco_mismatch_fault))
	$(call judged,$(SPARE_CASES)/flop_in_use.log,$(call spare_case,flop_in_use))
	@grep -qF "spare_g00_ff0          sg13g2_sdfrbpq_1   D=eco_next Q=spare_g00_ff0_q RESET_B=rst_n" $(SPARE_CASES)/flop_in_use.log \
		|| { echo "spares_flop_in_use: the flip-flop in use is not reported"; exit 1; }
	$(call own_case,spares_flop_unlisted,$(call spare_case,flop_unlisted),$(spares_flop_unlisted_fault))
	$(call own_case,spares_r32_unlisted,$(call spare_case,r32_unlisted),$(spares_unlisted_fault))

# The checks on their bad inputs: each must fail, and for the reason given

CHECK_CASES = $(CHECKS)/cases

# $(1) case, $(2) command, $(3) text that the failure must print
define own_case
	@mkdir -p $(CHECK_CASES)
	@if ( $(2) ) > $(CHECK_CASES)/$(1).log 2>&1; then echo "$(1) passed but must fail"; cat $(CHECK_CASES)/$(1).log; exit 1; fi
	@grep -qF "$(3)" $(CHECK_CASES)/$(1).log || { echo "$(1) failed for another reason"; cat $(CHECK_CASES)/$(1).log; exit 1; }
	@echo "check-own-cases: $(1) fails as it must"
endef

PHYSICAL_BAD = tests/cases/cells_physical_bad

check-own-cases: $(CELLS)/approved.txt $(CELLS)/cells.tsv
	$(call own_case,checks_flat_bad,$(PYTHON) scripts/checks/flat_judge.py --final --partitions 4 \
		tests/cases/checks_flat_bad.txt,hold u_part2: -0.0410 ns)
	@grep -qF "not a final check" $(CHECK_CASES)/checks_flat_bad.log
	@grep -qF "hold figures for 3 partitions, not 4" $(CHECK_CASES)/checks_flat_bad.log
	@grep -qF "names in the parasitics that the netlists lack: 2 ANTENNA_1" $(CHECK_CASES)/checks_flat_bad.log
	$(call own_case,checks_flat_missing,FLAT_LIBS= FLAT_NETLISTS=tests/cases/checks_flat_missing.v \
		$(TIMER) -no_init -exit scripts/checks/flat_timing.tcl,checks_flat_missing.v)
	$(call own_case,checks_hold_bad,$(PYTHON) scripts/checks/hold_area.py --level checks_hold_bad \
		--def tests/cases/checks_hold_bad.def --library $(CELLS)/cells.tsv $(CHECK_MACROS) \
		--limit $(HOLD_LIMIT_PCT),4 hold cells)
	@grep -qF "hold4 is sg13g2_nand2_1 (logic), which is no buffer or delay cell" $(CHECK_CASES)/checks_hold_bad.log
	$(call own_case,checks_channels_bad,$(PYTHON) scripts/checks/channels.py --def tests/cases/checks_channels_bad.def \
		--config flow/lpc_top/config.mk --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef tests/cases/checks_channels_bad.lef \
		--max $(CHANNEL_MAX_UM),FAIL  u_part2 west: widest 29.92 um)
	$(call own_case,checks_topmetal2_bad,$(TOPMETAL2_CHECK) --gds tests/cases/checks_topmetal2_bad.txt,1 place where)
	$(call own_case,checks_ir_bad,$(IR_SHARE_CHECK) $(call ir_limits,115) --part tests/cases/checks_ir_part.json \
		--top tests/cases/checks_ir_top.json,FAIL  IR drop: VDD)
	$(call own_case,checks_ir_missing,$(IR_SHARE_CHECK) $(call ir_limits,128) --part tests/cases/checks_ir_part.json \
		--top tests/cases/checks_ir_missing.json,FAIL  IR drop: the check cannot run)
	$(call own_case,checks_cells_bad,status=0; $(call cell_count,checks_cells_bad,tests/cases/cells_bad_netlist.v) \
		exit $$status,checks_cells_bad: 3 cell masters)
	$(call own_case,checks_cells_physical_bad,status=0; $(call cell_count,checks_cells_physical_bad,$(PHYSICAL_BAD).v,\
		$(PHYSICAL_BAD).def) exit $$status,FILLER_0_9 is sg13g2_dlygate4sd3_1$(comma) which is not approved)
	@grep -qF "FILLER_0_17 is not in the netlist" $(CHECK_CASES)/checks_cells_physical_bad.log
	@grep -qF "the netlist holds 8 instances and the DEF 9" $(CHECK_CASES)/checks_cells_physical_bad.log
	$(call own_case,checks_utilization_bad,$(MAKE) --no-print-directory check-utilization CHECK_STAGE=final \
		check_def=tests/cases/floorplan_bad.def UTILIZATION_CONFIG=tests/cases/floorplan_bad.mk \
		CHECK_REPORTS=$(CHECK_CASES)/utilization,FAIL  utilization:)
	$(call own_case,checks_channels_between,$(PYTHON) scripts/checks/channels.py --def tests/cases/checks_channels_bad.def \
		--config flow/lpc_top/config.mk --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef tests/cases/checks_channels_bad.lef \
		--max $(CHANNEL_MAX_UM) --between 0,FAIL  channels between partitions: 2 (u_part0 and u_part1$(comma) u_part2 and u_part3))
	$(call own_case,checks_flat_r32_bad,$(PYTHON) scripts/checks/flat_judge.py --final --partitions 2 \
		tests/cases/checks_flat_bad.txt,hold figures for 3 partitions$(comma) not 2)
	$(call own_case,checks_ir_r32_bad,$(IR_SHARE_CHECK) $(call ir_limits,128,lpc_top_r32) \
		--part tests/cases/checks_ir_part.json --top tests/cases/checks_ir_top.json,FAIL  IR drop: VDD)
	@grep -qF "signoff/lpc_top_r32_g128.limits.toml" $(CHECK_CASES)/checks_ir_r32_bad.log
