# Falun-QTX late change as an ECO on the frozen final database

.PHONY: eco-synth eco eco-gds eco-kept eco-kept-bad eco-slvt-share eco-slvt-share-bad eco-scan-flush eco-scan-flush-bad \
  eco-signoff signoff-eco eco-refuted eco-picture

ECO := $(BUILD)/eco
ECO_DESIGN := build/eco/design.json
ECO_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO_DESIGN)'))['files']))")

eco-synth: $(ECO)/synth.v
eco: $(ECO)/final.odb $(ECO)/scan_chains.txt
eco-gds: $(ECO)/final.gds

# Patched copy of the sources, remade when a patch changes
$(ECO_DESIGN): eco/rtl.patch eco/bench.patch eco/model.patch
	$(MAKE) eco-rtl

# Patched RTL through the frozen synthesis script
# synth.tcl reads Liberty from the build folder it is given, so the ECO
# folder borrows the frozen one's. The netlist is dated by the RTL patch and
# not by the copy's design.json, because every eco-rtl (make ci runs one)
# writes that file again and would put every ECO stage out of date.
$(ECO)/synth.v: eco/rtl.patch flow/synth.tcl $(BUILD)/lib/.unpacked | $(ECO_DESIGN)
	mkdir -p $(ECO)/reports
	ln -sfn ../lib $(ECO)/lib
	BUILD=$(ECO) RTL_FILES="$(ECO_RTL)" $(TIMED) yosys -q -c flow/synth.tcl -l $(ECO)/synth.log > /dev/null

# Netlist difference: the cones of changed and new registers, as edits
# Compare points that an earlier sign-off run's equivalence check refuted
# are copied whole (eco/refuted_points.txt; run record r24).
$(ECO)/edits.txt: $(BUILD)/synth.v $(BUILD)/final.v $(ECO)/synth.v scripts/eco_cones.py eco/refuted_points.txt eco/cut_map.txt
	python3 scripts/eco_cones.py --frozen $(BUILD)/synth.v --layout $(BUILD)/final.v --patched $(ECO)/synth.v \
	  --liberty $(BUILD)/lib --cut-map eco/cut_map.txt --refuted eco/refuted_points.txt --out $@ > $(ECO)/eco_cones.log || (tail -20 $(ECO)/eco_cones.log; false)
	tail -12 $(ECO)/eco_cones.log

# Edits placed and repaired on the frozen final database, then routed
export ECO_THREADS ?= 8
$(ECO)/placed.odb: $(BUILD)/final.odb $(ECO)/edits.txt flow/eco.tcl $(BACKEND)
	ECO_STEP=place $(TIMED) $(BACKEND_OPENROAD) flow/eco.tcl > $(ECO)/place.log 2>&1 || (tail -20 $(ECO)/place.log; false)

# The whole block is routed again on the ECO placement: its data wires go
# (flow/eco_global.tcl), and the frozen global route, detailed route,
# post-route, hold fix and finishing stages then run on it in the ECO's folder, with
# the same settings as for the frozen design. Unchanged clock nets keep
# their frozen routes.
$(ECO)/unrouted.odb: $(ECO)/placed.odb flow/eco_global.tcl $(BACKEND)
	BUILD=$(ECO) ECO_GLOBAL_STEP=unrouted $(TIMED) $(BACKEND_OPENROAD) flow/eco_global.tcl > $(ECO)/unrouted.log 2>&1 || (tail -20 $(ECO)/unrouted.log; false)

$(ECO)/grt.odb: $(ECO)/unrouted.odb flow/route.tcl flow/eco_hold.tcl $(BACKEND)
	BUILD=$(ECO) ROUTE_STEP=global ROUTE_FROM=unrouted ROUTE_HOLD=flow/eco_hold.tcl $(TIMED) $(BACKEND_OPENROAD) flow/route.tcl > $(ECO)/grt.log 2>&1 || (tail -20 $(ECO)/grt.log; false)

$(ECO)/guided.odb: $(ECO)/grt.odb flow/eco_global.tcl $(BACKEND)
	BUILD=$(ECO) ECO_GLOBAL_STEP=guided $(TIMED) $(BACKEND_OPENROAD) flow/eco_global.tcl > $(ECO)/guided.log 2>&1 || (tail -20 $(ECO)/guided.log; false)

$(ECO)/route.odb: $(ECO)/guided.odb flow/route.tcl $(BACKEND)
	BUILD=$(ECO) ROUTE_STEP=detailed ROUTE_FROM=guided $(TIMED) $(BACKEND_OPENROAD) flow/route.tcl > $(ECO)/route.log 2>&1 || (tail -20 $(ECO)/route.log; false)

