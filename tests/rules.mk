# MODEL AND CASES
cases: ## regenerate tests/cases from the reference model
	python3 tests/gen_cases.py

model-test: ## self-checks of the reference model
	python3 tests/test_model.py

.PHONY: model-test nlanes

nlanes: ## chip testbench against the model at N_LANES 3, 4 and 5
	tests/nlanes.sh
