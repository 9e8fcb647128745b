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

# Bench, model and case patches of the ECO
-include eco/bench.mk
