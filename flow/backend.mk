# Falun-QTX stages after placement: scan, clock tree, routing, finishing, GDS

.PHONY: scan cts grt route postroute holdfix finish gds bumps backend_checks port_skew port_skew_bad \
  slvt_share slvt_share_bad scan_flush scan_flush_bad

scan: $(BUILD)/scan.odb
cts: $(BUILD)/cts.odb
grt: $(BUILD)/grt.odb
route: $(BUILD)/route.odb
postroute: $(BUILD)/postroute.odb
holdfix: $(BUILD)/holdfix.odb
finish: $(BUILD)/final.odb
gds: $(BUILD)/final.gds
bumps: $(BUILD)/bumps.toml

# Sign-off power sources at the bump sites, committed as signoff/qtx.bumps.toml
$(BUILD)/bumps.toml: $(BUILD)/floorplan.odb scripts/bump_sites.py
	openroad -exit -no_init -python scripts/bump_sites.py $(BUILD)/floorplan.odb $@

BACKEND := flow/scenes.tcl $(SETUP)
BACKEND_OPENROAD := openroad -exit -no_init -threads 8
# Detailed routing is most of the run. Its result depends on the thread
# count, so the count is fixed here.
export ROUTE_THREADS := 10
export TNS_END_PERCENT ?= 100
export SETUP_PASSES ?= 10000
export HOLD_REPAIR ?= 1

$(BUILD)/scan.odb: $(BUILD)/place.odb flow/scan_stitch.tcl $(SETUP)
	$(TIMED) $(BACKEND_OPENROAD) flow/scan_stitch.tcl > $(BUILD)/scan.log 2>&1 || (tail -20 $(BUILD)/scan.log; false)

$(BUILD)/cts.odb: $(BUILD)/scan.odb flow/cts.tcl $(BACKEND)
	$(TIMED) $(BACKEND_OPENROAD) flow/cts.tcl > $(BUILD)/cts.log 2>&1 || (tail -20 $(BUILD)/cts.log; false)

# Global route fails on any overflow, so detailed routing never starts on a
# congested design.
$(BUILD)/grt.odb: $(BUILD)/cts.odb flow/route.tcl flow/hold_leftovers.tcl $(BACKEND)
	ROUTE_STEP=global $(TIMED) $(BACKEND_OPENROAD) flow/route.tcl > $(BUILD)/grt.log 2>&1 || (tail -20 $(BUILD)/grt.log; false)

$(BUILD)/route.odb: $(BUILD)/grt.odb flow/route.tcl $(BACKEND)
	ROUTE_STEP=detailed $(TIMED) $(BACKEND_OPENROAD) flow/route.tcl > $(BUILD)/route.log 2>&1 || (tail -20 $(BUILD)/route.log; false)

$(BUILD)/route.spef: $(BUILD)/route.odb

$(BUILD)/postroute.odb: $(BUILD)/route.odb flow/postroute.tcl flow/slew_repair.tcl flow/hold_leftovers.tcl $(BACKEND)
	$(TIMED) $(BACKEND_OPENROAD) flow/postroute.tcl > $(BUILD)/postroute.log 2>&1 || (tail -20 $(BUILD)/postroute.log; false)

# Hold delay cells on the endpoints that post-route repair's reroute left
# under the margin, routed with every other wire kept
$(BUILD)/holdfix.odb: $(BUILD)/postroute.odb flow/holdfix.tcl flow/hold_leftovers.tcl $(BACKEND)
	HOLDFIX_FROM=postroute $(TIMED) $(BACKEND_OPENROAD) flow/holdfix.tcl > $(BUILD)/holdfix.log 2>&1 || (tail -20 $(BUILD)/holdfix.log; false)

