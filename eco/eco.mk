# ------------------------------------------------------------------
# eco.mk  Functional ECO on the routed database of the layout
# ------------------------------------------------------------------

# A change's patches, in eco/CHANGE, go into a copy of the tree in the build folder, which synthesizes the patched
# RTL. The logic that differs from the routed database is put into that database, and the copy's own layout stages
# then run the timing ECO, fill and write the views. The head carries no change, so CHANGE must be named.
CHANGE         ?=
CHANGE_DIR     := eco/$(CHANGE)
CHANGE_BUILD   := build/eco/$(CHANGE)
CHANGE_TREE    := $(CHANGE_BUILD)/tree
CHANGE_FLOW    := $(CHANGE_TREE)/build/flow
CHANGE_PREFIX  := eco_$(CHANGE)_
CHANGE_PATCHES := $(CHANGE_DIR)/rtl.patch $(wildcard $(CHANGE_DIR)/tb.patch)
CHANGE_STAMPS  := $(CHANGE_BUILD)/stamps
CHANGE_LOGS    := $(CHANGE_BUILD)/logs
need_change     = @test -n "$(CHANGE)" -a -f "$(CHANGE_DIR)/rtl.patch" \
                      || { echo "eco: name a change folder with rtl.patch under eco/, as CHANGE=NAME"; exit 1; }

# The release's routed database after its timing ECO, and its final layout for the frozen check
RELEASE_ROUTED := $(BUILD)/eco.odb
RELEASE_FINAL  := $(BUILD)/final.odb

# The copy's stages before routing are never run: its routed database is the implant's.
TREE_MAKE       = $(MAKE) -C $(CHANGE_TREE) -o build/flow/routed.odb THREADS=$(THREADS)
TREE_CHECK_VARS = START_DEF=$(abspath $(START_DEF)) PLACED_DEF=build/flow/final/$(TOP).def \
                  PLACED_NETLIST=build/flow/final/$(TOP).v SCAN_CHAINS=build/flow/final/scan_chains.txt \
                  EQUIV_NETLIST=build/flow/final/$(TOP).v

.PHONY: eco-tree eco-synth eco-change eco-implant eco-layout eco-equivalence eco-own-checks eco-report eco-self-test

# ------------------------------------------------------------------
# Patched copy of the tree
# ------------------------------------------------------------------

# The copy is made again from the checkout each time, keeping its build folder, and only files whose content
# differs are written, so its own stages see no change where there is none.
eco-tree:
	$(need_change)
	@mkdir -p $(CHANGE_TREE)/build $(CHANGE_STAMPS) $(CHANGE_LOGS)
	@rsync -a --checksum --delete --exclude /build --exclude /.git ./ $(CHANGE_TREE)/
	@for patch in $(CHANGE_PATCHES); do \
	    patch -s -p1 -d $(CHANGE_TREE) < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; done
	@$(PYTHON) eco/tree_design.py $(CHANGE_TREE) $(CHANGE_BUILD)/design.json
	@echo "eco tree   -> $(CHANGE_TREE) with $(notdir $(CHANGE_PATCHES))"

eco-synth: eco-tree
	$(TREE_MAKE) synth

# ------------------------------------------------------------------
# Changed logic
# ------------------------------------------------------------------

CHANGE_SYNTH := $(CHANGE_FLOW)/synth/$(TOP).synth.v
ECO_LIBS      = $(shell FLOW_HOME=$(FLOW_HOME) tclsh <<< 'source flow/settings/platform.tcl; puts "$$slow_libs $$macro_libs"')

$(CHANGE_STAMPS)/release_dump.sum: $(RELEASE_ROUTED) FORCE
	@scripts/stamp.sh $@ $(RELEASE_ROUTED) eco/dump_netlist.tcl
$(CHANGE_BUILD)/release.dump: $(CHANGE_STAMPS)/release_dump.sum
	$(call run_layout_in,.,eco/dump_netlist.tcl,$(CHANGE_LOGS)/release_dump.log,DATABASE=$(RELEASE_ROUTED) DUMP=$@)

