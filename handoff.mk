# Standalone constraints for chip integration, and their proof against sign-off

HANDOFF_SDC_DIR = $(BUILD)/handoff_sdc$(TOP_TAG)
HANDOFF_SDC_LEVELS = lpc_part $(TOPS)
# One functional mode for each speed grade, named as its sign-off SDC, and
# shift, which both grades share
HANDOFF_SDC_MODES = func func_g128 shift
HANDOFF_SDC_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_SDC_SETUP_CORNER = slow_1p08V_125C
HANDOFF_SDC_HOLD_CORNER = fast_1p32V_m40C
LATENCY_TIMER ?= openroad

# Inputs: the hand-off's complete netlists and per-corner parasitics, each
# easy to point elsewhere. HANDOFF_SPEF takes $(1) level, $(2) corner and $(3)
# its short name (slow, typ, fast), HANDOFF_PART_VIEW the short name, and
# HANDOFF_REPORT $(1) level and $(2) grade (GRADES in checks.mk). A changed
# top's come from TOP_BUILD and TOP_SIGNOFF.
HANDOFF_NETLIST_lpc_part ?= $(BUILD)/lpc_part/routed.v
HANDOFF_NETLIST_lpc_top ?= $(BUILD)/$(call level_build,lpc_top)/routed.v
HANDOFF_NETLIST_lpc_top_r32 ?= $(BUILD)/$(call level_build,lpc_top_r32)/routed.v
HANDOFF_SPEF ?= $(BUILD)/$(call level_build,$(1))/spef/$(1)_$(3).spef
HANDOFF_PART_VIEW ?= $(BUILD)/lpc_part/views/lpc_part_$(1).lib
HANDOFF_SIGNOFF ?= $(BUILD)/signoff
HANDOFF_REPORT ?= $(HANDOFF_SIGNOFF)/$(call grade_signoff,$(1),$(2))/report.json

# Libraries of a corner
# The standard cells are the layout platform's copy, which the layout and
# sign-off read. The kit's own copy is a later revision that times the
# partition up to 0.3 ns slower, so it would not reproduce sign-off.
HANDOFF_CELL_LIBS ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib
HANDOFF_SRAM_LIBS ?= $(KIT)/sg13g2_sram/lib
handoff_srams_lpc_part = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
handoff_srams_lpc_top = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
handoff_srams_lpc_top_r32 = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
handoff_lefs_lpc_part = $(PART_LEFS)
handoff_lefs_lpc_top = $(TOP_LEFS)
handoff_lefs_lpc_top_r32 = $(R32_LEFS)
handoff_short = $(firstword $(subst _, ,$(1)))
handoff_sram_corner = $(if $(filter fast_1p32V_m40C,$(1)),fast_1p32V_m55C,$(1))

# $(1) level, $(2) corner
handoff_libs = $(HANDOFF_CELL_LIBS)/sg13g2_stdcell_$(2).lib \
	$(foreach sram,$(handoff_srams_$(1)),$(HANDOFF_SRAM_LIBS)/$(sram)_$(call handoff_sram_corner,$(2)).lib) \
	$(if $(filter lpc_top lpc_top_r32,$(1)),$(call HANDOFF_PART_VIEW,$(call handoff_short,$(2))))
handoff_spef = $(call HANDOFF_SPEF,$(1),$(2),$(call handoff_short,$(2)))

# The derivative's SDC read lpc_top's common and port files
handoff_base = $(if $(filter lpc_top_r32,$(1)),lpc_top,$(1))
handoff_sources = constraints/$(1)_$(2).sdc $(if $(filter func%,$(2)),constraints/$(call handoff_base,$(1))_func_common.sdc) \
	constraints/$(call handoff_base,$(1))_ports.sdc

HANDOFF_SDC_FILES = $(foreach level,$(HANDOFF_SDC_LEVELS),$(foreach mode,$(HANDOFF_SDC_MODES),\
	$(HANDOFF_SDC_DIR)/$(level)_$(mode).sdc \
	$(foreach corner,$(HANDOFF_SDC_CORNERS),$(HANDOFF_SDC_DIR)/$(level)_$(mode)_$(corner).sdc)))

