# Hand-off views of both levels and the generated tables in doc/, included
# at the end of the Makefile

HANDOFF := $(BUILD)/handoff
HANDOFF_LEVELS := ldc_cam ldc_top

# LEF and Liberty of the top, made as the partition's are
$(eval $(call block_views,ldc_top))

# Final netlist with supply connections: $(call supply_netlist,BLOCK)
define supply_netlist
$(BUILD)/$(1)/stamps/views-supply: $(BUILD)/$(1)/stamps/fill flow/lib/supply_netlist.tcl $$($(1)_COMMON) \
    $$(call missing,$(BUILD)/$(1)/views/$(1).supply.v)
	@$(STAMP) $$@ --inputs $$(filter-out FORCE,$$^) --outputs $(BUILD)/$(1)/views/$(1).supply.v \
	  --log $(BUILD)/$(1)/logs/views-supply.log -- \
	  env $$($(1)_ENV) $(LAYOUT) flow/lib/supply_netlist.tcl
	@grep -h '^FLOW ' $(BUILD)/$(1)/logs/views-supply.log || true

.PHONY: $(1)-supply-netlist
$(1)-supply-netlist: $(BUILD)/$(1)/stamps/views-supply
endef

# One folder a level, with the files named as the chip team gets them
# (SOURCE=NAME), a SPEF for each RC corner among them. Each level's files come
# from the layout that the checks judge (LEVEL_LAYOUT), so with TOP_LAYOUT
# naming an ECO's folder the top's hand-off holds that ECO's views.
define block_handoff
$(1)_HANDOFF_FILES := \
  $$($(1)_LAYOUT)/final/$(1).gds=$(1).gds \
  $$($(1)_LAYOUT)/views/$(1).lef=$(1).lef \
  $(foreach corner,slow typ fast,$$($(1)_LAYOUT)/views/$(1).$(corner).lib=$(1).$(corner).lib) \
  $$($(1)_LAYOUT)/final/$(1).v=$(1).v \
  $$($(1)_LAYOUT)/views/$(1).supply.v=$(1).supply.v \
  $(foreach corner,slow typ fast,$$($(1)_LAYOUT)/rcx/$(1).$(corner).spef=$(1).$(corner).spef) \
  $(foreach mode,func func_170 shift,constraints/$(1).$(mode).sdc=$(1).$(mode).sdc)
$(1)_HANDOFF_SOURCES := $$(sort $$(foreach file,$$($(1)_HANDOFF_FILES),$$(firstword $$(subst =, ,$$(file)))))
$(1)_HANDOFF_NAMES := $$(foreach file,$$($(1)_HANDOFF_FILES),$$(lastword $$(subst =, ,$$(file)))) SHA256SUMS

$(HANDOFF)/stamps/$(1): $$($(1)_LAYOUT)/stamps/gds $$(addprefix $$($(1)_LAYOUT)/stamps/views-,lef slow typ fast supply) \
    $$($(1)_LAYOUT)/stamps/rcx constraints/$(1).func.sdc constraints/$(1).func_170.sdc constraints/$(1).shift.sdc \
    flow/lib/handoff.py flow/lib/stamp.py $$(call missing,$$(addprefix $(HANDOFF)/$(1)/,$$($(1)_HANDOFF_NAMES)))
	@mkdir -p $$(@D)
	@$(STAMP) $$@ --inputs flow/lib/handoff.py $$($(1)_HANDOFF_SOURCES) \
	  --outputs $$(addprefix $(HANDOFF)/$(1)/,$$($(1)_HANDOFF_NAMES)) -- \
	  $(PYTHON) flow/lib/handoff.py --dir $(HANDOFF)/$(1) $$($(1)_HANDOFF_FILES)

.PHONY: $(1)-handoff
$(1)-handoff: $(HANDOFF)/stamps/$(1)
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call supply_netlist,$(level))))

