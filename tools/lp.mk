# release 1.4's own proof and power figures, with the team's checker, synthesizer, simulator and layout tool

# the low-power RTL against release 1.3's RTL, each SRAM clock gate taken as a chip enable (tools/lp_proof.sh)
lp-proof: lp-source
	@rm -rf $(LP)/checks/proof
	@mkdir -p $(LP)/checks/proof
	PROOF_THREADS=$(CHECK_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	tools/lp_proof.sh $(STATUS_SOURCE) $(LP_SOURCE) $(realpath $(LP))/checks/proof > $(LP)/checks/proof.log 2>&1; \
	status=$$?; grep -E '^Verdict' $(LP)/checks/proof.log | tail -1; exit $$status

.PHONY: lp-proof

# power at SS of the final databases of releases 1.4 and 1.3 on the workload and on the next busiest run
# (tools/lp_power.sh: the routed netlist simulated for its net activity, then the timer's power report on extracted
# wires), two runs at a time; release 1.4's workload is held to the goal of its limits
LP_POWER_RUNS := lp_workload lp_edges status_workload status_edges
LP_POWER_DIR = $(realpath $(LP))/checks/power
lp-power: lp-source status-layout
	@rm -rf $(LP)/checks/power
	@mkdir -p $(LP)/checks/power
	@failed=""; \
	for pair in "lp_workload status_workload" "lp_edges status_edges"; do \
		for run in $$pair; do \
			case $$run in lp_*) build=$(LP) ;; *) build=$(STATUS) ;; esac; \
			PLATFORM_DIR=$(PLATFORM_DIR) tools/lp_power.sh $$build "+test=$${run#*_} +cases=$$build/src/tests/cases" \
				$(LP_POWER_DIR)/$$run > $(LP)/checks/power/$$run.log 2>&1 & \
		done; \
		wait; \
	done; \
	python3 scripts/power_summary.py signoff/lmu_1500_lp.limits.toml lp_workload \
		$(foreach run,$(LP_POWER_RUNS),$(run)=$(LP_POWER_DIR)/$(run))

.PHONY: lp-power
