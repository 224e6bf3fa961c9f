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

# CHANGED LANE UNITS AGAINST RELEASE 1.1
# The gain ring and the segment unit of release 2.0 are proved equal to their
# 1.1 copies for every depth, with scan off, and the whole lane is compared with
# the 1.1 lane over a bounded run. Every cover must be reached.
.PHONY: formal-units test-formal-units-bad test-formal-lane-bad

FORMAL_UNITS_SBY := tests/formal/units.sby
FORMAL_UNITS_TASKS := lane_bmc ring_prove segment_prove ring_cover segment_cover
FORMAL_UNITS_BOUNDED := lane_bmc

formal-units:
	@rm -rf $(addprefix $(FORMAL_DIR)/units_,$(FORMAL_UNITS_TASKS))
	@mkdir -p $(FORMAL_DIR)
	@start=$$(date +%s); \
	  sby -j $(FORMAL_JOBS) --prefix $(FORMAL_DIR)/units $(FORMAL_UNITS_SBY) $(FORMAL_UNITS_TASKS) > $(FORMAL_DIR)/units.log 2>&1; \
	  echo "formal-units: $$(($$(date +%s) - start)) s"
	@for task in $(FORMAL_UNITS_TASKS); do \
	  grep -h "summary: \(engine_0 \|Elapsed clock\|successful\)\|summary:   \(failed\|reached\|unreached\)" $(FORMAL_DIR)/units_$$task/logfile.txt; \
	  grep -q "^PASS" $(FORMAL_DIR)/units_$$task/status || { tail -20 $(FORMAL_DIR)/units_$$task/logfile.txt; echo "$$task did not pass"; exit 1; }; \
	done
	@for task in $(FORMAL_UNITS_BOUNDED); do \
	  depth=$$(sed -n 's/^depth \([0-9]*\)$$/\1/p' $(FORMAL_DIR)/units_$$task/config.sby); \
	  [ -n "$$depth" ] || { echo "$$task: no depth in its configuration"; exit 1; }; \
	  echo "$$task is bounded: $$depth steps from power-up, not a proof"; \
	done

# The same harness on wrong copies of the 2.0 units, made by the sed scripts in
# tests/cases/formal_units_bad, must fail on an output of the unit. A clock gate
# model that is always open must miss the cover of a held entry, and a lane
# whose segment gates are held open by their test enable must be refused by the
# count of gated clocks.
FORMAL_BAD_COPIES := $(FORMAL_DIR)/bad_copies
FORMAL_UNITS_BAD_TASKS := bad_ring_next_entry bad_ring_slope_gate bad_segment_next_word
FORMAL_UNITS_OUTPUTS := gain_i_equal|gain_q_equal|ready_equal|take_equal|staged_pairs_equal|underrun_equal

# $(1) sed script, $(2) file it edits
formal_bad_copy = sed -f tests/cases/formal_units_bad/$(1).sed $(2) > $(FORMAL_BAD_COPIES)/$(1).sv && \
  if cmp -s $(2) $(FORMAL_BAD_COPIES)/$(1).sv; then echo "$(1).sed changed nothing in $(2)"; exit 1; fi

test-formal-units-bad:
	@rm -rf $(FORMAL_BAD_COPIES) $(addprefix $(FORMAL_DIR)/units_,$(FORMAL_UNITS_BAD_TASKS) bad_gate_open bad_lane_gates_open)
	@mkdir -p $(FORMAL_BAD_COPIES)
	@$(call formal_bad_copy,gain_ring_next_entry,rtl/lane_gain_ring.sv)
	@$(call formal_bad_copy,gain_ring_slope_gate,rtl/lane_gain_ring.sv)
	@$(call formal_bad_copy,segment_next_word,rtl/lane_segment.sv)
	@$(call formal_bad_copy,clock_gate_open,tests/formal/asap7_clock_gate.sv)
	@$(call formal_bad_copy,lane_segment_gates_open,rtl/lane.sv)
	@start=$$(date +%s); \
	  sby -j $(FORMAL_JOBS) --prefix $(FORMAL_DIR)/units $(FORMAL_UNITS_SBY) $(FORMAL_UNITS_BAD_TASKS) bad_gate_open bad_lane_gates_open \
	    > $(FORMAL_DIR)/units_bad.log 2>&1; \
	  echo "test-formal-units-bad: $$(($$(date +%s) - start)) s"
	@for task in $(FORMAL_UNITS_BAD_TASKS); do \
	  grep -q "^FAIL" $(FORMAL_DIR)/units_$$task/status || { tail -20 $(FORMAL_DIR)/units_$$task/logfile.txt; echo "$$task did not fail"; exit 1; }; \
	  grep -E "summary:   failed assertion [a-z_]+_miter\.($(FORMAL_UNITS_OUTPUTS)) " $(FORMAL_DIR)/units_$$task/logfile.txt || \
	    { grep "summary:" $(FORMAL_DIR)/units_$$task/logfile.txt; echo "$$task failed, but on no output of the unit"; exit 1; }; \
	done
	@grep -q "^FAIL" $(FORMAL_DIR)/units_bad_gate_open/status && \
	  sed -n '/summary: unreached cover statements:/,$$p' $(FORMAL_DIR)/units_bad_gate_open/logfile.txt | \
	    grep "summary:   gain_ring_miter\.entry_holds_while_head_moves " || \
	  { grep "summary:" $(FORMAL_DIR)/units_bad_gate_open/logfile.txt; echo "the open gate model did not miss the held entry"; exit 1; }
	@grep -q "^ERROR" $(FORMAL_DIR)/units_bad_lane_gates_open/status && \
	  grep "ERROR: Assertion failed: selection contains 36 elements instead of the asserted 60: @gates" $(FORMAL_DIR)/units_bad_lane_gates_open/logfile.txt || \
	  { tail -5 $(FORMAL_DIR)/units_bad_lane_gates_open/logfile.txt; echo "the lane with open segment gates was not refused"; exit 1; }

# The lane's bounded run on a lane with the wrong segment copy must fail on a
# pin. It takes about six minutes, since the first output of loaded gains
# reaches the pins at step 97, so it stays out of test-formal-units-bad.
FORMAL_LANE_PINS := traj_ready_equal|stat_underrun_equal|stat_overflow_equal|lane_data_equal|lane_valid_equal|scan_out_equal

test-formal-lane-bad:
	@rm -rf $(FORMAL_DIR)/units_bad_lane_next_word $(FORMAL_BAD_COPIES)/segment_next_word.sv
	@mkdir -p $(FORMAL_BAD_COPIES)
	@$(call formal_bad_copy,segment_next_word,rtl/lane_segment.sv)
	@start=$$(date +%s); \
	  sby -j 1 --prefix $(FORMAL_DIR)/units $(FORMAL_UNITS_SBY) bad_lane_next_word > $(FORMAL_DIR)/units_bad_lane.log 2>&1; \
	  echo "test-formal-lane-bad: $$(($$(date +%s) - start)) s"
	@grep -q "^FAIL" $(FORMAL_DIR)/units_bad_lane_next_word/status || \
	  { tail -20 $(FORMAL_DIR)/units_bad_lane_next_word/logfile.txt; echo "the lane with the wrong segment copy did not fail"; exit 1; }
	@grep -E "summary:   failed assertion lane_miter\.($(FORMAL_LANE_PINS)) " $(FORMAL_DIR)/units_bad_lane_next_word/logfile.txt || \
	  { grep "summary:" $(FORMAL_DIR)/units_bad_lane_next_word/logfile.txt; echo "the lane failed, but on no pin"; exit 1; }
