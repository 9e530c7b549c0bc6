# Cambric-MWF build
PYTHON ?= python3
LANES ?= 2

.PHONY: all model schedule cases test-model test-units bench check-early signoff clean

all: cases

# reference model, schedule and cases
schedule:
	$(PYTHON) model/mwf_schedule.py

cases: schedule
	$(PYTHON) model/gen_cases.py --lanes $(LANES)

test-model:
	$(PYTHON) -m pytest -q tests/model

test-units:
	bash tests/unit/lane/run.sh
	bash tests/unit/periphery/run.sh
	bash tests/unit/control/run.sh

bench:
	bash tb/run.sh

# sign-off
check-early:
	signoff run signoff/mwf_chip.toml --only lock,design,bench

signoff:
	signoff run signoff/mwf_chip.toml

# flow

clean:
	rm -rf build/flow build/signoff
