# ------------------------------------------------------------------
# own_checks.mk  Drop-in abstract and network-band congestion checks
# ------------------------------------------------------------------

LEF_REFERENCE     = tests/cases/release_1.1/$(TOP).lef
CONGESTION_REPORT = $(BUILD)/reports/network_band_congestion.rpt

.PHONY: check-lef check-lef-self-test congestion-report congestion-report-self-test

# Abstract against release 1.1
# The layout is not rebuilt here, so a missing LEF fails the check.
check-lef:
	@tclsh scripts/compare_lef.tcl $(LEF_REFERENCE) $(FINAL)/$(TOP).lef

check-lef-self-test:
	@tclsh scripts/compare_lef.tcl --self-test $(LEF_REFERENCE) $(CHECKS)/lef_self_test

# Network-band congestion
congestion-report:
	@tclsh scripts/check_congestion.tcl $(CONGESTION_REPORT)

# CI stops before the global route, so the self-test plants its faults into the committed report of run R17.
congestion-report-self-test:
	@tclsh scripts/check_congestion.tcl --self-test runs/network_band_congestion.rpt $(CHECKS)/congestion_self_test
