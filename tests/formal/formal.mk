.PHONY: formal-fifo test-formal-fifo-bad

# OUTPUT FIFO RESET ORDER
# The output side of release 1.1, which later releases keep. On it the reset order
# is proved for every depth, the FIFO content for 60 steps from power-up, and every
# cover must be reached. Three jobs run side by side, one thread each.
FORMAL_DIR := build/formal
FORMAL_SBY := tests/formal/output_fifo.sby
FORMAL_JOBS := 3
FORMAL_TASKS := prove_1_1 bmc_1_1 cover_1_1
FORMAL_ORDER_PROPERTIES := read_side_held_in_partition_reset|read_pointer_copy_in_order|write_pointer_copy_defined|port_closed_until_paired|delivered_entry_paired

formal-fifo:
	@rm -rf $(FORMAL_DIR)/fifo $(addprefix $(FORMAL_DIR)/fifo_,$(FORMAL_TASKS))
	@mkdir -p $(FORMAL_DIR)
	@start=$$(date +%s); \
	  sby -j $(FORMAL_JOBS) --prefix $(FORMAL_DIR)/fifo $(FORMAL_SBY) $(FORMAL_TASKS) > $(FORMAL_DIR)/fifo.log 2>&1; \
	  echo "formal-fifo: $$(($$(date +%s) - start)) s"
	@for task in $(FORMAL_TASKS); do \
	  grep -h "summary: \(engine_0\|Elapsed clock\)\|summary:   \(failed\|reached\|unreached\)" $(FORMAL_DIR)/fifo_$$task/logfile.txt; \
	  grep -q "^PASS" $(FORMAL_DIR)/fifo_$$task/status || { tail -20 $(FORMAL_DIR)/fifo_$$task/logfile.txt; echo "$$task did not pass"; exit 1; }; \
	done

# The same harness on the 1.0 output side (tests/cases/formal_fifo_1_0) must fail one
# of the reset-order properties.
test-formal-fifo-bad:
	@rm -rf $(FORMAL_DIR)/fifo_1_0
	@mkdir -p $(FORMAL_DIR)
	@status=0; sby -d $(FORMAL_DIR)/fifo_1_0 $(FORMAL_SBY) bmc_1_0 > $(FORMAL_DIR)/fifo_1_0.log 2>&1 || status=$$?; \
	  if [ $$status != 2 ] || ! grep -q "^FAIL" $(FORMAL_DIR)/fifo_1_0/status; then \
	    tail -20 $(FORMAL_DIR)/fifo_1_0.log; echo "the check did not fail on the 1.0 RTL"; exit 1; fi
	@grep -E "summary:   failed assertion output_fifo_check\.($(FORMAL_ORDER_PROPERTIES)) " $(FORMAL_DIR)/fifo_1_0/logfile.txt || \
	  { grep "summary:" $(FORMAL_DIR)/fifo_1_0/logfile.txt; echo "the 1.0 RTL failed, but not on the reset order"; exit 1; }
