# SYNTHESIS OF THE RELEASE 1.4 CHANGE
# The patched copy of rtl/ is synthesized with the base's script, in a folder that
# links that copy's rtl/ and the committed constraints, because the script reads
# them from its working folder.
$(ECO_DIR)/synth/synth.v: $(ECO_DIR)/tree.stamp tools/synth.tcl constraints/slowtime_func.sdc \
        constraints/slowtime_common.sdc $(GRADE1_TCL) $(RX_CHANNEL_SLOW_LIB)
	rm -rf $(ECO_DIR)/synth_run
	mkdir -p $(ECO_DIR)/synth_run/build $(@D)
	ln -s ../tree/rtl $(ECO_DIR)/synth_run/rtl
	ln -s $(abspath constraints) $(ECO_DIR)/synth_run/constraints
	ln -s $(abspath build/grade1) $(ECO_DIR)/synth_run/build/grade1
	cd $(ECO_DIR)/synth_run && gatesyn $(abspath tools/synth.tcl) level=slowtime out=$(abspath $(@D)) threads=$(TOOL_THREADS) \
	    effort=$(SYNTH_EFFORT) block_lib=$(abspath $(RX_CHANNEL_SLOW_LIB)) > $(abspath $(@D))/synth.log 2>&1 || (tail -20 $(abspath $(@D))/synth.log; false)
	cat $(@D)/synth_figures.txt

.PHONY: eco-synth
eco-synth: $(ECO_DIR)/synth/synth.v
