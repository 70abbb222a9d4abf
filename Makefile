export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

.PRECIOUS: build/%.hash build/%/floorplan.odb build/%/placed.odb build/%/cts.odb build/%/route.odb build/%/final.odb
.PHONY: all rx_channel-floorplan rx_channel-place rx_channel-views slowtime-floorplan slowtime-place pictures check-floorplan FORCE
.PHONY: rx_channel-cts rx_channel-route rx_channel-gds slowtime-cts slowtime-route slowtime-gds trunk-report
all: layouts

# Inputs of the top's checks: the change of release 1.4 on the base top
TOP_BUILD := build/slowtime_eco2
TOP_RTL_ROOT := build/slowtime_eco2/tree
TOP_SYNTH := build/slowtime_eco2/synth/synth.v
TOP_SIGNOFF := slowtime_eco2

# RELEASE 1.4
# DROPPED cleared by a read, as a metal-only change on the routed top of release
# 1.3. The patch goes onto a copy of rtl/, which is synthesized with the base's
# script and mapped onto spare cells by logical function. The change starts
# from the base's final layout, once its digests match those of the release.
ECO_NAME := dropped_clear
BASE_FILES := build/rx_channel/final.def build/rx_channel/final.gds build/slowtime/final.def build/slowtime/final.gds
BASE_DIGESTS := eco/base_1.3/layouts.sha256
ECO_DIR := build/slowtime_eco2
ECO_BASE := build/slowtime
ECO_LAYERS := Metal1-Metal3
ECO_CHANGEABLE := Metal1,Via1,Metal2,Via2,Metal3
ECO_ROUNDS := 5
ECO_THREADS := 8
ECO_LEFS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef build/rx_channel/rx_channel.lef
ECO_CELL_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(ECO_LEFS)
ECO_TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

$(ECO_DIR)/tree.stamp: eco/$(ECO_NAME)/rtl.patch $(shell find rtl -type f)
	rm -rf $(ECO_DIR)/tree
	mkdir -p $(ECO_DIR)/tree
	cp -r rtl $(ECO_DIR)/tree/
	patch -p1 --no-backup-if-mismatch -s -d $(ECO_DIR)/tree < eco/$(ECO_NAME)/rtl.patch
	! find $(ECO_DIR)/tree -name '*.rej' -o -name '*.orig' | grep .
	touch $@

.PHONY: eco-rtl
eco-rtl: $(ECO_DIR)/tree.stamp

# The mapping is simulated against the patched synthesis before it is written.
$(ECO_DIR)/spare_patch.txt: $(ECO_BASE)/synth.v $(ECO_DIR)/synth/synth.v eco/$(ECO_NAME)/changed_registers.txt \
        scripts/eco/spare_logic.py
	python3 scripts/eco/spare_logic.py --frozen $(ECO_BASE)/synth.v --patched $(ECO_DIR)/synth/synth.v \
	    --liberty $(STDCELL_SLOW_LIB) --lef $(ECO_LEFS) --changed eco/$(ECO_NAME)/changed_registers.txt \
	    --out $@.new > $(ECO_DIR)/spare_logic.txt || { cat $(ECO_DIR)/spare_logic.txt; false; }
	cat $(ECO_DIR)/spare_logic.txt
	mv $@.new $@

# The base is checked once its layouts are built, and a mismatch stops the change.
build/base_1.3.ok: $(BASE_FILES) build/rx_channel/spares.csv build/slowtime/spares.csv $(BASE_DIGESTS)
	$(MAKE) --no-print-directory check-base
	touch $@

# ECO STAGE
# Each round maps the patch onto free spares, cuts the touched nets beside the
# pins that leave them, routes the new nets and branches on $(ECO_LAYERS) with
# every other wire held, splices the new wiring into the base's DEF and checks
# the result. Spares beside a violation are left out of the next round. The
# edited tie nets of the spare clusters lie wholly on the changeable layers and
# are routed again whole, because their remaining wires hem in the pins of the
# spares beside them.
ECO_STAGE := flow/slowtime/eco_connect.tcl flow/lib/eco_route.tcl flow/lib/eco_finish.tcl \
    scripts/eco/metal_edit.py scripts/eco/avoid_spares.py