.PHONY: handoff-sdc check-handoff-sdc check-handoff-sdc-cases

handoff-sdc: $(HANDOFF_SDC_FILES)

# Latency behind the budgets, with the sign-off SDC in the routed level: $(1) level, $(2) mode, $(3) corner
define handoff_latency_rule
$(HANDOFF_SDC_DIR)/latency/$(1)_$(2)_$(3).tsv: $(HANDOFF_NETLIST_$(1)) $(call handoff_spef,$(1),$(3)) \
		$(call handoff_libs,$(1),$(3)) $(handoff_lefs_$(1)) $(call handoff_sources,$(1),$(2)) scripts/handoff/latency.tcl
	@mkdir -p $$(@D)
	@echo "clock latency of $(1) $(2) at $(3)"
	@HANDOFF_LEFS="$(handoff_lefs_$(1))" HANDOFF_LIBS="$(call handoff_libs,$(1),$(3))" \
	HANDOFF_NETLIST=$(HANDOFF_NETLIST_$(1)) HANDOFF_DESIGN=$(1) HANDOFF_SPEF=$(call handoff_spef,$(1),$(3)) \
	HANDOFF_SDC=constraints/$(1)_$(2).sdc HANDOFF_CORNER=$(3) HANDOFF_FACTS=$$@ \
		$(LATENCY_TIMER) -no_init -no_splash -threads $(THREADS) -exit scripts/handoff/latency.tcl \
		> $$(@:.tsv=.log) 2>&1 || { tail -3 $$(@:.tsv=.log); rm -f $$@; exit 1; }
endef

# SDC from the latency facts: $(1) level, $(2) mode, $(3) output, $(4) -max corner, $(5) -min corner, $(6) corners
define handoff_sdc_rule
$(3): $(foreach corner,$(6),$(HANDOFF_SDC_DIR)/latency/$(1)_$(2)_$(corner).tsv) \
		$(call handoff_sources,$(1),$(2)) $(SIGNOFF_SDC_DIR)/sdc.tcl scripts/handoff/write_sdc.tcl
	@echo "writing $$@"
	@HANDOFF_SDC=constraints/$(1)_$(2).sdc HANDOFF_ARRIVAL_PROCS=$(SIGNOFF_SDC_DIR)/sdc.tcl \
	HANDOFF_FACTS="$(foreach corner,$(6),$(HANDOFF_SDC_DIR)/latency/$(1)_$(2)_$(corner).tsv)" \
	HANDOFF_MAX_CORNER=$(strip $(4)) HANDOFF_MIN_CORNER=$(strip $(5)) HANDOFF_OUT=$$@ \
	HANDOFF_ORIGIN="scripts/handoff/write_sdc.tcl (make handoff-sdc)" \
	HANDOFF_SOURCES="$(call handoff_sources,$(1),$(2))" \
		$(TIMER) -no_init -no_splash -exit scripts/handoff/write_sdc.tcl
endef

$(foreach level,$(HANDOFF_SDC_LEVELS),$(foreach mode,$(HANDOFF_SDC_MODES),\
	$(eval $(call handoff_sdc_rule,$(level),$(mode),$(HANDOFF_SDC_DIR)/$(level)_$(mode).sdc,\
		$(HANDOFF_SDC_SETUP_CORNER),$(HANDOFF_SDC_HOLD_CORNER),$(HANDOFF_SDC_CORNERS))) \
	$(foreach corner,$(HANDOFF_SDC_CORNERS),\
		$(eval $(call handoff_latency_rule,$(level),$(mode),$(corner))) \
		$(eval $(call handoff_sdc_rule,$(level),$(mode),$(HANDOFF_SDC_DIR)/$(level)_$(mode)_$(corner).sdc,\
			$(corner),$(corner),$(corner))))))

# Proof

