# Top level, included at the end of the Makefile

ldc_top_TOP := ldc_top
ldc_top_SDC ?= constraints/ldc_top.flow.sdc
ldc_top_RTL ?= rtl/ldc_top.v $(filter-out rtl/ldc_top.v rtl/ldc_cam.v,$(sort $(wildcard rtl/ldc_*.v))) \
  rtl/sync_2ff.v rtl/clock_gate.v rtl/sram_256x64.v
ldc_top_MACROS := $(shell sed -n 's/^set block(macros) {\(.*\)}/\1/p' flow/ldc_top/setup.tcl)
ldc_top_KIT_MACROS := $(filter RM_%,$(ldc_top_MACROS))
ldc_top_CLOCKS := core_clk cfg_clk
ldc_top_SCAN_OUTPUTS := scan_out
ldc_top_TEST_CONSTANTS := scan_en=0 test_mode=0

# Layout that the check rules judge: the release top, or another folder laid
# out as it is, such as an ECO's made on the release top's database. The
# block macros below take these defaults.
TOP_LAYOUT ?= $(BUILD)/ldc_top
TOP_OTHER_LAYOUT := $(filter-out $(abspath $(BUILD)/ldc_top),$(abspath $(TOP_LAYOUT)))
TOP_LAYOUT_ENV = $(subst BLOCK_BUILD=$(abspath $(BUILD)/ldc_top),BLOCK_BUILD=$(abspath $(TOP_LAYOUT)),$(ldc_top_ENV))
ldc_top_CHECK_DEF ?= $(TOP_LAYOUT)/final/ldc_top.def
ldc_top_CHECK_NETLIST ?= $(TOP_LAYOUT)/final/ldc_top.v
ldc_top_CHECK_DRC ?= $(TOP_LAYOUT)/reports/9_route.drc.rpt

# The floorplan check reads the placed top. An ECO's layout keeps no
# placement stage, so its final DEF is checked instead.
ifeq ($(TOP_OTHER_LAYOUT),)
TOP_PLACED_STAMP := $(BUILD)/ldc_top/stamps/place
ldc_top_PLACED_DEF ?= $(BUILD)/ldc_top/6_place.def
else
TOP_PLACED_STAMP := $(TOP_LAYOUT)/stamps/fill
ldc_top_PLACED_DEF ?= $(TOP_LAYOUT)/final/ldc_top.def
endif

# Partition views, made by make ldc_cam-views
CAM_VIEWS := $(BUILD)/ldc_cam/views
CAM_VIEW_FILES := $(CAM_VIEWS)/ldc_cam.lef $(CAM_VIEWS)/ldc_cam.slow.lib $(CAM_VIEWS)/ldc_cam.typ.lib \
  $(CAM_VIEWS)/ldc_cam.fast.lib
CAM_GDS := $(BUILD)/ldc_cam/final/ldc_cam.gds

# Technology set-up of the top: the kit's, with a macro folder that links the
# kit's SRAM views and the partition's under the kit's names, so that every
# step and check finds the partition as it finds an SRAM. The partition's
# abstract loses its TopMetal1 obstruction there (open_tm1.py).
KIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TOP_MACRO_DIR := $(BUILD)/ldc_top/macros
TOP_TECH := $(BUILD)/ldc_top/tech.tcl

# The kit set-up again, with wire C and the placement estimate fitted to the
# top's own extraction (make ldc_top-rcfit), since its nets are longer and
# run higher than the partition's
TOP_KIT_TECH := $(BUILD)/tech/sg13g2_top.tcl
TOP_RC_FIT := $(wildcard flow/ldc_top/rc_fit.tcl)

$(BUILD)/tech/top-stamp: flow/lib/techgen.py flow/lib/stamp.py $(KIT_FILES) $(TOP_RC_FIT)
	@mkdir -p $(@D)
	@$(STAMP) $@ --inputs $^ --settings PDK_ROOT=$(PDK_ROOT) --outputs $(TOP_KIT_TECH) -- \
	  $(PYTHON) flow/lib/techgen.py --pdk-root $(PDK_ROOT) --output $(TOP_KIT_TECH) $(if $(TOP_RC_FIT),--fit $(TOP_RC_FIT))

