# Release 1.3: STATUS bit 16 (REPORT_WAITING) by a metal-only ECO on release 1.2's final database
# Release 1.2 is built by the grade's rules, unchanged. The patched RTL and testbench live in a copy of the
# grade's sources under build/lmu_1500_status/src, synthesized with the grade's settings as the reference for
# equivalence. The layout is one scripted stage on release 1.2's database that joins spare cells by metal.
STATUS := build/lmu_1500_status
STATUS_SOURCE := $(STATUS)/src
STATUS_DESIGN := status/design.json
STATUS_PATCHES := status/rtl.patch status/bench.patch
STATUS_VARIABLES := BUILD=$(STATUS) DESIGN=$(STATUS_DESIGN) RTL_INCLUDE=$(STATUS_SOURCE)/rtl \
	FUNC_SDC=constraints/lmu_1500/func.sdc FLOW_SETUP=flow/lmu_1500/setup.tcl \
	SKEW_TABLE=doc/skew_table_status.rst SRAM_WINDOW=-90,-45 HOLD_FLOOR=6 SIGNOFF_CONFIG=lmu_1500_status \
	XPROP_BENCH=$(STATUS_SOURCE)/tests/xprop_tb.sv SCAN_BENCH=$(STATUS_SOURCE)/tests/scan_shift_tb.sv \
	EQUIVALENCE_REGISTER_MAP=$(STATUS)/reports/eco_status_registers.txt
status_make = $(MAKE) --no-print-directory $(STATUS_VARIABLES)
RTL_SOURCE_MODELS = $(STATUS_SOURCE)/tests/models/fakeram7_256x32.sv $(STATUS_SOURCE)/tests/models/fakeram_256x64.sv

.PHONY: status status-source status-layout status-abstracts status-views status-paths status-check-floorplan \
	status-random-starts random-starts status-gds-layers

status:
	$(MAKE) --no-print-directory grade
	$(MAKE) --no-print-directory status-source
	$(status_make) synth
	$(MAKE) --no-print-directory status-layout

# patched copy: the grade's sources, then the RTL change and the testbench change, and the testbench's cases
# from the patched generator
status-source: $(STATUS)/source.done
$(STATUS)/source.sum: $(GRADE)/source.done FORCE
	$(call stamp,$(GRADE)/source.sum $(STATUS_PATCHES),status source)
$(STATUS)/source.done: $(STATUS)/source.sum
	rm -rf $(STATUS_SOURCE)
	mkdir -p $(STATUS_SOURCE) $(STATUS)/logs
	cp -r $(GRADE_SOURCE)/. $(STATUS_SOURCE)/
	patch -s -d $(STATUS_SOURCE) -p1 < status/rtl.patch
	patch -s -d $(STATUS_SOURCE) -p1 < status/bench.patch
	cd $(STATUS_SOURCE) && python3 tests/gen_cases.py > $(CURDIR)/$(STATUS)/logs/cases.log
	touch $@

ifneq ($(BUILD),$(STATUS))
status-layout: $(STATUS)/final/$(TOP).gds

# the ECO stage; what derives from its database goes whenever it is rebuilt
STATUS_ECO_INPUTS := $(GRADE)/eco.sum status/eco.tcl flow/setup.tcl flow/lmu_1500/setup.tcl \
	constraints/lmu_1500/func.sdc
$(STATUS)/eco.sum: FORCE
	$(call stamp,$(STATUS_ECO_INPUTS),$(SLOW_LIBS))
# release 1.2's routed DEF as released; the ECO starts only from a rebuild that repeats it byte for byte
RELEASE_1.2_DEF_MD5 := 6165819ac44df17b93d81a57f679bf35
$(STATUS)/eco.odb: $(STATUS)/eco.sum $(GRADE)/eco.odb
	@if test "$$(md5sum < $(GRADE)/eco.def | cut -c1-32)" != $(RELEASE_1.2_DEF_MD5); then \
		echo "FAIL release_1.2: $(GRADE)/eco.def is not release 1.2's routed DEF (md5 $(RELEASE_1.2_DEF_MD5))"; exit 1; fi
	rm -rf $(STATUS)/route.v $(STATUS)/route_functional.v $(STATUS)/reports $(STATUS)/handoff $(STATUS)/checks
	@mkdir -p $(STATUS)/logs $(STATUS)/reports
	BUILD_DIR=$(STATUS) RELEASE_DB=$(GRADE)/eco.odb FUNC_SDC=constraints/lmu_1500/func.sdc \
	FLOW_SETUP=flow/lmu_1500/setup.tcl $(call run_layout,status/eco.tcl,$(STATUS)/logs/eco.log)

$(STATUS)/final/$(TOP).gds: $(STATUS)/eco.odb scripts/def_to_gds.py
	@mkdir -p $(STATUS)/final
	cp $(STATUS)/eco.def $(STATUS)/final/$(TOP).def
	LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" GDS_FILES="$(CELL_GDS)" \
	$(PYTHON) scripts/def_to_gds.py $(STATUS)/final/$(TOP).def $@.new $(PLATFORM_DIR)/KLayout/asap7.lyt
	mv $@.new $@
