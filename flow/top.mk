TOP_TOP = stlb

# the bank's own module is read only for its ports, as a box timed by its model. The top is
# synthesized from the patched copies of these sources (flow/source.mk).
TOP_SOURCE_RTL = rtl/stlb_pkg.sv $(sort $(filter-out rtl/stlb_pkg.sv rtl/stlb_bank_%.sv rtl/stlb_sram.sv,$(wildcard rtl/*.sv)))
TOP_RTL = $(patsubst rtl/%,$(SRC)/rtl/%,$(TOP_SOURCE_RTL))
$(TOP_RTL): $(SRC)/stamp ;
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
TOP_CLOCKS = clk apb_pclk

# the specification's clock limits through both levels, in ps
CLOCK_INSERTION_LIMIT ?= 650
CLOCK_SKEW_LIMIT ?= 120

# instance names, with or without escaped brackets: bank index, port stages and the clk reset synchronizer
TOP_BANK_PATTERN = ^g_bank\\?\[([0-7])\\?\]\.u_bank
TOP_PORT_STAGE_PATTERN = g_port\\?\[([0-7])\\?\]\.u_port_stage
TOP_RESET_SYNC_PATTERN = ^u_hub\.u_reset_sync\.
TOP_REPORT_PATTERN = ^u_hub\.(u_parity_log\.|u_response_return\.result_err_)
TOP_ENV = BANK_PATTERN='$(TOP_BANK_PATTERN)' PORT_STAGE_PATTERN='$(TOP_PORT_STAGE_PATTERN)' \
	RESET_SYNC_PATTERN='$(TOP_RESET_SYNC_PATTERN)' REPORT_PATTERN='$(TOP_REPORT_PATTERN)' BANK_VIEWS=$(TOP_BANK_VIEWS) \
	LAYOUT_SETTINGS=$(LAYOUT_SETTINGS) BANK_RANGES=$(TOP_BANK_RANGES) SHIFT_SDC=$(TOP_SHIFT_SDC) \
	CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) ECO_PLAN=$(TOP_ECO_PLAN) BANK_SDC=$(BANK_SDC) SLEW_LIST=$(TOP_SLEW_LIST)

TOP = $(BUILD)/top
TOP_FLOORPLAN_TCL = flow/top/geometry.tcl flow/top/pins.tcl flow/top/pdn.tcl \
	flow/top/regions.tcl flow/common/scan_swap.tcl

$(eval $(call synth_stage,top,TOP_))
$(eval $(call pnr_stage,top,TOP_,floorplan,flow/top/floorplan.tcl,$(TOP)/synth/$(TOP_TOP).v,$(TOP_FLOORPLAN_TCL)))
$(eval $(call pnr_stage,top,TOP_,place,flow/top/place.tcl,$(TOP)/floorplan/$(TOP_TOP).odb,flow/top/geometry.tcl flow/top/pins.tcl flow/top/scan_stitch.tcl \
	flow/top/scan_enable.tcl flow/top/reports.tcl))

# clock tree, routing and fill at SS and FF, with the bank's view of each corner
TOP_BANK_RANGES = $(TOP)/clock_check/bank_ranges.txt
TOP_CORNER_INPUTS = flow/top/corners.tcl flow/top/session.tcl flow/top/stage_reports.tcl $(TOP_BANK_VIEWS)/stlb_bank_FF.lib
$(eval $(call pnr_stage,top,TOP_,cts,flow/top/cts.tcl,$(TOP)/place/$(TOP_TOP).odb,$(TOP_CORNER_INPUTS) $(LAYOUT_SETTINGS) flow/top/geometry.tcl \
	flow/top/clock_trunk.tcl flow/top/clock_balance.tcl $(TOP_BANK_RANGES)))
$(eval $(call pnr_stage,top,TOP_,route,flow/top/route.tcl,$(TOP)/cts/$(TOP_TOP).odb,$(TOP_CORNER_INPUTS) $(LAYOUT_SETTINGS)))

# scripted ECOs on the routed database: the banks' clk pins balanced on extracted wires, then hold
# under the shift constraints
TOP_SHIFT_SDC = constraints/stlb.shift.sdc
TOP_ECO_PLAN = $(TOP)/eco_plan/plan.txt
$(eval $(call pnr_stage,top,TOP_,eco,flow/top/eco.tcl,$(TOP)/route/$(TOP_TOP).odb,$(TOP_CORNER_INPUTS) $(LAYOUT_SETTINGS) \
	flow/top/clock_balance.tcl $(TOP_BANK_RANGES) $(TOP_ECO_PLAN) $(BANK_SDC)))

# the ECO's plan of delay buffers at the banks' clk pins, from the routed wires
$(TOP_ECO_PLAN): $(TOP)/route/$(TOP_TOP).odb flow/top/eco_plan.tcl flow/top/clock_balance.tcl flow/top/session.tcl \
	  $(TOP_BANK_RANGES) $(TOP_CORNER_INPUTS)
	mkdir -p $(@D)
	$(call level_env,top,TOP_) STAGE_IN=$(TOP)/route/$(TOP_TOP) REPORTS=$(@D) \
	  $(PNR) -exit flow/top/eco_plan.tcl > $(@D)/eco_plan.log 2>&1 || (tail -n 20 $(@D)/eco_plan.log; exit 1)
	grep '^eco plan' $(@D)/eco_plan.log
$(eval $(call pnr_stage,top,TOP_,shift_hold,flow/top/shift_hold.tcl,$(TOP)/eco/$(TOP_TOP).odb,$(TOP_CORNER_INPUTS) \
	$(LAYOUT_SETTINGS) $(TOP_SHIFT_SDC)))

# nets whose slew OpenROAD's timer reads near the limit at SS, mended by a stage of their own
TOP_SLEW_LIST = $(TOP)/long_nets/slew.txt
$(TOP_SLEW_LIST): $(TOP)/shift_hold/$(TOP_TOP).def flow/top/slew_check.tcl flow/common/setup.tcl $(TOP_MACRO_LEFS) \
	  $(TOP_MACRO_LIBS) $(TOP_SDC)
	mkdir -p $(@D)
	THREADS=$(THREADS) CHECK_DEF=$< MACRO_LEFS="$(TOP_MACRO_LEFS)" MACRO_LIBS="$(TOP_MACRO_LIBS)" SDC=$(TOP_SDC) \
	  SLEW_LIST=$@.new \
	  $(OPENROAD) -no_init -no_splash -exit flow/top/slew_check.tcl > $(@D)/slew_check.log 2>&1 \
	  || (tail -n 20 $(@D)/slew_check.log; exit 1)
	$(call keep_if_same,$@)
	grep '^slew check' $(@D)/slew_check.log
$(eval $(call pnr_stage,top,TOP_,long_nets,flow/top/long_nets.tcl,$(TOP)/shift_hold/$(TOP_TOP).odb,$(TOP_CORNER_INPUTS) \
	$(LAYOUT_SETTINGS) $(TOP_SLEW_LIST)))
$(eval $(call pnr_stage,top,TOP_,finish,flow/top/finish.tcl,$(TOP)/long_nets/$(TOP_TOP).odb,$(TOP_CORNER_INPUTS)))

.PHONY: top-synth top-floorplan top-place top-picture top-groute top-early top-check top-netlist top-equiv \
	top-cts top-route top-gds top-routed-picture

top-synth: $(TOP)/synth/$(TOP_TOP).v
top-floorplan: $(TOP)/floorplan/$(TOP_TOP).def
top-place: $(TOP)/place/$(TOP_TOP).def
top-cts: $(TOP)/cts/$(TOP_TOP).def
top-route: $(TOP)/route/$(TOP_TOP).def
top-gds: $(TOP)/finish/$(TOP_TOP).gds
top-picture: $(TOP)/place/$(TOP_TOP).png

$(TOP)/%/$(TOP_TOP).png: $(TOP)/%/$(TOP_TOP).def flow/top/picture.tcl
	PICTURE_DEF=$< PICTURE=$(abspath $@) BANK_LEF=$(TOP_BANK_LEF) QT_QPA_PLATFORM=offscreen \
	  $(if $(PICTURE_RESOLUTION),PICTURE_RESOLUTION=$(PICTURE_RESOLUTION)) \
	  $(OPENROAD) -no_splash -no_init -exit flow/top/picture.tcl > $(@D)/picture.log 2>&1

# the picture of the finished top in the documents, at 0.6 um a pixel
$(TOP)/finish/$(TOP_TOP).png: PICTURE_RESOLUTION = 0.6
top-routed-picture: $(TOP)/finish/$(TOP_TOP).png
	cp $< doc/images/stlb_routed.png

# first global route of the placed top: M6 use over the banks next to the hub
top-groute: $(TOP)/place/$(TOP_TOP).odb flow/top/groute.tcl
	mkdir -p $(TOP)/groute
	$(call level_env,top,TOP_) STAGE_IN=$(TOP)/place/$(TOP_TOP) REPORTS=$(TOP)/groute \
	  $(PNR) -exit flow/top/groute.tcl > $(TOP)/groute/groute.log 2>&1 \
	  || (tail -n 20 $(TOP)/groute/groute.log; exit 1)

# constraints and taps against the placed layout
top-early: $(TOP)/place/$(TOP_TOP).def
	$(SIGNOFF) run signoff/stlb.toml --early $< --out $(BUILD)/early/$(TOP_TOP)

# floorplan and scan targets of one DEF of the top: $(call top_floorplan_check,DEF,STAGE)
top_floorplan_check = CHECK_DEF=$(1) CHECK_STAGE=$(2) BANK_LEF=$(TOP_BANK_LEF) \
	TOP_LAYER=$(TOP_TOP_LAYER) SCAN_CHAINS=$(TOP_SCAN_CHAINS) PORT_STAGE_PATTERN='$(TOP_PORT_STAGE_PATTERN)' \
	$(OPENROAD) -no_init -exit flow/check_floorplan_top.tcl

# floorplan and scan targets, after the floorplan, after placement and on the finished layout,
# where the port-stage rule, a placement rule, is not applied
top-check: $(TOP)/floorplan/$(TOP_TOP).def $(TOP)/place/$(TOP_TOP).def $(TOP)/finish/$(TOP_TOP).def
	for stage in floorplan place finish; do \
	  $(call top_floorplan_check,$(TOP)/$$stage/$(TOP_TOP).def,$$stage) || exit 1; \
	done

# netlist of a layout stage, without taps and fillers
$(TOP)/%/$(TOP_TOP).v: $(TOP)/%/$(TOP_TOP).odb flow/top/netlist.tcl
	THREADS=$(THREADS) MACRO_LEFS="$(TOP_MACRO_LEFS)" MACRO_LIBS="$(TOP_MACRO_LIBS)" STAGE_IN=$(basename $<) \
	  NETLIST_OUT=$@.new $(PNR) -exit flow/top/netlist.tcl > $(@D)/netlist.log 2>&1 \
	  || (tail -n 20 $(@D)/netlist.log; exit 1)
	$(call keep_if_same,$@)
	touch $@

# the last netlist of the flow, routed once the route stage has run
TOP_NETLIST_STAGE ?= $(lastword place $(foreach stage,cts route eco shift_hold long_nets finish,$(if $(wildcard $(TOP)/$(stage)/stamp),$(stage))))
TOP_NETLIST = $(TOP)/$(TOP_NETLIST_STAGE)/$(TOP_TOP).v
top-netlist: $(TOP_NETLIST)

# the last netlist against the RTL, banks compared at their pins and scan held off
top-equiv: $(TOP_NETLIST) $(TOP)/synth/$(TOP_TOP).v
	$(call equiv_scan,top,TOP_,$(TOP_NETLIST))

# clock insertion and skew through both levels on the routed layout: the bank's own ranges from
# its routed database, added at each bank's clk pin to the top's arrivals, at SS and FF. The clock
# trunk is balanced against the same ranges.
TOP_CLOCK_STAGE ?= $(if $(wildcard $(TOP)/finish/stamp),finish,route)
TOP_CLOCK_CHECK = $(TOP)/clock_check
.PHONY: top-clock-check

# The bank's ranges come from the views' constraints, whose clk port has no driving cell, since at
# the top the trunk drives the pin.
$(TOP_BANK_RANGES): $(BANK)/finish/$(BANK_TOP).odb flow/check_clock_tree.tcl $(BANK_VIEW_SDC)
	mkdir -p $(@D)
	THREADS=$(THREADS) MACRO_LEFS="$(BANK_MACRO_LEFS)" MACRO_LIBS="$(BANK_MACRO_LIBS)" SDC=$(BANK_VIEW_SDC) \
	  CHECK_LEVEL=block CHECK_DB=$(BANK)/finish/$(BANK_TOP).odb CHECK_FIGURES=$@.new \
	  $(PNR) -exit flow/check_clock_tree.tcl > $(@D)/bank.log 2>&1 || (tail -n 20 $(@D)/bank.log; exit 1)
	$(call keep_if_same,$@)
	touch $@

TOP_CLOCK_DB ?= $(TOP)/$(TOP_CLOCK_STAGE)/$(TOP_TOP).odb
top-clock-check: $(TOP_CLOCK_DB) $(TOP_BANK_RANGES) flow/check_clock_tree.tcl
	THREADS=$(THREADS) MACRO_LEFS="$(TOP_MACRO_LEFS)" MACRO_LIBS="$(TOP_BANK_VIEWS)/$(BANK_TOP)_%CORNER%.lib" \
	  SDC=$(TOP_SDC) CHECK_LEVEL=top CHECK_DB=$(TOP_CLOCK_DB) CHECK_BLOCK=$(BANK_TOP) \
	  CHECK_FIGURES=$(TOP_BANK_RANGES) CHECK_REPORT=$(TOP_CLOCK_CHECK)/clock_tree.rpt \
	  CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
	  $(PNR) -exit flow/check_clock_tree.tcl > $(TOP_CLOCK_CHECK)/top.log 2>&1; \
	  status=$$?; cat $(TOP_CLOCK_CHECK)/clock_tree.rpt 2>/dev/null || tail -n 20 $(TOP_CLOCK_CHECK)/top.log; exit $$status

# GDS: the finished DEF streamed with the cells' layouts and the bank's own GDS, as the bank's is
$(TOP)/finish/klayout.lyt: $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
	mkdir -p $(@D)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(BANK_TECH_LEF) $(BANK_CELL_LEFS) $(TOP_MACRO_LEFS) --reference-dir $(@D)

TOP_GDS_INPUTS = $(BANK_CELL_GDS) $(BANK)/finish/$(BANK_TOP).gds
$(TOP)/finish/$(TOP_TOP).gds: $(TOP)/finish/$(TOP_TOP).def $(TOP)/finish/klayout.lyt $(TOP_GDS_INPUTS)
	GDS_ALLOW_EMPTY='$(BANK_GDS_EMPTY)' $(KLAYOUT) -zz -rd design_name=$(TOP_TOP) -rd in_def=$< \
	  -rd in_files="$(TOP_GDS_INPUTS)" -rd seal_file="" -rd out_file=$(TOP)/finish/$(TOP_TOP).new.gds \
	  -rd tech_file=$(TOP)/finish/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP)/finish/gds.log 2>&1 || (tail -n 20 $(TOP)/finish/gds.log; exit 1)
	mv -f $(TOP)/finish/$(TOP_TOP).new.gds $@