$(TOP_TECH): $(CAM_VIEW_FILES) $(BUILD)/tech/top-stamp flow/ldc_top/top.mk flow/ldc_top/open_tm1.py
	@rm -rf $(TOP_MACRO_DIR) && mkdir -p $(TOP_MACRO_DIR)/lib $(TOP_MACRO_DIR)/lef $(TOP_MACRO_DIR)/gds
	@for kind in lib lef gds; do ln -s $(KIT_SRAM)/$$kind/* $(TOP_MACRO_DIR)/$$kind/ || exit 1; done
	@$(PYTHON) flow/ldc_top/open_tm1.py $(CAM_VIEWS)/ldc_cam.lef $(TOP_MACRO_DIR)/lef/ldc_cam.lef
	@ln -s $(abspath $(CAM_GDS)) $(TOP_MACRO_DIR)/gds/ldc_cam.gds
	@sed -n 's/^set tech(macro_corner,\([a-z]*\)) \(.*\)/\1 \2/p' $(TOP_KIT_TECH) | while read corner name; do \
	  ln -s $(abspath $(CAM_VIEWS))/ldc_cam.$$corner.lib $(TOP_MACRO_DIR)/lib/ldc_cam_$$name.lib || exit 1; done
	@grep -q '^set tech(sram_dir) ' $(TOP_KIT_TECH) || { echo "$(TOP_KIT_TECH) names no SRAM folder"; exit 1; }
	@{ echo "# Written by make $(TOP_TECH) (flow/ldc_top/top.mk) from $(TOP_KIT_TECH)"; \
	  echo "# with the top's macro folder; the sha256 of the partition's views there follows"; \
	  cat $(TOP_MACRO_DIR)/lef/ldc_cam.lef $(TOP_MACRO_DIR)/lib/ldc_cam_* | sha256sum | sed 's/^/# /'; \
	  sed 's|^set tech(sram_dir) .*|set tech(sram_dir) $(abspath $(TOP_MACRO_DIR))|' $(TOP_KIT_TECH); } > $@.tmp
	@mv $@.tmp $@

# The block macros read $(TECH) as they are expanded, so it names the top's
# set-up while they are called for the top
KIT_TECH := $(TECH)
TECH := $(TOP_TECH)
$(eval $(call block_flow,ldc_top))
ldc_top_COMMON += $(TOP_TECH) flow/ldc_top/figures.tcl
$(BUILD)/ldc_top/stamps/synth: $(TOP_TECH)

$(eval $(call layout_stage,ldc_top,floorplan,1_floorplan,synth,flow/lib/floorplan.tcl,floorplan.tcl))
$(eval $(call layout_stage,ldc_top,scan,2_scan,floorplan,flow/lib/scan_swap.tcl,))
$(eval $(call layout_stage,ldc_top,pdn,3_pdn,scan,flow/lib/pdn.tcl,pdn.tcl check_tm2.tcl))
$(eval $(call layout_stage,ldc_top,gplace,4_gplace,pdn,flow/lib/gplace.tcl,regions.tcl))
$(eval $(call layout_stage,ldc_top,spares,4_spares,gplace,flow/lib/spare_cells.tcl,))
$(BUILD)/ldc_top/stamps/spares: flow/lib/spares.tcl
$(eval $(call layout_stage,ldc_top,stitch,5_stitch,spares,flow/lib/scan_stitch.tcl,))
$(eval $(call layout_stage,ldc_top,place,6_place,stitch,flow/ldc_top/place.tcl,figures.tcl ready_tree.tcl))
$(eval $(call layout_stage,ldc_top,cts,7_cts,place,flow/lib/cts.tcl,clock.tcl eco.tcl figures.tcl))
$(BUILD)/ldc_top/stamps/cts: flow/lib/sram_clock.tcl
$(eval $(call layout_stage,ldc_top,grt,8_grt,cts,flow/ldc_top/grt.tcl,antenna.tcl figures.tcl))
$(BUILD)/ldc_top/stamps/grt: flow/lib/sram_clock.tcl
$(eval $(call layout_stage,ldc_top,route,9_route,grt,flow/lib/route.tcl,route_trim.tcl))
$(BUILD)/ldc_top/stamps/route: flow/lib/sram_clock.tcl flow/lib/route_size.tcl
$(eval $(call layout_stage,ldc_top,fill,10_fill,route,flow/lib/fill.tcl,))
$(eval $(call block_gds,ldc_top,$(ldc_top_KIT_MACROS),$(CAM_VIEWS)/ldc_cam.lef,$(CAM_GDS)))
$(eval $(call block_extract,ldc_top))
$(eval $(call block_checks,ldc_top))
TECH := $(KIT_TECH)

# Floorplan, pin, layer and scan checks on the placed top (ldc_top_PLACED_DEF names another)
# Another layout's final DEF carries the clock tree and the repairs, so its
# band utilization is no placement figure: that item is judged on the start's
# placed DEF, which the ECO keeps, and every other item on the final DEF.
.PHONY: ldc_top-check-floorplan
ldc_top-check-floorplan: $(TOP_PLACED_STAMP)
	env TECH_SETUP=$(abspath $(TOP_TECH)) CHECK_BLOCK_DIR=$(abspath flow/ldc_top) \
	  CHECK_DEF=$(abspath $(ldc_top_PLACED_DEF)) CHECK_LIMITS=$(abspath signoff/ldc_top.limits.toml) \
	  CHECK_PENDING=$(abspath signoff/pending) \
	  $(if $(TOP_OTHER_LAYOUT),CHECK_SKIP="utilization spare_utilization" CHECK_SKIP_REASON="placement figures that are judged on the start's placed DEF") \
	  $(if $(ldc_top_USED_SPARES),CHECK_USED_SPARES=$(abspath $(ldc_top_USED_SPARES))) \
	  $(OPENROAD) -exit -no_init -no_splash -threads 1 flow/ldc_top/check_floorplan.tcl
ifneq ($(TOP_OTHER_LAYOUT),)
	env TECH_SETUP=$(abspath $(TOP_TECH)) CHECK_BLOCK_DIR=$(abspath flow/ldc_top) \
	  CHECK_DEF=$(abspath $(BUILD)/ldc_top/6_place.def) CHECK_LIMITS=$(abspath signoff/ldc_top.limits.toml) \
	  $(OPENROAD) -exit -no_init -no_splash -threads 1 flow/ldc_top/check_floorplan.tcl
endif

# A metal-only ECO's layout lists the spares that it used
ldc_top_USED_SPARES = $(if $(TOP_OTHER_LAYOUT),$(TOP_LAYOUT)/used_spares.json)
$(eval $(call spare_checks,ldc_top,$(TOP_TECH),$(ldc_top_CHECK_DEF),$(TOP_LAYOUT)/stamps/fill))

# TopMetal2 spacing (TM2.bR) on the grid and on the final layout. An ECO
# keeps the grid of the release top that it starts from, which was checked
# with that layout, so only its final DEF is checked.
ifeq ($(TOP_OTHER_LAYOUT),)
ldc_top_TM2_DEFS ?= $(BUILD)/ldc_top/3_pdn.def $(BUILD)/ldc_top/final/ldc_top.def
else
ldc_top_TM2_DEFS ?= $(TOP_LAYOUT)/final/ldc_top.def
endif

.PHONY: ldc_top-check-tm2
ldc_top-check-tm2: $(TOP_LAYOUT)/stamps/fill
	@status=0; \
	for def in $(ldc_top_TM2_DEFS); do \
	  log=$(TOP_LAYOUT)/logs/check_tm2.$$(basename $$def .def).log; \
	  env TECH_SETUP=$(abspath $(TOP_TECH)) CHECK_DEF=$$def \
	    $(OPENROAD) -exit -no_init -no_splash -threads 1 flow/ldc_top/check_tm2.tcl > $$log 2>&1 || status=1; \
	  grep -h '^check_tm2' $$log || { echo "check_tm2: no result for $$def, see $$log"; status=1; }; \
	done; \
	exit $$status
ldc_top-flow-check: ldc_top-check-tm2

# Picture of another layout, drawn as the block macros draw the release top
ifneq ($(TOP_OTHER_LAYOUT),)
$(TOP_LAYOUT)/ldc_top.png: $(TOP_LAYOUT)/stamps/fill flow/lib/picture.tcl
	env $(TOP_LAYOUT_ENV) PICTURE_DEF=$(abspath $(TOP_LAYOUT)/final/ldc_top.def) PICTURE_OUT=$(abspath $@) \
	  PICTURE_BYTES=300000 QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) flow/lib/picture.tcl \
	  > $(TOP_LAYOUT)/logs/picture.log 2>&1 || { tail -5 $(TOP_LAYOUT)/logs/picture.log; exit 1; }
	@grep -h '^FLOW ' $(TOP_LAYOUT)/logs/picture.log
endif

pictures:: $(TOP_LAYOUT)/ldc_top.png
	cp $< doc/ldc_top.png

.PHONY: clean-ldc_top
clean-ldc_top:
	rm -rf $(BUILD)/ldc_top

# Slack of each saved stage in each mode at both corners, for the run record
ldc_top_TIMING_STAGES ?= 6_place 7_cts 8_grt 9_route

.PHONY: ldc_top-timing
ldc_top-timing: $(BUILD)/ldc_top/stamps/route
	@for stage in $(ldc_top_TIMING_STAGES); do \
	  for mode in $(ldc_top_MODES); do \
	    log=$(BUILD)/ldc_top/logs/timing.$$stage.$$mode.log; \
	    env $(ldc_top_ENV) MODE_STAGE=$$stage MODE_SDC=$(abspath constraints/ldc_top.$$mode.sdc) \
	      $(LAYOUT) flow/ldc_top/modes.tcl > $$log 2>&1 || { echo "timing: $$stage $$mode failed, see $$log"; exit 1; }; \
	    grep -h '^FLOW ' $$log; \
	  done; \
	done
