export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

.PRECIOUS: build/%.hash build/%/floorplan.odb build/%/placed.odb build/%/cts.odb build/%/route.odb build/%/final.odb
.PHONY: all rx_channel-floorplan rx_channel-place rx_channel-views slowtime-floorplan slowtime-place pictures check-floorplan FORCE
.PHONY: rx_channel-cts rx_channel-route rx_channel-gds slowtime-cts slowtime-route slowtime-gds trunk-report
all: layouts

# The functional change of release 1.2, made on the frozen routed top
ECO_NAME := channel_enable
ECO_DIR := build/eco/$(ECO_NAME)

# Inputs of the top's checks
# The checks judge the ECO's layout and the patched sources, and never build them.
TOP_BUILD := build/slowtime_eco1
TOP_RTL_ROOT := $(ECO_DIR)/tree
TOP_SYNTH := $(ECO_DIR)/synth/synth.v
TOP_SIGNOFF := slowtime_eco1

include tools/tools.mk
include tools/pnr.mk
include tools/flat.mk
include tools/handoff.mk

# GRADE 1 SET-UP
build/grade1/grade1.tcl build/grade1/trunk_ndr.tcl &: scripts/grade1_setup.py
	python3 scripts/grade1_setup.py

# STAGE INPUTS
# A stage reruns when the content of its inputs changes, not their dates. Each
# stage has a hash file that is rewritten only when the sum differs.
FLOW_LIB := flow/lib/common.tcl flow/lib/read_design.tcl flow/lib/scan.tcl flow/lib/tracks.tcl tools/pnr_hooks.tcl
GRADE1 := $(wildcard build/grade1/*.tcl)

inputs_rx_channel_floorplan = build/rx_channel/synth.v $(wildcard constraints/rx_channel_*.sdc) $(GRADE1) \
    $(FLOW_LIB) flow/lib/floorplan.tcl flow/rx_channel/setup.tcl flow/rx_channel/floorplan.tcl flow/rx_channel/pdn.tcl
inputs_rx_channel_place = build/rx_channel/floorplan.odb $(FLOW_LIB) flow/lib/place.tcl flow/rx_channel/setup.tcl
inputs_slowtime_floorplan = build/slowtime/synth.v $(wildcard constraints/slowtime_*.sdc) $(GRADE1) \
    $(FLOW_LIB) flow/lib/floorplan.tcl flow/slowtime/setup.tcl flow/slowtime/floorplan.tcl flow/slowtime/pdn.tcl \
    build/rx_channel/rx_channel.lef build/rx_channel/rx_channel_slow.lib
inputs_slowtime_place = build/slowtime/floorplan.odb $(FLOW_LIB) flow/lib/place.tcl flow/slowtime/setup.tcl
inputs_rx_channel_cts = build/rx_channel/placed.odb flow/lib/common.tcl tools/pnr_hooks.tcl flow/lib/cts.tcl flow/rx_channel/setup.tcl flow/rx_channel/clock.tcl
inputs_slowtime_cts = build/slowtime/placed.odb flow/lib/common.tcl tools/pnr_hooks.tcl flow/lib/cts.tcl flow/slowtime/setup.tcl flow/slowtime/clock.tcl
inputs_rx_channel_route = build/rx_channel/cts.odb flow/lib/common.tcl tools/pnr_hooks.tcl flow/lib/route.tcl flow/rx_channel/setup.tcl flow/rx_channel/eco.tcl
inputs_slowtime_route = build/slowtime/cts.odb flow/lib/common.tcl tools/pnr_hooks.tcl flow/lib/route.tcl flow/slowtime/setup.tcl flow/slowtime/eco.tcl
inputs_rx_channel_finish = build/rx_channel/route.odb flow/lib/common.tcl tools/pnr_hooks.tcl flow/lib/finish.tcl flow/rx_channel/setup.tcl
inputs_slowtime_finish = build/slowtime/route.odb flow/lib/common.tcl tools/pnr_hooks.tcl flow/lib/finish.tcl flow/slowtime/setup.tcl

build/%.hash: FORCE
	@mkdir -p $(@D)
	@{ cat $(inputs_$(subst /,_,$*)) 2>/dev/null; echo "$(NETLIST) $(SDC)"; } | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# STAGES
# Each stage is one script of flow/lib, run for its level.
build/rx_channel/floorplan.odb: build/rx_channel/floorplan.hash | build/rx_channel/synth.v
build/slowtime/floorplan.odb: build/slowtime/floorplan.hash | build/slowtime/synth.v build/rx_channel/rx_channel.lef

# A hash reads the database of the stage before, so that database is made
# first, and the floorplan's hash reads the synthesized netlist. The top's
# floorplan hash reads the partition's views as well.
build/rx_channel/floorplan.hash: | build/rx_channel/synth.v
build/slowtime/floorplan.hash: | build/slowtime/synth.v build/rx_channel/rx_channel.lef
$(foreach level,rx_channel slowtime,$(eval build/$(level)/place.hash: | build/$(level)/floorplan.odb))
$(foreach level,rx_channel slowtime,$(eval build/$(level)/cts.hash: | build/$(level)/placed.odb))
$(foreach level,rx_channel slowtime,$(eval build/$(level)/route.hash: | build/$(level)/cts.odb))
$(foreach level,rx_channel slowtime,$(eval build/$(level)/finish.hash: | build/$(level)/route.odb))

build/%/floorplan.odb:
	$(call pnr_run,$*,flow/lib/floorplan.tcl,build/$*/floorplan.log)

