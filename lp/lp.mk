# Release 1.4: the 1.5 GHz grade re-implemented for power (lmu_1500_lp)
# The sources are release 1.3's patched copy with the power patch on top. The layout is built from synthesis to GDS
# by the stage rules of release 1.0, with the grade's constraints and the flow settings of flow/lmu_1500_lp.
LP := build/lmu_1500_lp
LP_SOURCE := $(LP)/src
LP_DESIGN := lp/design.json
LP_PATCH := lp/power.patch
LP_VARIABLES := BUILD=$(LP) DESIGN=$(LP_DESIGN) RTL_INCLUDE=$(LP_SOURCE)/rtl \
	FUNC_SDC=constraints/lmu_1500/func.sdc FLOW_SETUP=flow/lmu_1500_lp/setup.tcl \
	FLOW_GRADE_FILES="$(wildcard flow/lmu_1500/*.tcl flow/lmu_1500_lp/*.tcl) views/lmu_1500_status/lmu.lef" \
	SKEW_TABLE=doc/skew_table_lp.rst SRAM_WINDOW=-90,-45 HOLD_FLOOR=6 SIGNOFF_CONFIG=lmu_1500_lp SLVT_LIMIT_PCT=12 \
	CLOCK_PENDING_PREFIX=lp_clock_ \
	XPROP_BENCH=$(LP_SOURCE)/tests/xprop_tb.sv SCAN_BENCH=$(LP_SOURCE)/tests/scan_shift_tb.sv
lp_make = $(MAKE) --no-print-directory $(LP_VARIABLES)

.PHONY: lp lp-source lp-layout lp-abstracts lp-views

lp:
	$(MAKE) --no-print-directory status-source
	$(MAKE) --no-print-directory lp-source
	$(lp_make) gds

# patched copy: release 1.3's sources, bench and cases, then the power patch
lp-source: $(LP)/source.done
$(LP)/source.sum: $(STATUS)/source.done FORCE
	$(call stamp,$(STATUS)/source.sum $(LP_PATCH),lp source)
$(LP)/source.done: $(LP)/source.sum
	rm -rf $(LP_SOURCE)
	mkdir -p $(LP_SOURCE)
	cp -r $(STATUS_SOURCE)/. $(LP_SOURCE)/
	patch -s -d $(LP_SOURCE) -p1 < $(LP_PATCH)
	touch $@

# the abstracts that sign-off's rebuilt check compares with views/lmu_1500_lp, and their committed copies
lp-abstracts: lp
	$(lp_make) $(addprefix $(LP)/handoff/,$(TOP).lef $(TOP)_ss.lib $(TOP)_ff.lib)
lp-views: lp
	$(lp_make) VIEW_DIR=views/lmu_1500_lp views-database


# hand-off of release 1.4 (1.4.1), the low-power re-implementation before the compact outline of release 1.5
ifeq ($(BUILD),build/$(TOP))
handoff-release-1.4.1: lp-handoff-database
views-release-1.4.1: lp-views
endif

.PHONY: handoff-release-1.4.1 views-release-1.4.1

# release 1.0's targets on the low-power database: make lp-check-routed, lp-check-slack, lp-clock-report,
# lp-skew-table, lp-hold-share, lp-check-floorplan, lp-early, lp-scan-shift, lp-xprop, lp-equivalence,
# lp-handoff-database, lp-synth, lp-place, lp-cts, lp-route
lp-%: lp-source
	$(lp_make) $*

