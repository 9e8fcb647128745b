# Implementation flow of the lens-distortion correction engine
#
#   make ldc_cam-place          synthesis through placement of the camera partition
#   make ldc_cam                through fill
#   make check-floorplan        floorplan checks on the placed camera partition
#
# Each stage writes build/BLOCK/N_stage.odb and .def and a stamp. A stage runs
# again only when the content of its inputs, its settings or the stage before
# it changed: file dates are not trusted, since build/ outlives the checkout.

SHELL := bash
.DEFAULT_GOAL := ldc_cam
.SUFFIXES:
.DELETE_ON_ERROR:

THREADS ?= 4
PDK_ROOT ?= /opt/pdk
PYTHON ?= python3
BUILD := build

include tools/tools.mk

STAMP := $(PYTHON) flow/lib/stamp.py
TECH := $(BUILD)/tech/sg13g2.tcl

# Technology set-up, made from the installed kit
KIT_FILES := $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_*_1p*V_*.lib \
                        $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/*.lef \
                        $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules)

# Wire R and C fitted to an extraction, once one is adopted: make ldc_cam-rcfit
# writes build/ldc_cam/rc_fit.tcl, to be copied to flow/lib/rc_fit.tcl.
RC_FIT := $(wildcard flow/lib/rc_fit.tcl)

$(BUILD)/tech/stamp: flow/lib/techgen.py flow/lib/stamp.py $(KIT_FILES) $(RC_FIT)
	@mkdir -p $(@D)
	@$(STAMP) $@ --inputs $^ --settings PDK_ROOT=$(PDK_ROOT) --outputs $(TECH) -- \
	  $(PYTHON) flow/lib/techgen.py --pdk-root $(PDK_ROOT) --output $(TECH) $(if $(RC_FIT),--fit $(RC_FIT))

.PHONY: tech
tech: $(BUILD)/tech/stamp

# Camera partition
ldc_cam_TOP := ldc_cam
ldc_cam_SDC ?= constraints/ldc_cam.flow.sdc
ldc_cam_RTL ?= rtl/ldc_cam.v $(sort $(wildcard rtl/cam_*.v)) rtl/clock_gate.v rtl/sram_256x48.v rtl/sram_256x32.v
ldc_cam_MACROS := $(shell sed -n 's/^set block(macros) {\(.*\)}/\1/p' flow/ldc_cam/setup.tcl)

# Synthesis and layout of one block: $(call block_flow,BLOCK)
define block_flow
$(1)_ENV := TECH_SETUP=$$(abspath $(TECH)) BLOCK=$(1) BLOCK_DIR=$$(abspath flow/$(1)) \
  BLOCK_BUILD=$$(abspath $(BUILD)/$(1)) BLOCK_SDC=$$(abspath $$($(1)_SDC)) \
  BLOCK_NETLIST=$$(abspath $(BUILD)/$(1)/synth/$(1).v) FLOW_THREADS=$(THREADS) PNR_HOOKS=$(PNR_HOOKS)
$(1)_COMMON := flow/lib/common.tcl flow/lib/stamp.py flow/$(1)/setup.tcl $$($(1)_SDC) $(LAYOUT_TOOL_FILES)

$(BUILD)/$(1)/stamps/synth: $(BUILD)/tech/stamp $$($(1)_RTL) $$($(1)_SDC) flow/lib/stamp.py $(SYNTH_TOOL_FILES)
	@mkdir -p $$(@D) $(BUILD)/$(1)/synth
	@test -n "$$($(1)_RTL)" || { echo "$(1): no RTL files"; exit 1; }
	@$(STAMP) $$@ --inputs $$^ --settings "$$($(1)_RTL)" "$$($(1)_MACROS)" \
	  --outputs $(BUILD)/$(1)/synth/$(1).v --log $(BUILD)/$(1)/logs/synth.log -- \
	  env $$($(1)_ENV) SYNTH_TOP=$$($(1)_TOP) SYNTH_FILES="$$(abspath $$($(1)_RTL))" \
	  SYNTH_MACROS="$$($(1)_MACROS)" SYNTH_SDC=$$(abspath $$($(1)_SDC)) \
	  SYNTH_OUT=$$(abspath $(BUILD)/$(1)/synth/$(1).v) SYNTH_REPORTS=$$(abspath $(BUILD)/$(1)/reports) \
	  $(SYNTHESIZE)

.PHONY: $(1)-synth
$(1)-synth: $(BUILD)/$(1)/stamps/synth
$(1): $(1)-fill
.PHONY: $(1)
endef

# One layout stage: $(call layout_stage,BLOCK,STAGE,DATABASE,PREVIOUS,SCRIPT,BLOCK FILES)
define layout_stage
$(BUILD)/$(1)/stamps/$(2): $(BUILD)/$(1)/stamps/$(4) $(5) $$(addprefix flow/$(1)/,$(6)) $$($(1)_COMMON)
	@$(STAMP) $$@ --inputs $$^ --settings THREADS=$(THREADS) \
	  --outputs $(BUILD)/$(1)/$(3).odb --log $(BUILD)/$(1)/logs/$(2).log -- \
	  env $$($(1)_ENV) $(LAYOUT) $(5)
	@grep -h '^FLOW ' $(BUILD)/$(1)/logs/$(2).log || true

.PHONY: $(1)-$(2)
$(1)-$(2): $(BUILD)/$(1)/stamps/$(2)
endef

$(eval $(call block_flow,ldc_cam))
$(eval $(call layout_stage,ldc_cam,floorplan,1_floorplan,synth,flow/lib/floorplan.tcl,floorplan.tcl))
$(eval $(call layout_stage,ldc_cam,scan,2_scan,floorplan,flow/lib/scan_swap.tcl,))
$(eval $(call layout_stage,ldc_cam,pdn,3_pdn,scan,flow/lib/pdn.tcl,pdn.tcl))
$(eval $(call layout_stage,ldc_cam,gplace,4_gplace,pdn,flow/lib/gplace.tcl,))
$(eval $(call layout_stage,ldc_cam,stitch,5_stitch,gplace,flow/lib/scan_stitch.tcl,))
$(eval $(call layout_stage,ldc_cam,place,6_place,stitch,flow/lib/place.tcl,))
$(eval $(call layout_stage,ldc_cam,cts,7_cts,place,flow/lib/cts.tcl,clock.tcl eco.tcl))
$(eval $(call layout_stage,ldc_cam,grt,8_grt,cts,flow/lib/grt.tcl,))
$(eval $(call layout_stage,ldc_cam,route,9_route,grt,flow/lib/route.tcl,))
$(eval $(call layout_stage,ldc_cam,fill,10_fill,route,flow/lib/fill.tcl,))

# Checks, run in OpenROAD on the DEF
OPENROAD ?= openroad
CHECK_DEF ?= $(BUILD)/ldc_cam/6_place.def

.PHONY: check-floorplan
check-floorplan: $(BUILD)/tech/stamp
	env TECH_SETUP=$(abspath $(TECH)) CHECK_BLOCK_DIR=$(abspath flow/ldc_cam) CHECK_DEF=$(abspath $(CHECK_DEF)) \
	  CHECK_LIMITS=$(abspath signoff/ldc_cam.limits.toml) \
	  $(OPENROAD) -exit -no_init -no_splash -threads 1 scripts/check_floorplan.tcl

.PHONY: ldc_cam-rcfit
ldc_cam-rcfit: ldc_cam-route
	$(PYTHON) flow/lib/rcfit.py --def $(BUILD)/ldc_cam/9_route.def --spef $(BUILD)/ldc_cam/9_route.spef \
	  --output $(BUILD)/ldc_cam/rc_fit.tcl

.PHONY: clean-ldc_cam
clean-ldc_cam:
	rm -rf $(BUILD)/ldc_cam