# One timer session with a hand-off SDC and nothing else: $(1) level, $(2) mode, $(3) corner, $(4) SDC.
# A session that fails leaves no facts, which the comparison then finds missing.
define handoff_proof
HANDOFF_LIBS="$(call handoff_libs,$(1),$(3))" HANDOFF_NETLIST=$(HANDOFF_NETLIST_$(1)) HANDOFF_DESIGN=$(1) \
	HANDOFF_SPEF=$(call handoff_spef,$(1),$(3)) HANDOFF_SDC=$(HANDOFF_SDC_DIR)/$(4) HANDOFF_MODE=$(2) \
	HANDOFF_CORNER=$(3) HANDOFF_FACTS=$(HANDOFF_SDC_DIR)/proof/$(basename $(4))_at_$(3).tsv \
	$(TIMER) -no_init -no_splash -threads $(THREADS) -exit scripts/handoff/prove.tcl \
	> $(HANDOFF_SDC_DIR)/proof/$(basename $(4))_at_$(3).log 2>&1 \
	|| tail -3 $(HANDOFF_SDC_DIR)/proof/$(basename $(4))_at_$(3).log;
endef

# $(1) modes
handoff_sdc_proofs = $(foreach level,$(HANDOFF_SDC_LEVELS),$(foreach mode,$(1),$(foreach corner,$(HANDOFF_SDC_CORNERS),\
	$(HANDOFF_SDC_DIR)/proof/$(level)_$(mode)_at_$(corner).tsv \
	$(HANDOFF_SDC_DIR)/proof/$(level)_$(mode)_$(corner)_at_$(corner).tsv)))
HANDOFF_SDC_COMPARE = $(PYTHON) scripts/handoff/compare.py \
	--setup-corner $(HANDOFF_SDC_SETUP_CORNER) --hold-corner $(HANDOFF_SDC_HOLD_CORNER)

# Each grade's files against that grade's sign-off reports, in a table of its
# own: $(1) grade. The shift files serve both grades, so both prove them. A
# grade's report names its functional mode func.
handoff_grade_modes = func$(grade_suffix_$(1)) shift
define handoff_compare
$(HANDOFF_SDC_COMPARE) --levels $(HANDOFF_SDC_LEVELS) --modes $(call handoff_grade_modes,$(1)) \
	$(if $(grade_suffix_$(1)),--signoff-mode func$(grade_suffix_$(1))=func) --corners $(HANDOFF_SDC_CORNERS) \
	$(foreach level,$(HANDOFF_SDC_LEVELS),--report $(level)=$(call HANDOFF_REPORT,$(level),$(1))) \
	--out $(HANDOFF_SDC_DIR)/compare$(grade_suffix_$(1)).txt $(call handoff_sdc_proofs,$(call handoff_grade_modes,$(1)))
endef

check-handoff-sdc: $(HANDOFF_SDC_FILES)
	@rm -rf $(HANDOFF_SDC_DIR)/proof
	@mkdir -p $(HANDOFF_SDC_DIR)/proof
	@$(foreach level,$(HANDOFF_SDC_LEVELS),$(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),\
		$(call handoff_proof,$(level),$(mode),$(corner),$(level)_$(mode).sdc) \
		$(call handoff_proof,$(level),$(mode),$(corner),$(level)_$(mode)_$(corner).sdc))))
	@status=0; $(foreach grade,$(GRADES),echo "== $(grade_title_$(grade))"; \
		$(call handoff_compare,$(grade)) || status=1;) exit $$status

# The comparison on its bad inputs: each must fail, and for the reason given

HANDOFF_SDC_CASES = $(HANDOFF_SDC_DIR)/cases
HANDOFF_SDC_CASE = $(HANDOFF_SDC_COMPARE) --levels lpc_part --modes func --report lpc_part=tests/cases/handoff_sdc_report.json

