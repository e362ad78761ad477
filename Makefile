# Jesi-RXB build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4

# The detailed router's result depends on its thread count, so each level
# keeps its own, pinned to the counts that the layout of record was built
# with (P15 to V16 in runs/README.rst); other counts give another layout.
# The records name the counts that each run used.
PORT_CORES ?= 5
TOP_CORES  ?= 10

# The platform sets DONT_USE_CELLS with '=', so it is given on the command
# line. DFFHQx4 is added because it has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Run the flow's own make serially. Under the jobserver of 'make -j2' it
# looked for 5_1_grt.sdc before global route had written it and stopped.
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DONT_USE_CELLS="$(DONT_USE)"

PORT_FLOW = $(ORFS) NUM_CORES=$(PORT_CORES) DESIGN_CONFIG=flow/rxb_port/config.mk WORK_HOME=build/rxb_port
TOP_FLOW  = $(ORFS) NUM_CORES=$(TOP_CORES) DESIGN_CONFIG=flow/jesi_rxb/config.mk WORK_HOME=build/jesi_rxb

PORT_RESULTS  = build/rxb_port/results/asap7/rxb_port/base
PORT_VIEWS    = build/rxb_port/views
PORT_BLACKBOX = build/jesi_rxb/rxb_port_blackbox.v
TOP_RESULTS   = build/jesi_rxb/results/asap7/jesi_rxb/base

.PHONY: synth-port place-port cts-port route-port final-port abstract-port abstract-port-early port-views flow-ci synth-top place-top cts-top route-top final-top clean-port clean-top

# Partition
synth-port:
	$(PORT_FLOW) synth
	$(PORT_FLOW) run RUN_SCRIPT=flow/scripts/cell_report.tcl RUN_LOG_NAME_STEM=cell_report

place-port:
	$(PORT_FLOW) place
	$(PORT_FLOW) run RUN_SCRIPT=flow/scripts/place_report.tcl RUN_LOG_NAME_STEM=place_report

cts-port: place-port
	$(PORT_FLOW) cts

route-port: place-port
	$(PORT_FLOW) route

final-port: route-port
	$(PORT_FLOW) finish

# Partition through global placement, then the placement checks
flow-ci:
	$(PORT_FLOW) 3_3_place_gp
	$(PORT_FLOW) run RUN_SCRIPT=flow/scripts/check_placed.tcl RUN_LOG_NAME_STEM=check_placed

# Views of the partition for the top, one session a corner, because with
# several corners loaded every view gets the slow clock-to-output. They come
# from the ECO's final database.
VIEW_VARIANT ?= eco
VIEW_SOURCE  ?= 6_final
VIEW_RESULTS  = build/rxb_port/results/asap7/rxb_port/$(VIEW_VARIANT)

abstract-port: $(PORT_VIEWS)/rxb_port.lef

$(PORT_RESULTS)/3_place.odb:
	$(MAKE) place-port

$(PORT_RESULTS)/4_cts.odb:
	$(MAKE) cts-port

$(PORT_RESULTS)/6_final.odb:
	$(MAKE) final-port

$(PORT_VIEWS)/rxb_port.lef: $(VIEW_RESULTS)/$(VIEW_SOURCE).odb flow/scripts/write_views.tcl flow/constraints/rxb_port.sdc
	for corner in slow fast typical; do \
	  $(PORT_FLOW) run RUN_SCRIPT=flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner FLOW_VARIANT=$(VIEW_VARIANT) \
	    CORNERS=$$corner VIEW_SOURCE=$(VIEW_SOURCE) VIEW_DIR=$(abspath $(PORT_VIEWS)) RXB_NO_DRIVERS=1 || exit 1; \
	done
	if [ -f $(VIEW_RESULTS)/$(VIEW_SOURCE).gds ]; then cp $(VIEW_RESULTS)/$(VIEW_SOURCE).gds $(PORT_VIEWS)/rxb_port.gds; fi

# Early views of the partition, from its tree stage, so that the top can
# be placed and routed while the partition routes. The top's final report,
# GDS, ECO and sign-off read the routed views.
EARLY_VIEW_SOURCE ?= 4_cts
EARLY_VIEWS        = build/rxb_port/views_early

abstract-port-early: $(EARLY_VIEWS)/rxb_port.lef

$(EARLY_VIEWS)/rxb_port.lef: $(PORT_RESULTS)/$(EARLY_VIEW_SOURCE).odb flow/scripts/write_views.tcl flow/constraints/rxb_port.sdc
	for corner in slow fast typical; do \
	  $(PORT_FLOW) run RUN_SCRIPT=flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_early_$$corner \
	    CORNERS=$$corner VIEW_SOURCE=$(EARLY_VIEW_SOURCE) VIEW_DIR=$(abspath $(EARLY_VIEWS)) RXB_NO_DRIVERS=1 || exit 1; \
	done

