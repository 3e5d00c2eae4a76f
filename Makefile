TOP := meizhou_dsp
BUILD := build
SYN_DIR := $(BUILD)/syn
PNR_DIR := $(BUILD)/pnr
SDC := constraints/meizhou_dsp.sdc
NETLIST := $(SYN_DIR)/$(TOP).v
THREADS := 8
CPUS := 7-14

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

PACKAGES := $(wildcard rtl/*_pkg.sv)
RTL_FILES := $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(PACKAGES) $(filter-out $(PACKAGES),$(wildcard rtl/*.sv)))

export RESULTS := $(PNR_DIR)
export NETLIST
export SDC
export FLOW_THREADS := $(THREADS)
ifdef CORE_UTILISATION
export CORE_UTILISATION
endif

.PHONY: synth floorplan place report ci-flow check-pins check-floorplan FORCE

synth: $(NETLIST)
floorplan: $(PNR_DIR)/4_pdn.odb
place: $(PNR_DIR)/7_place.odb
report: $(PNR_DIR)/report/summary.txt $(PNR_DIR)/report/layout.png

# content stamps: a stage reruns only when the content of its inputs or settings changes
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# synthesis
$(SYN_DIR)/files.f: FORCE
	@mkdir -p $(dir $@)
	@printf '%s\n' $(abspath $(RTL_FILES)) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(SYN_DIR)/synth.stamp: $(SYN_DIR)/files.f $(RTL_FILES) tools/synth.tcl flow/views.tcl $(SDC) FORCE
	$(call stamp,$(THREADS))

$(NETLIST): $(SYN_DIR)/synth.stamp
	$(RUN_SYNTH) $(SYN_DIR)/files.f $(SDC) $(SYN_DIR) $(THREADS) 2>&1 | tee $(SYN_DIR)/synth.log

# layout stages
FLOW_COMMON := flow/setup.tcl flow/views.tcl $(SDC)

$(PNR_DIR)/1_floorplan.stamp: $(NETLIST) flow/floorplan.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(CORE_UTILISATION))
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
$(PNR_DIR)/7_place.stamp: $(PNR_DIR)/6_stitch.odb flow/place.tcl $(FLOW_COMMON) FORCE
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
$(PNR_DIR)/7_place.odb: $(PNR_DIR)/7_place.stamp
	PLACE_STEP=repair $(RUN_LAYOUT) flow/place.tcl 2>&1 | tee $(PNR_DIR)/7_place.log

# checks of the flow up to placement
ci-flow: $(PNR_DIR)/7_place.odb flow/checks.tcl check-pins check-floorplan equivalence
	$(RUN_LAYOUT) flow/checks.tcl 2>&1 | tee $(PNR_DIR)/checks.log

check-pins: $(PNR_DIR)/7_place.odb
	tclsh checks/pin_order.tcl $(PNR_DIR)/7_place.def

check-floorplan: $(PNR_DIR)/7_place.odb
	LAYOUT_DEF=$(PNR_DIR)/7_place.def openroad -exit checks/floorplan.tcl 2>&1 | grep -v '^\[INFO ODB'

# report
$(PNR_DIR)/report/summary.txt: $(PNR_DIR)/7_place.odb flow/report.tcl $(FLOW_COMMON)
	$(RUN_LAYOUT) flow/report.tcl 2>&1 | tee $(PNR_DIR)/report.log

$(PNR_DIR)/report/layout.png: $(PNR_DIR)/7_place.odb flow/picture.tcl flow/picture.py flow/views.tcl
	@mkdir -p $(dir $@)
	LAYOUT_DEF=$(PNR_DIR)/7_place.def PICTURE=$(PNR_DIR)/report/layout_full.png QT_QPA_PLATFORM=offscreen \
		openroad -exit flow/picture.tcl
	klayout -zz -rd source=$(PNR_DIR)/report/layout_full.png -rd target=$@ -r flow/picture.py
