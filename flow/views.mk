# hand-off views of both levels, from their finished databases
VIEWS = $(BUILD)/views
VIEW_WORK = $(VIEWS)/work
VIEW_MODES = func shift
VIEW_CORNERS = $(BANK_VIEW_CORNERS)

# the top's views come from its finished database, the bank's are those of 1.0
VIEW_TOP ?= $(TOP)/finish

BANK_VIEW_LIBS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(BANK_TOP)_$(corner).lib)
BANK_VIEW_SPEFS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(BANK_TOP)_$(corner).spef)
BANK_VIEW_SDCS = $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(BANK_TOP).$(mode).sdc)
TOP_VIEW_LIBS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP_TOP)_$(corner).lib)
TOP_VIEW_SPEFS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP_TOP)_$(corner).spef)
TOP_VIEW_SDCS = $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(TOP_TOP).$(mode).sdc)

VIEW_FILES = $(VIEWS)/$(BANK_TOP).lef $(VIEWS)/$(BANK_TOP).gds $(VIEWS)/$(BANK_TOP).v \
	$(BANK_VIEW_LIBS) $(BANK_VIEW_SPEFS) $(BANK_VIEW_SDCS) \
	$(VIEWS)/$(TOP_TOP).lef $(VIEWS)/$(TOP_TOP).gds $(VIEWS)/$(TOP_TOP).v \
	$(TOP_VIEW_LIBS) $(TOP_VIEW_SPEFS) $(TOP_VIEW_SDCS)

.PHONY: views views-compare

views: $(VIEW_FILES)
	@ls -l $(VIEW_FILES)

# bank: the abstract and Liberty that the top was built with, and the layout and netlist of the
# finish stage. Only views that the stamp shows were written from the routed bank are copied.
bank_views_routed = grep -qx 'route\|finish' $(BANK)/views/stamp \
	|| { echo "$(BANK)/views was not written from the routed bank: run make bank-views again"; exit 1; }

$(VIEWS)/$(BANK_TOP).lef: $(BANK)/views/$(BANK_TOP).lef
	@$(bank_views_routed)
	mkdir -p $(@D)
	cp $< $@

$(BANK_VIEW_LIBS): $(VIEWS)/%.lib: $(BANK)/views/%.lib
	@$(bank_views_routed)
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(BANK_TOP).gds: $(BANK)/finish/$(BANK_TOP).gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(BANK_TOP).v: $(BANK)/finish/$(BANK_TOP).v
	mkdir -p $(@D)
	cp $< $@

# top: the assembled layout and the netlist with the bank as a cell
$(VIEWS)/$(TOP_TOP).gds: $(VIEW_TOP)/$(TOP_TOP).gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(TOP_TOP).v: $(VIEW_TOP)/$(TOP_TOP).v
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(TOP_TOP).lef: $(VIEW_TOP)/$(TOP_TOP).odb $(TOP_BANK_LEF) flow/views/abstract.tcl flow/top/corners.tcl
	mkdir -p $(VIEW_WORK)
	THREADS=$(THREADS) MACRO_LEFS=$(TOP_BANK_LEF) VIEW_DB=$< VIEW_LEF=$@.new \
	  $(PNR) -exit flow/views/abstract.tcl > $(VIEW_WORK)/$(TOP_TOP).lef.log 2>&1 \
	  || (tail -n 20 $(VIEW_WORK)/$(TOP_TOP).lef.log; exit 1)
	mv -f $@.new $@

# The top's Liberty comes from the bank's view script, one corner a session, with the bank's own
# view of that corner. Its constraints leave scan_en free, as the bank's do, so that the model
# keeps the shift arcs of scan_in, scan_out and scan_en beside the functional ones.
TOP_VIEW_SDC = $(VIEW_WORK)/$(TOP_TOP).views.sdc

$(TOP_VIEW_SDC): $(TOP_SDC)
	mkdir -p $(@D)
	grep -v '^ *set_driving_cell\|^ *set_case_analysis .*scan_en' $< > $@

