# Metal-only change of a routed top
#
# A change is made on a product's routed top, as the committed RTL and flow
# build it, with its spare cells and new wiring only. Both products take
# changes on release 4.0's layouts, which hold the full spare set. The change
# is named on the command line and the product chosen with ECO_PRODUCT
# (lpc_top by default), as in make eco ECO=NAME ECO_PRODUCT=lpc_top_r32. It
# is kept in eco/ as these files, where SUFFIX is empty for lpc_top and _r32
# for the derivative:
#
#   NAME.patch              the RTL, bench and model change, if any, one for both products
#   NAMESUFFIX.logic        the new logic, written in that base top's nets
#   NAMESUFFIX.tsv          the connections that the allocator makes of the logic
#   NAMESUFFIX_spares.tsv   the spares that it takes, with the nets they drive
#   base_REL.tsv            digests of lpc_top's base release REL (final.gds, final.def)
#   base_r32_REL.tsv        the same of the derivative's base
#
# A line of the logic is either "NET FUNCTION INPUTS", a new net driven by
# and, nand, nor, or, inv, buf, mux (A0 A1 S) or andnot (a and not b) of
# existing or new nets, "NET ff DATA RESET", a new register on a spare
# flip-flop, or "pin INSTANCE PIN NET", which moves a cell's pin onto NET. An
# input named lo leaves that spare pin on its tie cell. New nets are named
# eco_*, which the picture highlights.
#
# make eco first checks the rebuilt base against its digests, of release
# ECO_BASE_RELEASE (4.0 for both products), which make eco-digests writes
# from the routed tops after the release's layout. The GDS digest comes from
# scripts/eco/gds_digest.py, because the stream dates differ in every run.
# scripts/eco/allocate.py maps the logic onto the nearest free spares of the
# product's plan, and its result must equal the committed list, which make
# eco-allocate writes afresh after the logic changes. flow/common/eco.tcl
# then moves the pins on the base's routed database and routes the touched
# nets again, in the flow variant flow/PRODUCT_eco, and the supply wiring is
# compared with the base's. The result goes to build/PRODUCT_eco. A patch is
# applied to a copy of the sources under build/eco/src, which both products
# read.
#
# TOP_BUILD=PRODUCT_eco ECO=NAME points the own checks, simulations and
# hand-off at that changed top (checks.mk). check-spares and the spare list
# then take its connection list, and make handoff adds the mask comparison
# with the base (handoff-masks) and the change list (handoff-changes).

ECO ?=
ECO_PRODUCT ?= $(or $(CHANGED_TOP),lpc_top)
ifeq ($(filter lpc_top lpc_top_r32,$(ECO_PRODUCT)),)
$(error ECO_PRODUCT is lpc_top or lpc_top_r32, not $(ECO_PRODUCT))
endif

# Each product's base release, the suffix of its change files and its digests
eco_release_lpc_top = 4.0
eco_release_lpc_top_r32 = 4.0
eco_suffix_lpc_top =
eco_suffix_lpc_top_r32 = _r32
eco_digests_lpc_top = eco/base_$(1).tsv
eco_digests_lpc_top_r32 = eco/base_r32_$(1).tsv

ECO_BASE_RELEASE ?= $(eco_release_$(ECO_PRODUCT))
ECO_LEVEL = $(ECO_PRODUCT)_eco
ECO_DIR = $(BUILD)/$(ECO_LEVEL)
ECO_BASE_DIR = $(BUILD)/$(ECO_PRODUCT)
ECO_BASE_RESULTS = $(call layout_results,$(ECO_PRODUCT))
ECO_SOURCE = $(BUILD)/eco/src
ECO_NAME = $(ECO)$(eco_suffix_$(ECO_PRODUCT))
ECO_LOGIC = eco/$(ECO_NAME).logic
ECO_LIST = eco/$(ECO_NAME).tsv
ECO_SPARES = eco/$(ECO_NAME)_spares.tsv
ECO_PATCH = $(wildcard eco/$(ECO).patch)
ECO_BASE = $(call eco_digests_$(ECO_PRODUCT),$(ECO_BASE_RELEASE))
ECO_PLAN = flow/$(ECO_PRODUCT)/spares.tsv
ECO_RESULTS = $(call layout_results,$(ECO_LEVEL))
ECO_LOGS = $(call layout_logs,$(ECO_LEVEL))
ECO_REPORTS = $(call layout_reports,$(ECO_LEVEL))
ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(ECO_LEVEL)/config.mk WORK_HOME=$(call layout_work,$(ECO_LEVEL)) \
	NUM_CORES=$(LAYOUT_THREADS) $(ROUTER_SETTINGS)
