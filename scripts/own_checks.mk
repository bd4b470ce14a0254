# ------------------------------------------------------------------
# own_checks.mk  Abstract, pin order and band congestion checks
# ------------------------------------------------------------------

LEF_REFERENCE     = tests/cases/$(if $(filter compact_fast,$(VARIANT)),release_2.1,release_1.1)/$(TOP).lef
PIN_REFERENCE     = tests/cases/$(if $(filter compact_fast,$(VARIANT)),release_2.1,release_2.0)/$(TOP).lef
CONGESTION_REPORT = $(BUILD)/reports/network_band_congestion.rpt

.PHONY: check-lef check-lef-self-test check-pin-order check-pin-order-self-test congestion-report \
        congestion-report-self-test

# Abstract against release 1.1, and the compact derivative's at the fast grade against release 2.1
# The layout is not rebuilt here, so a missing LEF fails the check.
check-lef:
	@tclsh scripts/compare_lef.tcl $(LEF_REFERENCE) $(FINAL)/$(TOP).lef

check-lef-self-test:
	@tclsh scripts/compare_lef.tcl --self-test $(LEF_REFERENCE) $(CHECKS)/lef_self_test

# Pin edges and order against release 2.0, and the compact derivative's at the fast grade against release 2.1
# The derivative's pins keep release 2.0's edge and order, so that the parent's buses keep theirs. A missing LEF
# fails the check.
check-pin-order:
	@tclsh scripts/compare_pin_order.tcl $(PIN_REFERENCE) $(FINAL)/$(TOP).lef

check-pin-order-self-test:
	@tclsh scripts/compare_pin_order.tcl --self-test $(PIN_REFERENCE) $(CHECKS)/pin_order_self_test

# Network-band congestion
congestion-report:
	@tclsh scripts/check_congestion.tcl $(CONGESTION_REPORT)

# CI stops before the global route, so the self-test plants its faults into the committed report of run R17.
congestion-report-self-test:
	@tclsh scripts/check_congestion.tcl --self-test runs/network_band_congestion.rpt $(CHECKS)/congestion_self_test
