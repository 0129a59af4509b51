# Falun-QTX flow through placement

export FLOW_HOME ?= /opt/orfs/flow
export BUILD ?= build/qtx
export TMPDIR := /tmp
PLATFORM := $(FLOW_HOME)/platforms/asap7
NLDM := $(PLATFORM)/lib/NLDM
OPENROAD := openroad -exit -no_init -threads 8
TIMED = /usr/bin/time -f "$@ %e s" -a -o $(BUILD)/reports/stage_times.txt

export RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SETUP := flow/setup.tcl flow/qtx.sdc

.PHONY: signoff signoff-frozen ci model-test bench-signoff bench-assert bench-assert-bad bench-offset-bad bench-room-bad reset-x reset-x-bad model synth floorplan place_global place checks early check_floorplan check_floorplan_bad picture picture_final congestion ci-flow clean

synth: $(BUILD)/synth.v $(BUILD)/cells_by_unit.txt
floorplan: $(BUILD)/floorplan.odb
place_global: $(BUILD)/place_global.odb
place: $(BUILD)/place.odb

# Slow-corner Liberty, unpacked
$(BUILD)/lib/.unpacked:
	mkdir -p $(BUILD)/lib $(BUILD)/reports
	for vt in L R SL; do \
	  for group in AO INVBUF OA SIMPLE; do \
	    for file in $(NLDM)/asap7sc7p5t_$${group}_$${vt}VT_SS_nldm_2*.lib.gz; do \
	      zcat $$file > $(BUILD)/lib/$$(basename $$file .gz); \
	    done; \
	  done; \
	  cp $(NLDM)/asap7sc7p5t_SEQ_$${vt}VT_SS_nldm_220123.lib $(BUILD)/lib/; \
	done
	cp $(NLDM)/fakeram7_256x256.lib $(NLDM)/fakeram_256x128.lib $(BUILD)/lib/
	touch $@

$(BUILD)/synth.v: design.json $(RTL_FILES) flow/synth.tcl $(BUILD)/lib/.unpacked
	$(TIMED) yosys -q -c flow/synth.tcl -l $(BUILD)/synth.log > /dev/null

$(BUILD)/cells_by_unit.txt: $(BUILD)/synth.v scripts/cells_by_unit.py
	python3 scripts/cells_by_unit.py $(BUILD)/reports/synth_hier_stat.json > $@

$(BUILD)/floorplan.odb: $(BUILD)/synth.v flow/floorplan.tcl flow/scan.tcl flow/pdn.tcl $(SETUP)
	$(TIMED) $(OPENROAD) flow/floorplan.tcl > $(BUILD)/floorplan.log 2>&1 || (tail -20 $(BUILD)/floorplan.log; false)

$(BUILD)/place_global.odb: $(BUILD)/floorplan.odb flow/place_global.tcl flow/fanout_tree.tcl $(SETUP)
	$(TIMED) $(OPENROAD) flow/place_global.tcl > $(BUILD)/place_global.log 2>&1 || (tail -20 $(BUILD)/place_global.log; false)

$(BUILD)/place.odb: $(BUILD)/place_global.odb flow/place.tcl flow/paths_by_unit.tcl $(SETUP)
	$(TIMED) $(OPENROAD) flow/place.tcl > $(BUILD)/place.log 2>&1 || (tail -20 $(BUILD)/place.log; false)

# Checks on a placed design, by default the global placement that CI reaches
CHECK_STAGE ?= place_global
export CHECK_STAGE

checks: $(BUILD)/$(CHECK_STAGE).odb flow/checks.tcl $(SETUP)
	$(OPENROAD) flow/checks.tcl > $(BUILD)/checks_$(CHECK_STAGE).log 2>&1 || (grep -h "FAIL\|ERROR" $(BUILD)/checks_$(CHECK_STAGE).log; false)
	grep "checks:" $(BUILD)/checks_$(CHECK_STAGE).log

