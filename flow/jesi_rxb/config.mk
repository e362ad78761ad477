# jesi_rxb top level

export PLATFORM        = asap7
export DESIGN_NAME     = jesi_rxb
export DESIGN_NICKNAME = jesi_rxb

# Sources. rxb_port is a hard macro here: its RTL gives way to a port-only
# module written from its Liberty view, because the slang front end passes
# the RTL's local parameters to the black box and fails.
export PORT_BLACKBOX      = build/jesi_rxb/rxb_port_blackbox.v
export VERILOG_FILES     ?= $(filter-out rtl/rxb_port.sv,$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")) $(PORT_BLACKBOX)
export SYNTH_HDL_FRONTEND  = slang
export SDC_FILE           ?= flow/constraints/jesi_rxb.sdc

# Partition views, from its placed database until it is routed
export PORT_VIEWS ?= build/rxb_port/views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PORT_VIEWS)/rxb_port.lef
SRAM_LIBS              = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(PORT_VIEWS)/rxb_port_slow.lib
export ADDITIONAL_GDS  = $(PORT_VIEWS)/rxb_port.gds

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
# Register arrays mapped word by word ahead of synth, so that registers
# keep the RTL's names (flow/scripts/synth.tcl). T12 was synthesised
# without it.
export RXB_MAP_ARRAYS          = 1

# Corners for repair
export CORNERS            = slow fast
export SLOW_LIB_FILES     = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(PORT_VIEWS)/rxb_port_slow.lib
export FAST_LIB_FILES     = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(PORT_VIEWS)/rxb_port_fast.lib
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 10

# Floorplan: a 557.28 x 139.32 um strip with a 1.08 um margin (doc/flow.rst)
export DIE_AREA      = 0 0 557.28 139.32
export CORE_AREA     = 1.08 1.08 556.2 138.24
export FOOTPRINT_TCL = flow/scripts/floorplan_top.tcl
export PDN_TCL       = flow/scripts/pdn_top.tcl
export MACRO_ROWS_HALO_X     = 1.08
export MACRO_ROWS_HALO_Y     = 1.08
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4
export FASTROUTE_TCL         = flow/scripts/fastroute_top.tcl
export PRE_GLOBAL_ROUTE_TCL  = flow/scripts/grt_top_pre.tcl
export PRE_DETAIL_ROUTE_TCL  = flow/scripts/drt_top_pre.tcl
# Global route stage: repair on unbounded routes, route, then give the
# clock nets that the route detoured their unbounded routes back
# (flow/scripts/grt_clock_routes.tcl). T16's stage repair timed six
# detoured core_clk column nets, found 816 hold endpoints and took 2 h 10 min.
export POST_GLOBAL_ROUTE_TCL   = flow/scripts/grt_top_post.tcl
export RXB_GRT_CLOCK_ROUTES    = 1
export SKIP_INCREMENTAL_REPAIR = 1
# Bound the detailed route: T11 was down to 20 violations in one hotspot by
# its 13th iteration and gained little after. What is left goes to the ECO's
# route.
export DETAILED_ROUTE_END_ITERATION = 20
export PRE_FINAL_REPORT_TCL  = flow/scripts/layer_rc.tcl

# Scan
export POST_FLOORPLAN_TCL    = flow/scripts/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = flow/scripts/scan_stitch.tcl
export SCAN_DOMAINS          = core_clk ring_clk

# Placement
export PRE_RESIZE_TCL  = flow/scripts/resize_pre.tcl
export POST_RESIZE_TCL = flow/scripts/supply_connect.tcl
export PLACE_DENSITY = 0.62
# Routability-driven placement inflated the cells in the narrow strips
# until global placement no longer converged (overflow stuck near 0.8).
export GPL_ROUTABILITY_DRIVEN = 0
export OR_SEED       = 11

