# Project measures of the layout, power and latency

MEASURE_STAGE    ?= 6_final
MEASURE_PORT_ODB ?= build/rxb_port/results/asap7/rxb_port/base/$(MEASURE_STAGE).odb
MEASURE_TOP_ODB  ?= build/jesi_rxb/results/asap7/jesi_rxb/base/$(MEASURE_STAGE).odb

.PHONY: measure measure-fault

# Utilisation, channels and SLVT share of both levels
measure:
	bash tests/measure/run_measure.sh $(MEASURE_PORT_ODB) $(MEASURE_TOP_ODB)

# The same measures on bad inputs, each of which must fail
measure-fault:
	bash tests/measure/fault_measure.sh $(MEASURE_PORT_ODB) $(MEASURE_TOP_ODB)
