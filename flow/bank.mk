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
$(eval $(call pnr_stage,bank,BANK_,cts,flow/bank/cts.tcl,$(BANK)/place/$(BANK_TOP).odb,flow/bank/corners.tcl flow/bank/stage_reports.tcl))
$(eval $(call pnr_stage,bank,BANK_,route,flow/bank/route.tcl,$(BANK)/cts/$(BANK_TOP).odb,flow/bank/corners.tcl flow/bank/stage_reports.tcl))
$(eval $(call pnr_stage,bank,BANK_,finish,flow/bank/finish.tcl,$(BANK)/route/$(BANK_TOP).odb,flow/bank/corners.tcl flow/bank/stage_reports.tcl))

.PHONY: bank-synth bank-floorplan bank-place bank-cts bank-route bank-gds bank-netlist bank-equiv bank-views \
	bank-picture bank-early bank-check

bank-synth: $(BANK)/synth/$(BANK_TOP).v
bank-floorplan: $(BANK)/floorplan/$(BANK_TOP).def
bank-place: $(BANK)/place/$(BANK_TOP).def
bank-cts: $(BANK)/cts/$(BANK_TOP).def
bank-route: $(BANK)/route/$(BANK_TOP).def
bank-gds: $(BANK)/finish/$(BANK_TOP).gds
bank-picture: $(BANK)/place/$(BANK_TOP).png

synth: bank-synth
place: bank-place

$(BANK)/place/$(BANK_TOP).png: $(BANK)/place/$(BANK_TOP).def flow/common/picture.tcl
	PICTURE_DEF=$< PICTURE=$(abspath $@) MACRO_LEFS="$(BANK_MACRO_LEFS)" QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/common/picture.tcl > $(BANK)/place/picture.log 2>&1

# constraints and taps against the placed layout
bank-early: $(BANK)/place/$(BANK_TOP).def
	$(SIGNOFF) run signoff/stlb_bank.toml --early $< --out $(BUILD)/early/$(BANK_TOP)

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

# abstract and timing views for the top, from the routed bank. Each corner has a session of its own,
# since with several corners loaded every view gets the slow clock-to-output. The views' SDC has no
# driving cells, which would count into every arc. A top built from a clean checkout on the placed
# bank's views (make top-gds alone) synthesized differently and failed global routing.
BANK_VIEW_STAGE ?= route
BANK_VIEW_CORNERS = SS TT FF
BANK_VIEW_SDC = $(BANK)/views/$(BANK_TOP).views.sdc
BANK_VIEWS = $(BANK)/views/$(BANK_TOP).lef $(foreach corner,$(BANK_VIEW_CORNERS),$(BANK)/views/$(BANK_TOP)_$(corner).lib)
bank_view_env = $(call level_env,bank,BANK_) STAGE_IN=$(BANK)/$(BANK_VIEW_STAGE)/$(BANK_TOP) \
	VIEW_STAGE=$(BANK_VIEW_STAGE) VIEW_SDC=$(BANK_VIEW_SDC)

bank-views: $(BANK_VIEWS)

$(BANK_VIEW_SDC): $(BANK_SDC)
	mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@.new
	$(call keep_if_same,$@)

$(BANK)/views/stamp: $(BANK)/$(BANK_VIEW_STAGE)/$(BANK_TOP).odb $(BANK_VIEW_SDC) flow/bank/views.tcl \
	  flow/bank/corners.tcl $(BANK_MACRO_LEFS) $(BANK_MACRO_LIBS) tools/tools.mk
	$(bank_view_env) VIEW_CORNER=SS VIEW_LEF=$(BANK)/views/$(BANK_TOP).lef.new \
	  $(PNR) -exit flow/bank/views.tcl > $(BANK)/views/lef.log 2>&1 \
	  || (tail -n 20 $(BANK)/views/lef.log; exit 1)
	$(call keep_if_same,$(BANK)/views/$(BANK_TOP).lef)
	for corner in $(BANK_VIEW_CORNERS); do \
	  $(bank_view_env) VIEW_CORNER=$$corner VIEW_LIB=$(BANK)/views/$(BANK_TOP)_$$corner.lib.new \
	    $(PNR) -exit flow/bank/views.tcl > $(BANK)/views/lib_$$corner.log 2>&1 \
	    || { tail -n 20 $(BANK)/views/lib_$$corner.log; exit 1; }; \
	  $(call keep_if_same,$(BANK)/views/$(BANK_TOP)_$$corner.lib); \
	done
	echo $(BANK_VIEW_STAGE) > $@
$(BANK_VIEWS): $(BANK)/views/stamp ;

# netlist of a layout stage, without taps and fillers
$(BANK)/%/$(BANK_TOP).v: $(BANK)/%/$(BANK_TOP).odb flow/bank/netlist.tcl
	THREADS=$(THREADS) MACRO_LEFS="$(BANK_MACRO_LEFS)" STAGE_IN=$(basename $<) NETLIST_OUT=$@.new \
	  $(PNR) -exit flow/bank/netlist.tcl > $(@D)/netlist.log 2>&1 || (tail -n 20 $(@D)/netlist.log; exit 1)
	$(call keep_if_same,$@)
	touch $@

# the last netlist of the flow, routed once the route stage has run
BANK_NETLIST_STAGE ?= $(if $(wildcard $(BANK)/finish/stamp),finish,$(if $(wildcard $(BANK)/route/stamp),route,place))
BANK_NETLIST = $(BANK)/$(BANK_NETLIST_STAGE)/$(BANK_TOP).v
bank-netlist: $(BANK_NETLIST)

# the last netlist against the RTL, scan held off
bank-equiv: $(BANK_NETLIST) $(BANK)/synth/$(BANK_TOP).v
	$(call equiv_scan,bank,BANK_,$(BANK_NETLIST))

# GDS: the DEF streamed with the cells' layouts by KLayout, as the stock flow does. The kit ships
# no layout for the SRAM model, so its cells stay empty.
KLAYOUT ?= klayout
PYTHON ?= python3
BANK_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
BANK_CELL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
BANK_CELL_GDS = $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds \
	$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds
BANK_GDS_EMPTY = fakeram.*

$(BANK)/finish/klayout.lyt: $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
	mkdir -p $(@D)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(BANK_TECH_LEF) $(BANK_CELL_LEFS) $(BANK_MACRO_LEFS) --reference-dir $(@D)

$(BANK)/finish/$(BANK_TOP).gds: $(BANK)/finish/$(BANK_TOP).def $(BANK)/finish/klayout.lyt $(BANK_CELL_GDS)
	GDS_ALLOW_EMPTY='$(BANK_GDS_EMPTY)' $(KLAYOUT) -zz -rd design_name=$(BANK_TOP) -rd in_def=$< \
	  -rd in_files="$(BANK_CELL_GDS)" -rd seal_file="" -rd out_file=$(BANK)/finish/$(BANK_TOP).new.gds \
	  -rd tech_file=$(BANK)/finish/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BANK)/finish/gds.log 2>&1 || (tail -n 20 $(BANK)/finish/gds.log; exit 1)
	mv -f $(BANK)/finish/$(BANK_TOP).new.gds $@
