# Link partition srx_link on ORFS, ihp-sg13g2

export DESIGN_NAME = srx_link
export DESIGN_NICKNAME = srx_link
export PLATFORM = ihp-sg13g2

SRX_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export SRX_FLOW := $(SRX_ROOT)/flow/srx_link
export SRX_SCRIPTS := $(SRX_ROOT)/flow/scripts

# SRAM views, read in place from the PDK
SRAM_NAME = RM_IHPSG13_2P_1024x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_NAME).gds
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export LOAD_ADDITIONAL_FILES = 0

# Both corners are loaded in every stage after synthesis
export CORNERS = slow fast

# Constraints
# SDC_FILE is gone by the time POST_CTS_TCL runs, so the path is passed again
# as SRX_SDC. SRX_MODE selects the flow's own mode of the SDC.
export SDC_FILE = $(SRX_ROOT)/constraints/srx_link.sdc
export SRX_SDC = $(SDC_FILE)
export SRX_MODE = flow
export PLATFORM_TCL = $(SRX_SCRIPTS)/strict_sdc.tcl

# Synthesis
export VERILOG_FILES = $(addprefix $(SRX_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(SRX_ROOT)/designs/srx_link.json'))['files']))"))
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 10000
export REMOVE_ABC_BUFFERS = 1

# Floorplan
# The core is two SRAM widths and a 120 um spine across, which takes the 219
# panel-side pins at 0.48 um. Its height puts the cells expected after the
# tree (about 326,000 um2 at DESKEW_DEPTH 12) at the specification's 52% of
# the core less the SRAMs, which leaves a 360 um channel. A margin of one row
# keeps the edge rails inside the die.
export DIE_AREA = 0 0 1495.20 1137.78
export CORE_AREA = 1.92 3.78 1493.28 1134.00
export MAKE_TRACKS = $(SRX_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(SRX_FLOW)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(SRX_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(SRX_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 40 40
export TAPCELL_TCL = $(SRX_FLOW)/tapcell.tcl
export PDN_TCL = $(SRX_FLOW)/pdn.tcl
export POST_PDN_TCL = $(SRX_FLOW)/post_pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(SRX_FLOW)/global_place.tcl
export PRE_RESIZE_TCL = $(SRX_FLOW)/pre_resize.tcl
export POST_DETAIL_PLACE_TCL = $(SRX_FLOW)/detail_place.tcl

# Clock tree
# The Liberty fanout limit of 8 binds the tree too, so leaf clusters stay at 8.
# Left to itself the tree builder took sg13g2_buf_16 throughout, 1,265 of
# them and 57,000 um2, so it is given the two middle sizes. Buffers 200 um
# apart and clusters up to 150 um across took it from 1,277 to about 870.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 150
export CTS_BUF_DISTANCE = 200
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8
export PRE_CTS_TCL = $(SRX_FLOW)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SRX_FLOW)/post_cts.tcl
# The margin of 0.03 ns left one A_DIN path 64 ps short of hold once the
# layout was extracted, so the repair keeps 0.08 ns.
export HOLD_SLACK_MARGIN = 0.08
export SETUP_SLACK_MARGIN = 0.0

# Routing
# Sign-off extracts the slow corner at 1.12 times the nominal capacitance
# that the flow estimates from, and a deskew gate enable came out 61 ps over
# its 2.507 ns slew limit. The repairs keep 20% of slew and capacitance in
# hand.
export SKIP_INCREMENTAL_REPAIR = 0
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export PRE_GLOBAL_ROUTE_TCL = $(SRX_FLOW)/pre_global_route.tcl

# Finishing
# Decap cells in the fill break the kit's M1.b beside routed wires, so only
# plain fill is placed after detailed routing.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
