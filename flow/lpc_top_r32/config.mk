# lpc_top_r32 layout settings for OpenROAD-flow-scripts

export DESIGN_NAME = lpc_top_r32
export DESIGN_NICKNAME = lpc_top_r32
export PLATFORM = ihp-sg13g2

LPC_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export LPC_FLOW = $(LPC_ROOT)/flow
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
PARTITION = $(LPC_ROOT)/build/lpc_part/views

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(LPC_ROOT)/build/lpc_top_r32/synth.v
export SDC_FILE = $(LPC_ROOT)/constraints/lpc_top_r32_func_g128.sdc
export LPC_SDC = $(LPC_FLOW)/lpc_top_r32/layout.sdc

# Libraries
# The partition's views come from its routed layout, the same one that lpc_top places.
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef) $(PARTITION)/lpc_part.lef
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds) $(LPC_ROOT)/build/lpc_part/final.gds
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib) \
	$(PARTITION)/lpc_part_slow.lib
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib) \
	$(PARTITION)/lpc_part_fast.lib
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib) \
	$(PARTITION)/lpc_part_typ.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)
export CORNERS = slow fast
export LOAD_ADDITIONAL_FILES = 0

# Approved cells only; tristate drivers are never wanted as repair buffers
export DONT_USE_CELLS = $(shell cat $(LPC_ROOT)/build/cells/dont_use.txt) sg13g2_ebufn_* sg13g2_einvn_*
export PRE_FLOORPLAN_TCL = $(LPC_FLOW)/common/dont_use.tcl

# Floorplan
# Two partitions either side of the hub, above a spine along the south edge.
# The short side is lpc_top's; the sizes are derived in the placement record.
export DIE_AREA = 0 0 3300.0 1135.1
export CORE_AREA = 9.6 7.56 3290.4 1126.44
export MAKE_TRACKS = $(LPC_FLOW)/common/tracks.tcl
export FASTROUTE_TCL = $(LPC_FLOW)/common/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Pins
export FOOTPRINT_TCL = $(LPC_FLOW)/common/pins.tcl
export PIN_ORDER = $(LPC_FLOW)/lpc_top_r32/pins.txt

# Macros and keep-out
export MACRO_PLACEMENT_TCL = $(LPC_FLOW)/lpc_top_r32/macros.tcl
export MACRO_PLACE_HALO = 10 10
export POST_MACRO_PLACE_TCL = $(LPC_FLOW)/common/blockages.tcl
export TAPCELL_TCL = $(LPC_FLOW)/common/rows.tcl

# Spare cells: fixed on the plan's sites once the rows are cut, before placement
export POST_TAPCELL_TCL = $(LPC_FLOW)/common/spares.tcl
export SPARE_GROUP = $(LPC_FLOW)/common/spare_group.tsv
export SPARE_PLAN = $(LPC_FLOW)/lpc_top_r32/spares.tsv

# Power grid
export PDN_TCL = $(LPC_FLOW)/lpc_top_r32/pdn.tcl

# Placement
export PLACE_DENSITY = 0.50

# Scan
# Chains 0 to 7 run inside the partitions, whose outputs reach the top's ports here.
export SCAN_CHAINS = clk 8 9 10 pclk 11
export SCAN_BLOCKS = u_part0 0 u_part1 4
export SCAN_SYNC_FIRST = *.meta$$*
export SCAN_PORT_BUFFER = sg13g2_buf_2
export POST_GLOBAL_PLACE_TCL = $(LPC_FLOW)/common/scan_chains.tcl

# Repair
export PRE_RESIZE_TCL = $(LPC_FLOW)/common/port_buffers.tcl

# Clock tree
# Leaves aim at 130 ps of slow-corner slew, as at the other levels, which keeps
# the tree's power down.
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.15 -max_slew 0.13 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
export PRE_CTS_TCL = $(LPC_FLOW)/common/pre_cts.tcl
export POST_CTS_TCL = $(LPC_FLOW)/common/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SRAM_MASTERS = RM_IHPSG13_*
export SRAM_CLOCK_PINS = A_CLK
export SRAM_CLOCK_LEAD = 0.5
export SRAM_CLOCK_BUFFER = sg13g2_buf_8
export SRAM_CLOCK_SCENE = slow
# pclk's tree is padded to clk's latency, since the shift mode times scan_en against both
export CLOCK_BALANCE = pclk clk
export CLOCK_DELAY_CELL = sg13g2_dlygate4sd1_1
export CLOCK_SPLIT_CELL = sg13g2_buf_8

# Timing repair
export SETUP_SLACK_MARGIN = 0.0
export HOLD_SLACK_MARGIN = 0.1

# Routing and fill
export PRE_GLOBAL_ROUTE_TCL = $(LPC_FLOW)/common/block_antennas.tcl
export BLOCK_MASTERS = lpc_part
export BLOCK_DIODE = sg13g2_antennanp
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