$(CHANGE_STAMPS)/synth_dump.sum: FORCE
	@scripts/stamp.sh $@ $(CHANGE_SYNTH) eco/dump_netlist.tcl
$(CHANGE_BUILD)/synth.dump: $(CHANGE_STAMPS)/synth_dump.sum
	$(call run_layout_in,.,eco/dump_netlist.tcl,$(CHANGE_LOGS)/synth_dump.log,NETLIST=$(CHANGE_SYNTH) DUMP=$@)

$(CHANGE_STAMPS)/change.sum: $(CHANGE_BUILD)/release.dump $(CHANGE_BUILD)/synth.dump FORCE
	@scripts/stamp.sh $@ $(CHANGE_BUILD)/release.dump $(CHANGE_BUILD)/synth.dump eco/compare_netlists.py
$(CHANGE_BUILD)/change.txt: $(CHANGE_STAMPS)/change.sum
	@echo "compare    -> $@"
	@mkdir -p $(CHANGE_BUILD)/compare
	@$(PYTHON) eco/compare_netlists.py --old $(CHANGE_BUILD)/release.dump --new $(CHANGE_BUILD)/synth.dump \
	    --lib $(ECO_LIBS) --hold scan_en --skip-port scan_out --prefix $(CHANGE_PREFIX) \
	    --work $(CHANGE_BUILD)/compare --out $@ > $(CHANGE_LOGS)/compare.log 2>&1 \
	    || { tail -n 20 $(CHANGE_LOGS)/compare.log; exit 1; }
	@grep "^compare: [0-9]" $(CHANGE_LOGS)/compare.log

eco-change: eco-synth
	$(MAKE) $(CHANGE_BUILD)/change.txt

# ------------------------------------------------------------------
# Implant, timing ECO, fill and views
# ------------------------------------------------------------------

$(CHANGE_STAMPS)/implant.sum: $(RELEASE_ROUTED) $(CHANGE_BUILD)/change.txt FORCE
	@scripts/stamp.sh $@ $(RELEASE_ROUTED) $(CHANGE_BUILD)/change.txt eco/implant.tcl $(SETTINGS) \
	    flow/settings/place.tcl flow/settings/cts.tcl flow/settings/route.tcl
IMPLANT_SETTINGS = START_DATABASE=$(abspath $(RELEASE_ROUTED)) CHANGE_LIST=$(abspath $(CHANGE_BUILD)/change.txt) \
                   IMPLANT_REPORT=build/flow/reports/implant.txt
$(CHANGE_FLOW)/routed.odb: $(CHANGE_STAMPS)/implant.sum
	$(call run_layout_in,$(CHANGE_TREE),eco/implant.tcl,build/flow/logs/implant.log,$(IMPLANT_SETTINGS))
	@tail -n 1 $(CHANGE_FLOW)/logs/implant.log

eco-implant: eco-change
	$(MAKE) $(CHANGE_FLOW)/routed.odb

eco-layout: eco-implant
	$(TREE_MAKE) eco handoff build/flow/routed.png

# ------------------------------------------------------------------
# Proof, own checks and report
# ------------------------------------------------------------------

eco-equivalence: eco-layout
	$(TREE_MAKE) equivalence $(TREE_CHECK_VARS)

eco-own-checks: eco-layout
	$(TREE_MAKE) -k $(OWN_CHECKS) $(TREE_CHECK_VARS)

ECO_FINAL := $(CHANGE_FLOW)/final.odb
ECO_SPEF  := $(CHANGE_FLOW)/final/$(TOP).spef

# Slacks at the changed points, in the release's final layout and in the ECO's, one view a session
ECO_POINT_VIEWS := func-slow func-fast shift-slow shift-fast
slack_settings = DATABASE=$(3) SPEF=$(4) VIEW=$(2) CHANGE_LIST=$(CHANGE_BUILD)/change.txt \
                 SLACKS=$(CHANGE_BUILD)/slacks/$(1)_$(2).txt
point_slacks   = $(call run_layout_in,.,eco/point_slacks.tcl,$(CHANGE_LOGS)/points_$(1)_$(2).log,$(slack_settings))

