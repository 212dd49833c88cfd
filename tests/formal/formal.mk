# Formal proofs

FORMAL_DIR ?= build/formal
FORMAL_JOBS ?= 2
FORMAL_TIMEOUT ?= 900

.PHONY: formal

# Prove the count stage, and see the check fail when the delay is left out
formal:
	@mkdir -p $(FORMAL_DIR)
	@echo "formal: csr_count_stage, tasks prove and unshifted"
	timeout $(FORMAL_TIMEOUT) sby -f -j $(FORMAL_JOBS) --prefix $(FORMAL_DIR)/csr_count_stage \
	  tests/formal/csr_count_stage.sby prove unshifted
	@grep -h "DONE" $(FORMAL_DIR)/csr_count_stage_prove/logfile.txt $(FORMAL_DIR)/csr_count_stage_unshifted/logfile.txt
	@grep -q "DONE (PASS" $(FORMAL_DIR)/csr_count_stage_prove/logfile.txt
	@grep -q "DONE (FAIL" $(FORMAL_DIR)/csr_count_stage_unshifted/logfile.txt
	@echo "formal: count stage proved, unshifted comparison refuted"
