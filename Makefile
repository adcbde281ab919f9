# build folder, a link to a cache outside the checkout in a working copy
BUILD ?= build
THREADS ?= 8

include tools/tools.mk
include flow/bank.mk
include flow/top.mk
-include model/murphi/model.mk
include flow/checks.mk
include flow/flat.mk

.PHONY: all synth place function-bank function-top ci clean

all: place

# sign-off's function checks (lock, design description, testbench) at each level
FUNCTION_CHECKS ?= lock,design,bench
function-bank:
	$(SIGNOFF) run signoff/stlb_bank.toml --only $(FUNCTION_CHECKS) -j 4 --out $(BUILD)/ci/stlb_bank.function

function-top:
	$(SIGNOFF) run signoff/stlb.toml --only $(FUNCTION_CHECKS) -j 4 --out $(BUILD)/ci/stlb.function

# continuous integration: every step runs, and the summary counts them
CI_STEPS = function-top function-bank \
	bank-place bank-check bank-early bank-equiv \
	top-place top-check top-early top-equiv

ci:
	@pass=0; fail=0; failed=""; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then pass=$$((pass + 1)); result=PASS; \
	  else fail=$$((fail + 1)); failed="$$failed $$step"; result=FAIL; fi; \
	  echo "$$result $$step ($$(( $$(date +%s) - start )) s)"; \
	done; \
	[ -z "$$failed" ] || echo "failed:$$failed"; \
	echo "$$pass passed, $$fail failed"; \
	test $$fail -eq 0

clean:
	rm -rf $(BUILD)/*