eco_env = BUILD_DIR=$(ECO_DIR) ECO_BASE=$(ECO_BASE) ECO_LAYERS=$(ECO_LAYERS)
eco_edit = python3 scripts/eco/metal_edit.py --def $(ECO_DIR)/eco/connected.def --changes $(ECO_DIR)/eco/changes.txt \
    --tech-lef $(ECO_TECH_LEF) --lef $(ECO_CELL_LEFS) --layers $(ECO_CHANGEABLE) --reroute 'spare_*_net'

$(ECO_DIR)/final.odb: PNR_THREADS = $(ECO_THREADS)
$(ECO_DIR)/final.odb: build/base_1.3.ok $(ECO_DIR)/spare_patch.txt $(ECO_STAGE) flow/lib/common.tcl flow/slowtime/setup.tcl
	rm -rf $(ECO_DIR)/eco $(ECO_DIR)/reports $(ECO_DIR)/final.odb $(ECO_DIR)/final.def $(ECO_DIR)/final.v
	mkdir -p $(ECO_DIR)/eco $(ECO_DIR)/reports
	touch $(ECO_DIR)/eco/avoid.txt
	round=1; while true; do \
	    echo "ECO round $$round"; \
	    $(eco_env) $(call pnr_run,slowtime,flow/slowtime/eco_connect.tcl,$(ECO_DIR)/eco/connect_$$round.log) || exit 1; \
	    $(eco_edit) --scratch $(ECO_DIR)/eco/scratch.def --route-list $(ECO_DIR)/eco/route.txt \
	        --report $(ECO_DIR)/eco/cut.rpt > /dev/null || { cat $(ECO_DIR)/eco/cut.rpt; exit 1; }; \
	    $(eco_env) $(call pnr_run,slowtime,flow/lib/eco_route.tcl,$(ECO_DIR)/eco/route_$$round.log) || exit 1; \
	    $(eco_edit) --routed $(ECO_DIR)/eco/scratch_routed.def --out $(ECO_DIR)/eco/edited.def \
	        --report $(ECO_DIR)/eco/splice.rpt > /dev/null || { cat $(ECO_DIR)/eco/splice.rpt; exit 1; }; \
	    ECO_FINISH_STEP=db $(eco_env) $(call pnr_run,slowtime,flow/lib/eco_finish.tcl,$(ECO_DIR)/eco/db_$$round.log) || exit 1; \
	    ECO_FINISH_STEP=check $(eco_env) $(call pnr_run,slowtime,flow/lib/eco_finish.tcl,$(ECO_DIR)/eco/check_$$round.log) || exit 1; \
	    python3 scripts/eco/avoid_spares.py --drc $(ECO_DIR)/reports/final_drc.rpt --def $(ECO_DIR)/final.def \
	        --lef $(ECO_CELL_LEFS) --avoid $(ECO_DIR)/eco/avoid.txt; status=$$?; \
	    [ $$status -eq 0 ] && break; \
	    [ $$status -eq 3 ] && [ $$round -lt $(ECO_ROUNDS) ] || exit 1; \
	    round=$$((round + 1)); \
	done
	ECO_FINISH_STEP=report $(eco_env) $(call pnr_run,slowtime,flow/lib/eco_finish.tcl,$(ECO_DIR)/finish.log)
	@grep -E '^worst slack' $(ECO_DIR)/finish.log
	cat $(ECO_DIR)/eco/cut.rpt $(ECO_DIR)/eco/splice.rpt > $(ECO_DIR)/reports/eco_edit.rpt

$(ECO_DIR)/final.def $(ECO_DIR)/final.v: $(ECO_DIR)/final.odb

.PHONY: eco
eco: $(ECO_DIR)/final.odb

$(ECO_DIR)/routed.gds: $(ECO_DIR)/final.odb build/rx_channel/final.gds scripts/def_to_gds.py
	python3 scripts/def_to_gds.py --def $(ECO_DIR)/final.def --out $@ \
	    --lef build/rx_channel/rx_channel.lef --block build/rx_channel/final.gds $(KIT_GDS)

