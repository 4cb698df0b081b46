# Motion-compensated deinterlacer: model, bench, flow and sign-off.

PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/deint.toml

.PHONY: all cases check-cases model-test xcheck bench ci signoff signoff-only own-checks clean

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

# CONTINUOUS INTEGRATION
ci:
	$(PYTHON) scripts/ci.py

# SIGN-OFF
signoff: flow-final flow-views
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --out build/signoff/deint
	$(MAKE) own-checks

clean:
	rm -rf build/*