eco-report: eco-layout
	@mkdir -p $(CHANGE_BUILD)/slacks
	$(foreach view,$(ECO_POINT_VIEWS),$(call point_slacks,before,$(view),$(RELEASE_FINAL),$(FINAL)/$(TOP).spef)$(newline))
	$(foreach view,$(ECO_POINT_VIEWS),$(call point_slacks,after,$(view),$(ECO_FINAL),$(ECO_SPEF))$(newline))
	@$(PYTHON) eco/write_report.py --change $(CHANGE_BUILD)/change.txt --implant $(CHANGE_FLOW)/reports/implant.txt \
	    --timing-eco $(CHANGE_FLOW)/reports/eco.rpt --slacks $(CHANGE_BUILD)/slacks --views $(ECO_POINT_VIEWS) \
	    --before $(BUILD)/reports/final.txt --after $(CHANGE_FLOW)/reports/final.txt --out $(CHANGE_BUILD)/eco_report.txt
	@head -n 30 $(CHANGE_BUILD)/eco_report.txt

# ------------------------------------------------------------------
# Self-test on the layout's own database
# ------------------------------------------------------------------

# The comparison of the routed database with the synthesized netlist of the same RTL must find no changed point,
# and one register input planted on another point's net must fail its closing proof.
SELF_TEST        := build/eco/self_test
SELF_TEST_STAMPS := $(SELF_TEST)/stamps
compare_database  = $(PYTHON) eco/compare_netlists.py --old $(SELF_TEST)/database.dump --new $(SELF_TEST)/synth.dump \
                        --lib $(ECO_LIBS) --hold scan_en --skip-port scan_out --prefix eco_self_test_ \
                        --work $(SELF_TEST)/$(1) --out $(SELF_TEST)/$(1)/change.txt $(2) > $(SELF_TEST)/$(1).log 2>&1

$(SELF_TEST_STAMPS)/database.sum: FORCE
	@mkdir -p $(@D)
	@scripts/stamp.sh $@ $(RELEASE_ROUTED) eco/dump_netlist.tcl
$(SELF_TEST)/database.dump: $(SELF_TEST_STAMPS)/database.sum
	$(call run_layout_in,.,eco/dump_netlist.tcl,$(SELF_TEST)/database_dump.log,DATABASE=$(RELEASE_ROUTED) DUMP=$@)

$(SELF_TEST_STAMPS)/synth.sum: FORCE
	@mkdir -p $(@D)
	@scripts/stamp.sh $@ $(SYNTH_NETLIST) eco/dump_netlist.tcl
$(SELF_TEST)/synth.dump: $(SELF_TEST_STAMPS)/synth.sum
	$(call run_layout_in,.,eco/dump_netlist.tcl,$(SELF_TEST)/synth_dump.log,NETLIST=$(SYNTH_NETLIST) DUMP=$@)

eco-self-test: $(SELF_TEST)/database.dump $(SELF_TEST)/synth.dump
	@mkdir -p $(SELF_TEST)/equal $(SELF_TEST)/planted
	@$(call compare_database,equal,) || { tail -n 5 $(SELF_TEST)/equal.log; \
	    echo "eco self-test: the database and its own synthesis did not compare equal"; exit 1; }
	@grep -q "^compare: [0-9]* points, 0 changed, 0 cells added" $(SELF_TEST)/equal.log \
	    || { tail -n 5 $(SELF_TEST)/equal.log; echo "eco self-test: the comparison found a change where there is none"; exit 1; }
	@grep "^compare: [0-9]* points" $(SELF_TEST)/equal.log
	@if $(call compare_database,planted,--plant); then \
	    echo "eco self-test: the planted fault passed"; exit 1; fi
	@grep -q "^compare: FAIL after the change, 1 points are not proved equal" $(SELF_TEST)/planted.log \
	    || { tail -n 5 $(SELF_TEST)/planted.log; echo "eco self-test: the planted fault failed for another reason"; exit 1; }
	@grep "^compare: planted fault\|^compare: FAIL" $(SELF_TEST)/planted.log
	@echo "eco self-test: PASS"
