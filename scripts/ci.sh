#!/usr/bin/env bash
# ============================================================================
# ci.sh : integration checks of every level, side by side
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

# ------------------------------------------------------------------ steps
# Each level runs its steps in order in a group of its own, and the groups
# run side by side: the part and the two-lane derivative each build in
# their own folder, the derivative in a checkout of its release, and the
# grade reads the part's placement. A group writes one line a step to its
# list.
step() {
  local group=$1 name=$2
  shift 2
  local start=$SECONDS
  if "$@" > "$logs/$group-$name.log" 2>&1; then
    echo "PASS  $group $name ($((SECONDS - start)) s)" >> "$logs/$group.list"
  else
    echo "FAIL  $group $name ($((SECONDS - start)) s), last lines of $logs/$group-$name.log:" >> "$logs/$group.list"
    tail -n 15 "$logs/$group-$name.log" | sed 's/^/      /' >> "$logs/$group.list"
  fi
}

# The sign-off verdict of a partial run is PARTIAL or OPEN; FAIL and ERROR
# exit non-zero. Each level places its RTL from scratch, and the placement
# is proved against the RTL with the scan flops of the proof's copy taken
# as plain flops under scan_en at 0. Sign-off runs from this tree and is
# given the placed DEF by its path from here.
level_steps() {
  local level=$1 early_def=$2 build=build/$1
  local make="make LEVEL=$level"
  step "$level" function     signoff run "signoff/$level.toml" --only lock,design,bench,coverage,mutants \
                             --out "build/signoff/ci-function-$level"
  step "$level" place        $make place
  step "$level" floorplan    $make check-floorplan
  step "$level" reset-x      $make xcheck
  step "$level" loop         $make loop-check
  step "$level" gating       $make gating-check
  # The derivative's checkout has no crossing bench; its register block is
  # the same file as the part's
  if [ "$level" = ame ]; then
    step "$level" crossing   $make crossing-check
  fi
  step "$level" scan-shift   $make scan-sim
  # The part's flow brings the SLVT share to its target after the clock
  # tree and global route, so its placed design is not held to it here;
  # make signoff holds the routed layout to it
  if [ "$level" != ame ]; then
    step "$level" slvt-share $make check-slvt
  fi
  step "$level" own-faults   $make check-faults
  step "$level" early        signoff run "signoff/$level.toml" --early "$early_def" \
                             --out "build/signoff/ci-early-$level"
  step "$level" place-equiv  $make equiv CHECK_DEF="$build/detail_place.def" CHECKS="$build/checks_place"
  step "$level" place-regs   $make regs-netlist REGS_NETLIST="$build/checks/layout.v"
  step "$level" place-smoke  $make regs-netlist REGS_NETLIST="$build/checks/layout.v" REGS_TEST=smoke REGS_SEED=1
}

# The part also runs the integration gate on its placement
part_steps() {
  level_steps ame build/ame/detail_place.def
  step ame gate-faults make gate-faults
}

# The two-lane derivative of release 1.5, in a checkout of its commit: its
# sign-off design file is written first, and make's paths count from the
# checkout
derivative_steps() {
  step ame_2lane design make LEVEL=ame_2lane signoff-design
  level_steps ame_2lane build/derivative/build/ame_2lane/detail_place.def
}

# The 1.25 GHz grade is the part's layout under the grade's configuration
# (signoff/ame_1250.toml): its function group runs from that
# configuration, and its constraints are judged early on the part's
# placement once the part's group has built it
grade_steps() {
  step ame_1250 function signoff run signoff/ame_1250.toml --only lock,design,bench,coverage,mutants \
                         --out build/signoff/ci-function-ame_1250
  local waited=0
  until grep -q ' ame place ' "$logs/ame.list" 2>/dev/null; do
    sleep 10
    waited=$((waited + 10))
    if [ "$waited" -ge 3600 ]; then
      break
    fi
  done
  if grep -q '^PASS  ame place ' "$logs/ame.list" 2>/dev/null; then
    step ame_1250 early signoff run signoff/ame_1250.toml --early build/ame/detail_place.def \
                        --out build/signoff/ci-early-ame_1250
  else
    echo "FAIL  ame_1250 early: the part's placement was not built" >> "$logs/ame_1250.list"
  fi
}

# ------------------------------------------------------------------ run
part_steps &
derivative_steps &
grade_steps &
wait

cat "$logs"/ame.list "$logs"/ame_2lane.list "$logs"/ame_1250.list
passed=$(cat "$logs"/*.list | grep -c '^PASS')
failed=$(cat "$logs"/*.list | grep -c '^FAIL')
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 30 ]
