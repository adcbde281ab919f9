# Equivalence of a layout netlist with scan chains against the RTL, in eqcheck.
# $(call equiv_scan,LEVEL,PREFIX,NETLIST) works in $(BUILD)/LEVEL/equiv and passes only on exit 0.
#
# The chains are not in the RTL: scan_en is held at 0, and the scan outputs come off both the
# reference and a copy of the netlist, where they stay as inner wires. eqcheck refuses paths through a symbolic link (build/ is one)
# and inputs in its working folder, so it runs in the real folder with its inputs in in/.
#
# A level with hardened blocks compares them at their pins. The RTL ties their scan inputs to 0,
# and in the netlist a chain feeds them, so the copy ties them to 0 as well: with scan_en at 0 a
# block does not read them. A level with several clocks (P_CLOCKS) runs with control_rule off, so
# glitches and crossings are not checked there.
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_CELL_LIBS = $(foreach vt,LVT SLVT,$(sort $(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))
EQUIV_SCAN_OUTPUT = scan_out
EQUIV_SCAN_INPUT = scan_in
EQUIV_WALL = 1800
empty =
space = $(empty) $(empty)
comma = ,

define equiv_scan
	rm -rf $(BUILD)/$(1)/equiv
	mkdir -p $(BUILD)/$(1)/equiv/in
	$(SYNTH) ref --top $($(2)TOP) $(foreach lib,$(EQUIV_CELL_LIBS) $($(2)MACRO_LIBS),--lib $(lib)) \
	  $(foreach box,$($(2)BLACKBOXES),--blackbox $(box)) --remove-port $(EQUIV_SCAN_OUTPUT) \
	  -o $(BUILD)/$(1)/equiv/in/reference.v --findings $(BUILD)/$(1)/equiv/in/reference.findings \
	  $($(2)RTL) > $(BUILD)/$(1)/equiv/reference.log 2>&1 || (cat $(BUILD)/$(1)/equiv/reference.log; exit 1)
	perl -0pe 's/,(\s*)$(EQUIV_SCAN_OUTPUT)\)/)/; s/(\(|,)\s*$(EQUIV_SCAN_OUTPUT),/$$1/; \
	  s/\boutput(\s*\[[0-9:]+\])?\s*$(EQUIV_SCAN_OUTPUT);/wire$$1 $(EQUIV_SCAN_OUTPUT);/' \
	  $(3) > $(BUILD)/$(1)/equiv/in/netlist.v
	perl -0pi -e 's/\.$(EQUIV_SCAN_INPUT)\((\{[^}]*\}|[^()]*)\)/".$(EQUIV_SCAN_INPUT)(" . (($$1 =~ tr|,||) + 1) . "'"'"'b0)"/ge' \
	  $(BUILD)/$(1)/equiv/in/netlist.v
	! grep -Eq '^\s*output.*\b$(EQUIV_SCAN_OUTPUT)\b' $(BUILD)/$(1)/equiv/in/netlist.v
	for lib in $(EQUIV_CELL_LIBS) $($(2)MACRO_LIBS); do \
	  name=$$(basename $$lib .gz); \
	  case $$lib in *.gz) zcat $$lib ;; *) cat $$lib ;; esac > $(BUILD)/$(1)/equiv/in/$$name; \
	done
	cp -r $(BUILD)/$(1)/synth/work/stages $(BUILD)/$(1)/equiv/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$($(2)TOP)'"; \
	  echo "verilog_design2_top: '$($(2)TOP)'"; \
	  echo "liberty_files: [$$(cd $(BUILD)/$(1)/equiv && ls in/*.lib | sed "s/.*/'&'/" | paste -sd,)]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma),$(foreach clock,$(or $($(2)CLOCKS),clk),'$(clock)'))]"; \
	  $(if $(word 2,$($(2)CLOCKS)),echo "control_rule: off";) \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "report_json: 'report.json'"; \
	  echo "budget_wall_s: $(EQUIV_WALL)"; \
	  echo "threads: $(THREADS)"; \
	} > $(BUILD)/$(1)/equiv/job.yaml
	cd $$(realpath $(BUILD)/$(1)/equiv) && $(EQUIV) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -n 3 eqcheck.log; exit $$status
endef