# Fill is drawn again on the metals that the routed trial changed, and kept from
# the base's GDS on every other layer.
ECO_FILL_LAYERS := Metal1,Metal2,Metal3
FILL_SCRIPT := scripts/fill/fill.py
$(ECO_DIR)/final.gds: $(ECO_DIR)/routed.gds build/slowtime/final.gds $(FILL_SCRIPT) flow/slowtime/fill.toml
	python3 $(FILL_SCRIPT) --in $< --out $@ --level slowtime --threads 4 --report $(ECO_DIR)/fill.rpt \
	    --layers $(ECO_FILL_LAYERS) --keep-from build/slowtime/final.gds

# The change's merged GDS against the released base, layer by layer.
.PHONY: check-eco-gds
check-eco-gds: $(ECO_DIR)/final.gds
	python3 scripts/eco/compare_gds.py --base build/slowtime/final.gds --change $(ECO_DIR)/final.gds \
	    --allow $(ECO_CHANGEABLE) --report $(ECO_DIR)/reports/gds_compare.rpt

include tools/tools.mk
include tools/pnr.mk
include tools/flat.mk
include tools/handoff.mk
include tools/eco.mk

# GRADE 1 SET-UP
build/grade1/grade1.tcl build/grade1/trunk_ndr.tcl &: scripts/grade1_setup.py
	python3 scripts/grade1_setup.py

