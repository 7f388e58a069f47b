# 1.5 GHz grade: release 1.1's patched copy with the grade's own patch, built from synthesis to GDS by the stage
# rules of release 1.0 with the grade's constraints and flow settings
GRADE := build/lmu_1500
GRADE_SOURCE := $(GRADE)/src
GRADE_PATCH := grade/lmu_1500.patch
GRADE_VARIABLES := BUILD=$(GRADE) DESIGN=grade/design.json RTL_INCLUDE=$(GRADE_SOURCE)/rtl \
	FUNC_SDC=constraints/lmu_1500/func.sdc FLOW_SETUP=flow/lmu_1500/setup.tcl \
	SKEW_TABLE=doc/skew_table_1500.rst SRAM_WINDOW=-90,-45 HOLD_FLOOR=6 SIGNOFF_CONFIG=lmu_1500 \
	XPROP_BENCH=$(GRADE_SOURCE)/tests/xprop_tb.sv SCAN_BENCH=$(GRADE_SOURCE)/tests/scan_shift_tb.sv
grade_make = $(MAKE) --no-print-directory $(GRADE_VARIABLES)

.PHONY: grade grade-source grade-abstracts grade-views

grade:
	$(MAKE) --no-print-directory offset-source
	$(MAKE) --no-print-directory grade-source
	$(grade_make) gds

# patched copy: release 1.1's sources and cases, then the grade's patch
grade-source: $(GRADE)/source.done
$(GRADE)/source.sum: $(OFFSET)/source.done FORCE
	$(call stamp,$(OFFSET)/source.sum $(GRADE_PATCH),grade source)
$(GRADE)/source.done: $(GRADE)/source.sum
	rm -rf $(GRADE_SOURCE)
	mkdir -p $(GRADE_SOURCE)
	cp -r $(OFFSET_SOURCE)/. $(GRADE_SOURCE)/
	patch -s -d $(GRADE_SOURCE) -p1 < $(GRADE_PATCH)
	touch $@

# the abstracts that sign-off's rebuilt check compares with views/lmu_1500, and their committed copies
grade-abstracts: grade
	$(grade_make) $(addprefix $(GRADE)/handoff/,$(TOP).lef $(TOP)_ss.lib $(TOP)_ff.lib)
grade-views: grade
	$(grade_make) VIEW_DIR=views/lmu_1500 views-database

# release 1.0's targets on the grade's database: make grade-check-routed, grade-check-slack, grade-clock-report,
# grade-skew-table, grade-hold-share, grade-check-floorplan, grade-early, grade-scan-shift, grade-xprop,
# grade-equivalence, grade-handoff-database
grade-%: grade
	$(grade_make) $*

# hand-off of release 1.2, the 1.5 GHz grade before the ECO of release 1.3
ifeq ($(BUILD),build/$(TOP))
handoff-release-1.2: grade-handoff-database
views-release-1.2: grade-views
endif

.PHONY: handoff-release-1.2 views-release-1.2

# the grade's own unit tests: the lane's split accumulator against a plain 30-bit one, with gaps between groups,
# and the capture unit's time compares in 16-bit pieces against plain 64-bit ones
grade-lane-test: grade-source
	@mkdir -p $(GRADE)/checks
	$(call simulate,lane_tb,$(GRADE_SOURCE)/rtl/lmu_lane.sv grade/tests/lane_tb.sv,$(GRADE)/checks/lane.log); \
	status=$$?; grep -E '^LANE (PASS|FAIL)' $(GRADE)/checks/lane.log; \
	test $$status -eq 0 && grep -q '^LANE PASS' $(GRADE)/checks/lane.log

CAPTURE_TEST_FILES := $(GRADE_SOURCE)/tests/models/fakeram7_256x32.sv $(addprefix $(GRADE_SOURCE)/rtl/, \
	lmu_pkg.sv lmu_sram_256x32.sv lmu_capture.sv) grade/tests/capture_tb.sv
grade-capture-test: grade-source
	@mkdir -p $(GRADE)/checks
	$(call simulate,capture_tb,$(CAPTURE_TEST_FILES),$(GRADE)/checks/capture.log); \
	status=$$?; grep -E '^CAPTURE (PASS|FAIL)' $(GRADE)/checks/capture.log; \
	test $$status -eq 0 && grep -q '^CAPTURE PASS' $(GRADE)/checks/capture.log

.PHONY: grade-lane-test grade-capture-test
