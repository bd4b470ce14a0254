# ------------------------------------------------------------------
# queue_straps.mk  Power-grid ECO on release 2.0's final layout
# ------------------------------------------------------------------

# Release 2.0's final database is built in its own folder and copied by nothing: the ECO reads it and writes its
# own final views here. The stage is redone when the database or the scripts change in content.
RELEASE_DATABASE := $(BUILD_full)/final.odb
QUEUE_STRAPS      = $(call run_layout_in,.,eco/queue_straps/straps.tcl,$(LOGS)/queue_straps$(if $(2),_$(2)).log,\
                        FLOW_DIR=$(BUILD) START=$(RELEASE_DATABASE) STEP=$(1) $(if $(2),PLANT=$(2)))

INPUTS_queue_straps := $(RELEASE_DATABASE) eco/queue_straps/straps.tcl eco/queue_straps/settings.tcl \
                       flow/settings/place.tcl flow/settings/route.tcl flow/settings/scan.tcl flow/settings/floorplan.tcl \
                       flow/scan_chains.tcl $(SETTINGS)

$(RELEASE_DATABASE): FORCE
	@$(MAKE) --no-print-directory $@ VARIANT=full

$(STAMPS)/queue_straps.sum: $(RELEASE_DATABASE)

$(FINAL)/$(TOP).def $(FINAL)/$(TOP).v $(FINAL)/scan_chains.txt $(BUILD)/final.odb &: $(STAMPS)/queue_straps.sum
	@rm -rf $(BUILD)/queue_straps $(FINAL)
	$(call QUEUE_STRAPS,build)
	@cat $(BUILD)/reports/queue_straps.txt

.PHONY: queue-straps-plan queue-straps-self-test

# The places, vias and displaced nets, with nothing written
queue-straps-plan: $(RELEASE_DATABASE)
	$(call QUEUE_STRAPS,plan)
	@cat $(BUILD)/queue_straps/plan.txt

# A VDD strap planted onto a VSS strap must stop the ECO as a short between the supplies.
queue-straps-self-test: $(RELEASE_DATABASE)
	@mkdir -p $(LOGS)
	@if FLOW_DIR=$(BUILD) START=$(RELEASE_DATABASE) STEP=plan PLANT=short LAYOUT_TOOL_SETTINGS=tools/layout_settings.tcl \
	        $(LAYOUT) -log $(LOGS)/queue_straps_short.log eco/queue_straps/straps.tcl > /dev/null 2>&1; then \
	    echo "queue-straps self-test: the planted short passed"; exit 1; fi
	@grep -q "shorts between the supplies" $(LOGS)/queue_straps_short.log \
	    || { tail -n 5 $(LOGS)/queue_straps_short.log; \
	         echo "queue-straps self-test: the planted short failed for another reason"; exit 1; }
	@grep -o "queue straps: [0-9]* shorts between the supplies" $(LOGS)/queue_straps_short.log
	@echo "queue-straps self-test: PASS"

# The queue stack's supply straps on M4 to M6, before and after the ECO
.PHONY: queue-straps-pictures
queue-straps-pictures: $(BUILD)/stack_release_2.0.png $(BUILD)/stack.png
$(BUILD)/stack_release_2.0.png: $(BUILD_full)/final/$(TOP).def eco/queue_straps/picture.tcl
	@echo "picture    -> $@"
	@DEF=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit eco/queue_straps/picture.tcl \
	    > $(LOGS)/picture_stack_release.log 2>&1 || { tail -n 30 $(LOGS)/picture_stack_release.log; exit 1; }
$(BUILD)/stack.png: $(FINAL)/$(TOP).def eco/queue_straps/picture.tcl
	@echo "picture    -> $@"
	@DEF=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit eco/queue_straps/picture.tcl \
	    > $(LOGS)/picture_stack.log 2>&1 || { tail -n 30 $(LOGS)/picture_stack.log; exit 1; }
