#!/usr/bin/env bash
# =============================================================================
# ci_steps.sh : run make targets one by one and count them
# =============================================================================

set -u
mkdir -p build/ci
summary=build/ci/steps.txt
: > "$summary"
passed=0
failed=0

for step in "$@"; do
  log=build/ci/$step.log
  start=$SECONDS
  if make --no-print-directory "$step" > "$log" 2>&1; then
    verdict=PASS
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  line=$(printf '%-4s %-22s %5ds  %s' "$verdict" "$step" $((SECONDS - start)) "$log")
  echo "$line" | tee -a "$summary"
  if [ "$verdict" = FAIL ]; then
    tail -n 15 "$log" | sed 's/^/      /'
  fi
done

echo "steps: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