# Views of another top layout (TOP_LAYOUT), such as an ECO's, written by the
# same scripts on its own database and extraction
ifneq ($(TOP_OTHER_LAYOUT),)
$(TOP_LAYOUT)/stamps/views-lef: $(TOP_LAYOUT)/stamps/fill flow/lib/abstract.tcl $(ldc_top_COMMON) \
    $(call missing,$(TOP_LAYOUT)/views/ldc_top.lef)
	@$(STAMP) $@ --inputs $(filter-out FORCE,$^) --outputs $(TOP_LAYOUT)/views/ldc_top.lef --log $(TOP_LAYOUT)/logs/views-lef.log -- \
	  env $(TOP_LAYOUT_ENV) $(LAYOUT) flow/lib/abstract.tcl
	@grep -h '^FLOW ' $(TOP_LAYOUT)/logs/views-lef.log || true

$(TOP_LAYOUT)/stamps/views-slow $(TOP_LAYOUT)/stamps/views-typ $(TOP_LAYOUT)/stamps/views-fast: \
    $(TOP_LAYOUT)/stamps/views-%: $(TOP_LAYOUT)/stamps/fill $(TOP_LAYOUT)/stamps/rcx flow/lib/timing_model.tcl \
    $(ldc_top_COMMON) $(call missing,$(foreach corner,slow typ fast,$(TOP_LAYOUT)/views/ldc_top.$(corner).lib))
	@$(STAMP) $@ --inputs $(filter-out FORCE,$^) --settings FLOW_CORNER=$* \
	  --outputs $(TOP_LAYOUT)/views/ldc_top.$*.lib --log $(TOP_LAYOUT)/logs/views-$*.log -- \
	  env $(TOP_LAYOUT_ENV) FLOW_CORNER=$* FLOW_SPEF=$(abspath $(TOP_LAYOUT)/rcx/ldc_top.$*.spef) \
	  $(LAYOUT) flow/lib/timing_model.tcl
	@grep -h '^FLOW ' $(TOP_LAYOUT)/logs/views-$*.log || true

$(TOP_LAYOUT)/stamps/views-supply: $(TOP_LAYOUT)/stamps/fill flow/lib/supply_netlist.tcl $(ldc_top_COMMON) \
    $(call missing,$(TOP_LAYOUT)/views/ldc_top.supply.v)
	@$(STAMP) $@ --inputs $(filter-out FORCE,$^) --outputs $(TOP_LAYOUT)/views/ldc_top.supply.v \
	  --log $(TOP_LAYOUT)/logs/views-supply.log -- \
	  env $(TOP_LAYOUT_ENV) $(LAYOUT) flow/lib/supply_netlist.tcl
	@grep -h '^FLOW ' $(TOP_LAYOUT)/logs/views-supply.log || true
endif
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call block_handoff,$(level))))

# Technology set-up: the kit's, the top's kit set-up with its own fit, and
# the top's with its macro folder
HANDOFF_TECH_FILES := $(TECH)=sg13g2.tcl $(TOP_KIT_TECH)=sg13g2_top.tcl $(TOP_TECH)=ldc_top.tcl

$(HANDOFF)/stamps/tech: $(BUILD)/tech/stamp $(BUILD)/tech/top-stamp $(TOP_TECH) flow/lib/handoff.py flow/lib/stamp.py \
    $(call missing,$(addprefix $(HANDOFF)/tech/,sg13g2.tcl sg13g2_top.tcl ldc_top.tcl SHA256SUMS))
	@mkdir -p $(@D)
	@$(STAMP) $@ --inputs flow/lib/handoff.py $(TECH) $(TOP_KIT_TECH) $(TOP_TECH) \
	  --outputs $(addprefix $(HANDOFF)/tech/,sg13g2.tcl sg13g2_top.tcl ldc_top.tcl SHA256SUMS) -- \
	  $(PYTHON) flow/lib/handoff.py --dir $(HANDOFF)/tech $(HANDOFF_TECH_FILES)

.PHONY: handoff
handoff: $(addprefix $(HANDOFF)/stamps/,$(HANDOFF_LEVELS) tech)

