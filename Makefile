# Falun-QTX build
SHELL := /bin/bash
export TMPDIR := /tmp

.PHONY: ci model-test bench-signoff

# Continuous integration
ci: model-test bench-signoff

model-test:
	python3 -m pytest -q -p no:cacheprovider tests

bench-signoff:
	signoff run signoff/qtx.toml --only lock,design,bench --out build/signoff/ci
