# release 1.4's own proof and power figures, with the team's checker, synthesizer, simulator and layout tool

# the low-power RTL against release 1.3's RTL, each SRAM clock gate taken as a chip enable (tools/lp_proof.sh)
lp-proof: lp-source
	@rm -rf $(LP)/checks/proof
	@mkdir -p $(LP)/checks/proof
	PROOF_THREADS=$(CHECK_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	tools/lp_proof.sh $(STATUS_SOURCE) $(LP_SOURCE) $(realpath $(LP))/checks/proof > $(LP)/checks/proof.log 2>&1; \
	status=$$?; grep -E '^Verdict' $(LP)/checks/proof.log | tail -1; exit $$status

.PHONY: lp-proof

# power at SS by the project's script, where sign-off does not measure (tools/lp_power.sh: the routed netlist
# simulated for its net activity, then the timer's power report on extracted wires): release 1.4 on the next
# busiest run, and release 1.3 on the workload and that run, three runs at a time
LP_POWER_RUNS := lp_edges status_workload status_edges
LP_POWER_DIR = $(realpath $(LP))/checks/power
lp-power: lp-source status-layout
	@rm -rf $(LP)/checks/power
	@mkdir -p $(LP)/checks/power
	@for run in $(LP_POWER_RUNS); do \
		case $$run in lp_*) build=$(LP) ;; *) build=$(STATUS) ;; esac; \
		PLATFORM_DIR=$(PLATFORM_DIR) tools/lp_power.sh $$build "+test=$${run#*_} +cases=$$build/src/tests/cases" \
			$(LP_POWER_DIR)/$$run > $(LP)/checks/power/$$run.log 2>&1 & \
	done; \
	wait; \
	python3 scripts/power_summary.py $(foreach run,$(LP_POWER_RUNS),$(run)=$(LP_POWER_DIR)/$(run))

.PHONY: lp-power
