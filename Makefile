# Pampero-PID build and checks. Results go to build/, which may be a link.
SHELL := /bin/bash
PYTHON ?= python3
export TMPDIR ?= /tmp

.PHONY: all test ci model-test cases function function-sector early check-targets clean

all: pampero-place

# MODEL AND CASES
model-test:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py' -v

cases:
	$(PYTHON) model/gen_cases.py

# FUNCTION (RTL bench through the sign-off command)
function:
	signoff run signoff/pampero.toml --only lock,design,bench --out build/signoff/pampero.function

function-sector:
	signoff run signoff/sector.toml --only lock,design,bench --out build/signoff/sector.function

# EARLY CONSTRAINT CHECKS
early: sector-place pampero-synth
	signoff run signoff/sector.toml --early $(SECTOR_PLACED_ODB) --out build/signoff/sector.early
	signoff run signoff/pampero.toml --early $(PAMPERO_SYNTH_V) --out build/signoff/pampero.early

# CI
test ci:
	bash scripts/ci_test.sh

clean:
	rm -rf build/*

-include flow/sector.mk
-include flow/pampero.mk
-include flow/checks.mk
