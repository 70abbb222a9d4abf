# HAND-OFF
# The block's views are written by laypnr, one session for each mode, corner and
# view, from the routed top and the parasitics of its last sign-off run. Nothing
# here builds a layout: a missing input stops the target.
HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= build/handoff_work

HANDOFF_TOP_BUILD ?= $(TOP_BUILD)
HANDOFF_TOP_SIGNOFF ?= build/signoff/$(TOP_SIGNOFF)
HANDOFF_TOP_EQUIV ?= build/equiv/final-$(TOP_SIGNOFF)
HANDOFF_PARTITION_SIGNOFF ?= build/signoff/rx_channel
HANDOFF_PARTITION_EQUIV ?= build/equiv/final-rx_channel
HANDOFF_INPUTS = --top-build $(HANDOFF_TOP_BUILD) --top-signoff $(HANDOFF_TOP_SIGNOFF) --partition-signoff $(HANDOFF_PARTITION_SIGNOFF)


HANDOFF_THREADS ?= 2
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_CHECK_CORNERS := $(HANDOFF_CORNERS)

# Most that a model's port slack may read better, and worse, than the routed block's (ns).
HANDOFF_OPTIMISM ?= 0.025
HANDOFF_PESSIMISM ?= 0.40
# Most that a model's input pin capacitance may differ from the routed port's load (pF).
HANDOFF_PIN_LOAD ?= 0.001
# The written SDC must time every port as the committed files do (ns).
HANDOFF_SDC_GAP ?= 0.001

# $(call handoff_session,SETTINGS,LOG,SCRIPT)
handoff_session = env LEVEL=slowtime PNR_HOOKS=tools/pnr_hooks.tcl HANDOFF_TOP_BUILD=$(HANDOFF_TOP_BUILD) $(1) \
    laypnr -threads $(HANDOFF_THREADS) -no_splash -exit -log $(2) $(3) > /dev/null

.PHONY: handoff check-handoff check-handoff-lef
handoff:
	python3 scripts/handoff/assemble.py check $(HANDOFF_INPUTS)
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)/views
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)/views
	$(call handoff_session,VIEW=lef HANDOFF_DIR=$(HANDOFF_DIR),$(HANDOFF_WORK)/views/lef.log,flow/lib/handoff_views.tcl) \
	    || { echo "abstract session failed, see $(HANDOFF_WORK)/views/lef.log"; exit 1; }
	for mode in func shift; do for corner in $(HANDOFF_CORNERS); do for view in model sdc; do \
	    $(call handoff_session,VIEW=$$view MODE=$$mode CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) SPEF=$(HANDOFF_TOP_SIGNOFF)/parasitics/$$corner.spef,$(HANDOFF_WORK)/views/$${view}_$${mode}_$$corner.log,flow/lib/handoff_views.tcl) \
	        || { echo "view session $$view $$mode $$corner failed, see $(HANDOFF_WORK)/views"; exit 1; }; \
	done; done; done
	python3 scripts/handoff/assemble.py collect $(HANDOFF_INPUTS) --out $(HANDOFF_DIR)

