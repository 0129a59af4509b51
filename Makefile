# Falun-QTX build
SHELL := /bin/bash
export TMPDIR := /tmp

.PHONY: ci model-test bench-signoff model

# Continuous integration
ci: model-test bench-signoff

model-test:
	python3 -m pytest -q -p no:cacheprovider tests

bench-signoff:
	signoff run signoff/qtx.toml --only lock,design,bench --out build/signoff/ci

# Murphi models, run outside CI
MODEL_DIR := model/murphi
MODEL_BUILD := build/models
RUMUR_CC := cc -O2 -mcx16

model:
	mkdir -p $(MODEL_BUILD)
	rumur --threads 4 $(MODEL_DIR)/qtx_queue.m -o $(MODEL_BUILD)/qtx_queue.c
	rumur --threads 4 --deadlock-detection stuck $(MODEL_DIR)/qtx_select.m -o $(MODEL_BUILD)/qtx_select.c
	$(RUMUR_CC) -o $(MODEL_BUILD)/qtx_queue $(MODEL_BUILD)/qtx_queue.c -lpthread
	$(RUMUR_CC) -o $(MODEL_BUILD)/qtx_select $(MODEL_BUILD)/qtx_select.c -lpthread
	timeout 300 $(MODEL_BUILD)/qtx_queue > $(MODEL_BUILD)/qtx_queue.log
	timeout 300 $(MODEL_BUILD)/qtx_select > $(MODEL_BUILD)/qtx_select.log
	grep -q "No error found" $(MODEL_BUILD)/qtx_queue.log
	grep -q "No error found" $(MODEL_BUILD)/qtx_select.log
	# Seeded faults: each copy must fail
	sed 's/block_slot\[s\].offset = send_offset\[c\] & //' $(MODEL_DIR)/qtx_queue.m > $(MODEL_BUILD)/queue_no_offset_check.m
	sed -e 's/-- queue the update/ready[(arrival - 1) % CONNS] := true;/' \
	    -e 's/^      ready\[write.conn\] := Sendable(\(.*\));$$/      if write.decision then ready[write.conn] := Sendable(\1); end;/' \
	    $(MODEL_DIR)/qtx_select.m > $(MODEL_BUILD)/select_ingest_ready.m
	! cmp -s $(MODEL_DIR)/qtx_queue.m $(MODEL_BUILD)/queue_no_offset_check.m
	! cmp -s $(MODEL_DIR)/qtx_select.m $(MODEL_BUILD)/select_ingest_ready.m
	rumur --threads 4 $(MODEL_BUILD)/queue_no_offset_check.m -o $(MODEL_BUILD)/queue_no_offset_check.c
	rumur --threads 4 --deadlock-detection stuck $(MODEL_BUILD)/select_ingest_ready.m -o $(MODEL_BUILD)/select_ingest_ready.c
	$(RUMUR_CC) -o $(MODEL_BUILD)/queue_no_offset_check $(MODEL_BUILD)/queue_no_offset_check.c -lpthread
	$(RUMUR_CC) -o $(MODEL_BUILD)/select_ingest_ready $(MODEL_BUILD)/select_ingest_ready.c -lpthread
	! timeout 300 $(MODEL_BUILD)/queue_no_offset_check > $(MODEL_BUILD)/queue_no_offset_check.log
	! timeout 300 $(MODEL_BUILD)/select_ingest_ready > $(MODEL_BUILD)/select_ingest_ready.log
	grep -q "gap or overlap in stream bytes" $(MODEL_BUILD)/queue_no_offset_check.log
	grep -q "no lost wake-up" $(MODEL_BUILD)/select_ingest_ready.log
