# rxb_port partition

export PLATFORM        = asap7
export DESIGN_NAME     = rxb_port
export DESIGN_NICKNAME = rxb_port

# Sources
export VERILOG_FILES     ?= $(shell python3 -c "import json; print(' '.join(json.load(open('designs/rxb_port.json'))['files']))")
export SYNTH_HDL_FRONTEND  = slang
export SDC_FILE           ?= flow/constraints/rxb_port.sdc

# Synthesis
export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT SLVT
export SYNTH_SCRIPT            = flow/scripts/synth.tcl
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export ABC_AREA                = 0
export ABC_CLOCK_PERIOD_IN_PS  = 888
export SYNTH_HIERARCHICAL     ?= 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Corners for repair
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 10

# Floorplan: 129.6 x 77.76 um core inside a 1.08 um margin (doc/flow.rst)
export DIE_AREA      = 0 0 131.76 79.92
export CORE_AREA     = 1.08 1.08 130.68 78.84
export FOOTPRINT_TCL = flow/scripts/floorplan_port.tcl
export PDN_TCL       = flow/scripts/pdn_port.tcl
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M5
export MIN_CLK_ROUTING_LAYER = M4

# Scan
export POST_FLOORPLAN_TCL    = flow/scripts/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = flow/scripts/scan_stitch.tcl
export SCAN_DOMAINS          = rx_clk core_clk

# Placement
export PRE_RESIZE_TCL  = flow/scripts/resize_pre.tcl
export POST_RESIZE_TCL = flow/scripts/supply_connect.tcl
export PLACE_DENSITY = 0.62
export OR_SEED       = 11

# Clock tree: repair comes after the port budgets are read again
export PRE_CTS_TCL            = flow/scripts/cts_pre.tcl
export POST_CTS_TCL           = flow/scripts/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# SLVT clock buffers take about 25 ps off the partition's insertion delay
# at SS (238 to 214 ps in trials on P2), which the domain's skew needs.
# RXB_PORT_TREE chooses the tree: 'clustered', the default since P13, takes
# smaller buffers and clusters the clock gates ten at a time within 60 um,
# which cuts the tree above the gates that toggles in idle (tree trial W14:
# idle 23.8% of full load against 31.4%; routed E21: 23.1% against W10's
# 31.3%); 'stock' is the tree of P11 and E19 (BUFx24, BUFx16f, BUFx12f and
# the builder's own gate clustering).
RXB_PORT_TREE ?= clustered
ifeq ($(RXB_PORT_TREE),clustered)
export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} -macro_clustering_size 10 -macro_clustering_max_diameter 60
else
export CTS_BUF_LIST           = BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
endif
export RXB_FLOW_SDC           = flow/constraints/rxb_port.sdc
export RXB_SHIFT_SDC          = flow/constraints/rxb_port_shift.sdc
export RXB_RESET_SYNCS        = u_core_reset u_rx_path/u_rx_reset_sync
# Buffer each scan port once the chains are ordered by clock leaf, because
# the order can leave a port on a register (S1, port buffers)
export RXB_SCAN_PORT_BUFFERS  = 1
# The flow erases MIN_BUF_CELL_AND_PORTS outside synthesis, so the clock
# tree stage gets the cell under a name of its own
export RXB_SCAN_PORT_BUFFER   = $(firstword $(MIN_BUF_CELL_AND_PORTS))

# Reports
export SKIP_REPORT_METRICS = 1
