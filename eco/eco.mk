# Functional ECO of the top on the routed release 1.1 database; the Makefile
# includes this file after the top's rules.
#
# rtl/, tb/, model/ and tests/ stay as release 1.1 has them. The ECO's sources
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

# The changed cones, as edits of the routed start's netlist
ECO_START := $(BUILD)/ldc_top
ECO_CELL_LEF = $(shell sed -n 's/^set tech(cell_lef) //p' $(TOP_TECH))
ECO_CELL_LIB = $(shell sed -n 's/^set tech(lib,slow) //p' $(TOP_TECH))
ECO_LEAVES := 'sg13g2_s?df.*' 'sg13g2_s?lgcp.*' 'sg13g2_dl[lh].*' 'sg13g2_antenna.*' 'sg13g2_fill.*' 'sg13g2_decap.*'
ECO_DRIVERS := 'sg13g2_buf_.*' 'sg13g2_dlygate.*'

$(ECO)/stamps/cones: $(ECO)/stamps/synth $(ECO_START)/stamps/fill flow/lib/eco_cones.py flow/lib/stamp.py \
    $(call missing,$(ECO)/eco_edits.tcl)
	@$(STAMP) $@ --inputs $(filter-out FORCE,$^) $(ECO)/synth/ldc_top.v $(ECO_START)/final/ldc_top.v \
	  --outputs $(ECO)/eco_edits.tcl --log $(ECO)/logs/cones.log -- \
	  $(PYTHON) flow/lib/eco_cones.py --new $(ECO)/synth/ldc_top.v --routed $(ECO_START)/final/ldc_top.v \
	  --lef $(ECO_CELL_LEF) $(sort $(wildcard $(TOP_MACRO_DIR)/lef/*.lef)) --liberty $(ECO_CELL_LIB) \
	  --leaves $(ECO_LEAVES) --drivers $(ECO_DRIVERS) --inserted-ports 'scan_out*' \
	  --edits $(ECO)/eco_edits.tcl --report $(ECO)/reports/eco_cones.json
	@grep -h '^eco_cones:' $(ECO)/logs/cones.log || true

# Edits, placement, repair and global route on the routed start, then
# detailed route and fill as the flow does them
ECO_HOOKS := tools/eco_hooks.tcl
ECO_COMMON := $(ldc_top_COMMON) flow/ldc_top_eco/edits.tcl $(ECO_HOOKS)
ECO_LAYOUT_ENV := $(ECO_ENV) ECO_HOOKS=$(abspath $(ECO_HOOKS)) ECO_START=$(abspath $(ECO_START)/10_fill.odb) ECO_START_SPEF=$(abspath $(ECO_START)/10_fill.spef) ECO_EDITS=$(abspath $(ECO)/eco_edits.tcl)

$(ECO)/stamps/eco: $(ECO)/stamps/cones flow/ldc_top_eco/eco.tcl $(ECO_COMMON) $(call missing,$(ECO)/8_eco.odb)
	@$(STAMP) $@ --inputs $(filter-out FORCE,$^) $(ECO)/eco_edits.tcl $(ECO_START)/10_fill.odb $(ECO_START)/10_fill.spef flow/lib/spef_filter.py --settings THREADS=$(THREADS) \
	  --outputs $(ECO)/8_eco.odb --log $(ECO)/logs/eco.log -- \
	  env $(ECO_LAYOUT_ENV) $(LAYOUT) flow/ldc_top_eco/eco.tcl
	@grep -h '^FLOW ' $(ECO)/logs/eco.log || true

$(ECO)/stamps/route: $(ECO)/stamps/eco flow/ldc_top_eco/route.tcl $(ECO_COMMON) $(call missing,$(ECO)/9_route.odb)
	@$(STAMP) $@ --inputs $(filter-out FORCE,$^) --settings THREADS=$(THREADS) \
	  --outputs $(ECO)/9_route.odb --log $(ECO)/logs/route.log -- \
	  env $(ECO_LAYOUT_ENV) $(LAYOUT) flow/ldc_top_eco/route.tcl
	@grep -h '^FLOW ' $(ECO)/logs/route.log || true

$(ECO)/stamps/fill: $(ECO)/stamps/route flow/lib/fill.tcl $(ECO_COMMON) $(call missing,$(ECO)/10_fill.odb)
	@$(STAMP) $@ --inputs $(filter-out FORCE,$^) --settings THREADS=$(THREADS) \
	  --outputs $(ECO)/10_fill.odb --log $(ECO)/logs/fill.log -- \
	  env $(ECO_LAYOUT_ENV) $(LAYOUT) flow/lib/fill.tcl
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

.PHONY: eco eco-cones eco-place eco-route eco-fill eco-gds eco-extract eco-equivalence
eco-cones: $(ECO)/stamps/cones
eco-place: $(ECO)/stamps/eco
eco-route: $(ECO)/stamps/route
eco-fill: $(ECO)/stamps/fill
eco-gds: $(ECO)/stamps/gds
eco-extract: $(ECO)/stamps/rcx
# The cases of the ECO's bench come with it, since its sign-off runs the bench
eco: eco-gds eco-extract eco-cases

# The sign-off [frozen] table with the start cells that the ECO removed,
# committed as signoff/ldc_top_eco.frozen.toml
.PHONY: eco-frozen
eco-frozen: $(ECO)/stamps/eco
	$(PYTHON) flow/ldc_top_eco/frozen_table.py $(ECO)/reports/8_eco.eco.rpt $(ECO_START)/final/ldc_top.def \
	  signoff/ldc_top_eco.frozen.toml

# The ECO's routed netlist against the patched RTL
eco-equivalence: $(ECO)/stamps/fill
	$(EQUIVALENCE) --tech $(TOP_TECH) --top ldc_top --rtl $(ECO_RTL) --macros $(ldc_top_MACROS) \
	  --netlist $(ECO)/final/ldc_top.v --stages $(ECO)/synth/stages \
	  --workdir $(ECO)/equivalence --clocks $(ldc_top_CLOCKS) \
	  --remove-ports $(ldc_top_SCAN_OUTPUTS) --constants $(ldc_top_TEST_CONSTANTS)

# Bench, model and case patches of the ECO
-include eco/bench.mk
