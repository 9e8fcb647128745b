# Metal-only ECO of the top on the routed release 1.3 database; the Makefile
# includes this file after the top's rules.
#
# rtl/, tb/, model/ and tests/ stay as release 1.3 has them. The ECO's sources
# are a copy of them in the build folder with the patches of eco/ applied
# (rtl.patch first, then the others in name order).

ECO := $(BUILD)/ldc_top_eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/rtl.patch $(filter-out eco/rtl.patch,$(sort $(wildcard eco/*.patch)))
ECO_BASE_FILES := $(sort $(wildcard rtl/*.v tb/* model/*.py) $(shell find tests -type f 2>/dev/null))

$(ECO)/stamps/src: $(ECO_PATCHES) $(ECO_BASE_FILES) eco/eco.mk flow/lib/stamp.py \
    $(call missing,$(ECO_SRC)/rtl/ldc_top.v)
	@mkdir -p $(@D)
	@$(STAMP) $@ --inputs $(filter-out FORCE,$^) --outputs $(ECO_SRC)/rtl/ldc_top.v --log $(ECO)/logs/src.log -- \
	  bash -c 'set -e; rm -rf $(ECO_SRC).tmp $(ECO_SRC); mkdir -p $(ECO_SRC).tmp; \
	    cp -r rtl tb model tests $(ECO_SRC).tmp/; \
	    for p in $(ECO_PATCHES); do echo "applying $$p"; patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC).tmp < $$p; done; \
	    mv $(ECO_SRC).tmp $(ECO_SRC)'

.PHONY: eco-src
eco-src: $(ECO)/stamps/src

# The patched RTL of the top, synthesized as the top is
ECO_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(ldc_top_RTL))
ECO_ENV := $(subst BLOCK_BUILD=$(abspath $(BUILD)/ldc_top),BLOCK_BUILD=$(abspath $(ECO)),$(ldc_top_ENV))

# The stamp hashes the patched RTL itself and not the copy's stamp, so a
# change of the bench patch alone synthesizes nothing again
$(ECO)/stamps/synth: $(ECO)/stamps/src $(TOP_TECH) $(ldc_top_SDC_FILES) flow/lib/stamp.py $(SYNTH_TOOL_FILES) \
    $(call missing,$(ECO)/synth/ldc_top.v)
	@mkdir -p $(@D) $(ECO)/synth
	@$(STAMP) $@ --inputs $(filter-out FORCE $(ECO)/stamps/src,$^) $(ECO_RTL) --settings "$(ECO_RTL)" "$(ldc_top_MACROS)" \
	  --outputs $(ECO)/synth/ldc_top.v --log $(ECO)/logs/synth.log -- \
	  env $(ECO_ENV) SYNTH_TOP=ldc_top SYNTH_FILES="$(abspath $(ECO_RTL))" \
	  SYNTH_MACROS="$(ldc_top_MACROS)" SYNTH_SDC=$(abspath $(ldc_top_SDC)) \
	  SYNTH_OUT=$(abspath $(ECO)/synth/ldc_top.v) SYNTH_REPORTS=$(abspath $(ECO)/reports) \
	  $(SYNTHESIZE)

.PHONY: eco-synth
eco-synth: $(ECO)/stamps/synth

# The change mapped onto the top's spares, from the routed release 1.3
# netlist and the patched RTL's synthesis
ECO_START := $(BUILD)/ldc_top
ECO_CELL_LEF = $(shell sed -n 's/^set tech(cell_lef) //p' $(TOP_TECH))
ECO_CELL_LIB = $(shell sed -n 's/^set tech(lib,slow) //p' $(TOP_TECH))
ECO_MODULES := 01 02 03
ECO_RESERVE := 00
ECO_KEPT_LAYERS := Metal5 TopMetal1 TopMetal2

$(ECO)/stamps/map: $(ECO)/stamps/synth $(ECO_START)/stamps/fill flow/ldc_top_eco/spare_map.py flow/ldc_top_eco/netlist.py \
    flow/lib/stamp.py $(call missing,$(ECO)/eco_edits.tcl)
	@$(STAMP) $@ --inputs $(filter-out FORCE,$^) $(ECO)/synth/ldc_top.v $(ECO_START)/final/ldc_top.v $(ECO_START)/final/ldc_top.def \
	  --settings "$(ECO_MODULES)" "$(ECO_RESERVE)" "$(ECO_KEPT_LAYERS)" \
	  --outputs $(ECO)/eco_edits.tcl $(ECO)/used_spares.json --log $(ECO)/logs/map.log -- \
	  $(PYTHON) flow/ldc_top_eco/spare_map.py --start $(ECO_START)/final/ldc_top.v --new $(ECO)/synth/ldc_top.v \
	  --def $(ECO_START)/final/ldc_top.def --lef $(ECO_CELL_LEF) $(sort $(wildcard $(TOP_MACRO_DIR)/lef/*.lef)) \
	  --liberty $(ECO_CELL_LIB) --modules $(ECO_MODULES) --reserve $(ECO_RESERVE) --kept-layers $(ECO_KEPT_LAYERS) \
	  --edits $(ECO)/eco_edits.tcl --used $(ECO)/used_spares.json --report $(ECO)/reports/spare_map.json
	@grep -h '^spare_map:' $(ECO)/logs/map.log | grep -v '^spare_map:   changed' || true

.PHONY: eco-map
eco-map: $(ECO)/stamps/map

# Layout: the connections on the routed start, the changed nets routed with
# every other net held, and the finish without new cells
ECO_ROUTE_LAYERS := Metal1 Metal4
ECO_COMMON := $(ldc_top_COMMON)
ECO_LAYOUT_ENV = $(ECO_ENV) ECO_START=$(abspath $(ECO_START)/10_fill.odb) ECO_EDITS=$(abspath $(ECO)/eco_edits.tcl) \
  ECO_ROUTE_LAYERS="$(ECO_ROUTE_LAYERS)"

$(ECO)/stamps/edit: $(ECO)/stamps/map flow/ldc_top_eco/edit.tcl $(ECO_COMMON) $(call missing,$(ECO)/8_eco.odb)
	@$(STAMP) $@ --inputs $(filter-out FORCE,$^) $(ECO)/eco_edits.tcl $(ECO_START)/10_fill.odb --settings THREADS=$(THREADS) \
	  --outputs $(ECO)/8_eco.odb --log $(ECO)/logs/edit.log -- \
	  env $(ECO_LAYOUT_ENV) $(LAYOUT) flow/ldc_top_eco/edit.tcl
	@grep -h '^FLOW ' $(ECO)/logs/edit.log || true

$(ECO)/stamps/route: $(ECO)/stamps/edit flow/ldc_top_eco/route.tcl flow/ldc_top_eco/splice_routes.py \
    flow/ldc_top_eco/reload.tcl $(ECO_COMMON) $(call missing,$(ECO)/9_route.odb)
	@$(STAMP) $@ --inputs $(filter-out FORCE,$^) --settings THREADS=$(THREADS) "$(ECO_ROUTE_LAYERS)" \
	  --outputs $(ECO)/9_route.odb --log $(ECO)/logs/route.log -- \
	  bash -c 'set -e; rm -f $(ECO)/9_route.released; \
	    for round in 1 2 3 4 5; do \
	      status=0; env $(ECO_LAYOUT_ENV) $(LAYOUT) flow/ldc_top_eco/route.tcl || status=$$?; \
	      [ $$status -eq 3 ] || break; \
	    done; \
	    [ $$status -eq 0 ] || { echo "FLOW 9_route failed (exit $$status)"; exit 1; }; \
	    cat $(ECO)/8_eco.nets $$(ls $(ECO)/9_route.released 2>/dev/null) > $(ECO)/9_route.nets; \
	    $(PYTHON) flow/ldc_top_eco/splice_routes.py --edited $(ECO)/8_eco.def --routed $(ECO)/9_route.routed.def \
	      --nets $(ECO)/9_route.nets --output $(ECO)/9_route.spliced.def; \
	    env $(ECO_LAYOUT_ENV) $(LAYOUT) flow/ldc_top_eco/reload.tcl'
	@grep -h '^FLOW \|^splice_routes:' $(ECO)/logs/route.log || true

$(ECO)/stamps/fill: $(ECO)/stamps/route flow/ldc_top_eco/finish.tcl $(ECO_COMMON) $(call missing,$(ECO)/10_fill.odb)
	@$(STAMP) $@ --inputs $(filter-out FORCE,$^) --settings THREADS=$(THREADS) \
	  --outputs $(ECO)/10_fill.odb --log $(ECO)/logs/fill.log -- \
	  env $(ECO_LAYOUT_ENV) $(LAYOUT) flow/ldc_top_eco/finish.tcl
	@grep -h '^FLOW ' $(ECO)/logs/fill.log || true

# GDS and extraction at the RC corners, as for the top
$(ECO)/stamps/gds: $(ECO)/stamps/fill flow/lib/gds_merge.py flow/lib/stamp.py $(CAM_VIEWS)/ldc_cam.lef $(CAM_GDS) \
    $(call missing,$(ECO)/final/ldc_top.gds)
	@$(STAMP) $@ --inputs $(filter-out FORCE,$^) $(ECO)/final/ldc_top.def --settings "$(ldc_top_KIT_MACROS)" \
	  --outputs $(ECO)/final/ldc_top.gds --log $(ECO)/logs/gds.log -- \
	  $(KLAYOUT_PYTHON) flow/lib/gds_merge.py --tech $(TOP_TECH) --def $(ECO)/final/ldc_top.def \
	  --top ldc_top --macros $(ldc_top_KIT_MACROS) --block-lef $(CAM_VIEWS)/ldc_cam.lef --block-gds $(CAM_GDS) \
	  --output $(ECO)/final/ldc_top.gds
	@grep -h '^FLOW ' $(ECO)/logs/gds.log || true

$(ECO)/stamps/rcx: $(ECO)/stamps/fill flow/lib/extract.tcl flow/ldc_top/setup.tcl $(TOP_TECH) flow/lib/stamp.py \
    $(call missing,$(foreach corner,slow typ fast,$(ECO)/rcx/ldc_top.$(corner).spef))
	@mkdir -p $(ECO)/rcx
	@$(STAMP) $@ --inputs $(filter-out FORCE,$^) $(ECO)/final/ldc_top.def \
	  --outputs $(foreach corner,slow typ fast,$(ECO)/rcx/ldc_top.$(corner).spef) --log $(ECO)/logs/extract.log -- \
	  env TECH_SETUP=$(abspath $(TOP_TECH)) EXTRACT_BLOCK_DIR=$(abspath flow/ldc_top) \
	  EXTRACT_DEF=$(abspath $(ECO)/final/ldc_top.def) EXTRACT_PREFIX=$(abspath $(ECO)/rcx/ldc_top) \
	  $(OPENROAD_RUN) flow/lib/extract.tcl
	@grep -h '^extract:' $(ECO)/logs/extract.log || true

.PHONY: eco eco-edit eco-route eco-fill eco-gds eco-extract eco-equivalence
eco-edit: $(ECO)/stamps/edit
eco-route: $(ECO)/stamps/route
eco-fill: $(ECO)/stamps/fill
eco-gds: $(ECO)/stamps/gds
eco-extract: $(ECO)/stamps/rcx
eco: eco-gds eco-extract

# The ECO's routed netlist against the patched RTL
eco-equivalence: $(ECO)/stamps/fill
	$(EQUIVALENCE) --tech $(TOP_TECH) --top ldc_top --rtl $(ECO_RTL) --macros $(ldc_top_MACROS) \
	  --netlist $(ECO)/final/ldc_top.v --stages $(ECO)/synth/stages \
	  --workdir $(ECO)/equivalence --clocks $(ldc_top_CLOCKS) \
	  --remove-ports $(ldc_top_SCAN_OUTPUTS) --constants $(ldc_top_TEST_CONSTANTS)

# Setup and hold of the ECO's endpoints, one corner a session, on that
# corner's extraction and the flow's constraints
.PHONY: eco-endpoints
eco-endpoints: $(ECO)/stamps/rcx
	@for corner in slow fast; do \
	  env $(ECO_LAYOUT_ENV) FLOW_CORNER=$$corner ECO_SPEF=$(abspath $(ECO)/rcx/ldc_top.$$corner.spef) \
	    $(LAYOUT) flow/ldc_top_eco/endpoints.tcl \
	    > $(ECO)/logs/endpoints.$$corner.log 2>&1 || { tail -5 $(ECO)/logs/endpoints.$$corner.log; exit 1; }; \
	  grep -h '^FLOW eco endpoint' $(ECO)/logs/endpoints.$$corner.log; \
	done

# Picture of the ECO's region for its run record: the used spares, the cells
# on the changed nets and those nets' routes
$(ECO)/eco_region.png: $(ECO)/stamps/fill flow/ldc_top_eco/picture.tcl
	env TECH_SETUP=$(abspath $(TOP_TECH)) BLOCK_DIR=$(abspath flow/ldc_top) \
	  PICTURE_DEF=$(abspath $(ECO)/final/ldc_top.def) PICTURE_USED=$(abspath $(ECO)/used_spares.json) \
	  PICTURE_NETS=$(abspath $(ECO)/9_route.nets) PICTURE_OUT=$(abspath $@) PICTURE_BYTES=100000 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) flow/ldc_top_eco/picture.tcl > $(ECO)/logs/picture.log 2>&1 \
	  || { tail -5 $(ECO)/logs/picture.log; exit 1; }
	@grep -h '^FLOW ' $(ECO)/logs/picture.log

.PHONY: eco-picture
eco-picture: $(ECO)/eco_region.png
pictures:: $(ECO)/eco_region.png
	cp $< runs/eco-irq-enable.png

# Bench, model and case patches of the ECO
-include eco/bench.mk
