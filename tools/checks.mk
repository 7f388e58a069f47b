CHECK_THREADS := 4
CHECKS := $(BUILD)/checks

.PHONY: netlist scan-shift xprop equivalence

# netlist of the final database (the ECO stage's)
netlist: $(BUILD)/route.v
$(BUILD)/route.v $(BUILD)/route_functional.v &: $(BUILD)/eco.odb scripts/write_netlist.tcl
	$(LAYOUT) -threads $(CHECK_THREADS) -no_splash -exit -log $(BUILD)/logs/write_netlist.log scripts/write_netlist.tcl > /dev/null

# cell models
# The kit gives RVT models only, so the LVT and SLVT ones are run-time copies under new names.
CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODEL_FILES := $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101, \
	$(CELL_MODEL_DIR)/asap7sc7p5t_$(group).v)
CELL_MODELS := $(foreach flavour,L R SL,$(CHECKS)/cells/asap7_$(flavour).v)
SIM_MODELS := $(CELL_MODELS) tests/models/fakeram7_256x32.sv tests/models/fakeram_256x64.sv

$(CHECKS)/cells/asap7_%.v: $(CELL_MODEL_FILES)
	@mkdir -p $(@D)
	cat $^ | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

# four-state simulation with the kit's cells, zero delay
simulate = $(SIMULATOR) sim --top $(1) -nospecify --threads $(CHECK_THREADS) $(2) > $(3) 2>&1

# two-state simulation from a random start of the design's registers, seed $(4)
simulate_random = $(SIMULATOR) sim --top $(1) --threads $(CHECK_THREADS) --two-state=random:$(4) --two-state-module $(TOP) \
	$(2) > $(3) 2>&1

# scan shift through every chain of the routed netlist
SCAN_NETLIST := $(BUILD)/route.v
SCAN_BENCH ?= tests/scan_shift_tb.sv

scan-shift: $(SCAN_NETLIST) $(SCAN_BENCH) $(SIM_MODELS)
	@mkdir -p $(CHECKS)
	$(call simulate,scan_shift_tb,$(SIM_MODELS) $(SCAN_NETLIST) $(SCAN_BENCH) \
		+chains=$(BUILD)/reports/scan_chains.txt,$(CHECKS)/scan_shift.log); \
	status=$$?; \
	sed -n '/^chain/,$$p' $(CHECKS)/scan_shift.log; \
	exit $$status

# no unknown control output after reset, on the RTL and both netlists
XPROP_DESIGNS := rtl synth route
xprop_sources_rtl := -I $(RTL_INCLUDE) $(RTL_FILES)
xprop_sources_synth := $(NETLIST)
xprop_sources_route := $(BUILD)/route.v

XPROP_BENCH ?= tests/xprop_tb.sv

xprop: $(XPROP_BENCH) $(SIM_MODELS) $(RTL_FILES) $(NETLIST) $(BUILD)/route.v
	@mkdir -p $(CHECKS)
	@failed=""; \
	for design in $(XPROP_DESIGNS); do \
		case $$design in \
			rtl) sources="$(xprop_sources_rtl)" ;; \
			synth) sources="$(xprop_sources_synth)" ;; \
			route) sources="$(xprop_sources_route)" ;; \
		esac; \
		$(call simulate,xprop_tb,$(SIM_MODELS) $$sources $(XPROP_BENCH) +chains=$(BUILD)/reports/scan_chains.txt,$(CHECKS)/xprop_$$design.log) \
			&& echo "xprop $$design: pass" \
			|| { echo "xprop $$design: FAIL ($(CHECKS)/xprop_$$design.log)"; failed="$$failed $$design"; }; \
		grep -h 'core_clk cycles' $(CHECKS)/xprop_$$design.log; \
	done; \
	test -z "$$failed"

# equivalence of the routed netlist with the RTL
# The checker refuses inputs in its working folder and paths through a symbolic link, so it runs in the real
# folder with its inputs one level down. Scan is held off and the scan outputs leave both designs.
EQUIVALENCE_DIR = $(realpath $(BUILD))/checks/equivalence
EQUIVALENCE_NETLIST := $(BUILD)/route_functional.v
EQUIVALENCE_BUDGET_S := 1800
EQUIVALENCE_CLOCKS := core_clk, hclk, scan_clk
# golden_x: free makes the netlist agree whatever an x of the reference holds; dont_care lets an x take any value
# that serves. The 1.5 GHz grade's reference holds an x that a register takes: the leading-edge unit reads
# pairs_valid[pair] at pair 6 (step 24 of its pair differences), past the end of the six bits, and the value is
# never used. Under free the proof ends without an answer; dont_care is taken only while the reference's x
# findings (x, z, undriven, full_case, parallel_case, then the reads past an end) are exactly those read, else the
# target fails before the proof.
EQUIVALENCE_GOLDEN_X := free
# spare flops that a metal-only ECO used, named in the netlist's copy after the RTL registers that they implement
EQUIVALENCE_REGISTER_MAP ?=
EQUIVALENCE_X_FINDINGS :=
ifneq ($(filter $(SIGNOFF_CONFIG),lmu_1500 lmu_1500_status lmu_1500_lp lmu_1500_compact lmu_1500_wide),)
EQUIVALENCE_GOLDEN_X := dont_care
EQUIVALENCE_X_FINDINGS := x Const in lmu|x Index in lmu|lmu_leading_edge.sv:693: this read of pairs_valid can pass the end of [5:0]
endif
empty :=
space := $(empty) $(empty)
comma := ,

