# lpc_part layout settings for OpenROAD-flow-scripts

export DESIGN_NAME = lpc_part
export DESIGN_NICKNAME = lpc_part
export PLATFORM = ihp-sg13g2

LPC_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export LPC_FLOW = $(LPC_ROOT)/flow
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(LPC_ROOT)/build/lpc_part/synth.v
export SDC_FILE = $(LPC_ROOT)/constraints/lpc_part_func_g128.sdc
export LPC_SDC = $(LPC_FLOW)/lpc_part/layout.sdc

# Libraries
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)
export CORNERS = slow fast
export LOAD_ADDITIONAL_FILES = 0

# Approved cells only; tristate drivers are never wanted as repair buffers
export DONT_USE_CELLS = $(shell cat $(LPC_ROOT)/build/cells/dont_use.txt) sg13g2_ebufn_* sg13g2_einvn_*
export PRE_FLOORPLAN_TCL = $(LPC_FLOW)/common/dont_use.tcl

# Floorplan
# The outline is derived in the partition's placement record from the synthesized area.
export DIE_AREA = 0 0 1036.32 975.24
export CORE_AREA = 2.88 3.78 1033.44 971.46
export MAKE_TRACKS = $(LPC_FLOW)/common/tracks.tcl
export FASTROUTE_TCL = $(LPC_FLOW)/common/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Pins
export FOOTPRINT_TCL = $(LPC_FLOW)/common/pins.tcl
export PIN_ORDER = $(LPC_FLOW)/lpc_part/pins.txt

# Macros and keep-out
export MACRO_PLACEMENT_TCL = $(LPC_FLOW)/lpc_part/macros.tcl
export MACRO_PLACE_HALO = 10 10
export POST_MACRO_PLACE_TCL = $(LPC_FLOW)/common/blockages.tcl
export TAPCELL_TCL = $(LPC_FLOW)/common/rows.tcl

# Spare cells: fixed on the plan's sites once the rows are cut, before placement
export POST_TAPCELL_TCL = $(LPC_FLOW)/common/spares.tcl
export SPARE_GROUP = $(LPC_FLOW)/common/spare_group.tsv
export SPARE_PLAN = $(LPC_FLOW)/lpc_part/spares.tsv

# Power grid
export PDN_TCL = $(LPC_FLOW)/lpc_part/pdn.tcl

# Placement
export PLACE_DENSITY = 0.60

# Scan
export SCAN_CHAINS = clk 0 1 2 3
export SCAN_SYNC_FIRST = *.meta$$*
export SCAN_PORT_BUFFER = sg13g2_buf_2
export POST_GLOBAL_PLACE_TCL = $(LPC_FLOW)/common/scan_chains.tcl

# Repair
export PRE_RESIZE_TCL = $(LPC_FLOW)/common/port_buffers.tcl

# Clock tree
# The library's fanout limit of 8 binds the leaves too. A limit on the distance
# between buffers took the tree from 7 levels to 19 and its latency from 1.3 to
# 2.4 ns, so the tree builder spaces them itself.
# Leaves aim at 130 ps of slow-corner slew, inside the 150 ps that sign-off
# allows at the typical corner. At the builder's own aim of 84 ps a third of
# the buffers were buf_8 and the tree took a fifth of the partition's power.
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.15 -max_slew 0.13 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
export PRE_CTS_TCL = $(LPC_FLOW)/common/pre_cts.tcl
export POST_CTS_TCL = $(LPC_FLOW)/common/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SRAM_MASTERS = RM_IHPSG13_*
export SRAM_CLOCK_PINS = A_CLK B_CLK
export SRAM_CLOCK_LEAD = 0.5
export SRAM_CLOCK_BUFFER = sg13g2_buf_8
export SRAM_CLOCK_SCENE = slow

# Timing repair
export SETUP_SLACK_MARGIN = 0.0
export HOLD_SLACK_MARGIN = 0.1

# Routing and fill
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
