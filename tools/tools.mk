# ------------------------------------------------------------------
# tools.mk  Synthesis, layout and equivalence commands
# ------------------------------------------------------------------

SYNTHESIS   := gatesyn
LAYOUT      := laypnr -threads $(THREADS) -no_splash -exit
EQUIVALENCE := eqcheck

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

# $(call run_synthesis)
define run_synthesis
	@mkdir -p $(SYNTH_DIR) $(LOGS)
	@echo "synthesis  -> $(SYNTH_NETLIST)"
	@RTL_FILES="$(RTL_FILES)" SYNTH_DIR=$(SYNTH_DIR) THREADS=$(THREADS) \
	    $(SYNTHESIS) tools/synth.tcl > $(LOGS)/synth.log 2>&1 \
	    || { tail -n 30 $(LOGS)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(LOGS)/synth.log || true
endef

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------

# $(call run_layout,STAGE[,VIEW]); VIEW reaches the script as the environment's VIEW, such as a corner or a mode.
define run_layout
	@mkdir -p $(LOGS)
	@echo "layout     -> $(1)$(if $(2), $(2))"
	@FLOW_DIR=$(BUILD) NETLIST=$(SYNTH_NETLIST) LAYOUT_TOOL_SETTINGS=tools/layout_settings.tcl VIEW=$(2) \
	    $(LAYOUT) -log $(LOGS)/$(1)$(if $(2),_$(2)).log flow/$(1).tcl > /dev/null 2>&1 \
	    || { tail -n 30 $(LOGS)/$(1)$(if $(2),_$(2)).log; exit 1; }
endef

# $(call run_layout_in,FOLDER,SCRIPT,LOG,SETTINGS): the script runs in FOLDER, whose build/flow is the flow's
# folder, with SETTINGS (NAME=VALUE ...) in its environment; LOG is a path in FOLDER.
define run_layout_in
	@mkdir -p $(1)/$(dir $(3))
	@echo "layout     -> $(2) in $(1)"
	@cd $(1) && FLOW_DIR=build/flow LAYOUT_TOOL_SETTINGS=tools/layout_settings.tcl $(4) \
	    $(LAYOUT) -log $(3) $(2) > /dev/null 2>&1 || { tail -n 30 $(1)/$(3); exit 1; }
endef

# ------------------------------------------------------------------
# Equivalence of a netlist and the RTL
# ------------------------------------------------------------------

# The checker refuses a path through a link and inputs in its working folder, so it runs in the real folder
# of the build with its inputs one folder below.
EQUIV_DIR       = $(realpath $(BUILD))/equiv
EQUIV_LIBRARIES = $(shell tclsh tools/equiv_libraries.tcl)

$(BUILD)/equiv.pass: $(STAMPS)/equiv.sum
	@echo "equivalence: $(EQUIV_NETLIST) against the RTL"
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	@$(SYNTHESIS) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBRARIES)) --remove-port scan_out \
	    --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) \
	    > $(LOGS)/equiv_ref.log 2>&1 || { tail -n 30 $(LOGS)/equiv_ref.log; exit 1; }
	@cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	@THREADS=$(THREADS) tclsh tools/equiv_prepare.tcl $(EQUIV_NETLIST) $(EQUIV_DIR)
	@cd $(EQUIV_DIR) && $(EQUIVALENCE) --config job.yaml > equiv.log 2>&1 \
	    || { tail -n 30 equiv.log; exit 1; }
	@grep -h "Verdict" $(EQUIV_DIR)/equiv.log
	@touch $@