# $(1) case, $(2) command, $(3) text that the failure must print
define handoff_sdc_case
	@mkdir -p $(HANDOFF_SDC_CASES)
	@if $(2) > $(HANDOFF_SDC_CASES)/$(1).log 2>&1; then echo "$(1) passed but must fail"; cat $(HANDOFF_SDC_CASES)/$(1).log; exit 1; fi
	@grep -qF "$(strip $(3))" $(HANDOFF_SDC_CASES)/$(1).log || { echo "$(1) failed for another reason"; cat $(HANDOFF_SDC_CASES)/$(1).log; exit 1; }
	@echo "check-handoff-sdc-cases: $(1) fails as it must"
endef

check-handoff-sdc-cases:
	$(call handoff_sdc_case,handoff_sdc_off,$(HANDOFF_SDC_CASE) --corners slow_1p08V_125C \
		--out $(HANDOFF_SDC_CASES)/handoff_sdc_off.txt tests/cases/handoff_sdc_mode.tsv tests/cases/handoff_sdc_corner.tsv,\
		FAIL lpc_part func slow_1p08V_125C setup under lpc_part_func_slow_1p08V_125C.sdc: 1.0245 against sign-off 1.2745)
	$(call handoff_sdc_case,handoff_sdc_missing,$(HANDOFF_SDC_CASE) --corners slow_1p08V_125C \
		--out $(HANDOFF_SDC_CASES)/handoff_sdc_missing.txt tests/cases/handoff_sdc_mode.tsv,\
		ERROR no proof of lpc_part_func_slow_1p08V_125C.sdc for lpc_part func slow_1p08V_125C)
	$(call handoff_sdc_case,handoff_sdc_grade,$(HANDOFF_SDC_COMPARE) --levels lpc_part --modes func_g128 \
		--signoff-mode func_g128=func --report lpc_part=tests/cases/handoff_sdc_report.json --corners slow_1p08V_125C \
		--out $(HANDOFF_SDC_CASES)/handoff_sdc_grade.txt tests/cases/handoff_sdc_g128.tsv,\
		ERROR lpc_part: the sign-off report was not made with lpc_part_func_g128.sdc)
	$(call handoff_sdc_case,handoff_sdc_r32_report,$(HANDOFF_SDC_COMPARE) --levels lpc_top_r32 --modes func \
		--report lpc_top_r32=tests/cases/handoff_sdc_report.json --corners slow_1p08V_125C \
		--out $(HANDOFF_SDC_CASES)/handoff_sdc_r32_report.txt tests/cases/handoff_sdc_mode.tsv,\
		ERROR lpc_top_r32: the sign-off report was not made with lpc_top_r32_func.sdc)
	$(call handoff_sdc_case,handoff_sdc_hold_small,$(HANDOFF_SDC_CASE) --corners slow_1p08V_125C \
		--out $(HANDOFF_SDC_CASES)/handoff_sdc_hold_small.txt tests/cases/handoff_sdc_mode.tsv tests/cases/handoff_sdc_hold_small.tsv,\
		FAIL lpc_part func slow_1p08V_125C hold under lpc_part_func_slow_1p08V_125C.sdc: 0.1876 against sign-off 0.1976)
	$(call handoff_sdc_case,handoff_sdc_hold_negative,$(HANDOFF_SDC_COMPARE) --levels lpc_part --modes func \
		--report lpc_part=tests/cases/handoff_sdc_report_thin.json --corners slow_1p08V_125C \
		--out $(HANDOFF_SDC_CASES)/handoff_sdc_hold_negative.txt tests/cases/handoff_sdc_mode.tsv tests/cases/handoff_sdc_hold_negative.tsv,\
		FAIL lpc_part func slow_1p08V_125C hold under lpc_part_func_slow_1p08V_125C.sdc: -0.1000 against sign-off 0.0430 is negative)
	$(call handoff_sdc_case,handoff_sdc_hold_positive,$(HANDOFF_SDC_COMPARE) --levels lpc_part --modes func \
		--report lpc_part=tests/cases/handoff_sdc_report_violated.json --corners slow_1p08V_125C \
		--out $(HANDOFF_SDC_CASES)/handoff_sdc_hold_positive.txt tests/cases/handoff_sdc_mode.tsv tests/cases/handoff_sdc_hold_positive.tsv,\
		FAIL lpc_part func slow_1p08V_125C hold under lpc_part_func_slow_1p08V_125C.sdc: 0.0020 against sign-off -0.0020 is not negative)

