# Layout of the partition and the top on OpenROAD-flow-scripts

-include tools/layout.mk

BUILD ?= build
PYTHON ?= python3
LAYOUT_THREADS ?= 8
LAYOUT_PLATFORM = ihp-sg13g2
ROUTER ?= openroad
VIEWER ?= openroad
PICTURE_WIDTH ?= 600
ROUTE_PICTURE_WIDTH ?= 480

LAYOUT_HOOKS = $(addprefix flow/common/,dont_use.tcl tracks.tcl fastroute.tcl pins.tcl macros.tcl blockages.tcl rows.tcl \
	supplies.tcl scan_chains.tcl sram_clocks.tcl pre_cts.tcl post_cts.tcl clock_balance.tcl \
	block_antennas.tcl port_buffers.tcl spares.tcl spare_group.tsv)
PLATFORM_LEF = $(FLOW_HOME)/platforms/$(LAYOUT_PLATFORM)/lef
SRAM_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
PART_LEFS = $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
	$(SRAM_LEF)/RM_IHPSG13_2P_512x32_c2_bm_bist.lef $(SRAM_LEF)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
TOP_LEFS = $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
	$(SRAM_LEF)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(SRAM_LEF)/RM_IHPSG13_1P_64x64_c2_bm_bist.lef \
	$(BUILD)/lpc_part/views/lpc_part.lef

# Paths of one level's flow: $(1) is the level
layout_work = $(CURDIR)/$(BUILD)/$(1)/flow
layout_results = $(call layout_work,$(1))/results/$(LAYOUT_PLATFORM)/$(1)/base
layout_logs = $(call layout_work,$(1))/logs/$(LAYOUT_PLATFORM)/$(1)/base
layout_reports = $(call layout_work,$(1))/reports/$(LAYOUT_PLATFORM)/$(1)/base

# The flow is told that its netlist and SDC are current, because synthesis
# makes them. That also hides their changes from it, so a new netlist, SDC or
# flow setting starts the level afresh.
layout_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(call layout_work,$(1)) \
	NUM_CORES=$(LAYOUT_THREADS) $(ROUTER_SETTINGS) \
	-o $(call layout_results,$(1))/1_2_yosys.v -o $(call layout_results,$(1))/1_2_yosys.sdc
