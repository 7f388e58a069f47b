HANDOFF := $(BUILD)/handoff
HANDOFF_CHECKS := $(HANDOFF)/checks
HANDOFF_CORNERS := ss ff
HANDOFF_MODES := func shift
STA := sta

# committed abstracts, refreshed by make views
VIEW_DIR := views
VIEW_FILES := $(TOP).lef $(foreach corner,$(HANDOFF_CORNERS),$(TOP)_$(corner).lib)

HANDOFF_VIEWS := $(addprefix $(HANDOFF)/,$(TOP).gds $(TOP).def $(TOP).odb $(TOP).lef $(TOP).v $(TOP)_physical.v \
	$(foreach corner,$(HANDOFF_CORNERS),$(TOP)_$(corner).lib $(TOP)_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(TOP)_$(mode).sdc) skew_table.rst hold_share.txt)

# copies of the final layout and its reports
$(HANDOFF)/$(TOP).gds: $(FINAL)/$(TOP).gds
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/$(TOP).def: $(FINAL)/$(TOP).gds
	@mkdir -p $(@D)
	cp $(FINAL)/$(TOP).def $@
$(HANDOFF)/$(TOP).odb: $(BUILD)/eco.odb
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/skew_table.rst: $(SKEW_TABLE)
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/hold_share.txt: $(FINAL)/$(TOP).gds scripts/hold_share.tcl
	@mkdir -p $(@D)
	$(MAKE) --no-print-directory hold-share
	cp $(BUILD)/reports/hold_share.txt $@

# functional constraints for the timing models
# A driving cell on the clock port would be counted into every arc of the model, so the models' copy has none.
VIEW_SDC := $(HANDOFF)/func_views.sdc
$(VIEW_SDC): $(FUNC_SDC)
	@mkdir -p $(@D)
	grep -q '^set_driving_cell' $<
	sed '/^set_driving_cell/d' $< > $@

# one session a corner: SPEF, timing model and the flat block's port slacks
$(HANDOFF)/$(TOP)_%.lib $(HANDOFF)/$(TOP)_%.spef $(HANDOFF_CHECKS)/flat_%.tsv $(HANDOFF_CHECKS)/constraints_%.sdc: \
		$(BUILD)/eco.odb scripts/handoff_timing.tcl flow/setup.tcl $(VIEW_SDC)
	@mkdir -p $(HANDOFF)/logs
	CORNER=$* HANDOFF_DIR=$(HANDOFF) VIEW_SDC=$(VIEW_SDC) \
	$(call run_report,scripts/handoff_timing.tcl,$(HANDOFF)/logs/timing_$*.log)

.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECKS)/flat_$(corner).tsv $(HANDOFF_CHECKS)/constraints_$(corner).sdc)

# abstract, netlists and plain constraints by mode
HANDOFF_LAYOUT := $(addprefix $(HANDOFF)/,$(TOP).lef $(TOP).v $(TOP)_physical.v $(TOP)_func.sdc $(TOP)_shift.sdc)
$(HANDOFF_LAYOUT) &: $(BUILD)/eco.odb scripts/handoff_layout.tcl flow/setup.tcl $(FUNC_SDC) $(SHIFT_SDC) \
		$(HANDOFF)/$(TOP)_ss.spef
	@mkdir -p $(HANDOFF)/logs
	HANDOFF_DIR=$(HANDOFF) $(call run_report,scripts/handoff_layout.tcl,$(HANDOFF)/logs/layout.log)

# readbacks, rerun on every call
# Each keeps its pass and FAIL lines in a file of its own. A check that ends with an error and no FAIL line, or
# prints nothing, gets a FAIL line here.
define readback
	@mkdir -p $(@D)
	@( $(1) ) > $@.log 2>&1; status=$$?; \
	grep -E '^(pass|FAIL) ' $@.log > $@.new; \
	if test $$status -ne 0 && ! grep -q '^FAIL' $@.new; then echo "FAIL $(2): exit status $$status ($@.log)" >> $@.new; fi; \
	if ! test -s $@.new; then echo "FAIL $(2): no result ($@.log)" >> $@.new; fi; \
	mv $@.new $@
endef

READBACKS := $(HANDOFF_CHECKS)/layout.txt $(HANDOFF_CHECKS)/physical.txt \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECKS)/model_$(corner).txt \
		$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CHECKS)/netlist_$(corner)_$(mode).txt)) \
	$(HANDOFF_CHECKS)/models.txt

# abstract and stream in KLayout, against the routed DEF
$(HANDOFF_CHECKS)/layout.txt: $(HANDOFF)/$(TOP).def $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).gds scripts/check_views.py FORCE
	$(call readback,$(PYTHON) scripts/check_views.py layout $(wordlist 1,3,$^),layout)

# netlists, parasitics and plain constraints in OpenSTA
$(HANDOFF_CHECKS)/netlist_%.txt: $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP).def $(HANDOFF)/$(TOP)_func.sdc $(HANDOFF)/$(TOP)_shift.sdc \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).spef) scripts/check_views.tcl FORCE
	$(call readback,CHECK=netlist CORNER=$(word 1,$(subst _, ,$*)) MODE=$(word 2,$(subst _, ,$*)) HANDOFF_DIR=$(HANDOFF) \
		$(STA) -no_splash -exit scripts/check_views.tcl,netlist_$*)
$(HANDOFF_CHECKS)/physical.txt: $(HANDOFF)/$(TOP)_physical.v $(HANDOFF)/$(TOP).def scripts/check_views.tcl FORCE
	$(call readback,CHECK=physical HANDOFF_DIR=$(HANDOFF) $(STA) -no_splash -exit scripts/check_views.tcl,physical)

# each timing model in a one-instance wrapper, against the flat block's port slacks at its corner
$(HANDOFF_CHECKS)/model_%.txt: $(HANDOFF)/$(TOP)_%.lib $(HANDOFF_CHECKS)/flat_%.tsv $(HANDOFF_CHECKS)/constraints_%.sdc \
		$(HANDOFF)/$(TOP).v scripts/check_views.py scripts/check_views.tcl FORCE
	$(call readback,$(PYTHON) scripts/check_views.py wrapper $(HANDOFF) $* && \
		CHECK=model CORNER=$* HANDOFF_DIR=$(HANDOFF) $(STA) -no_splash -exit scripts/check_views.tcl,model_$*)
$(HANDOFF_CHECKS)/models.txt: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECKS)/model_$(corner).txt) FORCE
	$(call readback,$(PYTHON) scripts/check_views.py compare $(HANDOFF) $(HANDOFF_CORNERS),models)

# every view, the skew table of this database and the readbacks
handoff-database: $(HANDOFF_VIEWS) $(READBACKS)
	@status=0; \
	report=$$($(MAKE) --no-print-directory clock-report 2>&1) || status=1; \
	echo "$$report" | grep -E '^(pass|FAIL) '; \
	grep -h -E '^(hold|pass|FAIL)' $(HANDOFF)/hold_share.txt; \
	grep -q '^pass' $(HANDOFF)/hold_share.txt || status=1; \
	cat $(HANDOFF_CHECKS)/model_table.txt $(READBACKS); \
	! grep -q '^FAIL' $(READBACKS) || status=1; \
	exit $$status

# the committed abstracts from a passing hand-off
views-database: handoff-database
	@mkdir -p $(VIEW_DIR)
	cp $(addprefix $(HANDOFF)/,$(VIEW_FILES)) $(VIEW_DIR)/

.PHONY: handoff-database views-database