ECO_TOP_LEFS = $(level_lefs_$(ECO_PRODUCT))
ECO_LEFS = $(PLATFORM_LEF)/sg13g2_stdcell.lef $(filter-out %/sg13g2_tech.lef %/sg13g2_stdcell.lef,$(ECO_TOP_LEFS))

# Targets that work on one change stop before any build when none is named
ECO_NAMED_TARGETS = eco eco-source eco-list eco-allocate eco-route eco-views eco-paths eco-picture

ifeq ($(strip $(ECO)),)
ifneq ($(filter $(ECO_NAMED_TARGETS),$(MAKECMDGOALS)),)
$(error no change named for $(filter $(ECO_NAMED_TARGETS),$(MAKECMDGOALS)); run make $(firstword $(filter $(ECO_NAMED_TARGETS),$(MAKECMDGOALS))) ECO=NAME, with its logic in eco/NAME.logic (eco/NAME_r32.logic with ECO_PRODUCT=lpc_top_r32))
endif
endif

# The partition must rebuild as release 2.1 routed it, since its masks are
# that release's and both products place it. The tops are laid out anew in
# release 4.0 and are held to their own digests by eco-base and eco-base-r32.
BASE_DEFS_RELEASE = 2.1
BASE_DEFS ?= eco/defs_$(BASE_DEFS_RELEASE).tsv

define base_defs
	@awk -F'\t' '!/^#/ && NF { print $$1, $$2 }' $(1) | { count=0; while read -r file digest; do \
		count=$$((count + 1)); \
		test -s $(BUILD)/$$file || { echo "check-base-defs: $(BUILD)/$$file is missing"; exit 1; }; \
		actual=$$(sha256sum $(BUILD)/$$file | cut -d' ' -f1); \
		[ "$$actual" = "$$digest" ] || { echo "check-base-defs: $(BUILD)/$$file is not release $(BASE_DEFS_RELEASE)'s ($$actual, want $$digest)"; exit 1; }; \
		echo "check-base-defs: $(BUILD)/$$file is release $(BASE_DEFS_RELEASE)'s"; \
	done; [ $$count -gt 0 ] || { echo "check-base-defs: $(1) lists no DEF"; exit 1; }; }
endef

.PHONY: check-base-defs check-base-defs-case
check-base-defs: $(BASE_DEFS)
	$(call base_defs,$(BASE_DEFS))

# A DEF of another layout against the digests, in a build folder of its own,
# so the case needs no routed level
BASE_DEFS_CASE = $(BUILD)/eco_defs_case

