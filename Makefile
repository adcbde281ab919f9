# build folder, a link to a cache outside the checkout in a working copy
BUILD ?= build
THREADS ?= 8

include tools/tools.mk
include flow/bank.mk
include flow/source.mk
include flow/top.mk
-include model/murphi/model.mk
include flow/checks.mk
include flow/flat.mk
include flow/views.mk

.PHONY: all synth place function-bank function-top layout-bank layout-top routing-top ci clean

all: place

# sign-off's function checks at each level: lock, design description, testbench, coverage (from
# RTL freeze on) and mutants
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
function-bank:
	$(SIGNOFF) run signoff/stlb_bank.toml --only $(FUNCTION_CHECKS) -j 3 --out $(BUILD)/ci/stlb_bank.function

# the top's design description and testbench are the patched copies
function-top: $(SRC)/stamp
	$(SIGNOFF) run signoff/stlb.toml --only $(FUNCTION_CHECKS) -j 3 --out $(BUILD)/ci/stlb.function

# sign-off's checks of the routed layouts: legal placement and macros, supplies, routing and slack.
# The constraints' checks run in the early runs of both levels.
LAYOUT_CHECKS ?= placement,macros,grid,routing,slack
layout-bank: $(BANK)/finish/$(BANK_TOP).gds
	$(SIGNOFF) run signoff/stlb_bank.toml --only $(LAYOUT_CHECKS) -j 4 --out $(BUILD)/ci/stlb_bank.layout

# The top's routing check has a run of its own. Its rule checks run one after another, and in a
# shared run of four jobs they waited 4.6 minutes behind the timing corners. Each takes the run's
# job count as its thread count: with one job the check took 22 minutes, against 14 in the shared
# run and 9 with six jobs.
TOP_LAYOUT_CHECKS ?= placement,macros,grid,slack
layout-top: $(TOP)/finish/$(TOP_TOP).gds
	$(SIGNOFF) run signoff/stlb.toml --only $(TOP_LAYOUT_CHECKS) -j 4 --out $(BUILD)/ci/stlb.layout

routing-top: $(TOP)/finish/$(TOP_TOP).gds
	$(SIGNOFF) run signoff/stlb.toml --only routing -j 6 --out $(BUILD)/ci/stlb.routing

# Continuous integration. Every step runs once, with its log and result in $(CI)/steps, and make
# runs steps side by side where none needs another's products: the function checks and the
# four-state run from the start, beside the bank and then the top, whose checks follow each level's
# GDS. A project check whose step name stands as a key in signoff/pending is reported open rather
# than failed.
CI = $(BUILD)/ci
CI_JOBS ?= 6
CI_STEPS = function-top function-bank xcheck \
	bank-gds bank-netlist bank-views bank-check bank-early bank-equiv layout-bank scan-check-bank \
	top-gds routing-top layout-top top-early flat-timing top-netlist top-check top-equiv top-clock-check scan-check-top \
	slvt-check util-check
ci_result = $(CI)/steps/$(1).result

# shell lines that make a target and set result to PASS, OPEN or FAIL:
# $(call check_result,TARGET,LOG[,COMMAND PREFIX])
check_result = if $(3) $(MAKE) --no-print-directory $(1) > $(2) 2>&1; then result=PASS; \
	elif grep -q "^$(1)[[:space:]]" signoff/pending 2>/dev/null; then result=OPEN; \
	else result=FAIL; fi

# The function checks wait for nothing and have the most time in hand, so they run at a lower
# priority than the chain of the top's layout and its checks.
CI_LOW_PRIORITY = function-top function-bank

$(CI)/steps/%.result:
	@mkdir -p $(@D); start=$$(date +%s); \
	$(call check_result,$*,$(CI)/steps/$*.log,$(if $(filter $*,$(CI_LOW_PRIORITY)),nice -n 10)); \
	echo "$$result $* $$(( $$(date +%s) - start )) s" | tee $@

