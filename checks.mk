# Project checks

PYTHON ?= python3

.PHONY: ci test-model model bench unit

# Landing checks, as CI runs them
ci:
	bash tests/ci.sh

test-model:
	$(PYTHON) -m pytest -q tests/test_model.py

# Protocol models (rumur), outside CI
model:
	$(MAKE) -C formal

# Bench on the RTL at both levels
bench:
	signoff run signoff/jesi_rxb.toml --only lock,design,bench --out build/signoff-bench-top -j $(NUM_CORES)
	signoff run signoff/rxb_port.toml --only lock,design,bench --out build/signoff-bench-port -j $(NUM_CORES)

unit:
	bash tests/unit/rx/run.sh
	BUILD=build/unit/port sh tests/unit/port/run.sh
	bash tests/unit/ctrl/run.sh
	bash tests/unit/top/run.sh

# Project simulations of scan shift and of reset in four states
.PHONY: scan-sim reset-sim

scan-sim:
	$(PYTHON) tests/scan/run_scan.py --stage $(or $(SCAN_STAGE),6_final) --levels $(or $(SCAN_LEVELS),rxb_port jesi_rxb)
	SCAN_STAGE=$(or $(SCAN_STAGE),6_final) SCAN_LEVELS="$(or $(SCAN_LEVELS),rxb_port jesi_rxb)" bash tests/scan/fault_broken_chain.sh

reset-sim:
	bash tests/reset/run_reset.sh
	bash tests/reset/fault_lost_reset.sh

# Layout pictures of the placed and routed levels, for runs/images
.PHONY: images

IMAGE_PORT_ROUTED ?= build/rxb_port/results/asap7/rxb_port/eco/6_final.odb
IMAGE_TOP_ROUTED  ?= build/jesi_rxb/results/asap7/jesi_rxb/vt/6_final.odb

images:
	mkdir -p build/images runs/images
	IMAGE_ODB=build/rxb_port/results/asap7/rxb_port/base/3_place.odb IMAGE_DEF=build/images/rxb_port.def openroad -no_init -exit flow/scripts/write_def.tcl
	IMAGE_DEF=build/images/rxb_port.def IMAGE_PNG=runs/images/rxb_port_placed.png klayout -zz -r flow/scripts/layout_image.py
	IMAGE_ODB=build/jesi_rxb/results/asap7/jesi_rxb/base/3_place.odb IMAGE_DEF=build/images/jesi_rxb.def openroad -no_init -exit flow/scripts/write_def.tcl
	IMAGE_DEF=build/images/jesi_rxb.def IMAGE_LEFS=build/rxb_port/views/rxb_port.lef IMAGE_PNG=runs/images/jesi_rxb_placed.png klayout -zz -r flow/scripts/layout_image.py
	IMAGE_ODB=$(IMAGE_PORT_ROUTED) IMAGE_DEF=build/images/rxb_port_routed.def openroad -no_init -exit flow/scripts/write_def.tcl
	IMAGE_DEF=build/images/rxb_port_routed.def IMAGE_PNG=runs/images/rxb_port_routed.png klayout -zz -r flow/scripts/layout_image.py
	IMAGE_ODB=$(IMAGE_TOP_ROUTED) IMAGE_DEF=build/images/jesi_rxb_routed.def openroad -no_init -exit flow/scripts/write_def.tcl
	IMAGE_DEF=build/images/jesi_rxb_routed.def IMAGE_LEFS=build/rxb_port/views/rxb_port.lef IMAGE_PNG=runs/images/jesi_rxb_routed.png klayout -zz -r flow/scripts/layout_image.py

# Global-route congestion of the placed top (the crossbar routing plan)
.PHONY: congestion-top

congestion-top:
	mkdir -p build/congestion
	CONGESTION_ODB=build/jesi_rxb/results/asap7/jesi_rxb/base/3_place.odb CONGESTION_REPORT=build/congestion/jesi_rxb.rpt \
	  openroad -no_init -threads $(NUM_CORES) -exit flow/scripts/congestion_top.tcl 2>&1 | tee build/congestion/jesi_rxb.log

# Line and branch coverage of the bench at both levels
.PHONY: coverage

COVERAGE_BUILD ?= build/coverage

coverage:
	$(PYTHON) tests/coverage/run_coverage.py --build $(COVERAGE_BUILD)

# Routed length of each clock net against its pins' span, on the routed top
# (flow/scripts/clock_net_report.py)
.PHONY: clock-net-report
CLOCK_NET_ODB ?= build/jesi_rxb/results/asap7/jesi_rxb/base/6_final.odb
CLOCK_NET_REPORT ?= build/jesi_rxb/reports/clock_net_report.txt

clock-net-report:
	mkdir -p $(dir $(CLOCK_NET_REPORT))
	CLOCK_NET_ODB=$(CLOCK_NET_ODB) CLOCK_NET_REPORT=$(CLOCK_NET_REPORT) openroad -python -no_init flow/scripts/clock_net_report.py
