# ECO for search offsets on release 1.0's final database
# Release 1.0 is built by the rules above, unchanged. The patched RTL and testbench live in a copy under
# build/lmu_offset/src, synthesized by the same rule with BUILD pointed at build/lmu_offset. The layout stages
# are the scripts in eco/, each saving its database, and the last one is release 1.0's own ECO stage for any
# timing miss left after routing.
OFFSET := build/lmu_offset
OFFSET_SOURCE := $(OFFSET)/src
OFFSET_DESIGN := eco/design.json
OFFSET_PATCH := eco/offset.patch
OFFSET_PLAN := $(OFFSET)/plan
RELEASE_DB := build/$(TOP)/eco.odb

# the same targets as release 1.0's, on the ECO's database, which release 1.0's rules leave alone there; what
# derives from the ECO's database is removed whenever the database is rebuilt
OFFSET_VARIABLES := BUILD=$(OFFSET) DESIGN=$(OFFSET_DESIGN) RTL_INCLUDE=$(OFFSET_SOURCE)/rtl \
	SKEW_TABLE=doc/skew_table_offset.rst XPROP_BENCH=$(OFFSET_SOURCE)/tests/xprop_tb.sv \
	SCAN_BENCH=$(OFFSET_SOURCE)/tests/scan_shift_tb.sv
offset_make = $(MAKE) --no-print-directory $(OFFSET_VARIABLES)