# Spare-cell list of each level: every spare's site and what each of its pins
# is joined to, read from the final DEF and the complete netlist alone

HANDOFF_SPARES_DIR = $(BUILD)/handoff_spares$(TOP_TAG)
HANDOFF_SPARE_LEVELS = lpc_part $(TOPS)
HANDOFF_DEF_lpc_part ?= $(BUILD)/lpc_part/final.def
HANDOFF_DEF_lpc_top ?= $(BUILD)/$(call level_build,lpc_top)/final.def
HANDOFF_DEF_lpc_top_r32 ?= $(BUILD)/$(call level_build,lpc_top_r32)/final.def
handoff_eco_list = $(if $(filter $(CHANGED_TOP),$(1)),$(TOP_ECO_LIST))
HANDOFF_SPARE_LISTS = $(foreach level,$(HANDOFF_SPARE_LEVELS),$(HANDOFF_SPARES_DIR)/$(level)_spares.tsv)

.PHONY: handoff-spares
handoff-spares: $(HANDOFF_SPARE_LISTS)

# $(1) level. The top's list names the spares that a metal-only change uses
# and the nets that they drive.
define handoff_spares_rule
$(HANDOFF_SPARES_DIR)/$(1)_spares.tsv: $(HANDOFF_DEF_$(1)) $(HANDOFF_NETLIST_$(1)) flow/common/spare_group.tsv \
		flow/$(1)/spares.tsv scripts/handoff/spares.py scripts/spares/group.py scripts/checks/def_file.py \
		scripts/cells/check_netlist.py $(call handoff_eco_list,$(1))
	@$(PYTHON) scripts/handoff/spares.py --level $(1) --def $(HANDOFF_DEF_$(1)) --netlist $(HANDOFF_NETLIST_$(1)) \
		--lef $(handoff_lefs_$(1)) $(if $(call handoff_eco_list,$(1)),--eco $(call handoff_eco_list,$(1))) --out $$@
endef

$(foreach level,$(HANDOFF_SPARE_LEVELS),$(eval $(call handoff_spares_rule,$(level))))

# Masks of the metal-only change: the changed top's GDS against its base's,
# layer by layer, into a list per product. It fails where a layer other than
# Metal1 to Metal5 and Via1 to Via4 differs. The comparison always runs,
# since either GDS can be named.
HANDOFF_MASKS_DIR = $(BUILD)/handoff_masks
MASKS_TOP = $(or $(CHANGED_TOP),lpc_top)
MASKS_BEFORE ?= $(BUILD)/$(MASKS_TOP)/final.gds
MASKS_AFTER ?= $(BUILD)/$(TOP_BUILD)/final.gds
MASK_DIFF = $(CHECK_PYTHON) scripts/handoff/mask_diff.py --layers $(KIT_LAYERS) --threads $(THREADS)

.PHONY: handoff-masks handoff-changes check-handoff-masks-cases
handoff-masks:
	$(call need,$(MASKS_BEFORE) $(MASKS_AFTER) $(KIT_LAYERS))
	@mkdir -p $(HANDOFF_MASKS_DIR)
	$(MASK_DIFF) --before $(MASKS_BEFORE) --after $(MASKS_AFTER) --out $(HANDOFF_MASKS_DIR)/$(MASKS_TOP)_masks.tsv

# What the change did by the sign-off command's frozen check, and its LEF and
# pin order against the base's. make layout writes no views of the base tops,
# so the base's LEF is written here when missing.
HANDOFF_CHANGES = $(BUILD)/handoff_changes/$(MASKS_TOP)_changes.tsv
handoff_base_views_lpc_top = $(TOP_VIEWS)
handoff_base_views_lpc_top_r32 = $(R32_VIEWS)

