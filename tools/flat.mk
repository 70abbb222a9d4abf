# FLAT TIMING
# laypnr reads the hierarchy and the block parasitics with read_spef -path far faster than sta.
# Each mode and corner runs the top alone first, for the registers that its port budgets count
# from, then the linked hierarchy. The top is the sign-off run named by TOP_SIGNOFF, and its
# layout must be the DEF of TOP_BUILD that the other checks read.
FLAT_THREADS ?= 2
FLAT_ROOT ?= build/flat

.PHONY: check-flat
check-flat:
	status=0; \
	for mode in func shift; do for corner in slow fast; do \
	    dir=$(FLAT_ROOT)/$$mode/$$corner; rm -rf $$dir; mkdir -p $$dir; \
	    for level in top flat; do \
	        FLAT_LEVEL=$$level FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$$dir \
	        FLAT_TOP=$(TOP_SIGNOFF) FLAT_TOP_DEF=$(TOP_BUILD)/final.def \
	        laypnr -threads $(FLAT_THREADS) -no_splash -exit -log $$dir/$$level.log \
	            scripts/flat_timing.tcl > /dev/null || { status=1; break; }; \
	    done; \
	done; done; \
	python3 scripts/flat_summary.py $(FLAT_ROOT) || status=1; \
	exit $$status
