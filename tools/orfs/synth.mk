# Read after the flow's own Makefile, so that the platform and design
# variables are all set when gatesyn reads them.
.PHONY: gatesyn-synth
gatesyn-synth:
	mkdir -p $(RESULTS_DIR) $(REPORTS_DIR) $(LOG_DIR)
	rm -rf $(RESULTS_DIR)/1_* $(REPORTS_DIR)/synth_* $(SYNTH_GATESYN_STAGES)
	$(TIME_CMD) gatesyn --orfs > $(LOG_DIR)/1_2_yosys.log 2>&1 || { tail -30 $(LOG_DIR)/1_2_yosys.log; exit 1; }
	cp $(SDC_FILE) $(RESULTS_DIR)/1_2_yosys.sdc
