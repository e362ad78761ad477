# Tree trials on the partition, outside the flow and the sign-off

# The tree builder alone on the partition's placed database, with the
# arguments in TRIAL_ARGS (flow/scripts/tree_trial.tcl), then the idle and
# load power of the tree stage on placement-estimated parasitics
# (tests/power/run_power.sh, whose report names the mode 'routed' because
# it reads a SPEF). Each trial has its own folder, build/trial/TRIAL.
TRIAL      ?= stock
TRIAL_ARGS ?= -sink_clustering_enable -repair_clock_nets -buf_list {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
TRIAL_HOME  = build/trial/$(TRIAL)
TRIAL_FLOW  = $(ORFS) NUM_CORES=1 DESIGN_CONFIG=flow/rxb_port/config.mk WORK_HOME=$(TRIAL_HOME)

.PHONY: tree-trial
tree-trial: $(PORT_RESULTS)/3_place.odb
	rm -rf $(TRIAL_HOME)
	mkdir -p $(TRIAL_HOME)/results/asap7/rxb_port/base
	cp $(PORT_RESULTS)/3_place.odb $(PORT_RESULTS)/3_place.sdc $(TRIAL_HOME)/results/asap7/rxb_port/base/
	$(TRIAL_FLOW) run RUN_SCRIPT=flow/scripts/tree_trial.tcl RUN_LOG_NAME_STEM=tree_trial \
	  TRIAL_ARGS="$(TRIAL_ARGS)" TRIAL_OUT=$(abspath $(TRIAL_HOME))/tree
	$(TRIAL_FLOW) run RUN_SCRIPT=flow/scripts/estimate_spef.tcl RUN_LOG_NAME_STEM=estimate_spef \
	  EST_ODB=$(abspath $(TRIAL_HOME))/tree.odb EST_SDC=$(abspath $(TRIAL_HOME))/tree.sdc EST_OUT=$(abspath $(TRIAL_HOME))/tree
	grep '^trial:' $(TRIAL_HOME)/logs/asap7/rxb_port/base/tree_trial.log
	POWER_SPEF=$(abspath $(TRIAL_HOME))/tree.spef POWER_SDC=$(abspath $(TRIAL_HOME))/tree.sdc \
	  POWER_BUILD=$(abspath $(TRIAL_HOME))/power POWER_JOBS=1 \
	  bash tests/power/run_power.sh $(abspath $(TRIAL_HOME))/tree.odb
