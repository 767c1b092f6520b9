.PHONY: model model-check

model:
	$(PYTHON) -m model.selftest
	$(PYTHON) -m model.make_cases
	$(PYTHON) -m model.figures

model-check:
	$(PYTHON) -m model.selftest
	$(PYTHON) -m model.make_cases --check
