# HAND-OFF
# The block's views are written by laypnr, one session for each grade, mode,
# corner and view, from the routed top and the parasitics of its sign-off run of
# that grade. The partition's models of the grade are written first, one corner
# a session, and the top's views read them. Nothing here builds a layout: a
# missing input stops the target.
HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= build/handoff_work

HANDOFF_TOP_BUILD ?= $(TOP_BUILD)
HANDOFF_TOP_EQUIV ?= build/equiv/final-$(TOP_SIGNOFF)
HANDOFF_PARTITION_EQUIV ?= build/equiv/final-rx_channel

# GRADES
# Each grade has its own sign-off runs of both levels. Both judge the same
# layouts, so the views of a grade differ in the grade's constraints alone.
HANDOFF_GRADES ?= 125 140
HANDOFF_TOP_SIGNOFF_125 ?= build/signoff/$(TOP_SIGNOFF)
HANDOFF_TOP_SIGNOFF_140 ?= build/signoff/$(TOP_SIGNOFF)_140
HANDOFF_PARTITION_SIGNOFF_125 ?= build/signoff/rx_channel
HANDOFF_PARTITION_SIGNOFF_140 ?= build/signoff/rx_channel_140
HANDOFF_RUNS = $(foreach grade,$(HANDOFF_GRADES),$(grade):$(HANDOFF_TOP_SIGNOFF_$(grade)):$(HANDOFF_PARTITION_SIGNOFF_$(grade)))
HANDOFF_INPUTS = --top-build $(HANDOFF_TOP_BUILD) --work $(HANDOFF_WORK) $(foreach runs,$(HANDOFF_RUNS),--grade $(subst :, ,$(runs)))

# HANDOFF_TRIAL=1 writes the views of a build whose sign-off runs did not
# pass, for a trial of the targets, and the manifest records it.
HANDOFF_TRIAL ?=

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
handoff_session = env PNR_HOOKS=tools/pnr_hooks.tcl $(1) \
    laypnr -threads $(HANDOFF_THREADS) -no_splash -exit -log $(2) $(3) > /dev/null
handoff_top = LEVEL=slowtime HANDOFF_TOP_BUILD=$(HANDOFF_TOP_BUILD)
# $(call handoff_partition_model,GRADE,ROLE), ROLE left as ROLE for the sessions to fill in
handoff_partition_model = $(HANDOFF_WORK)/partition/lib/rx_channel_$(1)mhz_func_$(2).lib

.PHONY: handoff check-handoff check-handoff-lef
handoff:
	python3 scripts/handoff/assemble.py check $(HANDOFF_INPUTS) $(if $(HANDOFF_TRIAL),--trial)
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)/views $(HANDOFF_WORK)/partition $(HANDOFF_WORK)/lef
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)/views $(HANDOFF_WORK)/partition
	$(call handoff_session,$(handoff_top) VIEW=lef HANDOFF_DIR=$(HANDOFF_WORK),$(HANDOFF_WORK)/views/lef.log,flow/lib/handoff_views.tcl) \
	    || { echo "abstract session failed, see $(HANDOFF_WORK)/views/lef.log"; exit 1; }
	mkdir -p $(HANDOFF_DIR)/lef
	if [ -n "$(HANDOFF_LEF_REFERENCE)" ] && ! cmp -s $(HANDOFF_WORK)/lef/slowtime.lef $(HANDOFF_LEF_REFERENCE) \
	    && python3 scripts/handoff/compare_lef.py --lef $(HANDOFF_WORK)/lef/slowtime.lef --within $(HANDOFF_LEF_REFERENCE) \
	        --label "layout's own abstract against $(HANDOFF_LEF_REFERENCE)"; then \
	    cp $(HANDOFF_LEF_REFERENCE) $(HANDOFF_DIR)/lef/slowtime.lef; \
	else \
	    cp $(HANDOFF_WORK)/lef/slowtime.lef $(HANDOFF_DIR)/lef/slowtime.lef; \
	fi
	for runs in $(HANDOFF_RUNS); do \
	    grade=$${runs%%:*}; partition=$${runs##*:}; top=$${runs#*:}; top=$${top%:*}; \
	    for corner in $(HANDOFF_CORNERS); do \
	        $(call handoff_session,LEVEL=rx_channel VIEW=model MODE=func GRADE=$$grade CORNER=$$corner HANDOFF_DIR=$(HANDOFF_WORK)/partition SPEF=$$partition/parasitics/$$corner.spef,$(HANDOFF_WORK)/views/partition_$${grade}mhz_$$corner.log,flow/lib/handoff_views.tcl) \
	            || { echo "partition model session $$grade MHz $$corner failed, see $(HANDOFF_WORK)/views"; exit 1; }; \
	    done; \
	    for mode in func shift; do for corner in $(HANDOFF_CORNERS); do for view in model sdc; do \
	        $(call handoff_session,$(handoff_top) VIEW=$$view MODE=$$mode GRADE=$$grade CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) PARTITION_MODELS=$(call handoff_partition_model,$${grade},ROLE) SPEF=$$top/parasitics/$$corner.spef,$(HANDOFF_WORK)/views/$${view}_$${grade}mhz_$${mode}_$$corner.log,flow/lib/handoff_views.tcl) \
	            || { echo "view session $$view $$grade MHz $$mode $$corner failed, see $(HANDOFF_WORK)/views"; exit 1; }; \
	    done; done; done; \
	done
	python3 scripts/handoff/assemble.py collect $(HANDOFF_INPUTS) $(if $(HANDOFF_TRIAL),--trial) --out $(HANDOFF_DIR) \
	    $(if $(HANDOFF_LEF_REFERENCE),--lef-reference $(HANDOFF_LEF_REFERENCE))

