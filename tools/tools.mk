# Synthesis and equivalence with gatesyn and eqcheck

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
EQCHECK_WALL_S ?= 1800

# synthesize: level, sources list, liberty files, black boxes, macro patterns for the cell check,
# and the top module where the level's folder has another name
define synthesize
	@mkdir -p $(BUILD)/$(1)/synth
	@echo "synthesis: $(1)"
	SYNTH_TOP=$(or $(6),$(1)) \
	SYNTH_OUT=$(BUILD)/$(1)/synth \
	SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBS="$(3)" \
	SYNTH_LEFS="$(TECH_LEF) $(CELL_LEF)" \
	SYNTH_DONT_USE=$(CELLS)/dont_use.txt \
	SYNTH_BLACKBOX="$(4)" \
	SYNTH_PARAMETERS="" \
	SYNTH_FILES="$$(cat $(2))" \
	SYNTH_SDC=constraints/$(or $(6),$(1))_func_g128.sdc \
	SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	$(GATESYN) tools/synth.tcl > $(BUILD)/$(1)/synth/synth.log 2>&1 \
		|| { tail -30 $(BUILD)/$(1)/synth/synth.log; exit 1; }
	@grep -E "FLOW-040|ERROR|SDC-002" $(BUILD)/$(1)/synth/synth.log || true
	@! grep -q "SDC-002" $(BUILD)/$(1)/synth/synth.log || { echo "synthesis: an SDC line did not run"; exit 1; }
	$(PYTHON) scripts/cells/scan_ready.py --pins $(CELLS)/scan_pins.txt --enable scan_en \
		--out $(BUILD)/$(1)/synth.v.new $(BUILD)/$(1)/synth/synth.v
	$(PYTHON) scripts/cells/check_netlist.py --approved $(CELLS)/approved.txt --library $(CELLS)/cells.tsv \
		$(foreach macro,$(5),--macro '$(macro)') $(BUILD)/$(1)/synth.v.new > $(BUILD)/$(1)/synth/cell_check.txt \
		|| { cat $(BUILD)/$(1)/synth/cell_check.txt; exit 1; }
	@tail -1 $(BUILD)/$(1)/synth/cell_check.txt
	mv $(BUILD)/$(1)/synth.v.new $(BUILD)/$(1)/synth.v
endef

SYNTH_INPUTS = tools/synth.tcl scripts/cells/scan_ready.py scripts/cells/check_netlist.py \
	$(CELLS)/dont_use.txt $(CELLS)/scan_view.lib $(CELLS)/scan_pins.txt $(CELLS)/cells.tsv

$(BUILD)/lpc_part/synth.v: $(SYNTH_INPUTS) $(PART_SOURCES) $(PART_FILES) $(PART_SDC)
	$(call synthesize,lpc_part,$(PART_SOURCES),$(CELLS)/scan_view.lib $(PART_SRAM_LIBS),,RM_IHPSG13_*)

$(BUILD)/lpc_top/synth.v: $(SYNTH_INPUTS) $(TOP_SOURCES) $(TOP_FILES) $(TOP_SDC) $(PART_VIEW_LIB)
	$(call synthesize,lpc_top,$(TOP_SOURCES),$(CELLS)/scan_view.lib $(TOP_SRAM_LIBS) $(PART_VIEW_LIB),lpc_part,RM_IHPSG13_* lpc_part)

$(BUILD)/lpc_top_r32/synth.v: $(SYNTH_INPUTS) $(R32_SOURCES) $(R32_FILES) $(R32_CONSTRAINTS) $(PART_VIEW_LIB)
	$(call synthesize,lpc_top_r32,$(R32_SOURCES),$(CELLS)/scan_view.lib $(R32_SRAM_LIBS) $(PART_VIEW_LIB),lpc_part,RM_IHPSG13_* lpc_part)

# The changed RTL of a metal-only change that brings a patch (eco.mk), which
# its sign-off compares the changed layout with, for the product that
# ECO_PRODUCT names
eco_synth_libs_lpc_top = $(TOP_SRAM_LIBS)
eco_synth_libs_lpc_top_r32 = $(R32_SRAM_LIBS)

ifneq ($(ECO_PATCH),)
$(ECO_DIR)/synth.v: $(SYNTH_INPUTS) $(ECO_TOP_SOURCES) $(ECO_DESIGNS) $(eco_sdc_$(ECO_PRODUCT)) $(PART_VIEW_LIB)
	$(call synthesize,$(ECO_LEVEL),$(ECO_TOP_SOURCES),$(CELLS)/scan_view.lib $(eco_synth_libs_$(ECO_PRODUCT)) $(PART_VIEW_LIB),\
		lpc_part,RM_IHPSG13_* lpc_part,$(ECO_PRODUCT))