# Bound the reach of the tree stage's treeless clock drivers: each
# synthesis gate's clone and each balance buffer takes registers within
# 40 um (width plus height of their box). At the tree stage (Q2, see the
# clock-tree section of the flow document) this left 7 clock pins over
# 60 ps at TT, against 282 without (T13), and global route of T14 read
# setup -55.6 ps against T13's -60.0 ps.
export RXB_CTS_CLONE_SPREAD_UM   = 40
export RXB_CTS_BALANCE_SPREAD_UM = 40

# Clock tree: the core_clk trunk is built by hand, then a tree below each
# tap and gate. Repair comes after the port budgets are read again.
export PRE_CTS_TCL            = flow/scripts/cts_top_pre.tcl
export POST_CTS_TCL           = flow/scripts/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# SLVT clock buffers take about 25 ps off the partition's insertion delay
# at SS (238 to 214 ps in trials on P2), which the domain's skew needs.
export CTS_BUF_LIST           = BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export RXB_FLOW_SDC           = flow/constraints/jesi_rxb.sdc
export RXB_SHIFT_SDC          = flow/constraints/jesi_rxb_shift.sdc
export RXB_RESET_SYNCS        = u_core_reset u_ring_reset
export RXB_CLOCK_BALANCE      = 1
export RXB_HOLD_DELAY_CELLS   = 1

# Reports
export SKIP_REPORT_METRICS = 1

# The ECO's clock fixes (flow/scripts/eco_shift.tcl): copies of the
# register-level gates beside compact groups of their registers, and
# repeaters on clock nets with far loads. Off: in E8 the copies loaded the
# gates' enable nets (108 fF against 46) and stretched the clock leaf nets
# (1.43 ns of slew at FF on a copy's clock pin), and the ECO's timing did
# not see it, since those nets kept the routed top's extracted parasitics
# after their pins changed.
export RXB_ECO_CLOCK_FIXES = 0
# The functional ECO session runs the incremental global route (eco.tcl)
export RXB_ECO_FULL_GRT = 0
# The ECO's sessions give the nets that they change placement estimates in
# place of no parasitics (eco_estimate_changed_nets), and time the clock
# gates' arcs as sign-off does (eco_liberty_icg_arcs), both in
# flow/scripts/eco_util.tcl
export RXB_ECO_ESTIMATE_CHANGED = 1
export RXB_ECO_ICG_ARCS         = 1
# With those estimates the ECO's slew repair needs little margin for unseen
# wire: at the default 40% E10's session mended 1,366 nets where S7 had 198
# pins over (flow/scripts/eco.tcl). E26 at 10% left 22 pins over 320 ps at
# SS (worst 362 ps).
export RXB_ECO_SLEW_MARGIN = 20
# The ECO's estimates read 28 ps better in setup than sign-off's
# extraction on E26 (+2.6 against -25.6 ps), and its func sessions ask for
# that much more. In func hold they read 16 ps better on E26 (+10.0
# against -6.0 ps, partition outputs into the top's registers) and 17 ps
# better on T23 (+9.3 against -7.8 ps, fab3_pri_en into the reader), at
# the level's boundary alone: those registers get 15 ps more than the
# 10 ps elsewhere (eco_boundary_hold_margin in flow/scripts/eco_util.tcl).
# 25 ps on every endpoint gave E28 10,871 endpoints to repair and about
# 11,000 hold buffers, as 30 ps in the shift session gave E12 11,394
# endpoints against 251 at 10 ps.
export RXB_ECO_SETUP_MARGIN          = 30
export RXB_ECO_HOLD_MARGIN           = 10
export RXB_ECO_BOUNDARY_HOLD_MARGIN  = 15
# The ECO routes only the nets that it changes, around the others, with an
# incremental global route. Routing every signal net again
# (RXB_ECO_REROUTE_ALL = 1, RXB_ECO_FULL_GRT = 1) served E26, but on T23 (E28)
# its detailed route still had 21,094 violations after four iterations
# and 1 h 25 min, with the hold buffers above. Routing only the changed
# nets costs setup where their routes detour: E12 signed off 97 ps worse
# than its own estimate, E29 54 ps (+37.1 against -17.1 ps, S38a), which
# the Vt swap then closed (V13).
export RXB_ECO_REROUTE_ALL = 0
