# Release 1.6: release 1.5's function, outline and pins with the capture buffers in 256x64 macros (lmu_1500_wide)
# The sources are release 1.5's (release 1.4's patched copy) with the capture patch on top. The layout is built from
# synthesis to GDS by the stage rules of release 1.0, with the grade's constraints and the flow settings of
# flow/lmu_1500_wide.
WIDE := build/lmu_1500_wide
WIDE_SOURCE := $(WIDE)/src
WIDE_DESIGN := wide/design.json
WIDE_PATCH := wide/capture.patch
WIDE_BENCH_PATCH := wide/bench.patch
WIDE_FOLLOW_ON := $(sort $(wildcard wide/tests/cases/*/*.hex))
WIDE_FOLLOW_ON_RUNS := $(sort $(notdir $(patsubst %/,%,$(dir $(WIDE_FOLLOW_ON)))))
WIDE_VARIABLES := BUILD=$(WIDE) DESIGN=$(WIDE_DESIGN) RTL_INCLUDE=$(WIDE_SOURCE)/rtl \
	FUNC_SDC=constraints/lmu_1500/func.sdc FLOW_SETUP=flow/lmu_1500_wide/setup.tcl \
	FLOW_GRADE_FILES="$(wildcard flow/lmu_1500/*.tcl flow/lmu_1500_wide/*.tcl) views/lmu_1500_compact/lmu.lef" \
	SKEW_TABLE=doc/skew_table_wide.rst SRAM_WINDOW=-90,-45 HOLD_FLOOR=6 SIGNOFF_CONFIG=lmu_1500_wide \
	SLVT_LIMIT_PCT=12 CLOCK_PENDING_PREFIX=wide_clock_ \
	XPROP_BENCH=$(WIDE_SOURCE)/tests/xprop_tb.sv SCAN_BENCH=$(WIDE_SOURCE)/tests/scan_shift_tb.sv
wide_make = $(MAKE) --no-print-directory $(WIDE_VARIABLES)

.PHONY: wide wide-source wide-abstracts wide-views

wide:
	$(MAKE) --no-print-directory status-source
	$(MAKE) --no-print-directory lp-source
	$(MAKE) --no-print-directory compact-source
	$(MAKE) --no-print-directory wide-source
	$(wide_make) gds

# release 1.5's sources, bench and cases, then the capture patch, the bench patch and the follow-on cases, which
# go to follow_on beside the cases of their run
wide-source: $(WIDE)/source.done
$(WIDE)/source.sum: $(COMPACT)/source.done FORCE
	$(call stamp,$(COMPACT)/source.sum $(WIDE_PATCH) $(WIDE_BENCH_PATCH) $(WIDE_FOLLOW_ON),wide source $(WIDE_FOLLOW_ON))
$(WIDE)/source.done: $(WIDE)/source.sum
	rm -rf $(WIDE_SOURCE)
	mkdir -p $(WIDE_SOURCE)
	cp -r $(COMPACT_SOURCE)/. $(WIDE_SOURCE)/
	patch -s -d $(WIDE_SOURCE) -p1 < $(WIDE_PATCH)
	patch -s -d $(WIDE_SOURCE) -p1 < $(WIDE_BENCH_PATCH)
	$(foreach run,$(WIDE_FOLLOW_ON_RUNS),cp -r wide/tests/cases/$(run) $(WIDE_SOURCE)/tests/cases/$(run)/follow_on;)
	touch $@

# the abstracts that sign-off's rebuilt check compares with views/lmu_1500_wide, and their committed copies
wide-abstracts: wide
	$(wide_make) $(addprefix $(WIDE)/handoff/,$(TOP).lef $(TOP)_ss.lib $(TOP)_ff.lib)
wide-views: wide
	$(wide_make) VIEW_DIR=views/lmu_1500_wide views-database

# hand-off of release 1.6, the product
ifeq ($(BUILD),build/$(TOP))
handoff: wide-handoff-database
views: wide-views
endif

.PHONY: handoff views

# release 1.0's targets on the wide database: make wide-check-routed, wide-check-slack, wide-clock-report,
# wide-skew-table, wide-hold-share, wide-check-floorplan, wide-early, wide-scan-shift, wide-xprop, wide-equivalence,
# wide-handoff-database, wide-synth, wide-floorplan, wide-place, wide-cts, wide-route, wide-image
wide-%: wide-source
	$(wide_make) $*

# runs from random starts of the design's registers: release 1.4's runs and the two with follow-on parts, on the
# derivative
WIDE_RANDOM_RUNS := $(LP_RANDOM_RUNS) products:19 timebase:23
ifeq ($(BUILD),$(WIDE))
wide-random-starts: $(CELL_MODELS)
	@mkdir -p $(CHECKS)
	@failed=""; \
	for run in $(WIDE_RANDOM_RUNS); do \
		test=$${run%:*}; seed=$${run#*:}; log=$(CHECKS)/random_$${test}_$$seed.log; \
		$(call simulate_random,lmu_tb,$(CELL_MODELS) $(WIDE_SOURCE)/tests/models/fakeram7_256x32.sv \
			$(WIDE_SOURCE)/tests/models/fakeram_256x64.sv $(RTL_FILES) $(WIDE_SOURCE)/tb/lmu_tb.sv \
			+test=$$test +cases=$(WIDE_SOURCE)/tests/cases +period_ns=0.6666,$$log,$$seed); \
		status=$$?; \
		if test $$status -eq 0 && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
			echo "pass $$test from random start $$seed"; \
		else echo "FAIL $$test from random start $$seed ($$log)"; failed="$$failed $$run"; fi; \
	done; \
	test -z "$$failed"
else
wide-random-starts: wide-source
	$(wide_make) wide-random-starts
endif

# the units that the capture patch leaves alone run their tests on release 1.4's copy, which must equal this one
# outside the capture unit, the testbench and its follow-on cases
wide-unchanged: wide-source lp-source
	diff -r -x lmu_capture.sv -x lmu_tb.sv -x follow_on $(LP_SOURCE) $(WIDE_SOURCE)
	@echo "the sources equal release 1.4's patched copy outside lmu_capture.sv, lmu_tb.sv and the follow-on cases"

# the grade's time compare test on the derivative's capture unit
WIDE_CAPTURE_TEST_FILES := $(CELL_MODELS) $(WIDE_SOURCE)/tests/models/fakeram_256x64.sv $(addprefix $(WIDE_SOURCE)/rtl/, \
	lmu_pkg.sv lmu_clock_gate.sv lmu_sram_256x64.sv lmu_capture.sv) $(WIDE)/checks/capture_tb.sv
wide-capture-test: wide-source $(CELL_MODELS)
	@mkdir -p $(WIDE)/checks
	sed "s/\.test_mode      (1'b0),/&\n    .scan_en        (1'b0),/" grade/tests/capture_tb.sv > $(WIDE)/checks/capture_tb.sv
	$(call simulate,capture_tb,$(WIDE_CAPTURE_TEST_FILES),$(WIDE)/checks/capture.log); \
	status=$$?; grep -E '^CAPTURE (PASS|FAIL)' $(WIDE)/checks/capture.log; \
	test $$status -eq 0 && grep -q '^CAPTURE PASS' $(WIDE)/checks/capture.log

.PHONY: wide-random-starts wide-unchanged wide-capture-test

# the derivative's capture unit beside release 1.5's on random traffic, two seeds: every read that the correlator can
# make compared with both units and the expected sample, captures across test_mode with each unit's bank model and
# the rule between them, and each bank's clock against core_clk
# Release 1.5's unit, package, clock gate and SRAM wrapper are renamed so that both units elaborate together.
WIDE_COMPARE_REFERENCE := $(WIDE)/checks/capture_reference.sv
WIDE_COMPARE_SEEDS := 1 2
WIDE_COMPARE_CYCLES := 3000000
WIDE_COMPARE_FILES := $(CELL_MODELS) $(WIDE_SOURCE)/tests/models/fakeram7_256x32.sv \
	$(WIDE_SOURCE)/tests/models/fakeram_256x64.sv $(addprefix $(WIDE_SOURCE)/rtl/,lmu_pkg.sv lmu_clock_gate.sv) \
	$(WIDE_COMPARE_REFERENCE) wide/tests/capture_compare_tb.sv

$(WIDE_COMPARE_REFERENCE): $(COMPACT)/source.done
	@mkdir -p $(@D)
	cat $(addprefix $(COMPACT_SOURCE)/rtl/,lmu_pkg.sv lmu_clock_gate.sv lmu_sram_256x32.sv lmu_capture.sv) | \
		sed -E 's/\<(lmu_pkg|lmu_clock_gate|lmu_sram_256x32|lmu_capture)\>/\1_reference/g' > $@

# compare_run: capture unit and SRAM wrapper files, log stem; one line per seed, exit 0 only if every seed passes
compare_run = failed=0; \
	for seed in $(WIDE_COMPARE_SEEDS); do \
		log=$(WIDE)/checks/$(2)_$$seed.log; \
		$(call simulate,capture_compare_tb,$(WIDE_COMPARE_FILES) $(1) +seed=$$seed +cycles=$(WIDE_COMPARE_CYCLES),$$log); \
		status=$$?; \
		verdict=$$(grep -E '^CAPTURE COMPARE (PASS|FAIL)$$' $$log); \
		echo "seed $$seed: $${verdict:-no verdict}, exit $$status, $$(grep -E -o '[0-9]+ reads compared' $$log | head -1)"; \
		test $$status -eq 0 && test "$$verdict" = "CAPTURE COMPARE PASS" || failed=1; \
	done; \
	test $$failed -eq 0

WIDE_CAPTURE_UNIT := $(WIDE_SOURCE)/rtl/lmu_capture.sv
WIDE_CAPTURE_WRAPPER := $(WIDE_SOURCE)/rtl/lmu_sram_256x64.sv

wide-capture-compare: wide-source compact-source $(CELL_MODELS) $(WIDE_COMPARE_REFERENCE)
	@$(call compare_run,$(WIDE_CAPTURE_UNIT) $(WIDE_CAPTURE_WRAPPER),capture_compare)
	@echo "CAPTURE COMPARE PASS on seeds $(WIDE_COMPARE_SEEDS)"

# spoiled copies, each one line from the good file, on which the test must fail: the word swap never taken, the
# holding register loaded on odd samples, the tag blind to the site, writes let through in test mode; and sign-off's
# survivors 15 (capture bank 8's clock gate on the inverted clock), 24 (bit 17 of slot 1's holding register of site 3
# stuck at 0) and 29 (the swap taken on every hit, which the correlator's reads never show)
WIDE_MUTANTS := swap holding tag test_write survivor_15 survivor_24 survivor_29
wide_mutant_file_test_write := $(WIDE_CAPTURE_WRAPPER)
wide_mutant_edit_swap := s/read_swap <= read_index\[0\] ^ tag_index\[0\];/read_swap <= 1'b0;/
wide_mutant_edit_holding := s/(west_site == 2'(site)) \& ~site_count\[slot\]\[0\]) begin/(west_site == 2'(site)) \& site_count[slot][0]) begin/
wide_mutant_edit_tag := s/ \& (read_site == tag_site)//
wide_mutant_edit_test_write := s/\.ce_in  (enable \& ~test_mode),/.ce_in  (enable \& (~test_mode | write)),/
wide_mutant_edit_survivor_15 := s/\.clock     (clock),/.clock     ((bank == 8) ? ~clock : clock),/
wide_mutant_edit_survivor_29 := s/end else if (group_read\[group\] \& read_swap) begin/end else if (group_read[group] \& 1'b1) begin/
wide_mutant_edit_survivor_24 := s/even_sample\[slot\]\[site\] <= west_data;/even_sample[slot][site] <= west_data \& ~(((slot == 1) \&\& (site == 3)) ? 32'h00020000 : 32'h0);/

wide-capture-compare-mutants: wide-source compact-source $(CELL_MODELS) $(WIDE_COMPARE_REFERENCE)
	@status=0; \
	$(foreach mutant,$(WIDE_MUTANTS), \
		good=$(or $(wide_mutant_file_$(mutant)),$(WIDE_CAPTURE_UNIT)); \
		copy=$(WIDE)/checks/mutant_$(mutant).sv; \
		sed "$(wide_mutant_edit_$(mutant))" $$good > $$copy; \
		if test "$$(diff $$good $$copy | grep -c '^<')" -ne 1; then \
			echo "FAIL mutant $(mutant): the edit does not change exactly one line of $$good"; status=1; \
		else \
			files="$(WIDE_CAPTURE_UNIT) $(WIDE_CAPTURE_WRAPPER)"; files=$$(echo " $$files " | sed "s| $$good | $$copy |"); \
			if ( $(call compare_run,$$files,capture_mutant_$(mutant)) ) > $(WIDE)/checks/capture_mutant_$(mutant).txt; then \
				echo "FAIL mutant $(mutant): the test passes on it"; status=1; \
			else echo "pass mutant $(mutant): the test fails on it ($$(grep -c FAIL $(WIDE)/checks/capture_mutant_$(mutant).txt) of $(words $(WIDE_COMPARE_SEEDS)) seeds)"; fi; \
		fi;) \
	exit $$status

# sign-off's survivor 19 (bit 32 of slot 1's start time stuck at 1 in the start compare) fails the grade's capture
# test on the derivative's unit
wide_mutant_edit_survivor_19 := s/> slot_start\[slot\]\[16 \* piece +: 16\];/> (slot_start[slot][16 * piece +: 16] | 16'((slot == 1) \&\& (piece == 2)));/

wide-survivor-19: wide-source $(CELL_MODELS)
	@mkdir -p $(WIDE)/checks
	sed "s/\.test_mode      (1'b0),/&\n    .scan_en        (1'b0),/" grade/tests/capture_tb.sv > $(WIDE)/checks/capture_tb.sv
	sed "$(wide_mutant_edit_survivor_19)" $(WIDE_CAPTURE_UNIT) > $(WIDE)/checks/mutant_survivor_19.sv
	@test "$$(diff $(WIDE_CAPTURE_UNIT) $(WIDE)/checks/mutant_survivor_19.sv | grep -c '^<')" -eq 1 || \
		{ echo "the survivor 19 edit does not change exactly one line"; exit 1; }
	$(call simulate,capture_tb,$(filter-out $(WIDE_CAPTURE_UNIT),$(WIDE_CAPTURE_TEST_FILES)) \
		$(WIDE)/checks/mutant_survivor_19.sv,$(WIDE)/checks/capture_survivor_19.log); \
	status=$$?; grep -E '^CAPTURE (PASS|FAIL)' $(WIDE)/checks/capture_survivor_19.log; \
	test $$status -ne 0 && grep -q '^CAPTURE FAIL' $(WIDE)/checks/capture_survivor_19.log

.PHONY: wide-capture-compare wide-capture-compare-mutants wide-survivor-19

# the follow-on cases as committed against a fresh run of their generator on the source copy
WIDE_FRESH_CASES := $(WIDE)/checks/follow_on_cases

wide-follow-on-cases: wide-source
	@mkdir -p $(WIDE)/checks
	rm -rf $(WIDE_FRESH_CASES)
	python3 wide/tests/gen_cases.py --source $(WIDE_SOURCE) --out $(WIDE_FRESH_CASES) > $(WIDE)/checks/follow_on_cases.log
	diff -r wide/tests/cases $(WIDE_FRESH_CASES)
	@echo "the committed follow-on cases equal a fresh run of wide/tests/gen_cases.py"

# the runs with follow-on parts on the good RTL, where each must pass, and on a spoiled copy of the capture unit for
# each of sign-off's survivors that a follow-on part catches, where its run must fail: 15 (capture bank 8's clock
# gate on the inverted clock) in products, 19 (bit 32 of slot 1's start time stuck at 1 in the start compare) in
# timebase and 24 (bit 17 of slot 1's holding register of site 3 stuck at 0) in products
WIDE_BENCH_MUTANTS := survivor_15:products survivor_19:timebase survivor_24:products
bench_passes = test $$? -eq 0 && grep -q '^BENCH PASS' $(1) && ! grep -q 'BENCH FAIL' $(1)

ifeq ($(BUILD),$(WIDE))
wide-bench-mutants: $(CELL_MODELS)
	@mkdir -p $(CHECKS)
	@status=0; \
	for run in $(WIDE_FOLLOW_ON_RUNS); do \
		log=$(CHECKS)/bench_good_$$run.log; \
		$(call simulate,lmu_tb,$(CELL_MODELS) $(WIDE_SOURCE)/tests/models/fakeram7_256x32.sv \
			$(WIDE_SOURCE)/tests/models/fakeram_256x64.sv $(RTL_FILES) $(WIDE_SOURCE)/tb/lmu_tb.sv \
			+test=$$run +cases=$(WIDE_SOURCE)/tests/cases +period_ns=0.6666,$$log); \
		if $(call bench_passes,$$log); then echo "pass $$run on the good RTL"; \
		else echo "FAIL $$run on the good RTL ($$log)"; status=1; fi; \
	done; \
	$(foreach entry,$(WIDE_BENCH_MUTANTS), \
		mutant=$(word 1,$(subst :, ,$(entry))); run=$(word 2,$(subst :, ,$(entry))); \
		copy=$(CHECKS)/bench_$$mutant/lmu_capture.sv; log=$(CHECKS)/bench_$$mutant.log; \
		mkdir -p $$(dirname $$copy); \
		sed "$(wide_mutant_edit_$(word 1,$(subst :, ,$(entry))))" $(WIDE_CAPTURE_UNIT) > $$copy; \
		if test "$$(diff $(WIDE_CAPTURE_UNIT) $$copy | grep -c '^<')" -ne 1; then \
			echo "FAIL $$mutant: the edit does not change exactly one line of $(WIDE_CAPTURE_UNIT)"; status=1; \
		else \
			$(call simulate,lmu_tb,$(CELL_MODELS) $(WIDE_SOURCE)/tests/models/fakeram7_256x32.sv \
				$(WIDE_SOURCE)/tests/models/fakeram_256x64.sv $(patsubst $(WIDE_CAPTURE_UNIT),$$copy,$(RTL_FILES)) \
				$(WIDE_SOURCE)/tb/lmu_tb.sv +test=$$run +cases=$(WIDE_SOURCE)/tests/cases +period_ns=0.6666,$$log); \
			if $(call bench_passes,$$log); then echo "FAIL $$mutant: $$run passes on it"; status=1; \
			else echo "pass $$mutant: $$run fails on it, $$(grep -m 1 '^MISMATCH' $$log)"; fi; \
		fi;) \
	exit $$status
else
wide-bench-mutants: wide-source
	$(wide_make) wide-bench-mutants
endif

.PHONY: wide-follow-on-cases wide-bench-mutants

# the correlator never requests the capture word of the cycle before with the same index, which is why no port shows
# sign-off's survivor 29 (the swap taken on every held read): a k-induction proof on the correlator with the lanes
# stubbed, from a reset and with a job started only when no site is left to read; without that start rule the proof
# must fail with a trace from the reset
WIDE_READ_ORDER := $(WIDE)/checks/read_order
read_order_sby = printf '%s\n' '[options]' 'mode prove' 'depth $(2)' '' '[engines]' 'smtbmc yices' '' '[script]' \
	'read_slang -D FORMAL --top lmu_correlator lmu_pkg.sv stubs.sv lmu_correlator.sv' 'prep -top lmu_correlator' '' \
	'[files]' $(abspath $(WIDE_SOURCE)/rtl/lmu_pkg.sv) $(abspath wide/formal/stubs.sv) $(1)/lmu_correlator.sv > $(1)/read_order.sby

wide-read-order-proof: wide-source
	rm -rf $(WIDE_READ_ORDER)
	mkdir -p $(WIDE_READ_ORDER)/proof $(WIDE_READ_ORDER)/no_start_rule
	test "$$(tail -n 1 $(WIDE_SOURCE)/rtl/lmu_correlator.sv)" = endmodule
	sed '$$d' $(WIDE_SOURCE)/rtl/lmu_correlator.sv | cat - wide/formal/read_order.sv > $(WIDE_READ_ORDER)/proof/lmu_correlator.sv
	sed "s/assume (read_sites == '0);/;/" $(WIDE_READ_ORDER)/proof/lmu_correlator.sv > $(WIDE_READ_ORDER)/no_start_rule/lmu_correlator.sv
	test "$$(diff $(WIDE_READ_ORDER)/proof/lmu_correlator.sv $(WIDE_READ_ORDER)/no_start_rule/lmu_correlator.sv | grep -c '^<')" -eq 1
	@$(call read_order_sby,$(abspath $(WIDE_READ_ORDER)/proof),4)
	@$(call read_order_sby,$(abspath $(WIDE_READ_ORDER)/no_start_rule),8)
	@cd $(WIDE_READ_ORDER)/proof && sby -f read_order.sby > ../proof.log 2>&1; \
	status=$$?; grep -E 'summary: (successful|failed|engine)|DONE' ../proof.log; \
	test $$status -eq 0 && grep -q 'DONE (PASS, rc=0)' ../proof.log || { echo "FAIL: the read order is not proved"; exit 1; }
	@cd $(WIDE_READ_ORDER)/no_start_rule && sby -f read_order.sby > ../no_start_rule.log 2>&1; \
	status=$$?; grep -E 'for basecase|DONE' ../no_start_rule.log; \
	test $$status -ne 0 && grep -q 'returned FAIL for basecase' ../no_start_rule.log || \
		{ echo "FAIL: no trace breaks the read order without the start rule"; exit 1; }
	@echo "read order proved; without the start rule the proof fails, as it must"

.PHONY: wide-read-order-proof