build/%/placed.odb: build/%/place.hash build/%/floorplan.odb
	$(call pnr_run,$*,flow/lib/place.tcl,build/$*/place.log)
	@grep -E '^(tns|wns|worst slack)' build/$*/place.log

build/%/cts.odb: build/%/cts.hash build/%/placed.odb
	$(call pnr_run,$*,flow/lib/cts.tcl,build/$*/cts.log)
	@grep -E '^(tns|wns|worst slack)' build/$*/cts.log

# The route stage saves groute.odb and stops there when global routing
# overflows or misses timing by more than its allowance.
build/%/route.odb: build/%/route.hash build/%/cts.odb
	$(call pnr_run,$*,flow/lib/route.tcl,build/$*/route.log)
	@grep -E '^(global route:|tns|wns|worst slack)' build/$*/route.log

build/%/final.odb: build/%/finish.hash build/%/route.odb
	$(call pnr_run,$*,flow/lib/finish.tcl,build/$*/finish.log)

# GDS
# The kit's cell and SRAM layouts replace their abstracts. The top also takes
# the partition's own GDS.
KIT_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds

build/rx_channel/final.gds: build/rx_channel/final.odb scripts/def_to_gds.py
	python3 scripts/def_to_gds.py --def build/rx_channel/final.def --out $@ $(KIT_GDS)

build/slowtime/final.gds: build/slowtime/final.odb build/rx_channel/final.gds scripts/def_to_gds.py
	python3 scripts/def_to_gds.py --def build/slowtime/final.def --out $@ \
	    --lef build/rx_channel/rx_channel.lef --block build/rx_channel/final.gds $(KIT_GDS)

rx_channel-cts: build/rx_channel/cts.odb
rx_channel-route: build/rx_channel/route.odb
rx_channel-gds: build/rx_channel/final.gds
slowtime-cts: build/slowtime/cts.odb
slowtime-route: build/slowtime/route.odb
slowtime-gds: build/slowtime/final.gds

# TRUNK REPORT
trunk-report: build/rx_channel/final.odb
	python3 scripts/trunk_report.py build/rx_channel/final.def $(TOP_BUILD)/final.def

# PARTITION VIEWS
# One session for each corner, because with several loaded every view takes the
# slow clock-to-output. They are written from the routed partition, so that
# the top sees its clock tree.
CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

build/rx_channel/rx_channel.lef: build/rx_channel/final.odb flow/lib/views.tcl
	$(foreach corner,$(CORNERS),CORNER=$(corner) $(call pnr_run,rx_channel,flow/lib/views.tcl,build/rx_channel/views_$(corner).log) &&) true
	sha256sum build/rx_channel/final.def > build/rx_channel/views.sha256

build/rx_channel/rx_channel_slow.lib build/rx_channel/rx_channel_typ.lib build/rx_channel/rx_channel_fast.lib: build/rx_channel/rx_channel.lef ;

