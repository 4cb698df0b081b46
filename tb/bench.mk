# TESTBENCH
.PHONY: bench bench-faults

BENCH_JOBS ?= $(shell nproc)

bench:
	tb/run_bench.sh

# PLANTED FAULTS
# Each memory fault run drives one burst that breaks one rule, and must end
# in BENCH FAIL with exactly that rule's message and one error. The run
# without a fault drives legal bursts of one to four beats and must pass.
# The window order check must pass the edges run and fail it when it reads
# the search's context wrongly or hides an MB from the interpolator's
# current lines. Those runs take tb/run_bench.sh's build while its stamp
# matches, and rebuild it otherwise.
ORDER_FAULTS := "+test=edges +window_order_fault" "+test=edges +window_order_fault=current_skip"
FAULT_BENCH_DIR := build/memory_faults
BENCH_FAULTS := \
  five_beats:'a burst of more than 4 beats' \
  unaligned:'is not 16-byte aligned' \
  page:'crosses a 4 KB boundary' \
  line_end:'is not on one line of the three fields of field 0' \
  other_field:'is not on one line of the three fields of field 0' \
  no_field:'is not inside a field of a requested descriptor'

bench-faults:
	@mkdir -p $(FAULT_BENCH_DIR)
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_JOBS) \
	  --top-module memory_faults_tb --Mdir $(FAULT_BENCH_DIR)/obj -o sim tb/axi_memory.sv tb/memory_faults_tb.sv \
	  > $(FAULT_BENCH_DIR)/build.log 2>&1 || { tail -n 20 $(FAULT_BENCH_DIR)/build.log; exit 1; }
	@$(FAULT_BENCH_DIR)/obj/sim +fault=none > $(FAULT_BENCH_DIR)/none.log 2>&1; \
	  grep -v '^- ' $(FAULT_BENCH_DIR)/none.log; \
	  test "$$(grep -v '^- ' $(FAULT_BENCH_DIR)/none.log | grep -v '^\s*$$' | tail -n 1)" = "BENCH PASS" \
	  || { echo "bench-faults: legal bursts were not accepted"; exit 1; }
	@status=0; for entry in $(BENCH_FAULTS); do \
	  fault=$${entry%%:*}; message=$${entry#*:}; log=$(FAULT_BENCH_DIR)/$$fault.log; \
	  $(FAULT_BENCH_DIR)/obj/sim +fault=$$fault > $$log 2>&1; \
	  grep -v '^- ' $$log; \
	  if grep -q "BENCH FAIL fault $$fault: 1 errors" $$log && grep -q "memory: .*$$message" $$log; then \
	    echo "fault $$fault: caught"; \
	  else \
	    echo "fault $$fault: NOT caught"; status=1; \
	  fi; \
	done; exit $$status
	@echo "bench-faults: every memory-model burst check fails on its planted fault"
	@rm -rf $(FAULT_BENCH_DIR)/order/logs
	@BENCH_DIR=$(FAULT_BENCH_DIR)/order tb/run_bench.sh "+test=edges" $(ORDER_FAULTS) \
	  > $(FAULT_BENCH_DIR)/order.txt 2>&1; \
	  cat $(FAULT_BENCH_DIR)/order.txt; logs=$(FAULT_BENCH_DIR)/order/logs; status=0; \
	  grep -h 'window order' $$logs/test=edges.log; \
	  grep -q '^test=edges  *PASS' $$logs/test=edges.verdict \
	    || { echo "bench-faults: the window order check failed the run without a fault"; status=1; }; \
	  for fault in $(ORDER_FAULTS); do \
	    name=$$(echo "$$fault" | tr -d '+' | tr ' ' ','); \
	    grep -h 'window order' $$logs/$$name.log; \
	    if grep -q ' FAIL ' $$logs/$$name.verdict && grep -q 'bench: window requests out of MB order' $$logs/$$name.log; then \
	      echo "$$name: caught"; \
	    else \
	      echo "$$name: NOT caught"; status=1; \
	    fi; \
	  done; exit $$status
	@echo "bench-faults: the window order check passes the clean run and fails each planted fault"