# the order between steps: each after the steps whose products it reads
# The patched sources are made once, by this make, before the steps that read them start side by
# side: two steps making them at once would write the same folder.
$(foreach step,function-top xcheck top-gds,$(call ci_result,$(step))): $(SRC)/stamp
$(foreach step,bank-netlist bank-views bank-check bank-early layout-bank,$(call ci_result,$(step))): $(call ci_result,bank-gds)
$(foreach step,bank-equiv scan-check-bank,$(call ci_result,$(step))): $(call ci_result,bank-netlist)
$(call ci_result,top-gds): $(call ci_result,bank-views)
$(foreach step,top-netlist top-check top-early top-clock-check layout-top routing-top flat-timing slvt-check util-check,\
	$(call ci_result,$(step))): $(call ci_result,top-gds)
$(foreach step,top-equiv scan-check-top,$(call ci_result,$(step))): $(call ci_result,top-netlist) $(call ci_result,bank-netlist)

ci:
	@rm -rf $(CI)/steps; mkdir -p $(CI)/steps
	@$(MAKE) --no-print-directory -j $(CI_JOBS) $(foreach step,$(CI_STEPS),$(call ci_result,$(step))) \
	  > $(CI)/schedule.log 2>&1 || true
	@for step in $(CI_STEPS); do \
	  test -f $(call ci_result,$$step) || echo "FAIL $$step no result" > $(call ci_result,$$step); \
	  if ! grep -q '^PASS' $(call ci_result,$$step); then echo "== $$step"; tail -n 30 $(CI)/steps/$$step.log; fi; \
	done
	@cat $(foreach step,$(CI_STEPS),$(call ci_result,$(step)))
	@pass=$$(cat $(CI)/steps/*.result | grep -c '^PASS'); open=$$(cat $(CI)/steps/*.result | grep -c '^OPEN'); \
	fail=$$(cat $(CI)/steps/*.result | grep -c '^FAIL'); \
	echo "$$pass passed, $$fail failed"; echo "open (listed in signoff/pending): $$open"; \
	test $$fail -eq 0

# Sign-off from a clean checkout, for release 1.2. The bank is built to GDS with its views, and its
# whole sign-off run is recorded first, since the top's levels check reads its report under
# $(SIGNOFF_OUT). The content hashes of the bank's GDS, LEF and Liberty are kept with its run, and
# the top's run must find the same files. The top is built to GDS from the patched sources and its
# whole sign-off run is recorded, then the project's own checks follow on its layout. One line a
# check; the target fails on any failure.
SIGNOFF_OUT = $(BUILD)/signoff
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS = --record -j $(SIGNOFF_JOBS)
SIGNOFF_OWN_CHECKS = bank-check top-check scan-check-bank scan-check-top xcheck flat-timing top-clock-check \
	slvt-check util-check same-as-1.0
BANK_SIGNED_FILES = $(BANK)/finish/$(BANK_TOP).gds $(BANK)/views/$(BANK_TOP).lef \
	$(foreach corner,$(BANK_VIEW_CORNERS),$(BANK)/views/$(BANK_TOP)_$(corner).lib)
.PHONY: signoff signoff-bank signoff-top signoff-own bank-unchanged same-as-1.0

# The views come from a make of their own, which finds the routed bank; in the same make as the
# bank's layout they would be taken from its placement.
signoff-bank:
	$(MAKE) --no-print-directory bank-gds
	$(MAKE) --no-print-directory bank-views
	@mkdir -p $(SIGNOFF_OUT)
	sha256sum $(BANK_SIGNED_FILES) > $(SIGNOFF_OUT)/$(BANK_TOP).sha256
	$(SIGNOFF) run signoff/stlb_bank.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(BANK_TOP) \
	  > $(SIGNOFF_OUT)/$(BANK_TOP).log 2>&1; status=$$?; grep -v '^ *note:' $(SIGNOFF_OUT)/$(BANK_TOP).log; exit $$status

# the bank's files as its sign-off run found them
bank-unchanged:
	@sha256sum --quiet -c $(SIGNOFF_OUT)/$(BANK_TOP).sha256 && echo "bank unchanged since its sign-off"

# The bank of release 1.2 is the bank of 1.0: its GDS, abstract and Liberty against the content
# digests of the 1.0 release run (runs/release_1_0.sha256, whose top lines belong to the 1.0 top).
RELEASE_1_0_HASHES = runs/release_1_0.sha256
same-as-1.0:
	@mkdir -p $(SIGNOFF_OUT)
	grep -F ' $(BANK)/' $(RELEASE_1_0_HASHES) > $(SIGNOFF_OUT)/bank_1_0.sha256
	test $$(wc -l < $(SIGNOFF_OUT)/bank_1_0.sha256) -eq $(words $(BANK_SIGNED_FILES))
	$(PYTHON) flow/same_content.py check $(SIGNOFF_OUT)/bank_1_0.sha256

signoff-top: bank-unchanged
	$(MAKE) --no-print-directory source top-gds
	$(SIGNOFF) run signoff/stlb.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(TOP_TOP) \
	  > $(SIGNOFF_OUT)/$(TOP_TOP).log 2>&1; status=$$?; grep -v '^ *note:' $(SIGNOFF_OUT)/$(TOP_TOP).log; exit $$status

OWN_OUT ?= $(SIGNOFF_OUT)
signoff-own:
	@mkdir -p $(OWN_OUT); failed=0; for check in $(SIGNOFF_OWN_CHECKS) bank-unchanged; do \
	  $(call check_result,$$check,$(OWN_OUT)/$$check.log); \
	  test $$result != FAIL || failed=1; \
	  echo "$$result $$check" | tee -a $(OWN_OUT)/own.results; \
	done; exit $$failed

signoff:
	@mkdir -p $(SIGNOFF_OUT); rm -f $(SIGNOFF_OUT)/own.results
	@status=0; \
	$(MAKE) --no-print-directory signoff-bank || status=1; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	$(MAKE) --no-print-directory signoff-own || status=1; \
	echo "== summary"; grep -h '^SIGNOFF\|^[A-Z]* ' $(SIGNOFF_OUT)/$(BANK_TOP).log $(SIGNOFF_OUT)/$(TOP_TOP).log \
	  | grep -v '^PASS\|^N/A' ; cat $(SIGNOFF_OUT)/own.results; exit $$status

# Release bars, after make signoff and on its build: sign-off compares the figures with the
# record, so these runs record nothing, and an open item fails them.
RELEASE_OUT = $(SIGNOFF_OUT)/release
.PHONY: release release-bank release-top
release-bank:
	@mkdir -p $(RELEASE_OUT)
	$(SIGNOFF) run signoff/stlb_bank.toml --release -j $(SIGNOFF_JOBS) --out $(RELEASE_OUT)/$(BANK_TOP) \
	  > $(RELEASE_OUT)/$(BANK_TOP).log 2>&1; status=$$?; grep -v '^ *note:' $(RELEASE_OUT)/$(BANK_TOP).log; exit $$status

release-top: bank-unchanged
	@mkdir -p $(RELEASE_OUT)
	$(SIGNOFF) run signoff/stlb.toml --release -j $(SIGNOFF_JOBS) --out $(RELEASE_OUT)/$(TOP_TOP) \
	  > $(RELEASE_OUT)/$(TOP_TOP).log 2>&1; status=$$?; grep -v '^ *note:' $(RELEASE_OUT)/$(TOP_TOP).log; exit $$status

release:
	@status=0; \
	$(MAKE) --no-print-directory release-bank || status=1; \
	$(MAKE) --no-print-directory release-top || status=1; \
	echo "== release"; grep -h '^SIGNOFF' $(RELEASE_OUT)/$(BANK_TOP).log $(RELEASE_OUT)/$(TOP_TOP).log; exit $$status

clean:
	rm -rf $(BUILD)/*