# The floorplan check reads the legal placement, since global placement can
# leave port buffers with their centres in the notch.
check_floorplan: $(BUILD)/place.odb
	$(OPENROAD) -python scripts/check_floorplan.py $(BUILD)/place.odb

# Shows the check failing on a copy of the placed database with one macro
# turned and moved into the notch
check_floorplan_bad: $(BUILD)/place.odb
	$(OPENROAD) -python scripts/check_floorplan.py --spoil $(BUILD)/spoiled.odb $(BUILD)/place.odb
	! $(OPENROAD) -python scripts/check_floorplan.py $(BUILD)/spoiled.odb

early: $(BUILD)/$(CHECK_STAGE).odb
	signoff run signoff/qtx.toml --early $(BUILD)/$(CHECK_STAGE).odb --out $(BUILD)/early

# Global-route estimate of the legal placement, outside CI; the overflow by
# layer ends congestion.log
congestion: $(BUILD)/place.odb flow/congestion.tcl $(SETUP)
	$(OPENROAD) flow/congestion.tcl > $(BUILD)/congestion.log 2>&1 || (tail -20 $(BUILD)/congestion.log; false)
	sed -n '/Final congestion report/,/^Total/p' $(BUILD)/congestion.log

# Layout pictures of the legal placement and of the routed layout
picture: $(BUILD)/qtx_layout.png
picture_final: $(BUILD)/qtx_layout_final.png

$(BUILD)/qtx_layout_final.png: $(BUILD)/final.def flow/picture.py
	STAGE=final klayout -zz -r flow/picture.py > $(BUILD)/picture_final.log 2>&1 || (tail -20 $(BUILD)/picture_final.log; false)

# OpenROAD's save_image aborts without a display, so KLayout draws it.
$(BUILD)/qtx_layout.png: $(BUILD)/place.odb flow/picture.tcl flow/picture.py
	$(OPENROAD) flow/picture.tcl > $(BUILD)/picture.log 2>&1 || (tail -20 $(BUILD)/picture.log; false)
	klayout -zz -r flow/picture.py >> $(BUILD)/picture.log 2>&1 || (tail -20 $(BUILD)/picture.log; false)

# Flow part of continuous integration: global placement is checked and
# judged early, the legal placement is held to the floorplan
ci-flow: synth floorplan place_global checks early place check_floorplan check_floorplan_bad

clean:
	rm -rf $(BUILD)

# Continuous integration
ci: model-test bench-signoff bench-assert bench-assert-bad bench-room-bad reset-x reset-x-bad \
  eco-model eco-bench eco-reset-x eco-reset-x-bad ci-flow

model-test:
	python3 -m pytest -q -p no:cacheprovider tests

bench-signoff:
	signoff run signoff/qtx.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci

# Checks on a source tree, run from its root. The targets here give the
# checkout, those in eco/eco.mk the late change's patched copy.

# The sign-off bench builds without --assert, so the RTL assertions run here
define bench_assert
cd $(1) && python3 $(CURDIR)/scripts/bench_assert.py --work $(abspath $(2))/good --threads $(3)
endef

# A copy with the credit-loop bound cut to three cycles must fail on it
define bench_assert_bad
rm -rf $(2)/rtl && mkdir -p $(2) && cp -r $(1)/rtl $(2)/rtl
sed -i "s/<= 4'd5)/<= 4'd3)/" $(2)/rtl/qtx_select.sv
! cmp -s $(1)/rtl/qtx_select.sv $(2)/rtl/qtx_select.sv
cd $(1) && ! python3 $(CURDIR)/scripts/bench_assert.py --work $(abspath $(2))/bad --rtl $(abspath $(2))/rtl \
  --threads $(3) > $(abspath $(2))/bad.log
cat $(2)/bad.log
grep -q "FAIL: .*credit loop longer than five cycles" $(2)/bad.log
endef

