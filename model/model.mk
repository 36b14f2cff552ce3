MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_PYTHON ?= python3
CASE_CHANNELS ?= 16

.PHONY: model cases

model:
	$(MODEL_PYTHON) $(MODEL_DIR)/selftest.py

cases:
	$(MODEL_PYTHON) $(MODEL_DIR)/gen_cases.py --check --held --channels $(CASE_CHANNELS) --out $(MODEL_DIR)/../tests/cases