$(TOP_VIEW_LIBS): $(VIEWS)/$(TOP_TOP)_%.lib: $(VIEW_TOP)/$(TOP_TOP).odb $(TOP_VIEW_SDC) \
	  $(TOP_BANK_VIEWS)/$(BANK_TOP)_%.lib $(TOP_BANK_LEF) flow/bank/views.tcl flow/bank/corners.tcl
	THREADS=$(THREADS) DESIGN=$(TOP_TOP) MACRO_LEFS=$(TOP_BANK_LEF) MACRO_LIBS=$(TOP_BANK_VIEWS)/$(BANK_TOP)_$*.lib \
	  STAGE_IN=$(VIEW_TOP)/$(TOP_TOP) VIEW_STAGE=finish VIEW_SDC=$(TOP_VIEW_SDC) VIEW_CORNER=$* VIEW_LIB=$@.new \
	  $(PNR) -exit flow/bank/views.tcl > $(VIEW_WORK)/$(TOP_TOP)_$*.lib.log 2>&1 \
	  || (tail -n 20 $(VIEW_WORK)/$(TOP_TOP)_$*.lib.log; exit 1)
	mv -f $@.new $@

# Parasitics. The kit has one set of extraction rules, so each level is extracted once and the
# same file serves SS, TT and FF. The netlist written beside it must equal the handed-over one,
# so that every net name in the SPEF is found.
$(VIEW_WORK)/%.spef: $(VIEW_WORK)/%.extract ;

$(VIEW_WORK)/$(BANK_TOP).extract: $(BANK)/finish/$(BANK_TOP).odb flow/flat/extract.tcl
	mkdir -p $(@D)
	THREADS=$(THREADS) MACRO_LEFS="$(BANK_MACRO_LEFS)" LEVEL_DB=$< NETLIST_OUT=$(@D)/$(BANK_TOP).v \
	  SPEF_OUT=$(@D)/$(BANK_TOP).spef $(PNR) -exit flow/flat/extract.tcl > $(@D)/$(BANK_TOP).spef.log 2>&1 \
	  || (tail -n 20 $(@D)/$(BANK_TOP).spef.log; exit 1)
	touch $@

$(VIEW_WORK)/$(TOP_TOP).extract: $(VIEW_TOP)/$(TOP_TOP).odb $(TOP_BANK_LEF) flow/flat/extract.tcl
	mkdir -p $(@D)
	THREADS=$(THREADS) MACRO_LEFS=$(TOP_BANK_LEF) LEVEL_DB=$< NETLIST_OUT=$(@D)/$(TOP_TOP).v \
	  SPEF_OUT=$(@D)/$(TOP_TOP).spef $(PNR) -exit flow/flat/extract.tcl > $(@D)/$(TOP_TOP).spef.log 2>&1 \
	  || (tail -n 20 $(@D)/$(TOP_TOP).spef.log; exit 1)
	touch $@

same_netlist = cmp -s $(VIEW_WORK)/$(1).v $(VIEWS)/$(1).v \
	|| { echo "$(VIEW_WORK)/$(1).v differs from $(VIEWS)/$(1).v: the SPEF would not match the netlist"; exit 1; }

$(BANK_VIEW_SPEFS): $(VIEWS)/$(BANK_TOP)_%.spef: $(VIEW_WORK)/$(BANK_TOP).spef $(VIEWS)/$(BANK_TOP).v
	$(call same_netlist,$(BANK_TOP))
	cp $< $@

$(TOP_VIEW_SPEFS): $(VIEWS)/$(TOP_TOP)_%.spef: $(VIEW_WORK)/$(TOP_TOP).spef $(VIEWS)/$(TOP_TOP).v
	$(call same_netlist,$(TOP_TOP))
	cp $< $@