bench-assert:
	$(call bench_assert,.,build/assert,4)

bench-assert-bad:
	$(call bench_assert_bad,.,build/assert,4)

# A bench copy that stages one workload slot 65,536 bytes ahead must fail on
# the slot offset rule, which the block itself cannot see
bench-offset-bad:
	rm -rf build/offset/tb && mkdir -p build/offset && cp -r tb build/offset/tb
	sed -i "s/stage_now(next, next, cursor, fill/stage_now(next, next, cursor + (staged == 20 ? 65536 : 0), fill/" build/offset/tb/qtx_tb_tests.sv
	! cmp -s tb/qtx_tb_tests.sv build/offset/tb/qtx_tb_tests.sv
	! python3 scripts/bench_assert.py --work build/offset/bad --tb build/offset/tb --threads 2 > build/offset/bad.log
	grep "test=workload FAIL: .*slot offset" build/offset/bad.log

# A copy whose room table takes the two-byte length field from a payload
# of 63 bytes, not 64, must fail on the packet lengths of the space run
bench-room-bad:
	rm -rf build/room/rtl && mkdir -p build/room && cp -r rtl build/room/rtl
	sed -i "s/payload\[10:0\] >= 11'd64 ?/payload[10:0] >= 11'd63 ?/" build/room/rtl/qtx_select.sv
	! cmp -s rtl/qtx_select.sv build/room/rtl/qtx_select.sv
	! python3 scripts/bench_assert.py --work build/room/bad --rtl build/room/rtl --threads 4 > build/room/bad.log
	cat build/room/bad.log
	test "$$(grep -c ' FAIL: ' build/room/bad.log)" -eq 1
	grep -q "^bench_assert: test=space FAIL" build/room/bad.log
	build/room/bad/obj/bench +test=space +period_ns=1.25 > build/room/space.log 2>&1 || true
	grep "connection 112 packet of 66 bytes, expected 67" build/room/space.log

# Four-state reset run in Icarus: no control output unknown after reset
define reset_x
cd $(1) && $(CURDIR)/scripts/reset_x.sh $(abspath $(2))/good
endef

# A copy whose descriptor ready keeps its value in reset must fail on it
define reset_x_bad
rm -rf $(2)/rtl && mkdir -p $(2) && cp -r $(1)/rtl $(2)/rtl
sed -i "s/      desc_ready <= 1'b0;/      desc_ready <= desc_ready;/" $(2)/rtl/qtx.sv
! cmp -s $(1)/rtl/qtx.sv $(2)/rtl/qtx.sv
cd $(1) && ! $(CURDIR)/scripts/reset_x.sh $(abspath $(2))/bad $(abspath $(2))/rtl > $(abspath $(2))/bad.log
cat $(2)/bad.log
grep -q "^ERROR cycle [0-9]*: desc_ready x" $(2)/bad.log
endef

reset-x:
	$(call reset_x,.,build/reset_x)

reset-x-bad:
	$(call reset_x_bad,.,build/reset_x)

# Whole sign-off from a clean build: the frozen design, every stage to GDS
# and every signoff check in both modes, and the late change as an ECO on
# its final database, each recorded in runs/signoff.csv and followed by the
# project's own checks. The ECO's stages start as soon as the frozen final
# database exists, beside the frozen sign-off, which takes an hour. A
# failing check does not stop the others, only the target's status.
signoff:
	$(MAKE) -j 2 -k signoff-frozen signoff-eco

signoff-frozen: gds bumps
	cmp $(BUILD)/bumps.toml signoff/qtx.bumps.toml
	status=0; \
	signoff run signoff/qtx.toml -j 8 --record || status=1; \
	$(MAKE) -k backend_checks reset-x reset-x-bad bench-assert bench-assert-bad bench-offset-bad bench-room-bad || status=1; \
	exit $$status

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
include flow/backend.mk
include flow/handoff.mk
include eco/eco.mk
include flow/eco.mk