check-base-defs-case:
	@rm -rf $(BASE_DEFS_CASE) && mkdir -p $(BASE_DEFS_CASE)/lpc_part
	@echo "DESIGN eco_defs_case ;" > $(BASE_DEFS_CASE)/lpc_part/final.def
	$(call own_case,eco_defs_bad,$(MAKE) --no-print-directory check-base-defs BUILD=$(BASE_DEFS_CASE) \
		BASE_DEFS=tests/cases/eco_defs_bad.tsv,$(BASE_DEFS_CASE)/lpc_part/final.def is not release 2.1's)

# Committed inputs that a change or its base lacks
$(ECO_LOGIC):
	@echo "eco: $@ is missing; write the change's logic in the base's nets"
	@exit 1

$(ECO_LIST) $(ECO_SPARES):
	@echo "eco: $@ is missing; run make eco-allocate ECO=$(ECO) to write it"
	@exit 1

.PHONY: eco eco-base eco-base-r32 eco-list eco-route eco-views

# The base must be the release's routed top, byte for byte apart from the
# GDS dates, and the digests must name exactly final.gds and final.def:
# $(1) folder of the routed top, $(2) digests, $(3) release, $(4) result,
# $(5) name of the check
define eco_base_check
	@mkdir -p $(dir $(4))
	$(PYTHON) scripts/eco/gds_digest.py $(1)/final.gds > $(4).new
	sha256sum $(1)/final.def | awk '{print $$1 "  " $$2}' >> $(4).new
	@[ "$$(awk -F'\t' '!/^#/ && NF { print $$1 }' $(2) | sort | paste -sd' ')" = "final.def final.gds" ] \
		|| { echo "$(5): $(2) does not list exactly final.gds and final.def"; exit 1; }
	@awk -F'\t' '!/^#/ && NF { print $$1, $$2 }' $(2) | while read -r file digest; do \
		grep -q "^$$digest  $(1)/$$file\b" $(4).new \
		|| { echo "$(5): $(1)/$$file is not release $(3)'s (want $$digest)"; cat $(4).new; exit 1; }; \
	done
	mv $(4).new $(4)
	@cat $(4)
endef

# make eco-base checks lpc_top and make eco-base-r32 the derivative, whatever
# the product; make eco checks the product's own
TOP_ECO_RELEASE = $(if $(filter lpc_top,$(ECO_PRODUCT)),$(ECO_BASE_RELEASE),$(eco_release_lpc_top))
TOP_ECO_BASE = $(call eco_digests_lpc_top,$(TOP_ECO_RELEASE))
R32_ECO_RELEASE = $(if $(filter lpc_top_r32,$(ECO_PRODUCT)),$(ECO_BASE_RELEASE),$(eco_release_lpc_top_r32))
R32_BASE ?= $(call eco_digests_lpc_top_r32,$(R32_ECO_RELEASE))

eco-base: $(BUILD)/lpc_top_eco/base.txt

$(BUILD)/lpc_top_eco/base.txt: $(TOP_ECO_BASE) $(TOP_FINAL) scripts/eco/gds_digest.py
	$(call eco_base_check,$(BUILD)/lpc_top,$(TOP_ECO_BASE),$(TOP_ECO_RELEASE),$@,eco-base)

eco-base-r32: $(BUILD)/lpc_top_r32_eco/base.txt

$(BUILD)/lpc_top_r32_eco/base.txt: $(R32_BASE) $(R32_FINAL) scripts/eco/gds_digest.py
	$(call eco_base_check,$(BUILD)/lpc_top_r32,$(R32_BASE),$(R32_ECO_RELEASE),$@,eco-base-r32)

$(sort $(ECO_BASE) $(TOP_ECO_BASE) $(R32_BASE)):
	@echo "eco-base: $@ is missing; run make eco-digests on the release's routed tops to write it"
	@exit 1

# A small stream and DEF that each product's digests must refuse: $(1) product,
# $(2) name of its check
ECO_BASE_CASES = $(BUILD)/eco_base_cases

define eco_base_case
	@rm -rf $(ECO_BASE_CASES)/$(1) && mkdir -p $(ECO_BASE_CASES)/$(1)
	$(PYTHON) tests/cases/eco_gds_case.py $(ECO_BASE_CASES)/$(1)
	@cp $(ECO_BASE_CASES)/$(1)/whole.gds $(ECO_BASE_CASES)/$(1)/final.gds
	@echo "DESIGN eco_base_case ;" > $(ECO_BASE_CASES)/$(1)/final.def
	$(call own_case,$(subst -,_,$(2))_bad,$(MAKE) --no-print-directory eco-base-judge BASE_CASE=$(ECO_BASE_CASES)/$(1) \
		BASE_CASE_PRODUCT=$(1) BASE_CASE_CHECK=$(2),$(2): $(ECO_BASE_CASES)/$(1)/final.gds is not release $(eco_release_$(1))'s)
endef

.PHONY: eco-base-case eco-base-r32-case eco-base-judge
eco-base-case:
	$(call eco_base_case,lpc_top,eco-base)

eco-base-r32-case:
	$(call eco_base_case,lpc_top_r32,eco-base-r32)

BASE_CASE_PRODUCT ?= lpc_top
BASE_CASE_CHECK ?= eco-base
BASE_CASE_DIGESTS = $(call eco_digests_$(BASE_CASE_PRODUCT),$(eco_release_$(BASE_CASE_PRODUCT)))

eco-base-judge: $(BASE_CASE_DIGESTS)
	$(call eco_base_check,$(BASE_CASE),$(BASE_CASE_DIGESTS),$(eco_release_$(BASE_CASE_PRODUCT)),$(BASE_CASE)/base.txt,$(BASE_CASE_CHECK))

# Digests of both products' routed tops, the base of their later metal-only
# changes, written once the release's layout is final. ECO_DIGESTS_RUN names
# the run that made the layouts in the files' header.
ECO_DIGESTS_RUN ?=
ECO_DIGESTS_WORK = $(BUILD)/eco_digests

# $(1) folder of the routed top, $(2) digests, $(3) release, $(4) product
define eco_digests
	@mkdir -p $(ECO_DIGESTS_WORK)
	$(PYTHON) scripts/eco/gds_digest.py $(1)/final.gds > $(ECO_DIGESTS_WORK)/$(4).txt
	sha256sum $(1)/final.def >> $(ECO_DIGESTS_WORK)/$(4).txt
	@{ echo "# Release $(3) base of a later metal-only change of $(4): digests of the"; \
		echo "# routed top that the committed RTL and flow build$(if $(ECO_DIGESTS_RUN),$(comma) from run $(ECO_DIGESTS_RUN))."; \
		echo "# Generated by make eco-digests. The GDS digest leaves out the stream dates"; \
		echo "# (scripts/eco/gds_digest.py)."; \
		printf '# file\tsha256\n'; \
		awk 'NR == 1 { printf "final.gds\t%s\n", $$1 } NR == 2 { printf "final.def\t%s\n", $$1 }' $(ECO_DIGESTS_WORK)/$(4).txt; \
	} > $(ECO_DIGESTS_WORK)/$(notdir $(2))
	@[ "$$(grep -c -P '^final\.(gds|def)\t[0-9a-f]{64}$$' $(ECO_DIGESTS_WORK)/$(notdir $(2)))" = 2 ] \
		|| { echo "eco-digests: $(ECO_DIGESTS_WORK)/$(notdir $(2)) lacks a digest"; exit 1; }
	cp $(ECO_DIGESTS_WORK)/$(notdir $(2)) $(2)
	@cat $(2)
endef

.PHONY: eco-digests
eco-digests: $(TOP_FINAL) $(R32_FINAL) scripts/eco/gds_digest.py
	$(call eco_digests,$(BUILD)/lpc_top,$(call eco_digests_lpc_top,$(eco_release_lpc_top)),$(eco_release_lpc_top),lpc_top)
	$(call eco_digests,$(BUILD)/lpc_top_r32,$(call eco_digests_lpc_top_r32,$(eco_release_lpc_top_r32)),$(eco_release_lpc_top_r32),lpc_top_r32)

# The committed list must be what the allocator makes of the logic on this base
ECO_ALLOCATE = $(PYTHON) scripts/eco/allocate.py --logic $(ECO_LOGIC) --def $(ECO_BASE_DIR)/final.def \
	--netlist $(ECO_BASE_DIR)/routed.v --lef $(ECO_LEFS) --plan $(ECO_PLAN) --group flow/common/spare_group.tsv

eco-list: $(ECO_DIR)/$(ECO_NAME).tsv

$(ECO_DIR)/$(ECO_NAME).tsv $(ECO_DIR)/$(ECO_NAME)_spares.tsv &: $(ECO_LOGIC) $(ECO_LIST) $(ECO_SPARES) $(ECO_DIR)/base.txt \
		scripts/eco/allocate.py $(ECO_PLAN) flow/common/spare_group.tsv
	$(ECO_ALLOCATE) --out $(ECO_DIR)/$(ECO_NAME).tsv.new --table $(ECO_DIR)/$(ECO_NAME)_spares.tsv.new
	@cmp -s $(ECO_DIR)/$(ECO_NAME).tsv.new $(ECO_LIST) && cmp -s $(ECO_DIR)/$(ECO_NAME)_spares.tsv.new $(ECO_SPARES) \
		|| { echo "eco-list: $(ECO_LIST) or $(ECO_SPARES) differs from the allocator's; run make eco-allocate ECO=$(ECO) ECO_PRODUCT=$(ECO_PRODUCT)"; exit 1; }
	mv $(ECO_DIR)/$(ECO_NAME).tsv.new $(ECO_DIR)/$(ECO_NAME).tsv
	mv $(ECO_DIR)/$(ECO_NAME)_spares.tsv.new $(ECO_DIR)/$(ECO_NAME)_spares.tsv

# Writes the committed list afresh, after a change of the logic
.PHONY: eco-allocate
eco-allocate: $(ECO_LOGIC) $(ECO_DIR)/base.txt
	$(ECO_ALLOCATE) --out $(ECO_LIST) --table $(ECO_SPARES)

# The changed RTL, bench and model: a copy of the committed ones with the
# patch applied, which both products read. The design descriptions and the
# faults of tests/cases are rewritten to name the copy, so that the changed
# tops' sign-off reads the changed bench.
ECO_COPIED = rtl tb model tests design.json designs
ECO_DESIGNS = $(ECO_SOURCE)/design.json $(ECO_SOURCE)/designs/lpc_top_r32.json
ECO_FAULTS = $(wildcard tests/cases/fault_*.patch tests/cases/bench_*.patch)

# The copy is remade when another change's patch is named
ECO_PATCH_NAME = $(BUILD)/eco/patch.txt

ifneq ($(ECO_PATCH),)
$(ECO_PATCH_NAME): FORCE
	@mkdir -p $(@D)
	@echo "$(ECO_PATCH)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_DESIGNS) &: $(ECO_PATCH) $(ECO_PATCH_NAME) design.json designs/lpc_top_r32.json scripts/eco/design_json.py \
		$(shell find rtl tb model tests -type f)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	patch -p1 -d $(ECO_SOURCE) --no-backup-if-mismatch -s < $(ECO_PATCH)
	$(foreach design,$(ECO_DESIGNS),$(PYTHON) scripts/eco/design_json.py --root $(ECO_SOURCE) $(design) &&) true
	mkdir -p $(ECO_SOURCE)/faults
	@$(foreach fault,$(ECO_FAULTS),sed -E -e 's#^(---|\+\+\+) ([ab])/#\1 \2/$(ECO_SOURCE)/#' \
		$(fault) > $(ECO_SOURCE)/faults/$(notdir $(fault)) &&) true
	@echo "eco: $(words $(ECO_FAULTS)) faults rewritten to the copy in $(ECO_SOURCE)/faults"

# Sources of the changed top in the order that synthesis reads them; its
# netlist (tools/tools.mk) is what the change's sign-off proves the layout against
ECO_TOP_SOURCES = $(ECO_DIR)/sources.txt
eco_files_lpc_top = $(TOP_FILES)
eco_files_lpc_top_r32 = $(R32_FILES)

$(ECO_TOP_SOURCES): $(ECO_DESIGNS)
	@mkdir -p $(@D)
	printf '%s\n' $(addprefix $(ECO_SOURCE)/,$(eco_files_$(ECO_PRODUCT))) > $@
endif

# The patched copy alone, which the changed tops' bench runs need
.PHONY: eco-source
eco-source: $(if $(ECO_PATCH),$(ECO_DESIGNS))
	@[ -n "$(ECO_PATCH)" ] || { echo "eco-source: eco/$(ECO).patch is missing, so there is no changed RTL or bench to copy"; exit 1; }

# Routed ECO, its final report and GDS
ECO_FINAL = $(addprefix $(ECO_DIR)/,final.def final.gds final.v final.spef routed.v routed_pg.v)

eco-route: $(ECO_FINAL) $(ECO_REPORTS)/6_summary.txt
	@cat $(ECO_REPORTS)/6_summary.txt

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_DIR)/$(ECO_NAME).tsv flow/common/eco.tcl $(ECO_BASE_RESULTS)/6_final.odb
	rm -rf $(call layout_work,$(ECO_LEVEL))
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	cp $(ECO_BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
		ECO_START=$(ECO_BASE_RESULTS)/6_final.odb ECO_LIST=$(CURDIR)/$(ECO_LIST) > /dev/null
	@grep -E "^eco:|DRT-0199|Number of violations" $(ECO_LOGS)/6_0_eco.log | tail -3
	test -s $@

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_FLOW) do-6_report > $(ECO_LOGS)/6_report_make.log 2>&1 || { tail $(ECO_LOGS)/6_report_make.log; exit 1; }
	$(ECO_FLOW) do-gds > $(ECO_LOGS)/6_gds_make.log 2>&1 || { tail $(ECO_LOGS)/6_gds_make.log; exit 1; }
	test -s $@

$(ECO_FINAL) &: $(ECO_RESULTS)/6_final.gds
	$(call layout_final,$(ECO_LEVEL))

# Figures of the routed ECO, as for a routed level, with the layout's
# 128 MHz functional clock. The router's count and the global route's
# overflow come from the ECO's own run, whose incremental global route
# reports its congestion, and the overflow must be zero.
ECO_OVERFLOW = $(PYTHON) scripts/eco/route_overflow.py

$(ECO_REPORTS)/6_summary.txt: $(ECO_RESULTS)/6_final.gds flow/common/report_final.tcl scripts/eco/route_overflow.py
	rm -f $(ECO_REPORTS)/6_summary*.txt
	$(foreach mode,func shift,$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/report_final.tcl \
		RUN_LOG_NAME_STEM=6_summary_$(mode) REPORT_MODE=$(mode) REPORT_SDC=$(CURDIR)/constraints/$(ECO_PRODUCT)_$(mode)$(if $(filter func,$(mode)),_g128).sdc \
		REPORT_FILE=$(ECO_REPORTS)/6_summary_$(mode).txt > /dev/null;)
	test -s $(ECO_REPORTS)/6_summary_func.txt && test -s $(ECO_REPORTS)/6_summary_shift.txt
	$(ECO_OVERFLOW) $(ECO_LOGS)/6_0_eco.log > $(ECO_REPORTS)/6_overflow.txt
	{ grep -h . $(ECO_REPORTS)/6_summary_func.txt; grep -v -e '^cells' -e '^spare_cells' $(ECO_REPORTS)/6_summary_shift.txt; \
		grep 'DRT-0199' $(ECO_LOGS)/6_0_eco.log | tail -1 | sed 's/.*= *\([0-9]*\).*/router violations \1/'; \
		cat $(ECO_REPORTS)/6_overflow.txt; \
	} > $(ECO_REPORTS)/6_summary.txt
	grep -q '^router violations [0-9]' $(ECO_REPORTS)/6_summary.txt
	grep -q '^global route overflow [0-9]' $(ECO_REPORTS)/6_summary.txt


# Parasitics and timing views of the changed top, written as the base's are,
# under the top's own name. The derivative's constraints read lpc_top's
# common and port files.
ECO_SPEF = $(foreach corner,slow typ fast,$(ECO_DIR)/spef/$(ECO_PRODUCT)_$(corner).spef)
ECO_VIEWS = $(addprefix $(ECO_DIR)/views/$(ECO_PRODUCT),.lef _slow.lib _typ.lib _fast.lib)
eco_sdc_lpc_top = $(TOP_SDC)
eco_sdc_lpc_top_r32 = $(R32_CONSTRAINTS)

$(ECO_SPEF) &: $(ECO_DIR)/final.def flow/common/extract_corners.tcl
	rm -rf $(ECO_DIR)/spef
	mkdir -p $(ECO_DIR)/spef
	EXTRACT_LEFS="$(ECO_TOP_LEFS)" EXTRACT_DEF=$(ECO_DIR)/final.def EXTRACT_RULES=$(EXTRACT_RULES) \
		EXTRACT_SCALE="$(EXTRACT_SCALE)" EXTRACT_DIR=$(ECO_DIR)/spef EXTRACT_LEVEL=$(ECO_PRODUCT) \
		$(EXTRACTOR) -no_init -no_splash -threads $(LAYOUT_THREADS) -exit flow/common/extract_corners.tcl \
		> $(ECO_DIR)/spef/extract.log 2>&1 || { tail $(ECO_DIR)/spef/extract.log; exit 1; }
	$(foreach file,$(ECO_SPEF),test -s $(file) &&) true

$(ECO_VIEWS) &: $(ECO_RESULTS)/6_final.gds $(ECO_SPEF) flow/common/views.tcl $(eco_sdc_$(ECO_PRODUCT))
	rm -rf $(ECO_DIR)/views
	mkdir -p $(ECO_DIR)/views/sdc
	cp constraints/$(ECO_PRODUCT)_func_g128.sdc constraints/lpc_top_func_common.sdc $(ECO_DIR)/views/sdc/
	grep -v '^set_driving_cell' constraints/lpc_top_ports.sdc > $(ECO_DIR)/views/sdc/lpc_top_ports.sdc
	$(foreach corner,slow typ fast,$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl \
		RUN_LOG_NAME_STEM=6_views_$(corner) CORNERS=$(corner) VIEW_DIR=$(CURDIR)/$(ECO_DIR)/views \
		VIEW_SPEF=$(CURDIR)/$(ECO_DIR)/spef/$(ECO_PRODUCT)_$(corner).spef \
		VIEW_SDC=$(CURDIR)/$(ECO_DIR)/views/sdc/$(ECO_PRODUCT)_func_g128.sdc \
		> /dev/null && test -s $(ECO_DIR)/views/$(ECO_PRODUCT)_$(corner).lib;)
	test -s $(ECO_DIR)/views/$(ECO_PRODUCT).lef

eco-views: $(ECO_VIEWS)

# The supply grid is special wiring, which the change must leave exactly as
# the base has it
ECO_GRID_CHECK = $(PYTHON) scripts/eco/same_grid.py

$(ECO_DIR)/grid.txt: $(ECO_DIR)/final.def $(ECO_BASE_DIR)/final.def scripts/eco/same_grid.py
	$(ECO_GRID_CHECK) $(ECO_BASE_DIR)/final.def $(ECO_DIR)/final.def > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	@cat $@

eco: eco-route eco-views $(ECO_DIR)/grid.txt $(if $(ECO_PATCH),$(ECO_DESIGNS) $(ECO_DIR)/synth.v)

# The ECO's own checks on their bad inputs: a base of another layout for
# either product, a moved supply stripe, a GDS cut short, logic that names a
# net the base lacks or leaves a high-tied pin on its tie for lo, and a
# router log whose incremental global route ends with overflow or reports
# none. The digest of two streams that differ only in their dates must
# agree, an input lo must leave the spare's pin off the list, and the log
# with its overflow cleared passes.
ECO_CASES = $(BUILD)/eco_cases
ECO_CASE_ALLOCATE = $(PYTHON) scripts/eco/allocate.py --def $(ECO_CASES)/level/level.def \
	--netlist $(ECO_CASES)/level/level.v --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
	--plan $(ECO_CASES)/level/spares.tsv --group flow/common/spare_group.tsv

.PHONY: check-eco-cases
check-eco-cases: check-base-defs-case eco-base-case eco-base-r32-case
	@rm -rf $(ECO_CASES) && mkdir -p $(ECO_CASES)
	$(call own_case,eco_route_overflow,$(ECO_OVERFLOW) tests/cases/eco_route_overflow.log,\
		the global route ends with an overflow of 7, not 0)
	@sed '/Final congestion report/,/^Total/d' tests/cases/eco_route_overflow.log > $(ECO_CASES)/route_no_report.log
	$(call own_case,eco_route_no_report,$(ECO_OVERFLOW) $(ECO_CASES)/route_no_report.log,holds no final congestion report)
	@sed -E 's#[0-9]+ / +[0-9]+ / +[0-9]+$$#0 /  0 /  0#' tests/cases/eco_route_overflow.log > $(ECO_CASES)/route_clear.log
	@test "$$($(ECO_OVERFLOW) $(ECO_CASES)/route_clear.log)" = "global route overflow 0" \
		|| { echo "check-eco-cases: a log without overflow does not give global route overflow 0"; exit 1; }
	@echo "check-eco-cases: a log without overflow gives global route overflow 0"
	$(call own_case,eco_grid_moved,$(ECO_GRID_CHECK) tests/cases/eco_grid_start.def tests/cases/eco_grid_moved.def,\
		special nets differ from the start: VDD)
	$(PYTHON) tests/cases/eco_gds_case.py $(ECO_CASES)
	$(call own_case,eco_gds_cut,$(PYTHON) scripts/eco/gds_digest.py $(ECO_CASES)/cut.gds,no ENDLIB record)
	@test "$$($(PYTHON) scripts/eco/gds_digest.py $(ECO_CASES)/whole.gds | cut -d' ' -f1)" = \
		"$$($(PYTHON) scripts/eco/gds_digest.py $(ECO_CASES)/whole_later.gds | cut -d' ' -f1)" \
		|| { echo "check-eco-cases: the digest sees the dates"; exit 1; }
	@echo "check-eco-cases: the digest leaves the dates out"
	@printf 'eco_case\tand\t_no_such_net_ lo\n' > $(ECO_CASES)/unknown.logic
	$(call own_case,eco_logic_unknown,$(PYTHON) scripts/eco/allocate.py --logic $(ECO_CASES)/unknown.logic \
		--def tests/cases/eco_grid_start.def --netlist tests/cases/eco_logic_netlist.v \
		--lef $(PLATFORM_LEF)/sg13g2_stdcell.lef --plan flow/lpc_top/spares.tsv --group flow/common/spare_group.tsv \
		--out $(ECO_CASES)/unknown.tsv --table $(ECO_CASES)/unknown_spares.tsv,_no_such_net_ is neither a new net nor driven)
	$(PYTHON) tests/cases/spares_case.py $(ECO_CASES)/level good
	@printf 'eco_case\tnand\tu_reg_q lo\n' > $(ECO_CASES)/low.logic
	$(ECO_CASE_ALLOCATE) --logic $(ECO_CASES)/low.logic --out $(ECO_CASES)/low.tsv --table $(ECO_CASES)/low_spares.tsv
	@! awk -F'\t' '$$3 == "lo"' $(ECO_CASES)/low.tsv | grep -q . \
		|| { echo "check-eco-cases: an input lo is wired to a net named lo"; cat $(ECO_CASES)/low.tsv; exit 1; }
	@echo "check-eco-cases: an input lo leaves the spare's pin on its tie"
	@printf 'eco_case\tff\tu_reg_q lo\n' > $(ECO_CASES)/reset_low.logic
	$(call own_case,eco_logic_reset_low,$(ECO_CASE_ALLOCATE) --logic $(ECO_CASES)/reset_low.logic \
		--out $(ECO_CASES)/reset_low.tsv --table $(ECO_CASES)/reset_low_spares.tsv,RESET_B is not tied low)

# Every path through the change, worst setup and hold per net, in both modes at
# the slow and fast corner, with sign-off's parasitics of the changed top
ECO_PATHS = $(ECO_DIR)/paths
ECO_SIGNOFF = $(BUILD)/signoff/$(ECO_LEVEL)
eco_part_view = $(BUILD)/lpc_part/views/lpc_part_$(firstword $(subst _, ,$(1))).lib

.PHONY: eco-paths
eco-paths:
	$(call need,$(ECO_DIR)/routed.v $(foreach corner,$(FLAT_CORNERS),$(ECO_SIGNOFF)/parasitics/$(corner).spef))
	@rm -rf $(ECO_PATHS) && mkdir -p $(ECO_PATHS)
	@$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
		ECO_LIBS="$(call corner_libs,$(corner)) $(call eco_part_view,$(corner))" ECO_NETLIST=$(ECO_DIR)/routed.v \
		ECO_SPEF=$(ECO_SIGNOFF)/parasitics/$(corner).spef ECO_SDC=constraints/$(ECO_PRODUCT)_$(mode).sdc \
		ECO_TOP=$(ECO_PRODUCT) ECO_NETS=$(ECO_SPARES) ECO_REPORT=$(ECO_PATHS)/$(mode)_$(corner).tsv \
		$(TIMER) -no_init -threads $(THREADS) -exit scripts/eco/eco_paths.tcl > $(ECO_PATHS)/$(mode)_$(corner).log 2>&1 \
		|| tail -3 $(ECO_PATHS)/$(mode)_$(corner).log;))
	$(call judged,$(ECO_PATHS)/paths.txt,$(PYTHON) scripts/eco/eco_paths.py \
		$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(ECO_PATHS)/$(mode)_$(corner).tsv)))

