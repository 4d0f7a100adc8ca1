#!/usr/bin/env bash
# ============================================================================
# own_check.sh : run one project check, honouring signoff/pending
# ============================================================================
# Usage: scripts/own_check.sh KEY COMMAND...
# A failing check passes CI only while KEY is listed in signoff/pending.
set -uo pipefail
key=$1
shift
log=build/checks/$key.log
mkdir -p build/checks

# The log's last lines are shown under the check's key, so that a passing
# check's expected failures (its spoiled inputs) don't read as another's.
if "$@" >"$log" 2>&1; then
  tail -3 "$log" | sed "s/^/  $key| /"
  echo "CHECK PASS $key"
  echo "pass $key" >>build/checks/summary
  exit 0
fi
tail -15 "$log" | sed "s/^/  $key| /"
if grep -q "^$key[[:space:]]" signoff/pending 2>/dev/null; then
  echo "CHECK OPEN $key (listed in signoff/pending)"
  echo "open $key" >>build/checks/summary
  exit 0
fi
echo "CHECK FAIL $key"
echo "fail $key" >>build/checks/summary
exit 1