handoff-changes: $(handoff_base_views_$(MASKS_TOP))
	@[ -n "$(TOP_ECO_LIST)" ] || { echo "$@: the top has no change list; run make $@ TOP_BUILD=PRODUCT_eco ECO=NAME"; exit 1; }
	$(call need,$(BUILD)/signoff/$(TOP_SIGNOFF)/report.json $(TOP_ECO_LIST))
	@mkdir -p $(dir $(HANDOFF_CHANGES))
	$(PYTHON) scripts/handoff/eco_changes.py --report $(BUILD)/signoff/$(TOP_SIGNOFF)/report.json --list $(TOP_ECO_LIST) \
		--lef $(BUILD)/$(MASKS_TOP)/views/$(MASKS_TOP).lef $(BUILD)/$(TOP_BUILD)/views/$(MASKS_TOP).lef \
		--def $(BUILD)/$(MASKS_TOP)/final.def $(BUILD)/$(TOP_BUILD)/final.def --base $(ECO_BASE_RELEASE) --out $(HANDOFF_CHANGES)

# The comparison on two small layouts that tests/cases/mask_diff_case.py
# writes: a change of Metal2 and Via1 passes, one that also moves a gate's
# poly fails, and so does a GDS that is cut short
MASK_CASES = $(HANDOFF_MASKS_DIR)/cases

# $(1) case, $(2) changed GDS, $(3) text that the failure must print
define mask_case
	@if $(MASK_DIFF) --before $(MASK_CASES)/base.gds --after $(MASK_CASES)/$(2) --out $(MASK_CASES)/$(1).tsv \
		> $(MASK_CASES)/$(1).log 2>&1; then echo "$(1) passed but must fail"; cat $(MASK_CASES)/$(1).log; exit 1; fi
	@grep -qF "$(3)" $(MASK_CASES)/$(1).log || { echo "$(1) failed for another reason"; cat $(MASK_CASES)/$(1).log; exit 1; }
	@echo "check-handoff-masks-cases: $(1) fails as it must"
endef

check-handoff-masks-cases:
	@rm -rf $(MASK_CASES) && mkdir -p $(MASK_CASES)
	$(CHECK_PYTHON) tests/cases/mask_diff_case.py $(MASK_CASES)
	$(MASK_DIFF) --before $(MASK_CASES)/base.gds --after $(MASK_CASES)/metal.gds --out $(MASK_CASES)/metal.tsv \
		> $(MASK_CASES)/metal.log 2>&1 || { cat $(MASK_CASES)/metal.log; exit 1; }
	@grep -qP '^Metal2.drawing\t10/0\tmetal\t.*\tchanged$$' $(MASK_CASES)/metal.tsv \
		&& grep -qP '^GatPoly.drawing\t5/0\tbase\t.*\tsame$$' $(MASK_CASES)/metal.tsv \
		&& grep -qF "masks to order: Metal2, Via1" $(MASK_CASES)/metal.log \
		|| { echo "masks_metal: the comparison is wrong"; cat $(MASK_CASES)/metal.log $(MASK_CASES)/metal.tsv; exit 1; }
	@echo "check-handoff-masks-cases: a change of Metal2 and Via1 passes, and orders those masks"
	$(call mask_case,masks_base,base_layer.gds,FAIL  mask_diff: base layers changed: GatPoly.drawing (5/0))
	$(call mask_case,masks_unreadable,cut.gds,ERROR mask_diff: cannot read $(MASK_CASES)/cut.gds)

# Levels of make handoff: every level of the base, or a changed top with
# the partition alone (TOPS), and the routed results and views that each
# hands over from its build folder
HANDOFF_LEVELS = lpc_part $(TOPS)
handoff_inputs = $(addprefix $(BUILD)/$(call level_build,$(1))/,final.def final.gds final.v final.spef routed.v \
	routed_pg.v $(foreach corner,slow typ fast,spef/$(1)_$(corner).spef) \
	views/$(1).lef $(foreach corner,slow typ fast,views/$(1)_$(corner).lib))
