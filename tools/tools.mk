SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIV_TOOL := eqcheck
PIN := taskset -c $(CPUS)

RUN_SYNTH = $(PIN) $(SYNTH_TOOL) tools/synth.tcl
LAYOUT_HOOKS_FILE := tools/layout_hooks.tcl
RUN_LAYOUT = LAYOUT_HOOKS=$(LAYOUT_HOOKS_FILE) $(PIN) $(LAYOUT_TOOL) -exit
RUN_REFERENCE = $(PIN) $(SYNTH_TOOL) ref
RUN_EQUIV = $(PIN) $(EQUIV_TOOL)

.PHONY: tool-versions equivalence

tool-versions:
	@$(SYNTH_TOOL) --version
	@$(LAYOUT_TOOL) --version
	@$(EQUIV_TOOL) --version

# equivalence of the placed netlist with the RTL
# eqcheck refuses paths through symbolic links and inputs in its working folder, so it runs in the
# real folder with the reference, the netlist and the synthesis stages one folder below.
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref
view = $(firstword $(wildcard $(PLATFORM_DIR)/lib/$(1)) $(KIT_DIR)/$(2)/lib/$(1))
KIT_LIBS := $(STDCELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(call view,RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib,sg13g2_sram) \
	$(call view,RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib,sg13g2_sram) \
	$(call view,RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib,sg13g2_sram)
EQUIV_DIR = $(BUILD)/equivalence
EQUIV_WALL_S := 1800

# what is compared: the placed netlist with the RTL, unless a caller names others
EQUIV_RTL = $(RTL_FILES)
EQUIV_REFERENCE_AFTER = $(SYN_DIR)/synth.stamp
EQUIV_NETLIST = $(PNR_DIR)/7_place.v
EQUIV_NETLIST_AFTER = $(PNR_DIR)/7_place.odb
EQUIV_STAGES = $(SYN_DIR)/stages
comma := ,
space := $(subst x, ,x)

$(EQUIV_DIR)/reference/$(TOP).v: $(EQUIV_REFERENCE_AFTER)
	@mkdir -p $(dir $@)
	$(RUN_REFERENCE) --top $(TOP) $(addprefix -D ,$(RTL_DEFINES)) $(addprefix --lib ,$(KIT_LIBS)) --remove-port scan_out \
		--findings $(EQUIV_DIR)/reference/findings.txt -o $@ $(EQUIV_RTL)

# the scan outputs leave the netlist's ports, as they left the reference's
$(EQUIV_DIR)/netlist/$(TOP).v: $(EQUIV_NETLIST_AFTER)
	@mkdir -p $(dir $@)
	sed -e 's/^\(\s*\)scan_in,$$/\1scan_in);/' -e '/^\s*scan_out);$$/d' \
		-e 's/^\(\s*\)output \[7:0\] scan_out;/\1wire [7:0] scan_out;/' $(EQUIV_NETLIST) > $@
	! grep -q 'output.*scan_out' $@

$(EQUIV_DIR)/job.yaml: $(EQUIV_DIR)/reference/$(TOP).v $(EQUIV_DIR)/netlist/$(TOP).v
	rm -rf $(EQUIV_DIR)/stages && cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/stages
	{ echo "input_paths:"; \
	  echo "  - ['reference/$(TOP).v', 'reference/$(TOP).v.boxes']"; \
	  echo "  - ['netlist/$(TOP).v', 'reference/$(TOP).v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(KIT_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'hclk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['stages']"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equivalence.log'"; } > $@

equivalence: $(EQUIV_DIR)/job.yaml
	cd $(realpath $(EQUIV_DIR)) && $(RUN_EQUIV) --config job.yaml

# simulator runs of the netlists
SIM_TOOL := poppy
SIM_THREADS := 4
RUN_SIM = taskset -c $(SIM_CPUS) $(SIM_TOOL) sim -nospecify --threads 4 --seed 1

# simulator run of the RTL testbench
# The design starts from zeros: from unknown values the output FIFO's assertion fails at the first
# clk edges, before the reset has reached it.
RUN_BENCH = taskset -c $(SIM_CPUS) $(SIM_TOOL) sim --threads $(SIM_THREADS) --seed 1 --timescale 1ns/1ps \
	--two-state=0 --two-state-module $(TOP)

# the same from a four-state start
RUN_BENCH_X = taskset -c $(SIM_CPUS) $(SIM_TOOL) sim --threads $(SIM_THREADS) --seed 1 --timescale 1ns/1ps

# elaboration alone, which stops with an error on a module that no source defines
RUN_ELAB = taskset -c $(SIM_CPUS) $(SIM_TOOL) elab

# random starts of the testbench, as the sign-off runs it: one build, then a run for each seed
# The seed leads the run's plusargs. Lines of the run's report start with '- ', and a failed
# assertion prints %Error.
BUILD_BENCH_SEEDS = taskset -c $(SIM_CPUS) $(SIM_TOOL) verilate --binary --timing -j 2 --timescale 1ns/1ps \
	-Wno-fatal -Wno-lint -Wno-style
run_bench_seed = taskset -c $(SIM_CPUS) $(1) +verilator+seed+$(2)
SIM_REPORT_LINES := ^(- |\S*: warning)
SIM_ERROR_LINES := %Error|Assertion failed

.PHONY: tool-check
tool-check:
	@for tool in $(SYNTH_TOOL) $(LAYOUT_TOOL) $(EQUIV_TOOL) $(SIM_TOOL); do \
		command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# units changed for 150 MHz whose registers are unchanged, each proved equal to its release 3.0
# version; the path metric file's selects are re-encoded and stand on their assertions instead
# The sequencer and both datapaths are compared with release 3.0's carrying the later mends. The
# output stream's word count, free-running in release 3.0, now takes the clock at the reset's release
# edge through its open gate, so that proof takes the edge as settled (race hold): the sign-off
# times the release by its removal checks.
UNIT_EQUIV = CPUS=$(SIM_CPUS) tools/unit_equivalence.sh
UNIT_FAULT_DIR = $(BUILD)/equivalence_unit/fault

.PHONY: unit-equivalence unit-equivalence-fault
unit-equivalence:
	$(UNIT_EQUIV) -p tests/equivalence/release-3.0-mends.patch seq_fetch
	$(UNIT_EQUIV) -p tests/equivalence/release-3.0-mends.patch dp_datapath SIDE=0 NUM_BFLY=4
	$(UNIT_EQUIV) -p tests/equivalence/release-3.0-mends.patch dp_datapath SIDE=1 NUM_BFLY=4
	$(UNIT_EQUIV) -H -b mzd_fifo sout_stream
	$(UNIT_EQUIV) -R rst_n=0 mzd_fifo WIDTH=33 DEPTH=8

# The proof must fail on a copy whose zero flag is inverted.
unit-equivalence-fault:
	rm -rf $(UNIT_FAULT_DIR) && mkdir -p $(UNIT_FAULT_DIR) && cp -r rtl $(UNIT_FAULT_DIR)/rtl
	sed -i 's/      a0_zero <= next_zero;/      a0_zero <= !next_zero;/' $(UNIT_FAULT_DIR)/rtl/dp_datapath.sv
	! cmp -s rtl/dp_datapath.sv $(UNIT_FAULT_DIR)/rtl/dp_datapath.sv
	if $(UNIT_EQUIV) -p tests/equivalence/release-3.0-mends.patch -r $(UNIT_FAULT_DIR)/rtl -o $(UNIT_FAULT_DIR)/run dp_datapath SIDE=0 NUM_BFLY=4 \
			> $(UNIT_FAULT_DIR)/run.log 2>&1; then \
		echo "unit equivalence passed an inverted zero flag"; exit 1; \
	fi
	grep 'FAIL' $(UNIT_FAULT_DIR)/run.log | $(EXPECTED_FAIL)

# units changed for the deep build, each proved equal at the default depth to its release 5.0
# version carrying release 6.2's mends, the top level included
UNIT_EQUIV_DEPTH = $(UNIT_EQUIV) -c 556a7c0 -p tests/equivalence/release-5.0-mends.patch

.PHONY: unit-equivalence-depth unit-equivalence-depth-fault
unit-equivalence-depth:
	$(UNIT_EQUIV_DEPTH) agu_unit
	$(UNIT_EQUIV_DEPTH) agu_unit IS_X=0
	$(UNIT_EQUIV_DEPTH) mem_bank32
	$(UNIT_EQUIV_DEPTH) -k hclk hif_host
	$(UNIT_EQUIV_DEPTH) hif_core
	$(UNIT_EQUIV_DEPTH) -k clk -k hclk hif_port
	$(UNIT_EQUIV_DEPTH) sin_stream
	$(UNIT_EQUIV_DEPTH) vit_tbu
	$(UNIT_EQUIV_DEPTH) -k clk -k hclk meizhou_dsp

# The proof must fail on a copy whose ring stops taking steps one step late.
UNIT_DEPTH_FAULT_DIR = $(UNIT_FAULT_DIR)/depth
unit-equivalence-depth-fault:
	rm -rf $(UNIT_DEPTH_FAULT_DIR) && mkdir -p $(UNIT_DEPTH_FAULT_DIR) && cp -r rtl $(UNIT_DEPTH_FAULT_DIR)/rtl
	sed -i "s/RING_STOP = WORD_BITS'(RING_STEPS - 1);/RING_STOP = WORD_BITS'(RING_STEPS);/" $(UNIT_DEPTH_FAULT_DIR)/rtl/vit_tbu.sv
	! cmp -s rtl/vit_tbu.sv $(UNIT_DEPTH_FAULT_DIR)/rtl/vit_tbu.sv
	if $(UNIT_EQUIV_DEPTH) -r $(UNIT_DEPTH_FAULT_DIR)/rtl -o $(UNIT_DEPTH_FAULT_DIR)/run vit_tbu \
			> $(UNIT_DEPTH_FAULT_DIR)/run.log 2>&1; then \
		echo "unit equivalence passed a ring that stops late"; exit 1; \
	fi
	grep 'FAIL' $(UNIT_DEPTH_FAULT_DIR)/run.log | $(EXPECTED_FAIL)
