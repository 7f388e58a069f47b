# release 1.4's own proof and power figures, with the team's checker, synthesizer, simulator and layout tool

# the low-power RTL against release 1.3's RTL, each SRAM clock gate taken as a chip enable (tools/lp_proof.sh)
lp-proof: lp-source
	@rm -rf $(LP)/checks/proof
	@mkdir -p $(LP)/checks/proof
	PROOF_THREADS=$(CHECK_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	tools/lp_proof.sh $(STATUS_SOURCE) $(LP_SOURCE) $(realpath $(LP))/checks/proof > $(LP)/checks/proof.log 2>&1; \
	status=$$?; grep -E '^Verdict' $(LP)/checks/proof.log | tail -1; exit $$status

.PHONY: lp-proof