# Port-only module of the partition for the top's synthesis
$(PORT_BLACKBOX): | $(EARLY_VIEWS)/rxb_port.lef
	mkdir -p $(dir $@)
	yosys -q -p "read_liberty -lib $(EARLY_VIEWS)/rxb_port_slow.lib; write_verilog -noattr -blackboxes $@"

# Top, through detailed route on the early views. Once the partition is
# routed, give TOP_PLACE_VIEWS=$(PORT_VIEWS), so that the top's tree is
# balanced to the routed clock latency.
TOP_PLACE_VIEWS ?= $(EARLY_VIEWS)
TOP_EARLY_FLOW   = $(TOP_FLOW) PORT_VIEWS=$(TOP_PLACE_VIEWS)

synth-top: | $(PORT_BLACKBOX)
	$(TOP_EARLY_FLOW) synth
	$(TOP_EARLY_FLOW) run RUN_SCRIPT=flow/scripts/cell_report.tcl RUN_LOG_NAME_STEM=cell_report

place-top: synth-top
	$(TOP_EARLY_FLOW) place
	$(TOP_EARLY_FLOW) run RUN_SCRIPT=flow/scripts/place_report.tcl RUN_LOG_NAME_STEM=place_report
	$(TOP_EARLY_FLOW) run RUN_SCRIPT=flow/scripts/check_placed.tcl RUN_LOG_NAME_STEM=check_placed \
	  CHECK_STAGE=3_place

cts-top: place-top
	$(TOP_EARLY_FLOW) cts

route-top: cts-top
	$(TOP_EARLY_FLOW) route

# Fill, final report and GDS on the routed views. The do- steps keep ORFS
# from starting again at synthesis, since the views are newer; they always
# run, so they sit behind a file rule, and a built top is not finished
# again (which would put every ECO stage after it out of date).
final-top: $(TOP_RESULTS)/6_final.gds

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_route.odb | $(PORT_VIEWS)/rxb_port.lef
	$(TOP_FLOW) do-finish
	$(TOP_FLOW) do-gds

$(TOP_RESULTS)/5_route.odb:
	$(MAKE) route-top

# Timing ECO on each routed level, as a flow variant of its own, in three
# sessions: shift mode first (eco_shift.tcl), then the functional mode and
# the global route (eco.tcl), then the detailed route and fill
# (eco_route.tcl), which is repeated, up to six attempts, while it names
# pins without access points (eco_util.tcl).
ECO_RESULTS       = build/rxb_port/results/asap7/rxb_port/eco
ECO_FIRST_RESULTS = build/rxb_port/results/asap7/rxb_port/eco1

# $(1): the level's flow, $(2): the routed results it starts from,
# $(3): the variant's results, $(4): the variant's name, $(5): settings of
# the shift session alone
define eco_recipe
	$(1) run RUN_SCRIPT=flow/scripts/eco_shift.tcl RUN_LOG_NAME_STEM=6_eco_shift FLOW_VARIANT=$(4) \
	  ECO_SOURCE=$(abspath $(2)) $(5)
	$(1) run RUN_SCRIPT=flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_eco FLOW_VARIANT=$(4) \
	  ECO_SOURCE=$(abspath $(2)) ECO_INPUT=$(abspath $(3))/6_eco_shift.odb
	rm -f $(3)/6_eco_route_free.txt
	for attempt in 1 2 3 4 5 6; do \
	  named=$$(cat $(3)/6_eco_route_free.txt 2>/dev/null | wc -l); \
	  $(1) run RUN_SCRIPT=flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=6_eco_route_$$attempt FLOW_VARIANT=$(4) && break; \
	  [ $$attempt -lt 6 ] && [ $$(cat $(3)/6_eco_route_free.txt 2>/dev/null | wc -l) -gt $$named ] || exit 1; \
	done
	$(1) FLOW_VARIANT=$(4) do-6_report do-gds
	cp $(3)/6_1_fill.sdc $(3)/6_final.sdc
endef

# The partition takes two rounds, the second (variant eco) on the first's
# routed and extracted result (eco1), with its shift session timing the
# clock gates' arcs as sign-off does (RXB_ECO_ICG_ARCS). After one round
# (E24), shift-mode hold from the FIFO's write pointer into its
# synchroniser missed by 7.0 ps at FF in sign-off (S27). The pointer's
# registers sit behind a clock gate whose SE the shift mode holds at 1,
# which passes no edge in the flow's timer, so the round's shift session
# left them untimed.
eco-port: $(ECO_RESULTS)/6_final.odb

