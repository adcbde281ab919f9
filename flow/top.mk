TOP_TOP = stlb

# the bank's own module is read only for its ports, as a box timed by its model
TOP_RTL = rtl/stlb_pkg.sv $(sort $(filter-out rtl/stlb_pkg.sv rtl/stlb_bank_%.sv rtl/stlb_sram.sv,$(wildcard rtl/*.sv)))
TOP_SDC = constraints/stlb.func.sdc
TOP_TOP_LAYER = M7
TOP_SCAN_CHAINS = 16

# the bank's abstract and slow timing model, written from its layout
TOP_BANK_VIEWS ?= $(BUILD)/bank/views
TOP_BANK_LEF = $(TOP_BANK_VIEWS)/stlb_bank.lef
TOP_BANK_LIB = $(TOP_BANK_VIEWS)/stlb_bank_SS.lib
TOP_MACRO_LEFS = $(TOP_BANK_LEF)
TOP_MACRO_LIBS = $(TOP_BANK_LIB)
TOP_BLACKBOXES = stlb_bank

# instance names, with or without escaped brackets: bank index, port stages and the clk reset synchronizer
TOP_BANK_PATTERN = ^g_bank\\?\[([0-7])\\?\]\.u_bank
TOP_PORT_STAGE_PATTERN = g_port\\?\[([0-7])\\?\]\.u_port_stage
TOP_RESET_SYNC_PATTERN = ^u_hub\.u_reset_sync\.
TOP_ENV = BANK_PATTERN='$(TOP_BANK_PATTERN)' PORT_STAGE_PATTERN='$(TOP_PORT_STAGE_PATTERN)' \
	RESET_SYNC_PATTERN='$(TOP_RESET_SYNC_PATTERN)'

TOP = $(BUILD)/top
TOP_FLOORPLAN_TCL = flow/top/geometry.tcl flow/top/pins.tcl flow/top/pdn.tcl \
	flow/top/regions.tcl flow/common/scan_swap.tcl

$(eval $(call synth_stage,top,TOP_))
$(eval $(call pnr_stage,top,TOP_,floorplan,flow/top/floorplan.tcl,$(TOP)/synth/$(TOP_TOP).v,$(TOP_FLOORPLAN_TCL)))
$(eval $(call pnr_stage,top,TOP_,place,flow/top/place.tcl,$(TOP)/floorplan/$(TOP_TOP).odb,flow/top/geometry.tcl flow/top/pins.tcl flow/top/scan_stitch.tcl flow/top/reports.tcl))

.PHONY: top-synth top-floorplan top-place top-picture top-groute top-early top-check

top-synth: $(TOP)/synth/$(TOP_TOP).v
top-floorplan: $(TOP)/floorplan/$(TOP_TOP).def
top-place: $(TOP)/place/$(TOP_TOP).def
top-picture: $(TOP)/place/$(TOP_TOP).png

$(TOP)/place/$(TOP_TOP).png: $(TOP)/place/$(TOP_TOP).def flow/top/picture.tcl
	PICTURE_DEF=$< PICTURE=$(abspath $@) BANK_LEF=$(TOP_BANK_LEF) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -no_init -exit flow/top/picture.tcl > $(TOP)/place/picture.log 2>&1

# first global route of the placed top: M6 use over the banks next to the hub
top-groute: $(TOP)/place/$(TOP_TOP).odb flow/top/groute.tcl
	mkdir -p $(TOP)/groute
	$(call level_env,top,TOP_) STAGE_IN=$(TOP)/place/$(TOP_TOP) REPORTS=$(TOP)/groute \
	  $(PNR) -exit flow/top/groute.tcl > $(TOP)/groute/groute.log 2>&1 \
	  || (tail -n 20 $(TOP)/groute/groute.log; exit 1)

# constraints and taps against the placed layout
top-early: $(TOP)/place/$(TOP_TOP).def
	$(SIGNOFF) run signoff/stlb.toml --early $<

# floorplan and scan targets, after the floorplan and after placement
top-check: $(TOP)/floorplan/$(TOP_TOP).def $(TOP)/place/$(TOP_TOP).def
	for stage in floorplan place; do \
	  CHECK_DEF=$(TOP)/$$stage/$(TOP_TOP).def CHECK_STAGE=$$stage BANK_LEF=$(TOP_BANK_LEF) \
	    TOP_LAYER=$(TOP_TOP_LAYER) SCAN_CHAINS=$(TOP_SCAN_CHAINS) PORT_STAGE_PATTERN='$(TOP_PORT_STAGE_PATTERN)' \
	    $(OPENROAD) -no_init -exit flow/check_floorplan_top.tcl || exit 1; \
	done
