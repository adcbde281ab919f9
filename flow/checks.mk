# project checks on the layouts and the RTL, each failing when it cannot run
CHECKS = $(BUILD)/checks
CHECK_THREADS ?= 2
TCLSH ?= tclsh

.PHONY: scan-check-bank scan-check-top xcheck slvt-check util-check

# The checks read layout products and never rebuild a layout stage. A stage's netlist is written
# again from its database when it is older, with the database itself held as it is.
fresh_netlist = if [ -f $(basename $(1)).odb ]; then $(MAKE) --no-print-directory -o $(basename $(1)).odb $(1) || exit 1; fi; \
	test -f $(1) || { echo "FAIL no netlist $(1)"; exit 1; }

# scan shift through every chain of a layout netlist, scan_en held at 1: a walking one and a random
# word must leave each scan_out after exactly the chain's length, with its inversion
SCAN_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_CELL_LIBS = $(foreach vt,LVT SLVT,$(sort $(wildcard $(SCAN_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))
SCAN_MODELS = tb/scan/asap7_clock_gate.sv tb/models/fakeram_256x64.sv
SCAN_BENCH = tb/scan/scan_shift_tb.sv
SCAN_SEED ?= 1
SCAN_BANK_NETLIST ?= $(BANK_NETLIST)
SCAN_BANK_CHAIN_FILE ?= $(BANK)/place/scan_chains.txt
SCAN_TOP_NETLIST ?= $(TOP_NETLIST)
SCAN_TOP_CHAIN_FILE ?= $(TOP)/place/scan_chains.txt
SCAN_VERILATOR_FLAGS = --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	--x-initial unique --x-assign unique -j $(CHECK_THREADS) --build-jobs $(CHECK_THREADS)

# the kit's clock gates have no function in Liberty, so their model is the bench's own
$(CHECKS)/scan/cells.v: $(SCAN_CELL_LIBS)
	mkdir -p $(@D)
	$(YOSYS) -q -p "$(foreach lib,$^,read_liberty -ignore_miss_func -ignore_miss_dir $(lib);) write_verilog -noattr $@.new" \
	  > $(@D)/cells.log 2>&1 || (cat $(@D)/cells.log; exit 1)
	mv -f $@.new $@

# $(call scan_check,LEVEL,DESIGN,CHAINS,CLOCKS,NETLISTS,ENVIRONMENT)
define scan_check
	rm -rf $(CHECKS)/scan/$(1)
	mkdir -p $(CHECKS)/scan/$(1)
	SCAN_DESIGN=$(2) SCAN_CHAINS=$(3) SCAN_CLOCKS="$(4)" SCAN_OUT=$(CHECKS)/scan/$(1) $(6) \
	  $(TCLSH) flow/scan_prepare.tcl
	$(VERILATOR) $(SCAN_VERILATOR_FLAGS) --top-module scan_shift_tb -GCHAINS=$(3) -Mdir $(CHECKS)/scan/$(1)/obj \
	  -o scan_sim $(CHECKS)/scan/cells.v $(SCAN_MODELS) $(5) $(CHECKS)/scan/$(1)/scan_dut.sv $(SCAN_BENCH) \
	  > $(CHECKS)/scan/$(1)/build.log 2>&1 || (grep -m 20 '%Error' $(CHECKS)/scan/$(1)/build.log; exit 1)
	$(CHECKS)/scan/$(1)/obj/scan_sim +chains=$(CHECKS)/scan/$(1)/chains.txt +seed=$(SCAN_SEED) \
	  +verilator+rand+reset+2 +verilator+seed+$(SCAN_SEED) > $(CHECKS)/scan/$(1)/shift.log 2>&1; \
	  status=$$?; grep -i 'scan' $(CHECKS)/scan/$(1)/shift.log | grep -v '\$$finish'; \
	  test $$status -eq 0 && grep -q '^SCAN PASS' $(CHECKS)/scan/$(1)/shift.log
endef

scan-check-bank: $(CHECKS)/scan/cells.v
	@$(call fresh_netlist,$(SCAN_BANK_NETLIST))
	$(call scan_check,bank,$(BANK_TOP),$(BANK_SCAN_CHAINS),clk,$(SCAN_BANK_NETLIST),\
	  SCAN_NETLIST=$(SCAN_BANK_NETLIST) SCAN_CHAIN_FILE=$(SCAN_BANK_CHAIN_FILE))

# the top with the bank's netlist in all eight instances
scan-check-top: $(CHECKS)/scan/cells.v
	@$(call fresh_netlist,$(SCAN_BANK_NETLIST))
	@$(call fresh_netlist,$(SCAN_TOP_NETLIST))
	$(call scan_check,top,$(TOP_TOP),$(TOP_SCAN_CHAINS),$(TOP_CLOCKS),$(SCAN_BANK_NETLIST) $(SCAN_TOP_NETLIST),\
	  SCAN_NETLIST=$(SCAN_TOP_NETLIST) SCAN_CHAIN_FILE=$(SCAN_TOP_CHAIN_FILE) SCAN_BLOCK=$(BANK_TOP) \
	  SCAN_BLOCK_NETLIST=$(SCAN_BANK_NETLIST) SCAN_BLOCK_CHAIN_FILE=$(SCAN_BANK_CHAIN_FILE))

# four-state run of the RTL: every ready, valid, done and error output known from the release of
# both resets on, through the initialization sweep and light traffic
XCHECK_RTL ?= $(TOP_RTL) $(filter-out $(TOP_SOURCE_RTL),$(BANK_RTL))
XCHECK_FILES = $(XCHECK_RTL) tb/models/asap7_cells.sv tb/models/fakeram_256x64.sv tb/xcheck/stlb_xcheck_tb.sv
XCHECK_SEED ?= 1

xcheck: $(XCHECK_FILES)
	mkdir -p $(CHECKS)/xcheck
	$(call four_state_run,stlb_xcheck_tb,$(XCHECK_SEED),$(CHECK_THREADS),$(XCHECK_FILES)) \
	  > $(CHECKS)/xcheck/xcheck.log 2>&1; \
	  status=$$?; grep 'XCHECK\|^xcheck' $(CHECKS)/xcheck/xcheck.log || tail -n 20 $(CHECKS)/xcheck/xcheck.log; \
	  test $$status -eq 0 && grep -q '^XCHECK PASS' $(CHECKS)/xcheck/xcheck.log

# SLVT share of the cells in the last layout of each level and over the hierarchy
SLVT_LIMIT = 35
CHECK_BANK_COUNT = 8
SLVT_BANK_DEF ?= $(BANK)/$(BANK_NETLIST_STAGE)/$(BANK_TOP).def
SLVT_TOP_DEF ?= $(TOP)/$(TOP_NETLIST_STAGE)/$(TOP_TOP).def

slvt-check:
	mkdir -p $(CHECKS)
	SLVT_MACROS="fakeram_256x64 $(BANK_TOP)" $(TCLSH) flow/slvt_check.tcl $(SLVT_LIMIT) \
	  $(BANK_TOP) $(SLVT_BANK_DEF) $(CHECK_BANK_COUNT) $(TOP_TOP) $(SLVT_TOP_DEF) 1 > $(CHECKS)/slvt.rpt 2>&1; \
	  status=$$?; cat $(CHECKS)/slvt.rpt; exit $$status

# utilization at the floorplan against the start, and in the last layout against the bound;
# channels between banks at the top
UTIL_START = 62
UTIL_TOLERANCE = 2
UTIL_MAX = 80
UTIL_CHANNEL = 12
UTIL_BANK_DEFS ?= $(BANK)/floorplan/$(BANK_TOP).def $(BANK)/$(BANK_NETLIST_STAGE)/$(BANK_TOP).def
UTIL_TOP_DEFS ?= $(TOP)/floorplan/$(TOP_TOP).def $(TOP)/$(TOP_NETLIST_STAGE)/$(TOP_TOP).def
util_run = UTIL_LEVEL=$(1) UTIL_NAME=$(2) UTIL_STAGE=$$(basename $$(dirname $(3))) UTIL_DEF=$(3) \
	MACRO_LEFS="$(4)" UTIL_START=$(UTIL_START) UTIL_TOLERANCE=$(UTIL_TOLERANCE) UTIL_MAX=$(UTIL_MAX) \
	UTIL_CHANNEL=$(UTIL_CHANNEL) $(OPENROAD) -no_init -no_splash -exit flow/util_check.tcl

util-check:
	mkdir -p $(CHECKS)
	@failed=0; rm -f $(CHECKS)/util.rpt; \
	for def in $(UTIL_BANK_DEFS); do \
	  $(call util_run,bank,$(BANK_TOP),$$def,$(BANK_MACRO_LEFS)) > $(CHECKS)/util.log 2>&1 || failed=1; \
	  grep -v '^\[INFO\|^OpenROAD\|^Features\|^This program\|^license\|^Copyright' $(CHECKS)/util.log >> $(CHECKS)/util.rpt; \
	done; \
	for def in $(UTIL_TOP_DEFS); do \
	  $(call util_run,top,$(TOP_TOP),$$def,$(TOP_BANK_LEF)) > $(CHECKS)/util.log 2>&1 || failed=1; \
	  grep -v '^\[INFO\|^OpenROAD\|^Features\|^This program\|^license\|^Copyright' $(CHECKS)/util.log >> $(CHECKS)/util.rpt; \
	done; \
	cat $(CHECKS)/util.rpt; exit $$failed
