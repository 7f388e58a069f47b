# functional difference of two synthesized netlists for the ECO's import stage
# The checker runs in the real folder with its inputs one level down, registers paired by name.
eco_difference_dir = $(abspath $(dir $(3)))/difference
define eco_difference
	@rm -rf $(eco_difference_dir)
	@mkdir -p $(eco_difference_dir)/inputs
	cp $(1) $(eco_difference_dir)/inputs/release.v
	cp $(2) $(eco_difference_dir)/inputs/patched.v
	cd $(eco_difference_dir) && $(EQUIVALENCE) inputs/release.v inputs/patched.v --top $(TOP) \
		$(foreach library,$(SLOW_LIBS),--lib $(library)) --paired \
		--clock core_clk --clock hclk --clock scan_clk --threads $(CHECK_THREADS) --wall 1800 \
		--report report.json --log difference.log > run.log 2>&1; \
	status=$$?; python3 $(CURDIR)/tools/eco_difference.py report.json $$status $(abspath $(3))
endef