# Constraints of each mode as the timer holds them after the tree, every port delay resolved to
# its reference pin. A second session reads the written file alone and must give the same slack
# at every corner. $(call view_sdc,LEVEL_ENVIRONMENT,CONSTRAINTS)
VIEW_SDC_BANK_ENV = THREADS=$(THREADS) CORNERS_TCL=flow/bank/corners.tcl MACRO_LEFS="$(BANK_MACRO_LEFS)" \
	MACRO_LIBS="$(BANK_MACRO_LIBS)" VIEW_DB=$(BANK)/finish/$(BANK_TOP).odb
VIEW_SDC_TOP_ENV = THREADS=$(THREADS) CORNERS_TCL=flow/top/corners.tcl MACRO_LEFS=$(TOP_BANK_LEF) \
	BANK_VIEWS=$(TOP_BANK_VIEWS) VIEW_DB=$(VIEW_TOP)/$(TOP_TOP).odb

define view_sdc
	mkdir -p $(VIEW_WORK)
	$(1) SDC_IN=$(2) SDC_OUT=$@ SDC_FIGURES=$(VIEW_WORK)/$(@F).written \
	  $(PNR) -exit flow/views/sdc.tcl > $(VIEW_WORK)/$(@F).log 2>&1 || (tail -n 20 $(VIEW_WORK)/$(@F).log; exit 1)
	$(1) SDC_IN=$@.new SDC_FIGURES=$(VIEW_WORK)/$(@F).read \
	  $(PNR) -exit flow/views/sdc.tcl > $(VIEW_WORK)/$(@F).read.log 2>&1 || (tail -n 20 $(VIEW_WORK)/$(@F).read.log; exit 1)
	diff $(VIEW_WORK)/$(@F).written $(VIEW_WORK)/$(@F).read || { echo "$(@F) times differently read alone"; exit 1; }
	mv -f $@.new $@
endef

$(BANK_VIEW_SDCS): $(VIEWS)/$(BANK_TOP).%.sdc: constraints/$(BANK_TOP).%.sdc $(BANK)/finish/$(BANK_TOP).odb \
	  flow/views/sdc.tcl flow/bank/corners.tcl
	$(call view_sdc,$(VIEW_SDC_BANK_ENV),$<)

$(TOP_VIEW_SDCS): $(VIEWS)/$(TOP_TOP).%.sdc: constraints/$(TOP_TOP).%.sdc $(VIEW_TOP)/$(TOP_TOP).odb \
	  $(TOP_BANK_LEF) $(foreach corner,$(VIEW_CORNERS),$(TOP_BANK_VIEWS)/$(BANK_TOP)_$(corner).lib) \
	  flow/views/sdc.tcl flow/top/corners.tcl
	$(call view_sdc,$(VIEW_SDC_TOP_ENV),$<)

# Each Liberty against its own level at the same corner: a few ports of every group timed from
# and to the clock port, once through the model and once through the routed netlist with its
# SPEF, under the functional constraints handed over.
VIEW_COMPARE = $(VIEWS)/compare
VIEW_COMPARE_BANK_PORTS = req_valid req_va[0] req_va[35] req_asid[15] req_op[2] cfg_enable rst_n scan_en \
	scan_in[0] rsp_valid rsp_frame[31] rsp_offsets[0] err_valid err_code[1] scan_out[1]
VIEW_COMPARE_TOP_PORTS = core0_req_valid core0_req_va[0] core7_req_va[35] core3_req_asid[15] core0_req_ready \
	core7_rsp_valid core3_rsp_frame[31] core4_rsp_offsets[0] walk_ready walk_valid walk_va[35] walk_id[0] \
	fill_valid fill_size[1] fill_line[0] fill_line[491] fill_ready inv_valid inv_kind[1] inv_ready inv_done \
	apb_psel apb_paddr[11] apb_pwdata[0] apb_prdata[0] apb_pready apb_pslverr scan_en scan_in[1] scan_out[1]
