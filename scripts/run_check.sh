#!/bin/sh
# ============================================================================
# run_check.sh  Runs one own check and prints its result
# ============================================================================

# A check passes only with exit status 0 and CHECK lines that all say PASS,
# so a crash, a time-out or a missing result line is a failure. With
# --expect-fail the run shows a bad input, and passes only when the check
# rejects it on its merits rather than because it could not run.

expect=pass
if [ "$1" = "--expect-fail" ]; then
  expect=fail
  shift
fi
name=$1
limit=$2
log=$3
shift 3
result="${log%.log}.result"

mkdir -p "$(dirname "$log")"
rm -f "$result"
started=$(date +%s)
timeout "$limit" "$@" >"$log" 2>&1
status=$?
seconds=$(( $(date +%s) - started ))

lines=$(grep '^CHECK ' "$log")
if [ $status -eq 124 ]; then
  lines="CHECK $name FAIL cannot run: time-out after $limit s, see $log"
elif [ -z "$lines" ]; then
  lines="CHECK $name FAIL cannot run: exit $status without a result, see $log"
elif [ $status -ne 0 ] && ! echo "$lines" | grep -q ' FAIL '; then
  lines="$lines
CHECK $name FAIL cannot run: exit $status after a passing result, see $log"
fi

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
if [ $expect = pass ]; then
  echo "$lines" | tee "$result"
  echo "  ($name took ${seconds} s, log $log)"
  echo "$lines" | grep -q ' FAIL ' && exit 1
  exit 0
fi

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------
echo "$lines" | sed 's/^CHECK /  bad input gave: /'
if echo "$lines" | grep ' FAIL ' | grep -vq 'cannot run'; then
  echo "CHECK $name PASS bad input rejected in ${seconds} s" | tee "$result"
  exit 0
fi
echo "CHECK $name FAIL bad input not rejected on its merits, see $log" | tee "$result"
exit 1