OFFSET_SOURCE_INPUTS := $(RTL_FILES) tb/lmu_tb.sv tests/gen_cases.py tests/xprop_tb.sv tests/scan_shift_tb.sv \
	$(wildcard tests/models/*.sv) $(wildcard model/*.py) design.json $(OFFSET_PATCH)
IMPORT_INPUTS := $(BUILD)/eco.sum $(OFFSET)/synth.sum eco/cones.py eco/import.tcl eco/common.tcl flow/setup.tcl \
	eco/offset.mk tools/eco.mk tools/eco_difference.py
ECO_PLACE_INPUTS := $(OFFSET)/import.sum eco/place.tcl
ECO_SCAN_INPUTS := $(OFFSET)/eco_place.sum eco/scan.tcl $(FUNC_SDC)
ECO_CLOCK_INPUTS := $(OFFSET)/eco_scan.sum eco/clock.tcl
ECO_REPAIR_INPUTS := $(OFFSET)/eco_clock.sum eco/repair.tcl $(FUNC_SDC) $(SHIFT_SDC)
ECO_ROUTE_INPUTS := $(OFFSET)/eco_repair.sum eco/route.tcl
ECO_FINAL_INPUTS := $(OFFSET)/route.sum flow/eco.tcl $(FUNC_SDC) $(SHIFT_SDC)

.PHONY: offset offset-source offset-layout offset-import-round

# a stage that fails leaves no database behind for the next call to take as built
.DELETE_ON_ERROR:
offset:
	$(MAKE) --no-print-directory gds
	$(MAKE) --no-print-directory offset-source
	$(MAKE) --no-print-directory BUILD=$(OFFSET) DESIGN=$(OFFSET_DESIGN) RTL_INCLUDE=$(OFFSET_SOURCE)/rtl synth
	$(MAKE) --no-print-directory offset-layout

# patched copy of the RTL and testbench, and the testbench's cases from the patched generator
offset-source: $(OFFSET)/source.done
$(OFFSET)/source.sum: FORCE
	$(call stamp,$(OFFSET_SOURCE_INPUTS),source)
$(OFFSET)/source.done: $(OFFSET)/source.sum
	rm -rf $(OFFSET_SOURCE)
	mkdir -p $(OFFSET_SOURCE) $(OFFSET)/logs
	cp -r rtl tb tests model design.json $(OFFSET_SOURCE)/
	patch -s -d $(OFFSET_SOURCE) -p1 < $(OFFSET_PATCH)
	cd $(OFFSET_SOURCE) && python3 tests/gen_cases.py > $(CURDIR)/$(OFFSET)/logs/cases.log
	touch $@

ifneq ($(BUILD),$(OFFSET))
offset-layout: $(OFFSET)/final/$(TOP).gds

$(OFFSET)/import.sum: FORCE
	$(call stamp,$(IMPORT_INPUTS),$(SLOW_LIBS))
$(OFFSET)/eco_place.sum: $(OFFSET)/import.sum FORCE
	$(call stamp,$(ECO_PLACE_INPUTS),)
$(OFFSET)/eco_scan.sum: $(OFFSET)/eco_place.sum FORCE
	$(call stamp,$(ECO_SCAN_INPUTS),)
$(OFFSET)/eco_clock.sum: $(OFFSET)/eco_scan.sum FORCE
	$(call stamp,$(ECO_CLOCK_INPUTS),)
$(OFFSET)/eco_repair.sum: $(OFFSET)/eco_clock.sum FORCE
	$(call stamp,$(ECO_REPAIR_INPUTS),)
$(OFFSET)/route.sum: $(OFFSET)/eco_repair.sum FORCE
	$(call stamp,$(ECO_ROUTE_INPUTS),)
$(OFFSET)/eco.sum: $(OFFSET)/route.sum FORCE
	$(call stamp,$(ECO_FINAL_INPUTS),)

offset_layout = BUILD_DIR=$(OFFSET) RELEASE_DB=$(RELEASE_DB) ECO_PLAN=$(OFFSET_PLAN)/plan.txt \
	$(call run_layout,$(1),$(OFFSET)/logs/$(basename $(notdir $(1))).log)

# difference, plan and import
# A random simulation of both netlists lists the endpoints whose function changed. It can miss a change that
# shows only under a rare condition, so the imported netlist is checked against the patched one in rounds: a
# point that still differs joins the list and the import starts again from release 1.0's database. It ends when
# the check proves the two netlists equal.
IMPORT_ROUNDS := 40
$(OFFSET)/eco_import.odb: $(OFFSET)/import.sum $(RELEASE_DB)
	@mkdir -p $(OFFSET_PLAN) $(OFFSET)/logs $(OFFSET)/reports
	python3 eco/cones.py compare $(NETLIST) $(OFFSET)/synth/$(TOP).v $(OFFSET_PLAN)/simulation.txt $(SLOW_LIBS)
	grep -v '^#' $(OFFSET_PLAN)/simulation.txt > $(OFFSET_PLAN)/points.txt
	@for round in $$(seq 1 $(IMPORT_ROUNDS)); do \
		$(MAKE) --no-print-directory offset-import-round || exit 1; \
		if ! grep -q -v '^#' $(OFFSET_PLAN)/check.txt; then \
			echo "import round $$round: the imported netlist is equal to the patched one" | tee $(OFFSET)/reports/eco_rounds.txt; \
			exit 0; \
		fi; \
		echo "import round $$round: $$(grep -c -v '^#' $(OFFSET_PLAN)/check.txt) more points differ"; \
		grep -v '^#' $(OFFSET_PLAN)/check.txt >> $(OFFSET_PLAN)/points.txt; \
	done; \
	echo "the imported netlist still differs from the patched one after $(IMPORT_ROUNDS) rounds"; exit 1

# one round of plan, import and check, called by the rule above
offset-import-round:
	python3 eco/cones.py $(NETLIST) $(OFFSET)/synth/$(TOP).v $(OFFSET_PLAN)/points.txt \
		$(OFFSET_PLAN)/plan.txt $(OFFSET)/reports/eco_plan.txt > /dev/null
	$(call offset_layout,eco/import.tcl)
	$(call eco_difference,$(OFFSET)/synth/$(TOP).v,$(OFFSET)/eco_import.v,$(OFFSET_PLAN)/check.txt)

$(OFFSET)/eco_place.odb: $(OFFSET)/eco_place.sum $(OFFSET)/eco_import.odb
	$(call offset_layout,eco/place.tcl)

$(OFFSET)/eco_scan.odb: $(OFFSET)/eco_scan.sum $(OFFSET)/eco_place.odb
	$(call offset_layout,eco/scan.tcl)

$(OFFSET)/eco_clock.odb: $(OFFSET)/eco_clock.sum $(OFFSET)/eco_scan.odb
	$(call offset_layout,eco/clock.tcl)

$(OFFSET)/eco_repair.odb: $(OFFSET)/eco_repair.sum $(OFFSET)/eco_clock.odb
	$(call offset_layout,eco/repair.tcl)

$(OFFSET)/route.odb: $(OFFSET)/route.sum $(OFFSET)/eco_repair.odb
	$(call offset_layout,eco/route.tcl)

# the last timing misses, by release 1.0's ECO stage; what was derived from the old database goes with it
$(OFFSET)/eco.odb: $(OFFSET)/eco.sum $(OFFSET)/route.odb
	rm -rf $(OFFSET)/route.v $(OFFSET)/route_functional.v $(OFFSET)/reports/clock_*.tsv $(OFFSET)/handoff \
		$(OFFSET)/checks
	$(call offset_layout,flow/eco.tcl)

$(OFFSET)/final/$(TOP).gds: $(OFFSET)/eco.odb scripts/def_to_gds.py
	@mkdir -p $(OFFSET)/final
	cp $(OFFSET)/eco.def $(OFFSET)/final/$(TOP).def
	LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" GDS_FILES="$(CELL_GDS)" \
	$(PYTHON) scripts/def_to_gds.py $(OFFSET)/final/$(TOP).def $@.new $(PLATFORM_DIR)/KLayout/asap7.lyt
	mv $@.new $@
endif