endif

# Equivalence of the partition netlist with its RTL. eqcheck refuses a path through a
# symbolic link and inputs in its working folder, so it runs in the real folder with
# the inputs one level below. An x of the reference may take any value only where the
# reference's findings name one (a case default, say).
EQ_PART = $(BUILD)/lpc_part/eqcheck

equiv-part: $(EQ_PART)/passed

$(EQ_PART)/passed: $(BUILD)/lpc_part/synth.v tools/eqcheck.yaml $(PART_SOURCES) $(PART_FILES)
	rm -rf $(EQ_PART)
	mkdir -p $(EQ_PART)/in
	$(GATESYN) ref --top lpc_part --lib $(SLOW_LIB) $(foreach lib,$(PART_SRAM_LIBS),--lib $(lib)) \
		--findings $(EQ_PART)/in/ref.found -o $(EQ_PART)/in/ref.v $$(cat $(PART_SOURCES)) > $(EQ_PART)/ref.log 2>&1 \
		|| { cat $(EQ_PART)/ref.log; exit 1; }
	cp $(BUILD)/lpc_part/synth.v $(EQ_PART)/in/net.v
	cp -r $(BUILD)/lpc_part/synth/stages $(EQ_PART)/in/stages
	golden_x=free; \
	! grep -qE "^(x|undriven|full_case|parallel_case) " $(EQ_PART)/in/ref.found || golden_x=dont_care; \
	sed -e "s|@TOP@|lpc_part|g" -e "s|@GOLDEN_X@|$$golden_x|" -e "s|@CLOCKS@|'clk'|" \
		-e "s|@LIBS@|$(foreach lib,$(SLOW_LIB) $(PART_SRAM_LIBS),'$(lib)',)|" -e "s|,\]|]|" \
		-e "s|@THREADS@|$(THREADS)|" -e "s|@WALL@|$(EQCHECK_WALL_S)|" tools/eqcheck.yaml > $(EQ_PART)/job.yaml
	cd "$$(cd $(EQ_PART) && pwd -P)" && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
		status=$$?; tail -2 eqcheck.out; \
		[ $$status -eq 0 ] || { echo "eqcheck: exit $$status, only 0 passes"; exit 1; }
	touch $@

# Equivalence of the partition's netlist after global placement with its RTL.
# The chains are stitched by then, so scan_en is held at 0 and the scan outputs,
# tied low in the RTL, are taken off both sides.
EQ_PLACE = $(BUILD)/lpc_part/eqcheck_place

equiv-place-part: $(EQ_PLACE)/passed

$(EQ_PLACE)/passed: $(PART_RESULTS)/3_3_place_gp.odb $(EQ_PART)/passed flow/common/write_netlist.tcl scripts/eq/drop_port.py
	rm -rf $(EQ_PLACE)
	mkdir -p $(EQ_PLACE)/in
	LAYOUT_DB=$(PART_RESULTS)/3_3_place_gp.odb LAYOUT_NETLIST=$(EQ_PLACE)/placed.v \
		$(ROUTER) -no_init -exit flow/common/write_netlist.tcl > $(EQ_PLACE)/netlist.log 2>&1 \
		|| { tail $(EQ_PLACE)/netlist.log; exit 1; }
	$(PYTHON) scripts/eq/drop_port.py $(EQ_PLACE)/placed.v --port scan_out -o $(EQ_PLACE)/in/net.v
	$(GATESYN) ref --top lpc_part --lib $(SLOW_LIB) $(foreach lib,$(PART_SRAM_LIBS),--lib $(lib)) --remove-port scan_out \
		--findings $(EQ_PLACE)/in/ref.found -o $(EQ_PLACE)/in/ref.v $$(cat $(PART_SOURCES)) > $(EQ_PLACE)/ref.log 2>&1 \
		|| { cat $(EQ_PLACE)/ref.log; exit 1; }
	cp -r $(EQ_PART)/in/stages $(EQ_PLACE)/in/stages
	{ cat $(EQ_PART)/job.yaml; echo "constants: {scan_en: 0}"; } > $(EQ_PLACE)/job.yaml
	cd "$$(cd $(EQ_PLACE) && pwd -P)" && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
		status=$$?; tail -2 eqcheck.out; \
		[ $$status -eq 0 ] || { echo "eqcheck: exit $$status, only 0 passes"; exit 1; }
	touch $@

-include tools/fold.mk
