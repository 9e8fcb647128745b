# Implementation flow of the lens-distortion correction engine
#
# Each stage writes build/BLOCK/N_stage.odb and .def and a stamp. A stage runs
# again only when the content of its inputs, its settings or the stage before
# it changed: file dates are not trusted, since build/ outlives the checkout.

SHELL := bash
.DEFAULT_GOAL := ldc_cam
.SUFFIXES:
.DELETE_ON_ERROR:

THREADS ?= 8
PDK_ROOT ?= /opt/pdk
PYTHON ?= python3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
OPENROAD ?= openroad
SIGNOFF ?= signoff
BUILD := build

include tools/tools.mk

STAMP := $(PYTHON) flow/lib/stamp.py
TECH := $(BUILD)/tech/sg13g2.tcl
OPENROAD_RUN = $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS)

# core_clk's period that synthesis and layout close at: the 170 MHz grade's,
# whose layout also serves the 155 MHz grade (plan, Speed grades)
FLOW_PERIOD := 5.88

# A stamp whose output is gone is out of date, so that the stamp script runs
# and makes the output again: $(call missing,FILES)
missing = $(if $(filter-out $(wildcard $(1)),$(1)),FORCE)
.PHONY: FORCE
FORCE:

# Technology set-up, made from the installed kit
KIT_FILES := $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_*_1p*V_*.lib \
                        $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/*.lef \
                        $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules \
                        $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map)

# Wire C and the placement estimate fitted to the partition's extraction
# (make ldc_cam-rcfit writes it)
RC_FIT := $(wildcard flow/ldc_cam/rc_fit.tcl)

$(BUILD)/tech/stamp: flow/lib/techgen.py flow/lib/stamp.py $(KIT_FILES) $(RC_FIT)
	@mkdir -p $(@D)
	@$(STAMP) $@ --inputs $^ --settings PDK_ROOT=$(PDK_ROOT) --outputs $(TECH) -- \
	  $(PYTHON) flow/lib/techgen.py --pdk-root $(PDK_ROOT) --output $(TECH) $(if $(RC_FIT),--fit $(RC_FIT))

.PHONY: tech
tech: $(BUILD)/tech/stamp

# Synthesis and layout of one block: $(call block_flow,BLOCK)
# The block's SDC files are all those named BLOCK.*.sdc beside BLOCK_SDC,
# since the flow constraints source the functional ones.
define block_flow
$(1)_SDC_FILES := $$(sort $$($(1)_SDC) $$(wildcard $$(dir $$($(1)_SDC))$(1).*.sdc))
$(1)_ENV := CORE_PERIOD=$(FLOW_PERIOD) TECH_SETUP=$$(abspath $(TECH)) BLOCK=$(1) BLOCK_DIR=$$(abspath flow/$(1)) \
  BLOCK_BUILD=$$(abspath $(BUILD)/$(1)) BLOCK_SDC=$$(abspath $$($(1)_SDC)) \
  BLOCK_NETLIST=$$(abspath $(BUILD)/$(1)/synth/$(1).v) FLOW_THREADS=$(THREADS) PNR_HOOKS=$(PNR_HOOKS)
$(1)_COMMON := flow/lib/common.tcl flow/lib/stamp.py flow/$(1)/setup.tcl $$($(1)_SDC_FILES) $(LAYOUT_TOOL_FILES)

$(BUILD)/$(1)/stamps/synth: $(BUILD)/tech/stamp $$($(1)_RTL) $$($(1)_SDC_FILES) flow/lib/stamp.py $(SYNTH_TOOL_FILES)
	@mkdir -p $$(@D) $(BUILD)/$(1)/synth
	@test -n "$$($(1)_RTL)" || { echo "$(1): no RTL files"; exit 1; }
	@$(STAMP) $$@ --inputs $$(filter-out FORCE,$$^) --settings "$$($(1)_RTL)" "$$($(1)_MACROS)" FLOW_PERIOD=$(FLOW_PERIOD) \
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
$(BUILD)/$(1)/stamps/$(2): $(BUILD)/$(1)/stamps/$(4) $(5) $$(addprefix flow/$(1)/,$(6)) $$($(1)_COMMON) \
    $$(call missing,$(BUILD)/$(1)/$(3).odb)
	@$(STAMP) $$@ --inputs $$(filter-out FORCE,$$^) --settings THREADS=$(THREADS) FLOW_PERIOD=$(FLOW_PERIOD) \
	  --outputs $(BUILD)/$(1)/$(3).odb --log $(BUILD)/$(1)/logs/$(2).log -- \
	  env $$($(1)_ENV) $(LAYOUT) $(5)
	@grep -h '^FLOW ' $(BUILD)/$(1)/logs/$(2).log || true

.PHONY: $(1)-$(2)
$(1)-$(2): $(BUILD)/$(1)/stamps/$(2)
endef

# Extraction of a routed block at the slow, typical and fast RC corners:
# $(call block_extract,BLOCK)
define block_extract
$(1)_SPEF_PREFIX := $(BUILD)/$(1)/rcx/$(1)

$(BUILD)/$(1)/stamps/rcx: $(BUILD)/$(1)/stamps/fill flow/lib/extract.tcl flow/$(1)/setup.tcl $(TECH) flow/lib/stamp.py \
    $$(call missing,$$(foreach corner,slow typ fast,$(BUILD)/$(1)/rcx/$(1).$$(corner).spef))
	@mkdir -p $(BUILD)/$(1)/rcx
	@$(STAMP) $$@ --inputs $$(filter-out FORCE,$$^) $(BUILD)/$(1)/final/$(1).def \
	  --outputs $$(foreach corner,slow typ fast,$(BUILD)/$(1)/rcx/$(1).$$(corner).spef) --log $(BUILD)/$(1)/logs/extract.log -- \
	  env TECH_SETUP=$$(abspath $(TECH)) EXTRACT_BLOCK_DIR=$$(abspath flow/$(1)) \
	  EXTRACT_DEF=$$(abspath $(BUILD)/$(1)/final/$(1).def) EXTRACT_PREFIX=$$(abspath $$($(1)_SPEF_PREFIX)) \
	  $(OPENROAD_RUN) flow/lib/extract.tcl
	@grep -h '^extract:' $(BUILD)/$(1)/logs/extract.log || true

.PHONY: $(1)-extract
$(1)-extract: $(BUILD)/$(1)/stamps/rcx
endef

# Views of a routed block for the level above: $(call block_views,BLOCK)
# Each Liberty model is written in a session with its corner alone, since
# with several corners loaded every model takes the slow clock-to-output,
# and on the extraction at the corner's RC.
define block_views
$(BUILD)/$(1)/stamps/views-lef: $(BUILD)/$(1)/stamps/fill flow/lib/abstract.tcl $$($(1)_COMMON) \
    $$(call missing,$(BUILD)/$(1)/views/$(1).lef)
	@$(STAMP) $$@ --inputs $$(filter-out FORCE,$$^) --outputs $(BUILD)/$(1)/views/$(1).lef --log $(BUILD)/$(1)/logs/views-lef.log -- \
	  env $$($(1)_ENV) $(LAYOUT) flow/lib/abstract.tcl
	@grep -h '^FLOW ' $(BUILD)/$(1)/logs/views-lef.log || true

$(BUILD)/$(1)/stamps/views-slow $(BUILD)/$(1)/stamps/views-typ $(BUILD)/$(1)/stamps/views-fast: \
    $(BUILD)/$(1)/stamps/views-%: $(BUILD)/$(1)/stamps/fill $(BUILD)/$(1)/stamps/rcx flow/lib/timing_model.tcl \
    $$($(1)_COMMON) $$(call missing,$(foreach corner,slow typ fast,$(BUILD)/$(1)/views/$(1).$(corner).lib))
	@$(STAMP) $$@ --inputs $$(filter-out FORCE,$$^) --settings FLOW_CORNER=$$* \
	  --outputs $(BUILD)/$(1)/views/$(1).$$*.lib --log $(BUILD)/$(1)/logs/views-$$*.log -- \
	  env $$($(1)_ENV) FLOW_CORNER=$$* FLOW_SPEF=$$(abspath $(BUILD)/$(1)/rcx/$(1).$$*.spef) \
	  $(LAYOUT) flow/lib/timing_model.tcl
	@grep -h '^FLOW ' $(BUILD)/$(1)/logs/views-$$*.log || true

$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/stamps/views-lef ;
$(BUILD)/$(1)/views/$(1).%.lib: $(BUILD)/$(1)/stamps/views-% ;

.PHONY: $(1)-views
$(1)-views: $(addprefix $(BUILD)/$(1)/stamps/views-,lef slow typ fast)
endef

# GDS of a routed block with the layouts of its cells and macros:
# $(call block_gds,BLOCK,KIT MACROS,LEFS OF HARDENED BLOCKS,GDS OF HARDENED BLOCKS)
define block_gds
$(BUILD)/$(1)/stamps/gds: $(BUILD)/$(1)/stamps/fill flow/lib/gds_merge.py flow/lib/stamp.py $(3) $(4) \
    $$(call missing,$(BUILD)/$(1)/final/$(1).gds)
	@$(STAMP) $$@ --inputs $$(filter-out FORCE,$$^) --settings "$(2)" \
	  --outputs $(BUILD)/$(1)/final/$(1).gds --log $(BUILD)/$(1)/logs/gds.log -- \
	  $(KLAYOUT_PYTHON) flow/lib/gds_merge.py --tech $(TECH) --def $(BUILD)/$(1)/final/$(1).def \
	  --top $$($(1)_TOP) --macros $(2) $(if $(3),--block-lef $(3)) $(if $(4),--block-gds $(4)) \
	  --output $(BUILD)/$(1)/final/$(1).gds
	@grep -h '^FLOW ' $(BUILD)/$(1)/logs/gds.log || true

$(BUILD)/$(1)/final/$(1).gds: $(BUILD)/$(1)/stamps/gds ;

.PHONY: $(1)-gds
$(1)-gds: $(BUILD)/$(1)/stamps/gds
endef

# Checks of a routed block: $(call block_checks,BLOCK)
# BLOCK_PLACED_DEF, _CHECK_DEF, _CHECK_SPEF_SLOW, _CHECK_SPEF_FAST, _CHECK_DRC
# and _CHECK_NETLIST name other files, to try a check on them.
# The flow check times the slow corner on _CHECK_SPEF_SLOW (maximum RC) and
# the fast one on _CHECK_SPEF_FAST (minimum RC). Both default to the rcx
# folder beside the checked DEF's final folder, so that another layout is
# timed on its own extraction. A DEF elsewhere needs both named.
# Items of the flow check stay open while signoff/pending lists them under
# BLOCK_flow_CLASS or BLOCK_flow_CLASS_MODE (classes: macros supply unrouted
# drc unmatched unconstrained setup hold).
define block_checks
$(1)_PLACED_DEF ?= $(BUILD)/$(1)/6_place.def
$(1)_CHECK_DEF ?= $(BUILD)/$(1)/final/$(1).def
$(1)_CHECK_NETLIST ?= $(BUILD)/$(1)/final/$(1).v
$(1)_CHECK_SPEF_SLOW ?= $$(patsubst %/final/$(1).def,%/rcx/$(1).slow.spef,$$(filter %/final/$(1).def,$$($(1)_CHECK_DEF)))
$(1)_CHECK_SPEF_FAST ?= $$(patsubst %/final/$(1).def,%/rcx/$(1).fast.spef,$$(filter %/final/$(1).def,$$($(1)_CHECK_DEF)))
$(1)_CHECK_DRC ?= $(BUILD)/$(1)/reports/9_route.drc.rpt
$(1)_MODES ?= func shift

.PHONY: $(1)-early $(1)-flow-check $(1)-equivalence
$(1)-early: $(BUILD)/$(1)/stamps/place
	$(SIGNOFF) run -j $(THREADS) signoff/$(1).toml --early $$($(1)_PLACED_DEF)

$(1)-flow-check: $(BUILD)/$(1)/stamps/rcx
	@mkdir -p $(BUILD)/$(1)/logs
	@status=0; \
	for part in layout $$($(1)_MODES); do \
	  env $$($(1)_ENV) CHECK_BLOCK_DIR=$$(abspath flow/$(1)) CHECK_PART=$$$$part CHECK_KEY=$(1)_flow \
	    CHECK_DEF=$$(abspath $$($(1)_CHECK_DEF)) \
	    CHECK_SPEF_SLOW=$$(abspath $$($(1)_CHECK_SPEF_SLOW)) CHECK_SPEF_FAST=$$(abspath $$($(1)_CHECK_SPEF_FAST)) \
	    CHECK_DRC=$$(abspath $$($(1)_CHECK_DRC)) CHECK_SDC=$$(abspath $$(dir $$($(1)_SDC))$(1).$$$$part.sdc) \
	    CHECK_PENDING=$$(abspath signoff/pending) \
	    $(OPENROAD_RUN) scripts/flow_check.tcl > $(BUILD)/$(1)/logs/flow_check.$$$$part.log 2>&1; \
	  result=$$$$?; \
	  grep -E '^(PASS|FAIL|OPEN) |passed,' $(BUILD)/$(1)/logs/flow_check.$$$$part.log \
	    || echo "FAIL  $$$$part: no result, see $(BUILD)/$(1)/logs/flow_check.$$$$part.log"; \
	  [ $$$$result -eq 0 ] || status=1; \
	done; \
	exit $$$$status

$(1)-equivalence: $(BUILD)/$(1)/stamps/fill
	$(EQUIVALENCE) --tech $(TECH) --top $$($(1)_TOP) --rtl $$($(1)_RTL) --macros $$($(1)_MACROS) \
	  --netlist $$($(1)_CHECK_NETLIST) --stages $(BUILD)/$(1)/synth/stages \
	  --workdir $(BUILD)/$(1)/equivalence --clocks $$($(1)_CLOCKS) \
	  --remove-ports $$($(1)_SCAN_OUTPUTS) --constants $$($(1)_TEST_CONSTANTS)

$(BUILD)/$(1)/$(1).png: $(BUILD)/$(1)/stamps/fill flow/lib/picture.tcl
	env $$($(1)_ENV) PICTURE_DEF=$$(abspath $(BUILD)/$(1)/final/$(1).def) PICTURE_OUT=$$(abspath $$@) \
	  PICTURE_BYTES=300000 QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) flow/lib/picture.tcl \
	  > $(BUILD)/$(1)/logs/picture.log 2>&1 || { tail -5 $(BUILD)/$(1)/logs/picture.log; exit 1; }
	@grep -h '^FLOW ' $(BUILD)/$(1)/logs/picture.log
endef

# Spares on the final layout against the stage that placed them, and the
# same check on a copy in which a spare buffer was taken as a repair would
# take it (moved, input off its tie, output driving a register), which it
# must fail: $(call spare_checks,BLOCK,TECH SET-UP,FINAL DEF,STAMP)
define spare_checks
.PHONY: $(1)-check-spares $(1)-check-spares-fault
$(1)-check-spares: $(4)
	env TECH_SETUP=$$(abspath $(2)) CHECK_BLOCK_DIR=$$(abspath flow/$(1)) \
	  CHECK_DEF=$$(abspath $(3)) CHECK_SPARE_DEF=$$(abspath $(BUILD)/$(1)/4_spares.def) \
	  $$(if $$($(1)_USED_SPARES),CHECK_USED_SPARES=$$(abspath $$($(1)_USED_SPARES))) \
	  $(OPENROAD) -exit -no_init -no_splash -threads 1 scripts/check_spares_final.tcl

$(1)-check-spares-fault: $(4)
	@mkdir -p $(BUILD)/$(1)/logs
	@env TECH_SETUP=$$(abspath $(2)) CHECK_BLOCK_DIR=$$(abspath flow/$(1)) \
	  CHECK_DEF=$$(abspath $(3)) FAULT_DEF=$$(abspath $(BUILD)/$(1)/spare_fault/$(1).def) \
	  $(OPENROAD) -exit -no_init -no_splash -threads 1 scripts/spare_fault.tcl > $(BUILD)/$(1)/logs/spare_fault.log 2>&1 \
	  || { tail -5 $(BUILD)/$(1)/logs/spare_fault.log; exit 1; }
	@grep '^spare_fault:' $(BUILD)/$(1)/logs/spare_fault.log
	@env TECH_SETUP=$$(abspath $(2)) CHECK_BLOCK_DIR=$$(abspath flow/$(1)) \
	  CHECK_DEF=$$(abspath $(BUILD)/$(1)/spare_fault/$(1).def) CHECK_SPARE_DEF=$$(abspath $(BUILD)/$(1)/4_spares.def) \
	  $$(if $$($(1)_USED_SPARES),CHECK_USED_SPARES=$$(abspath $$($(1)_USED_SPARES))) \
	  $(OPENROAD) -exit -no_init -no_splash -threads 1 scripts/check_spares_final.tcl > $(BUILD)/$(1)/logs/spare_fault_check.log 2>&1; \
	status=$$$$?; grep -E '^(PASS|FAIL) ' $(BUILD)/$(1)/logs/spare_fault_check.log; \
	if [ $$$$status -ne 0 ] && [ $$$$(grep -cE '^FAIL  spare_(unmoved|inputs|outputs) ' $(BUILD)/$(1)/logs/spare_fault_check.log) = 3 ]; then \
	  echo "PASS  spare check fails on the faulted copy: moved, input off its tie, output used"; \
	else echo "FAIL  spare check does not catch the faulted copy"; exit 1; fi
	@if [ -n "$$($(1)_USED_SPARES)" ]; then \
	  $(PYTHON) scripts/used_spares_fault.py $$($(1)_USED_SPARES) $(BUILD)/$(1)/spare_fault/used_spares.json || exit 1; \
	  env TECH_SETUP=$$(abspath $(2)) CHECK_BLOCK_DIR=$$(abspath flow/$(1)) \
	    CHECK_DEF=$$(abspath $(3)) CHECK_SPARE_DEF=$$(abspath $(BUILD)/$(1)/4_spares.def) \
	    CHECK_USED_SPARES=$$(abspath $(BUILD)/$(1)/spare_fault/used_spares.json) \
	    $(OPENROAD) -exit -no_init -no_splash -threads 1 scripts/check_spares_final.tcl > $(BUILD)/$(1)/logs/spare_list_fault.log 2>&1; \
	  status=$$$$?; grep -E '^FAIL ' $(BUILD)/$(1)/logs/spare_list_fault.log | cut -c1-160; \
	  if [ $$$$status -ne 0 ] && [ $$$$(grep -cE '^FAIL ' $(BUILD)/$(1)/logs/spare_list_fault.log) = 1 ] \
	      && grep -q '^FAIL  spare_used ' $(BUILD)/$(1)/logs/spare_list_fault.log; then \
	    echo "PASS  spare check fails on a faulted list of used spares"; \
	  else echo "FAIL  spare check does not catch the faulted list of used spares"; exit 1; fi; \
	fi
endef

# Camera partition
ldc_cam_TOP := ldc_cam
ldc_cam_SDC ?= constraints/ldc_cam.flow.sdc
ldc_cam_RTL ?= rtl/ldc_cam.v $(sort $(wildcard rtl/cam_*.v)) rtl/clock_gate.v rtl/sram_256x48.v rtl/sram_256x32.v
ldc_cam_MACROS := $(shell sed -n 's/^set block(macros) {\(.*\)}/\1/p' flow/ldc_cam/setup.tcl)
ldc_cam_CLOCKS := core_clk
ldc_cam_SCAN_OUTPUTS := scan_out
ldc_cam_TEST_CONSTANTS := scan_en=0 test_mode=0

$(eval $(call block_flow,ldc_cam))
$(eval $(call layout_stage,ldc_cam,floorplan,1_floorplan,synth,flow/lib/floorplan.tcl,floorplan.tcl))
$(eval $(call layout_stage,ldc_cam,scan,2_scan,floorplan,flow/lib/scan_swap.tcl,))
$(eval $(call layout_stage,ldc_cam,pdn,3_pdn,scan,flow/lib/pdn.tcl,pdn.tcl))
$(eval $(call layout_stage,ldc_cam,gplace,4_gplace,pdn,flow/lib/gplace.tcl,))
$(eval $(call layout_stage,ldc_cam,spares,4_spares,gplace,flow/lib/spare_cells.tcl,))
$(BUILD)/ldc_cam/stamps/spares: flow/lib/spares.tcl
$(eval $(call layout_stage,ldc_cam,stitch,5_stitch,spares,flow/lib/scan_stitch.tcl,))
$(eval $(call layout_stage,ldc_cam,place,6_place,stitch,flow/lib/place.tcl,))
$(eval $(call layout_stage,ldc_cam,cts,7_cts,place,flow/lib/cts.tcl,clock.tcl eco.tcl))
$(BUILD)/ldc_cam/stamps/cts: flow/lib/sram_clock.tcl
$(eval $(call layout_stage,ldc_cam,grt,8_grt,cts,flow/lib/grt.tcl,))
$(BUILD)/ldc_cam/stamps/grt: flow/lib/sram_clock.tcl
$(eval $(call layout_stage,ldc_cam,route,9_route,grt,flow/lib/route.tcl,))
$(BUILD)/ldc_cam/stamps/route: flow/lib/sram_clock.tcl flow/lib/route_size.tcl
$(eval $(call layout_stage,ldc_cam,fill,10_fill,route,flow/lib/fill.tcl,))
$(eval $(call block_extract,ldc_cam))
$(eval $(call block_views,ldc_cam))
$(eval $(call block_gds,ldc_cam,$(ldc_cam_MACROS),,))
$(eval $(call block_checks,ldc_cam))
ldc_cam: ldc_cam-views ldc_cam-gds

# Floorplan checks on the placed partition
.PHONY: ldc_cam-check-floorplan
ldc_cam-check-floorplan: $(BUILD)/ldc_cam/stamps/place
	env TECH_SETUP=$(abspath $(TECH)) CHECK_BLOCK_DIR=$(abspath flow/ldc_cam) \
	  CHECK_DEF=$(abspath $(ldc_cam_PLACED_DEF)) CHECK_LIMITS=$(abspath signoff/ldc_cam.limits.toml) \
	  $(OPENROAD) -exit -no_init -no_splash -threads 1 scripts/check_floorplan.tcl

$(eval $(call spare_checks,ldc_cam,$(TECH),$(ldc_cam_CHECK_DEF),$(BUILD)/ldc_cam/stamps/fill))

# Pictures for the documents; other levels add rules of their own
.PHONY: pictures
pictures:: $(BUILD)/ldc_cam/ldc_cam.png $(BUILD)/ldc_cam/ldc_cam_gates.png
	cp $(BUILD)/ldc_cam/ldc_cam.png doc/ldc_cam.png
	cp $(BUILD)/ldc_cam/ldc_cam_gates.png runs/ldc_cam-gates.png

# The partition with only its clock gates, the registers below them and
# their clock wires
$(BUILD)/ldc_cam/ldc_cam_gates.png: $(BUILD)/ldc_cam/stamps/fill scripts/gate_picture.tcl
	env $(ldc_cam_ENV) PICTURE_DEF=$(abspath $(BUILD)/ldc_cam/final/ldc_cam.def) PICTURE_OUT=$(abspath $@) \
	  PICTURE_BYTES=300000 QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) scripts/gate_picture.tcl \
	  > $(BUILD)/ldc_cam/logs/gate_picture.log 2>&1 || { tail -5 $(BUILD)/ldc_cam/logs/gate_picture.log; exit 1; }
	@grep -h '^FLOW ' $(BUILD)/ldc_cam/logs/gate_picture.log

.PHONY: clean-ldc_cam
clean-ldc_cam:
	rm -rf $(BUILD)/ldc_cam

# Power tables of each level from its sign-off run: by unit and kind, the
# clock tree by branch, and the register groups with their load share
.PHONY: power-tables
power-tables:
	@mkdir -p $(BUILD)/signoff/power_tables
	@for run in ldc_cam ldc_top ldc_cam_170 ldc_top_170; do \
	  level=$${run%_170}; \
	  partition=; [ $$level = ldc_top ] && partition="--partition ldc_cam=$(BUILD)/signoff/ldc_cam$${run#ldc_top}/report.json"; \
	  $(PYTHON) scripts/power_table.py $(BUILD)/signoff/$$run $(BUILD)/$$level/final/$$level.v $$partition \
	    -o $(BUILD)/signoff/power_tables/$$run.rst --json $(BUILD)/signoff/power_tables/$$run.json || exit 1; \
	  echo "PASS  power-tables $$run: $(BUILD)/signoff/power_tables/$$run.rst"; \
	done

# Sign-off of both levels from the sources: RECORD=1 renews runs/signoff.csv,
# RELEASE=1 adds a release run of each level
.PHONY: signoff
signoff:
	THREADS=$(THREADS) RECORD=$(or $(RECORD),0) RELEASE=$(or $(RELEASE),0) bash scripts/signoff.sh

# Landing checks, as CI runs them
.PHONY: ci
ci:
	THREADS=$(THREADS) bash scripts/ci.sh

-include flow/ldc_top/top.mk
-include scripts/dft/dft.mk
-include scripts/checks/checks.mk
-include scripts/checks/groups.mk
-include scripts/checks/classes.mk
-include scripts/checks/liberty.mk
-include flow/handoff.mk
-include tb/bench.mk
