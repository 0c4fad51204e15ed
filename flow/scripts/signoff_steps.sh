#!/usr/bin/env bash
# Builds both levels to GDS with their timing ECOs, runs sign-off on each and the project's own checks,
# then builds B0 at both levels, signs it off and compares its layers with A0.
# Keeps going after a failure and prints one tally line; the failures are the next work.
set -u
cd "$(dirname "$0")/../.."
mkdir -p build/check
steps=()

# Each step writes build/check/signoff_NAME.log and, once done, build/check/signoff_NAME.status.
step() {
  local name=$1
  shift
  steps+=("$name")
  echo "=== $name: $*"
  local started=$SECONDS
  if "$@" > "build/check/signoff_$name.log" 2>&1; then
    echo "passed $((SECONDS - started))" > "build/check/signoff_$name.status"
  else
    echo "FAILED $((SECONDS - started))" > "build/check/signoff_$name.status"
  fi
  echo "--- $name $(cat "build/check/signoff_$name.status") s"
}

# Steps that run beside the main line are listed first and run in a subshell.
beside() {
  steps+=("$@")
}

rm -f build/check/signoff_*.status

# Thread counts are fixed, so that a run repeats exactly. The top's synthesis, floorplan and
# placement need only the placed quadrant, so they run beside the quadrant's clock tree
# (8 + 6 threads); the quadrant's routing then takes 14. The top's tree, routing and final
# report need only the routed quadrant's views before its ECO, so they run beside the
# quadrant's ECO. The quadrant's sign-off, its checks and its B0 run beside the top's ECO,
# and the top's B0 beside the top's sign-off. Each detailed router takes 17 to 24 GB, so
# the flow's ROUTER_LOCK lets only one run at a time and the other steps wait for it. The
# memory in use is logged every minute.
ALONE=14
BESIDE=12

while true; do
  echo "$(date +%H:%M:%S) $(free -m | awk '/^Mem:/ {print $3}') MB used"
  sleep 60
done > build/check/signoff_memory.log 2>&1 &
memory_pid=$!

# Quadrant, with the top's first stages beside it once the quadrant is placed
step quad_place make quad-place QUAD_CORES=8
beside top_place
(step top_place make top-place TOP_CORES=6 > /dev/null) &
top_place_pid=$!
step quad_cts make quad-cts QUAD_CORES=8
wait $top_place_pid
step quad_build make quad-final quad-views QUAD_CORES=$ALONE

# The top's build beside the quadrant's ECO
beside top_build
(step top_build make top-final TOP_CORES=$BESIDE > /dev/null) &
top_build_pid=$!
step quad_eco make quad-eco QUAD_CORES=$ALONE

# Quadrant sign-off, checks and B0 beside the top's ECO
beside quad_signoff quad_scan_shift quad_xcheck quad_targets
(
  step quad_signoff signoff run signoff/aff_quad.toml
  step quad_scan_shift make scan-shift-quad
  step quad_xcheck make xcheck-quad
  step quad_targets make targets-quad
) > build/check/signoff_quad_checks.out 2>&1 &
quad_checks_pid=$!
beside b0_quad b0_quad_signoff
(
  step b0_quad make b0-quad B0_CORES=$BESIDE
  step b0_quad_signoff signoff run signoff/aff_quad_b0.toml
) > build/check/signoff_b0_quad.out 2>&1 &
b0_quad_pid=$!

wait $top_build_pid
step top_eco make top-eco TOP_CORES=$BESIDE
wait $quad_checks_pid
cat build/check/signoff_quad_checks.out
wait $b0_quad_pid
cat build/check/signoff_b0_quad.out

# Top sign-off and checks beside the top's B0. The layer comparison reads only the GDS,
# so it runs beside the B0 sign-off.
beside top_signoff top_scan_shift top_xcheck top_targets flat_timing
(
  step top_signoff signoff run signoff/aff_top.toml
  step top_scan_shift make scan-shift-top
  step top_xcheck make xcheck-top
  step top_targets make targets-top
  step flat_timing make flat-timing
) > build/check/signoff_top_checks.out 2>&1 &
top_checks_pid=$!

step b0_top make b0-top B0_CORES=$ALONE
beside layer_compare
(step layer_compare make layer-compare > /dev/null) &
layer_compare_pid=$!
step b0_top_signoff signoff run signoff/aff_top_b0.toml
wait $layer_compare_pid
wait $top_checks_pid
cat build/check/signoff_top_checks.out
kill $memory_pid

# Tally
passed=0
failures=()
for name in "${steps[@]}"; do
  if [ -f "build/check/signoff_$name.status" ] && grep -q '^passed' "build/check/signoff_$name.status"; then
    passed=$((passed + 1))
  else
    failures+=("$name")
    echo "--- $name failed or did not run; last lines of build/check/signoff_$name.log:"
    tail -n 8 "build/check/signoff_$name.log" 2>/dev/null
  fi
done
echo
[ ${#failures[@]} -gt 0 ] && echo "failed steps: ${failures[*]}"
echo "$passed passed, ${#failures[@]} failed"
[ ${#failures[@]} -eq 0 ]