VIEW_COMPARE_BANK_ENV = CORNERS_TCL=flow/bank/corners.tcl MACRO_LEFS="$(BANK_MACRO_LEFS)" MACRO_LIBS="$(BANK_MACRO_LIBS)"
VIEW_COMPARE_TOP_ENV = CORNERS_TCL=flow/top/corners.tcl MACRO_LEFS=$(VIEWS)/$(BANK_TOP).lef BANK_VIEWS=$(VIEWS)

# $(call view_compare,DESIGN,CORNER,PORTS,ENVIRONMENT)
define view_compare
$(VIEW_COMPARE)/$(1)_$(2)_layout.txt: $(VIEWS)/$(1).v $(VIEWS)/$(1)_$(2).spef $(VIEWS)/$(1).func.sdc \
	  $(if $(filter $(TOP_TOP),$(1)),$(VIEWS)/$(BANK_TOP)_$(2).lib) flow/views/compare.tcl
	mkdir -p $$(@D)
	THREADS=$(THREADS) DESIGN=$(1) COMPARE_SIDE=layout COMPARE_CORNER=$(2) COMPARE_PORTS='$(3)' $(4) \
	  COMPARE_NETLIST=$(VIEWS)/$(1).v COMPARE_SPEF=$(VIEWS)/$(1)_$(2).spef COMPARE_SDC=$(VIEWS)/$(1).func.sdc \
	  COMPARE_WORK=$$(@D) COMPARE_FIGURES=$$@.new \
	  $(PNR) -exit flow/views/compare.tcl > $$(@D)/$(1)_$(2)_layout.log 2>&1 \
	  || (tail -n 20 $$(@D)/$(1)_$(2)_layout.log; exit 1)
	mv -f $$@.new $$@

$(VIEW_COMPARE)/$(1)_$(2)_model.txt: $(VIEWS)/$(1)_$(2).lib $(VIEWS)/$(1).v $(VIEWS)/$(1).func.sdc flow/views/compare.tcl
	mkdir -p $$(@D)
	THREADS=$(THREADS) DESIGN=$(1) COMPARE_SIDE=model COMPARE_CORNER=$(2) COMPARE_PORTS='$(3)' \
	  COMPARE_LIB=$(VIEWS)/$(1)_$(2).lib COMPARE_NETLIST=$(VIEWS)/$(1).v COMPARE_SDC=$(VIEWS)/$(1).func.sdc \
	  COMPARE_WORK=$$(@D) COMPARE_FIGURES=$$@.new \
	  $(PNR) -exit flow/views/compare.tcl > $$(@D)/$(1)_$(2)_model.log 2>&1 \
	  || (tail -n 20 $$(@D)/$(1)_$(2)_model.log; exit 1)
	mv -f $$@.new $$@
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_compare,$(BANK_TOP),$(corner),$(VIEW_COMPARE_BANK_PORTS),$(VIEW_COMPARE_BANK_ENV))))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_compare,$(TOP_TOP),$(corner),$(VIEW_COMPARE_TOP_PORTS),$(VIEW_COMPARE_TOP_ENV))))

VIEW_COMPARE_FIGURES = $(foreach design,$(BANK_TOP) $(TOP_TOP),$(foreach corner,$(VIEW_CORNERS),\
	$(VIEW_COMPARE)/$(design)_$(corner)_layout.txt $(VIEW_COMPARE)/$(design)_$(corner)_model.txt))

# A model more than 5 ps from its layout fails. A model read without the derates that its delay
# arcs lack came out 16 to 35 ps from the layout on the clock-to-output figures.
VIEW_COMPARE_LIMIT = 5

views-compare: $(VIEW_COMPARE_FIGURES) flow/views/compare_table.tcl
	$(TCLSH) flow/views/compare_table.tcl $(VIEW_COMPARE_LIMIT) $(VIEW_COMPARE)/compare.rpt $(VIEW_COMPARE_FIGURES); 	  status=$$?; cat $(VIEW_COMPARE)/compare.rpt; exit $$status