# Every view read back: LEF, Liberty, netlist, SPEF and SDC in OpenROAD,
# then the sums, the models' corners, the supply netlist and the GDS in
# KLayout's Python. HANDOFF_CHECK_DIR names another hand-off folder to try
# it on.
HANDOFF_CHECK_DIR ?= $(HANDOFF)
HANDOFF_CHECK_PARTS := views func func_170 shift
HANDOFF_CHECK_LOGS := $(CHECKS_OUT)/handoff

.PHONY: handoff-check
handoff-check: $(if $(filter $(HANDOFF),$(HANDOFF_CHECK_DIR)),handoff)
	@mkdir -p $(HANDOFF_CHECK_LOGS)
	@passed=0; failed=0; \
	count() { if [ $$1 -eq 0 ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; }; \
	for level in $(HANDOFF_LEVELS); do \
	  tech=$(abspath $(TECH)); [ $$level = ldc_top ] && tech=$(abspath $(TOP_KIT_TECH)); \
	  for part in $(HANDOFF_CHECK_PARTS); do \
	    log=$(HANDOFF_CHECK_LOGS)/$$level.$$part.log; \
	    env TECH_SETUP=$$tech CHECK_BLOCK_DIR=$(abspath flow)/$$level CHECK_LEVEL=$$level CHECK_PART=$$part \
	      CHECK_HANDOFF=$(abspath $(HANDOFF_CHECK_DIR)) \
	      $(OPENROAD_RUN) scripts/check_handoff.tcl > $$log 2>&1; \
	    result=$$?; \
	    grep -E '^(PASS|FAIL) ' $$log || { echo "FAIL  handoff $$level $$part: no result, see $$log"; result=1; }; \
	    count $$result; \
	  done; \
	  $(KLAYOUT_PYTHON) scripts/check_handoff.py --dir $(HANDOFF_CHECK_DIR)/$$level --level $$level \
	    --tech $$tech --setup flow/$$level/setup.tcl; \
	  count $$?; \
	done; \
	$(KLAYOUT_PYTHON) scripts/check_handoff.py --dir $(HANDOFF_CHECK_DIR)/tech; \
	count $$?; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Tables in doc/ from the layout, the settings and the checks of one run,
# which RUN names in each table's caption. A failing check does not stop
# them: its verdict is printed in the table.
RUN ?= $(shell git describe --always --dirty 2>/dev/null)

.PHONY: doc-tables
doc-tables: $(TOP_LAYOUT)/stamps/fill $(foreach level,$(CHECKS_LEVELS),$($(level)_LAYOUT)/stamps/rcx)
	$(PYTHON) scripts/pin_order.py --def $(TOP_LAYOUT)/final/ldc_top.def --run "$(RUN)" --output doc/pin_order.rst
	@$(foreach level,$(CHECKS_LEVELS), \
	  $(MAKE) --no-print-directory -s $(level)-margin-check || true; \
	  $(PYTHON) scripts/checks/rc_correlation.py --level $(level) --tech $($(level)_CHECK_TECH) \
	    --def $($(level)_CHECK_DEF) --spef $($(level)_CHECK_RCX) --min-length $(RC_MIN_LENGTH) \
	    --min-nets $(RC_MIN_NETS) > $(CHECKS_OUT)/$(level)/rc_correlation.log; \
	  tail -n 1 $(CHECKS_OUT)/$(level)/rc_correlation.log; \
	  $(PYTHON) scripts/checks/margin_check.py --level $(level) --extracted $(CHECKS_OUT)/$(level)/slack.10_fill.log \
	    $(CHECKS_OUT)/$(level)/slack.6_place.log $(CHECKS_OUT)/$(level)/slack.7_cts.log \
	    > $(CHECKS_OUT)/$(level)/margin_check.log;) true
	$(PYTHON) scripts/flow_tables.py --run "$(RUN)" --checks $(CHECKS_OUT) --output-dir doc \
	  $(foreach level,$(CHECKS_LEVELS),$(level)=$($(level)_CHECK_TECH))
