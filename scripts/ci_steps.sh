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
  # A step listed in signoff/pending as ci-step-NAME is open: its failure is
  # printed with the row's reason and does not fail CI, and a listed step
  # that passes fails, so that the row is removed
  listed=$(grep -m1 "^ci-step-$step " signoff/pending 2>/dev/null)
  if make --no-print-directory "$step" > "$log" 2>&1; then
    if [ -n "$listed" ]; then
      verdict=FAIL
      failed=$((failed + 1))
      echo "      ci-step-$step passes but stands in signoff/pending" >> "$log"
    else
      verdict=PASS
      passed=$((passed + 1))
    fi
  elif [ -n "$listed" ]; then
    verdict=OPEN
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  line=$(printf '%-4s %-22s %5ds  %s' "$verdict" "$step" $((SECONDS - start)) "$log")
  echo "$line" | tee -a "$summary"
  if [ "$verdict" = OPEN ]; then
    echo "      listed: $listed"
  fi
  if [ "$verdict" != PASS ]; then
    tail -n 15 "$log" | sed 's/^/      /'
  fi
done

echo "steps: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
