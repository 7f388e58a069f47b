# Release 1.5: the 1.5 GHz grade re-implemented in a tenth less area (lmu_1500_compact)
# The sources are release 1.4's patched copy, unchanged. The layout is built from synthesis to GDS by the stage
# rules of release 1.0, with the grade's constraints and the flow settings of flow/lmu_1500_compact.
COMPACT := build/lmu_1500_compact
COMPACT_SOURCE := $(COMPACT)/src
COMPACT_DESIGN := compact/design.json
COMPACT_VARIABLES := BUILD=$(COMPACT) DESIGN=$(COMPACT_DESIGN) RTL_INCLUDE=$(COMPACT_SOURCE)/rtl \
	FUNC_SDC=constraints/lmu_1500/func.sdc FLOW_SETUP=flow/lmu_1500_compact/setup.tcl \
	FLOW_GRADE_FILES="$(wildcard flow/lmu_1500/*.tcl flow/lmu_1500_compact/*.tcl) views/lmu_1500_lp/lmu.lef" \
	SKEW_TABLE=doc/skew_table_compact.rst SRAM_WINDOW=-90,-45 HOLD_FLOOR=6 SIGNOFF_CONFIG=lmu_1500_compact \
	SLVT_LIMIT_PCT=12 CLOCK_PENDING_PREFIX=compact_clock_ \
	XPROP_BENCH=$(COMPACT_SOURCE)/tests/xprop_tb.sv SCAN_BENCH=$(COMPACT_SOURCE)/tests/scan_shift_tb.sv
compact_make = $(MAKE) --no-print-directory $(COMPACT_VARIABLES)

.PHONY: compact compact-source compact-abstracts compact-views

compact:
	$(MAKE) --no-print-directory status-source
	$(MAKE) --no-print-directory lp-source
	$(MAKE) --no-print-directory compact-source
	$(compact_make) gds

# release 1.4's patched copy: sources, bench and cases
compact-source: $(COMPACT)/source.done
$(COMPACT)/source.sum: $(LP)/source.done FORCE
	$(call stamp,$(LP)/source.sum,compact source)
$(COMPACT)/source.done: $(COMPACT)/source.sum
	rm -rf $(COMPACT_SOURCE)
	mkdir -p $(COMPACT_SOURCE)
	cp -r $(LP_SOURCE)/. $(COMPACT_SOURCE)/
	touch $@

# the abstracts that sign-off's rebuilt check compares with views/lmu_1500_compact, and their committed copies
compact-abstracts: compact
	$(compact_make) $(addprefix $(COMPACT)/handoff/,$(TOP).lef $(TOP)_ss.lib $(TOP)_ff.lib)
compact-views: compact
	$(compact_make) VIEW_DIR=views/lmu_1500_compact views-database

# hand-off of release 1.5, the compact outline before the wide capture banks of release 1.6
ifeq ($(BUILD),build/$(TOP))
handoff-release-1.5: compact-handoff-database
views-release-1.5: compact-views
endif

.PHONY: handoff-release-1.5 views-release-1.5

# release 1.0's targets on the compact database: make compact-check-routed, compact-check-slack,
# compact-clock-report, compact-skew-table, compact-hold-share, compact-check-floorplan, compact-early,
# compact-scan-shift, compact-xprop, compact-equivalence, compact-handoff-database, compact-synth, compact-floorplan,
# compact-place, compact-cts, compact-route, compact-image
compact-%: compact-source
	$(compact_make) $*