# CHECKS OF THE VIEWS
# Each check runs even when one before it fails, and the target fails if any did.
check-handoff:
	@test -f $(HANDOFF_DIR)/manifest.json || { echo "$(HANDOFF_DIR)/manifest.json: no hand-off, run make handoff"; false; }
	rm -rf $(HANDOFF_WORK)/check && mkdir -p $(HANDOFF_WORK)/check
	@status=0; \
	python3 scripts/handoff/check_pins.py --lef $(HANDOFF_DIR)/lef/slowtime.lef --gds $(HANDOFF_DIR)/gds/slowtime.gds --cell slowtime || status=1; \
	python3 scripts/handoff/harness.py --netlist $(HANDOFF_DIR)/verilog/slowtime.v --module slowtime --out $(HANDOFF_WORK)/check/harness.v || status=1; \
	for mode in func shift; do for corner in $(HANDOFF_CHECK_CORNERS); do \
	    role=$${corner%%_*}; run=$(HANDOFF_WORK)/check/$${mode}_$$role; \
	    bounded=""; if [ $$mode = func ]; then bounded="core_rst_n host_rst_n"; fi; \
	    settings="MODE=$$mode CORNER=$$corner GRADE1_TCL=$(HANDOFF_DIR)/grade1/grade1.tcl PORT_OFFSETS=$$run.offsets.csv PORT_DRIVES=$$run.drives.csv"; \
	    $(call handoff_session,$$settings PORT_SIDE=block SPEF=$(HANDOFF_DIR)/spef/slowtime_$$corner.spef PORT_TIMING_OUT=$$run.block.csv,$$run.block.log,scripts/handoff/port_timing.tcl) \
	    && $(call handoff_session,$$settings PORT_SIDE=model MODEL_LIB=$(HANDOFF_DIR)/lib/slowtime_$${mode}_$$role.lib HARNESS=$(HANDOFF_WORK)/check/harness.v PORT_TIMING_OUT=$$run.model.csv,$$run.model.log,scripts/handoff/port_timing.tcl) \
	    && python3 scripts/handoff/compare_ports.py --block $$run.block.csv --model $$run.model.csv \
	        --lib $(HANDOFF_DIR)/lib/slowtime_$${mode}_$$role.lib --netlist $(HANDOFF_DIR)/verilog/slowtime.v --cell slowtime \
	        --clocks core_clk host_clk --bounded $$bounded --optimism $(HANDOFF_OPTIMISM) --pessimism $(HANDOFF_PESSIMISM) \
	        --drives $$run.drives.csv --pin-load $(HANDOFF_PIN_LOAD) --label "$$mode $$role" \
	    || { echo "FAIL port timing, $$mode $$role (sessions in $(HANDOFF_WORK)/check)"; status=1; }; \
	    $(call handoff_session,$$settings PORT_SIDE=block SPEF=$(HANDOFF_DIR)/spef/slowtime_$$corner.spef WRITTEN_SDC=$(HANDOFF_DIR)/sdc/slowtime_$${mode}_$$role.sdc PORT_TIMING_OUT=$$run.written.csv,$$run.written.log,scripts/handoff/port_timing.tcl) \
	    && python3 scripts/handoff/compare_ports.py --block $$run.block.csv --model $$run.written.csv --name "written SDC" \
	        --optimism $(HANDOFF_SDC_GAP) --pessimism $(HANDOFF_SDC_GAP) --label "$$mode $$role, written SDC" \
	    || { echo "FAIL written SDC, $$mode $$role (sessions in $(HANDOFF_WORK)/check)"; status=1; }; \
	done; done; \
	for level in rx_channel:$(HANDOFF_PARTITION_EQUIV) slowtime:$(HANDOFF_TOP_EQUIV); do \
	    equiv=$${level#*:}; level=$${level%%:*}; \
	    python3 scripts/handoff/check_netlist.py --netlist $(HANDOFF_DIR)/verilog/$$level.v --module $$level \
	        --equiv $$equiv --spef $(HANDOFF_DIR)/spef/$${level}_*.spef || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "check-handoff: every check passed"; else echo "check-handoff: FAILED"; fi; \
	exit $$status

# ABSTRACT AGAINST RELEASE 1.3
# Release 1.3's abstract is recorded by the digest of its pins, outline and
# blockages, which the new abstract must match. Antenna figures follow the
# wiring inside and are left out. A reference abstract, where one is at hand,
# is compared byte for byte as well and gives the first difference.
HANDOFF_LEF_RELEASE ?= 1.3
HANDOFF_LEF_DIGEST ?= eco/abstract_$(HANDOFF_LEF_RELEASE).sha256
HANDOFF_LEF_REFERENCE ?=

check-handoff-lef:
	@test -f $(HANDOFF_DIR)/lef/slowtime.lef || { echo "$(HANDOFF_DIR)/lef/slowtime.lef: no abstract, run make handoff"; false; }
	status=0; \
	python3 scripts/handoff/compare_lef.py --lef $(HANDOFF_DIR)/lef/slowtime.lef --geometry $(HANDOFF_LEF_DIGEST) \
	    --label "$(HANDOFF_TOP_BUILD) against release $(HANDOFF_LEF_RELEASE)" || status=1; \
	if [ -n "$(HANDOFF_LEF_REFERENCE)" ]; then \
	    python3 scripts/handoff/compare_lef.py --lef $(HANDOFF_DIR)/lef/slowtime.lef --reference $(HANDOFF_LEF_REFERENCE) \
	        --label "$(HANDOFF_TOP_BUILD) against $(HANDOFF_LEF_REFERENCE)" || status=1; \
	fi; \
	exit $$status
