# Motion-compensated deinterlacer: model, bench, flow and sign-off.

PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/deint.toml
SIGNOFF_CORES := 12

.PHONY: all cases check-cases model-test xcheck descriptor-reset descriptor-reset-fault bench ci signoff signoff-only \
  own-checks clean

all: flow-final

include flow/flow.mk
-include tb/bench.mk
-include protocol/model.mk

# REFERENCE MODEL AND CASES
cases:
	$(PYTHON) model/make_cases.py

check-cases:
	$(PYTHON) model/make_cases.py --check

model-test:
	$(PYTHON) -m pytest -q model/test_model.py

# OWN CHECKS
xcheck: flow-synth
	$(PYTHON) scripts/reset_xcheck.py --netlist build/flow/synth/deint.v

# DESCRIPTOR REGISTERS AT A REGISTER-PORT RESET
descriptor-reset:
	$(PYTHON) scripts/descriptor_reset.py --rtl rtl --out build/descriptor_reset/current

# Commit 6b311a0 loads the descriptor registers on an enable decoded from flops that reg_rst_n clears.
# The structure must name those flops for all five registers, and cases A and B must each fail a trial.
DESCRIPTOR_FAULT := 6b311a0
DESCRIPTOR_FAULT_DIR := build/descriptor_reset/$(DESCRIPTOR_FAULT)
descriptor-reset-fault:
	@rm -rf $(DESCRIPTOR_FAULT_DIR) && mkdir -p $(DESCRIPTOR_FAULT_DIR)/rtl
	@for file in csr.sv synchronizer.sv; do \
	  git show $(DESCRIPTOR_FAULT):rtl/$$file > $(DESCRIPTOR_FAULT_DIR)/rtl/$$file || exit 1; \
	done
	@status=0; $(PYTHON) scripts/descriptor_reset.py --rtl $(DESCRIPTOR_FAULT_DIR)/rtl --out $(DESCRIPTOR_FAULT_DIR) \
	  > $(DESCRIPTOR_FAULT_DIR)/check.txt || status=$$?; \
	  report=$(DESCRIPTOR_FAULT_DIR)/check.txt; cat $$report; \
	  test $$status -eq 1 \
	    && test "$$(grep -c '^FAIL: .*decodes asynchronously reset flops' $$report)" -eq 5 \
	    && grep -q '^FAIL: case A: [1-9]' $$report && grep -q '^FAIL: case B: [1-9]' $$report \
	    || { echo "descriptor-reset-fault: commit $(DESCRIPTOR_FAULT) was not rejected"; exit 1; }
	@echo "descriptor-reset-fault: commit $(DESCRIPTOR_FAULT) rejected by the structure and by cases A and B"

# CONTINUOUS INTEGRATION
ci:
	$(PYTHON) scripts/ci.py

# SIGN-OFF
# The own checks run whatever the verdict; the target fails if either fails.
signoff: flow-views flow-routed-picture
	status=0; $(SIGNOFF) run $(SIGNOFF_CONFIG) --record --out build/signoff/deint -j $(SIGNOFF_CORES) || status=1; \
	  $(MAKE) own-checks || status=1; exit $$status

# OWN CHECKS OF THE LAYOUT
# What sign-off does not judge (Deinterlacer block plan, Verification): the approved-list proof of the netlist and
# the database, the scan shift simulation and the four-state reset check of the netlist, utilization, the
# hold-buffer share and the antenna ratios measured on the GDS. Each writes own_CHECK.txt in the reports. OWN_ODB,
# OWN_NETLIST and OWN_GDS may name another layout.
# Two reports come first: clock latency at the port registers with the routed parasitics, and the SRAM read and
# write paths of both modes at each corner (estimates, since the SRAM views are typical only).
OWN_ODB ?= $(FINAL_DIR)/deint.odb
OWN_NETLIST ?= $(FINAL_DIR)/deint.v
OWN_GDS ?= $(FINAL_DIR)/deint.gds
OWN_WORK ?= $(FLOW_DIR)/own_checks
OWN_SIGNOFF ?= build/signoff/deint/report.json
own-checks:
	FLOW_INPUT=$(OWN_ODB) FLOW_SPEF=$(FINAL_DIR)/deint_slow.spef FLOW_REPORT=$(REPORT_DIR)/own_clock.txt \
	  $(OPENROAD_RUN) flow/clock_report.tcl
	for corner in slow fast; do for mode in func shift; do \
	  FLOW_INPUT=$(OWN_ODB) FLOW_CORNER=$$corner FLOW_MODE=$$mode FLOW_SPEF=$(FINAL_DIR)/deint_$$corner.spef \
	    FLOW_REPORT=$(REPORT_DIR)/sram_paths_$${corner}_$$mode.txt $(OPENROAD_RUN) flow/sram_paths.tcl || exit 1; \
	done; done
	$(PYTHON) scripts/own_checks.py --odb $(OWN_ODB) --netlist $(OWN_NETLIST) --approved $(APPROVED) \
	  --plan $(FLOORPLAN_DIR)/floorplan.json --chains $(SCAN_CHAINS) --reports $(REPORT_DIR) --work $(OWN_WORK) \
	  --signoff $(OWN_SIGNOFF) --gds $(OWN_GDS) --tech-lef $(TECH_LEF)

clean:
	rm -rf build/*
