BANK_TOP = stlb_bank
BANK_RTL = rtl/stlb_pkg.sv $(sort $(wildcard rtl/stlb_bank*.sv)) rtl/stlb_sram.sv rtl/stlb_clock_gate.sv
BANK_SDC = constraints/stlb_bank.func.sdc
BANK_MACRO_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
BANK_MACRO_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
BANK_TOP_LAYER = M5
BANK_SCAN_CHAINS = 2
BANK_SRAM_WAY = g_ram\[([0-3])\]
BANK_SRAM_TAG = u_tag
BANK_ENV = SRAM_WAY_PATTERN='$(BANK_SRAM_WAY)' SRAM_TAG_PATTERN='$(BANK_SRAM_TAG)'

BANK = $(BUILD)/bank

$(eval $(call synth_stage,bank,BANK_))
$(eval $(call pnr_stage,bank,BANK_,floorplan,flow/bank/floorplan.tcl,$(BANK)/synth/$(BANK_TOP).v,flow/bank/pdn.tcl flow/common/scan_swap.tcl))
$(eval $(call pnr_stage,bank,BANK_,place,flow/bank/place.tcl,$(BANK)/floorplan/$(BANK_TOP).odb,flow/common/scan_stitch.tcl flow/bank/reports.tcl))

.PHONY: bank-synth bank-floorplan bank-place bank-picture bank-early bank-check

bank-synth: $(BANK)/synth/$(BANK_TOP).v
bank-floorplan: $(BANK)/floorplan/$(BANK_TOP).def
bank-place: $(BANK)/place/$(BANK_TOP).def
bank-picture: $(BANK)/place/$(BANK_TOP).png

synth: bank-synth
place: bank-place

$(BANK)/place/$(BANK_TOP).png: $(BANK)/place/$(BANK_TOP).def flow/common/picture.tcl
	PICTURE_DEF=$< PICTURE=$(abspath $@) MACRO_LEFS="$(BANK_MACRO_LEFS)" QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/common/picture.tcl > $(BANK)/place/picture.log 2>&1

# constraints and taps against the placed layout
bank-early: $(BANK)/place/$(BANK_TOP).def
	$(SIGNOFF) run signoff/stlb_bank.toml --early $<

# floorplan and scan targets, at the floorplan and after placement
BANK_CHECK_ENV = MACRO_LEFS="$(BANK_MACRO_LEFS)" TOP_LAYER=$(BANK_TOP_LAYER) SCAN_CHAINS=$(BANK_SCAN_CHAINS) \
	SRAM_MASTER=fakeram_256x64 SRAM_COUNT=8 SRAM_TAG_PATTERN='$(BANK_SRAM_TAG)' HUB_EDGE=west

bank-check: $(BANK)/floorplan/$(BANK_TOP).def $(BANK)/place/$(BANK_TOP).def
	CHECK_DEF=$(BANK)/floorplan/$(BANK_TOP).def CHECK_STAGE=floorplan $(BANK_CHECK_ENV) \
	  $(OPENROAD) -no_init -exit flow/check_floorplan.tcl > $(BANK)/floorplan/check.log 2>&1 \
	  || (grep -v '^\[INFO' $(BANK)/floorplan/check.log; exit 1)
	CHECK_DEF=$(BANK)/place/$(BANK_TOP).def CHECK_STAGE=place $(BANK_CHECK_ENV) \
	  $(OPENROAD) -no_init -exit flow/check_floorplan.tcl > $(BANK)/place/check.log 2>&1 \
	  || (grep -v '^\[INFO' $(BANK)/place/check.log; exit 1)
	grep -h '^floorplan:\|^place:' $(BANK)/floorplan/check.log $(BANK)/place/check.log
