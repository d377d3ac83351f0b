# =============================================================================
# ci.mk : the steps of make ci, side by side where they fit
# =============================================================================

# make ci runs this file with -j, so each step starts as soon as the steps
# that it needs have ended. A step builds its targets of the Makefile one
# after the other, in a make of its own with -j1. Two steps then never
# build the same file, and each tool keeps the thread count that its own
# script sets. make warns '-j1 forced in submake' once a step because of
# this. tools/ci_step.py prints a step's output whole when it ends, then
# 'ci: STEP N s' with its peak memory, and passes its exit status on.
# With --keep-going the steps that do not need a failed one still run,
# and make ci fails.
#
# Minutes and peak memory of each step's targets in ci_10, which ran them
# one after the other (commit ae8d602, 71.5 min, beside other work that
# kept the machine's load at 12 of 15 cores):
#
#   step                 min  peak GB  threads here
#   eco-registers        9.6      3.4  8
#   eco-flow             2.6      2.0  8
#   eco-layout-signoff  14.6     20.5  4
#   layout-signoff      14.5     17.9  4
#   route                3.6      2.9  8
#   place                0.9      1.1  8
#   function             5.4      4.6  6 (pinned below)
#   tests                3.3      2.1  4
#   eco-tests            3.8      2.4  4
#   placed-checks        3.2      5.7  6 (pinned below)
#   routed-checks        6.1      2.6  4
#   eco-checks           3.5      2.6  6
#   spares               7.3      2.6  8 (commit 18aada4, alone)
#   revision-synth       0.3      0.7  8 (ci_12, commit a9ce30f)
#   revision             1.3      2.5  8 (ci_12)
#
# function and early ran on all 15 cores in ci_10. On the six cores that
# they get here, side by side, they took 9.5 and 5.3 min, with the same
# items, notes and figures; both are off the critical path.
#
# The critical path is release 1.2's: the register proofs, which read only
# the two synthesized netlists and so run beside release 1.1's flow, then
# the ECO stages on release 1.1's routed layout, then the ECO's layout
# sign-off run, about 27 min in all (27.2 min in ci_12). Release 1.1's
# layout sign-off run goes beside it. The peaks of the two sign-off runs add up to 38 GB of
# the machine's 48 GB.

STEP    := tools/ci_step.py
TARGETS := $(MAKE) -f Makefile -j1

# signoff's -j defaults to every core that the process may run on, and the
# function and early targets give none. taskset gives those two runs six
# cores (of 0 to 14), so that they repeat from run to run.
SIX_CORES := taskset --cpu-list 9-14

# Steps off the critical path leave the cores to it
BACKGROUND := nice -n 10

# Minutes since make ci started, printed when each step starts
export CI_START := $(shell date +%s)

.PHONY: ci ci-function ci-tests ci-eco-source ci-eco-tests ci-synth ci-place \
        ci-placed-checks ci-route ci-layout-signoff ci-routed-checks ci-eco-synth \
        ci-eco-registers ci-eco-flow ci-eco-layout-signoff ci-eco-checks ci-spares \
        ci-revision-synth ci-revision

ci: ci-function ci-tests ci-eco-tests \
    ci-placed-checks ci-layout-signoff ci-routed-checks \
    ci-eco-layout-signoff ci-eco-checks \
    ci-spares ci-revision

# =============================================================================
# Function: simulation of the RTL, beside the layout flow
# =============================================================================

# Sign-off's lock, design, bench, coverage and mutant checks
ci-function:
	$(SIX_CORES) $(BACKGROUND) $(STEP) function $(TARGETS) function

# Model tests, schedule and case checks, unit benches, the testbench, the
# reset check and the scripts' tests
ci-tests:
	$(BACKGROUND) $(STEP) tests $(TARGETS) test reset-check script-test

# Release 1.2: the patched copy of the sources, and its tests and benches
ci-eco-source:
	$(STEP) eco-source $(TARGETS) eco-source

ci-eco-tests: ci-eco-source
	$(BACKGROUND) $(STEP) eco-tests $(TARGETS) eco-test

# =============================================================================
# Release 1.1: the flow through detailed routing, and its checks
# =============================================================================

ci-synth:
	$(STEP) synth $(TARGETS) synth

# Floorplan, power grid, scan swap and placement
ci-place: ci-synth
	$(STEP) place $(TARGETS) place

# signoff run --early and the floorplan check, beside the clock tree and
# routing
ci-placed-checks: ci-place
	$(SIX_CORES) $(BACKGROUND) $(STEP) placed-checks $(TARGETS) early layout-check

# Clock tree, routing and the ECO stage, which writes final.def and final.v
ci-route: ci-place
	$(STEP) route $(TARGETS) flow-ci

ci-layout-signoff: ci-route
	$(STEP) layout-signoff $(TARGETS) layout-signoff

# Scan flush, target reports and eqcheck of the routed netlist
ci-routed-checks: ci-route
	$(BACKGROUND) $(STEP) routed-checks $(TARGETS) scan-flush target-reports equivalence-ci

# =============================================================================
# Release 1.2: the ECO glare_count on release 1.1's final database
# =============================================================================

ci-eco-synth: ci-eco-source
	$(STEP) eco-synth $(TARGETS) eco-synth

# The registers whose next state the ECO changes. The proofs read the two
# synthesized netlists and no layout, so they run beside release 1.1's
# flow instead of after it.
ci-eco-registers: ci-synth ci-eco-synth
	$(STEP) eco-registers $(TARGETS) eco-registers

# The ECO stages through eco_final, the figures and the frozen list
ci-eco-flow: ci-route ci-eco-registers
	$(STEP) eco-flow $(TARGETS) eco-flow-ci eco-frozen-check

ci-eco-layout-signoff: ci-eco-flow
	$(STEP) eco-layout-signoff $(TARGETS) eco-layout-signoff

# Scan flush, reset check and eqcheck of the ECO's final netlist. They
# wait for release 1.1's sign-off run as well: while both sign-off runs
# go, only the spare stages run beside them, so that the peaks added up
# stay at 41 GB.
ci-eco-checks: ci-eco-flow ci-layout-signoff
	$(BACKGROUND) $(STEP) eco-checks $(TARGETS) eco-scan-flush eco-reset-check eco-equivalence

# =============================================================================
# Release 1.3: spare cells on release 1.2's routed layout
# =============================================================================

# spares-ci (tools/spares_checks.mk) reads release 1.2's final layout and
# synthesis, so it waits for the ECO stages. It holds no layout sign-off
# run: a third beside the two above would not fit in memory.
ci-spares: ci-eco-flow
	$(STEP) spares $(TARGETS) spares-ci

# =============================================================================
# Release 1.3.1: the metal-only revision on release 1.3's final layout
# =============================================================================

# The revision's patched copy and its synthesis read only sources, so they
# run beside release 1.1's flow.
ci-revision-synth:
	$(STEP) revision-synth $(TARGETS) revision-source revision-synth

# The revision's stages through the final netlist, its change report and
# eqcheck, once release 1.3's final layout is there
ci-revision: ci-spares ci-revision-synth
	$(STEP) revision $(TARGETS) revision-ci
