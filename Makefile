# ============================================================================
# Makefile : tests, layout flow, sign-off and hand-off views
# ============================================================================

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

include tools/tools.mk
include Makefile.flow
include tools/route.mk
include tools/handoff.mk
include tools/reports.mk
include tools/eco.mk
include tools/eco_route.mk
include tools/eco_checks.mk
include tools/spares.mk
include tools/spares_checks.mk

SIGNOFF_CONFIG     := signoff/tenaya_npu.toml
ECO_SIGNOFF_CONFIG := signoff/tenaya_npu_glare_count.toml
SPARES_SIGNOFF_CONFIG := signoff/tenaya_npu_spares.toml
SIGNOFF_OUT        := build/signoff

.PHONY: eco-ci ci test model-test schedule-check cases-check unit-test script-test \
        bench function early layout-check layout-signoff equivalence-ci scan-flush \
        reset-check signoff target-reports

# ============================================================================
# Function
# ============================================================================

model-test:
	python3 -m unittest discover -s model -p 'test_*.py'

schedule-check:
	python3 model/schedule.py --check rtl/npu_sched_rom.v --check-uses rtl/npu_sched.vh

cases-check:
	python3 model/make_cases.py --check

unit-test:
	tests/unit/lane/run.sh
	tests/unit/rnq/run.sh
	tests/unit/ring/run.sh

bench:
	tb/run.sh

# The bench, coverage and mutants as sign-off runs them
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants \
	    --out $(SIGNOFF_OUT)/function

test: model-test schedule-check cases-check unit-test bench

# ============================================================================
# Continuous integration
# ============================================================================

ci: test reset-check script-test function flow-ci early layout-check scan-flush layout-signoff \
    target-reports equivalence-ci eco-ci spares-ci

# The ECO glare_count (release 1.2): its patched copy's tests, its stages
# through detailed routing and the final netlist, sign-off's layout checks
# of its configuration, the scan flush, the reset check and eqcheck of its
# final netlist against the patched RTL.
eco-ci: eco-test eco-flow-ci eco-frozen-check eco-layout-signoff eco-scan-flush eco-reset-check eco-equivalence

# Release 1.3's part of CI is spares-ci (tools/spares_checks.mk).

# Every chain of the routed netlist shifts a pattern through
scan-flush: flow-ci
	tests/scan_flush/run.sh $(FLOW_DIR)/final.v

# The project's own target reports on the final layout: cell count,
# utilization, Vt mix, port-register skew, and the register-file port
# report (setup at SS, hold at FF, overflow over u_orf and the lanes)
target-reports: final-reports $(HANDOFF_DIR)/tenaya_npu_port_report.txt
	cat $(HANDOFF_DIR)/tenaya_npu_port_report.txt

# No control output unknown after reset, in four-state simulation
reset-check:
	tests/reset_x/run.sh

# The routed layout as sign-off judges it: legal placement and macros, a
# connected grid, no open, short or router marker, no negative slack in
# any mode or corner, and the crossings. An item that fails passes CI
# only when signoff/pending lists it (verdict OPEN).
layout-signoff: flow-ci
	signoff run $(SIGNOFF_CONFIG) -j 4 \
	    --only placement,macros,grid,routing,slack,crossings \
	    --out $(SIGNOFF_OUT)/layout

# The routed netlist against the RTL. A failed or undecided proof passes
# CI only while signoff/pending lists the key equivalence.
equivalence-ci: flow-ci
	if ! $(MAKE) equivalence; then \
	    if grep -q '^equivalence ' signoff/pending; then \
	        echo "equivalence: not proved; listed in signoff/pending"; \
	    else \
	        echo "equivalence: not proved"; exit 1; \
	    fi; \
	fi

# ============================================================================
# Sign-off
# ============================================================================

# Four cores keep the run within the machine's memory (about 36 GB at
# 96,000 cells). SIGNOFF_FLAGS takes --record (runs/signoff.csv) or
# --release.
SIGNOFF_FLAGS ?=

# Release 1.1, release 1.2 (the ECO glare_count, built on release 1.1's
# final database) and release 1.3 (spare cells on release 1.2's final
# database), then the ECOs' own checks. The sign-off runs go one after the
# other: side by side they would not fit in memory. All run even if one
# fails; the target fails if any does.
signoff: final eco-final spares-final
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 4 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full || status=1; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j 4 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/eco_full || status=1; \
	signoff run $(SPARES_SIGNOFF_CONFIG) -j 4 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/spares_full || status=1; \
	exit $$status
	$(MAKE) eco-checks spares-checks
