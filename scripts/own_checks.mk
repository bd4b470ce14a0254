# ------------------------------------------------------------------
# own_checks.mk  Abstract, pin order and band congestion checks
# ------------------------------------------------------------------

LEF_REFERENCE     = tests/cases/$(if $(filter compact_fast,$(VARIANT)),release_2.1,release_1.1)/$(TOP).lef
PIN_REFERENCE     = tests/cases/$(if $(filter compact_fast,$(VARIANT)),release_2.1,release_2.0)/$(TOP).lef
CONGESTION_REPORT = $(BUILD)/reports/network_band_congestion.rpt

.PHONY: check-lef check-lef-self-test check-pin-order check-pin-order-self-test congestion-report \
        congestion-report-self-test keep-congestion-report check-docs check-docs-self-test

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
	@tclsh scripts/check_congestion.tcl --self-test runs/network_band_congestion_release_1.0.rpt \
	    $(CHECKS)/congestion_self_test

# The band's congestion report is a hand-off deliverable of each product. This copies the variant's report to runs/,
# headed by a line that names its writer, the product, the run (RUN=Rnn) and the commit of this checkout, and only
# from a layout whose final DEF is the recorded one (run R56, release 2.5). Run it in the clean checkout that built the
# layout. The reports of releases 2.0 to 2.4 stay in runs/ under their release's name.
RELEASE_full              := 2.5, full-size
RELEASE_compact           := 2.5, compact
RELEASE_grid              := 2.5, power-grid ECO
RELEASE_compact_fast      := 2.5, compact at the fast grade
REPORT_full               := release_2.5_full
REPORT_compact            := release_2.5_compact
REPORT_grid               := release_2.5_grid
REPORT_compact_fast       := release_2.5_compact_fast
RECORDED_DEF_full         := 44228d2e37bdefd8dd6f
RECORDED_DEF_compact      := aae6632f43f1dfb062ee
RECORDED_DEF_grid         := 3ba399a739c851b623a4
RECORDED_DEF_compact_fast := 00b473d8951827ceed6b
CONGESTION_WRITER := $(if $(filter grid,$(VARIANT)),eco/queue_straps/straps.tcl,flow/global_route.tcl)
CONGESTION_ROUTE  := $(if $(filter grid,$(VARIANT)),a global route of the finished layout with the new straps as \
                       obstructions,the global route that detailed routing followed)

keep-congestion-report:
	@tclsh scripts/keep_congestion_report.tcl $(CONGESTION_REPORT) $(FINAL)/$(TOP).def \
	    "$(RECORDED_DEF_$(VARIANT))" $(CONGESTION_WRITER) "$(CONGESTION_ROUTE)" "release $(RELEASE_$(VARIANT))" \
	    "$(RUN)" runs/network_band_congestion_$(REPORT_$(VARIANT)).rpt

# Documents: every committed reStructuredText file is parsed by the distribution's docutils (python3-docutils) as a
# renderer would, and the check fails on a message at warning level or above and on a bullet line joined to the
# paragraph above it. Outside a git checkout the file list is empty, and an empty list fails.
DOC_PYTHON ?= /usr/bin/python3

check-docs:
	@files=$$(git ls-files '*.rst' 2>/dev/null); $(DOC_PYTHON) scripts/check_docs.py $$files

# The self-test plants each fault into copies of the specification.
check-docs-self-test:
	@$(DOC_PYTHON) scripts/check_docs.py --self-test doc/spec.rst $(CHECKS)/docs_self_test