$(ECO_FIRST_RESULTS)/6_final.odb: $(PORT_RESULTS)/6_final.odb flow/scripts/eco.tcl flow/scripts/eco_shift.tcl flow/scripts/eco_route.tcl flow/scripts/eco_util.tcl
	$(call eco_recipe,$(PORT_FLOW),$(PORT_RESULTS),$(ECO_FIRST_RESULTS),eco1)

$(ECO_RESULTS)/6_final.odb: $(ECO_FIRST_RESULTS)/6_final.odb
	$(call eco_recipe,$(PORT_FLOW),$(ECO_FIRST_RESULTS),$(ECO_RESULTS),eco,RXB_ECO_ICG_ARCS=1)

TOP_ECO_RESULTS  = build/jesi_rxb/results/asap7/jesi_rxb/eco
TOP_ECO2_RESULTS = build/jesi_rxb/results/asap7/jesi_rxb/eco2

eco-top: $(TOP_ECO_RESULTS)/6_final.odb

$(TOP_ECO_RESULTS)/6_final.odb: $(TOP_RESULTS)/6_final.odb flow/scripts/eco.tcl flow/scripts/eco_shift.tcl flow/scripts/eco_route.tcl flow/scripts/eco_util.tcl
	$(call eco_recipe,$(TOP_FLOW),$(TOP_RESULTS),$(TOP_ECO_RESULTS),eco,RXB_ECO_HOLD_MARGIN=10)

# A second round at the top, on the first round's routed and extracted
# result. The first round times the nets that it changes by placement
# estimates, and their global routes then detour around the routed wires:
# on E30 the first round read +33.7 ps of setup on its estimates, and its
# routed result -120.0 ps (u_occupancy/expected into u_regs/rdata, through
# a 44 fF wire), which no Vt swap can mend (-75.7 ps after them). The
# second round sees that wire extracted.
eco2-top: $(TOP_ECO2_RESULTS)/6_final.odb

$(TOP_ECO2_RESULTS)/6_final.odb: $(TOP_ECO_RESULTS)/6_final.odb flow/scripts/eco.tcl flow/scripts/eco_shift.tcl flow/scripts/eco_route.tcl flow/scripts/eco_util.tcl
	$(call eco_recipe,$(TOP_FLOW),$(TOP_ECO_RESULTS),$(TOP_ECO2_RESULTS),eco2,RXB_ECO_HOLD_MARGIN=10)

# Nets that the ECO's route leaves open, routed again on its filled
# database (flow/scripts/eco_open.tcl) as the variant 'fix', then its final
# report and GDS. E22 left core_clk_tap3 open with no router violation
# (S26a); sign-off with -D variant=fix.
TOP_FIX_RESULTS   = build/jesi_rxb/results/asap7/jesi_rxb/fix
RXB_ECO_OPEN_NETS ?= core_clk_tap3

eco-open-top: $(TOP_FIX_RESULTS)/6_final.odb

$(TOP_FIX_RESULTS)/6_final.odb: $(TOP_ECO_RESULTS)/6_final.odb flow/scripts/eco_open.tcl flow/scripts/eco_util.tcl
	for attempt in 1 2 3; do \
	  named=$$(cat $(TOP_FIX_RESULTS)/6_eco_open_free.txt 2>/dev/null | wc -l); \
	  $(TOP_FLOW) run RUN_SCRIPT=flow/scripts/eco_open.tcl RUN_LOG_NAME_STEM=6_eco_open_$$attempt FLOW_VARIANT=fix \
	    ECO_SOURCE=$(abspath $(TOP_ECO_RESULTS)) RXB_ECO_OPEN_NETS="$(RXB_ECO_OPEN_NETS)" && break; \
	  [ $$attempt -lt 3 ] && [ $$(cat $(TOP_FIX_RESULTS)/6_eco_open_free.txt 2>/dev/null | wc -l) -gt $$named ] || exit 1; \
	done
	$(TOP_FLOW) FLOW_VARIANT=fix do-6_report do-gds
	cp $(TOP_FIX_RESULTS)/6_1_fill.sdc $(TOP_FIX_RESULTS)/6_final.sdc

# Slew ECO on the top's second round, routed and extracted
# (flow/scripts/eco_slew.tcl): each net with a pin over the slew limit less
# a margin gets buffers along its routed wire, or a stronger driver, and
# the changed nets are routed again (eco_route.tcl), as the variant 'slew'
TOP_SLEW_RESULTS = build/jesi_rxb/results/asap7/jesi_rxb/slew

