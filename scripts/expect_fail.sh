#!/bin/bash
# Run an own check on a bad input and require it to fail for the stated reason
#
# Usage: scripts/expect_fail.sh NAME PATTERN COMMAND [ARGUMENT...]
#
# Passes only when COMMAND exits non-zero and its output matches the extended regular expression
# PATTERN, so that a check that cannot run (a missing tool or file, a crash) is not taken for one
# that caught the bad input.

set -u

[ $# -ge 3 ] || { echo "expect_fail: FAIL: usage: expect_fail.sh NAME PATTERN COMMAND [ARGUMENT...]"; exit 1; }
name=$1
pattern=$2
shift 2

echo "expect_fail: $name: $*"
output=$("$@" 2>&1)
status=$?
echo "$output" | tail -n 5 | sed "s/^/expect_fail: $name: | /"
if [ $status -eq 0 ]; then
  echo "expect_fail: $name: FAIL: the check passed on its bad input"
  exit 1
fi
if ! echo "$output" | grep -Eq -- "$pattern"; then
  echo "expect_fail: $name: FAIL: the check exited with $status, but not with '$pattern'"
  exit 1
fi
echo "expect_fail: $name: PASS: the check failed on its bad input, as it should"