# Pictures of the change for the run records: the part of the top that
# holds it (ECO_PICTURE_AREA, x0 y0 x1 y1 in um), with the new nets
# highlighted, and the whole top
ECO_PICTURE_AREA ?=
ECO_PICTURE = runs/img/eco_$(ECO_NAME).png
eco_picture_width_lpc_top = 3
eco_picture_width_lpc_top_r32 = 2
ECO_PICTURE_WIDTH = $(shell echo $$(( $(eco_picture_width_$(ECO_PRODUCT)) * $(PICTURE_WIDTH) )))

.PHONY: eco-picture
eco-picture: $(ECO_DIR)/final.def
	@[ -n "$(strip $(ECO_PICTURE_AREA))" ] || { echo "$@: set ECO_PICTURE_AREA to the area that holds the change"; exit 1; }
	@mkdir -p runs/img
	PICTURE_LEFS="$(ECO_TOP_LEFS)" PICTURE_DEF=$(ECO_DIR)/final.def PICTURE_PNG=$(ECO_PICTURE) \
		PICTURE_WIDTH=480 PICTURE_AREA="$(ECO_PICTURE_AREA)" PICTURE_NETS="eco_*" QT_QPA_PLATFORM=offscreen \
		$(VIEWER) -no_init -no_splash -exit flow/common/eco_picture.tcl > $(ECO_LOGS)/eco_picture.log 2>&1 \
		|| { tail $(ECO_LOGS)/eco_picture.log; exit 1; }
	test -s $(ECO_PICTURE)
	$(call layout_picture,$(ECO_LEVEL),$(ECO_TOP_LEFS),$(ECO_PICTURE_WIDTH),$(ECO_DIR)/final.def,route)
