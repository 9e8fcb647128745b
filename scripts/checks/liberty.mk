# Partition timing model against flat timing, included by the Makefile

LIBERTY_OUT ?= $(CHECKS_OUT)/liberty
LIBERTY_MODES ?= func shift
LIBERTY_CORNERS ?= slow fast
LIBERTY_BOUND ?= 0.015
LIBERTY_TOP_RCX ?= $(TOP_LAYOUT)/rcx/ldc_top
LIBERTY_PART_RCX ?= $(BUILD)/ldc_cam/rcx/ldc_cam

# LIBERTY_MODEL_slow (or _typ, _fast) names another partition model for that
# corner, to try the check on it. Empty reads the one in the top's macro folder.
LIBERTY_MODEL_slow ?=
LIBERTY_MODEL_typ ?=
LIBERTY_MODEL_fast ?=

# The layouts may be rebuilt while the sessions run, so the inputs are
# summed before and after them
LIBERTY_INPUTS = $(ldc_top_CHECK_NETLIST) $(ldc_cam_CHECK_NETLIST) \
  $(foreach corner,$(LIBERTY_CORNERS),$(LIBERTY_TOP_RCX).$(corner).spef $(LIBERTY_PART_RCX).$(corner).spef \
    $(or $(LIBERTY_MODEL_$(corner)),$(BUILD)/ldc_cam/views/ldc_cam.$(corner).lib))

# One session for each mode, corner and view: the top with the partition as
# its model and with its netlist, each at the corner's RC
.PHONY: liberty-check
liberty-check: $(BUILD)/ldc_cam/stamps/rcx $(TOP_LAYOUT)/stamps/rcx \
    $(addprefix $(BUILD)/ldc_cam/stamps/views-,$(LIBERTY_CORNERS))
	@mkdir -p $(LIBERTY_OUT)
	@rm -f $(LIBERTY_OUT)/*.table
	@status=0; \
	sums=$$(sha256sum $(LIBERTY_INPUTS) 2>&1); \
	for mode in $(LIBERTY_MODES); do \
	  for corner in $(LIBERTY_CORNERS); do \
	    case $$corner in slow) model=$(abspath $(LIBERTY_MODEL_slow));; typ) model=$(abspath $(LIBERTY_MODEL_typ));; \
	      fast) model=$(abspath $(LIBERTY_MODEL_fast));; esac; \
	    for view in model flat; do \
	      log=$(LIBERTY_OUT)/$$mode.$$corner.$$view.log; \
	      env CHECK_VIEW=$$view TECH_SETUP=$(abspath $(TOP_TECH)) CHECK_TOP_DIR=$(abspath flow/ldc_top) \
	        CHECK_PART_DIR=$(abspath flow/ldc_cam) CHECK_CORNER=$$corner \
	        CHECK_SDC=$(abspath $(CHECKS_SDC_DIR)/ldc_top.$$mode.sdc) CHECK_PART_LIB=$$model \
	        CHECK_TOP_NETLIST=$(abspath $(ldc_top_CHECK_NETLIST)) CHECK_TOP_SPEF=$(abspath $(LIBERTY_TOP_RCX)).$$corner.spef \
	        CHECK_PART_NETLIST=$(abspath $(ldc_cam_CHECK_NETLIST)) CHECK_PART_SPEF=$(abspath $(LIBERTY_PART_RCX)).$$corner.spef \
	        CHECK_TABLE=$(abspath $(LIBERTY_OUT))/$$mode.$$corner.$$view.table \
	        $(LAYOUT) scripts/checks/liberty_flat.tcl > $$log 2>&1 \
	        || { status=1; tail -3 $$log; echo "FAIL  liberty-flat $$mode $$corner $$view: the session failed, see $$log"; }; \
	      grep -hE '^(Partition model|liberty-flat )' $$log || true; \
	    done; \
	  done; \
	done; \
	$(PYTHON) scripts/checks/liberty_flat.py --bound $(LIBERTY_BOUND) --dir $(LIBERTY_OUT) \
	  --modes $(LIBERTY_MODES) --corners $(LIBERTY_CORNERS) || status=1; \
	[ "$$sums" = "$$(sha256sum $(LIBERTY_INPUTS) 2>&1)" ] \
	  || { status=1; echo "FAIL  liberty-flat ldc_cam: an input changed during the sessions, run the check again"; }; \
	exit $$status
