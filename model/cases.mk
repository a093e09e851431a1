# CASE FILES
PYTHON ?= python3
CASES_CHECK_DIR := build/model/cases

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

check-cases:
	rm -rf $(CASES_CHECK_DIR)
	$(PYTHON) model/gen_cases.py --out $(CASES_CHECK_DIR) > /dev/null
	diff -r tests/cases $(CASES_CHECK_DIR)

check-model:
	$(PYTHON) model/test_model.py

.PHONY: cases check-cases check-model
