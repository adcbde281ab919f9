# synthesis, place and route, simulation and equivalence
SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck
OPENROAD ?= openroad
SIGNOFF ?= signoff

# the router's own settings, sourced by layout scripts through LAYOUT_SETTINGS
LAYOUT_SETTINGS = tools/layout_settings.tcl

# A stage writes NAME.new and keeps the old file where the content is the same, so that the
# stages after it start again only from the first one whose inputs really changed.
keep_if_same = if cmp -s $(1).new $(1); then rm -f $(1).new; else mv -f $(1).new $(1); fi

# Each level sets these, with its prefix P (BANK_, TOP_ and so on):
#   P_TOP, P_RTL, P_SDC, P_MACRO_LEFS, P_MACRO_LIBS, P_BLACKBOXES, P_TOP_LAYER, P_SCAN_CHAINS,
#   P_ENV (more variables for its scripts)
level_env = THREADS=$(THREADS) DESIGN=$($(2)TOP) SDC=$($(2)SDC) \
	MACRO_LEFS="$($(2)MACRO_LEFS)" MACRO_LIBS="$($(2)MACRO_LIBS)" \
	TOP_LAYER=$($(2)TOP_LAYER) SCAN_CHAINS=$($(2)SCAN_CHAINS) \
	SCAN_CHAIN_FILE=$(BUILD)/$(1)/place/scan_chains.txt \
	NETLIST=$(BUILD)/$(1)/synth/$($(2)TOP).v $($(2)ENV)

# synthesis: $(call synth_stage,LEVEL,PREFIX) makes $(BUILD)/LEVEL/synth/TOP.v, with the
# reference and inner stages for the equivalence check beside it
define synth_stage
$(BUILD)/$(1)/synth/stamp: $($(2)RTL) $($(2)SDC) $($(2)MACRO_LIBS) tools/synth.tcl tools/tools.mk
	mkdir -p $(BUILD)/$(1)/synth/work
	rm -rf $(BUILD)/$(1)/synth/work/stages
	SYNTH_TOP=$($(2)TOP) SYNTH_RTL="$($(2)RTL)" SYNTH_SDC=$($(2)SDC) SYNTH_MACRO_LIBS="$($(2)MACRO_LIBS)" \
	  SYNTH_BLACKBOXES="$($(2)BLACKBOXES)" \
	  SYNTH_OUT=$(BUILD)/$(1)/synth/work THREADS=$(THREADS) \
	  $(SYNTH) tools/synth.tcl > $(BUILD)/$(1)/synth/synth.log 2>&1 \
	  || (tail -n 20 $(BUILD)/$(1)/synth/synth.log; exit 1)
	mv -f $(BUILD)/$(1)/synth/work/$($(2)TOP).v $(BUILD)/$(1)/synth/$($(2)TOP).v.new
	$(call keep_if_same,$(BUILD)/$(1)/synth/$($(2)TOP).v)
	touch $$@
$(BUILD)/$(1)/synth/$($(2)TOP).v: $(BUILD)/$(1)/synth/stamp ;
endef

# one run of the router's shell: $(call pnr_stage,LEVEL,PREFIX,STAGE,SCRIPT,INPUT,MORE_INPUTS)
# reads INPUT, runs SCRIPT and writes $(BUILD)/LEVEL/STAGE/TOP.odb and .def
define pnr_stage
$(BUILD)/$(1)/$(3)/stamp: $(4) $(5) $(6) flow/common/setup.tcl flow/common/timing.tcl $($(2)SDC) \
	  $($(2)MACRO_LEFS) $($(2)MACRO_LIBS) tools/tools.mk
	mkdir -p $(BUILD)/$(1)/$(3)/reports
	$(call level_env,$(1),$(2)) STAGE_IN=$(basename $(5)) STAGE_OUT=$(BUILD)/$(1)/$(3)/$($(2)TOP).new \
	  REPORTS=$(BUILD)/$(1)/$(3)/reports \
	  $(PNR) -exit $(4) > $(BUILD)/$(1)/$(3)/$(3).log 2>&1 \
	  || (tail -n 20 $(BUILD)/$(1)/$(3)/$(3).log; exit 1)
	mv -f $(BUILD)/$(1)/$(3)/$($(2)TOP).new.odb $(BUILD)/$(1)/$(3)/$($(2)TOP).odb.new
	mv -f $(BUILD)/$(1)/$(3)/$($(2)TOP).new.def $(BUILD)/$(1)/$(3)/$($(2)TOP).def.new
	$(call keep_if_same,$(BUILD)/$(1)/$(3)/$($(2)TOP).odb)
	$(call keep_if_same,$(BUILD)/$(1)/$(3)/$($(2)TOP).def)
	touch $$@
$(BUILD)/$(1)/$(3)/$($(2)TOP).odb $(BUILD)/$(1)/$(3)/$($(2)TOP).def: $(BUILD)/$(1)/$(3)/stamp ;
endef

# equivalence of layout netlists
include tools/equiv.mk

# project checks: the gate-level scan simulation builds in Verilator from cell models that Yosys
# writes from the kit's Liberty, and the four-state run of the RTL is the simulator's own.
# $(call four_state_run,TOP,SEED,THREADS,FILES) exits 1 on $error, $fatal or a failed assertion.
VERILATOR ?= verilator
YOSYS ?= yosys
four_state_run = $(SIM) sim --top $(1) --seed $(2) --threads $(3) $(4)
