#!/usr/bin/env bash
# Builds both levels to GDS with their timing ECOs, runs sign-off on each and the project's own checks.
# Keeps going after a failure and prints one tally line; the failures are the next work.
set -u
cd "$(dirname "$0")/../.."
mkdir -p build/check
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local started=$SECONDS
  if "$@" > "build/check/signoff_$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name passed in $((SECONDS - started)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name FAILED in $((SECONDS - started)) s; last lines of build/check/signoff_$name.log:"
  fi
  tail -n 8 "build/check/signoff_$name.log"
}

# Thread counts are fixed, so that a run repeats exactly. The top's synthesis, floorplan
# and placement need only the placed quadrant, so they run beside the quadrant's clock
# tree and routing (8 + 6 threads); every later stage runs alone on 14 of the 15 cores.
ALONE=14

# Quadrant, with the top's first stages beside it once the quadrant is placed
step quad_place make quad-place QUAD_CORES=8
make top-place TOP_CORES=6 > build/check/signoff_top_place_background.log 2>&1 &
top_place_pid=$!
step quad_build make quad-final quad-views QUAD_CORES=8
step quad_eco make quad-eco QUAD_CORES=$ALONE
step quad_signoff signoff run signoff/aff_quad.toml
step quad_scan_shift make scan-shift-quad
step quad_xcheck make xcheck-quad
step quad_targets make targets-quad

# Top, with the quadrant's routed views
step top_place wait $top_place_pid
tail -n 8 build/check/signoff_top_place_background.log
step top_build make top-gds TOP_CORES=$ALONE
step top_eco make top-eco TOP_CORES=$ALONE
step top_signoff signoff run signoff/aff_top.toml
step top_scan_shift make scan-shift-top
step top_xcheck make xcheck-top
step top_targets make targets-top
step flat_timing make flat-timing

echo
[ ${#failures[@]} -gt 0 ] && echo "failed steps: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