rx_channel-floorplan: build/rx_channel/floorplan.odb
rx_channel-place: build/rx_channel/placed.odb
rx_channel-views: build/rx_channel/rx_channel.lef
slowtime-floorplan: build/slowtime/floorplan.odb
slowtime-place: build/slowtime/placed.odb

# PICTURES
build/%/placed.png: build/%/placed.odb scripts/layout_picture
	scripts/layout_picture build/$*/placed.def $@ $(if $(filter slowtime,$*),build/rx_channel/rx_channel.lef)

build/%/routed.png: build/%/final.odb scripts/layout_picture
	scripts/layout_picture build/$*/final.def $@ $(if $(filter slowtime,$*),build/rx_channel/rx_channel.lef)

# The strip with the gcells over capacity of the last global route.
build/slowtime/congestion.png: build/slowtime/placed.odb scripts/congestion_picture.py FORCE
	python3 scripts/congestion_picture.py build/slowtime/placed.def build/slowtime/reports/groute_congestion.rpt $@

pictures: build/rx_channel/placed.png build/slowtime/placed.png build/rx_channel/routed.png build/slowtime/routed.png

# CHECKS
# Every step runs, and the target fails if any did. The placed checks read the
# frozen placed DEFs, which the ECO leaves as they are, since it works on a copy
# of the routed top. The ECO's chains are traced by the scan shift check.
check-floorplan: build/rx_channel/placed.odb build/rx_channel/final.odb build/slowtime/placed.odb
	status=0; \
	python3 scripts/check_floorplan.py rx_channel build/rx_channel/placed.def || status=1; \
	python3 scripts/check_floorplan.py --routed rx_channel build/rx_channel/final.def || status=1; \
	python3 scripts/check_floorplan.py slowtime build/slowtime/placed.def || status=1; \
	python3 scripts/check_floorplan.py --routed slowtime $(TOP_BUILD)/final.def || status=1; \
	exit $$status

# OWN CHECKS
# The scan and four-state checks fail when a netlist they need is missing, rather than building it.
# The top's netlists and RTL come from the ECO, the partition's from its own build and rtl/.
.PHONY: check-scan check-fourstate check-tail
CHECKS_ROOT ?= build/checks

check-scan:
	python3 scripts/scan_shift/run.py --netlist slowtime=$(TOP_BUILD)/final.v --build $(CHECKS_ROOT)/scan_shift

check-fourstate:
	python3 scripts/fourstate/run.py --rtl-root slowtime=$(TOP_RTL_ROOT) --netlist slowtime=$(TOP_SYNTH) \
	    --build $(CHECKS_ROOT)/fourstate

check-tail:
	python3 scripts/frame_tail/run.py --rtl-root $(TOP_RTL_ROOT) --build $(CHECKS_ROOT)/frame_tail

# CONTINUOUS INTEGRATION
.PHONY: ci
ci: build/grade1/grade1.tcl
	scripts/ci_checks.sh

# SIGN-OFF
# The partition, the frozen top of release 1.1 and the ECO of release 1.2 to GDS,
# the sign-off command on each, then every project check. The frozen layouts
# must match release 1.1 before the ECO is applied. The partition's run goes on
# while the tops are laid out, since they need only its views, and the two runs
# of the top follow one another. Each step runs even when one before it fails,
# and the target fails if any did. SIGNOFF_FLAGS=--release gives the release bars.
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
.PHONY: signoff layouts
signoff: build/grade1/grade1.tcl
	$(MAKE) rx_channel-gds rx_channel-views
	status=0; \
	{ signoff run signoff/rx_channel.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > build/signoff_rx_channel.log 2>&1; \
	  echo $$? > build/signoff_rx_channel.status; } & \
	$(MAKE) slowtime-gds || status=1; \
	$(MAKE) check-frozen || status=1; \
	$(MAKE) $(TOP_BUILD)/final.gds || status=1; \
	wait; \
	tail -n 3 build/signoff_rx_channel.log; \
	[ "$$(cat build/signoff_rx_channel.status)" = 0 ] || status=1; \
	signoff run signoff/slowtime.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/$(TOP_SIGNOFF).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	for check in check-floorplan check-scan check-fourstate check-tail trunk-report check-flat equiv-final-rx_channel equiv-final-slowtime; do \
	    $(MAKE) $$check || status=1; \
	done; \
	exit $$status

