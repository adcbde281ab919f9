# build folder, a link to a cache outside the checkout in a working copy
BUILD ?= build
THREADS ?= 8

include tools/tools.mk
include flow/bank.mk
include flow/top.mk
-include model/murphi/model.mk
include flow/checks.mk
include flow/flat.mk

.PHONY: all synth place function-bank function-top layout-bank layout-top ci ci-steps clean

all: place

# sign-off's function checks at each level: lock, design description, testbench, coverage (from
# RTL freeze on) and mutants
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
function-bank:
	$(SIGNOFF) run signoff/stlb_bank.toml --only $(FUNCTION_CHECKS) -j 4 --out $(BUILD)/ci/stlb_bank.function

function-top:
	$(SIGNOFF) run signoff/stlb.toml --only $(FUNCTION_CHECKS) -j 4 --out $(BUILD)/ci/stlb.function

# sign-off's checks of the routed layouts: legal placement and macros, supplies, routing and slack.
# The constraints' checks run in the early runs of both levels.
LAYOUT_CHECKS ?= placement,macros,grid,routing,slack
layout-bank: $(BANK)/finish/$(BANK_TOP).gds
	$(SIGNOFF) run signoff/stlb_bank.toml --only $(LAYOUT_CHECKS) -j 4 --out $(BUILD)/ci/stlb_bank.layout

layout-top: $(TOP)/finish/$(TOP_TOP).gds
	$(SIGNOFF) run signoff/stlb.toml --only $(LAYOUT_CHECKS) -j 4 --out $(BUILD)/ci/stlb.layout

# Continuous integration. The function checks run beside the flow, which builds both levels to GDS
# and then runs every check of the layouts. A project check whose step name stands as a key in
# signoff/pending is reported open rather than failed.
CI_FUNCTION_STEPS = function-top function-bank
CI_FLOW_STEPS = bank-gds bank-views bank-check bank-early bank-equiv \
	top-gds top-check top-early top-equiv top-clock-check \
	layout-bank layout-top flat-timing scan-check-bank scan-check-top xcheck slvt-check util-check
CI = $(BUILD)/ci

ci-steps:
	@mkdir -p $(CI); : > $(CI)/$(GROUP).results; \
	for step in $(STEPS); do \
	  echo "== $$step"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then result=PASS; \
	  elif grep -q "^$$step[[:space:]]" signoff/pending 2>/dev/null; then result=OPEN; \
	  else result=FAIL; fi; \
	  echo "$$result $$step $$(( $$(date +%s) - start )) s" | tee -a $(CI)/$(GROUP).results; \
	done

ci:
	@mkdir -p $(CI)
	@$(MAKE) --no-print-directory ci-steps GROUP=function STEPS="$(CI_FUNCTION_STEPS)" > $(CI)/function.log 2>&1 & \
	$(MAKE) --no-print-directory ci-steps GROUP=flow STEPS="$(CI_FLOW_STEPS)" > $(CI)/flow.log 2>&1; \
	wait
	@for group in function flow; do echo "== $$group"; grep -v '^PASS' $(CI)/$$group.log | tail -n 60; done
	@cat $(CI)/function.results $(CI)/flow.results
	@pass=$$(cat $(CI)/*.results | grep -c '^PASS'); open=$$(cat $(CI)/*.results | grep -c '^OPEN'); \
	fail=$$(cat $(CI)/*.results | grep -c '^FAIL'); \
	echo "$$pass passed, $$fail failed"; echo "open (listed in signoff/pending): $$open"; \
	test $$fail -eq 0

clean:
	rm -rf $(BUILD)/*