# CHECKS OF THE VIEWS
# Each check runs even when one before it fails, and the target fails if any did.
check-handoff:
	@test -f $(HANDOFF_DIR)/manifest.json || { echo "$(HANDOFF_DIR)/manifest.json: no hand-off, run make handoff"; false; }
	rm -rf $(HANDOFF_WORK)/check && mkdir -p $(HANDOFF_WORK)/check
	@status=0; \
	python3 scripts/handoff/check_pins.py --lef $(HANDOFF_DIR)/lef/slowtime.lef --gds $(HANDOFF_DIR)/gds/slowtime.gds --cell slowtime || status=1; \
	python3 scripts/handoff/harness.py --netlist $(HANDOFF_DIR)/verilog/slowtime.v --module slowtime --out $(HANDOFF_WORK)/check/harness.v || status=1; \
	for grade in $(HANDOFF_GRADES); do \
	for mode in func shift; do for corner in $(HANDOFF_CHECK_CORNERS); do \
	    role=$${corner%%_*}; view=slowtime_$${grade}mhz_$${mode}_$$role; run=$(HANDOFF_WORK)/check/$$view; \
	    bounded=""; if [ $$mode = func ]; then bounded="core_rst_n host_rst_n"; fi; \
	    settings="$(handoff_top) GRADE=$$grade MODE=$$mode CORNER=$$corner GRADE1_TCL=$(HANDOFF_DIR)/grade1/grade1.tcl PORT_OFFSETS=$$run.offsets.csv PORT_DRIVES=$$run.drives.csv"; \
	    settings="$$settings PARTITION_MODELS=$(call handoff_partition_model,$${grade},ROLE)"; \
	    test -f $(HANDOFF_DIR)/lib/$$view.lib -a -f $(HANDOFF_DIR)/sdc/$$view.sdc -a -f $(call handoff_partition_model,$${grade},$$role) \
	    || { echo "FAIL $$view: no model, written SDC or partition model of the grade, run make handoff"; status=1; continue; }; \
	    $(call handoff_session,$$settings PORT_SIDE=block SPEF=$(HANDOFF_DIR)/spef/slowtime_$$corner.spef PORT_TIMING_OUT=$$run.block.csv,$$run.block.log,scripts/handoff/port_timing.tcl) \
	    && $(call handoff_session,$$settings PORT_SIDE=model MODEL_LIB=$(HANDOFF_DIR)/lib/$$view.lib HARNESS=$(HANDOFF_WORK)/check/harness.v PORT_TIMING_OUT=$$run.model.csv,$$run.model.log,scripts/handoff/port_timing.tcl) \
	    && python3 scripts/handoff/compare_ports.py --block $$run.block.csv --model $$run.model.csv \
	        --lib $(HANDOFF_DIR)/lib/$$view.lib --netlist $(HANDOFF_DIR)/verilog/slowtime.v --cell slowtime \
	        --clocks core_clk host_clk --bounded $$bounded --optimism $(HANDOFF_OPTIMISM) --pessimism $(HANDOFF_PESSIMISM) \
	        --drives $$run.drives.csv --pin-load $(HANDOFF_PIN_LOAD) --label "$$grade MHz $$mode $$role" \
	    || { echo "FAIL port timing, $$grade MHz $$mode $$role (sessions in $(HANDOFF_WORK)/check)"; status=1; }; \
	    $(call handoff_session,$$settings PORT_SIDE=block SPEF=$(HANDOFF_DIR)/spef/slowtime_$$corner.spef WRITTEN_SDC=$(HANDOFF_DIR)/sdc/$$view.sdc PORT_TIMING_OUT=$$run.written.csv,$$run.written.log,scripts/handoff/port_timing.tcl) \
	    && python3 scripts/handoff/compare_ports.py --block $$run.block.csv --model $$run.written.csv --name "written SDC" \
	        --optimism $(HANDOFF_SDC_GAP) --pessimism $(HANDOFF_SDC_GAP) --label "$$grade MHz $$mode $$role, written SDC" \
	    || { echo "FAIL written SDC, $$grade MHz $$mode $$role (sessions in $(HANDOFF_WORK)/check)"; status=1; }; \
	done; done; done; \
	for level in rx_channel:$(HANDOFF_PARTITION_EQUIV) slowtime:$(HANDOFF_TOP_EQUIV); do \
	    equiv=$${level#*:}; level=$${level%%:*}; \
	    python3 scripts/handoff/check_netlist.py --netlist $(HANDOFF_DIR)/verilog/$$level.v --module $$level \
	        --equiv $$equiv --spef $(HANDOFF_DIR)/spef/$${level}_*.spef || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "check-handoff: every check passed"; else echo "check-handoff: FAILED"; fi; \
	exit $$status

# ABSTRACT AGAINST RELEASE 1.3
# The hand-off writes the layout's own abstract into the work folder. Its
# antenna figures follow the wiring and port cells inside, so a new layout
# changes them while the pins, outline and blockages stay. Where
# HANDOFF_LEF_REFERENCE names release 1.3's abstract, that file is handed over
# in place of the layout's own if every figure of the layout is within it,
# since a chip that checked its wires against release 1.3's figures then stays
# safe. The check holds the handed-over abstract to release 1.3's recorded
# digests, of the pins, outline and obstructions and of the whole file, and
# the layout's own figures to the handed-over file.
HANDOFF_LEF_RELEASE ?= 1.3
HANDOFF_LEF_DIGEST ?= eco/abstract_$(HANDOFF_LEF_RELEASE).sha256
HANDOFF_LEF_REFERENCE ?=

check-handoff-lef:
	@test -f $(HANDOFF_DIR)/lef/slowtime.lef || { echo "$(HANDOFF_DIR)/lef/slowtime.lef: no abstract, run make handoff"; false; }
	@test -f $(HANDOFF_WORK)/lef/slowtime.lef || { echo "$(HANDOFF_WORK)/lef/slowtime.lef: no abstract of the layout, run make handoff"; false; }
	status=0; \
	python3 scripts/handoff/compare_lef.py --lef $(HANDOFF_DIR)/lef/slowtime.lef --geometry $(HANDOFF_LEF_DIGEST) \
	    --label "$(HANDOFF_TOP_BUILD) against release $(HANDOFF_LEF_RELEASE)" || status=1; \
	python3 scripts/handoff/compare_lef.py --lef $(HANDOFF_DIR)/lef/slowtime.lef --whole-file $(HANDOFF_LEF_DIGEST) \
	    --label "$(HANDOFF_TOP_BUILD) against release $(HANDOFF_LEF_RELEASE)" || status=1; \
	python3 scripts/handoff/compare_lef.py --lef $(HANDOFF_WORK)/lef/slowtime.lef --within $(HANDOFF_DIR)/lef/slowtime.lef \
	    --label "layout's own antenna figures against the handed-over abstract" || status=1; \
	exit $$status
