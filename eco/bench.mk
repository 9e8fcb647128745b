# Bench runs of the ECO on its patched copy; eco/eco.mk includes this file

ECO_BENCH := $(ECO)/bench
ECO_BENCH_CELLS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v)

# The runs of the sign-off bench, as eco/design.json lists them
ECO_BENCH_TESTS ?= $(shell $(PYTHON) -c 'import json; print(" ".join(p.split("=", 1)[1] for p in json.load(open("eco/design.json"))["bench"]["plusargs"]))')

# One run in the simulator, with the RTL of a folder: $(call eco_bench_run,NAME,RTL FOLDER,TEST)
define eco_bench_run
	@mkdir -p $(ECO_BENCH)
	@THREADS=$(THREADS) $(SIMULATE) $(abspath $(ECO_BENCH))/work-$(1) ldc_top_tb 1 -DFUNCTIONAL \
	  $(2)/*.v $(ECO_SRC)/tb/sram_models.sv $(ECO_BENCH_CELLS) $(ECO_SRC)/tb/ldc_top_tb.sv \
	  +test=$(3) > $(ECO_BENCH)/$(1).log 2>&1; \
	echo "$$?" > $(ECO_BENCH)/$(1).status
endef

# Exit 0 and BENCH PASS as the last verdict: $(call eco_bench_passed,NAME)
eco_bench_passed = { [ "$$(cat $(ECO_BENCH)/$(1).status)" = 0 ] && \
  [ "$$(grep -E '^BENCH (PASS|FAIL)' $(ECO_BENCH)/$(1).log | tail -n 1)" = "BENCH PASS" ]; }

# Every run of the sign-off bench and the interrupt cases alone, on the patched RTL
.PHONY: eco-bench
eco-bench: $(ECO)/stamps/src
	@status=0; for test in $(ECO_BENCH_TESTS) irq_source; do \
	  THREADS=$(THREADS) $(SIMULATE) $(abspath $(ECO_BENCH))/work-$$test ldc_top_tb 1 -DFUNCTIONAL \
	    $(ECO_SRC)/rtl/*.v $(ECO_SRC)/tb/sram_models.sv $(ECO_BENCH_CELLS) $(ECO_SRC)/tb/ldc_top_tb.sv \
	    +test=$$test > $(ECO_BENCH)/$$test.log 2>&1; \
	  result=$$?; verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(ECO_BENCH)/$$test.log | tail -n 1); \
	  if [ $$result -eq 0 ] && [ "$$verdict" = "BENCH PASS" ]; then echo "PASS  eco bench $$test"; \
	  else echo "FAIL  eco bench $$test: exit $$result, $${verdict:-no verdict}, see $(ECO_BENCH)/$$test.log"; status=1; fi; \
	done; exit $$status

# The interrupt cases pass on the patched RTL and fail on release 1.3's,
# whose IRQ_EN has no bit 3, and the renewed errors run passes. Release
# 1.3's bench on the patched RTL fails its errors run alone, which reads
# IRQ_EN as three bits and takes source errors under IRQ_EN.ERROR.
.PHONY: eco-bench-check
eco-bench-check: $(ECO)/stamps/src
	$(call eco_bench_run,irq_source,$(ECO_SRC)/rtl,irq_source)
	@if $(call eco_bench_passed,irq_source); then echo "PASS  eco irq_source run on the ECO's RTL"; \
	else echo "FAIL  eco irq_source run on the ECO's RTL, see $(ECO_BENCH)/irq_source.log"; exit 1; fi
	@grep -E '^\[.*\] enable meets' $(ECO_BENCH)/irq_source.log | sed 's/^\[[^]]*\] /      /'
	$(call eco_bench_run,irq_source-release-1.3,rtl,irq_source)
	@first=$$(grep -m 1 '^FAILED' $(ECO_BENCH)/irq_source-release-1.3.log); \
	if ! $(call eco_bench_passed,irq_source-release-1.3) && echo "$$first" | grep -q 'IRQ_EN read-back'; then \
	  echo "PASS  eco irq_source run fails on release 1.3's RTL: $${first#FAILED at }"; \
	else echo "FAIL  eco irq_source run does not catch release 1.3's RTL, see $(ECO_BENCH)/irq_source-release-1.3.log"; exit 1; fi
	$(call eco_bench_run,errors,$(ECO_SRC)/rtl,errors)
	@if $(call eco_bench_passed,errors); then echo "PASS  eco errors run on the ECO's RTL"; \
	else echo "FAIL  eco errors run on the ECO's RTL, see $(ECO_BENCH)/errors.log"; exit 1; fi
	@status=0; for test in $(ECO_BENCH_TESTS); do \
	  THREADS=$(THREADS) $(SIMULATE) $(abspath $(ECO_BENCH))/work-release-1.3 ldc_top_tb 1 -DFUNCTIONAL \
	    $(ECO_SRC)/rtl/*.v tb/sram_models.sv $(ECO_BENCH_CELLS) tb/ldc_top_tb.sv \
	    +test=$$test +cases=tests/cases > $(ECO_BENCH)/release-1.3-$$test.log 2>&1; \
	  result=$$?; verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(ECO_BENCH)/release-1.3-$$test.log | tail -n 1); \
	  if [ $$result -eq 0 ] && [ "$$verdict" = "BENCH PASS" ]; then passed="$$passed $$test"; \
	  else failed="$$failed $$test"; fi; \
	done; \
	echo "      release 1.3's bench on the ECO's RTL passes:$$passed; fails:$${failed:- none}"; \
	first=$$(grep -m 1 '^FAILED' $(ECO_BENCH)/release-1.3-errors.log); \
	if [ "$$failed" = " errors" ] && echo "$$first" | grep -q 'IRQ_EN all ones'; then \
	  echo "PASS  eco release 1.3's runs hold on the ECO's RTL, but for the errors run's interrupt enables"; \
	else echo "FAIL  eco release 1.3's runs on the ECO's RTL, see $(ECO_BENCH)/release-1.3-*.log"; exit 1; fi

# Hand-made mutants of the interrupt enable, each in its own copy of the
# patched RTL; the interrupt cases must fail on every one
.PHONY: eco-mutants
eco-mutants: $(ECO)/stamps/src
	@mkdir -p $(ECO_BENCH)/mutants
	@status=0; for name in $$($(PYTHON) $(ECO_SRC)/tb/irq_mutants.py --list); do \
	  $(PYTHON) $(ECO_SRC)/tb/irq_mutants.py --rtl $(ECO_SRC)/rtl --out $(ECO_BENCH)/mutants/$$name $$name \
	    > $(ECO_BENCH)/mutants/$$name.log 2>&1 || { echo "FAIL  mutant $$name: not applied"; status=1; continue; }; \
	  THREADS=$(THREADS) $(SIMULATE) $(abspath $(ECO_BENCH))/work-mutants ldc_top_tb 1 -DFUNCTIONAL \
	    $(ECO_BENCH)/mutants/$$name/*.v $(ECO_SRC)/tb/sram_models.sv $(ECO_BENCH_CELLS) $(ECO_SRC)/tb/ldc_top_tb.sv \
	    +test=irq_source >> $(ECO_BENCH)/mutants/$$name.log 2>&1; \
	  result=$$?; first=$$(grep -m 1 -E '^FAILED|[Aa]ssert' $(ECO_BENCH)/mutants/$$name.log); \
	  if [ $$result -ne 0 ] || ! grep -q '^BENCH PASS' $(ECO_BENCH)/mutants/$$name.log; then \
	    echo "PASS  mutant $$name caught: $${first:-exit $$result}"; \
	  else echo "FAIL  mutant $$name survives the irq_source run"; status=1; fi; \
	done; exit $$status
