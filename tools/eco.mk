# SYNTHESIS OF THE RELEASE 1.4 TRIAL
# The patched copy of rtl/ is synthesized with the frozen script, in a folder that
# links that copy's rtl/ and the committed constraints, because the script reads
# them from its working folder.
TRIAL_DIR ?= build/trial

$(TRIAL_DIR)/synth/synth.v: $(TRIAL_DIR)/tree.stamp tools/synth.tcl constraints/slowtime_func.sdc \
        constraints/slowtime_common.sdc $(GRADE1_TCL) $(RX_CHANNEL_SLOW_LIB)
	rm -rf $(TRIAL_DIR)/synth_run
	mkdir -p $(TRIAL_DIR)/synth_run/build $(@D)
	ln -s ../tree/rtl $(TRIAL_DIR)/synth_run/rtl
	ln -s $(abspath constraints) $(TRIAL_DIR)/synth_run/constraints
	ln -s $(abspath build/grade1) $(TRIAL_DIR)/synth_run/build/grade1
	cd $(TRIAL_DIR)/synth_run && gatesyn $(abspath tools/synth.tcl) level=slowtime out=$(abspath $(@D)) threads=$(TOOL_THREADS) \
	    effort=$(SYNTH_EFFORT) block_lib=$(abspath $(RX_CHANNEL_SLOW_LIB)) > $(abspath $(@D))/synth.log 2>&1 || (tail -20 $(abspath $(@D))/synth.log; false)
	cat $(@D)/synth_figures.txt

.PHONY: trial-synth
trial-synth: $(TRIAL_DIR)/synth/synth.v

# EQUIVALENCE OF THE TRIAL
# The placed top with the spares wired, against the patched copy of the RTL. The
# job is the routed top's, run in the trial's folder.
.PHONY: trial-equiv
trial-equiv: EQUIV_ROOT = $(realpath $(TRIAL_DIR))/equiv
trial-equiv: TOP_RTL_ROOT = $(TRIAL_DIR)/tree
trial-equiv:
	mkdir -p $(TRIAL_DIR)/equiv
	$(call equiv_final_slowtime,slowtime,$(TRIAL_DIR)/slowtime/trial.v,0)