slew-top: $(TOP_SLEW_RESULTS)/6_final.odb

$(TOP_SLEW_RESULTS)/6_final.odb: $(TOP_ECO2_RESULTS)/6_final.odb flow/scripts/eco_slew.tcl flow/scripts/eco_route.tcl flow/scripts/eco_util.tcl
	$(TOP_FLOW) run RUN_SCRIPT=flow/scripts/eco_slew.tcl RUN_LOG_NAME_STEM=6_slew FLOW_VARIANT=slew \
	  ECO_SOURCE=$(abspath $(TOP_ECO2_RESULTS))
	rm -f $(TOP_SLEW_RESULTS)/6_eco_route_free.txt
	for attempt in 1 2 3 4 5 6; do \
	  named=$$(cat $(TOP_SLEW_RESULTS)/6_eco_route_free.txt 2>/dev/null | wc -l); \
	  $(TOP_FLOW) run RUN_SCRIPT=flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=6_eco_route_$$attempt FLOW_VARIANT=slew && break; \
	  [ $$attempt -lt 6 ] && [ $$(cat $(TOP_SLEW_RESULTS)/6_eco_route_free.txt 2>/dev/null | wc -l) -gt $$named ] || exit 1; \
	done
	$(TOP_FLOW) FLOW_VARIANT=slew do-6_report do-gds
	cp $(TOP_SLEW_RESULTS)/6_1_fill.sdc $(TOP_SLEW_RESULTS)/6_final.sdc

# Threshold-voltage swap on the top's slew ECO, routed and extracted, with
# no change to wires (flow/scripts/eco_vt.tcl), then its final report and
# GDS
TOP_VT_RESULTS = build/jesi_rxb/results/asap7/jesi_rxb/vt

vt-top: $(TOP_VT_RESULTS)/6_final.odb

$(TOP_VT_RESULTS)/6_final.odb: $(TOP_SLEW_RESULTS)/6_final.odb flow/scripts/eco_vt.tcl flow/scripts/eco_util.tcl
	$(TOP_FLOW) run RUN_SCRIPT=flow/scripts/eco_vt.tcl RUN_LOG_NAME_STEM=6_vt FLOW_VARIANT=vt \
	  ECO_SOURCE=$(abspath $(TOP_SLEW_RESULTS))
	$(TOP_FLOW) FLOW_VARIANT=vt do-6_report do-gds
	cp $(TOP_VT_RESULTS)/6_1_fill.sdc $(TOP_VT_RESULTS)/6_final.sdc

# M6.W.3 over the whole die of the top's final database
# (flow/scripts/m6_width.tcl); sign-off's drc samples windows
.PHONY: m6-width m6-width-test
M6_ODB ?= $(TOP_VT_RESULTS)/6_final.odb

m6-width:
	M6_ODB=$(abspath $(M6_ODB)) M6_REPORT=$(abspath build/m6_width/jesi_rxb_m6_width.csv) \
	  openroad -no_init -no_splash -exit flow/scripts/check_m6_width.tcl

m6-width-test:
	bash tests/m6_width/run.sh

# Both levels to GDS. The partition's route, ECO and views run beside the
# top's flow on the early views.
.PHONY: gds eco-port eco-top eco2-top eco-open-top slew-top vt-top
gds:
	$(MAKE) abstract-port-early
	$(MAKE) -j2 port-views route-top
	$(MAKE) final-top
	$(MAKE) eco-top
	$(MAKE) eco2-top
	$(MAKE) slew-top
	$(MAKE) vt-top

port-views:
	$(MAKE) final-port
	$(MAKE) eco-port
	$(MAKE) abstract-port

clean-port:
	rm -rf build/rxb_port

clean-top:
	rm -rf build/jesi_rxb
include checks.mk
include measure.mk
include flat.mk
include trials.mk

# Every level to GDS, then the sign-off of each level, with its figures
# written to runs/signoff.csv, and the project's own measures of what it
# does not judge. The top's sign-off holds several routed databases in
# memory at once, so its cores are set apart from the flow's.
SIGNOFF_CORES ?= $(NUM_CORES)
.PHONY: signoff
signoff:
	$(MAKE) gds
	$(MAKE) abstract-port
	signoff run signoff/rxb_port.toml --out build/signoff/rxb_port -j $(SIGNOFF_CORES) --record; \
	signoff run signoff/jesi_rxb.toml --out build/signoff/jesi_rxb -j $(SIGNOFF_CORES) --record; \
	status=0; \
	for check in flat-timing trunk-report m6-width measure scan-sim reset-sim; do \
	  $(MAKE) $$check || status=1; \
	done; \
	exit $$status
