# functional difference of two netlists for the ECO's import stage, registers paired by name
# The checker runs in the real folder with its inputs one level down. Scan is held off, so that a netlist with
# scan flops compares with one without. The control rule is off, as in the equivalence target, because the
# layout's buffers ahead of macro enables have no partner; pulses are judged by sign-off's equiv check.
eco_difference_dir = $(abspath $(dir $(3)))/$(basename $(notdir $(3)))
define eco_difference
	@rm -rf $(eco_difference_dir)
	@mkdir -p $(eco_difference_dir)/inputs
	cp $(1) $(eco_difference_dir)/inputs/golden.v
	cp $(2) $(eco_difference_dir)/inputs/candidate.v
	@{ \
		echo "input_paths: [inputs/golden.v, inputs/candidate.v]"; \
		echo "verilog_design1_top: $(TOP)"; \
		echo "verilog_design2_top: $(TOP)"; \
		echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(SLOW_LIBS)))]"; \
		echo "registers: paired"; \
		echo "clock: [$(EQUIVALENCE_CLOCKS)]"; \
		echo "constants: {scan_en: 0}"; \
		echo "control_rule: off"; \
		echo "max_reported_differences: 100000"; \
		echo "threads: $(CHECK_THREADS)"; \
		echo "budget_wall_s: 1800"; \
		echo "report_json: report.json"; \
		echo "log_file: checker.log"; \
	} > $(eco_difference_dir)/job.yaml
	cd $(eco_difference_dir) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1; \
	status=$$?; python3 $(CURDIR)/tools/eco_difference.py report.json checker.log $$status $(abspath $(3))
endef
