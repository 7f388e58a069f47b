# release 1.1's checks, views and hand-off, on the database that eco/offset.mk builds
# They stay out of the stages' stamps, so that a change here leaves the database's build stamp alone.

# frozen table of the ECO's sign-off configuration, generated from the import and compared in make signoff
OFFSET_FROZEN := signoff/lmu_offset_frozen.toml
offset-frozen-table: $(OFFSET)/eco_import.odb eco/frozen_table.py
	python3 eco/frozen_table.py $(OFFSET)/reports/eco_removed_cells.txt $(OFFSET_PLAN)/plan.txt $(OFFSET_FROZEN)
offset-frozen-check: $(OFFSET)/eco_import.odb eco/frozen_table.py
	@python3 eco/frozen_table.py $(OFFSET)/reports/eco_removed_cells.txt $(OFFSET_PLAN)/plan.txt \
		$(OFFSET)/reports/frozen_table.toml
	@if cmp -s $(OFFSET)/reports/frozen_table.toml $(OFFSET_FROZEN); then \
		echo "pass frozen_table: $(OFFSET_FROZEN) equals the table of this ECO"; \
	else echo "FAIL frozen_table: $(OFFSET_FROZEN) differs from $(OFFSET)/reports/frozen_table.toml"; exit 1; fi

# floorplan and scan check on the repaired ECO database, before fill
offset-check-floorplan: $(OFFSET)/eco_repair.odb
	BUILD_DIR=$(OFFSET) STAGE=eco_repair $(call run_report,scripts/check_floorplan.tcl,$(OFFSET)/reports/check_eco.txt); \
	status=$$?; grep -h -E '^(pass|FAIL|PASS)' $(OFFSET)/reports/check_eco.txt; exit $$status

# committed abstracts of the ECO database
offset-views: offset-layout
	$(offset_make) VIEW_DIR=views/lmu_offset views-database

# release 1.0's targets on the ECO database: make offset-check-routed, offset-check-slack, offset-clock-report,
# offset-skew-table, offset-hold-share, offset-scan-shift, offset-xprop, offset-equivalence, offset-handoff-database
offset-%: offset-layout
	$(offset_make) $*

.PHONY: offset-frozen-table offset-frozen-check offset-check-floorplan offset-views

# the abstracts that sign-off's rebuilt check compares with views/lmu_offset
offset-abstracts: offset-layout
	$(offset_make) $(addprefix $(OFFSET)/handoff/,$(TOP).lef $(TOP)_ss.lib $(TOP)_ff.lib)

.PHONY: offset-abstracts


# hand-off of releases 1.1 and 1.0, each on its own database
ifeq ($(BUILD),build/$(TOP))
handoff-release-1.1: offset-handoff-database
views-release-1.1: offset-views
handoff-release-1.0: handoff-database
views-release-1.0: views-database
endif

.PHONY: handoff-release-1.1 views-release-1.1 handoff-release-1.0 views-release-1.0
