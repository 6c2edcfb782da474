#!/usr/bin/env bash
# ============================================================================
# own_checks.sh   Own checks, each counted as passed, open or failed
# ============================================================================

set -uo pipefail

passed=0
open=0
failed=0

# A failing check whose make target starts a row of signoff/pending is
# open, as sign-off treats its own pending rows. Any other failure fails.
for target in "$@"; do
  echo "==== $target"
  if make --no-print-directory "$target"; then
    echo "==== pass  $target"
    passed=$((passed + 1))
  elif grep -q "^$target\b" signoff/pending 2>/dev/null; then
    echo "==== open  $target: $(grep "^$target\b" signoff/pending)"
    open=$((open + 1))
  else
    echo "==== FAIL  $target"
    failed=$((failed + 1))
  fi
done

echo "OWN CHECKS: $passed passed, $open open, $failed failed"
[ "$failed" -eq 0 ]
