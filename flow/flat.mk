# flat timing over both levels: each level's routed layout extracted on its own, the bank's wires
# read once for each instance, and every mode and corner in a session of its own. It fails on
# negative setup or hold slack in any of them; the bank's runs under its own constraints only report.
FLAT = $(BUILD)/flat
FLAT_THREADS ?= 4
FLAT_RULES = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
FLAT_TOP_STAGE ?= $(if $(wildcard $(TOP)/finish/stamp),finish,route)
FLAT_MODES = func shift
FLAT_CORNERS = SS FF

# The routed databases are taken as they stand and never rebuilt from here, so that flat timing
# reads the layouts that exist. Their absolute paths match none of the levels' rules.
FLAT_BANK_DB = $(abspath $(BANK)/finish/$(BANK_TOP).odb)
FLAT_TOP_DB = $(abspath $(TOP)/$(FLAT_TOP_STAGE)/$(TOP_TOP).odb)
FLAT_BANK_LEF = $(abspath $(TOP_BANK_LEF))
FLAT_RUNS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
FLAT_BANK_RUNS = $(foreach corner,$(FLAT_CORNERS),bank_$(corner))

.PHONY: flat-timing

# the bank's layout as the top instantiates it
$(FLAT)/bank/$(BANK_TOP).spef: $(FLAT_BANK_DB) flow/flat/extract.tcl
	mkdir -p $(@D)
	THREADS=$(FLAT_THREADS) MACRO_LEFS="$(BANK_MACRO_LEFS)" LEVEL_DB=$< NETLIST_OUT=$(@D)/$(BANK_TOP).v \
	  SPEF_OUT=$@ $(PNR) -exit flow/flat/extract.tcl > $(@D)/extract.log 2>&1 || (tail -n 20 $(@D)/extract.log; exit 1)
$(FLAT)/bank/$(BANK_TOP).v: $(FLAT)/bank/$(BANK_TOP).spef ;

# the top's last routed stage, with the bank as its abstract
$(FLAT)/top/$(TOP_TOP).spef: $(FLAT_TOP_DB) $(FLAT_BANK_LEF) flow/flat/extract.tcl
	mkdir -p $(@D)
	THREADS=$(FLAT_THREADS) MACRO_LEFS="$(FLAT_BANK_LEF)" LEVEL_DB=$< NETLIST_OUT=$(@D)/$(TOP_TOP).v \
	  SPEF_OUT=$@ $(PNR) -exit flow/flat/extract.tcl > $(@D)/extract.log 2>&1 || (tail -n 20 $(@D)/extract.log; exit 1)
	echo $(FLAT_TOP_STAGE) > $(@D)/stage
$(FLAT)/top/$(TOP_TOP).v: $(FLAT)/top/$(TOP_TOP).spef ;

FLAT_LEVELS = $(FLAT)/bank/$(BANK_TOP).spef $(FLAT)/top/$(TOP_TOP).spef
flat_env = THREADS=$(FLAT_THREADS) BANK_DESIGN=$(BANK_TOP) BANK_NETLIST=$(FLAT)/bank/$(BANK_TOP).v \
	BANK_SPEF=$(FLAT)/bank/$(BANK_TOP).spef TOP_DESIGN=$(TOP_TOP) TOP_NETLIST=$(FLAT)/top/$(TOP_TOP).v \
	TOP_SPEF=$(FLAT)/top/$(TOP_TOP).spef

# one mode at one corner: $(call flat_run,MODE,CORNER)
define flat_run
$(FLAT)/$(1)_$(2)/summary.rpt: $(FLAT_LEVELS) constraints/stlb.$(1).sdc flow/flat/timing.tcl flow/flat/cells.tcl
	mkdir -p $$(@D)
	$(flat_env) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_REPORTS=$$(@D) SDC=constraints/stlb.$(1).sdc \
	  $(PNR) -exit flow/flat/timing.tcl > $$(@D)/timing.log 2>&1 || (tail -n 20 $$(@D)/timing.log; exit 1)
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_run,$(mode),$(corner)))))

# the routed bank alone under its functional constraints: $(call flat_bank_run,CORNER)
define flat_bank_run
$(FLAT)/bank_$(1)/summary.rpt: $(FLAT)/bank/$(BANK_TOP).spef $(BANK_SDC) flow/flat/bank_budget.tcl flow/flat/cells.tcl
	mkdir -p $$(@D)
	$(flat_env) FLAT_CORNER=$(1) FLAT_REPORTS=$$(@D) SDC=$(BANK_SDC) \
	  $(PNR) -exit flow/flat/bank_budget.tcl > $$(@D)/timing.log 2>&1 || (tail -n 20 $$(@D)/timing.log; exit 1)
endef
$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_bank_run,$(corner))))

# the bank port table of both modes
$(FLAT)/budget_table.rst: $(foreach run,$(FLAT_RUNS),$(FLAT)/$(run)/summary.rpt) flow/flat/table.tcl
	tclsh flow/flat/table.tcl $(FLAT) $@

flat-timing: $(foreach run,$(FLAT_RUNS),$(FLAT)/$(run)/summary.rpt) \
	  $(foreach run,$(FLAT_BANK_RUNS),$(FLAT)/$(run)/summary.rpt) $(FLAT)/budget_table.rst
	@echo "top stage: $$(cat $(FLAT)/top/stage)"
	@cat $(foreach run,$(FLAT_RUNS) $(FLAT_BANK_RUNS),$(FLAT)/$(run)/summary.rpt)
	@tail -n 4 $(FLAT)/budget_table.rst
	@if grep -q "wns -" $(foreach run,$(FLAT_RUNS),$(FLAT)/$(run)/summary.rpt); then \
	  echo "flat timing: FAIL"; exit 1; else echo "flat timing: PASS"; fi
