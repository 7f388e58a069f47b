include tools/tools.mk

SHELL := bash
OPENROAD := openroad
SIGNOFF := signoff

TOP := lmu
BUILD := build/$(TOP)
DESIGN := design.json

RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN)'))['files']))" 2>/dev/null)
RTL_INCLUDE ?= rtl

# kit
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VT_FLAVOURS := LVT RVT SLVT
MACROS := fakeram7_256x32 fakeram_256x64
SLOW_CELL_LIBS := $(foreach vt,$(VT_FLAVOURS), \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
export SLOW_LIBS := $(SLOW_CELL_LIBS) $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
FAST_CELL_LIBS := $(foreach vt,$(VT_FLAVOURS), \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib)
export FAST_LIBS := $(FAST_CELL_LIBS)
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

export BUILD_DIR := $(BUILD)
export FUNC_SDC := constraints/func.sdc
export SHIFT_SDC := constraints/shift.sdc
export NETLIST := $(BUILD)/synth/$(TOP).v
# a grade's own flow settings (flow/NAME/setup.tcl), which flow/setup.tcl reads last
FLOW_SETUP ?=
export FLOW_SETUP
FLOW_GRADE_FILES := $(if $(FLOW_SETUP),$(wildcard $(dir $(FLOW_SETUP))*.tcl))

.PHONY: all synth floorplan place cts route eco check-floorplan image early clean FORCE
all: eco

# content stamps
# A stamp is rewritten only when the sum of its inputs changes, so a checkout laid anew over an old build rebuilds nothing.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) | cut -c1-64; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

SYNTH_INPUTS := $(RTL_FILES) tools/synth.tcl tools/tools.mk $(FUNC_SDC)
FLOORPLAN_INPUTS := $(BUILD)/synth.sum flow/setup.tcl flow/floorplan.tcl flow/scan.tcl flow/pdn.tcl $(FUNC_SDC) \
	$(FLOW_GRADE_FILES)
PLACE_INPUTS := $(BUILD)/floorplan.sum flow/setup.tcl flow/place.tcl flow/scan.tcl flow/spares.tcl $(FUNC_SDC) \
	$(FLOW_GRADE_FILES)
CTS_INPUTS := $(BUILD)/place.sum flow/setup.tcl flow/cts.tcl $(FUNC_SDC) $(FLOW_GRADE_FILES)
ROUTE_INPUTS := $(BUILD)/cts.sum flow/setup.tcl flow/route.tcl $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_GRADE_FILES)
ECO_INPUTS := $(BUILD)/route.sum flow/setup.tcl flow/eco.tcl $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_GRADE_FILES)

$(BUILD)/synth.sum: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(TOP) $(SYNTH_EFFORT) $(SLOW_LIBS))
$(BUILD)/floorplan.sum: $(BUILD)/synth.sum FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS))
$(BUILD)/place.sum: $(BUILD)/floorplan.sum FORCE
	$(call stamp,$(PLACE_INPUTS),)
$(BUILD)/cts.sum: $(BUILD)/place.sum FORCE
	$(call stamp,$(CTS_INPUTS),)
$(BUILD)/route.sum: $(BUILD)/cts.sum FORCE
	$(call stamp,$(ROUTE_INPUTS),)
$(BUILD)/eco.sum: $(BUILD)/route.sum FORCE
	$(call stamp,$(ECO_INPUTS),)

# synthesis
synth: $(NETLIST)
$(NETLIST): $(BUILD)/synth.sum
	@test -n "$(RTL_FILES)" || { echo "no RTL files: $(DESIGN) is missing or lists none"; exit 1; }
	@mkdir -p $(BUILD)/synth
	TOP=$(TOP) RTL_FILES="$(RTL_FILES)" RTL_INCLUDE=$(RTL_INCLUDE) SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_SDC=$(FUNC_SDC) \
	SYNTH_NETLIST=$@.new SYNTH_REPORTS=$(BUILD)/synth $(call run_synthesis,$(BUILD)/synth/synth.log)
	mv $@.new $@

# The build folders of releases 1.1 and 1.3 get their databases from their ECO stages (eco/offset.mk,
# status/status.mk), never from these rules, also in the sub-makes that run release 1.0's checks on them. The
# 1.5 GHz grade (grade/lmu_1500.mk) uses them.
ifeq ($(filter $(BUILD),build/$(TOP)_offset build/$(TOP)_1500_status),)
# floorplan, scan flops and power grid
floorplan: $(BUILD)/floorplan.odb
$(BUILD)/floorplan.odb: $(BUILD)/floorplan.sum $(NETLIST)
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(call run_layout,flow/floorplan.tcl,$(BUILD)/logs/floorplan.log)

# placement and scan stitching
place: $(BUILD)/place.odb
$(BUILD)/place.odb: $(BUILD)/place.sum $(BUILD)/floorplan.odb
	$(call run_layout,flow/place.tcl,$(BUILD)/logs/place.log)

