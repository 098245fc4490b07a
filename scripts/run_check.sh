#!/bin/bash
# Own check with pending list
#
# Usage: scripts/run_check.sh NAME COMMAND [ARGUMENT...]
#
# A failing check passes as OPEN only while signoff/pending (or FDE_PENDING) has a row for NAME.
# A passing check that still has a row fails, so that the row is removed.

set -u

[ $# -ge 2 ] || { echo "run_check: FAIL: usage: run_check.sh NAME COMMAND [ARGUMENT...]"; exit 1; }
name=$1
shift
root=$(cd "$(dirname "$0")/.." && pwd)
pending=${FDE_PENDING:-$root/signoff/pending}

# Find the pending row of this check
reason=""
listed=0
if [ -f "$pending" ]; then
  row=$(grep -E "^${name}([[:space:]]|$)" "$pending" | head -n 1)
  if [ -n "$row" ]; then
    listed=1
    reason=$(echo "$row" | sed -E "s/^${name}[[:space:]]*//")
  fi
fi

# Run the check
echo "run_check: $name: $*"
"$@"
status=$?

if [ $status -eq 0 ] && [ $listed -eq 0 ]; then
  echo "run_check: $name PASS"
  exit 0
fi
if [ $status -eq 0 ]; then
  echo "run_check: $name FAIL: passes, but $pending still lists it"
  exit 1
fi
if [ $listed -eq 1 ]; then
  echo "run_check: $name OPEN: ${reason:-no reason given}"
  exit 0
fi
echo "run_check: $name FAIL (exit $status)"
exit 1