# FINISH_FROM=route leaves out all repair on extracted parasitics.
export FINISH_FROM ?= holdfix
$(BUILD)/final.odb: $(BUILD)/$(FINISH_FROM).odb flow/finish.tcl $(BACKEND)
	$(TIMED) $(BACKEND_OPENROAD) flow/finish.tcl > $(BUILD)/finish.log 2>&1 || (tail -20 $(BUILD)/finish.log; false)

$(BUILD)/final.def $(BUILD)/final.v: $(BUILD)/final.odb

# GDS from the final DEF
# The layout tech file is generated next to the DEF, because KLayout finds
# the LEF files relative to the DEF's folder and drops the vias otherwise.
KLAYOUT_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM)/lef/fakeram7_256x256.lef $(PLATFORM)/lef/fakeram_256x128.lef
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Streams FOLDER/final.def to FOLDER/final.gds, for the frozen layout and the ECO
define stream_gds
python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt \
  --output $(1)/klayout.lyt --reference-dir $(1) --lef-files $(KLAYOUT_LEFS)
GDS_ALLOW_EMPTY='fakeram.*' $(TIMED) klayout -zz -rd design_name=qtx -rd in_def=$(1)/final.def \
  -rd in_files="$(CELL_GDS)" -rd seal_file= -rd out_file=$(1)/streaming.gds -rd tech_file=$(1)/klayout.lyt \
  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(1)/gds.log 2>&1 || (tail -20 $(1)/gds.log; false)
mv $(1)/streaming.gds $(1)/final.gds
endef

# The DEF has no recipe of its own, so in the run that finishes again make
# still reads its old date; the database, which has one, dates the stream.
$(BUILD)/final.gds: $(BUILD)/final.def $(BUILD)/final.odb
	$(call stream_gds,$(BUILD))

# Project checks on the final database, each with a run on a spoiled copy
# that must fail on the fault put in. The SLVT share and the scan flush take
# the database's folder, so that the ECO runs them on its own layout.
backend_checks: port_skew port_skew_bad slvt_share slvt_share_bad scan_flush scan_flush_bad

port_skew: $(BUILD)/final.odb
	python3 scripts/port_skew.py $(BUILD)/final.odb

port_skew_bad: $(BUILD)/final.odb
	python3 scripts/port_skew.py --spoil $(BUILD)/skew_spoiled.odb $(BUILD)/final.odb
	! python3 scripts/port_skew.py $(BUILD)/skew_spoiled.odb

define slvt_share
python3 scripts/slvt_share.py $(1)/final.v
endef

define slvt_share_bad
sed 's/_ASAP7_75t_[LR] /_ASAP7_75t_SL /' $(1)/final.v > $(1)/final_all_slvt.v
! python3 scripts/slvt_share.py $(1)/final_all_slvt.v > $(1)/slvt_share_bad.log
cat $(1)/slvt_share_bad.log
grep -q "^FAIL SLVT share .* is over" $(1)/slvt_share_bad.log
endef

slvt_share: $(BUILD)/final.v
	$(call slvt_share,$(BUILD))

slvt_share_bad: $(BUILD)/final.v
	$(call slvt_share_bad,$(BUILD))

define scan_flush
python3 scripts/scan_flush.py --netlist $(1)/final.v --chains $(1)/scan_chains.txt --work $(1)/scan_flush
endef

# Chain 3 cut in the middle must show on its own scan output
define scan_flush_bad
! python3 scripts/scan_flush.py --netlist $(1)/final.v --chains $(1)/scan_chains.txt --work $(1)/scan_flush_bad \
  --break-chain 3 > $(1)/scan_flush_bad.log
cat $(1)/scan_flush_bad.log
grep -q "^MISMATCH chain 3 " $(1)/scan_flush_bad.log
grep -q "^FAIL [0-9]* mismatches" $(1)/scan_flush_bad.log
endef

scan_flush: $(BUILD)/final.v
	$(call scan_flush,$(BUILD))

scan_flush_bad: $(BUILD)/final.v
	$(call scan_flush_bad,$(BUILD))
