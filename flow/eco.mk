# Release 1.1: the error log keeps its first report, made as an ECO on the routed 1.0 top. Release
# 1.2 builds a new top from patched sources, so this file is no longer included by the Makefile;
# it runs at commit 339481b, with signoff/stlb_eco.toml and flow/eco/. The 1.0 sources stay as
# they are. The RTL patch and the testbench patch (with the reference model) are
# applied to copies under $(ECO)/src, whose design description names the copies.
ECO = $(BUILD)/eco
ECO_SRC = $(ECO)/src
ECO_PATCHES = eco/rtl.patch eco/tb.patch
ECO_SOURCES = $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(wildcard tb/models/*.sv) $(wildcard model/*.sv) design.json

$(ECO_SRC)/stamp: $(ECO_PATCHES) $(ECO_SOURCES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/rtl $(ECO_SRC)/tb/models $(ECO_SRC)/model
	cp rtl/*.sv $(ECO_SRC)/rtl
	cp tb/*.sv $(ECO_SRC)/tb
	cp tb/models/*.sv $(ECO_SRC)/tb/models
	cp model/*.sv $(ECO_SRC)/model
	for patch in $(ECO_PATCHES); do patch --no-backup-if-mismatch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	sed -e 's#"\(rtl\|tb\|model\)/#"$(ECO_SRC)/\1/#' design.json > $(ECO_SRC)/design.json
	touch $@

# the patched RTL, synthesized with the top's script and settings: the reference for the ECO
ECO_TOP = $(TOP_TOP)
ECO_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TOP_RTL))
ECO_SDC = $(TOP_SDC)
ECO_MACRO_LIBS = $(TOP_MACRO_LIBS)
ECO_BLACKBOXES = $(TOP_BLACKBOXES)
$(ECO_RTL): $(ECO_SRC)/stamp ;
$(eval $(call synth_stage,eco,ECO_))

.PHONY: eco-src eco-synth
eco-src: $(ECO_SRC)/stamp
eco-synth: $(ECO)/synth/$(ECO_TOP).v

# The ECO on the 1.0 top's routed database before fill, then the top's finish stage: fill, final
# figures and the GDS with the 1.0 bank's own.
ECO_START = $(TOP)/long_nets/$(TOP_TOP).odb
ECO_SCRIPT = flow/eco/first_report.tcl
ECO_MACRO_LEFS = $(TOP_MACRO_LEFS)
ECO_TOP_LAYER = $(TOP_TOP_LAYER)
ECO_SCAN_CHAINS = $(TOP_SCAN_CHAINS)
ECO_CLOCKS = $(TOP_CLOCKS)
ECO_ENV = $(TOP_ENV)
$(eval $(call pnr_stage,eco,ECO_,eco,$(ECO_SCRIPT),$(ECO_START),$(TOP_CORNER_INPUTS) $(LAYOUT_SETTINGS)))
$(eval $(call pnr_stage,eco,ECO_,finish,flow/top/finish.tcl,$(ECO)/eco/$(TOP_TOP).odb,$(TOP_CORNER_INPUTS)))

$(ECO)/finish/klayout.lyt: $(TOP)/finish/klayout.lyt
	mkdir -p $(@D)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $@ --lef-files $(BANK_TECH_LEF) $(BANK_CELL_LEFS) $(TOP_MACRO_LEFS) --reference-dir $(@D)

$(ECO)/finish/$(ECO_TOP).gds: $(ECO)/finish/$(ECO_TOP).def $(ECO)/finish/klayout.lyt $(TOP_GDS_INPUTS)
	GDS_ALLOW_EMPTY='$(BANK_GDS_EMPTY)' $(KLAYOUT) -zz -rd design_name=$(ECO_TOP) -rd in_def=$< \
	  -rd in_files="$(TOP_GDS_INPUTS)" -rd seal_file="" -rd out_file=$(ECO)/finish/$(ECO_TOP).new.gds \
	  -rd tech_file=$(ECO)/finish/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO)/finish/gds.log 2>&1 || (tail -n 20 $(ECO)/finish/gds.log; exit 1)
	mv -f $(ECO)/finish/$(ECO_TOP).new.gds $@

$(ECO)/%/$(ECO_TOP).v: $(ECO)/%/$(ECO_TOP).odb flow/top/netlist.tcl
	THREADS=$(THREADS) MACRO_LEFS="$(TOP_MACRO_LEFS)" MACRO_LIBS="$(TOP_MACRO_LIBS)" STAGE_IN=$(basename $<) \
	  NETLIST_OUT=$@.new $(PNR) -exit flow/top/netlist.tcl > $(@D)/netlist.log 2>&1 \
	  || (tail -n 20 $(@D)/netlist.log; exit 1)
	$(call keep_if_same,$@)
	touch $@

.PHONY: eco-layout eco-gds eco-netlist eco-equiv
eco-layout: $(ECO)/eco/$(ECO_TOP).def
eco-gds: $(ECO)/finish/$(ECO_TOP).gds
eco-netlist: $(ECO)/finish/$(ECO_TOP).v

# the ECO's final netlist against the patched RTL, as the top's last netlist against the 1.0 RTL
eco-equiv: $(ECO)/finish/$(ECO_TOP).v $(ECO)/synth/$(ECO_TOP).v
	$(call equiv_scan,eco,ECO_,$(ECO)/finish/$(ECO_TOP).v)

# Content digests of the 1.0 release run: the bank's signed files and the top's DEF at the ECO's
# start and at the end of its flow. runs/release_1_0.sha256 was written by 'make release-1.0-hashes'
# on the build of that run, and 'make same-as-1.0' compares a rebuild with it. The GDS digest
# leaves out the dates that the GDS writer puts in the file.
RELEASE_1_0_HASHES = runs/release_1_0.sha256
RELEASE_1_0_FILES = $(BANK_SIGNED_FILES) $(TOP)/long_nets/$(TOP_TOP).def $(TOP)/finish/$(TOP_TOP).def
.PHONY: release-1.0-hashes same-as-1.0
release-1.0-hashes:
	$(PYTHON) flow/same_content.py write $(RELEASE_1_0_FILES) > $(RELEASE_1_0_HASHES)

same-as-1.0:
	$(PYTHON) flow/same_content.py check $(RELEASE_1_0_HASHES)

# The project's checks of the top read the ECO's layout and the patched RTL through these, each in
# a folder of its own. The scan chains are the 1.0 top's, since the ECO adds no register. The
# floorplan checks read the 1.0 top's floorplan and placement, which the ECO keeps (sign-off's
# frozen check holds its pins, outline, placement and clock tree to them), and then the ECO's
# finished layout (eco-floorplan-check), where the port-stage rule, a placement rule, is not applied.
ECO_CHECK_VARS = CHECKS=$(ECO)/checks FLAT=$(ECO)/flat FLAT_TOP_DB=$(abspath $(ECO)/finish/$(ECO_TOP).odb) \
	TOP_CLOCK_DB=$(ECO)/finish/$(ECO_TOP).odb TOP_CLOCK_CHECK=$(ECO)/clock_check \
	SCAN_TOP_NETLIST=$(ECO)/finish/$(ECO_TOP).v SCAN_TOP_CHAIN_FILE=$(TOP)/place/scan_chains.txt \
	SLVT_TOP_DEF=$(ECO)/finish/$(ECO_TOP).def UTIL_TOP_DEFS="$(TOP)/floorplan/$(TOP_TOP).def $(ECO)/finish/$(ECO_TOP).def" \
	XCHECK_RTL="$(ECO_RTL) $(filter-out $(TOP_RTL),$(BANK_RTL))" OWN_OUT=$(SIGNOFF_OUT)/eco
ECO_OWN_CHECKS = bank-check top-check eco-floorplan-check scan-check-bank scan-check-top xcheck flat-timing \
	top-clock-check slvt-check util-check same-as-1.0

# banks, channels, pins, the hub's utilization without fill, routing layers and the sixteen chains,
# through the buffers and inverters that repair put on them, on the ECO's finished layout
ECO_FLOORPLAN_DEF ?= $(ECO)/finish/$(ECO_TOP).def
.PHONY: eco-floorplan-check
eco-floorplan-check: $(ECO_FLOORPLAN_DEF)
	$(call top_floorplan_check,$<,finish)

.PHONY: eco-own signoff-eco release-eco
eco-own: $(ECO_SRC)/stamp
	@mkdir -p $(ECO)/clock_check $(SIGNOFF_OUT)/eco
	@$(MAKE) --no-print-directory $(ECO_CHECK_VARS) SIGNOFF_OWN_CHECKS="$(ECO_OWN_CHECKS)" signoff-own

# the ECO's whole sign-off run, recorded, after the bank's run whose report its levels check reads
signoff-eco: bank-unchanged
	$(MAKE) --no-print-directory eco-src eco-synth eco-gds eco-netlist
	@mkdir -p $(SIGNOFF_OUT)
	$(SIGNOFF) run signoff/stlb_eco.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(ECO_TOP)-eco \
	  > $(SIGNOFF_OUT)/$(ECO_TOP)-eco.log 2>&1; status=$$?; grep -v '^ *note:' $(SIGNOFF_OUT)/$(ECO_TOP)-eco.log; exit $$status

release-eco: bank-unchanged
	@mkdir -p $(RELEASE_OUT)
	$(SIGNOFF) run signoff/stlb_eco.toml --release -j $(SIGNOFF_JOBS) --out $(RELEASE_OUT)/$(ECO_TOP)-eco \
	  > $(RELEASE_OUT)/$(ECO_TOP)-eco.log 2>&1; status=$$?; grep -v '^ *note:' $(RELEASE_OUT)/$(ECO_TOP)-eco.log; exit $$status

# the picture of the finished 1.1 top in the documents, at 0.6 um a pixel
.PHONY: eco-picture
eco-picture: $(ECO)/finish/$(ECO_TOP).def flow/top/picture.tcl
	PICTURE_DEF=$< PICTURE=$(abspath doc/images/stlb_routed.png) BANK_LEF=$(TOP_BANK_LEF) QT_QPA_PLATFORM=offscreen \
	  PICTURE_RESOLUTION=0.6 $(OPENROAD) -no_splash -no_init -exit flow/top/picture.tcl > $(ECO)/finish/picture.log 2>&1