# STAGE INPUTS
# A stage reruns when the content of its inputs changes, not their dates. Each
# stage has a hash file that is rewritten only when the sum differs.
FLOW_LIB := flow/lib/common.tcl flow/lib/read_design.tcl flow/lib/scan.tcl flow/lib/tracks.tcl tools/pnr_hooks.tcl
GRADE1 := $(wildcard build/grade1/*.tcl)

inputs_rx_channel_floorplan = build/rx_channel/synth.v constraints/grade_140.sdc $(wildcard constraints/rx_channel_*.sdc) $(GRADE1) \
    $(FLOW_LIB) flow/lib/floorplan.tcl flow/rx_channel/setup.tcl flow/rx_channel/floorplan.tcl flow/rx_channel/pdn.tcl
inputs_rx_channel_place = build/rx_channel/floorplan.odb $(FLOW_LIB) flow/lib/place.tcl flow/lib/spares.tcl flow/rx_channel/setup.tcl
inputs_slowtime_floorplan = build/slowtime/synth.v constraints/grade_140.sdc $(wildcard constraints/slowtime_*.sdc) $(GRADE1) \
    $(FLOW_LIB) flow/lib/floorplan.tcl flow/slowtime/setup.tcl flow/slowtime/floorplan.tcl flow/slowtime/pdn.tcl \
    build/rx_channel/rx_channel.lef build/rx_channel/rx_channel_slow.lib
inputs_slowtime_place = build/slowtime/floorplan.odb $(FLOW_LIB) flow/lib/place.tcl flow/lib/spares.tcl flow/slowtime/setup.tcl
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
# the partition's own GDS, with its fill. Fill is drawn into the streamed GDS
# alone, after routing, so the databases and DEFs hold none.
KIT_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds

build/rx_channel/routed.gds: build/rx_channel/final.odb scripts/def_to_gds.py
	python3 scripts/def_to_gds.py --def build/rx_channel/final.def --out $@ $(KIT_GDS)

build/slowtime/routed.gds: build/slowtime/final.odb build/rx_channel/final.gds scripts/def_to_gds.py
	python3 scripts/def_to_gds.py --def build/slowtime/final.def --out $@ \
	    --lef build/rx_channel/rx_channel.lef --block build/rx_channel/final.gds $(KIT_GDS)

# FILL

build/%/final.gds: build/%/routed.gds $(FILL_SCRIPT) flow/%/fill.toml
	python3 $(FILL_SCRIPT) --in build/$*/routed.gds --out $@ --level $* --threads 4 --report build/$*/fill.rpt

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

# The partition with its spare clusters marked
build/%/spares.png: build/%/final.odb scripts/layout_picture
	PICTURE_HIGHLIGHT='spare_*' PICTURE_PIXELS=1200 scripts/layout_picture build/$*/final.def $@ $(if $(filter slowtime,$*),build/rx_channel/rx_channel.lef)

# The register file's neighbourhood after the change of release 1.4, with the
# spares that it uses and its new nets marked
ECO_PICTURE_AREA := 2690 1290 3010 1394
$(ECO_DIR)/change.png: $(ECO_DIR)/spares.csv scripts/layout_picture
	PICTURE_HIGHLIGHT="$$(awk -F, '$$8 == "used" {print $$1}' $(ECO_DIR)/spares.csv | tr '\n' ' ')" \
	PICTURE_AREA='$(ECO_PICTURE_AREA)' PICTURE_NETS='eco2_n*' PICTURE_PIXELS=1000 \
	    scripts/layout_picture $(ECO_DIR)/final.def $@ build/rx_channel/rx_channel.lef

pictures: $(ECO_DIR)/change.png build/rx_channel/spares.png build/rx_channel/placed.png build/slowtime/placed.png build/rx_channel/routed.png build/slowtime/routed.png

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
.PHONY: check-scan check-fourstate check-tail check-saturation
CHECKS_ROOT ?= build/checks

check-scan:
	python3 scripts/scan_shift/run.py --netlist slowtime=$(TOP_BUILD)/final.v --build $(CHECKS_ROOT)/scan_shift

check-fourstate: $(TOP_SYNTH)
	python3 scripts/fourstate/run.py --rtl-root slowtime=$(TOP_RTL_ROOT) --netlist slowtime=$(TOP_SYNTH) \
	    --build $(CHECKS_ROOT)/fourstate

check-tail: $(ECO_DIR)/tree.stamp
	python3 scripts/frame_tail/run.py --rtl-root $(TOP_RTL_ROOT) --build $(CHECKS_ROOT)/frame_tail

# DROPPED AT SATURATION
# The bench's saturation run, which is not among the sign-off's runs because it would take most of their
# time budget, on release 1.3's RTL and on release 1.4's patched copy. Each is built as the sign-off
# builds its bench, with the kit's SRAM models and behavioural clock gate and tie cells. The two builds
# run side by side, since most of each is one long file, and the runs one after the other.
SATURATION_DIR := $(CHECKS_ROOT)/saturation
SATURATION_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SATURATION_MODELS := $(SATURATION_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v $(SATURATION_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    $(SATURATION_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SATURATION_DIR)/cells.sv
SATURATION_BUILD := --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --prefix Vbench --top-module slowtime_tb \
    -o bench --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000
SATURATION_JOBS := 2
SATURATION_SECONDS := 300

check-saturation: $(ECO_DIR)/tree.stamp
	rm -rf $(SATURATION_DIR)
	mkdir -p $(SATURATION_DIR)
	printf '%s\n' \
	    "module sg13g2_slgcp_1 (output wire GCLK, input wire CLK, input wire GATE, input wire SCE);" \
	    "    logic enable;" \
	    "    always_latch if (!CLK) enable = GATE | SCE;" \
	    "    assign GCLK = CLK & enable;" \
	    "endmodule" \
	    "module sg13g2_tiehi (output wire L_HI);" \
	    "    assign L_HI = 1'b1;" \
	    "endmodule" \
	    "module sg13g2_tielo (output wire L_LO);" \
	    "    assign L_LO = 1'b0;" \
	    "endmodule" > $(SATURATION_DIR)/cells.sv
	for release in 1.3 1.4; do \
	    rtl=rtl; defines=; \
	    [ $$release = 1.4 ] && { rtl=$(ECO_DIR)/tree/rtl; defines=-DRELEASE_1_4; }; \
	    out=$(SATURATION_DIR)/release_$$release; \
	    mkdir -p $$out; \
	    ( { verilator $(SATURATION_BUILD) $$defines --Mdir $$out/obj -Itb -I$$rtl/common -I$$rtl/generated \
	            -I$$rtl/rx_channel -I$$rtl/slowtime $(SATURATION_MODELS) $$rtl/*/*.sv tb/slowtime_tb_pkg.sv tb/slowtime_tb.sv && \
	        $(MAKE) -s -C $$out/obj -f Vbench.mk -j $(SATURATION_JOBS) OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=; } \
	        > $$out/build.log 2>&1; echo $$? > $$out/build.status ) & \
	done; \
	wait
	status=0; \
	for release in 1.3 1.4; do \
	    out=$(SATURATION_DIR)/release_$$release; \
	    if [ "$$(cat $$out/build.status)" != 0 ]; then \
	        tail -n 20 $$out/build.log; \
	        echo "release $$release: FAIL, the bench did not build (see $$out/build.log)"; \
	        status=1; continue; \
	    fi; \
	    timeout $(SATURATION_SECONDS) $$out/obj/bench +verilator+seed+1 +test=saturation +period_ns=8 > $$out/run.log 2>&1; \
	    code=$$?; \
	    grep -E 'DROPPED read|saturation:|ERROR|cycles from its start|walltime' $$out/run.log; \
	    if [ $$code -eq 0 ] && [ "$$(grep -v '^- ' $$out/run.log | grep . | tail -n 1)" = "BENCH PASS" ]; then \
	        echo "release $$release: PASS"; \
	    else \
	        echo "release $$release: FAIL, exit $$code (see $$out/run.log)"; \
	        status=1; \
	    fi; \
	done; \
	exit $$status

# CONTINUOUS INTEGRATION
.PHONY: ci
ci: build/grade1/grade1.tcl
	scripts/ci_checks.sh

# FILL TIMING
# The layouts and the partition's views are read through a hash and are never
# prerequisites, because their own rules lead back to the floorplan.
FILL_TIMING_DIR ?= build/fill_timing
FILL_TIMING_THREADS ?= 2
FILL_LEVELS := rx_channel slowtime slowtime_eco2
FILL_CORNERS := slow_1p08V_125C fast_1p32V_m40C
FILL_CELL_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
FILL_SRAM_LIBS := $(KIT_LIBS)/sg13g2_sram/lib

fill_libs_slow_1p08V_125C := $(FILL_CELL_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(FILL_SRAM_LIBS)/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
    $(FILL_SRAM_LIBS)/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
fill_libs_fast_1p32V_m40C := $(FILL_CELL_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(FILL_SRAM_LIBS)/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
    $(FILL_SRAM_LIBS)/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
fill_block_libs_slow_1p08V_125C := build/rx_channel/rx_channel_slow.lib
fill_block_libs_fast_1p32V_m40C := build/rx_channel/rx_channel_fast.lib
fill_layout_rx_channel := build/rx_channel/final.def build/rx_channel/final.gds
fill_layout_slowtime := build/slowtime/final.def build/slowtime/final.gds build/rx_channel/rx_channel.lef \
    $(fill_block_libs_slow_1p08V_125C) $(fill_block_libs_fast_1p32V_m40C)
fill_lefs_slowtime := build/rx_channel/rx_channel.lef
fill_layout_slowtime_eco2 := $(ECO_DIR)/final.def $(ECO_DIR)/final.gds build/rx_channel/rx_channel.lef \
    $(fill_block_libs_slow_1p08V_125C) $(fill_block_libs_fast_1p32V_m40C)
fill_lefs_slowtime_eco2 := build/rx_channel/rx_channel.lef
fill_top = $(if $(filter slowtime%,$(1)),slowtime,$(1))
.PRECIOUS: $(FILL_TIMING_DIR)/%/fill_boxes.txt

$(FILL_TIMING_DIR)/%/layout.hash: FORCE
	@mkdir -p $(@D)
	@md5sum $(fill_layout_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# EXTRACTION
$(FILL_TIMING_DIR)/%/fill_boxes.txt: $(FILL_TIMING_DIR)/%/layout.hash scripts/fill/fill_boxes.py
	python3 scripts/fill/fill_boxes.py build/$*/final.gds $@ || { rm -f $@; false; }

$(FILL_TIMING_DIR)/%/nofill.spef: $(FILL_TIMING_DIR)/%/layout.hash scripts/fill/fill_parasitics.tcl
	FILL_DEF=build/$*/final.def FILL_SPEF=$@ FILL_LEFS="$(fill_lefs_$*)" \
	    $(call pnr_run,$*,scripts/fill/fill_parasitics.tcl,$(@D)/nofill.log) || { rm -f $@; false; }

$(FILL_TIMING_DIR)/%/fill.spef: $(FILL_TIMING_DIR)/%/fill_boxes.txt scripts/fill/fill_parasitics.tcl
	FILL_DEF=build/$*/final.def FILL_SPEF=$@ FILL_BOXES=$< FILL_LEFS="$(fill_lefs_$*)" \
	    $(call pnr_run,$*,scripts/fill/fill_parasitics.tcl,$(@D)/fill.log) || { rm -f $@; false; }

# TIMING
# $(call fill_sta,LEVEL,CORNER,SPEF,OUT)
fill_sta = FILL_LIBS="$(fill_libs_$(2)) $(if $(filter slowtime%,$(1)),$(fill_block_libs_$(2)))" \
    FILL_NETLIST=build/signoff/$(1)/layout/final.v FILL_TOP=$(call fill_top,$(1)) \
    FILL_SDC=build/signoff/$(1)/timing/func/$(2)/effective.sdc FILL_SPEF=$(3) FILL_OUT=$(4) \
    $(call pnr_run,$(1),scripts/fill/fill_timing.tcl,$(basename $(4)).log) || { rm -f $(4); false; }

define fill_corner_rules
$(FILL_TIMING_DIR)/$(1)/$(2)_fill.spef: build/signoff/$(1)/parasitics/$(2).spef $(FILL_TIMING_DIR)/$(1)/nofill.spef \
        $(FILL_TIMING_DIR)/$(1)/fill.spef scripts/fill/scale_spef.py
	python3 scripts/fill/scale_spef.py --base $$< --without $$(word 2,$$^) --with $$(word 3,$$^) --out $$@ \
	    > $(FILL_TIMING_DIR)/$(1)/$(2)_scale.log || { rm -f $$@; false; }

$(FILL_TIMING_DIR)/$(1)/$(2)_base.tsv: build/signoff/$(1)/parasitics/$(2).spef $(FILL_TIMING_DIR)/$(1)/layout.hash \
        build/signoff/$(1)/layout/final.v build/signoff/$(1)/timing/func/$(2)/effective.sdc scripts/fill/fill_timing.tcl
	$$(call fill_sta,$(1),$(2),$$<,$$@)

$(FILL_TIMING_DIR)/$(1)/$(2)_fill.tsv: $(FILL_TIMING_DIR)/$(1)/$(2)_fill.spef $(FILL_TIMING_DIR)/$(1)/layout.hash \
        build/signoff/$(1)/layout/final.v build/signoff/$(1)/timing/func/$(2)/effective.sdc scripts/fill/fill_timing.tcl
	$$(call fill_sta,$(1),$(2),$$<,$$@)
endef
$(foreach level,$(FILL_LEVELS),$(foreach corner,$(FILL_CORNERS),$(eval $(call fill_corner_rules,$(level),$(corner)))))

# SUMMARY
FILL_TIMING_RESULTS := $(foreach level,$(FILL_LEVELS),$(foreach corner,$(FILL_CORNERS),\
    $(FILL_TIMING_DIR)/$(level)/$(corner)_base.tsv $(FILL_TIMING_DIR)/$(level)/$(corner)_fill.tsv))

.PHONY: fill-timing
fill-timing: PNR_THREADS = $(FILL_TIMING_THREADS)
fill-timing: $(FILL_TIMING_RESULTS)
	@for tsv in $^; do \
	    awk -F'\t' '$$1 == "setup_wns" {setup = $$2} $$1 == "hold_wns" {hold = $$2} \
	        END {if (setup == "" || hold == "") exit 1; print FILENAME "\t" setup "\t" hold}' $$tsv \
	    || { echo "$$tsv: no setup or hold slack" >&2; exit 1; }; \
	done > $(FILL_TIMING_DIR)/summary.tsv
	@cat $(FILL_TIMING_DIR)/summary.tsv $(foreach level,$(FILL_LEVELS),$(FILL_TIMING_DIR)/$(level)/*_scale.log)

# SPARE CELLS
# The table is written from the placed database, where the spare stage put
# them, and the check holds the routed layout to it.
build/%/spares.csv: build/%/placed.odb scripts/spares/table.py scripts/spares/layout.py
	python3 scripts/spares/table.py --def build/$*/placed.def --level $* --out $@

# The change's table marks the spares that it uses, and the check holds the
# change to it and to the base's places, with the revision that the ties read.
$(ECO_DIR)/spares.csv: $(ECO_DIR)/final.odb scripts/spares/table.py scripts/spares/layout.py
	python3 scripts/spares/table.py --def $(ECO_DIR)/final.def --level slowtime --change --out $@

.PHONY: check-spares
check-spares: build/rx_channel/spares.csv build/slowtime/spares.csv $(ECO_DIR)/spares.csv
	status=0; \
	for level in rx_channel slowtime; do \
	    python3 scripts/spares/check.py --level $$level --table build/$$level/spares.csv --def build/$$level/final.def || status=1; \
	done; \
	python3 scripts/spares/check.py --level slowtime --table $(ECO_DIR)/spares.csv --base-table eco/base_1.3/spares_slowtime.csv \
	    --def $(ECO_DIR)/final.def --revision 0x34 || status=1; \
	exit $$status

# CURRENT DENSITY
# Each level's supply currents from its last sign-off run, against the
# technology LEF's DC limits. Cell, memory and partition supply pins are
# part of the grid, so their LEFs are read too.
CURRENT_SIGNOFF ?= build/signoff
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TECH_LEF := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef
GRID_LEFS := --cell-lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
    --cell-lef $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
    --cell-lef $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

.PHONY: check-current-density check-current-density-rx_channel check-current-density-slowtime
check-current-density:
	status=0; \
	$(MAKE) --no-print-directory check-current-density-rx_channel || status=1; \
	$(MAKE) --no-print-directory check-current-density-slowtime || status=1; \
	exit $$status

check-current-density-rx_channel:
	python3 scripts/current_density.py $(CURRENT_SIGNOFF)/rx_channel build/rx_channel/final.def $(TECH_LEF) $(GRID_LEFS)

check-current-density-slowtime:
	python3 scripts/current_density.py $(CURRENT_SIGNOFF)/$(TOP_SIGNOFF) $(TOP_BUILD)/final.def $(TECH_LEF) $(GRID_LEFS) \
	    --cell-lef build/rx_channel/rx_channel.lef --block rx_channel

# BASE DIGESTS
# Release 1.3 is the base of later metal-only changes, which must start from
# exactly its layouts. base-digests writes the digests of a build, and
# check-base compares a build with those recorded at the release, and its
# spare tables with the release's, which a metal change draws its spares from.
.PHONY: base-digests check-base
base-digests: build/rx_channel/final.gds build/slowtime/final.gds
	sha256sum $(BASE_FILES) > build/base.sha256
	cat build/base.sha256

check-base:
	sha256sum -c $(BASE_DIGESTS)
	for level in rx_channel slowtime; do \
	    cmp build/$$level/spares.csv eco/base_1.3/spares_$$level.csv || exit 1; \
	done
	@echo "the layouts and spare tables are those of release 1.3"

# SIGN-OFF
# Both levels to GDS, the change of release 1.4 on the base top, the sign-off
# command on the partition, the base top and the change, then every project
# check. The partition's run goes on while the top and the change are laid out,
# since they need only its views. Each step runs even when one before it
# fails, and the target fails if any did. SIGNOFF_FLAGS=--release gives the
# release bars.
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
SIGNOFF_CHECKS := check-floorplan check-spares check-eco-gds check-current-density check-scan check-fourstate check-tail \
    trunk-report check-flat equiv-final-rx_channel equiv-final-slowtime check-saturation
.PHONY: signoff layouts
signoff: build/grade1/grade1.tcl
	$(MAKE) rx_channel-gds rx_channel-views
	status=0; \
	{ signoff run signoff/rx_channel.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > build/signoff_rx_channel.log 2>&1; \
	  echo $$? > build/signoff_rx_channel.status; } & \
	$(MAKE) slowtime-gds || status=1; \
	$(MAKE) $(ECO_DIR)/final.gds || status=1; \
	wait; \
	tail -n 3 build/signoff_rx_channel.log; \
	[ "$$(cat build/signoff_rx_channel.status)" = 0 ] || status=1; \
	signoff run signoff/slowtime.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/slowtime_eco2.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(SIGNOFF_CHECKS); do \
	    $(MAKE) $$check || status=1; \
	done; \
	$(MAKE) base-digests || status=1; \
	exit $$status

# Both layouts and the change without sign-off. Each level is its own make, so
# that the top reads the views that the partition's run wrote.
layouts: build/grade1/grade1.tcl
	$(MAKE) rx_channel-gds rx_channel-views
	$(MAKE) slowtime-gds
	$(MAKE) $(ECO_DIR)/final.gds
