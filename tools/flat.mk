# FLAT TIMING
# laypnr reads the hierarchy and the block parasitics with read_spef -path far faster than sta.
# Each grade, mode and corner runs the top alone first, for the registers that its port budgets
# count from, then the linked hierarchy. The top is the sign-off run named by TOP_SIGNOFF, and its
# layout must be the DEF of TOP_BUILD that the other checks read. Both grades time the same
# layouts and parasitics, each with its own core period (constraints/grade_GRADE.sdc).
FLAT_THREADS ?= 2
FLAT_ROOT ?= build/flat
FLAT_GRADE ?= 125 140

.PHONY: check-flat
check-flat:
	status=0; \
	for grade in $(FLAT_GRADE); do \
	    rm -rf $(FLAT_ROOT)/grade_$$grade; \
	    for mode in func shift; do for corner in slow fast; do \
	        dir=$(FLAT_ROOT)/grade_$$grade/$$mode/$$corner; mkdir -p $$dir; \
	        for level in top flat; do \
	            FLAT_GRADE=$$grade FLAT_LEVEL=$$level FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$$dir \
	            FLAT_TOP=$(TOP_SIGNOFF) FLAT_TOP_DEF=$(TOP_BUILD)/final.def \
	            laypnr -threads $(FLAT_THREADS) -no_splash -exit -log $$dir/$$level.log \
	                scripts/flat_timing.tcl > /dev/null || { status=1; break; }; \
	        done; \
	    done; done; \
	    python3 scripts/flat_summary.py $(FLAT_ROOT)/grade_$$grade --grade $$grade || status=1; \
	done; \
	exit $$status