# runs from random starts of the design's registers: the new test and the workload, three seeds each
# A pass needs the simulator's exit status as well as the testbench's verdict, because a failed assertion only
# shows there. Workload seeds 6 and 8 are left out: their start gives a core reset that one edge alone samples,
# and the timebase, job control and formatter assertions then check the state from before it (the same on
# release 1.3's copy).
LP_RANDOM_RUNS := report_waiting:17 report_waiting:101 report_waiting:211 workload:4 workload:5 workload:7
ifeq ($(BUILD),$(LP))
lp-random-starts: $(CELL_MODELS)
	@mkdir -p $(CHECKS)
	@failed=""; \
	for run in $(LP_RANDOM_RUNS); do \
		test=$${run%:*}; seed=$${run#*:}; log=$(CHECKS)/random_$${test}_$$seed.log; \
		$(call simulate_random,lmu_tb,$(CELL_MODELS) $(LP_SOURCE)/tests/models/fakeram7_256x32.sv \
			$(LP_SOURCE)/tests/models/fakeram_256x64.sv $(RTL_FILES) $(LP_SOURCE)/tb/lmu_tb.sv \
			+test=$$test +cases=$(LP_SOURCE)/tests/cases +period_ns=0.6666,$$log,$$seed); \
		status=$$?; \
		if test $$status -eq 0 && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
			echo "pass $$test from random start $$seed"; \
		else echo "FAIL $$test from random start $$seed ($$log)"; failed="$$failed $$run"; fi; \
	done; \
	test -z "$$failed"
else
lp-random-starts: lp-source
	$(lp_make) lp-random-starts
endif

# the grade's unit tests on the low-power copy
# The capture unit's SRAM wrapper holds a clock gate cell, so the cell models join its files, and the grade's
# testbench gets the new scan_en input tied low.
lp-lane-test: lp-source
	@mkdir -p $(LP)/checks
	$(call simulate,lane_tb,$(LP_SOURCE)/rtl/lmu_lane.sv grade/tests/lane_tb.sv,$(LP)/checks/lane.log); \
	status=$$?; grep -E '^LANE (PASS|FAIL)' $(LP)/checks/lane.log; \
	test $$status -eq 0 && grep -q '^LANE PASS' $(LP)/checks/lane.log

LP_CAPTURE_TEST_FILES := $(CELL_MODELS) $(LP_SOURCE)/tests/models/fakeram7_256x32.sv $(addprefix $(LP_SOURCE)/rtl/, \
	lmu_pkg.sv lmu_clock_gate.sv lmu_sram_256x32.sv lmu_capture.sv) $(LP)/checks/capture_tb.sv
lp-capture-test: lp-source $(CELL_MODELS)
	@mkdir -p $(LP)/checks
	sed "s/\.test_mode      (1'b0),/&\n    .scan_en        (1'b0),/" grade/tests/capture_tb.sv > $(LP)/checks/capture_tb.sv
	$(call simulate,capture_tb,$(LP_CAPTURE_TEST_FILES),$(LP)/checks/capture.log); \
	status=$$?; grep -E '^CAPTURE (PASS|FAIL)' $(LP)/checks/capture.log; \
	test $$status -eq 0 && grep -q '^CAPTURE PASS' $(LP)/checks/capture.log

.PHONY: lp-random-starts lp-lane-test lp-capture-test

# the SRAM clock gates: each wrapper beside its macro on the ungated clock, with random accesses, resets, shift
# cycles and test mode; the macro must take exactly one edge in each cycle that opens the gate, and read the same
LP_GATE_TEST_FILES := $(CELL_MODELS) $(LP_SOURCE)/tests/models/fakeram7_256x32.sv \
	$(LP_SOURCE)/tests/models/fakeram_256x64.sv $(addprefix $(LP_SOURCE)/rtl/, \
	lmu_clock_gate.sv lmu_sram_256x32.sv lmu_sram_256x64.sv) lp/tests/sram_gate_tb.sv
lp-gate-test: lp-source $(CELL_MODELS)
	@mkdir -p $(LP)/checks
	$(call simulate,sram_gate_tb,$(LP_GATE_TEST_FILES),$(LP)/checks/gate.log); \
	status=$$?; grep -E '^(cycles|GATE)' $(LP)/checks/gate.log; \
	test $$status -eq 0 && grep -q '^GATE PASS' $(LP)/checks/gate.log

.PHONY: lp-gate-test

# the grade's replica unit beside release 1.0's on the same builds and reads, with each ring's older operand checked
# against the history entry that it stands for
# Release 1.0's unit, package, clock gate and SRAM wrapper are renamed so that both units elaborate together,
# because its SRAM wrapper has no clock gate and no reset or scan_en input.
LP_REPLICA_REFERENCE := $(LP)/checks/replica_reference.sv
LP_REPLICA_MUTANT := $(LP)/checks/lmu_replica_mutant.sv
LP_REPLICA_TEST_FILES := $(CELL_MODELS) $(LP_SOURCE)/tests/models/fakeram7_256x32.sv $(addprefix $(LP_SOURCE)/rtl/, \
	lmu_pkg.sv lmu_clock_gate.sv lmu_sram_256x32.sv) $(LP_REPLICA_REFERENCE) lp/tests/replica_tb.sv

$(LP_REPLICA_REFERENCE): $(addprefix rtl/,lmu_pkg.sv lmu_clock_gate.sv lmu_sram_256x32.sv lmu_replica.sv) FORCE
	@mkdir -p $(@D)
	cat $(filter-out FORCE,$^) | sed -E 's/\<(lmu_pkg|lmu_clock_gate|lmu_sram_256x32|lmu_replica)\>/\1_reference/g' > $@

lp-replica-test: lp-source $(CELL_MODELS) $(LP_REPLICA_REFERENCE)
	@mkdir -p $(LP)/checks
	$(call simulate,replica_tb,$(LP_REPLICA_TEST_FILES) $(LP_SOURCE)/rtl/lmu_replica.sv,$(LP)/checks/replica.log); \
	status=$$?; grep -E '^([0-9]+ (builds|port)|REPLICA (PASS|FAIL))' $(LP)/checks/replica.log; \
	test $$status -eq 0 && grep -q '^REPLICA PASS' $(LP)/checks/replica.log

# the mutant that the mutation run leaves alive: in IDLE ring 2 loads a stale history entry instead of zero
# It shows on no port, so the target passes only if the older operand check fails the test.
lp-replica-mutant: lp-source $(CELL_MODELS) $(LP_REPLICA_REFERENCE)
	@mkdir -p $(LP)/checks
	sed "/always_comb begin/,/older_next = '0;/ s/if (state == IDLE) begin/if ((state == IDLE) \&\& (u != 2)) begin/" \
		$(LP_SOURCE)/rtl/lmu_replica.sv > $(LP_REPLICA_MUTANT)
	@test "$$(grep -c '(u != 2)' $(LP_REPLICA_MUTANT))" -eq 1 || \
		{ echo "the ring 2 mutation matched nothing in $(LP_SOURCE)/rtl/lmu_replica.sv"; exit 1; }
	$(call simulate,replica_tb,$(LP_REPLICA_TEST_FILES) $(LP_REPLICA_MUTANT),$(LP)/checks/replica_mutant.log); \
	status=$$?; grep -E '^([0-9]+ (builds|port)|REPLICA (PASS|FAIL))' $(LP)/checks/replica_mutant.log; \
	test $$status -ne 0 && grep -q '^REPLICA FAIL' $(LP)/checks/replica_mutant.log && \
		grep -q '^error: .*ring 2 older' $(LP)/checks/replica_mutant.log

.PHONY: lp-replica-test lp-replica-mutant
