# Falun-QTX hand-off views of one level

.PHONY: handoff pin_order pin_order_bad

# Level and its finished layout
# The ECO's views come from the same rules, with HANDOFF_LEVEL=qtx_eco and
# HANDOFF_FROM=$(BUILD)/eco. A layout copied from another run is taken as it
# stands only when make is told so (-o for its final.odb and final.gds),
# because make would otherwise run the frozen level's stages again.
HANDOFF_LEVEL ?= qtx
HANDOFF_FROM ?= $(BUILD)
HANDOFF_ODB ?= $(HANDOFF_FROM)/final.odb
HANDOFF_GDS ?= $(HANDOFF_FROM)/final.gds
HANDOFF_NETLIST ?= $(HANDOFF_FROM)/final.v
HANDOFF_SPEF ?= $(HANDOFF_FROM)/final.spef
HANDOFF_DIR ?= $(BUILD)/handoff/$(HANDOFF_LEVEL)
HANDOFF_WORK ?= $(BUILD)/handoff/$(HANDOFF_LEVEL).work
export HANDOFF_LEVEL HANDOFF_ODB HANDOFF_SPEF HANDOFF_DIR HANDOFF_WORK

HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_OPENROAD := openroad -exit -no_init -threads 3
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(HANDOFF_LEVEL), .gds .lef .v _pins.rst \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

handoff: $(HANDOFF_VIEWS)
	@for view in $(HANDOFF_VIEWS); do \
	  test -s $$view || { echo "handoff: $$view is missing or empty"; exit 1; }; \
	done
	ls -l $(HANDOFF_VIEWS)

# Layout and netlist as finished
$(HANDOFF_DIR)/$(HANDOFF_LEVEL).gds: $(HANDOFF_GDS)
	mkdir -p $(@D)
	cp $< $@
	test -s $@ || { rm -f $@; false; }

$(HANDOFF_DIR)/$(HANDOFF_LEVEL).v: $(HANDOFF_NETLIST)
	mkdir -p $(@D)
	cp $< $@
	test -s $@ || { rm -f $@; false; }

# Parasitics
# The kit's extraction rules hold a single process corner, so one extraction
# serves SS, TT and FF. It is the one that finishing writes, with the rules
# that sign-off also extracts with.
$(HANDOFF_DIR)/$(HANDOFF_LEVEL)_%.spef: $(HANDOFF_SPEF)
	mkdir -p $(@D)
	cp $< $@
	test -s $@ || { rm -f $@; false; }

$(HANDOFF_DIR)/$(HANDOFF_LEVEL).lef: $(HANDOFF_ODB) flow/handoff_abstract.tcl
	mkdir -p $(@D) $(HANDOFF_WORK)
	$(HANDOFF_OPENROAD) flow/handoff_abstract.tcl > $(HANDOFF_WORK)/abstract.log 2>&1 || (tail -20 $(HANDOFF_WORK)/abstract.log; rm -f $@; false)
	test -s $@ || { rm -f $@; false; }

# Timing model constraints
# The model is written without set_driving_cell, because a driving cell fixes
# each input's slew and puts the assumed buffer's delay into the model's input
# arcs, while the chip's timer drives the pins from its own cells.
$(HANDOFF_WORK)/model.sdc: flow/qtx.sdc
	mkdir -p $(@D)
	sed '/^set_driving_cell /d' flow/qtx.sdc > $@
	test "$$(diff flow/qtx.sdc $@ | grep -c '^<')" -eq 1 || { rm -f $@; false; }

# One corner a session, each reading only that corner's Liberty
$(HANDOFF_DIR)/$(HANDOFF_LEVEL)_%.lib: $(HANDOFF_ODB) $(HANDOFF_SPEF) $(HANDOFF_WORK)/model.sdc flow/handoff_model.tcl
	mkdir -p $(@D)
	HANDOFF_CORNER=$* $(HANDOFF_OPENROAD) flow/handoff_model.tcl > $(HANDOFF_WORK)/model_$*.log 2>&1 || (tail -20 $(HANDOFF_WORK)/model_$*.log; rm -f $@; false)
	test -s $@ || { rm -f $@; false; }

# Mode constraints as sign-off reads them, resolved by write_sdc so that they
# need neither SIGNOFF_MODE nor the sign-off helper
$(HANDOFF_DIR)/$(HANDOFF_LEVEL)_%.sdc: $(HANDOFF_ODB) $(HANDOFF_SPEF) flow/qtx.sdc flow/handoff_sdc.tcl
	mkdir -p $(@D) $(HANDOFF_WORK)
	SIGNOFF_MODE=$* $(HANDOFF_OPENROAD) flow/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$*.log 2>&1 || (tail -20 $(HANDOFF_WORK)/sdc_$*.log; rm -f $@; false)
	test -s $@ || { rm -f $@; false; }

# Pin order by edge
# The table in the integration notes is this file. pin_order fails when the
# layout's pins no longer match it, which for the ECO means they moved.
$(HANDOFF_DIR)/$(HANDOFF_LEVEL)_pins.rst: $(HANDOFF_ODB) scripts/pin_order.py
	mkdir -p $(@D)
	openroad -exit -no_init -python scripts/pin_order.py $(HANDOFF_ODB) $@ || { rm -f $@; false; }
	test -s $@ || { rm -f $@; false; }

pin_order: $(HANDOFF_DIR)/$(HANDOFF_LEVEL)_pins.rst
	cmp $< doc/pin_order.rst

# A copy of the layout without the pkt_tkeep pins must fail
pin_order_bad: $(HANDOFF_ODB) scripts/pin_order.py
	mkdir -p $(HANDOFF_WORK)
	openroad -exit -no_init -python scripts/pin_order.py --spoil $(HANDOFF_WORK)/pins_spoiled.odb $(HANDOFF_ODB)
	! openroad -exit -no_init -python scripts/pin_order.py $(HANDOFF_WORK)/pins_spoiled.odb $(HANDOFF_WORK)/pins_spoiled.rst