$(ECO)/postroute.odb: $(ECO)/route.odb flow/postroute.tcl flow/slew_repair.tcl $(BACKEND)
	BUILD=$(ECO) $(TIMED) $(BACKEND_OPENROAD) flow/postroute.tcl > $(ECO)/postroute.log 2>&1 || (tail -20 $(ECO)/postroute.log; false)

$(ECO)/holdfix.odb: $(ECO)/postroute.odb flow/holdfix.tcl flow/hold_leftovers.tcl $(BACKEND)
	BUILD=$(ECO) HOLDFIX_FROM=postroute $(TIMED) $(BACKEND_OPENROAD) flow/holdfix.tcl > $(ECO)/holdfix.log 2>&1 || (tail -20 $(ECO)/holdfix.log; false)

$(ECO)/final.odb: $(ECO)/holdfix.odb flow/finish.tcl $(BACKEND)
	BUILD=$(ECO) FINISH_FROM=holdfix $(TIMED) $(BACKEND_OPENROAD) flow/finish.tcl > $(ECO)/finish.log 2>&1 || (tail -20 $(ECO)/finish.log; false)

$(ECO)/final.def $(ECO)/final.v: $(ECO)/final.odb

# No ECO step writes a chain list. The ECO stitches nothing, removes no scan
# flop and adds only plain flops, so its chains are those that the frozen
# clock tree stage wrote, copied here with the database that it starts from.
$(ECO)/scan_chains.txt: $(ECO)/placed.odb
	cp $(BUILD)/scan_chains.txt $@

# The DEF has no recipe of its own, so in the run that finishes again make
# still reads its old date; the database, which has one, dates the stream.
$(ECO)/final.gds: $(ECO)/final.def $(ECO)/final.odb
	$(call stream_gds,$(ECO))

# Picture of the routed ECO layout, by the frozen layout's rule
eco-picture: $(ECO)/qtx_layout_final.png

$(ECO)/qtx_layout_final.png: $(ECO)/final.def flow/picture.py
	BUILD=$(ECO) STAGE=final klayout -zz -r flow/picture.py > $(ECO)/picture_final.log 2>&1 || (tail -20 $(ECO)/picture_final.log; false)

# The points that sign-off's equivalence check refuted in the last ECO
# sign-off run, added to the committed list
EQUIV_POINTS := build/signoff/qtx_eco/equiv/points.txt
eco-refuted:
	test -f $(EQUIV_POINTS)
	{ sed -n '/^#/p' eco/refuted_points.txt; \
	  { grep -v '^#' eco/refuted_points.txt; awk 'NF >= 3 {print $$3}' $(EQUIV_POINTS); } | sort -u; } > eco/refuted_points.new
	mv eco/refuted_points.new eco/refuted_points.txt

# At least 95% of the frozen cells keep their place, and every macro stays
eco-kept: $(ECO)/final.odb
	openroad -exit -no_init -python scripts/eco_kept.py $(BUILD)/final.odb $(ECO)/final.odb

# A copy with a tenth of the cells and one macro moved must fail
eco-kept-bad: $(ECO)/final.odb
	openroad -exit -no_init -python scripts/eco_kept.py --spoil $(ECO)/kept_spoiled.odb $(BUILD)/final.odb $(ECO)/final.odb
	! openroad -exit -no_init -python scripts/eco_kept.py $(BUILD)/final.odb $(ECO)/kept_spoiled.odb > $(ECO)/kept_bad.log
	cat $(ECO)/kept_bad.log
	grep -q "^eco_kept: macro .* moved from" $(ECO)/kept_bad.log
	grep -q "^eco_kept: FAIL, the late change keeps" $(ECO)/kept_bad.log

# SLVT share and scan flush by the frozen recipes on the ECO's layout. These
# read what signoff-eco built and never start the ECO's stages, so a missing
# database fails them.
eco-slvt-share:
	$(call slvt_share,$(ECO))

eco-slvt-share-bad:
	$(call slvt_share_bad,$(ECO))

eco-scan-flush:
	$(call scan_flush,$(ECO))

eco-scan-flush-bad:
	$(call scan_flush_bad,$(ECO))

eco-signoff: $(ECO)/final.gds $(ECO)/synth.v
	signoff run signoff/qtx_eco.toml -j 8 --out build/signoff/qtx_eco

# The ECO's part of make signoff, recorded beside the frozen design's
signoff-eco: $(ECO)/final.gds $(ECO)/synth.v $(ECO)/scan_chains.txt
	status=0; \
	signoff run signoff/qtx_eco.toml -j 8 --record --out build/signoff/qtx_eco || status=1; \
	$(MAKE) -k eco-kept eco-kept-bad eco-slvt-share eco-slvt-share-bad eco-scan-flush eco-scan-flush-bad \
	  eco-bench-frozen eco-bench eco-bench-bad eco-reset-x eco-reset-x-bad || status=1; \
	exit $$status
