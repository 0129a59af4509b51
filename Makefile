# Falun-QTX build
SHELL := /bin/bash
export TMPDIR := /tmp

.PHONY: ci model-test bench-signoff

# Continuous integration
ci: bench-signoff

model-test:
	python3 -m pytest -q tests

bench-signoff:
	signoff run signoff/qtx.toml --only lock,design,bench --out build/signoff/ci