# clock trees with the sram schedule
cts: $(BUILD)/cts.odb
$(BUILD)/cts.odb: $(BUILD)/cts.sum $(BUILD)/place.odb
	$(call run_layout,flow/cts.tcl,$(BUILD)/logs/cts.log)

# global and detailed routing
route: $(BUILD)/route.odb
$(BUILD)/route.odb: $(BUILD)/route.sum $(BUILD)/cts.odb
	$(call run_layout,flow/route.tcl,$(BUILD)/logs/route.log)

# ECO stage for the last timing misses on the routed database
eco: $(BUILD)/eco.odb
$(BUILD)/eco.odb: $(BUILD)/eco.sum $(BUILD)/route.odb
	$(call run_layout,flow/eco.tcl,$(BUILD)/logs/eco.log)

endif

# checks and pictures
check-floorplan: $(BUILD)/place.odb
	STAGE=floorplan $(call run_report,scripts/check_floorplan.tcl,$(BUILD)/reports/check_floorplan.txt); \
	floorplan=$$?; \
	STAGE=place $(call run_report,scripts/check_floorplan.tcl,$(BUILD)/reports/check_place.txt); \
	place=$$?; \
	grep -h -E '^(pass|FAIL|PASS)' $(BUILD)/reports/check_floorplan.txt $(BUILD)/reports/check_place.txt; \
	test $$floorplan -eq 0 -a $$place -eq 0

STAGE ?= place
image: $(BUILD)/$(STAGE).odb
	STAGE=$(STAGE) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit scripts/layout_image.tcl > $(BUILD)/logs/image_$(STAGE).log 2>&1

# the sign-off configuration of the design in BUILD
SIGNOFF_CONFIG ?= $(TOP)
early: $(BUILD)/place.odb
	$(SIGNOFF) run signoff/$(SIGNOFF_CONFIG).toml --early $(BUILD)/place.def --out build/signoff/$(SIGNOFF_CONFIG).early

clean:
	rm -rf $(BUILD)

# hand-off layout: the routed DEF and the merged GDS
FINAL := $(BUILD)/final
PYTHON ?= $(or $(PYTHON_EXE),python3)
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

gds: $(FINAL)/$(TOP).gds
ifeq ($(filter $(BUILD),build/$(TOP)_offset build/$(TOP)_1500_status),)
$(FINAL)/$(TOP).gds: $(BUILD)/eco.odb scripts/def_to_gds.py
	@mkdir -p $(FINAL)
	cp $(BUILD)/eco.def $(FINAL)/$(TOP).def
	LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" GDS_FILES="$(CELL_GDS)" \
	$(PYTHON) scripts/def_to_gds.py $(FINAL)/$(TOP).def $@.new $(PLATFORM_DIR)/KLayout/asap7.lyt
	mv $@.new $@
endif

# the whole sign-off run and the project's own scripts on the same database (SIGNOFF_FLAGS: --record, --release)
SIGNOFF_FLAGS ?=
signoff:
	scripts/signoff.sh lmu_1500_wide $(SIGNOFF_FLAGS)

# release 1.5's whole sign-off on the compact database
signoff-release-1.5:
	scripts/signoff.sh lmu_1500_compact $(SIGNOFF_FLAGS)

# release 1.4.1's whole sign-off on the low-power database
signoff-release-1.4.1:
	scripts/signoff.sh lmu_1500_lp $(SIGNOFF_FLAGS)

# release 1.3's whole sign-off on the ECO database of the 1.5 GHz grade
signoff-release-1.3:
	scripts/signoff.sh lmu_1500_status $(SIGNOFF_FLAGS)

# release 1.2's whole sign-off on the grade's database
signoff-release-1.2:
	scripts/signoff.sh lmu_1500 $(SIGNOFF_FLAGS)

# release 1.1's whole sign-off on the ECO database
signoff-release-1.1:
	scripts/signoff.sh lmu_offset $(SIGNOFF_FLAGS)

# release 1.0's whole sign-off on its own database
signoff-release-1.0:
	scripts/signoff.sh lmu $(SIGNOFF_FLAGS)

# hold-buffer share of the final netlist
hold-share: $(FINAL)/$(TOP).gds
	$(call run_report,scripts/hold_share.tcl,$(BUILD)/reports/hold_share.txt); \
	status=$$?; grep -E '^(hold|pass|FAIL)' $(BUILD)/reports/hold_share.txt; \
	test $$status -eq 0 && grep -q '^pass' $(BUILD)/reports/hold_share.txt

# area breakdown of the final layout: floorplan, keep-outs, cells by kind and unit, open area and routing demand by
# region, from a global route of the final placement
area-breakdown: $(FINAL)/$(TOP).gds scripts/area_breakdown.tcl
	AREA_DEF=$(FINAL)/$(TOP).def AREA_REPORT=$(BUILD)/reports/area_breakdown.txt \
	$(call run_report,scripts/area_breakdown.tcl,$(BUILD)/logs/area_breakdown.log); \
	status=$$?; grep -E '^ *(die|core|macros|functional cells|FAIL)' $(BUILD)/reports/area_breakdown.txt; \
	test $$status -eq 0 && ! grep -q '^FAIL' $(BUILD)/reports/area_breakdown.txt

