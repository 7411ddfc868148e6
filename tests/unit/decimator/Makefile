all:
	python3 run.py

generate:
	python3 run.py --generate

.PHONY: all generate
