# MODEL AND CASES
cases: ## regenerate tests/cases from the reference model
	python3 tests/gen_cases.py

model-test: ## self-checks of the reference model
	python3 tests/test_model.py

.PHONY: model-test
