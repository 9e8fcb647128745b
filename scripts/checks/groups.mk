# Near-critical endpoints by group and the clock gates' enable checks, at
# each grade's period, from sign-off, the flow's session and flat timing

# Build folder read (another build, such as a release's, may be named) and
# the folder written
GROUPS_BUILD ?= $(BUILD)
GROUPS_OUT ?= $(BUILD)/groups
GROUPS_PERIODS ?= 6.45 5.88
GROUPS_LIMIT ?= 0.75
GROUPS_SLACK_MAX ?= 3.0
GROUPS_CORNER ?= slow
GROUPS_SIGNOFF ?= $(GROUPS_BUILD)/signoff
GROUPS_SIGNOFF_TIMING ?= timing/func/slow_1p08V_125C/sta.tsv
ldc_cam_GROUPS_LAYOUT ?= $(GROUPS_BUILD)/ldc_cam
ldc_top_GROUPS_LAYOUT ?= $(GROUPS_BUILD)/ldc_top
ldc_cam_GROUPS_TECH ?= $(GROUPS_BUILD)/tech/sg13g2.tcl
ldc_top_GROUPS_TECH ?= $(ldc_top_GROUPS_LAYOUT)/tech.tcl

# Stage margin of the clock tree under the gates: a gate short of this
# beyond the period's change is short at the faster grade
ldc_cam_GROUPS_GATE_MARGIN ?= 0.10
ldc_top_GROUPS_GATE_MARGIN ?= 0.30

# Each level's final database on its extraction, at each period: $(call groups_level,BLOCK,PERIOD)
define groups_level
$(GROUPS_OUT)/$(1).flow.$(2).ends: $$($(1)_GROUPS_LAYOUT)/10_fill.odb scripts/checks/endpoint_report.tcl
	@mkdir -p $(GROUPS_OUT)/$(1)
	@env CORE_PERIOD=$(2) TECH_SETUP=$$(abspath $$($(1)_GROUPS_TECH)) BLOCK=$(1) BLOCK_DIR=$$(abspath flow/$(1)) \
	  BLOCK_BUILD=$$(abspath $(GROUPS_OUT)/$(1)) BLOCK_SDC=$$(abspath $(CHECKS_SDC_DIR)/$(1).func.sdc) \
	  FLOW_THREADS=$(THREADS) PNR_HOOKS=$(PNR_HOOKS) FLOW_CORNER=$(GROUPS_CORNER) CHECK_VIEW=level \
	  CHECK_DB=$$(abspath $$<) CHECK_SPEF=$$(abspath $$($(1)_GROUPS_LAYOUT)/rcx/$(1).$(GROUPS_CORNER).spef) \
	  CHECK_OUT=$$(abspath $$@) CHECK_SLACK_MAX=$(GROUPS_SLACK_MAX) \
	  $(LAYOUT) scripts/checks/endpoint_report.tcl > $$@.log 2>&1 \
	  || { tail -3 $$@.log; echo "FAIL  groups $(1): the session at $(2) ns failed, see $$@.log"; exit 1; }
endef

# Flat across the hierarchy, at each period
define groups_flat
$(GROUPS_OUT)/flat.$(1).ends: $(ldc_cam_GROUPS_LAYOUT)/10_fill.odb $(ldc_top_GROUPS_LAYOUT)/10_fill.odb \
    scripts/checks/endpoint_report.tcl
	@mkdir -p $(GROUPS_OUT)
	@env CORE_PERIOD=$(1) TECH_SETUP=$$(abspath $(ldc_top_GROUPS_TECH)) CHECK_VIEW=flat \
	  CHECK_TOP_DIR=$$(abspath flow/ldc_top) CHECK_PART_DIR=$$(abspath flow/ldc_cam) CHECK_CORNER=$(GROUPS_CORNER) \
	  CHECK_SDC=$$(abspath $(CHECKS_SDC_DIR)/ldc_top.func.sdc) \
	  CHECK_TOP_NETLIST=$$(abspath $(ldc_top_GROUPS_LAYOUT)/final/ldc_top.v) \
	  CHECK_TOP_SPEF=$$(abspath $(ldc_top_GROUPS_LAYOUT)/rcx/ldc_top.$(GROUPS_CORNER).spef) \
	  CHECK_PART_NETLIST=$$(abspath $(ldc_cam_GROUPS_LAYOUT)/final/ldc_cam.v) \
	  CHECK_PART_SPEF=$$(abspath $(ldc_cam_GROUPS_LAYOUT)/rcx/ldc_cam.$(GROUPS_CORNER).spef) \
	  CHECK_OUT=$$(abspath $$@) CHECK_SLACK_MAX=$(GROUPS_SLACK_MAX) \
	  $(LAYOUT) scripts/checks/endpoint_report.tcl > $$@.log 2>&1 \
	  || { tail -3 $$@.log; echo "FAIL  groups flat: the session at $(1) ns failed, see $$@.log"; exit 1; }
endef

$(foreach level,$(CHECKS_LEVELS),$(foreach period,$(GROUPS_PERIODS),$(eval $(call groups_level,$(level),$(period)))))
$(foreach period,$(GROUPS_PERIODS),$(eval $(call groups_flat,$(period))))

# The faster grade's sign-off run is read where there is one
# (LEVEL_170 beside LEVEL)
.PHONY: groups $(addsuffix -groups,$(CHECKS_LEVELS))
$(addsuffix -groups,$(CHECKS_LEVELS)): %-groups: $(foreach period,$(GROUPS_PERIODS),$(GROUPS_OUT)/%.flow.$(period).ends \
    $(GROUPS_OUT)/flat.$(period).ends)
	@$(PYTHON) scripts/endpoint_groups.py --level $* --limit $(GROUPS_LIMIT) \
	  --gate-margin $($*_GROUPS_GATE_MARGIN) --partition-pattern 'u_cam*' \
	  --signoff $(GROUPS_SIGNOFF)/$*/$(GROUPS_SIGNOFF_TIMING) \
	  $(addprefix --signoff ,$(wildcard $(GROUPS_SIGNOFF)/$*_170/$(GROUPS_SIGNOFF_TIMING))) \
	  $(foreach period,$(GROUPS_PERIODS),--flow $(GROUPS_OUT)/$*.flow.$(period).ends --flat $(GROUPS_OUT)/flat.$(period).ends) \
	  --output $(GROUPS_OUT)/$*.rst

groups:
	@status=0; \
	for level in $(CHECKS_LEVELS); do \
	  $(MAKE) --no-print-directory -s $$level-groups || status=1; \
	done; \
	exit $$status
