TOP := meizhou_dsp
BUILD := build
SYN_DIR := $(BUILD)/syn
PNR_DIR := $(BUILD)/pnr
SDC := constraints/meizhou_dsp.sdc
NETLIST := $(SYN_DIR)/$(TOP).v
THREADS := 8
PYTHON_EXE ?= python3

# memory depth of the X and Y banks: 512 builds release 6.0, 256 release 5.0's function
XY_WORDS := 512
RTL_DEFINES := $(if $(filter 512,$(XY_WORDS)),MZD_XY_512=1)

# processor sets
# The layout's eight threads and the simulations get sets of their own where the machine has room
# for both. A smaller machine runs everything on all of its processors, at the same thread counts,
# so results repeat.
PROCESSORS := $(shell nproc 2>/dev/null || echo 1)
ifeq ($(shell test $(PROCESSORS) -ge 15 && echo wide),wide)
CPUS := 7-14
SIM_CPUS := 0-5
else
CPUS := $(shell taskset -cp $$$$ | sed 's/.*: //')
SIM_CPUS := $(CPUS)
endif

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

# A fault target gives a check an input with a known fault and passes only when the check fails on
# it. The check's failure lines are shown marked, so that they are not read as a failure of the run.
EXPECTED_FAIL = sed 's/^/expected on the fault: /'

# cell library
# Synthesis, every layout stage, the views and the project's checks read the kit's own cell
# Liberty, revision 0.1.4, at the sign-off's corners.
export STDCELL_LIB_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib

include tools/tools.mk

