# ------------------------------------------------------------------
# Makefile  Synthesis, layout stages and checks of balsa_me
# ------------------------------------------------------------------

SHELL     := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

TOP           := $(shell tclsh scripts/design.tcl top)

# Layout variants
# The full-size macro of release 2.0 is closed at the fast grade's core period (ps), and the standard grade signs
# off the same layout. The compact derivative of release 2.1 is closed at the standard grade's period, from the
# full-size macro's netlist, with settings in flow/settings/compact and a build folder of its own. Each keeps its
# own thread count, since a layout repeats exactly only at a fixed count, and both fit the machine side by side.
# Release 2.2 is a metal-only ECO of the power grid on release 2.0's final layout (eco/queue_straps), signed off at
# both grades; it keeps release 2.0's layout settings. Release 2.3 closes the compact derivative's outline and pins at
# the fast grade's period, with settings in flow/settings/compact_fast laid over the derivative's.
VARIANTS                  := full compact compact_fast grid
THREADS_full              := 8
THREADS_compact           := 6
THREADS_compact_fast      := 6
THREADS_grid              := 8
BUILD_full                := build/flow
BUILD_compact             := build/compact
BUILD_compact_fast        := build/compact_fast
BUILD_grid                := build/grid
CONFIGS_full              := $(TOP)_fast $(TOP)
CONFIGS_compact           := $(TOP)_compact
CONFIGS_compact_fast      := $(TOP)_compact_fast
CONFIGS_grid              := $(TOP)_fast_grid $(TOP)_grid
SIGNOFF_JOBS_full         := 4
SIGNOFF_JOBS_compact      := 6
SIGNOFF_JOBS_compact_fast := 6
SIGNOFF_JOBS_grid         := 4

# The variant whose settings a variant's own are laid over, beside the full-size macro's, which every variant reads
LAYOUT_BASE_compact_fast := compact

