# ------------------------------------------------------------------
# checks.mk  Simulator and layout commands of the own checks
# ------------------------------------------------------------------

SIMULATOR   := poppy sim --threads 1 --build-threads 3
KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# The kit's sequential models hold the clock gate, and its buffer models the primitives that they use.
KIT_SEQUENTIAL_MODELS := -v $(KIT_VERILOG)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                         -v $(KIT_VERILOG)/asap7sc7p5t_INVBUF_RVT_TT_201020.v

# ------------------------------------------------------------------
# Four-state simulation
# ------------------------------------------------------------------

# $(call simulate_four_state,FOLDER,PLUSARGS)
define simulate_four_state
	@mkdir -p $(1)
	@rm -f $(1)/report.txt
	@$(SIMULATOR) --top four_state_tb -nospecify $(KIT_SEQUENTIAL_MODELS) \
	    $(RTL_FILES) $(MODEL_FILES) tests/four_state_tb.sv $(2) > $(1)/simulation.log 2>&1 \
	    || { tail -n 30 $(1)/simulation.log; exit 1; }
	@grep '^four-state ' $(1)/simulation.log > $(1)/report.txt || true
endef

# ------------------------------------------------------------------
# Scan shift simulation
# ------------------------------------------------------------------

# The cells read from Liberty come first, so they stand for every flavour, and the kit's files give only
# the clock gate, which Liberty leaves without a function.
# $(call simulate_scan_shift,FOLDER,NETLIST)
define simulate_scan_shift
	@mkdir -p $(1)
	@rm -f $(1)/report.txt
	@$(SIMULATOR) --top scan_shift_tb -nospecify -v $(CELL_MODELS) $(KIT_SEQUENTIAL_MODELS) \
	    $(MODEL_FILES) $(2) tests/scan_shift_tb.sv > $(1)/simulation.log 2>&1 \
	    || { tail -n 30 $(1)/simulation.log; exit 1; }
	@grep '^scan-shift ' $(1)/simulation.log > $(1)/report.txt || true
endef

# ------------------------------------------------------------------
# Clock report
# ------------------------------------------------------------------

CHECK_LAYOUT := laypnr -threads 3 -no_splash -exit

# Each corner runs in a session of its own. The call is one shell command, which passes only on the report's
# own PASS line.
# $(call report_clock,DATABASE,CORNER,FOLDER,SPEF,PLANT)
report_clock = mkdir -p $(3) && rm -f $(3)/$(2).txt; \
    CLOCK_DATABASE=$(1) CLOCK_CORNER=$(2) CLOCK_REPORT=$(3)/$(2).txt CLOCK_SPEF=$(4) CLOCK_PLANT=$(5) \
    LAYOUT_TOOL_SETTINGS=tools/layout_settings.tcl LAYOUT_COMMANDS=tools/layout_commands.tcl \
    $(CHECK_LAYOUT) -log $(3)/$(2).log scripts/clock_report.tcl > /dev/null 2>&1; \
    status=$$?; \
    cat $(3)/$(2).txt 2> /dev/null; \
    grep -q "^clock-report $(2): [PF]A" $(3)/$(2).txt 2> /dev/null || tail -n 5 $(3)/$(2).log; \
    [ $$status -eq 0 ] && grep -q "^clock-report $(2): PASS" $(3)/$(2).txt

# ------------------------------------------------------------------
# Timing of the hand-off views
# ------------------------------------------------------------------

# One session for the routed block and one for each corner's Liberty model. The call is one shell command,
# which passes only when the session has written its whole result.
# $(call time_view,SIDE,CORNER,RESULT,LIBERTY,WRAPPER,REFERENCE)
time_view = rm -f $(3); \
    VIEW_SIDE=$(1) VIEW_CORNER=$(2) VIEW_RESULT=$(3) VIEW_LIBERTY=$(4) VIEW_WRAPPER=$(5) VIEW_REFERENCE=$(6) \
    FLOW_DIR=$(BUILD) LAYOUT_TOOL_SETTINGS=tools/layout_settings.tcl \
    $(CHECK_LAYOUT) -log $(basename $(3)).log scripts/view_timing.tcl > /dev/null 2>&1; \
    status=$$?; \
    grep -h '^fail' $(3) 2> /dev/null | sed 's/^fail/check-views $(1) $(2): FAIL/'; \
    [ $$status -eq 0 ] && grep -q '^done$$' $(3) 2> /dev/null \
    || { tail -n 5 $(basename $(3)).log; echo "check-views $(1) $(2): FAIL the timing session did not finish"; exit 1; }

# ------------------------------------------------------------------
# Bench with the bound assertions
# ------------------------------------------------------------------

# $(call simulate_assertions,FOLDER,RTL_FILES,NAME,PLUSARGS); the log goes to FOLDER/NAME.log, and the simulator's
# status to FOLDER/NAME.status, since a failed assertion ends the run with status 1.
define simulate_assertions
	mkdir -p $(1); \
	$(SIMULATOR) --top balsa_me_tb -nospecify --timescale 1ns/1ps $(KIT_SEQUENTIAL_MODELS) \
	    $(2) $(MODEL_FILES) tb/balsa_me_tb.sv tb/balsa_me_assertions.sv $(4) > $(1)/$(3).log 2>&1; \
	echo $$? > $(1)/$(3).status
endef