endif

# setup and hold of the new paths, one corner and mode a session, after the clock reports' extraction
PATH_REPORTS := $(foreach session,$(CLOCK_SESSIONS),$(STATUS)/reports/paths_$(session).tsv)
$(STATUS)/reports/paths_%.tsv: $(STATUS)/reports/clock_%.tsv status/paths.tcl
	BUILD_DIR=$(STATUS) FUNC_SDC=constraints/lmu_1500/func.sdc FLOW_SETUP=flow/lmu_1500/setup.tcl \
	CORNER=$(word 1,$(subst _, ,$*)) MODE=$(word 2,$(subst _, ,$*)) PATH_REPORT=$@.new \
	$(call run_report,status/paths.tcl,$(STATUS)/logs/paths_$*.log)
	mv $@.new $@
status-paths: status-layout
	$(status_make) $(addprefix $(STATUS)/reports/clock_,$(addsuffix .tsv,$(CLOCK_SESSIONS)))
	$(MAKE) --no-print-directory $(PATH_REPORTS)
	python3 status/check_paths.py --hold-floor=6 $(PATH_REPORTS)

# floorplan and scan check on the ECO database
status-check-floorplan: status-layout
	BUILD_DIR=$(STATUS) STAGE=eco FUNC_SDC=constraints/lmu_1500/func.sdc FLOW_SETUP=flow/lmu_1500/setup.tcl \
	$(call run_report,scripts/check_floorplan.tcl,$(STATUS)/reports/check_eco.txt); \
	status=$$?; grep -h -E '^(pass|FAIL|PASS)' $(STATUS)/reports/check_eco.txt; exit $$status

# the abstracts that sign-off's rebuilt check compares with views/lmu_1500_status, and their committed copies
status-abstracts: status
	$(status_make) $(addprefix $(STATUS)/handoff/,$(TOP).lef $(TOP)_ss.lib $(TOP)_ff.lib)
status-views: status
	$(status_make) VIEW_DIR=views/lmu_1500_status views-database

# hand-off of release 1.3, the metal-only ECO before the low-power re-implementation of release 1.4
ifeq ($(BUILD),build/$(TOP))
handoff-release-1.3: status-handoff-database
views-release-1.3: status-views
endif

.PHONY: handoff-release-1.3 views-release-1.3

# release 1.2's targets on the ECO database: make status-check-routed, status-check-slack, status-clock-report,
# status-skew-table, status-hold-share, status-scan-shift, status-xprop, status-equivalence,
# status-handoff-database
status-%: status
	$(status_make) $*

# runs that the design's list of twelve leaves out: the new test from three more random starts, and the workload's
# random start that made room for it
STATUS_EXTRA_RUNS := report_waiting:17 report_waiting:101 report_waiting:211 workload:4
status-random-starts: status-source
	$(status_make) random-starts
random-starts: $(CELL_MODELS)
	@mkdir -p $(CHECKS)
	@failed=""; \
	for run in $(STATUS_EXTRA_RUNS); do \
		test=$${run%:*}; seed=$${run#*:}; log=$(CHECKS)/random_$${test}_$$seed.log; \
		$(call simulate_random,lmu_tb,$(CELL_MODELS) $(RTL_SOURCE_MODELS) $(RTL_FILES) $(STATUS_SOURCE)/tb/lmu_tb.sv \
			+test=$$test +cases=$(STATUS_SOURCE)/tests/cases +period_ns=0.6666,$$log,$$seed); \
		status=$$?; \
		if test $$status -eq 0 && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
			echo "pass $$test from random start $$seed"; \
		else echo "FAIL $$test from random start $$seed ($$log)"; failed="$$failed $$run"; fi; \
	done; \
	test -z "$$failed"

# layers whose shapes differ between release 1.2's GDS and the ECO's, for the mask order, against the
# specification's list (Metal-only ECO for REPORT_WAITING, Layers and targets)
STATUS_MASKS := M1 M2 M3 M4 V1 V2 V3 V4
status-gds-layers: status-layout
	$(PYTHON) scripts/gds_layers.py $(GRADE)/final/$(TOP).gds $(STATUS)/final/$(TOP).gds \
		$(PLATFORM_DIR)/KLayout/asap7.lyt > $(STATUS)/reports/gds_layers.txt
	@grep -v ' same$$' $(STATUS)/reports/gds_layers.txt
	@differ="$$(grep ' differs: ' $(STATUS)/reports/gds_layers.txt | cut -d' ' -f1 | sort | tr '\n' ' ')"; \
	planned="$$(printf '%s\n' $(STATUS_MASKS) | sort | tr '\n' ' ')"; \
	if test -n "$$differ" && test "$$differ" = "$$planned"; then echo "pass masks: $$differ differ, as planned"; \
	else echo "FAIL masks: $$differ differ, planned $$planned"; exit 1; fi