# first-entry changes of the committed timing models between two releases (integration notes)
OLD_VIEWS ?= views/lmu_1500_compact
NEW_VIEWS ?= views/lmu_1500_wide
view-changes: scripts/view_changes.py
	python3 scripts/view_changes.py $(OLD_VIEWS)/$(TOP)_ss.lib $(OLD_VIEWS)/$(TOP)_ff.lib \
		$(NEW_VIEWS)/$(TOP)_ss.lib $(NEW_VIEWS)/$(TOP)_ff.lib --old-name $(notdir $(OLD_VIEWS)) --new-name $(notdir $(NEW_VIEWS))

# clock arrivals and sram slack on the final database, one corner and mode a session, and the skew table
CLOCK_SESSIONS := ss_func ff_func ss_shift ff_shift
CLOCK_REPORTS := $(foreach session,$(CLOCK_SESSIONS),$(BUILD)/reports/clock_$(session).tsv)
$(BUILD)/reports/clock_%.tsv: $(BUILD)/eco.odb scripts/clock_report.tcl flow/setup.tcl $(FUNC_SDC) $(SHIFT_SDC)
	STAGE=eco CORNER=$(word 1,$(subst _, ,$*)) MODE=$(word 2,$(subst _, ,$*)) CLOCK_REPORT=$@.new \
	$(call run_report,scripts/clock_report.tcl,$(BUILD)/logs/clock_$*.log)
	mv $@.new $@

SKEW_TABLE := doc/skew_table.rst
# the table names its layout by the stamp of the flow's inputs, so that a rebuild of the same inputs gives the same table
# SRAM_WINDOW: a grade's own SRAM offset window, EARLY,LATE in ps
SRAM_WINDOW ?=
# CLOCK_PENDING_PREFIX: the prefix of a design's own rows of missed clock limits in signoff/pending
CLOCK_PENDING_PREFIX ?=
skew_table = python3 scripts/skew_table.py $(if $(SRAM_WINDOW),--window=$(SRAM_WINDOW)) \
	$(if $(CLOCK_PENDING_PREFIX),--prefix=$(CLOCK_PENDING_PREFIX)) "ECO-stage database of build stamp $$(cut -c1-12 $(BUILD)/eco.sum)" \
	$(BUILD)/reports/clock_ss_func.tsv $(BUILD)/reports/clock_ff_func.tsv $(BUILD)/reports/clock_ss_shift.tsv \
	$(BUILD)/reports/clock_ff_shift.tsv $(1) signoff/pending

clock-report: $(CLOCK_REPORTS) scripts/skew_table.py signoff/pending
	$(call skew_table,$(BUILD)/reports/skew_table.rst); \
	status=$$?; \
	if cmp -s $(BUILD)/reports/skew_table.rst $(SKEW_TABLE); then \
		echo "pass skew_table: $(SKEW_TABLE) equals the table of this database"; \
	else echo "FAIL skew_table: $(SKEW_TABLE) differs from $(BUILD)/reports/skew_table.rst"; status=1; fi; \
	exit $$status

# renew the committed table from this database
skew-table: $(CLOCK_REPORTS) scripts/skew_table.py signoff/pending
	$(call skew_table,$(SKEW_TABLE))

# worst slack of each mode and corner, against the pending list
# HOLD_FLOOR: a grade's floor for hold at FF, in ps
HOLD_FLOOR ?=
check-slack: $(CLOCK_REPORTS) scripts/check_slack.py
	python3 scripts/check_slack.py --design=$(SIGNOFF_CONFIG) $(if $(HOLD_FLOOR),--hold-floor=$(HOLD_FLOOR)) \
		signoff/pending $(CLOCK_REPORTS)

# the final database: constraints, endpoints, macros, supplies and wires
check-routed: $(BUILD)/eco.odb scripts/check_routed.tcl
	STAGE=eco $(call run_report,scripts/check_routed.tcl,$(BUILD)/logs/check_routed.log); \
	status=$$?; grep -E '^(pass|FAIL|check_routed)' $(BUILD)/logs/check_routed.log; \
	if test -f $(BUILD)/reports/eco_drc.rpt && test ! -s $(BUILD)/reports/eco_drc.rpt; then \
		echo "pass router_clean: the router's report of the final routing lists no violation"; \
	else echo "FAIL router_clean: $(BUILD)/reports/eco_drc.rpt is missing or lists violations"; status=1; fi; \
	exit $$status

# continuous integration
ci:
	scripts/ci.sh

.PHONY: area-breakdown view-changes gds signoff signoff-release-1.4.1 signoff-release-1.3 signoff-release-1.0 signoff-release-1.1 signoff-release-1.2 signoff-release-1.5 ci hold-share clock-report skew-table check-slack check-routed

include tools/checks.mk
include handoff.mk
include tools/eco.mk
include eco/offset.mk
include eco/targets.mk
include grade/lmu_1500.mk
include status/status.mk
include lp/lp.mk
include tools/lp.mk
include compact/compact.mk
include wide/wide.mk