equivalence: $(EQUIVALENCE_NETLIST) $(NETLIST) $(RTL_FILES) tools/synth_stages.tcl $(EQUIVALENCE_REGISTER_MAP)
	@rm -rf $(BUILD)/checks/equivalence
	@mkdir -p $(BUILD)/checks/equivalence/inputs $(BUILD)/checks/equivalence/synth

# hints from a second synthesis run
	TOP=$(TOP) RTL_FILES="$(RTL_FILES)" RTL_INCLUDE=$(RTL_INCLUDE) SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_SDC=$(FUNC_SDC) \
	SYNTH_NETLIST=$(EQUIVALENCE_DIR)/synth/$(TOP).v SYNTH_REPORTS=$(EQUIVALENCE_DIR)/synth \
	SYNTH_STAGES=$(EQUIVALENCE_DIR)/inputs/stages SYNTH_THREADS=$(CHECK_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(SYNTHESIZER) tools/synth_stages.tcl > $(EQUIVALENCE_DIR)/synth/synth.log 2>&1
	cmp $(EQUIVALENCE_DIR)/synth/$(TOP).v $(NETLIST)

# reference without the scan outputs
	$(SYNTHESIZER) ref --top $(TOP) $(foreach library,$(SLOW_LIBS),--lib $(library)) --remove-port scan_out \
		--findings $(EQUIVALENCE_DIR)/findings.txt -o $(EQUIVALENCE_DIR)/inputs/reference.v \
		-I $(RTL_INCLUDE) $(RTL_FILES) > $(EQUIVALENCE_DIR)/reference.log 2>&1
ifeq ($(EQUIVALENCE_REGISTER_MAP),)
	cp $(EQUIVALENCE_NETLIST) $(EQUIVALENCE_DIR)/inputs/netlist.v
else
	python3 scripts/rename_registers.py $(EQUIVALENCE_REGISTER_MAP) $(NETLIST) $(EQUIVALENCE_NETLIST) \
		$(EQUIVALENCE_DIR)/inputs/netlist.v
endif

# the x findings that dont_care rests on, compared with those read
	@if test $(EQUIVALENCE_GOLDEN_X) = dont_care; then \
		{ grep -E '^(x|z|undriven|full_case|parallel_case) ' $(EQUIVALENCE_DIR)/findings.txt; \
		  sed -n 's/.*\/\([a-z_0-9]*\.sv:[0-9]*: this read of .* can pass the end of [^ ]*\): .*/\1/p' \
			$(EQUIVALENCE_DIR)/findings.txt; } \
			> $(EQUIVALENCE_DIR)/x_findings.txt; \
		printf '%s\n' '$(EQUIVALENCE_X_FINDINGS)' | tr '|' '\n' > $(EQUIVALENCE_DIR)/x_findings_read.txt; \
		if ! cmp -s $(EQUIVALENCE_DIR)/x_findings.txt $(EQUIVALENCE_DIR)/x_findings_read.txt; then \
			echo "Verdict: REFUSED: the reference's x findings differ from those read for golden_x: dont_care"; \
			diff $(EQUIVALENCE_DIR)/x_findings_read.txt $(EQUIVALENCE_DIR)/x_findings.txt; exit 1; \
		fi; \
	fi

# job
# golden_x as set above. The control rule is off because with three clocks the
# checker drops the hints and ends without an answer, so pulses on clocks and resets are not looked for here.
	@{ \
		echo "input_paths:"; \
		echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"; \
		echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"; \
		echo "verilog_design1_top: $(TOP)"; \
		echo "verilog_design2_top: $(TOP)"; \
		echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(SLOW_LIBS)))]"; \
		echo "mode: replace"; \
		echo "golden_x: $(EQUIVALENCE_GOLDEN_X)"; \
		echo "coarse_cells: true"; \
		echo "clock: [$(EQUIVALENCE_CLOCKS)]"; \
		echo "constants: {scan_en: 0}"; \
		echo "control_rule: off"; \
		echo "hints: ['inputs/stages']"; \
		echo "threads: $(CHECK_THREADS)"; \
		echo "budget_wall_s: $(EQUIVALENCE_BUDGET_S)"; \
		echo "report_json: report.json"; \
		echo "log_file: eqcheck.log"; \
	} > $(EQUIVALENCE_DIR)/job.yaml

	cd $(EQUIVALENCE_DIR) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1; \
	status=$$?; \
	grep -h 'Verdict' $(EQUIVALENCE_DIR)/run.log | sed 's/.*Verdict/Verdict/'; \
	exit $$status