# Every layout without sign-off: the frozen levels, their check against release
# 1.1, and the ECO. Each step is its own make, so that each reads the views that
# the one before it wrote.
layouts: build/grade1/grade1.tcl
	$(MAKE) rx_channel-gds rx_channel-views
	$(MAKE) slowtime-gds
	$(MAKE) check-frozen
	$(MAKE) $(TOP_BUILD)/final.gds

# ECO SOURCES
# The changes of release 1.2 are patches under eco/channel_enable/, applied to a copy of the frozen
# sources. The copy is refreshed by content, so a file that the patches leave as it was keeps its date.
ECO_PATCHES := $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_FROZEN_SOURCES := $(shell find rtl model tb tests -type f -not -name '*.pyc' 2>/dev/null)

.PHONY: eco-sources
eco-sources: $(ECO_DIR)/sources.stamp

# The patched synthesis reruns when the copy's RTL or the frozen script's inputs change.
inputs_eco_$(ECO_NAME)_synth = $(sort $(wildcard $(ECO_DIR)/tree/rtl/*/*.sv)) tools/synth.tcl \
    constraints/slowtime_func.sdc constraints/slowtime_common.sdc build/grade1/grade1.tcl build/rx_channel/rx_channel_slow.lib
$(ECO_DIR)/synth.hash: $(ECO_DIR)/sources.stamp

$(ECO_DIR)/sources.stamp: $(ECO_PATCHES) $(ECO_FROZEN_SOURCES)
	rm -rf $(ECO_DIR)/patched.new
	mkdir -p $(ECO_DIR)/patched.new
	cp -r rtl model tb tests $(ECO_DIR)/patched.new/
	for patch in $(ECO_PATCHES); do \
	    patch -p1 --no-backup-if-mismatch -s -d $(ECO_DIR)/patched.new < $$patch || exit 1; \
	done
	! find $(ECO_DIR)/patched.new -name '*.rej' -o -name '*.orig' | grep .
	mkdir -p $(ECO_DIR)/tree
	rsync -rc --delete --exclude __pycache__ $(ECO_DIR)/patched.new/ $(ECO_DIR)/tree/
	rm -rf $(ECO_DIR)/patched.new
	touch $@

# ECO ON THE ROUTED TOP
# The patch is derived from the two syntheses and the frozen routed netlist, and
# the ECO stage applies it to a copy of the frozen top's final database.
ECO_BUILD := build/slowtime_eco1
ECO_LEFS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef build/rx_channel/rx_channel.lef

$(ECO_BUILD)/patch.txt: build/slowtime/synth.v $(ECO_DIR)/synth/synth.v build/slowtime/final.odb \
        eco/$(ECO_NAME)/changed_registers.txt scripts/eco/netlist_patch.py
	mkdir -p $(@D)
	python3 scripts/eco/netlist_patch.py --frozen build/slowtime/synth.v --patched $(ECO_DIR)/synth/synth.v \
	    --routed build/slowtime/final.v --lef $(ECO_LEFS) --changed eco/$(ECO_NAME)/changed_registers.txt \
	    --out $@ | tee $(@D)/patch_figures.txt

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/patch.txt flow/slowtime/eco_channel_enable.tcl flow/lib/eco.tcl \
        flow/lib/common.tcl flow/lib/scan.tcl flow/slowtime/setup.tcl tools/pnr_hooks.tcl
	$(call pnr_run,slowtime,flow/slowtime/eco_channel_enable.tcl,$(ECO_BUILD)/eco.log)
	@grep -E '^(eco:.*(added|routed again|frozen)|worst slack)' $(ECO_BUILD)/eco.log

.PHONY: eco eco-patch check-frozen
eco-patch: $(ECO_BUILD)/patch.txt
eco: $(ECO_BUILD)/final.odb

# The frozen layouts of release 1.1, rebuilt before the ECO is applied
check-frozen: build/rx_channel/final.odb build/slowtime/final.odb
	md5sum -c eco/$(ECO_NAME)/frozen.md5

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb build/rx_channel/final.gds scripts/def_to_gds.py
	python3 scripts/def_to_gds.py --def $(ECO_BUILD)/final.def --out $@ \
	    --lef build/rx_channel/rx_channel.lef --block build/rx_channel/final.gds $(KIT_GDS)

.PHONY: eco-gds
eco-gds: $(ECO_BUILD)/final.gds