PACKAGES := $(wildcard rtl/*_pkg.sv)
RTL_FILES := $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(PACKAGES) $(filter-out $(PACKAGES),$(wildcard rtl/*.sv)))

export RESULTS := $(PNR_DIR)
export NETLIST
export SDC
export FLOW_THREADS := $(THREADS)

.PHONY: synth floorplan place report ci-flow check-pins check-floorplan FORCE
.PHONY: cts route finish gds picture views checks signoff

synth: $(NETLIST)
floorplan: $(PNR_DIR)/4_pdn.odb
place: $(PNR_DIR)/7_place.odb
report: $(PNR_DIR)/report/summary.txt $(PNR_DIR)/report/layout.png
cts: $(PNR_DIR)/8_cts.odb
route: $(PNR_DIR)/10_route.odb
finish: $(PNR_DIR)/final.odb
gds: $(PNR_DIR)/final.gds

# content stamps: a stage reruns only when the content of its inputs or settings changes
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1) $(STDCELL_LIB_DIR)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# synthesis
$(SYN_DIR)/files.f: FORCE
	@mkdir -p $(dir $@)
	@printf '%s\n' $(abspath $(RTL_FILES)) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(SYN_DIR)/synth.stamp: $(SYN_DIR)/files.f $(RTL_FILES) tools/synth.tcl flow/views.tcl $(SDC) FORCE
	$(call stamp,$(THREADS) $(RTL_DEFINES))

$(NETLIST): $(SYN_DIR)/synth.stamp
	$(RUN_SYNTH) $(SYN_DIR)/files.f $(SDC) $(SYN_DIR) $(THREADS) "$(RTL_DEFINES)" 2>&1 | tee $(SYN_DIR)/synth.log

# layout stages
FLOW_COMMON := flow/setup.tcl flow/views.tcl $(SDC) $(LAYOUT_HOOKS_FILE)

$(PNR_DIR)/1_floorplan.stamp: $(NETLIST) flow/floorplan.tcl $(FLOW_COMMON) FORCE
	$(call stamp)
$(PNR_DIR)/2_scan.stamp: $(PNR_DIR)/1_floorplan.odb flow/scan.tcl $(FLOW_COMMON) FORCE
	$(call stamp)
$(PNR_DIR)/3_pins.stamp: $(PNR_DIR)/2_scan.odb flow/pins.tcl $(FLOW_COMMON) FORCE
	$(call stamp)
$(PNR_DIR)/4_pdn.stamp: $(PNR_DIR)/3_pins.odb flow/pdn.tcl $(FLOW_COMMON) FORCE
	$(call stamp)
$(PNR_DIR)/5_global.stamp: $(PNR_DIR)/4_pdn.odb flow/place.tcl $(FLOW_COMMON) FORCE
	$(call stamp)
$(PNR_DIR)/6_stitch.stamp: $(PNR_DIR)/5_global.odb flow/scan.tcl $(FLOW_COMMON) FORCE
	$(call stamp)
$(PNR_DIR)/6_spares.stamp: $(PNR_DIR)/6_stitch.odb flow/spares.tcl flow/spare_mix.tsv $(FLOW_COMMON) FORCE
	$(call stamp)
$(PNR_DIR)/7_place.stamp: $(PNR_DIR)/6_spares.odb flow/place.tcl $(FLOW_COMMON) FORCE
	$(call stamp)

$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/1_floorplan.stamp
	$(RUN_LAYOUT) flow/floorplan.tcl 2>&1 | tee $(PNR_DIR)/1_floorplan.log
$(PNR_DIR)/2_scan.odb: $(PNR_DIR)/2_scan.stamp
	SCAN_STEP=swap $(RUN_LAYOUT) flow/scan.tcl 2>&1 | tee $(PNR_DIR)/2_scan.log
$(PNR_DIR)/3_pins.odb: $(PNR_DIR)/3_pins.stamp
	$(RUN_LAYOUT) flow/pins.tcl 2>&1 | tee $(PNR_DIR)/3_pins.log
$(PNR_DIR)/4_pdn.odb: $(PNR_DIR)/4_pdn.stamp
	$(RUN_LAYOUT) flow/pdn.tcl 2>&1 | tee $(PNR_DIR)/4_pdn.log
$(PNR_DIR)/5_global.odb: $(PNR_DIR)/5_global.stamp
	PLACE_STEP=global $(RUN_LAYOUT) flow/place.tcl 2>&1 | tee $(PNR_DIR)/5_global.log
$(PNR_DIR)/6_stitch.odb: $(PNR_DIR)/6_stitch.stamp
	SCAN_STEP=stitch $(RUN_LAYOUT) flow/scan.tcl 2>&1 | tee $(PNR_DIR)/6_stitch.log
$(PNR_DIR)/6_spares.odb: $(PNR_DIR)/6_spares.stamp
	$(RUN_LAYOUT) flow/spares.tcl 2>&1 | tee $(PNR_DIR)/6_spares.log
$(PNR_DIR)/7_place.odb: $(PNR_DIR)/7_place.stamp
	PLACE_STEP=repair $(RUN_LAYOUT) flow/place.tcl 2>&1 | tee $(PNR_DIR)/7_place.log

# clock tree, routing, ECO and finish
LATE_COMMON := flow/views_corners.tcl flow/views.tcl $(SDC) $(LAYOUT_HOOKS_FILE)

$(PNR_DIR)/8_cts.stamp: $(PNR_DIR)/7_place.odb flow/cts.tcl flow/sram_clock_plan.tsv $(LATE_COMMON) FORCE
	$(call stamp)
$(PNR_DIR)/9_groute.stamp: $(PNR_DIR)/8_cts.odb flow/route.tcl $(LATE_COMMON) FORCE
	$(call stamp)
$(PNR_DIR)/10_route.stamp: $(PNR_DIR)/9_groute.odb flow/route.tcl $(LATE_COMMON) FORCE
	$(call stamp)
$(PNR_DIR)/11_eco.stamp: $(PNR_DIR)/10_route.odb flow/eco.tcl $(LATE_COMMON) FORCE
	$(call stamp)
$(PNR_DIR)/final.stamp: $(PNR_DIR)/11_eco.odb flow/finish.tcl $(LATE_COMMON) FORCE
	$(call stamp)

$(PNR_DIR)/8_cts.odb: $(PNR_DIR)/8_cts.stamp
	$(RUN_LAYOUT) flow/cts.tcl 2>&1 | tee $(PNR_DIR)/8_cts.log
$(PNR_DIR)/9_groute.odb: $(PNR_DIR)/9_groute.stamp
	ROUTE_STEP=global $(RUN_LAYOUT) flow/route.tcl 2>&1 | tee $(PNR_DIR)/9_groute.log
$(PNR_DIR)/10_route.odb: $(PNR_DIR)/10_route.stamp
	ROUTE_STEP=detail $(RUN_LAYOUT) flow/route.tcl 2>&1 | tee $(PNR_DIR)/10_route.log
$(PNR_DIR)/11_eco.odb: $(PNR_DIR)/11_eco.stamp
	$(RUN_LAYOUT) flow/eco.tcl 2>&1 | tee $(PNR_DIR)/11_eco.log
$(PNR_DIR)/final.odb: $(PNR_DIR)/final.stamp
	$(RUN_LAYOUT) flow/finish.tcl 2>&1 | tee $(PNR_DIR)/final.log

$(PNR_DIR)/final.def $(PNR_DIR)/final.v $(PNR_DIR)/final_slow.spef $(PNR_DIR)/final_fast.spef: $(PNR_DIR)/final.odb
	@test -s $@

# merged GDS
LAYOUT_LEFS = $(shell $(LIST_VIEWS) lefs)
LAYOUT_GDS = $(shell $(LIST_VIEWS) gds)
LIST_VIEWS := tclsh flow/views_list.tcl

$(PNR_DIR)/final.gds: $(PNR_DIR)/final.def flow/views_gds.py flow/views.tcl
	klayout -zz -rd design=$< -rd top=$(TOP) -rd out=$@ -rd tech=$(PLATFORM_DIR)/sg13g2.lyt \
		-rd lefs="$(LAYOUT_LEFS)" -rd gds="$(LAYOUT_GDS)" -r flow/views_gds.py 2>&1 | grep -v 'No mapping for purpose' | tee $(PNR_DIR)/gds.log
	@test -s $@

# picture of the routed layout
$(PNR_DIR)/report_final/layout.png: $(PNR_DIR)/final.def flow/picture.tcl flow/picture.py flow/views.tcl
	@mkdir -p $(dir $@)
	LAYOUT_DEF=$< PICTURE=$(PNR_DIR)/report_final/layout_full.png QT_QPA_PLATFORM=offscreen \
		$(PIN) openroad -exit flow/picture.tcl
	klayout -zz -rd source=$(PNR_DIR)/report_final/layout_full.png -rd target=$@ -r flow/picture.py

picture: $(PNR_DIR)/report_final/layout.png

# standard cells coloured by unit
# The labels need Qt's font database, which klayout sets up with -z but not with -zz.
UNITS_DEF := $(PNR_DIR)/final.def
UNITS_PICTURE := $(PNR_DIR)/report_final/units.png

.PHONY: picture-units
picture-units: flow/units.py flow/views_list.tcl flow/views.tcl
	@test -s $(UNITS_DEF) || { echo "picture-units: missing $(UNITS_DEF)"; exit 1; }
	@mkdir -p $(dir $(UNITS_PICTURE))
	QT_QPA_PLATFORM=offscreen $(PIN) klayout -z -rd layout_def=$(UNITS_DEF) -rd lefs="$(LAYOUT_LEFS)" \
		-rd target=$(UNITS_PICTURE) -rd used=$(SPARES_USED) -r flow/units.py 2>&1 | tee $(UNITS_PICTURE:.png=.txt)

# hand-off views
# The constraints of each mode are written from the routed layout, so that they read with the
# routed netlist alone. The models are written from the functional one.
VIEWS_DIR := $(BUILD)/views
MODEL_SDC := $(VIEWS_DIR)/model.sdc
VIEW_MODES := func shift
VIEW_CORNERS := slow fast

$(VIEWS_DIR)/$(TOP)_%.sdc: $(PNR_DIR)/final.odb $(PNR_DIR)/final_slow.spef $(PNR_DIR)/final_fast.spef flow/views_sdc.tcl $(LATE_COMMON)
	@mkdir -p $(dir $@)
	SIGNOFF_MODE=$* VIEW_SDC=$@ $(RUN_LAYOUT) flow/views_sdc.tcl 2>&1 | tee $(VIEWS_DIR)/sdc_$*.log
	@test -s $@

$(MODEL_SDC): $(VIEWS_DIR)/$(TOP)_func.sdc
	grep -v '^set_driving_cell' $< > $@

$(VIEWS_DIR)/$(TOP)_%.lib: $(PNR_DIR)/final.odb $(PNR_DIR)/final_%.spef $(MODEL_SDC) flow/views_model.tcl $(LATE_COMMON)
	@mkdir -p $(dir $@)
	VIEW_CORNER=$* VIEWS=$(VIEWS_DIR) MODEL_SDC=$(MODEL_SDC) $(RUN_LAYOUT) flow/views_model.tcl 2>&1 | tee $(VIEWS_DIR)/model_$*.log
	@test -s $@

$(VIEWS_DIR)/$(TOP).lef: $(VIEWS_DIR)/$(TOP)_slow.lib
	@test -s $@

$(VIEWS_DIR)/$(TOP).gds: $(PNR_DIR)/final.gds
	@mkdir -p $(dir $@)
	cp $< $@
$(VIEWS_DIR)/$(TOP).v: $(PNR_DIR)/final.v
	@mkdir -p $(dir $@)
	cp $< $@
$(VIEWS_DIR)/$(TOP)_%.spef: $(PNR_DIR)/final_%.spef
	@mkdir -p $(dir $@)
	cp $< $@

VIEW_FILES := $(addprefix $(VIEWS_DIR)/$(TOP),.gds .lef _slow.lib _fast.lib .v _slow.spef _fast.spef _func.sdc _shift.sdc)
views: $(VIEW_FILES)

# checks of the views
# Each mode's SDC is read in a fresh timer session at each corner with the netlist and the SPEF,
# and must leave at least 0.100 ns of setup slack, the release's goal for a chip that times the block
# with these views. Each Liberty view is held to the block's own port timing at its corner.
VIEW_STA = $(PIN) sta -no_init -no_splash -exit -threads $(THREADS)
VIEW_TIMER = $(PIN) openroad -exit -no_init -threads $(THREADS)
VIEW_SETUP_GOAL := 0.100

.PHONY: check-views check-views-sdc check-views-liberty release-views
check-views-sdc: $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_slow.spef $(VIEWS_DIR)/$(TOP)_fast.spef \
		$(VIEWS_DIR)/$(TOP)_func.sdc $(VIEWS_DIR)/$(TOP)_shift.sdc checks/views_sdc.tcl
	status=0; \
	for mode in $(VIEW_MODES); do \
		for corner in $(VIEW_CORNERS); do \
			log=$(VIEWS_DIR)/check_$${mode}_$$corner.log; \
			CHECK_SDC=$(VIEWS_DIR)/$(TOP)_$$mode.sdc CHECK_CORNER=$$corner VIEW_NETLIST=$(VIEWS_DIR)/$(TOP).v \
				VIEW_SPEF=$(VIEWS_DIR)/$(TOP)_$$corner.spef CHECK_MIN_SETUP=$(VIEW_SETUP_GOAL) \
				$(VIEW_STA) checks/views_sdc.tcl > $$log 2>&1 && tail -1 $$log || { cat $$log; status=1; }; \
		done; \
	done; \
	exit $$status

$(VIEWS_DIR)/ports_%.tsv: $(PNR_DIR)/final.def $(PNR_DIR)/final_%.spef $(MODEL_SDC) checks/views_ports.tcl flow/views.tcl
	CHECK_CORNER=$* LAYOUT_DEF=$< RESULTS=$(PNR_DIR) MODEL_SDC=$(MODEL_SDC) PORT_TIMES=$@.new \
		$(VIEW_TIMER) checks/views_ports.tcl > $(VIEWS_DIR)/ports_$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/ports_$*.log; exit 1; }
	grep -q '^port timing at $*' $(VIEWS_DIR)/ports_$*.log
	mv $@.new $@

check-views-liberty: $(VIEWS_DIR)/$(TOP)_slow.lib $(VIEWS_DIR)/$(TOP)_fast.lib $(VIEWS_DIR)/ports_slow.tsv \
		$(VIEWS_DIR)/ports_fast.tsv checks/views_liberty.py
	status=0; \
	for corner in $(VIEW_CORNERS); do \
		$(PYTHON_EXE) checks/views_liberty.py $(VIEWS_DIR)/$(TOP)_$$corner.lib $(MODEL_SDC) $(VIEWS_DIR)/ports_$$corner.tsv \
			--table $(VIEWS_DIR)/liberty_$$corner.txt || status=1; \
	done; \
	exit $$status

check-views: check-views-sdc check-views-liberty

# committed copies
# views/ holds the abstract, the Liberty views and the constraints of the current release, and
# views/release-*/ those of the earlier ones. The sign-off's rebuilt check holds views/ to the set
# built here.
RELEASED_VIEWS := $(addprefix $(VIEWS_DIR)/$(TOP),.lef _slow.lib _fast.lib _func.sdc _shift.sdc)
RELEASE_DIR := views
release-views: check-views
	@mkdir -p $(RELEASE_DIR)
	cp $(RELEASED_VIEWS) $(RELEASE_DIR)/

# against the previous release: the abstract's pins and blockages must equal release 6.2's (the
# antenna figures follow the wiring inside), and the Liberty views' change is listed port by port,
# failing where a pin or arc came or went
PREVIOUS_VIEWS := views/release-6.2

# arcs that the current views add, each with its reason: none against release 6.2
NEW_ARCS :=

.PHONY: abstract-pins liberty-delta
# Pins that may move along the west edge with layer and width kept: none against release 6.0. Release
# 6.0 moved scan_in[0], scan_out[0] and scan_in[1] against release 4.0 (views/release-4.0).
MOVED_PINS :=
abstract-pins: $(VIEWS_DIR)/$(TOP).lef checks/abstract_pins.py
	$(PYTHON_EXE) checks/abstract_pins.py $(if $(MOVED_PINS),--moved=$(MOVED_PINS)) $(PREVIOUS_VIEWS)/$(TOP).lef $<

# The abstract check must fail on a copy of the abstract with one pin shape moved.
.PHONY: abstract-pins-fault
abstract-pins-fault: $(VIEWS_DIR)/$(TOP).lef checks/abstract_pins.py
	$(PYTHON_EXE) -c 'import re, sys; text = open(sys.argv[1]).read(); \
		print(re.sub(r"(RECT +)([0-9.]+)", lambda m: "%s%.2f" % (m.group(1), float(m.group(2)) + 1), text, count=1), end="")' \
		$< > $(VIEWS_DIR)/abstract_fault.lef
	if $(PYTHON_EXE) checks/abstract_pins.py $< $(VIEWS_DIR)/abstract_fault.lef | $(EXPECTED_FAIL); then \
		echo "abstract check passed a moved pin shape"; exit 1; \
	fi

liberty-delta: $(VIEWS_DIR)/$(TOP)_slow.lib $(VIEWS_DIR)/$(TOP)_fast.lib checks/liberty_delta.py
	for corner in $(VIEW_CORNERS); do \
		$(PYTHON_EXE) checks/liberty_delta.py $(addprefix --new-arc ,$(NEW_ARCS)) $(PREVIOUS_VIEWS)/$(TOP)_$$corner.lib \
			$(VIEWS_DIR)/$(TOP)_$$corner.lib || exit 1; \
	done

# checks of the routed layout
FINAL_DEF := $(PNR_DIR)/final.def
CHECK_ENV = LAYOUT_DEF=$(FINAL_DEF) RESULTS=$(PNR_DIR) SDC=$(SDC)
OPENROAD := $(PIN) openroad -exit -no_init

.PHONY: check-clocks-fault check-utilisation check-clocks check-acs-loop check-pins-final check-spares check-spares-faults
check-utilisation: $(FINAL_DEF)
	$(CHECK_ENV) $(OPENROAD) checks/utilisation.tcl 2>&1 | grep -v '^\[INFO ODB'
check-clocks: $(FINAL_DEF) $(PNR_DIR)/final_slow.spef $(PNR_DIR)/final_fast.spef
	for corner in slow fast; do \
		CHECK_CORNER=$$corner $(CHECK_ENV) $(OPENROAD) checks/clock_tree.tcl 2>&1 | grep -v '^\[INFO ODB' || exit 1; \
	done
# The metric skew bound must fail on release 3.0's routed layout, whose metrics spread 0.152 ns. That
# layout is built from its release commit first, as make signoff-releases does.
RELEASE_3_PNR = $(RELEASES_DIR_3)/build/pnr
check-clocks-fault: release-tree
	$(RELEASES_MAKE_3) build/pnr/final.def
	if CHECK_CORNER=slow LAYOUT_DEF=$(RELEASE_3_PNR)/final.def RESULTS=$(RELEASE_3_PNR) SDC=$(SDC) \
			$(OPENROAD) checks/clock_tree.tcl > $(BUILD)/clocks_fault.log 2>&1; then \
		echo "clock check passed release 3.0's metric spread"; exit 1; \
	fi
	grep 'FAIL metric registers: skew' $(BUILD)/clocks_fault.log | $(EXPECTED_FAIL)
# Tree cells that reach no clock pin must fail on release 6.0's routed layout, whose SRAM taps left
# seven of the builder's buffers with no load. That layout is built from its release commit first.
RELEASE_6_PNR = $(RELEASES_DIR_6)/build/pnr
RELEASE_6_UNLOADED := clkbuf_5_1_0_clk clkbuf_6_0__f_clk clkbuf_leaf_78_clk clkbuf_leaf_79_clk \
	clkbuf_leaf_99_clk clkbuf_leaf_125_clk clkbuf_leaf_130_clk
.PHONY: check-clocks-dead-fault
check-clocks-dead-fault: release-tree
	$(RELEASES_MAKE_6) build/pnr/final.def
	test -s $(RELEASE_6_PNR)/final.def && test -s $(RELEASE_6_PNR)/final_slow.spef
	if CHECK_CORNER=slow LAYOUT_DEF=$(RELEASE_6_PNR)/final.def RESULTS=$(RELEASE_6_PNR) SDC=$(SDC) \
			$(OPENROAD) checks/clock_tree.tcl > $(BUILD)/clocks_dead_fault.log 2>&1; then \
		echo "clock check passed release 6.0's unloaded tree cells"; exit 1; \
	fi
	for cell in $(RELEASE_6_UNLOADED); do \
		grep "^FAIL clock tree cell $$cell " $(BUILD)/clocks_dead_fault.log | $(EXPECTED_FAIL) || exit 1; \
	done
	test $$(grep -c '^FAIL clock tree cell ' $(BUILD)/clocks_dead_fault.log) -eq $(words $(RELEASE_6_UNLOADED))
# The planned leads must fail on a copy of the layout whose u_ymem0 clock pin hangs on its holding
# registers' clock net.
CLOCK_FAULT_MACRO := u_ymem0
.PHONY: check-clocks-plan-fault
check-clocks-plan-fault: $(FINAL_DEF) $(PNR_DIR)/final_slow.spef
	if CHECK_CORNER=slow CLOCK_FAULT=$(CLOCK_FAULT_MACRO) $(CHECK_ENV) $(OPENROAD) checks/clock_tree.tcl \
			> $(BUILD)/clocks_plan_fault.log 2>&1; then \
		echo "clock check passed a layout without the lead of $(CLOCK_FAULT_MACRO)"; exit 1; \
	fi
	grep 'FAIL clk: $(CLOCK_FAULT_MACRO).u_sram/A_CLK leads' $(BUILD)/clocks_plan_fault.log | $(EXPECTED_FAIL)
check-acs-loop: $(FINAL_DEF) $(PNR_DIR)/final_slow.spef
	CHECK_CORNER=slow $(CHECK_ENV) $(OPENROAD) checks/acs_loop.tcl 2>&1 | grep -v '^\[INFO ODB'
check-pins-final: $(FINAL_DEF)
	tclsh checks/pin_order.tcl $(FINAL_DEF) $(PIN_REFERENCE)

# The pin check must fail on a copy of the layout with host_req moved one track east.
.PHONY: check-pins-fault
check-pins-fault: $(FINAL_DEF)
	@mkdir -p $(BUILD)/pin_fault
	awk '/^    - host_req \+ NET/ { moving = 1 } \
		moving && match($$0, /(FIXED|PLACED) \( [0-9]+ /) { \
			split(substr($$0, RSTART, RLENGTH), field, " "); \
			$$0 = substr($$0, 1, RSTART - 1) field[1] " ( " field[3] + 480 " " substr($$0, RSTART + RLENGTH); moving = 0 } \
		{ print }' $(FINAL_DEF) > $(BUILD)/pin_fault/moved.def
	! cmp -s $(FINAL_DEF) $(BUILD)/pin_fault/moved.def
	if tclsh checks/pin_order.tcl $(BUILD)/pin_fault/moved.def $(PIN_REFERENCE) > $(BUILD)/pin_fault/check.log; then \
		echo "pin check passed a moved north pin"; exit 1; \
	fi
	grep '^FAIL host_req' $(BUILD)/pin_fault/check.log | $(EXPECTED_FAIL)
	awk '/^    - scan_en \+ NET/ { moving = 1 } \
		moving && match($$0, /(FIXED|PLACED) \( [0-9]+ [0-9]+ /) { \
			split(substr($$0, RSTART, RLENGTH), field, " "); \
			$$0 = substr($$0, 1, RSTART - 1) field[1] " ( " field[3] " " field[4] + 420 " " substr($$0, RSTART + RLENGTH); moving = 0 } \
		{ print }' $(FINAL_DEF) > $(BUILD)/pin_fault/moved_west.def
	! cmp -s $(FINAL_DEF) $(BUILD)/pin_fault/moved_west.def
	if tclsh checks/pin_order.tcl $(BUILD)/pin_fault/moved_west.def $(PIN_REFERENCE) > $(BUILD)/pin_fault/check_west.log; then \
		echo "pin check passed a moved west pin"; exit 1; \
	fi
	grep '^FAIL scan_en' $(BUILD)/pin_fault/check_west.log | $(EXPECTED_FAIL)

# worst setup and hold path of each path group, one session for each mode and corner
.PHONY: report-paths
report-paths: $(FINAL_DEF) $(PNR_DIR)/final_slow.spef $(PNR_DIR)/final_fast.spef
	@mkdir -p $(PNR_DIR)/report_final
	for mode in func shift; do \
		for corner in slow fast; do \
			SIGNOFF_MODE=$$mode CHECK_CORNER=$$corner REPORT_DIR=$(PNR_DIR)/report_final $(CHECK_ENV) \
				$(OPENROAD) checks/path_groups.tcl 2>&1 | grep -v '^\[INFO ODB' || exit 1; \
		done; \
	done

# spare cells: every planned one present, unresized, tied and open, and where the plan put it
# An ECO layout lists the spares that it used; those are held only to their place and master.
SPARE_PLAN = $(PNR_DIR)/spare_plan.tsv
SPARES_USED :=
SPARE_ENV = SPARE_PLAN=$(SPARE_PLAN) SPARES_USED=$(SPARES_USED)
check-spares: $(FINAL_DEF) checks/spares.tcl flow/spare_mix.tsv
	LAYOUT_DEF=$(FINAL_DEF) $(SPARE_ENV) $(OPENROAD) checks/spares.tcl 2>&1 | grep -v '^\[INFO ODB'

# The spare check must fail on a copy of the layout with one spare removed, on one with a
# spare's output joined to a net, and on one with the group nearest a macro moved into its halo. On
# an ECO layout it must also fail when the list of used spares leaves one out.
SPARE_FAULTS = $(BUILD)/spare_faults
check-spares-faults: $(FINAL_DEF) checks/spares.tcl checks/spare_faults.py
	@mkdir -p $(SPARE_FAULTS)
	for fault in removed connected; do \
		$(PYTHON_EXE) checks/spare_faults.py $$fault $(FINAL_DEF) $(SPARE_PLAN) $(SPARE_FAULTS)/$$fault.def $(SPARES_USED); \
		if LAYOUT_DEF=$(SPARE_FAULTS)/$$fault.def $(SPARE_ENV) $(OPENROAD) checks/spares.tcl \
				> $(SPARE_FAULTS)/$$fault.log 2>&1; then \
			echo "spare check passed a layout with a spare $$fault"; exit 1; \
		fi; \
		grep '^FAIL' $(SPARE_FAULTS)/$$fault.log | $(EXPECTED_FAIL); \
	done
	$(PYTHON_EXE) checks/spare_faults.py halo $(FINAL_DEF) $(SPARE_PLAN) $(SPARE_FAULTS)/halo.def $(SPARES_USED) \
		$(addprefix --lef=,$(LAYOUT_LEFS))
	if LAYOUT_DEF=$(SPARE_FAULTS)/halo.def $(SPARE_ENV) $(OPENROAD) checks/spares.tcl > $(SPARE_FAULTS)/halo.log 2>&1; then \
		echo "spare check passed a layout with a group in a macro's halo"; exit 1; \
	fi
	grep '^FAIL spare_[0-9]* stands .* inside its 10 um halo' $(SPARE_FAULTS)/halo.log | $(EXPECTED_FAIL)
	if [ -n "$(SPARES_USED)" ]; then \
		tail -n +2 $(SPARES_USED) > $(SPARE_FAULTS)/unlisted.txt; \
		if LAYOUT_DEF=$(FINAL_DEF) SPARE_PLAN=$(SPARE_PLAN) SPARES_USED=$(SPARE_FAULTS)/unlisted.txt \
				$(OPENROAD) checks/spares.tcl > $(SPARE_FAULTS)/unlisted.log 2>&1; then \
			echo "spare check passed a used spare left out of the list"; exit 1; \
		fi; \
		grep '^FAIL' $(SPARE_FAULTS)/unlisted.log | $(EXPECTED_FAIL); \
	fi

# the spare groups' table of the integration notes
.PHONY: spare-table
spare-table: $(SPARE_PLAN) flow/spare_table.py
	python3 flow/spare_table.py $(SPARE_PLAN) $(SPARES_USED)

checks: check-utilisation check-clocks check-clocks-fault check-clocks-dead-fault check-clocks-plan-fault check-acs-loop check-pins-final check-pins-fault check-floorplan-fault check-spares check-spares-faults scan-sim \
	reset-sim check-views report-paths

# routing margin in the SRAM band and SRAM path slack at global route
.PHONY: route-margin sram-paths
route-margin: $(PNR_DIR)/8_cts.odb
	$(RUN_LAYOUT) checks/route_margin.tcl 2>&1 | tee $(PNR_DIR)/route_margin.log
	@mkdir -p $(PNR_DIR)/report
	$(PYTHON_EXE) checks/route_margin_map.py $(PNR_DIR)/route_margin.guide $(PNR_DIR)/8_cts.def \
		$(PNR_DIR)/report/route_margin.png

# global-route use per region and layer on a stage, with the horizontal layers above the band
# scaled by TRACK_SCALE
TRACK_STAGE := 9_groute
TRACK_SCALE := 1.0
.PHONY: track-budget
track-budget: $(PNR_DIR)/$(TRACK_STAGE).odb
	set -o pipefail; TRACK_STAGE=$(TRACK_STAGE) TRACK_SCALE=$(TRACK_SCALE) PYTHON_EXE=$(PYTHON_EXE) $(RUN_LAYOUT) \
		checks/track_budget.tcl 2>&1 | tee $(PNR_DIR)/track_budget_$(TRACK_STAGE).log
	grep -q '^y_east_strip Metal5 ' $(PNR_DIR)/track_budget/track_budget_$(TRACK_STAGE).txt

# The table must fail on a guide file with a cut line and on an east strip moved off the die.
TRACK_FAULT_DIR = $(PNR_DIR)/track_budget_fault
.PHONY: track-budget-fault
track-budget-fault: checks/track_budget.py
	@mkdir -p $(TRACK_FAULT_DIR)
	test -s $(PNR_DIR)/track_budget/guides.tsv
	sed '2s/\t[^\t]*$$//' $(PNR_DIR)/track_budget/guides.tsv > $(TRACK_FAULT_DIR)/guides.tsv
	if $(PYTHON_EXE) checks/track_budget.py $(PNR_DIR)/track_budget/gcells.tsv $(PNR_DIR)/track_budget/regions.tsv \
			1.0 $(TRACK_FAULT_DIR)/cut.txt $(TRACK_FAULT_DIR)/cut.png $(TRACK_FAULT_DIR)/guides.tsv \
			> $(TRACK_FAULT_DIR)/cut.log 2>&1; then \
		echo "track budget passed a guide file with a cut line"; exit 1; \
	fi
	grep 'line 2 of .*guides.tsv cannot be read' $(TRACK_FAULT_DIR)/cut.log | $(EXPECTED_FAIL)
	awk -F'\t' -v OFS='\t' '$$1 == "y_east_strip" { $$3 += 20; $$5 += 20 } 1' $(PNR_DIR)/track_budget/regions.tsv \
		> $(TRACK_FAULT_DIR)/regions.tsv
	if $(PYTHON_EXE) checks/track_budget.py $(PNR_DIR)/track_budget/gcells.tsv $(TRACK_FAULT_DIR)/regions.tsv \
			1.0 $(TRACK_FAULT_DIR)/moved.txt $(TRACK_FAULT_DIR)/moved.png $(PNR_DIR)/track_budget/guides.tsv \
			> $(TRACK_FAULT_DIR)/moved.log 2>&1; then \
		echo "track budget passed an east strip off the die"; exit 1; \
	fi
	grep 'region y_east_strip holds no gcell' $(TRACK_FAULT_DIR)/moved.log | $(EXPECTED_FAIL)

# path budget of the X and Y SRAMs, the program SRAM and their holding registers, on a routed layout
# with a chosen Liberty for the data banks (release 4.0's layout with the 512 x 32 Liberty in run 038),
# with the macros' geometry beside that of the band's layout and their minimum cycle
SRAM_BUDGET_LAYOUT := $(PNR_DIR)
SRAM_BUDGET_MEMORY :=
SRAM_BUDGET_BAND = $(SRAM_BUDGET_LAYOUT)/final.def
SRAM_BUDGET_PLAN := flow/sram_clock_plan.tsv
SRAM_BUDGET_DIR = $(BUILD)/sram_budget

.PHONY: sram-budget sram-budget-fault
sram-budget: checks/sram_budget.tcl checks/sram_budget.py
	@mkdir -p $(SRAM_BUDGET_DIR)
	for corner in slow fast; do \
		RESULTS=$(SRAM_BUDGET_DIR) BUDGET_LAYOUT=$(SRAM_BUDGET_LAYOUT) BUDGET_MEMORY=$(SRAM_BUDGET_MEMORY) \
			BUDGET_BAND=$(SRAM_BUDGET_BAND) BUDGET_CORNER=$$corner BUDGET_TABLE=$(SRAM_BUDGET_DIR)/paths_$$corner.tsv \
			$(RUN_LAYOUT) checks/sram_budget.tcl 2>&1 | tee $(SRAM_BUDGET_DIR)/$$corner.log || exit 1; \
	done
	$(PYTHON_EXE) checks/sram_budget.py --plan $(SRAM_BUDGET_PLAN) $(SRAM_BUDGET_DIR)/paths_slow.tsv \
		$(SRAM_BUDGET_DIR)/paths_fast.tsv | tee $(SRAM_BUDGET_DIR)/budget.txt

# The budget must fail on the tables of its last run with the program SRAM's pulse width taken out
# of a Liberty copy, with that pulse width raised above the clock's high phase, and with the
# program SRAM left out of the clock plan, and in the layout session on a bank that is not there.
SRAM_BUDGET_FAULT = $(SRAM_BUDGET_DIR)/fault
sram-budget-fault: checks/sram_budget.tcl checks/sram_budget.py
	rm -rf $(SRAM_BUDGET_FAULT) && mkdir -p $(SRAM_BUDGET_FAULT)
	liberty=$$(awk -F'\t' '$$1 == "liberty" && $$3 == "u_pmem" { print $$5 }' $(SRAM_BUDGET_DIR)/paths_slow.tsv); \
	test -f "$$liberty"; \
	sed '/timing_type : "min_pulse_width"/,/values/d' $$liberty > $(SRAM_BUDGET_FAULT)/removed.lib; \
	sed '/timing_type : "min_pulse_width"/,/values/s/values("0.4,0.4")/values("3.8,3.8")/' $$liberty \
		> $(SRAM_BUDGET_FAULT)/raised.lib; \
	for fault in removed raised; do \
		! cmp -s $$liberty $(SRAM_BUDGET_FAULT)/$$fault.lib; \
		awk -F'\t' -v OFS='\t' -v lib=$(SRAM_BUDGET_FAULT)/$$fault.lib \
			'$$1 == "liberty" && $$3 == "u_pmem" { $$5 = lib } { print }' $(SRAM_BUDGET_DIR)/paths_slow.tsv \
			> $(SRAM_BUDGET_FAULT)/paths_slow_$$fault.tsv; \
		if $(PYTHON_EXE) checks/sram_budget.py --plan $(SRAM_BUDGET_PLAN) $(SRAM_BUDGET_FAULT)/paths_slow_$$fault.tsv \
				$(SRAM_BUDGET_DIR)/paths_fast.tsv > $(SRAM_BUDGET_FAULT)/$$fault.log; then \
			echo "sram budget passed a Liberty with the A_CLK pulse width $$fault"; exit 1; \
		fi; \
		grep '^FAIL' $(SRAM_BUDGET_FAULT)/$$fault.log | $(EXPECTED_FAIL); \
	done
	grep -v '^u_pmem' $(SRAM_BUDGET_PLAN) > $(SRAM_BUDGET_FAULT)/plan.tsv
	if $(PYTHON_EXE) checks/sram_budget.py --plan $(SRAM_BUDGET_FAULT)/plan.tsv $(SRAM_BUDGET_DIR)/paths_slow.tsv \
			$(SRAM_BUDGET_DIR)/paths_fast.tsv > $(SRAM_BUDGET_FAULT)/plan.log; then \
		echo "sram budget passed a clock plan without u_pmem"; exit 1; \
	fi
	grep '^FAIL' $(SRAM_BUDGET_FAULT)/plan.log | $(EXPECTED_FAIL)
	if RESULTS=$(SRAM_BUDGET_FAULT) BUDGET_LAYOUT=$(SRAM_BUDGET_LAYOUT) BUDGET_MEMORY=$(SRAM_BUDGET_MEMORY) \
			BUDGET_BAND=$(SRAM_BUDGET_BAND) BUDGET_CORNER=slow BUDGET_TABLE=$(SRAM_BUDGET_FAULT)/paths_missing.tsv \
			BUDGET_BANKS="u_xmem0 u_pmem1" $(RUN_LAYOUT) checks/sram_budget.tcl > $(SRAM_BUDGET_FAULT)/missing.log 2>&1; then \
		echo "sram budget passed a bank that is not in the layout"; exit 1; \
	fi
	grep 'no macro u_pmem1.u_sram' $(SRAM_BUDGET_FAULT)/missing.log | $(EXPECTED_FAIL)
	test ! -e $(SRAM_BUDGET_FAULT)/paths_missing.tsv

# each SRAM's read and address slack at the slow corner, on the routed layout or a stage given
SRAM_STAGE := final
sram-paths: $(PNR_DIR)/$(SRAM_STAGE).odb
	MARGIN_STAGE=$(SRAM_STAGE) $(RUN_LAYOUT) checks/sram_paths.tcl 2>&1 | tee $(PNR_DIR)/sram_paths_$(SRAM_STAGE).log

# worst setup and hold of the paths that the floorplan review of release 6.0 named (design review,
# R13-6 and R13-8), on the routed layout's own timer
.PHONY: review-paths
review-paths: $(PNR_DIR)/final.odb checks/review_paths.tcl
	$(RUN_LAYOUT) checks/review_paths.tcl 2>&1 | tee $(PNR_DIR)/review_paths.log | grep '^review paths'

# sign-off of release 6.3
# The layout is built from the deep build of rtl/ and signed off with its own configuration, its frozen
# check against the release 1.0 layout rebuilt from its release commit, and gets the own checks and proofs.
CONFIG := signoff/meizhou_dsp_deep.toml
SIGNOFF_OUT := $(BUILD)/signoff/release
SIGNOFF_PATHS := $(BUILD)/signoff/paths.txt
# Each own check runs in a make of its own, so that the last line names every one that failed.
OWN_CHECKS := checks signoff-paths reset-order bench-x routed-equivalence abstract-pins abstract-pins-fault \
	liberty-delta buffer-causes buffer-causes-fault proof-overrun stage-gates stage-gates-fault \
	register-faults timing-causes timing-causes-fault sram-paths sram-budget sram-budget-fault \
	reset-seeds bench-output-held bench-steps-wrap depth-define depth-define-fault review-paths \
	track-budget track-budget-fault \
	unit-equivalence unit-equivalence-fault unit-equivalence-depth unit-equivalence-depth-fault
signoff: views release-start
	status=0; failed=; \
	$(PIN) signoff run $(CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || { status=1; failed=" signoff"; }; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) -k --no-print-directory $$check || { status=1; failed="$$failed $$check"; }; \
	done; \
	if [ $$status = 0 ]; then \
		echo "make signoff: the sign-off command and the $(words $(OWN_CHECKS)) own check targets passed"; \
	else \
		echo "make signoff FAIL:$$failed"; \
	fi; \
	exit $$status

# buffers and inverters of the routed layout by cause, and power by group, from the sign-off's
# copy of the layout and its power report
# The placed layout tells the buffers of the placement's design repair from those of setup repair.
CAUSES_DIR = $(BUILD)/buffer_causes
CAUSES_NETLIST = $(SIGNOFF_OUT)/layout/final.v
CAUSES_INPUTS = --def $(SIGNOFF_OUT)/layout/final.def --placed $(PNR_DIR)/7_place.def --spares $(SPARE_PLAN) \
	--power $(SIGNOFF_OUT)/power/instances.tsv --report $(SIGNOFF_OUT)/report.json

# Release 3.0 holds at most 6,697, a quarter fewer than release 2.1's 8,929 (run 027).
CAUSES_MAX := 6697

.PHONY: buffer-causes buffer-causes-fault
buffer-causes: checks/buffer_causes.py
	@mkdir -p $(CAUSES_DIR)
	$(PIN) $(PYTHON_EXE) checks/buffer_causes.py --netlist $(CAUSES_NETLIST) $(CAUSES_INPUTS) \
		--tsv $(CAUSES_DIR)/causes.tsv --max-total $(CAUSES_MAX) | tee $(CAUSES_DIR)/causes.txt

# The cause table must fail on a copy of the netlist with one connection cut short.
buffer-causes-fault: checks/buffer_causes.py
	@mkdir -p $(CAUSES_DIR)
	sed '0,/\.X(/s//.X /' $(CAUSES_NETLIST) > $(CAUSES_DIR)/fault.v
	if $(PIN) $(PYTHON_EXE) checks/buffer_causes.py --netlist $(CAUSES_DIR)/fault.v $(CAUSES_INPUTS) \
			> $(CAUSES_DIR)/fault.log 2>&1; then \
		echo "cause table passed a netlist with a broken line"; exit 1; \
	fi
	grep FAIL $(CAUSES_DIR)/fault.log | $(EXPECTED_FAIL)

# buffers and inverters of two routed layouts by what each serves: its worst setup path at the slow
# corner and the stage that put it in, from each layout's sign-off copy and layout folder
# (name:sign-off folder:layout folder, newer first)
BUFFER_TABLE_DIR = $(BUILD)/buffer_table
BUFFER_LAYOUTS = current:$(SIGNOFF_OUT):$(PNR_DIR) \
	release-6.0:$(RELEASES_DIR_6)/build/signoff/release:$(RELEASES_DIR_6)/build/pnr

.PHONY: buffer-table buffer-table-fault
buffer-table: checks/buffer_causes.py checks/buffer_paths.tcl checks/buffer_compare.py
	@mkdir -p $(BUFFER_TABLE_DIR)
	set -e; compare=""; \
	for entry in $(BUFFER_LAYOUTS); do \
		IFS=: read -r name signoff layout <<< "$$entry"; \
		out=$(abspath $(BUFFER_TABLE_DIR))/$$name; mkdir -p $$out; \
		$(PIN) $(PYTHON_EXE) checks/buffer_causes.py --netlist $$signoff/layout/final.v \
			--def $$signoff/layout/final.def --placed $$layout/7_place.def --spares $$layout/spare_plan.tsv \
			--power $$signoff/power/instances.tsv --report $$signoff/report.json --cells $$out/cells.tsv \
			> $$out/causes.txt; \
		awk -F'\t' '!/^#/ && NR > 1 && $$1 != "buffer" {print $$1}' $$out/cells.tsv > $$out/buffers.txt; \
		RESULTS=$$layout BUFFER_LIST=$$out/buffers.txt BUFFER_PATHS=$$out/paths.tsv \
			$(RUN_LAYOUT) checks/buffer_paths.tcl > $$out/paths.log 2>&1 || { tail -5 $$out/paths.log; exit 1; }; \
		compare="$$compare --layout $$name,$$out/cells.tsv,$$out/paths.tsv,$$layout/8_cts.def,$$layout/9_groute.def"; \
	done; \
	$(PYTHON_EXE) checks/buffer_compare.py $$compare | tee $(BUFFER_TABLE_DIR)/compare.txt

# The comparison must fail where a buffer has no traced path.
buffer-table-fault: checks/buffer_compare.py
	set -e; first=$$(echo $(firstword $(BUFFER_LAYOUTS)) | cut -d: -f1,3); name=$${first%%:*}; layout=$${first#*:}; \
		out=$(BUFFER_TABLE_DIR)/$$name; sed '$$d' $$out/paths.tsv > $(BUFFER_TABLE_DIR)/fault_paths.tsv; \
		if $(PYTHON_EXE) checks/buffer_compare.py \
				--layout $$name,$$out/cells.tsv,$(BUFFER_TABLE_DIR)/fault_paths.tsv,$$layout/8_cts.def,$$layout/9_groute.def \
				--layout $$name,$$out/cells.tsv,$$out/paths.tsv,$$layout/8_cts.def,$$layout/9_groute.def \
				> $(BUFFER_TABLE_DIR)/fault.log 2>&1; then \
			echo "buffer comparison passed a path table with a buffer left out"; exit 1; \
		fi; \
		grep FAIL $(BUFFER_TABLE_DIR)/fault.log | $(EXPECTED_FAIL)

# setup endpoints by class and start register, at the slow corner of one layout stage
CAUSE_STAGE := 7_place
CAUSE_SLACK := 0.74
CAUSE_TABLE = $(PNR_DIR)/causes_$(CAUSE_STAGE)

.PHONY: timing-causes timing-causes-fault
timing-causes: $(PNR_DIR)/$(CAUSE_STAGE).odb checks/timing_causes.tcl checks/timing_causes.py
	CAUSE_STAGE=$(CAUSE_STAGE) CAUSE_SLACK=$(CAUSE_SLACK) CAUSE_TABLE=$(CAUSE_TABLE).tsv \
		$(RUN_LAYOUT) checks/timing_causes.tcl 2>&1 | tee $(CAUSE_TABLE).log
	$(PYTHON_EXE) checks/timing_causes.py $(CAUSE_TABLE).tsv | tee $(CAUSE_TABLE).txt

# The grouping must fail on a table with a line cut short.
timing-causes-fault: checks/timing_causes.py
	@mkdir -p $(BUILD)/timing_causes
	head -1 $(CAUSE_TABLE).tsv > $(BUILD)/timing_causes/fault.tsv
	sed -n '2p' $(CAUSE_TABLE).tsv | cut -f1-5 >> $(BUILD)/timing_causes/fault.tsv
	if $(PYTHON_EXE) checks/timing_causes.py $(BUILD)/timing_causes/fault.tsv > $(BUILD)/timing_causes/fault.log; then \
		echo "cause grouping passed a table with a cut line"; exit 1; \
	fi
	grep FAIL $(BUILD)/timing_causes/fault.log | $(EXPECTED_FAIL)

# equivalence of the routed netlist with the RTL
.PHONY: routed-equivalence
routed-equivalence: $(PNR_DIR)/final.v
	$(MAKE) --no-print-directory EQUIV_DIR=$(BUILD)/equivalence_routed EQUIV_NETLIST=$(PNR_DIR)/final.v \
		EQUIV_NETLIST_AFTER=$(PNR_DIR)/final.v equivalence

# worst setup and hold path of each path group, from the sign-off run's own timing reports
.PHONY: signoff-paths
signoff-paths:
	$(PYTHON_EXE) checks/signoff_paths.py $(SIGNOFF_OUT) > $(SIGNOFF_PATHS) || { cat $(SIGNOFF_PATHS); exit 1; }
	@echo "worst paths of the sign-off run: $(SIGNOFF_PATHS)"

# checks of the flow up to placement
ci-flow: $(PNR_DIR)/7_place.odb flow/checks.tcl check-pins check-floorplan equivalence
	$(RUN_LAYOUT) flow/checks.tcl 2>&1 | tee $(PNR_DIR)/checks.log

# every north pin stays where release 1.0's abstract has it
PIN_REFERENCE := views/release-1.0/$(TOP).lef
check-pins: $(PNR_DIR)/7_place.odb
	tclsh checks/pin_order.tcl $(PNR_DIR)/7_place.def $(PIN_REFERENCE)

check-floorplan: $(PNR_DIR)/7_place.odb
	LAYOUT_DEF=$(PNR_DIR)/7_place.def openroad -exit checks/floorplan.tcl 2>&1 | grep -v '^\[INFO ODB'

# The floorplan check must fail on a copy of the placed layout with u_xmem1 moved 1 um east.
.PHONY: check-floorplan-fault
check-floorplan-fault: $(PNR_DIR)/7_place.odb
	@mkdir -p $(BUILD)/floorplan_fault
	awk '/^    - u_xmem1\.u_sram / { moving = 1 } \
		moving && match($$0, /(FIXED|PLACED|FIRM) \( [0-9]+ /) { \
			split(substr($$0, RSTART, RLENGTH), field, " "); \
			$$0 = substr($$0, 1, RSTART - 1) field[1] " ( " field[3] + 1000 " " substr($$0, RSTART + RLENGTH); moving = 0 } \
		{ print }' $(PNR_DIR)/7_place.def > $(BUILD)/floorplan_fault/moved.def
	! cmp -s $(PNR_DIR)/7_place.def $(BUILD)/floorplan_fault/moved.def
	if LAYOUT_DEF=$(BUILD)/floorplan_fault/moved.def openroad -exit checks/floorplan.tcl > $(BUILD)/floorplan_fault/check.log 2>&1; then \
		echo "floorplan check passed a moved macro"; exit 1; \
	fi
	grep '^FAIL u_xmem1' $(BUILD)/floorplan_fault/check.log | $(EXPECTED_FAIL)

# report
$(PNR_DIR)/report/summary.txt: $(PNR_DIR)/7_place.odb flow/report.tcl $(FLOW_COMMON)
	$(RUN_LAYOUT) flow/report.tcl 2>&1 | tee $(PNR_DIR)/report.log

$(PNR_DIR)/report/layout.png: $(PNR_DIR)/7_place.odb flow/picture.tcl flow/picture.py flow/views.tcl
	@mkdir -p $(dir $@)
	LAYOUT_DEF=$(PNR_DIR)/7_place.def PICTURE=$(PNR_DIR)/report/layout_full.png QT_QPA_PLATFORM=offscreen \
		openroad -exit flow/picture.tcl
	klayout -zz -rd source=$(PNR_DIR)/report/layout_full.png -rd target=$@ -r flow/picture.py

# netlist simulations
SIM_DIR := $(BUILD)/sim
SIM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_LIBERTY := $(SIM_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
KIT_CELL_MODELS := $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
# own models of the kit cells that the RTL instantiates, for simulations of the RTL
CELL_MODELS := tb/models/sg13g2_slgcp_1.v tb/models/sg13g2_mux2_1.v
SRAM_MODELS := $(addprefix $(SIM_KIT)/sg13g2_sram/verilog/,RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	RM_IHPSG13_1P_256x32_c2_bm_bist.v RM_IHPSG13_1P_512x32_c2_bm_bist.v RM_IHPSG13_1P_256x64_c2_bm_bist.v)
SCAN_NETLIST := $(firstword $(wildcard $(PNR_DIR)/final.v) $(PNR_DIR)/7_place.v)
SCAN_CHAINS := $(PNR_DIR)/scan_chains.txt
RESET_NETLIST := $(NETLIST)
RESET_BENCH := tb/reset_x_tb.sv
RESET_ARGS :=
VERILATOR = taskset -c $(SIM_CPUS) verilator --binary --timing -j 4 --threads 1 --timescale 1ns/1ps -DFUNCTIONAL

.PHONY: scan-sim reset-sim

# Verilator drops the specify blocks that drive the kit models' delayed inputs, so the cells are built
# from the Liberty functions instead. The clock gate is a state table there and takes tb/models.
$(SIM_DIR)/cells.v: $(SIM_LIBERTY)
	@mkdir -p $(dir $@)
	yosys -q -p 'read_liberty -ignore_miss_func $<; write_verilog -noattr $@.new'
	! grep -q '^module sg13g2_slgcp_1\b' $@.new
	mv $@.new $@

# The scan enable buffers share their nets' names, which Verilator refuses, so their instances are
# renamed in the copy. The spare cells' outputs are open, which Verilator reports as missing pins.
scan-sim: $(SIM_DIR)/cells.v tb/scan_shift_tb.sv tb/models/sg13g2_slgcp_1.v
	@test -s $(SCAN_NETLIST) || { echo "scan-sim: missing $(SCAN_NETLIST)"; exit 1; }
	@test -s $(SCAN_CHAINS) || { echo "scan-sim: missing $(SCAN_CHAINS)"; exit 1; }
	@mkdir -p $(SIM_DIR)/scan
	sed -E 's/^( *sg13g2_[a-z0-9_]+ )(scan_en_tree_)/\1cell_\2/' $(SCAN_NETLIST) > $(SIM_DIR)/scan/netlist.v
	$(VERILATOR) -Wno-PINMISSING --top-module scan_shift_tb -Mdir $(SIM_DIR)/scan/obj -o scan_shift_tb \
		$(SIM_DIR)/cells.v tb/models/sg13g2_slgcp_1.v $(SRAM_MODELS) $(SIM_DIR)/scan/netlist.v \
		tb/scan_shift_tb.sv > $(SIM_DIR)/scan/build.log 2>&1 || { tail -20 $(SIM_DIR)/scan/build.log; exit 1; }
	@echo "scan-sim: $(SCAN_NETLIST) against $(SCAN_CHAINS)"
	timeout 120 $(SIM_DIR)/scan/obj/scan_shift_tb +chains=$(SCAN_CHAINS) 2>&1 | tee $(SIM_DIR)/scan/run.log
	grep -q '^scan: all 8 chains pass' $(SIM_DIR)/scan/run.log

reset-sim: $(RESET_NETLIST) $(RESET_BENCH)
	@mkdir -p $(SIM_DIR)/reset
	@echo "reset-sim: $(RESET_NETLIST)"
	timeout 300 $(RUN_SIM) --top reset_x_tb -DFUNCTIONAL $(KIT_CELL_MODELS) $(SRAM_MODELS) $(RESET_NETLIST) \
		$(RESET_BENCH) $(RESET_ARGS) 2>&1 | tee $(SIM_DIR)/reset/run.log
	grep -q '^reset: pass' $(SIM_DIR)/reset/run.log

# reset order: the testbench's reset_core run with a check bound into the reset unit
BENCH_FILES = $(RTL_FILES) $(CELL_MODELS) $(SRAM_MODELS) tb/meizhou_dsp_tb.sv
BENCH_PERIOD := 7.407

.PHONY: reset-order
reset-order: tb/reset_order_check.sv
	@mkdir -p $(SIM_DIR)/order
	timeout 120 $(RUN_BENCH) --top meizhou_dsp_tb -DFUNCTIONAL $(BENCH_FILES) tb/reset_order_check.sv \
		+test=reset_core +period_ns=$(BENCH_PERIOD) 2>&1 | tee $(SIM_DIR)/order/run.log
	grep -q '^BENCH PASS' $(SIM_DIR)/order/run.log
	grep -Eq '^reset order: [1-9][0-9]* falls and [1-9][0-9]* rises' $(SIM_DIR)/order/run.log

# stage gates: the datapaths' and the decoder's stage clocks stay off while the sequencer is stopped
STAGE_GATE_DIR = $(BUILD)/sim/stage_gates
STAGE_GATE_RUNS := +test=loops +test=host_busy +test=metric_bound,+ring_overrun
STAGE_GATES := u_dp0.u_cg_stage u_dp1.u_cg_stage u_pmf.u_stage_gate

.PHONY: stage-gates stage-gates-fault
stage-gates: tb/stage_gate_check.sv
	@mkdir -p $(STAGE_GATE_DIR)
	status=0; \
	for run in $(STAGE_GATE_RUNS); do \
		name=$${run#+test=}; log=$(STAGE_GATE_DIR)/$${name//,+/_}.log; \
		timeout 300 $(RUN_BENCH) --top meizhou_dsp_tb -DFUNCTIONAL $(BENCH_FILES) tb/stage_gate_check.sv \
			$${run//,/ } +period_ns=$(BENCH_PERIOD) > $$log 2>&1 || status=1; \
		grep -q '^BENCH PASS' $$log || status=1; \
		for gate in $(STAGE_GATES); do \
			grep -q "^stage gate pass: $$gate$$" $$log || status=1; \
		done; \
		grep '^stage gate' $$log | sed "s|^|$${run//,/ }: |" || status=1; \
	done; \
	exit $$status

# Each copy holds one stage gate open, always or only while the sequencer is stopped. The second
# kind passes every testbench run, so only the stage gate check finds it.
STAGE_GATE_FAULTS := \
	dp0_open:dp_datapath:u_dp0.u_cg_stage:"s/(!core_rst_n || (advance && running))/(SIDE == 0 || !core_rst_n || (advance \&\& running))/" \
	dp1_open:dp_datapath:u_dp1.u_cg_stage:"s/(!core_rst_n || (advance && running))/(SIDE == 1 || !core_rst_n || (advance \&\& running))/" \
	pmf_open:pmf_file:u_pmf.u_stage_gate:"s/(~core_rst_n | (~freeze & running))/(1'b1)/" \
	dp0_stopped:dp_datapath:u_dp0.u_cg_stage:"s/(advance && running)/(advance \&\& (running || SIDE == 0))/" \
	dp1_stopped:dp_datapath:u_dp1.u_cg_stage:"s/(advance && running)/(advance \&\& (running || SIDE == 1))/" \
	pmf_stopped:pmf_file:u_pmf.u_stage_gate:"s/(~freeze & running)/(~freeze)/"

stage-gates-fault: tb/stage_gate_check.sv
	@mkdir -p $(STAGE_GATE_DIR)
	status=0; \
	for fault in $(STAGE_GATE_FAULTS); do \
		IFS=: read -r name module gate edit <<< "$$fault"; \
		folder=$(STAGE_GATE_DIR)/fault_$$name; mkdir -p $$folder; \
		sed "$$edit" rtl/$$module.sv > $$folder/$$module.sv; \
		if cmp -s rtl/$$module.sv $$folder/$$module.sv; then echo "fault $$name: copy unchanged"; status=1; continue; fi; \
		files="$(BENCH_FILES)"; \
		timeout 300 $(RUN_BENCH) --top meizhou_dsp_tb -DFUNCTIONAL $${files/rtl\/$$module.sv/$$folder\/$$module.sv} \
			tb/stage_gate_check.sv +test=workload +period_ns=$(BENCH_PERIOD) > $$folder/run.log 2>&1 || true; \
		failed=$$(grep -o 'stage gate FAIL: .*' $$folder/run.log || true); \
		if [ "$$failed" = "stage gate FAIL: $$gate" ] && grep -q '^BENCH PASS' $$folder/run.log; then \
			echo "expected on the fault $$name: $$failed, testbench passed"; \
		else \
			echo "fault $$name: not found by the stage gate check alone ($$folder/run.log)"; status=1; \
		fi; \
	done; \
	exit $$status

# re-encoded registers: each row of tests/faults/registers.tsv cuts one bit of a register in a copy
# of its file, and the bench run named there must fail on the register's assertion
FAULT_DIR := $(BUILD)/sim/register_faults

.PHONY: register-faults
register-faults: tests/faults/registers.tsv
	@mkdir -p $(FAULT_DIR)
	status=0; \
	while IFS=$$'\t' read -r name file edit test; do \
		mkdir -p $(FAULT_DIR)/$$name; copy=$(FAULT_DIR)/$$name/$$(basename $$file); \
		sed "$$edit" $$file > $$copy; \
		if cmp -s $$file $$copy; then echo "register fault $$name: the edit changed nothing"; status=1; continue; fi; \
		files="$(BENCH_FILES)"; files="$${files/$$file/$$copy}"; \
		timeout 600 $(RUN_BENCH) --top meizhou_dsp_tb -DFUNCTIONAL $$files +test=$$test +period_ns=$(BENCH_PERIOD) \
			> $(FAULT_DIR)/$$name/run.log 2>&1 || true; \
		if grep -q "$$copy:[0-9]*: \[ProcAssertFail\]" $(FAULT_DIR)/$$name/run.log && \
				! grep -q '^BENCH PASS' $(FAULT_DIR)/$$name/run.log; then \
			echo "register fault $$name: caught by $$(grep -m1 -o "$$copy:[0-9]*" $(FAULT_DIR)/$$name/run.log)"; \
		else \
			echo "register fault $$name: NOT caught ($(FAULT_DIR)/$$name/run.log)"; status=1; \
		fi; \
	done < $<; \
	exit $$status

# every testbench run from a four-state start (design review, R4-5)
X_DIR := $(BUILD)/sim/four_state

# Both benches run: the locked one on the default build and the deep build's own with its define.
X_BENCHES := design.json:meizhou_dsp_tb:tb/meizhou_dsp_tb.sv: \
	design_deep.json:meizhou_dsp_deep_tb:tb/meizhou_dsp_deep_tb.sv:-DMZD_XY_512
BENCH_MODELS = $(RTL_FILES) $(CELL_MODELS) $(SRAM_MODELS)

.PHONY: bench-x
bench-x:
	@mkdir -p $(X_DIR)
	status=0; \
	for bench in $(X_BENCHES); do \
		IFS=: read -r design top file define <<< "$$bench"; \
		python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $$design \
			> $(X_DIR)/runs_$$top.txt; \
		index=0; \
		while read -r run; do \
			index=$$((index + 1)); log=$(X_DIR)/$${top}_$$index.log; \
			if timeout 300 $(RUN_BENCH_X) --top $$top -DFUNCTIONAL $$define $(BENCH_MODELS) $$file $$run +period_ns=$(BENCH_PERIOD) \
					> $$log 2>&1 && [ "$$(grep -v '^\S*: warning' $$log | tail -1)" = "BENCH PASS" ]; then \
				echo "four-state pass: $$top $$run"; \
			else \
				echo "four-state FAIL: $$top $$run ($$log)"; grep -m3 -E 'FAIL|rror|ssert' $$log || tail -3 $$log; status=1; \
			fi; \
		done < $(X_DIR)/runs_$$top.txt; \
	done; \
	exit $$status

# reset_random of both benches from a random start for each seed of SEEDS (CI keeps the sign-off's
# single seed)
SEEDS_DIR := $(BUILD)/seeds
SEEDS := $(shell seq 1 100)

.PHONY: reset-seeds
reset-seeds:
	@mkdir -p $(SEEDS_DIR)
	[ -n "$(strip $(SEEDS))" ] || { echo "reset-seeds: SEEDS is empty"; exit 1; }
	for seed in $(SEEDS); do \
		[[ $$seed =~ ^[0-9]+$$ ]] || { echo "reset-seeds: seed '$$seed' is not a number"; exit 1; }; \
	done
	status=0; \
	for bench in $(X_BENCHES); do \
		IFS=: read -r design top file define <<< "$$bench"; \
		run=$$(python3 -c 'import json, sys; print("\n".join(r for r in json.load(open(sys.argv[1]))["bench"]["plusargs"] if r.split()[0] == "+test=reset_random"))' $$design); \
		[ "$$(wc -l <<< "$$run")" = 1 ] && [ -n "$$run" ] || { echo "reset-seeds: no single reset_random run in $$design"; exit 1; }; \
		folder=$(SEEDS_DIR)/$$top; rm -rf $$folder && mkdir -p $$folder; \
		$(BUILD_BENCH_SEEDS) --top-module $$top -DFUNCTIONAL $$define --Mdir $$folder/obj -o bench \
			$(BENCH_MODELS) $$file > $$folder/build.log 2>&1 || { echo "reset-seeds: $$top does not build ($$folder/build.log)"; exit 1; }; \
		for seed in $(SEEDS); do \
			log=$$folder/seed_$$seed.log; \
			if timeout 120 $(call run_bench_seed,$$folder/obj/bench,$$seed) $$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1 && \
					[ "$$(grep -v -E '$(SIM_REPORT_LINES)' $$log | tail -1)" = "BENCH PASS" ] && \
					! grep -q -E 'BENCH FAIL|$(SIM_ERROR_LINES)' $$log; then \
				echo "reset-seeds pass: $$top seed $$seed"; \
			else \
				echo "reset-seeds FAIL: $$top seed $$seed ($$log)"; grep -m2 -E 'MISMATCH|$(SIM_ERROR_LINES)' $$log || tail -3 $$log; status=1; \
			fi; \
		done; \
	done; \
	exit $$status

# deep bench runs outside the sign-off's list of twelve: the output held from the start of a long
# decode (design review, R12-15) and a frame past 65,535 steps (R12-14)
DEEP_RUN_DIR := $(BUILD)/deepbench
DEEP_BENCH = $(BENCH_MODELS) tb/meizhou_dsp_deep_tb.sv

.PHONY: bench-output-held bench-steps-wrap
bench-output-held bench-steps-wrap: bench-%:
	@mkdir -p $(DEEP_RUN_DIR)
	timeout 600 $(RUN_BENCH) --top meizhou_dsp_deep_tb -DFUNCTIONAL -DMZD_XY_512 $(DEEP_BENCH) +test=$(subst -,_,$*) \
		+period_ns=$(BENCH_PERIOD) > $(DEEP_RUN_DIR)/$*.log 2>&1 || { tail -20 $(DEEP_RUN_DIR)/$*.log; exit 1; }
	grep -E '^(INFO|MISMATCH|SUMMARY)' $(DEEP_RUN_DIR)/$*.log | tail -24
	[ "$$(grep -v '^\S*: warning' $(DEEP_RUN_DIR)/$*.log | tail -1)" = "BENCH PASS" ]

# a depth set apart from the build define must stop elaboration at the wrappers (design review,
# R12-9)
DEPTH_DEFINE_RUNS := XY_WORDS=512: XY_WORDS=256:-DMZD_XY_512
DEPTH_DEFINE_STOP := mem_bank32_words_need_define_mzd_xy_512
DEPTH_RTL = $(RTL_FILES)

.PHONY: depth-define depth-define-fault
depth-define:
	@mkdir -p $(DEEP_RUN_DIR)/depth_define
	status=0; \
	for run in $(DEPTH_DEFINE_RUNS); do \
		IFS=: read -r parameter define <<< "$$run"; \
		log=$(DEEP_RUN_DIR)/depth_define/$${parameter/=/_}$${define:+_define}.log; \
		if $(RUN_ELAB) --top $(TOP) -G$$parameter $$define $(DEPTH_RTL) $(CELL_MODELS) $(SRAM_MODELS) \
				> $$log 2>&1; then \
			echo "depth-define FAIL: $$parameter$${define:+ $$define} elaborated ($$log)"; status=1; \
		elif grep -q '$(DEPTH_DEFINE_STOP)' $$log; then \
			echo "depth-define pass: $$parameter$${define:+ $$define} stopped: $$(grep -m1 '$(DEPTH_DEFINE_STOP)' $$log)"; \
		else \
			echo "depth-define FAIL: $$parameter$${define:+ $$define} stopped without $(DEPTH_DEFINE_STOP) ($$log)"; \
			tail -3 $$log; status=1; \
		fi; \
	done; \
	exit $$status

# The check must fail on a copy of the sources whose wrappers take a depth apart from the define.
DEPTH_FAULT_DIR = $(DEEP_RUN_DIR)/depth_define_fault
depth-define-fault:
	rm -rf $(DEPTH_FAULT_DIR) && mkdir -p $(DEPTH_FAULT_DIR) && cp -r rtl $(DEPTH_FAULT_DIR)/rtl
	sed -i 's/if (WORDS != MACRO_WORDS) begin : g_words_apart_from_define/if (1 == 0) begin : g_words_apart_from_define/' \
		$(DEPTH_FAULT_DIR)/rtl/mem_bank32.sv
	! cmp -s rtl/mem_bank32.sv $(DEPTH_FAULT_DIR)/rtl/mem_bank32.sv
	if $(MAKE) --no-print-directory depth-define DEEP_RUN_DIR=$(DEPTH_FAULT_DIR) \
			DEPTH_RTL="$(addprefix $(DEPTH_FAULT_DIR)/,$(RTL_FILES))" > $(DEPTH_FAULT_DIR)/run.log 2>&1; then \
		echo "depth check passed wrappers that take a depth apart from the define"; exit 1; \
	fi
	grep 'depth-define FAIL' $(DEPTH_FAULT_DIR)/run.log | $(EXPECTED_FAIL)

# continuous integration
.PHONY: ci
# The locked bench runs on the default build through release 5.0's configuration, and the deep
# build's own bench, coverage and mutants through release 6.0's.
ci:
	$(PIN) signoff run signoff/meizhou_dsp_compact.toml --only lock,design,bench --out $(BUILD)/signoff/ci-default
	$(PIN) signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci
	$(MAKE) reset-order
	$(MAKE) ci-flow
	$(PIN) signoff run $(CONFIG) --early $(PNR_DIR)/7_place.def --out $(BUILD)/signoff/ci-early

# proof that the surviving take_ack mutant changes no port under the specified use (design review,
# R4-4): four tasks of the open prover, three that must pass and one that must find a difference
.PHONY: proof-take-ack
proof-take-ack:
	taskset -c $(SIM_CPUS) bash tests/formal/take_ack.sh $(abspath $(BUILD))/formal/take_ack

# proof of the OVERRUN rules of the traceback unit: two tasks of the open prover that must pass and
# one, on a copy with the run start ahead of the set, that must fail at set_wins
.PHONY: proof-overrun
proof-overrun:
	taskset -c $(SIM_CPUS) bash tests/formal/overrun.sh $(abspath $(BUILD))/formal/overrun

# earlier releases
# Releases 1.0, 1.1 and 1.2 are built from their release commit d6e0b41, releases 2.0 and 2.1 from
# b5c0d82, release 3.0 from 8e6b349, release 4.0, the 150 MHz grade on the full outline, from
# c7b3e41, release 5.0, the shorter outline, from 556a7c0, release 6.0, the deeper data memories,
# from f1e2cdb and release 6.1, its closure, from 05df1af, each in a clone of this repository
# under build/. Each commit's own make signoff
# rebuilds its layouts and signs each off with its own configuration, checks and proofs, and its
# rebuilt check holds the views built there to the ones it committed. The cell Liberty folder of the
# current release is kept from them, since their flow would take it in place of the revision that
# each was built with. Each layout must keep the prefix of its final.def's hash, and the views that
# each commit holds for it must equal the copies kept in views/release-*/.
RELEASE_COMMIT := d6e0b41
RELEASES_DIR := $(BUILD)/releases/src
RELEASE_COMMIT_2 := b5c0d82
RELEASES_DIR_2 := $(BUILD)/releases/src-2
RELEASE_COMMIT_3 := 8e6b349
RELEASES_DIR_3 := $(BUILD)/releases/src-3
RELEASE_COMMIT_4 := c7b3e41
RELEASES_DIR_4 := $(BUILD)/releases/src-4
RELEASE_COMMIT_5 := 556a7c0
RELEASES_DIR_5 := $(BUILD)/releases/src-5
RELEASE_COMMIT_6 := f1e2cdb
RELEASES_DIR_6 := $(BUILD)/releases/src-6
RELEASE_COMMIT_7 := 05df1af
RELEASES_DIR_7 := $(BUILD)/releases/src-7
RELEASES_MAKE = env -u STDCELL_LIB_DIR $(MAKE) --no-print-directory -C $(RELEASES_DIR) \
	$(if $(RELEASE_CPUS),CPUS=$(RELEASE_CPUS) SIM_CPUS=$(RELEASE_CPUS))
RELEASES_MAKE_2 = env -u STDCELL_LIB_DIR $(MAKE) --no-print-directory -C $(RELEASES_DIR_2) \
	$(if $(RELEASE_CPUS),CPUS=$(RELEASE_CPUS) SIM_CPUS=$(RELEASE_CPUS))
RELEASES_MAKE_3 = env -u STDCELL_LIB_DIR $(MAKE) --no-print-directory -C $(RELEASES_DIR_3) \
	$(if $(RELEASE_CPUS),CPUS=$(RELEASE_CPUS) SIM_CPUS=$(RELEASE_CPUS))
RELEASES_MAKE_4 = env -u STDCELL_LIB_DIR $(MAKE) --no-print-directory -C $(RELEASES_DIR_4) \
	$(if $(RELEASE_CPUS),CPUS=$(RELEASE_CPUS) SIM_CPUS=$(RELEASE_CPUS))
RELEASES_MAKE_5 = env -u STDCELL_LIB_DIR $(MAKE) --no-print-directory -C $(RELEASES_DIR_5) \
	$(if $(RELEASE_CPUS),CPUS=$(RELEASE_CPUS) SIM_CPUS=$(RELEASE_CPUS))
RELEASES_MAKE_6 = env -u STDCELL_LIB_DIR $(MAKE) --no-print-directory -C $(RELEASES_DIR_6) \
	$(if $(RELEASE_CPUS),CPUS=$(RELEASE_CPUS) SIM_CPUS=$(RELEASE_CPUS))
RELEASES_MAKE_7 = env -u STDCELL_LIB_DIR $(MAKE) --no-print-directory -C $(RELEASES_DIR_7) \
	$(if $(RELEASE_CPUS),CPUS=$(RELEASE_CPUS) SIM_CPUS=$(RELEASE_CPUS))

# clone, layout folder in its build, prefix of the final.def's hash, the views' folder in the clone
# and the release's folder here
RELEASE_LAYOUTS := \
	src:pnr:19a7aee3:views/release-1.0:release-1.0 \
	src:eco/pnr:f3af3200:views/release-1.1:release-1.1 \
	src:timing/pnr:6bad584d:views:release-1.2 \
	src-2:pnr:b466db60:views/release-2.0:release-2.0 \
	src-2:eco/pnr:0008efe8:views:release-2.1 \
	src-3:pnr:ad22dc9d:views:release-3.0 \
	src-4:pnr:89503301:views:release-4.0 \
	src-5:pnr:7900bbb5:views:release-5.0 \
	src-6:pnr:ffe095a9:views:release-6.0 \
	src-7:pnr:e07a70dd:views:release-6.1
RELEASE_VIEW_FILES := $(TOP).lef $(TOP)_slow.lib $(TOP)_fast.lib $(TOP)_func.sdc $(TOP)_shift.sdc

.PHONY: release-tree release-start signoff-releases release-layouts
release-tree:
	for entry in $(RELEASES_DIR):$(RELEASE_COMMIT) $(RELEASES_DIR_2):$(RELEASE_COMMIT_2) \
			$(RELEASES_DIR_3):$(RELEASE_COMMIT_3) $(RELEASES_DIR_4):$(RELEASE_COMMIT_4) \
			$(RELEASES_DIR_5):$(RELEASE_COMMIT_5) $(RELEASES_DIR_6):$(RELEASE_COMMIT_6) \
			$(RELEASES_DIR_7):$(RELEASE_COMMIT_7); do \
		IFS=: read -r folder commit <<< "$$entry"; \
		if [ "$$(git -C $$folder rev-parse --short=7 HEAD 2>/dev/null)" != "$$commit" ]; then \
			rm -rf $$folder; \
			git clone -q --shared . $$folder; \
			git -C $$folder checkout -q --detach $$commit; \
		fi; \
	done

# the release 1.0 layout, the start of the current release's frozen check
release-start: release-tree
	$(RELEASES_MAKE) build/pnr/final.def
	sha256sum $(RELEASES_DIR)/build/pnr/final.def | grep -q '^19a7aee3' || \
		{ echo "release 1.0 layout differs from its release"; exit 1; }

signoff-releases: release-tree
	status=0; \
		$(RELEASES_MAKE) signoff || status=1; \
		$(RELEASES_MAKE_2) signoff || status=1; \
		$(RELEASES_MAKE_3) signoff || status=1; \
		$(RELEASES_MAKE_4) signoff || status=1; \
		$(RELEASES_MAKE_5) signoff || status=1; \
		$(RELEASES_MAKE_6) signoff || status=1; \
		$(RELEASES_MAKE_7) signoff || status=1; \
		$(MAKE) --no-print-directory release-layouts || status=1; \
		exit $$status

release-layouts:
	status=0; \
	for entry in $(RELEASE_LAYOUTS); do \
		IFS=: read -r clone folder prefix views kept <<< "$$entry"; \
		hash=$$(sha256sum $(BUILD)/releases/$$clone/build/$$folder/final.def | cut -c1-8); \
		if [ "$$hash" = "$$prefix" ]; then echo "$$kept layout: final.def $$hash"; \
		else echo "$$kept layout: final.def $$hash, released $$prefix"; status=1; fi; \
		for file in $(RELEASE_VIEW_FILES); do \
			cmp $(BUILD)/releases/$$clone/$$views/$$file views/$$kept/$$file || status=1; \
		done; \
	done; \
	exit $$status
