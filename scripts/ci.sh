#!/usr/bin/env bash
# Landing checks, each a make target, with a count of those that passed

cd "$(dirname "$0")/.."
mkdir -p build/tnr build/ci

passed=0
failed=0
failures=""

for step in lint prove function-checks random-start random-start-b lp-random-start wide-random-start \
  function-checks-c random-start-c random-start-c-fault random-start-rule random-start-rule-b four-state-c \
  full-size full-size-b lp-full-size wide-full-size full-size-c place own-checks equiv early check-floorplan \
  fast-place fast-equiv fast-early fast-check-floorplan \
  compact-place compact-equiv compact-early compact-check-floorplan \
  lp-place lp-equiv lp-early lp-check-floorplan \
  wide-place wide-equiv wide-early wide-check-floorplan; do
  echo "=== $step"
  start=$(date +%s)
  if make --no-print-directory "$step" > "build/ci/$step.log" 2>&1; then
    passed=$((passed + 1))
    verdict=PASS
  else
    failed=$((failed + 1))
    failures="$failures $step"
    verdict=FAIL
  fi
  tail -n 15 "build/ci/$step.log"
  echo "=== $step $verdict in $(( $(date +%s) - start )) s"
done

if [ -n "$failures" ]; then
  echo "failed steps:$failures"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
