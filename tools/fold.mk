# Fold proofs of release 4.0: each top's folded RTL against release 3.2's RTL with
# its clip flag patch, in both directions, the partition boxed on both sides

FOLD = $(BUILD)/fold
FOLD_BASE = 74cf372
FOLD_PATCH = eco/clip_flag.patch
FOLD_CASE_PATCH = tests/cases/fold_bad.patch
FOLD_ENV = GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) THREADS=$(THREADS) WALL=$(EQCHECK_WALL_S)

.PHONY: check-fold check-fold-top check-fold-r32 check-fold-case

# Release 3.2's tree with its patch applied
$(FOLD)/base/applied:
	rm -rf $(FOLD)/base
	mkdir -p $(FOLD)/base/tree
	git archive $(FOLD_BASE) | tar -x -C $(FOLD)/base/tree
	cd $(FOLD)/base/tree && patch -p1 --batch --forward --quiet < $(FOLD_PATCH)
	touch $@

# fold_copy: folder, file with the ID, 3.2 ID, 4.0 ID, extra patch
define fold_copy
	rm -rf $(1)/rel32
	mkdir -p $(1)/rel32
	cp -r $(FOLD)/base/tree/rtl $(1)/rel32/rtl
	$(if $(5),patch -d $(1)/rel32 -p1 --batch --forward < $(5))
	tools/fold/same_id.sh $(1)/rel32/$(2) $(3) $(4) $(2)
endef

# fold_lists: folder, level's sources list
# Release 3.2 and 4.0 hold the same RTL files, so the 3.2 list is the level's
# list read in the copy.
define fold_lists
	cp $(2) $(1)/rel40.txt
	sed 's|^|$(1)/rel32/|' $(2) > $(1)/rel32.txt
	for file in $$(cat $(1)/rel32.txt); do [ -f $$file ] || { echo "fold: $$file is missing"; exit 1; }; done
	(cd $(FOLD)/base/tree && find rtl -name '*.sv' | sort) > $(1)/files32.txt
	find rtl -name '*.sv' | sort > $(1)/files40.txt
	diff $(1)/files32.txt $(1)/files40.txt || { echo "fold: release 3.2 and the checkout hold different RTL files"; exit 1; }
endef

# fold_level: level, sources list, level's files, SRAM libraries, constraints, file with the ID, 3.2 ID, 4.0 ID
define fold_level
$(FOLD)/$(1)/copied: $(FOLD)/base/applied $(2) $(6) tools/fold/same_id.sh tools/fold.mk
	$$(call fold_copy,$(FOLD)/$(1),$(6),$(7),$(8))
	$$(call fold_lists,$(FOLD)/$(1),$(2))
	touch $$@

$(FOLD)/$(1)/net32/synth.v: $(SYNTH_INPUTS) $(FOLD)/$(1)/copied $(5)
	$$(call synthesize,fold/$(1)/net32,$(FOLD)/$(1)/rel32.txt,$(CELLS)/scan_view.lib $(4),lpc_part,RM_IHPSG13_* lpc_part,$(1))

$(FOLD)/$(1)/net40/synth.v: $(SYNTH_INPUTS) $(FOLD)/$(1)/copied $(3) $(5)
	$$(call synthesize,fold/$(1)/net40,$(FOLD)/$(1)/rel40.txt,$(CELLS)/scan_view.lib $(4),lpc_part,RM_IHPSG13_* lpc_part,$(1))

fold_inputs_$(1) = $(FOLD)/$(1)/net32/synth.v $(FOLD)/$(1)/net40/synth.v tools/fold/check.sh tools/fold/prove.sh tools/fold/job.yaml
fold_check_$(1) = $(FOLD_ENV) tools/fold/check.sh $(1) $(FOLD)/$(1) $(SLOW_LIB) $(4)
endef

$(eval $(call fold_level,lpc_top,$(TOP_SOURCES),$(TOP_FILES),$(TOP_SRAM_LIBS),$(TOP_SDC),rtl/top/apb_regs.sv,4C50_4303,4C50_4304))
$(eval $(call fold_level,lpc_top_r32,$(R32_SOURCES),$(R32_FILES),$(R32_SRAM_LIBS),$(R32_CONSTRAINTS),rtl/top/lpc_top_r32.sv,4C50_4313,4C50_4314))

check-fold-top: $(fold_inputs_lpc_top)
	@$(fold_check_lpc_top)

check-fold-r32: $(fold_inputs_lpc_top_r32)
	@$(fold_check_lpc_top_r32)

check-fold: $(fold_inputs_lpc_top) $(fold_inputs_lpc_top_r32)
	@status=0; $(fold_check_lpc_top) || status=1; $(fold_check_lpc_top_r32) || status=1; exit $$status

# Bad cases, each with the 4.0 netlist of lpc_top against a 3.2 reference that
# must be found unequal: the copy with one deliberate change to the sample clip,
# and the copy whose ID was left at revision 3
FOLD_CASE = $(FOLD)/case
FOLD_CASE_LIBS = $(SLOW_LIB) $(TOP_SRAM_LIBS)
FOLD_CASE_NETLIST = $(FOLD)/lpc_top/net40/synth.v $(FOLD)/lpc_top/net40/synth/stages

$(FOLD_CASE)/copied: $(FOLD)/base/applied $(TOP_SOURCES) rtl/top/apb_regs.sv $(FOLD_CASE_PATCH) tools/fold/same_id.sh tools/fold.mk
	$(call fold_copy,$(FOLD_CASE),rtl/top/apb_regs.sv,4C50_4303,4C50_4304,$(FOLD_CASE_PATCH))
	$(call fold_lists,$(FOLD_CASE),$(TOP_SOURCES))
	sed 's|^|$(FOLD)/base/tree/|' $(TOP_SOURCES) > $(FOLD_CASE)/id32.txt
	touch $@

check-fold-case: $(FOLD_CASE)/copied $(FOLD)/lpc_top/net40/synth.v tools/fold/case.sh tools/fold/prove.sh tools/fold/job.yaml
	@status=0; \
	$(FOLD_ENV) tools/fold/case.sh sample_clip 'u_part[0-3]\.smp_data\[13\]' $(FOLD_CASE)/sample_clip lpc_top \
		$(FOLD_CASE_NETLIST) $(FOLD_CASE)/rel32.txt $(FOLD_CASE_LIBS) || status=1; \
	$(FOLD_ENV) tools/fold/case.sh id_unchanged 'apb_prdata\[[0-9]+\]' $(FOLD_CASE)/id_unchanged lpc_top \
		$(FOLD_CASE_NETLIST) $(FOLD_CASE)/id32.txt $(FOLD_CASE_LIBS) || status=1; \
	exit $$status
