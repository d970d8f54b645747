#!/usr/bin/env bash
# ============================================================================
# ci.sh : integration checks, one line a step and a count
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

build=build/ame
logs=$build/ci
mkdir -p "$logs"
passed=0
failed=0

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $logs/$name.log:"
    tail -n 15 "$logs/$name.log" | sed 's/^/      /'
  fi
}

# The sign-off verdict of a partial run is PARTIAL or OPEN; FAIL and ERROR
# exit non-zero.
step function     signoff run signoff/ame.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function
step place        make place
step gate-faults  make gate-faults
step floorplan    make check-floorplan
step reset-x      make xcheck
step loop         make loop-check
step gating       make gating-check
step scan-shift   make scan-sim
step slvt-share   make check-slvt
step own-faults   make check-faults
step early        signoff run signoff/ame.toml --early $build/detail_place.def --out build/signoff/ci-early

# The 1.25 GHz grade of release 1.3, in a checkout of its commit: its own
# synthesis and placement, with its constraints judged early
step grade-place     make GRADE=1250 place
step grade-floorplan make GRADE=1250 check-floorplan
step grade-slvt      make GRADE=1250 check-slvt
step grade-early     make GRADE=1250 early

# The placements above are proved against the RTL, with the scan flops of
# the proof's copy taken as plain flops under scan_en at 0; the grade's
# paths count from its checkout
step place-equiv  make equiv CHECK_DEF=$build/detail_place.def CHECKS=$build/checks_place
step grade-equiv  make GRADE=1250 equiv CHECK_DEF=build/ame_1250/detail_place.def CHECKS=build/ame_1250/checks_place

# The layout of release 1.4 to GDS, its routed netlist proved, and the
# register test on it and on release 1.1's, which release 1.2 built again
# from its commit; the placement above runs the register and smoke tests in
# the simulator.
step layout         make layout
step equivalence    make equiv CHECK_DEF=$build/final.def CHECKS=$build/checks_final
step routed-regs    make regs-routed
step place-regs     make regs-netlist REGS_NETLIST=$build/checks/layout.v
step place-smoke    make regs-netlist REGS_NETLIST=$build/checks/layout.v REGS_TEST=smoke REGS_SEED=1

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
