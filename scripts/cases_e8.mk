# Cases of the eight-element derivative E8

.PHONY: cases-e8
cases-e8:
	$(PYTHON) model/gen_cases.py --elements 8
