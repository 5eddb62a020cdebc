# ORFS configuration of srx_top
export TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
TOP_FLOW := $(TOP_ROOT)/flow/srx_top

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = srx_top
export DESIGN_NICKNAME = srx_top

# Partition views
# The partition writes its hand-off views under build/link/views, one
# Liberty file a corner, each in a session of its own. The Makefile names
# the folder that the top reads.
LINK_RESULTS ?= $(TOP_ROOT)/build/link/views
LINK_GDS ?= $(LINK_RESULTS)/srx_link.gds
export LINK_LEF = $(LINK_RESULTS)/srx_link.lef
export ADDITIONAL_LEFS = $(LINK_LEF)
export ADDITIONAL_SLOW_LIBS = $(LINK_RESULTS)/srx_link_slow.lib
export ADDITIONAL_FAST_LIBS = $(LINK_RESULTS)/srx_link_fast.lib
export ADDITIONAL_GDS = $(LINK_GDS)

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
# The SRAM Liberty is read in synthesis only, so that the partition RTL in
# the file list elaborates while srx_link stays a black box.
SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_LIB)

# Synthesis
export VERILOG_FILES = $(shell python3 -c "import json; print(' '.join('$(TOP_ROOT)/' + name for name in json.load(open('$(TOP_ROOT)/design.json'))['files']))")
export SDC_FILE = $(TOP_ROOT)/constraints/srx_top_func.sdc
export TOP_SDC = $(SDC_FILE)
export PLATFORM_TCL = $(TOP_ROOT)/flow/scripts/strict_sdc.tcl
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = srx_link
export SYNTH_CANONICALIZE_TCL = $(TOP_FLOW)/synth_canonicalize.tcl
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 10000
export REMOVE_ABC_BUFFERS = 1

# Floorplan
# The die is derived from the partition abstract: four partitions in a row
# 25 um apart, a strip of rows along the north edge for the link port
# buffers and a band of top logic along the south. The band is 166 um tall:
# at 150 um the read and status buses at the band's centre left the global
# router short of Metal3 tracks there, and it detoured band nets up the
# channels and across the north strip. The strip's port buffers fill 4 rows
# of its 22 um, which still holds the grid's TopMetal2 pair (pdn.tcl), and
# the die stays within the outline goal of 8,089,000 um2.
LINK_SIZE := $(shell awk '/^MACRO srx_link/ {found = 1} found && $$1 == "SIZE" {print $$2, $$4; exit}' $(LINK_LEF) 2>/dev/null)
export LINK_WIDTH = $(or $(word 1,$(LINK_SIZE)),1480)
export LINK_HEIGHT = $(or $(word 2,$(LINK_SIZE)),1170)
export LINK_SPACING = 25
export SIDE_MARGIN = 22.5
export NORTH_STRIP = 22
export SOUTH_BAND = 166
DIE_WIDTH := $(shell python3 -c "print(2 * $(SIDE_MARGIN) + 4 * $(LINK_WIDTH) + 3 * $(LINK_SPACING))")
DIE_HEIGHT := $(shell python3 -c "print($(NORTH_STRIP) + $(LINK_HEIGHT) + $(SOUTH_BAND))")
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = 2.4 3.78 $(shell python3 -c "print($(DIE_WIDTH) - 2.4, $(DIE_HEIGHT) - 3.78)")
export MAKE_TRACKS = $(TOP_FLOW)/tracks.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macro_place.tcl
export TAPCELL_TCL = $(TOP_FLOW)/tapcell.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/post_pdn.tcl

# Placement
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/global_place.tcl
export SKIP_REPORT_METRICS = 1

# Clock tree
# The kit's fanout limit of 8 holds on clock nets too. The trunks run up to
# 3 mm along the band to the partition pins and the register bank, and
# buffers every 100 um made each a chain of up to 20 stages: pclk reached
# the partitions at 1.7 ns and aclk its registers at 3.7. With 300 um
# between buffers they come in at 1.4 and 2.7 ns (slow corner).
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 100
export CTS_BUF_DISTANCE = 300
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
# Sign-off's extraction found 21 hold misses on the aclk to pclk register
# bits (worst -0.29 ns, slow) and one AXI read address path 0.68 ns short of
# setup, which the flow's estimates had passed with margins of 0.1 and 0.
export HOLD_SLACK_MARGIN = 0.35
export SETUP_SLACK_MARGIN = 0.3

# Routing
# Sign-off extracts the slow corner at 1.12 times the nominal capacitance,
# and four long nets came out up to 0.48 ns over the slew limit and three
# up to 83 fF over the capacitance limit. The repairs keep 20% in hand, and
# the long-net repair after the tree 30%.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
# Without a seed, the detailed router's fourth iteration (guides tiles) made
# no progress for over 30 minutes on two spots of 22 markers, at four and at
# six threads. With a seed it runs more optimization iterations first and
# finished in 7 minutes with none.
export OR_SEED = 7
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export FASTROUTE_TCL = $(TOP_FLOW)/fastroute.tcl
# The platform's wire RC put the band's long nets at about half of sign-off's
# extracted capacitance (median 0.5 over nets of 100 fF and more, at global
# route) and their resistance at five times it, so repairs passed drivers
# that sign-off then found over their limits. The flow reads a fit to the
# extraction of the last routed top instead, at each corner's scale.
export LAYER_PARASITICS_FILE = $(TOP_FLOW)/wire_rc.tcl
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/pre_global_route.tcl

# Finishing
# Decap cells in the fill break the kit's M1.b beside routed wires, so only
# plain fill is placed after detailed routing.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
