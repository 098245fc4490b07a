#!/bin/bash
# Own timing check on the final database
#
# Usage: scripts/sta_check.sh SCRIPT CORNERS ODB [SPEF [SDC]]
#
# Runs SCRIPT in one OpenROAD session for each corner in CORNERS (SS, TT, FF) and each mode (func,
# shift). SPEF defaults to the one that the flow wrote next to ODB, and SDC is sourced after the
# mode's constraints. Session logs go to build/signoff/NAME.

set -u

[ $# -ge 3 ] || { echo "sta_check: FAIL: usage: sta_check.sh SCRIPT CORNERS ODB [SPEF [SDC]]"; exit 1; }
root=$(cd "$(dirname "$0")/.." && pwd)
script=$(realpath -e "$1") || { echo "sta_check: FAIL: no script $1"; exit 1; }
name=$(basename "$script" .tcl)
corners=$2
odb=$3
spef=${4:-${odb%.odb}.spef}
sdc=${5:-}

# Check the inputs
for file in "$odb" "$spef" $sdc; do
  [ -f "$file" ] || { echo "$name: FAIL: no file $file"; exit 1; }
done
[ -n "$corners" ] || { echo "$name: FAIL: no corners given"; exit 1; }
[ -n "${FLOW_HOME:-}" ] || { echo "$name: FAIL: FLOW_HOME is not set"; exit 1; }
odb=$(realpath "$odb")
spef=$(realpath "$spef")
[ -z "$sdc" ] || sdc=$(realpath "$sdc")
variant=main
[ -z "$sdc" ] || variant=$(basename "$sdc" .sdc)
work=${FDE_CHECK_WORK:-$root/build/signoff/$name}
echo "$name: $odb with $spef${sdc:+ and $sdc}, logs in $work/logs/asap7/fde/$variant"

# Run each corner and mode in its own session
# A session ends with its own verdict line, so one that stops without it has failed to run.
logs=$work/logs/asap7/fde/$variant
failed=()
sessions=0
for corner in $corners; do
  for mode in func shift; do
    sessions=$((sessions + 1))
    log=$logs/${corner}_$mode.log
    rm -f "$log"
    timeout 20m make --no-print-directory -C "$root" -f "$FLOW_HOME/Makefile" DESIGN_CONFIG=flow/config.mk \
      WORK_HOME="$work" FLOW_VARIANT=$variant NUM_CORES=4 OPENROAD_EXE="$(command -v openroad)" \
      run RUN_SCRIPT="$script" RUN_LOG_NAME_STEM=${corner}_$mode \
      FDE_CHECK_CORNER=$corner FDE_CHECK_MODE=$mode FDE_CHECK_ODB="$odb" FDE_CHECK_SPEF="$spef" \
      FDE_CHECK_SDC="$sdc" 2>&1 | grep --line-buffered -E "^($name:|Error|\[ERROR)"
    status=${PIPESTATUS[0]}
    verdict=$(grep -E "^$name: $corner $mode: (ok|FAIL)" "$log" 2> /dev/null | tail -n 1)
    if [ $status -eq 124 ]; then
      echo "$name: $corner $mode: FAIL: the session timed out after 20 minutes"
    elif [ -z "$verdict" ]; then
      echo "$name: $corner $mode: FAIL: the session stopped with status $status before its verdict"
    elif [ $status -ne 0 ] && [[ $verdict != *FAIL* ]]; then
      echo "$name: $corner $mode: FAIL: the session ended with status $status"
    fi
    if [ $status -ne 0 ] || [[ $verdict != "$name: $corner $mode: ok"* ]]; then
      failed+=("$corner $mode")
    fi
  done
done

if [ ${#failed[@]} -eq 0 ]; then
  echo "$name: PASS in all $sessions corners and modes"
  exit 0
fi
list=$(printf ", %s" "${failed[@]}")
echo "$name: FAIL in ${#failed[@]} of $sessions corners and modes (${list:2})"
exit 1
