#!/usr/bin/env bash
# ============================================================================
# signoff_steps.sh  The steps of 'make signoff', side by side where they can
# ============================================================================
# Called by the root Makefile's signoff target once the lane is routed and
# its views are written. The lane's sign-off and the change on the routed
# lane run beside the top's flow; once the top is routed, the top's sign-off
# and the reassembled top's sign-off run side by side, each after the own
# checks of its level. The 1.4 GHz grade's lane and top flows run beside
# all of this, and its top's sign-off follows once both grades are done.
# Each level's sign-off follows the lane run whose figures its levels check
# reads. Every step runs even when an earlier one failed, except those whose
# inputs could not be made, and the script fails if any step failed or did
# not run.
#
# Arguments: the step log folder. Environment: MAKE_CMD (the make command of
# the caller), BUILD_DIR, SIGNOFF_FLAGS (added to each sign-off run),
# SIDE_CORES (each run beside the top's flow) and PAIR_CORES (each of the
# two top-level runs).
set -u

logs=$1
mkdir -p "$logs"
rm -f "$logs"/*.rc "$logs"/*.log

# step NAME COMMAND...: COMMAND's output goes to NAME.log, its status to NAME.rc
step() {
  local name=$1; shift
  echo "[$(date -u +%H:%M:%S)] $name: $*"
  "$@" >"$logs/$name.log" 2>&1
  local rc=$?
  echo "$rc" >"$logs/$name.rc"
  echo "[$(date -u +%H:%M:%S)] $name: exit $rc, $(grep -a -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$logs/$name.log" | tail -1)"
  return "$rc"
}

flags=${SIGNOFF_FLAGS:-}
side=${SIDE_CORES:-4}
pair=${PAIR_CORES:-7}

# Both grades read the late change's source copy, so it is made once here
step grade_source $MAKE_CMD --no-print-directory grade-source
source_ok=$?

# 1.4 GHz grade flows: its lane, then its lane's sign-off beside its top's
# flow. A flow's results do not depend on what runs beside it, only on its
# thread count.
if [ "$source_ok" -eq 0 ]; then
  {
    if step grade_lane_flow $MAKE_CMD --no-print-directory grade-lane; then
      step grade_lane_signoff signoff run signoff/srp_lane_1g4.toml -j "$side" $flags \
        --out "$BUILD_DIR/signoff/srp_lane_1g4" &
      step grade_top_flow $MAKE_CMD --no-print-directory grade-views
      wait
    fi
  } &
  grade_branch=$!
fi

# Lane sign-off, then the change on the routed lane with its own sign-off
{
  step lane_signoff signoff run signoff/srp_lane.toml -j "$side" $flags \
    --out "$BUILD_DIR/signoff/srp_lane"
  step lane_eco_signoff $MAKE_CMD --no-print-directory eco-signoff \
    SIGNOFF_CORES="$side" SIGNOFF_FLAGS="$flags"
} &
lane_branch=$!

step top_flow $MAKE_CMD --no-print-directory top-final bumps
top_ok=$?
wait "$lane_branch"

if [ "$top_ok" -eq 0 ]; then
  # The reassembled top: the changed lane's views and the merged GDS
  if step eco_top $MAKE_CMD --no-print-directory eco-top; then
    {
      step own_checks_eco $MAKE_CMD --no-print-directory own-checks-eco
      step top_eco_signoff $MAKE_CMD --no-print-directory eco-top-signoff \
        SIGNOFF_CORES="$pair" SIGNOFF_FLAGS="$flags"
    } &
    eco_branch=$!
  fi
  step own_checks $MAKE_CMD --no-print-directory own-checks
  step top_signoff signoff run signoff/lashio_srp.toml -j "$pair" $flags \
    --out "$BUILD_DIR/signoff/lashio_srp"
  [ -n "${eco_branch:-}" ] && wait "$eco_branch"
fi

# The 1.4 GHz grade's own checks beside its top's sign-off, which reads its
# lane's run. The own checks compare the grade's LEF views with the
# 1.25 GHz ones.
[ -n "${grade_branch:-}" ] && wait "$grade_branch"
if [ "$(cat "$logs/grade_top_flow.rc" 2>/dev/null)" = 0 ] && [ "$top_ok" -eq 0 ]; then
  step top_views $MAKE_CMD --no-print-directory top-views
  step own_checks_1g4 $MAKE_CMD --no-print-directory own-checks-1g4 &
  grade_checks_branch=$!
  step grade_top_signoff signoff run signoff/lashio_srp_1g4.toml -j "$pair" $flags \
    --out "$BUILD_DIR/signoff/lashio_srp_1g4"
  wait "$grade_checks_branch"
fi

echo
echo "Steps of make signoff"
status=0
for name in grade_source top_flow lane_signoff lane_eco_signoff eco_top own_checks top_signoff \
    own_checks_eco top_eco_signoff grade_lane_flow grade_lane_signoff grade_top_flow \
    top_views own_checks_1g4 grade_top_signoff; do
  if [ -f "$logs/$name.rc" ]; then
    rc=$(cat "$logs/$name.rc")
    case $name in
      own_checks*)
        # The own checks' summary starts at its last heading; the bench run
        # inside them is no sign-off, so its verdict is not shown
        verdict=$(awk '/^Own checks$/ { pass = 0; fail = 0 }
          /^CHECK [^ ]+ PASS/ { pass++ } /^CHECK [^ ]+ FAIL/ { fail++ }
          END { printf "%d own checks passed, %d failed", pass, fail }' "$logs/$name.log") ;;
      *)
        verdict=$(grep -a -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$logs/$name.log" | tail -1) ;;
    esac
    if [ "$rc" = 0 ]; then echo "STEP $name PASS ${verdict}"; else echo "STEP $name FAIL exit $rc ${verdict}"; status=1; fi
  else
    echo "STEP $name FAIL did not run: an input could not be made"
    status=1
  fi
done
exit $status