VARIANT ?= full
ifeq ($(filter $(VARIANT),$(VARIANTS)),)
$(error VARIANT is one of $(VARIANTS), not $(VARIANT))
endif
THREADS       := $(THREADS_$(VARIANT))
CORE_PERIOD   := $(if $(filter compact,$(VARIANT)),889,800)
BUILD         := $(BUILD_$(VARIANT))
CONFIGS       := $(CONFIGS_$(VARIANT))
CHECKS        := $(if $(filter full,$(VARIANT)),build/checks,$(BUILD)/checks)
LAYOUT_VARIANT   := $(if $(filter grid,$(VARIANT)),full,$(VARIANT))
VARIANT_SETTINGS := $(if $(filter-out full,$(LAYOUT_VARIANT)),$(sort $(wildcard \
                        $(foreach dir,$(LAYOUT_BASE_$(LAYOUT_VARIANT)) $(LAYOUT_VARIANT),flow/settings/$(dir)/*))))
export CORE_PERIOD LAYOUT_VARIANT

PYTHON        ?= $(or $(PYTHON_EXE),python3)
LOGS          := $(BUILD)/logs
STAMPS        := $(BUILD)/stamps
SYNTH_DIR     := build/flow/synth
SIGNOFF_DIR   := $(BUILD)/signoff

RTL_FILES     := $(shell tclsh scripts/design.tcl files)
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).synth.v

# The netlist that equivalence proves against the RTL, and the layout and netlist that the floorplan and SLVT checks
# read. An ECO points them at its own final views; the power-grid ECO keeps release 2.0's cells, so its checks read
# release 2.0's power-grid stage and its own final views.
EQUIV_NETLIST  := $(BUILD)/placed.v
START_DEF      := $(BUILD)/pdn.def
PLACED_DEF     := $(BUILD)/placed.def
PLACED_NETLIST := $(BUILD)/placed.v
ifeq ($(VARIANT),grid)
START_DEF      := $(BUILD_full)/pdn.def
PLACED_DEF     := $(BUILD)/final/$(TOP).def
PLACED_NETLIST := $(BUILD)/final/$(TOP).v
endif

include tools/tools.mk

.PHONY: all synth floorplan scan pdn global_place stitch place timing picture equivalence early \
        check-floorplan check-slvt self-test bench ci cts global_route route eco final gds lef liberty netlist \
        spef sdc handoff pictures signoff own-checks release-1.1-signoff clean FORCE
.DELETE_ON_ERROR:

all: timing picture

# ------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------

# A stage is redone when the checksum of its inputs changes, not their dates.
SETTINGS            := flow/settings.tcl flow/settings/platform.tcl flow/load.tcl constraints/func.sdc tools/tools.mk \
                       tools/layout_settings.tcl $(STAMPS)/core_period.txt $(VARIANT_SETTINGS)
INPUTS_synth        := $(RTL_FILES) tools/synth.tcl flow/settings.tcl flow/settings/platform.tcl constraints/func.sdc tools/tools.mk \
                       $(STAMPS)/core_period.txt
INPUTS_floorplan    := $(SYNTH_NETLIST) flow/floorplan.tcl flow/settings/floorplan.tcl flow/settings/pins.txt \
                       scripts/floorplan_rules.tcl $(SETTINGS)
INPUTS_scan         := $(BUILD)/floorplan.odb flow/scan.tcl flow/settings/scan.tcl $(SETTINGS)
INPUTS_pdn          := $(BUILD)/scan.odb flow/pdn.tcl flow/settings/pdn.tcl $(SETTINGS)
INPUTS_global_place := $(BUILD)/pdn.odb flow/global_place.tcl flow/settings/place.tcl flow/settings/floorplan.tcl \
                       scripts/floorplan_rules.tcl $(SETTINGS)
INPUTS_stitch       := $(BUILD)/global_place.odb flow/stitch.tcl flow/scan_chains.tcl flow/settings/scan.tcl \
                       flow/settings/place.tcl $(SETTINGS)
INPUTS_detail_place := $(BUILD)/stitch.odb flow/detail_place.tcl flow/settings/place.tcl scripts/floorplan_rules.tcl $(SETTINGS)
INPUTS_timing       := $(BUILD)/placed.odb flow/report_timing.tcl flow/settings/timing.tcl flow/settings/place.tcl $(SETTINGS)
INPUTS_cts          := $(BUILD)/placed.odb flow/cts.tcl flow/settings/cts.tcl flow/settings/place.tcl \
                       flow/scan_chains.tcl flow/stage_report.tcl constraints/layout.sdc $(SETTINGS)
INPUTS_global_route := $(BUILD)/cts.odb flow/global_route.tcl flow/settings/route.tcl flow/settings/cts.tcl \
                       flow/settings/place.tcl flow/settings/floorplan.tcl flow/stage_report.tcl constraints/layout.sdc \
                       $(SETTINGS)
INPUTS_detail_route := $(BUILD)/global_route.odb flow/detail_route.tcl flow/settings/route.tcl flow/settings/cts.tcl \
                       constraints/layout.sdc $(SETTINGS)
INPUTS_eco          := $(BUILD)/routed.odb flow/eco.tcl flow/settings/eco.tcl flow/extract.tcl flow/stage_report.tcl \
                       flow/scan_chains.tcl flow/settings/route.tcl flow/settings/timing.tcl constraints/shift.sdc \
                       $(STAMPS)/eco_margin.txt $(SETTINGS)
INPUTS_finish       := $(BUILD)/eco.odb flow/finish.tcl flow/settings/route.tcl flow/settings/scan.tcl \
                       flow/scan_chains.tcl flow/stage_report.tcl constraints/layout.sdc $(SETTINGS)
INPUTS_equiv        := $(EQUIV_NETLIST) $(SYNTH_NETLIST) $(RTL_FILES) tools/equiv_prepare.tcl tools/equiv_libraries.tcl tools/tools.mk

$(STAMPS)/synth.sum:
$(STAMPS)/floorplan.sum:    $(SYNTH_NETLIST)
$(STAMPS)/scan.sum:         $(BUILD)/floorplan.odb
$(STAMPS)/pdn.sum:          $(BUILD)/scan.odb
$(STAMPS)/global_place.sum: $(BUILD)/pdn.odb
$(STAMPS)/stitch.sum:       $(BUILD)/global_place.odb
$(STAMPS)/detail_place.sum: $(BUILD)/stitch.odb
$(STAMPS)/timing.sum:       $(BUILD)/placed.odb
$(STAMPS)/cts.sum:          $(BUILD)/placed.odb
$(STAMPS)/global_route.sum: $(BUILD)/cts.odb
$(STAMPS)/detail_route.sum: $(BUILD)/global_route.odb
$(STAMPS)/eco.sum:          $(BUILD)/routed.odb $(STAMPS)/eco_margin.txt
$(STAMPS)/finish.sum:       $(BUILD)/eco.odb
$(STAMPS)/equiv.sum:        $(EQUIV_NETLIST) $(SYNTH_NETLIST)

$(STAMPS)/core_period.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(CORE_PERIOD)" | cmp -s - $@ || echo "$(CORE_PERIOD)" > $@

$(STAMPS)/%.sum: $(STAMPS)/core_period.txt FORCE
	@scripts/stamp.sh $@ $(INPUTS_$*)

# ------------------------------------------------------------------
# Synthesis and layout stages
# ------------------------------------------------------------------

synth: $(SYNTH_NETLIST)
ifeq ($(VARIANT),full)
$(SYNTH_NETLIST): $(STAMPS)/synth.sum
	$(call run_synthesis)
else
$(SYNTH_NETLIST): FORCE
	@$(MAKE) --no-print-directory synth VARIANT=full
endif

floorplan: $(BUILD)/floorplan.odb
$(BUILD)/floorplan.odb: $(STAMPS)/floorplan.sum
	$(call run_layout,floorplan)

scan: $(BUILD)/scan.odb
$(BUILD)/scan.odb: $(STAMPS)/scan.sum
	$(call run_layout,scan)

pdn: $(BUILD)/pdn.odb
$(BUILD)/pdn.odb $(BUILD)/pdn.def &: $(STAMPS)/pdn.sum
	$(call run_layout,pdn)

global_place: $(BUILD)/global_place.odb
$(BUILD)/global_place.odb: $(STAMPS)/global_place.sum
	$(call run_layout,global_place)

stitch: $(BUILD)/stitch.odb
$(BUILD)/stitch.odb $(BUILD)/scan_chains.txt &: $(STAMPS)/stitch.sum
	$(call run_layout,stitch)

place: $(BUILD)/placed.odb
$(BUILD)/placed.odb $(BUILD)/placed.def $(BUILD)/placed.v &: $(STAMPS)/detail_place.sum
	$(call run_layout,detail_place)

timing: $(BUILD)/reports/summary.txt
$(BUILD)/reports/summary.txt: $(STAMPS)/timing.sum
	$(call run_layout,report_timing)
	@cat $@

equivalence: $(BUILD)/equiv.pass

# ------------------------------------------------------------------
# Clock tree, routing and the final layout
# ------------------------------------------------------------------

# CI stops at placement; these stages run for the layout and sign-off only.
FINAL := $(BUILD)/final

cts: $(BUILD)/cts.odb
$(BUILD)/cts.odb $(BUILD)/cts.def &: $(STAMPS)/cts.sum
	$(call run_layout,cts)
	@cat $(BUILD)/reports/cts.txt

global_route: $(BUILD)/global_route.odb
$(BUILD)/global_route.odb: $(STAMPS)/global_route.sum
	$(call run_layout,global_route)
	@cat $(BUILD)/reports/network_band_congestion.rpt $(BUILD)/reports/global_route.txt

route: $(BUILD)/routed.odb
$(BUILD)/routed.odb: $(STAMPS)/detail_route.sum
	$(call run_layout,detail_route)
	@cat $(BUILD)/reports/route.txt

# Parasitics as the sign-off command extracts them, from a DEF: $(call extract,DEF,SPEF)
define extract
	@echo "extract    -> $(2)"
	@DEF=$(1) SPEF=$(2) openroad -no_init -no_splash -threads $(THREADS) -exit flow/extract.tcl \
	    > $(LOGS)/extract_$(notdir $(basename $(2))).log 2>&1 \
	    || { tail -n 30 $(LOGS)/extract_$(notdir $(basename $(2))).log; exit 1; }
endef

# A line break, for recipes that foreach repeats
define newline


endef

# The ECO times the routed layout one view a session and repairs each view in turn, the parasitics extracted
# again after every change. ECO_HOLD_MARGIN (ps) replaces the hold margin of flow/settings/eco.tcl for a run,
# and is part of the stage's inputs.
ECO             := $(BUILD)/eco
ECO_VIEWS       := $(shell tclsh <<< 'source flow/settings/eco.tcl; puts $$eco_views')
ECO_HOLD_MARGIN ?=
export ECO_HOLD_MARGIN

$(STAMPS)/eco_margin.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(ECO_HOLD_MARGIN)" | cmp -s - $@ || echo "$(ECO_HOLD_MARGIN)" > $@

define eco_repair
	$(call run_layout,eco,repair-$(1))
	@if [ -f $(ECO)/stale ]; then rm $(ECO)/stale; \
	    DEF=$(ECO)/current.def SPEF=$(ECO)/current.spef openroad -no_init -no_splash -threads $(THREADS) -exit \
	        flow/extract.tcl > $(LOGS)/extract_eco_$(1).log 2>&1 \
	    || { tail -n 30 $(LOGS)/extract_eco_$(1).log; exit 1; }; fi
endef

eco: $(BUILD)/eco.odb
$(BUILD)/eco.odb: $(STAMPS)/eco.sum
	@rm -rf $(ECO) $(BUILD)/reports/eco*.rpt
	$(call run_layout,eco,export)
	$(call extract,$(ECO)/current.def,$(ECO)/current.spef)
	$(foreach view,$(ECO_VIEWS),$(call run_layout,eco,before-$(view))$(newline))
	$(foreach view,$(ECO_VIEWS),$(call eco_repair,$(view))$(newline))
	$(foreach view,$(ECO_VIEWS),$(call run_layout,eco,after-$(view))$(newline))
	$(call run_layout,eco,report)

final: $(BUILD)/reports/final.txt
ifneq ($(VARIANT),grid)
$(FINAL)/$(TOP).def $(FINAL)/$(TOP).v $(FINAL)/scan_chains.txt $(BUILD)/final.odb &: $(STAMPS)/finish.sum
	$(call run_layout,finish)
else
include eco/queue_straps/queue_straps.mk
endif

$(FINAL)/$(TOP).spef: $(FINAL)/$(TOP).def flow/extract.tcl flow/settings/platform.tcl
	$(call extract,$<,$@)

# Routed timing, one sign-off mode at one corner a session
ROUTED_VIEWS := func-slow func-fast shift-slow shift-fast

$(BUILD)/reports/final.txt: $(BUILD)/final.odb $(FINAL)/$(TOP).spef flow/report_timing.tcl flow/stage_report.tcl \
        flow/settings/timing.tcl constraints/func.sdc constraints/shift.sdc
	$(foreach view,$(ROUTED_VIEWS),$(call run_layout,report_timing,$(view))$(newline))
	@cat $(foreach view,$(ROUTED_VIEWS),$(BUILD)/reports/final_$(subst -,_,$(view)).txt) > $@
	@cat $@

# The fakeram and fakeregfile macros have no layout in the kit, so their cells stay empty in the GDS.
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
GDS_ALLOW_EMPTY := fake.*
gds: $(FINAL)/$(TOP).gds
$(FINAL)/$(TOP).gds: $(FINAL)/$(TOP).def flow/merge_gds.py
	@echo "gds        -> $@"
	@$(PYTHON) flow/merge_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --def $< \
	    $(addprefix --lef ,$(shell tclsh scripts/platform_files.tcl lef)) \
	    $(addprefix --gds ,$(shell tclsh scripts/platform_files.tcl gds)) \
	    --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ > $(LOGS)/gds.log 2>&1 \
	    || { tail -n 30 $(LOGS)/gds.log; exit 1; }
	@tail -n 1 $(LOGS)/gds.log

# A layout read at another core period: the endpoints under READ_MARGIN (ps) at READ_PERIOD (ps) in the view
# READ_VIEW (func-slow, or a fast view for hold), by register and band, in $(BUILD)/reports/reading_PERIOD[_STAGE_VIEW].
# READ_STAGE is final, on extracted parasitics, or a stage's database (cts, global_route) on estimated wires.
READ_PERIOD ?= 800
READ_MARGIN ?= 0
READ_STAGE  ?= final
READ_VIEW   ?= func-slow
export READ_PERIOD READ_MARGIN READ_STAGE READ_VIEW
READING     := $(BUILD)/reports/reading_$(READ_PERIOD)$(if $(filter-out final-func-slow,$(READ_STAGE)-$(READ_VIEW)),_$(READ_STAGE)_$(subst -,_,$(READ_VIEW)))

.PHONY: reading
reading: $(if $(filter final,$(READ_STAGE)),$(BUILD)/final.odb $(FINAL)/$(TOP).spef,$(BUILD)/$(READ_STAGE).odb)
	$(call run_layout,read_endpoints,$(READ_STAGE)-$(READ_VIEW))
	@cat $(READING)/summary.txt

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

lef: $(FINAL)/$(TOP).lef
$(FINAL)/$(TOP).lef: $(BUILD)/final.odb flow/write_lef.tcl
	$(call run_layout,write_lef)

# One file for each corner that sign-off times. Sign-off takes all three from the kit's one set of extraction
# rules, so each is a copy of the one extraction.
RC_CORNERS := slow typical fast
SPEF_FILES := $(foreach corner,$(RC_CORNERS),$(FINAL)/$(TOP).$(corner).spef)
spef: $(SPEF_FILES)
$(FINAL)/$(TOP).%.spef: $(FINAL)/$(TOP).spef
	@echo "spef       -> $@"
	@cp $< $@

# One corner a session: with both loaded, the fast view would take the slow clock-to-output.
liberty: $(FINAL)/$(TOP)_slow.lib $(FINAL)/$(TOP)_fast.lib
$(FINAL)/$(TOP)_%.lib: $(BUILD)/final.odb $(FINAL)/$(TOP).%.spef flow/write_liberty.tcl flow/settings/cts.tcl \
        constraints/layout.sdc constraints/func.sdc
	$(call run_layout,write_liberty,$*)

# Each mode at each grade: balsa_me.MODE.sdc at the standard grade's period, balsa_me_fast.MODE.sdc at the fast one's.
# The compact derivative has the standard grade only, and its release at the fast grade the fast grade only.
SDC_INPUTS := $(BUILD)/final.odb flow/write_sdc.tcl flow/settings/timing.tcl $(VARIANT_SETTINGS)
SDC_NAMES  := $(if $(filter compact,$(VARIANT)),$(TOP),$(if $(filter compact_fast,$(VARIANT)),$(TOP)_fast,$(TOP) $(TOP)_fast))
sdc: $(foreach name,$(SDC_NAMES),$(FINAL)/$(name).func.sdc $(FINAL)/$(name).shift.sdc)
$(FINAL)/$(TOP).%.sdc: $(SDC_INPUTS) constraints/%.sdc
	$(call run_layout,write_sdc,$*-standard)
$(FINAL)/$(TOP)_fast.%.sdc: $(SDC_INPUTS) constraints/%.sdc
	$(call run_layout,write_sdc,$*-fast)

netlist: $(FINAL)/$(TOP).v

handoff: gds lef liberty netlist spef sdc final

# ------------------------------------------------------------------
# Pictures of the clock tree and the routed layout
# ------------------------------------------------------------------

pictures: $(if $(filter grid,$(VARIANT)),,$(BUILD)/cts.png) $(BUILD)/routed.png
$(BUILD)/cts.png: $(BUILD)/cts.def flow/picture.tcl
	@echo "picture    -> $@"
	@DEF=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/picture.tcl > $(LOGS)/picture_cts.log 2>&1 \
	    || { tail -n 30 $(LOGS)/picture_cts.log; exit 1; }
$(BUILD)/routed.png: $(FINAL)/$(TOP).def flow/picture.tcl
	@echo "picture    -> $@"
	@DEF=$< IMAGE=$@ WIRES=1 QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/picture.tcl > $(LOGS)/picture_routed.log 2>&1 \
	    || { tail -n 30 $(LOGS)/picture_routed.log; exit 1; }

# ------------------------------------------------------------------
# Compact derivative's pin table
# ------------------------------------------------------------------

# Written from release 2.0's pin table and committed, since the floorplan stage reads it.
pin-plan:
	LAYOUT_VARIANT=compact tclsh scripts/pin_plan.tcl flow/settings/pins.txt flow/settings/compact/pins.txt

# ------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------

picture: $(BUILD)/placed.png
$(BUILD)/placed.png: $(BUILD)/placed.def flow/picture.tcl
	@echo "picture    -> $@"
	@DEF=$(BUILD)/placed.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1 \
	    || { tail -n 30 $(LOGS)/picture.log; exit 1; }

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

# The early check of each grade on the placed layout
early: $(BUILD)/placed.def
	$(foreach config,$(CONFIGS),signoff run signoff/$(config).toml -j $(THREADS) --out $(SIGNOFF_DIR)/early_$(config) \
	    --early $(BUILD)/placed.def$(newline))

START_RULES  := outline utilization
PLACED_RULES := outline macros keepouts band pins layers scan settings
check_layout  = DEF=$(1) RULES="$(2)" FAULT=$(3) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl \
                    > $(LOGS)/check_floorplan$(if $(3),_$(3)).log 2>&1; \
                status=$$?; grep -v -e '^\[INFO' -e '^read ' $(LOGS)/check_floorplan$(if $(3),_$(3)).log; exit $$status

check-floorplan: $(PLACED_DEF) $(START_DEF)
	@$(call check_layout,$(START_DEF),$(START_RULES),)
	@$(call check_layout,$(PLACED_DEF),$(PLACED_RULES),)

# The final netlist is read too once the layout writes it, since the repairs after placement add SLVT cells.
check-slvt: $(SYNTH_NETLIST) $(PLACED_NETLIST)
	tclsh scripts/check_slvt.tcl $(SYNTH_NETLIST) $(PLACED_NETLIST) \
	    $(filter-out $(PLACED_NETLIST),$(wildcard $(BUILD)/final/$(TOP).v))

plant_fault = DEF=$(1) RULES="$(2)" FAULT=$(3) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl \
                    > $(LOGS)/check_floorplan_$(3).log 2>&1; \
                status=$$?; grep '^self-test' $(LOGS)/check_floorplan_$(3).log; exit $$status

self-test: $(BUILD)/placed.def $(BUILD)/pdn.def $(BUILD)/global_place.odb
	tclsh scripts/check_slvt.tcl --self-test
	$(call run_layout,self_test)
	@grep -h '^self-test' $(LOGS)/self_test.log
	@for fault in $(START_RULES); do \
	    ( $(call plant_fault,$(BUILD)/pdn.def,$(START_RULES),$$fault) ) || exit 1; done
	@for fault in $(filter-out outline,$(PLACED_RULES)); do \
	    ( $(call plant_fault,$(BUILD)/placed.def,$(PLACED_RULES),$$fault) ) || exit 1; done

# The bench, its line and branch coverage, and the mutants that it must kill. Both grades read the same RTL and
# bench, which run at the fast grade; the lock and design checks of the standard grade and of both grades of the
# power-grid ECO run too.
bench:
	signoff run signoff/$(TOP)_fast.toml -j $(THREADS) --out $(SIGNOFF_DIR)/bench --only lock,design,bench,coverage,mutants
	signoff run signoff/$(TOP).toml -j $(THREADS) --out $(SIGNOFF_DIR)/bench_standard --only lock,design
	signoff run signoff/$(TOP)_fast_grid.toml -j $(THREADS) --out $(SIGNOFF_DIR)/bench_fast_grid --only lock,design
	signoff run signoff/$(TOP)_grid.toml -j $(THREADS) --out $(SIGNOFF_DIR)/bench_grid --only lock,design
	signoff run signoff/$(TOP)_compact.toml -j $(THREADS) --out $(SIGNOFF_DIR)/bench_compact --only lock,design
	signoff run signoff/$(TOP)_compact_fast.toml -j $(THREADS) --out $(SIGNOFF_DIR)/bench_compact_fast --only lock,design

ci: bench timing equivalence early check-floorplan check-slvt self-test picture four-state four-state-self-test \
    gating-report gating-report-self-test assertions assertions-self-test check-lef-self-test \
    congestion-report-self-test check-pin-order-self-test check-docs check-docs-self-test ci-compact ci-compact-fast

# The compact derivative through placement at each of its periods: its equivalence with the full-size netlist, its
# early check on the placed DEF and its floorplan, scan and SLVT targets
ci-compact:
	$(MAKE) -k VARIANT=compact timing equivalence early check-floorplan check-slvt

ci-compact-fast:
	$(MAKE) -k VARIANT=compact_fast timing equivalence early check-floorplan check-slvt

# ------------------------------------------------------------------
# Sign-off from a clean checkout
# ------------------------------------------------------------------

# The project's own checks of what sign-off does not measure. An empty list fails, since a check that can't run
# is no pass. The full-size macro's abstract, release 2.0's and the power-grid ECO's, is held to release 1.1's, and
# the derivative's pins to the order of release 2.0. The derivative at the fast grade is held to release 2.1's
# abstract and pin order.
OWN_CHECKS := check-floorplan check-slvt four-state scan-shift clock-report check-views gating-report assertions \
              congestion-report $(if $(filter compact,$(VARIANT)),check-pin-order,check-lef) \
              $(if $(filter compact_fast,$(VARIANT)),check-pin-order)

own-checks:
	@$(if $(strip $(OWN_CHECKS)),$(MAKE) -k $(OWN_CHECKS),echo "own-checks: no check is listed in OWN_CHECKS"; exit 1)

# A clone of the last commit is built from synthesis to the hand-off views, the full-size macro and the compact
# derivative side by side, and then the compact derivative at the fast grade beside the power-grid ECO on the
# full-size macro's final layout. The sign-off command runs on each layout at each of its grades, the project's own
# checks on each layout, the functional ECO's self-test on the full-size macro and the power-grid ECO's on its own
# layout, each even when another fails. Two layouts run at a time, and a layout's two grades side by side, so that
# their threads and memory fit the machine.
CHECKOUT := $(BUILD_full)/checkout

signoff:
	rm -rf $(CHECKOUT)
	git clone -q . $(CHECKOUT)
	$(MAKE) -C $(CHECKOUT) synth
	$(MAKE) -C $(CHECKOUT) -j 2 -O layout-full layout-compact
	$(MAKE) -C $(CHECKOUT) -j 2 -O layout-compact_fast layout-grid
	status=0; \
	$(MAKE) -C $(CHECKOUT) -j 2 -O -k signoff-full signoff-compact || status=1; \
	$(MAKE) -C $(CHECKOUT) -j 2 -O -k signoff-compact_fast signoff-grid || status=1; \
	exit $$status

.PHONY: $(addprefix layout-,$(VARIANTS)) $(addprefix signoff-,$(VARIANTS)) pin-plan ci-compact ci-compact-fast

$(addprefix layout-,$(VARIANTS)): layout-%:
	$(MAKE) -j 1 VARIANT=$* handoff pictures

# A layout's configurations run side by side, each with its share of the layout's threads, and print their logs once
# all have ended.
$(addprefix signoff-,$(VARIANTS)): signoff-%:
	status=0; runs=""; \
	mkdir -p $(BUILD_$*)/signoff; \
	for config in $(CONFIGS_$*); do \
	    signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS_$*) --out $(BUILD_$*)/signoff/$$config \
	        > $(BUILD_$*)/signoff/$$config.log 2>&1 & runs="$$runs $$!"; \
	done; \
	for run in $$runs; do wait $$run || status=1; done; \
	for config in $(CONFIGS_$*); do cat $(BUILD_$*)/signoff/$$config.log; done; \
	$(MAKE) -j 1 -k VARIANT=$* own-checks $(if $(filter full,$*),eco-self-test) \
	    $(if $(filter grid,$*),queue-straps-self-test) || status=1; \
	exit $$status

# ------------------------------------------------------------------
# Earlier releases from the repository's history
# ------------------------------------------------------------------

# Release 1.1's commit is checked out on a branch of its own in a clone under build/, and its own make signoff
# builds release 1.0 and then the ECO of release 1.1 there and signs off both. The log stays beside the clone.
RELEASE_1_1     := 22e4c59
RELEASE_1_1_DIR := build/releases/1.1

release-1.1-signoff:
	rm -rf $(RELEASE_1_1_DIR) $(RELEASE_1_1_DIR).log
	mkdir -p $(dir $(RELEASE_1_1_DIR))
	git clone -q --no-checkout . $(RELEASE_1_1_DIR)
	git -C $(RELEASE_1_1_DIR) checkout -q -b release-1.1 $(RELEASE_1_1)
	set -o pipefail; env -u CORE_PERIOD $(MAKE) -C $(RELEASE_1_1_DIR) signoff THREADS=$(THREADS) 2>&1 \
	    | tee $(RELEASE_1_1_DIR).log

clean:
	rm -rf $(BUILD)

FORCE:

# ------------------------------------------------------------------
# Own checks: four-state reset, scan shift, clock tree
# ------------------------------------------------------------------

MODEL_FILES := $(wildcard models/*.v)
TOP_FILE    := $(filter %/$(TOP).sv,$(RTL_FILES))

include tools/checks.mk

.PHONY: four-state four-state-self-test

four-state:
	$(call simulate_four_state,$(CHECKS)/four_state,)
	@tclsh scripts/four_state.tcl $(CHECKS)/four_state/report.txt $(TOP_FILE)

# The planted fault leaves the core reset off, which must fail, and damaged reports must be refused.
four-state-self-test: four-state
	$(call simulate_four_state,$(CHECKS)/four_state_planted,+plant=core_reset)
	@if tclsh scripts/four_state.tcl $(CHECKS)/four_state_planted/report.txt $(TOP_FILE) \
	        > $(CHECKS)/four_state_planted/verdict.txt; then \
	    cat $(CHECKS)/four_state_planted/verdict.txt; echo "four-state self-test: the planted fault passed"; exit 1; fi
	@cat $(CHECKS)/four_state_planted/verdict.txt
	@grep -q "^four-state: FAIL.*win_ready unknown" $(CHECKS)/four_state_planted/verdict.txt \
	    || { echo "four-state self-test: the planted fault failed for another reason"; exit 1; }
	@tclsh scripts/four_state.tcl --self-test $(CHECKS)/four_state/report.txt $(TOP_FILE) $(CHECKS)/four_state

# Scan shift runs on the final netlist once the layout writes it, and on the stitched placed netlist until then.
FINAL_NETLIST := $(BUILD)/final/$(TOP).v
SCAN_NETLIST  := $(if $(wildcard $(FINAL_NETLIST)),$(FINAL_NETLIST),$(BUILD)/placed.v)
SCAN_CHAINS   := $(if $(filter grid,$(VARIANT)),$(FINAL)/scan_chains.txt,$(BUILD)/scan_chains.txt)
CELL_MODELS   := $(CHECKS)/cells/cells.v
KIT_LIBS       = $(shell FLOW_HOME=$(FLOW_HOME) tclsh <<< 'source flow/settings/platform.tcl; puts $$slow_libs')

.PHONY: scan-shift scan-shift-self-test

# Simulation models of every cell function, read from the kit's Liberty at run time
$(CELL_MODELS): flow/settings/platform.tcl
	@mkdir -p $(dir $@)
	@TMPDIR=/tmp yosys -q -l $(dir $@)/yosys.log \
	    -p "$(foreach lib,$(KIT_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@" > /dev/null \
	    || { tail -n 20 $(dir $@)/yosys.log; exit 1; }

scan-shift: $(CELL_MODELS)
	@test -f $(SCAN_NETLIST) || { echo "scan-shift: FAIL netlist $(SCAN_NETLIST) is missing"; exit 1; }
	@echo "scan-shift: netlist $(SCAN_NETLIST)$(if $(wildcard $(FINAL_NETLIST)),, (the final netlist is not built yet))"
	$(call simulate_scan_shift,$(CHECKS)/scan_shift,$(SCAN_NETLIST))
	@tclsh scripts/scan_shift.tcl $(SCAN_CHAINS) $(CHECKS)/scan_shift/report.txt $(SCAN_NETLIST)

# A netlist with one flip-flop left out of chain 0 must fail, and damaged reports and chain lists must be refused.
scan-shift-self-test: scan-shift
	@tclsh scripts/scan_shift.tcl --plant $(SCAN_CHAINS) $(SCAN_NETLIST) $(CHECKS)/scan_shift_planted/planted.v
	$(call simulate_scan_shift,$(CHECKS)/scan_shift_planted,$(CHECKS)/scan_shift_planted/planted.v)
	@if tclsh scripts/scan_shift.tcl $(SCAN_CHAINS) $(CHECKS)/scan_shift_planted/report.txt \
	        $(CHECKS)/scan_shift_planted/planted.v > $(CHECKS)/scan_shift_planted/verdict.txt; then \
	    cat $(CHECKS)/scan_shift_planted/verdict.txt; echo "scan-shift self-test: the planted fault passed"; exit 1; fi
	@cat $(CHECKS)/scan_shift_planted/verdict.txt
	@grep -q "^scan-shift: FAIL chain 0 shifts by" $(CHECKS)/scan_shift_planted/verdict.txt \
	    || { echo "scan-shift self-test: the planted fault failed for another reason"; exit 1; }
	@tclsh scripts/scan_shift.tcl --self-test $(SCAN_CHAINS) $(CHECKS)/scan_shift/report.txt $(SCAN_NETLIST) \
	    $(CHECKS)/scan_shift

# The clock report reads the routed database after the ECO stage once the layout writes it, and the clock tree's
# until then.
# CLOCK_SPEF names extracted parasitics for it; without them wires are estimated from the placement.
CTS_DATABASE    := $(BUILD)/cts.odb
ROUTED_DATABASE := $(if $(filter grid,$(VARIANT)),$(BUILD)/final.odb,$(BUILD)/eco.odb)
CLOCK_DATABASE  := $(if $(wildcard $(ROUTED_DATABASE)),$(ROUTED_DATABASE),$(CTS_DATABASE))
CLOCK_SPEF      ?=

.PHONY: clock-report clock-report-self-test

clock-report:
	@status=0; \
	( $(call report_clock,$(CLOCK_DATABASE),slow,$(CHECKS)/clock,$(CLOCK_SPEF),) ) || status=1; \
	( $(call report_clock,$(CLOCK_DATABASE),fast,$(CHECKS)/clock,$(CLOCK_SPEF),) ) || status=1; \
	exit $$status

# 200 ps planted before one port register must fail on skew and offset, and a missing database must fail too.
clock-report-self-test:
	@if ( $(call report_clock,$(CLOCK_DATABASE),slow,$(CHECKS)/clock_planted,$(CLOCK_SPEF),1) ); then \
	    echo "clock-report self-test: the planted fault passed"; exit 1; fi
	@grep -q "^clock-report slow: FAIL.*skew.*port registers" $(CHECKS)/clock_planted/slow.txt \
	    || { echo "clock-report self-test: the planted fault failed for another reason"; exit 1; }
	@if ( $(call report_clock,$(CHECKS)/clock_planted/missing.odb,fast,$(CHECKS)/clock_planted,,) ); then \
	    echo "clock-report self-test: a missing database passed"; exit 1; fi
	@grep -q "^clock-report fast: FAIL database .* is missing" $(CHECKS)/clock_planted/fast.txt \
	    || { echo "clock-report self-test: the missing database failed for another reason"; exit 1; }
	@echo "clock-report self-test: PASS"

# ------------------------------------------------------------------
# Hand-off views read back
# ------------------------------------------------------------------

VIEWS      := $(CHECKS)/views
VIEW_FILES := $(addprefix $(FINAL)/$(TOP),.lef .def .v _slow.lib _fast.lib)

# Largest gap between a port's slack from the Liberty model and its routed slack less the routed common clock
# credit (ps). What remains is table interpolation and the load that the model's pins put on the top's ports.
SLACK_TOLERANCE := 3

.PHONY: check-views check-views-self-test

# The views are not rebuilt here: a missing view fails the check.
check-views:
	@mkdir -p $(VIEWS)
	@tclsh scripts/check_views.tcl views $(VIEW_FILES) $(VIEWS)/wrapper.v
	@$(call time_view,routed,,$(VIEWS)/routed.txt,,,)
	@$(call time_view,model,slow,$(VIEWS)/model_slow.txt,$(FINAL)/$(TOP)_slow.lib,$(VIEWS)/wrapper.v,$(VIEWS)/routed.txt)
	@$(call time_view,model,fast,$(VIEWS)/model_fast.txt,$(FINAL)/$(TOP)_fast.lib,$(VIEWS)/wrapper.v,$(VIEWS)/routed.txt)
	@tclsh scripts/check_views.tcl slack $(SLACK_TOLERANCE) $(VIEWS)/routed.txt $(VIEWS)/model_slow.txt \
	    $(VIEWS)/model_fast.txt $(VIEWS)/slack.txt

# A moved pin, a pin on another layer, an opened layer, an unreadable line, a dropped arc and a missing view must
# each fail, and so must a model whose setup time on cur_valid is 20 ps longer.
check-views-self-test: check-views
	@tclsh scripts/check_views.tcl self-test $(VIEW_FILES) $(VIEWS)/planted
	@tclsh scripts/check_views.tcl plant slower_setup $(FINAL)/$(TOP)_slow.lib cur_valid $(VIEWS)/planted/slower.lib
	@$(call time_view,model,slow,$(VIEWS)/planted/model_slow.txt,$(VIEWS)/planted/slower.lib,$(VIEWS)/wrapper.v,$(VIEWS)/routed.txt)
	@if tclsh scripts/check_views.tcl slack $(SLACK_TOLERANCE) $(VIEWS)/routed.txt $(VIEWS)/planted/model_slow.txt \
	        $(VIEWS)/planted/slack.txt > $(VIEWS)/planted/slack_verdict.txt; then \
	    cat $(VIEWS)/planted/slack_verdict.txt; echo "check-views self-test: the planted slack gap passed"; exit 1; fi
	@grep "^check-views: FAIL slow setup: port cur_valid " $(VIEWS)/planted/slack_verdict.txt \
	    || { cat $(VIEWS)/planted/slack_verdict.txt; \
	         echo "check-views self-test: the planted slack gap failed for another reason"; exit 1; }
	@echo "check-views self-test: PASS"

# ------------------------------------------------------------------
# Own check: clock gating of register groups
# ------------------------------------------------------------------

# The gating report reads the final netlist once the layout writes it, and the placed netlist until then, as in
# CI, which stops at placement.
GATING_NETLIST := $(if $(wildcard $(FINAL_NETLIST)),$(FINAL_NETLIST),$(BUILD)/placed.v)
GATING_LIST    := scripts/ungated_groups.txt
GATING_GATE    := u_block_queue.u_descriptor_gate.u_icg
MACRO_LIBS      = $(shell FLOW_HOME=$(FLOW_HOME) tclsh <<< 'source flow/settings/platform.tcl; puts $$macro_libs')
gating_report   = $(PYTHON) scripts/gating_report.py --netlist $(1) --libs $(KIT_LIBS) --macro-libs $(MACRO_LIBS) \
                      --list $(2) --work $(3) --report $(3)/report.txt $(4)

.PHONY: gating-report gating-report-self-test

gating-report:
	$(if $(wildcard $(FINAL_NETLIST)),,@echo "gating-report: the final netlist is not built yet, so the placed one is read")
	@$(call gating_report,$(GATING_NETLIST),$(GATING_LIST),$(CHECKS)/gating) > /dev/null; status=$$?; \
	    grep -v -e '^gate ' -e '^ ' $(CHECKS)/gating/report.txt; exit $$status

# The descriptor gate replaced by a buffer, or with its enable tied high, leaves its registers, which keep an inner
# enable, on the free clock, so they must fail. Listed, they must pass, while a stale listing fails. Damaged inputs
# must be refused.
gating-report-self-test:
	@mkdir -p $(CHECKS)/gating_planted
	@$(PYTHON) scripts/gating_report.py --netlist $(GATING_NETLIST) --plant $(GATING_GATE) \
	    $(CHECKS)/gating_planted/planted.v
	@if $(call gating_report,$(CHECKS)/gating_planted/planted.v,$(GATING_LIST),$(CHECKS)/gating_planted) \
	        > /dev/null; then \
	    echo "gating-report self-test: the planted fault passed"; exit 1; fi
	@grep -q "^failed group u_block_queue .*tag_q" $(CHECKS)/gating_planted/report.txt \
	    || { tail -n 5 $(CHECKS)/gating_planted/report.txt; \
	         echo "gating-report self-test: the planted fault failed for another reason"; exit 1; }
	@grep "^failed group" $(CHECKS)/gating_planted/report.txt
	@$(PYTHON) scripts/gating_report.py --netlist $(GATING_NETLIST) --tie --plant $(GATING_GATE) \
	    $(CHECKS)/gating_tied/planted.v
	@if $(call gating_report,$(CHECKS)/gating_tied/planted.v,$(GATING_LIST),$(CHECKS)/gating_tied) > /dev/null; then \
	    echo "gating-report self-test: the tied gate passed"; exit 1; fi
	@grep -q "^gate $(GATING_GATE): .*enable constant 1" $(CHECKS)/gating_tied/report.txt \
	    && grep -q "^failed group u_block_queue .*tag_q" $(CHECKS)/gating_tied/report.txt \
	    || { tail -n 5 $(CHECKS)/gating_tied/report.txt; \
	         echo "gating-report self-test: the tied gate failed for another reason"; exit 1; }
	@grep "^gate $(GATING_GATE):" $(CHECKS)/gating_tied/report.txt
	@mkdir -p $(CHECKS)/gating_listed
	@cat $(GATING_LIST) tests/cases/gating/planted_listed.txt > $(CHECKS)/gating_listed/list.txt
	@listed=$(CHECKS)/gating_listed; \
	if $(call gating_report,$(CHECKS)/gating_planted/planted.v,$$listed/list.txt,$$listed) > /dev/null; then \
	    echo "gating-report self-test: a stale listing passed"; exit 1; fi
	@if grep -q "^failed group" $(CHECKS)/gating_listed/report.txt \
	        || ! grep -q "^stale listing .*u_win_writer no_register" $(CHECKS)/gating_listed/report.txt; then \
	    tail -n 5 $(CHECKS)/gating_listed/report.txt; \
	    echo "gating-report self-test: the listed run failed for another reason"; exit 1; fi
	@grep "^stale listing" $(CHECKS)/gating_listed/report.txt
	@$(call gating_report,$(GATING_NETLIST),$(GATING_LIST),$(CHECKS)/gating_damaged,--self-test)
	@echo "gating-report self-test: PASS"

# ------------------------------------------------------------------
# Own check: bound assertions of internal design rules
# ------------------------------------------------------------------

# The bench with tb/balsa_me_assertions.sv bound into the RTL, for every run that sign-off runs, the extra bench's runs
# included. The assertions state the generation rule of the candidate pipeline, the column groups' clock gate closed in
# reset and the supply query centre held outside IDLE. Sign-off's design check refuses a bench that reaches inside the
# design, so they run here.
ASSERTIONS     := $(CHECKS)/assertions
ASSERTION_RUNS  = $(shell $(PYTHON) -c 'import json, tomllib; \
                      runs = json.load(open("design.json"))["bench"]["plusargs"] \
                          + [r for b in tomllib.load(open("signoff/$(TOP)_fast.toml", "rb")).get("extra_bench", []) \
                             for r in b["plusargs"]]; \
                      print(" ".join(a.replace("+test=", "").replace(" +seed=", "_seed") for a in runs))')

.PHONY: assertions assertions-self-test

assertions:
	@rm -rf $(ASSERTIONS)
	@for run in $(ASSERTION_RUNS); do \
	    plusargs="+test=$${run%_seed*}"; [ "$${run%_seed*}" != "$$run" ] && plusargs="$$plusargs +seed=$${run##*_seed}"; \
	    $(call simulate_assertions,$(ASSERTIONS),$(RTL_FILES),$$run,$$plusargs); \
	done
	@tclsh scripts/assertions.tcl $(ASSERTIONS) $(ASSERTION_RUNS)

# Column group clocks enabled by the reset must fail the clock gate rule in the core reset run.
assertions-self-test:
	@rm -rf $(ASSERTIONS)_planted
	@tclsh scripts/assertions.tcl --plant rtl/sad_group.sv $(ASSERTIONS)_planted/sad_group.sv
	@$(call simulate_assertions,$(ASSERTIONS)_planted,$(filter-out rtl/sad_group.sv,$(RTL_FILES)) \
	    $(ASSERTIONS)_planted/sad_group.sv,core_reset,+test=core_reset)
	@if tclsh scripts/assertions.tcl $(ASSERTIONS)_planted core_reset > $(ASSERTIONS)_planted/verdict.txt; then \
	    cat $(ASSERTIONS)_planted/verdict.txt; echo "assertions self-test: the planted fault passed"; exit 1; fi
	@cat $(ASSERTIONS)_planted/verdict.txt
	@grep -q "^assertions: FAIL core_reset: .*clock gate rule" $(ASSERTIONS)_planted/verdict.txt \
	    || { echo "assertions self-test: the planted fault failed for another reason"; exit 1; }
	@if tclsh scripts/assertions.tcl $(ASSERTIONS)_planted missing_run > /dev/null; then \
	    echo "assertions self-test: a missing run passed"; exit 1; fi
	@echo "assertions self-test: PASS"

# ------------------------------------------------------------------
# Functional ECO of release 1.0
# ------------------------------------------------------------------

include eco/eco.mk
include scripts/own_checks.mk