layout_settings = $(filter-out %/targets.toml,$(wildcard flow/$(1)/*)) $(LAYOUT_HOOKS)

# Netlist and constraints into a fresh flow folder: $(1) is the level
define layout_inputs
	rm -rf $(call layout_work,$(1))
	mkdir -p $(call layout_results,$(1)) $(call layout_logs,$(1)) $(call layout_reports,$(1))
	echo "source $(CURDIR)/flow/$(1)/layout.sdc" > $(call layout_results,$(1))/1_2_yosys.sdc
	cp $(BUILD)/$(1)/synth.v $(call layout_results,$(1))/1_2_yosys.v
endef

# A stage's database as DEF, which the viewer and the checks read: $(1) level, $(2) stage
define layout_export
	LAYOUT_DB=$(call layout_results,$(1))/$(2).odb LAYOUT_DEF=$(call layout_results,$(1))/$(2).def.new \
		$(ROUTER) -no_init -exit flow/common/write_def.tcl > $(call layout_logs,$(1))/$(2)_def.log 2>&1 \
		|| { tail $(call layout_logs,$(1))/$(2)_def.log; exit 1; }
	mv $(call layout_results,$(1))/$(2).def.new $(call layout_results,$(1))/$(2).def
endef

# Timing by corner and unit, and congestion by a trial global route: $(1) level
define layout_report
	rm -f $(call layout_reports,$(1))/3_place_summary.txt
	$(call layout_flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/report_place.tcl RUN_LOG_NAME_STEM=3_place_summary \
		PLACE_REPORT=$(call layout_reports,$(1))/3_place_summary.txt > /dev/null
	test -s $(call layout_reports,$(1))/3_place_summary.txt
	sed -n '/Final congestion report/,/^Total/p' $(call layout_logs,$(1))/3_place_summary.log \
		> $(call layout_reports,$(1))/3_place_congestion.txt
	grep -q '^Total' $(call layout_reports,$(1))/3_place_congestion.txt
endef

# Picture of a level for runs/img: $(1) level, $(2) LEF files, $(3) width in pixels,
# $(4) DEF, $(5) name of the picture
define layout_picture
	@mkdir -p runs/img
	PICTURE_LEFS="$(2)" PICTURE_DEF=$(4) PICTURE_PNG=runs/img/$(1)_$(5).png \
		PICTURE_WIDTH=$(3) QT_QPA_PLATFORM=offscreen \
		$(VIEWER) -no_init -no_splash -exit flow/common/picture.tcl > $(call layout_logs,$(1))/$(5)_picture.log 2>&1 \
		|| { tail $(call layout_logs,$(1))/$(5)_picture.log; exit 1; }
endef

# CI checks of a globally placed level: $(1) level, $(2) log stem, $(3) further settings.
# The flow's run target hides the script's exit code, so the judge reads the log.
define layout_ci_checks
	rm -f $(call layout_logs,$(1))/$(2).log
	$(call layout_flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/ci_checks.tcl RUN_LOG_NAME_STEM=$(2) $(3) > /dev/null
endef

# Routed level's results under build/LEVEL: $(1) level. The flow's own
# netlist leaves out the physical cells, so the complete netlists are written
# from the final database as well.
define layout_final
	cp $(call layout_results,$(1))/6_final.def $(BUILD)/$(1)/final.def
	cp $(call layout_results,$(1))/6_final.gds $(BUILD)/$(1)/final.gds
	cp $(call layout_results,$(1))/6_final.v $(BUILD)/$(1)/final.v
	cp $(call layout_results,$(1))/6_final.spef $(BUILD)/$(1)/final.spef
	rm -f $(BUILD)/$(1)/routed.v $(BUILD)/$(1)/routed_pg.v
	$(call layout_flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/routed_netlists.tcl RUN_LOG_NAME_STEM=6_netlists \
		NETLIST_DIR=$(CURDIR)/$(BUILD)/$(1) > /dev/null
	test -s $(BUILD)/$(1)/routed.v && test -s $(BUILD)/$(1)/routed_pg.v
endef

# Parasitics of a routed level at each corner, extracted from its DEF as
# sign-off extracts them: $(1) level, $(2) LEF files
EXTRACTOR ?= openroad
EXTRACT_RULES = $(FLOW_HOME)/platforms/$(LAYOUT_PLATFORM)/IHP_rcx_patterns.rules
EXTRACT_SCALE = typ 1.0 slow 1.12 fast 0.88

define layout_parasitics
	rm -rf $(BUILD)/$(1)/spef
	mkdir -p $(BUILD)/$(1)/spef
	EXTRACT_LEFS="$(2)" EXTRACT_DEF=$(BUILD)/$(1)/final.def EXTRACT_RULES=$(EXTRACT_RULES) \
		EXTRACT_SCALE="$(EXTRACT_SCALE)" EXTRACT_DIR=$(BUILD)/$(1)/spef EXTRACT_LEVEL=$(1) \
		$(EXTRACTOR) -no_init -no_splash -threads $(LAYOUT_THREADS) -exit flow/common/extract_corners.tcl \
		> $(BUILD)/$(1)/spef/extract.log 2>&1 || { tail $(BUILD)/$(1)/spef/extract.log; exit 1; }
	$(foreach corner,slow typ fast,test -s $(BUILD)/$(1)/spef/$(1)_$(corner).spef &&) true
endef

# Figures of a routed level: timing in each mode with the extracted wires, hold
# cells, the router's last violation count and the global route's overflow
define layout_summary
	rm -f $(call layout_reports,$(1))/6_summary*.txt
	$(foreach mode,func shift,$(call layout_flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/report_final.tcl \
		RUN_LOG_NAME_STEM=6_summary_$(mode) REPORT_MODE=$(mode) REPORT_SDC=$(CURDIR)/constraints/$(1)_$(mode)$(if $(filter func,$(mode)),_g128).sdc \
		REPORT_FILE=$(call layout_reports,$(1))/6_summary_$(mode).txt > /dev/null;)
	test -s $(call layout_reports,$(1))/6_summary_func.txt && test -s $(call layout_reports,$(1))/6_summary_shift.txt
	{ grep -h . $(call layout_reports,$(1))/6_summary_func.txt; grep -v -e '^cells' -e '^spare_cells' $(call layout_reports,$(1))/6_summary_shift.txt; \
		grep 'DRT-0199' $(call layout_logs,$(1))/5_2_route.log | tail -1 | sed 's/.*= *\([0-9]*\).*/router violations \1/'; \
		grep '^Total' $(call layout_logs,$(1))/5_1_grt.log | tail -1 | awk '{print "global route overflow " $$NF}'; \
	} > $(call layout_reports,$(1))/6_summary.txt
	grep -q '^router violations [0-9]' $(call layout_reports,$(1))/6_summary.txt
	grep -q '^global route overflow [0-9]' $(call layout_reports,$(1))/6_summary.txt
endef

# Timing views of a routed block, each corner in a session of its own with
# that corner's parasitics. Their constraints are the functional mode's
# without port drivers, which name the slow library and would be counted into
# every arc. $(2) names the level whose common and port files the level's
# constraints read, where that is another level's.
define layout_views
	rm -rf $(BUILD)/$(1)/views
	mkdir -p $(BUILD)/$(1)/views/sdc
	cp constraints/$(1)_func_g128.sdc constraints/$(or $(2),$(1))_func_common.sdc $(BUILD)/$(1)/views/sdc/
	grep -v '^set_driving_cell' constraints/$(or $(2),$(1))_ports.sdc > $(BUILD)/$(1)/views/sdc/$(or $(2),$(1))_ports.sdc
	$(foreach corner,slow typ fast,$(call layout_flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl \
		RUN_LOG_NAME_STEM=6_views_$(corner) CORNERS=$(corner) VIEW_DIR=$(CURDIR)/$(BUILD)/$(1)/views \
		VIEW_SPEF=$(CURDIR)/$(BUILD)/$(1)/spef/$(1)_$(corner).spef VIEW_SDC=$(CURDIR)/$(BUILD)/$(1)/views/sdc/$(1)_func_g128.sdc > /dev/null \
		&& test -s $(BUILD)/$(1)/views/$(1)_$(corner).lib;)
	test -s $(BUILD)/$(1)/views/$(1).lef
endef

.PHONY: floorplan-part place-part abstract-part ci-place-part floorplan-top place-top pictures \
	check-floorplan check-floorplan-part check-floorplan-top check-floorplan-cases \
	route-part views-part check-final-part route-top views-top layout pictures-route

# Partition

PART_RESULTS = $(call layout_results,lpc_part)
PART_LOGS = $(call layout_logs,lpc_part)
PART_REPORTS = $(call layout_reports,lpc_part)

$(PART_RESULTS)/1_2_yosys.v: $(BUILD)/lpc_part/synth.v $(BUILD)/cells/dont_use.txt $(PART_SDC) \
		$(call layout_settings,lpc_part)
	$(call layout_inputs,lpc_part)

$(PART_RESULTS)/2_floorplan.def: $(PART_RESULTS)/2_floorplan.odb
	$(call layout_export,lpc_part,2_floorplan)

$(PART_RESULTS)/3_place.def: $(PART_RESULTS)/3_place.odb
	$(call layout_export,lpc_part,3_place)

$(PART_REPORTS)/3_place_summary.txt: $(PART_RESULTS)/3_place.odb flow/common/report_place.tcl
	$(call layout_report,lpc_part)

floorplan-part: $(PART_RESULTS)/1_2_yosys.v
	$(call layout_flow,lpc_part) floorplan
	$(MAKE) --no-print-directory $(PART_RESULTS)/2_floorplan.def

place-part: floorplan-part
	$(call layout_flow,lpc_part) place
	$(MAKE) --no-print-directory $(PART_RESULTS)/3_place.def $(PART_REPORTS)/3_place_summary.txt
	@cat $(PART_REPORTS)/3_place_summary.txt $(PART_REPORTS)/3_place_congestion.txt

# Through global placement, then the constraint, macro and supply checks
ci-place-part: $(PART_RESULTS)/1_2_yosys.v
	$(call layout_flow,lpc_part) $(PART_RESULTS)/3_3_place_gp.odb
	$(call layout_ci_checks,lpc_part,3_3_ci_checks,CI_STAGE=3_3_place_gp CI_SDC=$(PART_RESULTS)/1_2_yosys.sdc \
		CI_APPROVED=$(CURDIR)/$(BUILD)/cells/approved.txt)
	awk -f flow/common/ci_judge.awk $(PART_LOGS)/3_3_ci_checks.log

# Abstract of the placed partition for the top: its LEF, and a timing view for
# each corner, each written in a session of its own so that no corner's figures
# leak into another's. The views come from an ideal clock and placement
# parasitics, so the top's timing across them is an estimate.
PART_ABSTRACT = $(addprefix $(BUILD)/lpc_part/abstract/,lpc_part.lef lpc_part_slow.lib lpc_part_fast.lib)

$(PART_ABSTRACT) &: $(PART_RESULTS)/3_place.odb flow/common/abstract.tcl
	rm -f $(PART_ABSTRACT) $(PART_RESULTS)/lpc_part.lef $(PART_RESULTS)/lpc_part_*.lib
	$(foreach corner,slow fast,$(call layout_flow,lpc_part) run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl \
		RUN_LOG_NAME_STEM=3_abstract_$(corner) CORNERS=$(corner) > /dev/null;)
	mkdir -p $(BUILD)/lpc_part/abstract
	cp $(PART_RESULTS)/lpc_part.lef $(PART_RESULTS)/lpc_part_slow.lib $(PART_RESULTS)/lpc_part_fast.lib \
		$(BUILD)/lpc_part/abstract/

abstract-part: place-part
	$(MAKE) --no-print-directory $(PART_ABSTRACT)

# Clock tree, routing, fill, the final report and GDS. The flow's own targets
# rebuild only the stages behind a changed database.
PART_FINAL = $(addprefix $(BUILD)/lpc_part/,final.def final.gds final.v final.spef routed.v routed_pg.v)
PART_SPEF = $(foreach corner,slow typ fast,$(BUILD)/lpc_part/spef/lpc_part_$(corner).spef)
PART_VIEWS = $(addprefix $(BUILD)/lpc_part/views/,lpc_part.lef lpc_part_slow.lib lpc_part_typ.lib lpc_part_fast.lib)

route-part: place-part
	$(call layout_flow,lpc_part) finish
	$(MAKE) --no-print-directory $(PART_FINAL) $(PART_REPORTS)/6_summary.txt
	@cat $(PART_REPORTS)/6_summary.txt

$(PART_FINAL) &: $(PART_RESULTS)/6_final.gds
	$(call layout_final,lpc_part)

$(PART_REPORTS)/6_summary.txt: $(PART_RESULTS)/6_final.gds flow/common/report_final.tcl
	$(call layout_summary,lpc_part)

$(PART_SPEF) &: $(BUILD)/lpc_part/final.def flow/common/extract_corners.tcl
	$(call layout_parasitics,lpc_part,$(PART_LEFS))

$(PART_VIEWS) &: $(PART_RESULTS)/6_final.gds $(PART_SPEF) flow/common/views.tcl $(PART_SDC)
	$(call layout_views,lpc_part)

views-part: route-part
	$(MAKE) --no-print-directory $(PART_VIEWS)

# Top

TOP_RESULTS = $(call layout_results,lpc_top)
TOP_REPORTS = $(call layout_reports,lpc_top)

$(TOP_RESULTS)/1_2_yosys.v: $(BUILD)/lpc_top/synth.v $(BUILD)/cells/dont_use.txt $(TOP_SDC) $(PART_VIEWS) $(PART_FINAL) \
		$(call layout_settings,lpc_top)
	$(call layout_inputs,lpc_top)

$(TOP_RESULTS)/2_floorplan.def: $(TOP_RESULTS)/2_floorplan.odb
	$(call layout_export,lpc_top,2_floorplan)

$(TOP_RESULTS)/3_place.def: $(TOP_RESULTS)/3_place.odb
	$(call layout_export,lpc_top,3_place)

$(TOP_REPORTS)/3_place_summary.txt: $(TOP_RESULTS)/3_place.odb flow/common/report_place.tcl
	$(call layout_report,lpc_top)

floorplan-top: views-part
	$(MAKE) --no-print-directory $(TOP_RESULTS)/1_2_yosys.v
	$(call layout_flow,lpc_top) floorplan
	$(MAKE) --no-print-directory $(TOP_RESULTS)/2_floorplan.def

place-top: floorplan-top
	$(call layout_flow,lpc_top) place
	$(MAKE) --no-print-directory $(TOP_RESULTS)/3_place.def $(TOP_REPORTS)/3_place_summary.txt
	@cat $(TOP_REPORTS)/3_place_summary.txt $(TOP_REPORTS)/3_place_congestion.txt

# Clock tree with the partitions' clock pins as sinks, antenna diodes at the
# partitions, routing, fill, the final report and GDS
TOP_FINAL = $(addprefix $(BUILD)/lpc_top/,final.def final.gds final.v final.spef routed.v routed_pg.v)
TOP_SPEF = $(foreach corner,slow typ fast,$(BUILD)/lpc_top/spef/lpc_top_$(corner).spef)

route-top: place-top
	$(call layout_flow,lpc_top) finish
	$(MAKE) --no-print-directory $(TOP_FINAL) $(TOP_REPORTS)/6_summary.txt
	@cat $(TOP_REPORTS)/6_summary.txt

$(TOP_FINAL) &: $(TOP_RESULTS)/6_final.gds
	$(call layout_final,lpc_top)

$(TOP_REPORTS)/6_summary.txt: $(TOP_RESULTS)/6_final.gds flow/common/report_final.tcl
	$(call layout_summary,lpc_top)

# Views of the routed top for chip integration, written as the partition's are
TOP_VIEWS = $(addprefix $(BUILD)/lpc_top/views/,lpc_top.lef lpc_top_slow.lib lpc_top_typ.lib lpc_top_fast.lib)

$(TOP_SPEF) &: $(BUILD)/lpc_top/final.def flow/common/extract_corners.tcl
	$(call layout_parasitics,lpc_top,$(TOP_LEFS))

$(TOP_VIEWS) &: $(TOP_RESULTS)/6_final.gds $(TOP_SPEF) flow/common/views.tcl $(TOP_SDC)
	$(call layout_views,lpc_top)

views-top: route-top
	$(MAKE) --no-print-directory $(TOP_VIEWS)

# Every routed result and view of both 64-repeater levels, and the derivative
layout: synth-part synth-top views-part route-top layout-r32

# Floorplan targets of the placed levels

FLOORPLAN_CHECK = $(PYTHON) scripts/floorplan/check_floorplan.py

check-floorplan-part: place-part
	$(FLOORPLAN_CHECK) --level lpc_part --def $(PART_RESULTS)/3_place.def --lef $(PART_LEFS) \
		--config flow/lpc_part/config.mk --targets flow/lpc_part/targets.toml

check-floorplan-top: place-top
	$(FLOORPLAN_CHECK) --level lpc_top --def $(TOP_RESULTS)/3_place.def --lef $(TOP_LEFS) \
		--config flow/lpc_top/config.mk --targets flow/lpc_top/targets.toml

check-floorplan: check-floorplan-part check-floorplan-top

# The partition's utilization by the plan's definition, and the rest, on the final layout
check-final-part: route-part
	$(FLOORPLAN_CHECK) --level lpc_part --stage final --def $(BUILD)/lpc_part/final.def --lef $(PART_LEFS) \
		--config flow/lpc_part/config.mk --targets flow/lpc_part/targets.toml

# The checks on their bad inputs: each must fail, and for the reasons given
CASES = $(BUILD)/floorplan_cases

check-floorplan-cases:
	@mkdir -p $(CASES)
	@if $(FLOORPLAN_CHECK) --level lpc_part --def tests/cases/floorplan_bad.def --lef $(PART_LEFS) \
		--config tests/cases/floorplan_bad.mk --targets flow/lpc_part/targets.toml --pending /dev/null \
		> $(CASES)/floorplan_bad.log 2>&1; then echo "floorplan_bad passed but must fail"; exit 1; fi
	@for item in utilization keepouts pins macros layers chains; do \
		grep -q "^FAIL  $$item:" $(CASES)/floorplan_bad.log \
		|| { echo "floorplan_bad: $$item did not fail"; cat $(CASES)/floorplan_bad.log; exit 1; }; done
	@grep -q "1 of 4 chains" $(CASES)/floorplan_bad.log || { echo "floorplan_bad: chain count"; exit 1; }
	@echo "check-floorplan-cases: floorplan_bad fails as it must"
	$(call layout_ci_checks,lpc_part,ci_bad,CI_DEF=$(CURDIR)/tests/cases/floorplan_ci_bad.def \
		CI_SDC=$(CURDIR)/tests/cases/floorplan_ci_bad.sdc CI_APPROVED=$(CURDIR)/$(BUILD)/cells/approved.txt)
	@if awk -f flow/common/ci_judge.awk $(PART_LOGS)/ci_bad.log > $(CASES)/ci_bad.log; then \
		echo "floorplan_ci_bad passed but must fail"; exit 1; fi
	@for fault in "port 'out_z' not found" "unconstrained endpoint" "off the manufacturing grid" \
		"leaves the core" "overlap" "sg13g2_inv_1, which is not on the approved list" \
		"is not on a POWER net" "no GROUND net"; do \
		grep -qF "$$fault" $(CASES)/ci_bad.log \
		|| { echo "floorplan_ci_bad: no '$$fault'"; cat $(CASES)/ci_bad.log; exit 1; }; done
	@echo "check-floorplan-cases: floorplan_ci_bad fails as it must"

# Pictures for the run records and the README; the top is wide, so it gets more pixels
pictures: place-part place-top
	$(call layout_picture,lpc_part,$(PART_LEFS),$(PICTURE_WIDTH),$(PART_RESULTS)/3_place.def,place)
	$(call layout_picture,lpc_top,$(TOP_LEFS),$(shell echo $$(( 3 * $(PICTURE_WIDTH) ))),$(TOP_RESULTS)/3_place.def,place)

# The routed partition's wires make a larger file, so its picture is narrower
pictures-route: route-part route-top
	$(call layout_picture,lpc_part,$(PART_LEFS),$(ROUTE_PICTURE_WIDTH),$(BUILD)/lpc_part/final.def,route)
	$(call layout_picture,lpc_top,$(TOP_LEFS),$(shell echo $$(( 3 * $(PICTURE_WIDTH) ))),$(BUILD)/lpc_top/final.def,route)

# Derivative top

R32_RESULTS = $(call layout_results,lpc_top_r32)
R32_LOGS = $(call layout_logs,lpc_top_r32)
R32_REPORTS = $(call layout_reports,lpc_top_r32)
R32_SDC = $(R32_CONSTRAINTS)
R32_LEFS = $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
	$(SRAM_LEF)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(SRAM_LEF)/RM_IHPSG13_1P_64x64_c2_bm_bist.lef \
	$(BUILD)/lpc_part/views/lpc_part.lef

# The derivative places the routed partition as it stands. Its views and GDS
# are named by their full paths, which no rule of the partition matches, so a
# missing view stops this level instead of laying out the partition again.
# make views-part builds them on a clean checkout.
R32_PARTITION = $(addprefix $(CURDIR)/$(BUILD)/lpc_part/,final.gds views/lpc_part.lef \
	views/lpc_part_slow.lib views/lpc_part_typ.lib views/lpc_part_fast.lib)

$(R32_RESULTS)/1_2_yosys.v: $(BUILD)/lpc_top_r32/synth.v $(BUILD)/cells/dont_use.txt $(R32_SDC) $(R32_PARTITION) \
		$(call layout_settings,lpc_top_r32)
	$(call layout_inputs,lpc_top_r32)

$(R32_RESULTS)/2_floorplan.def: $(R32_RESULTS)/2_floorplan.odb
	$(call layout_export,lpc_top_r32,2_floorplan)

$(R32_RESULTS)/3_place.def: $(R32_RESULTS)/3_place.odb
	$(call layout_export,lpc_top_r32,3_place)

$(R32_REPORTS)/3_place_summary.txt: $(R32_RESULTS)/3_place.odb flow/common/report_place.tcl
	$(call layout_report,lpc_top_r32)

.PHONY: floorplan-r32 place-r32 route-r32 layout-r32 check-floorplan-r32 pictures-r32 pictures-route-r32

floorplan-r32: $(R32_RESULTS)/1_2_yosys.v
	$(call layout_flow,lpc_top_r32) floorplan
	$(MAKE) --no-print-directory $(R32_RESULTS)/2_floorplan.def

place-r32: floorplan-r32
	$(call layout_flow,lpc_top_r32) place
	$(MAKE) --no-print-directory $(R32_RESULTS)/3_place.def $(R32_REPORTS)/3_place_summary.txt
	@cat $(R32_REPORTS)/3_place_summary.txt $(R32_REPORTS)/3_place_congestion.txt

# Clock tree with the partitions' clock pins as sinks, antenna diodes at the
# partitions, routing, fill, the final report and GDS. One layout serves both
# grades, so the summary also times it at 115.2 MHz.
R32_FINAL = $(addprefix $(BUILD)/lpc_top_r32/,final.def final.gds final.v final.spef routed.v routed_pg.v)

route-r32: place-r32
	$(call layout_flow,lpc_top_r32) finish
	$(MAKE) --no-print-directory $(R32_FINAL) $(R32_REPORTS)/6_summary.txt $(R32_REPORTS)/6_summary_func_115.txt
	@cat $(R32_REPORTS)/6_summary.txt
	@grep -h '^func' $(R32_REPORTS)/6_summary_func_115.txt | sed 's/^func/func at 115.2 MHz/'

$(R32_FINAL) &: $(R32_RESULTS)/6_final.gds
	$(call layout_final,lpc_top_r32)

$(R32_REPORTS)/6_summary.txt: $(R32_RESULTS)/6_final.gds flow/common/report_final.tcl
	$(call layout_summary,lpc_top_r32)

$(R32_REPORTS)/6_summary_func_115.txt: $(R32_RESULTS)/6_final.gds flow/common/report_final.tcl
	rm -f $@
	$(call layout_flow,lpc_top_r32) run RUN_SCRIPT=$(CURDIR)/flow/common/report_final.tcl \
		RUN_LOG_NAME_STEM=6_summary_func_115 REPORT_MODE=func REPORT_SDC=$(CURDIR)/constraints/lpc_top_r32_func.sdc \
		REPORT_FILE=$@ > /dev/null
	test -s $@

# Parasitics and views of the routed derivative for chip integration, written
# as the other levels' are, from lpc_top's common and port constraints
R32_SPEF = $(foreach corner,slow typ fast,$(BUILD)/lpc_top_r32/spef/lpc_top_r32_$(corner).spef)
R32_VIEWS = $(addprefix $(BUILD)/lpc_top_r32/views/,lpc_top_r32.lef lpc_top_r32_slow.lib lpc_top_r32_typ.lib lpc_top_r32_fast.lib)

$(R32_SPEF) &: $(BUILD)/lpc_top_r32/final.def flow/common/extract_corners.tcl
	$(call layout_parasitics,lpc_top_r32,$(R32_LEFS))

$(R32_VIEWS) &: $(R32_RESULTS)/6_final.gds $(R32_SPEF) flow/common/views.tcl $(R32_SDC)
	$(call layout_views,lpc_top_r32,lpc_top)

.PHONY: views-r32
views-r32: route-r32
	$(MAKE) --no-print-directory $(R32_VIEWS)

# The derivative once the partition that it places is routed
layout-r32: views-part synth-r32
	$(MAKE) --no-print-directory route-r32

check-floorplan-r32: place-r32
	$(FLOORPLAN_CHECK) --level lpc_top_r32 --def $(R32_RESULTS)/3_place.def --lef $(R32_LEFS) \
		--config flow/lpc_top_r32/config.mk --targets flow/lpc_top_r32/targets.toml

# The die is about 2.9:1, so the pictures get twice the partition's width
pictures-r32: place-r32
	$(call layout_picture,lpc_top_r32,$(R32_LEFS),$(shell echo $$(( 2 * $(PICTURE_WIDTH) ))),$(R32_RESULTS)/3_place.def,place)

pictures-route-r32: route-r32
	$(call layout_picture,lpc_top_r32,$(R32_LEFS),$(shell echo $$(( 2 * $(PICTURE_WIDTH) ))),$(BUILD)/lpc_top_r32/final.def,route)
