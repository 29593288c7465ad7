#!/bin/bash
# make signoff: every level to GDS and signed off, then the late change (the ECO's stash and the
# top with it, from the patched copy). Called by the Makefile with MAKE, SIGNOFF and JOBS set.
#
# Order, with no two make processes over the same rules at once (content-hash files are
# written by each make that visits them):
#   1. make views-slice and make views-stash side by side (two separate levels); the slice's
#      sign-off starts as soon as its views are written
#   2. the stash's sign-off beside one make -k -j2 final-top eco-views (the top and the ECO's
#      stages in one make process, which visits each shared rule once)
#   3. the top's sign-off, once the slice's and the stash's have ended (its levels check reads
#      their report.json), then the project's checks of the frozen design on those databases
#      (make measure, scan-shift, flat-timing), beside make eco-signoff (the ECO top, then the
#      slice, the ECO stash and the ECO top signed off from the patched copy), then the
#      patched bench (make eco-sim, whose workload log make eco-measure reads) and
#      make eco-measure
#   4. once both have ended, make eco-flat-timing, which reads the top's and the ECO's
#      sign-offs
# make xcheck reads the RTL only and runs beside step 1.
# With RECORD set, every sign-off runs with --record and renews its rows of runs/signoff.csv
# (the ECO's rows through make eco-signoff); the sign-offs of the main checkout never run at
# the same time but the top's, whose rows the ECO's copy-back leaves alone.
# Every step that can run is run; the script exits 1 if a build, a sign-off or a check failed
# (a missing status counts as a failure). SIGNOFF OPEN exits 0, as the command itself does.
set -u
MAKE=${MAKE:-make}
SIGNOFF=${SIGNOFF:-signoff}
JOBS=${JOBS:-4}
RECORD=${RECORD:-}
OUT=build/signoff
LOGS=$OUT/logs

mkdir -p "$LOGS"
rm -f "$LOGS"/*.status

stamp() { echo "signoff-all: $(date -u +%H:%M:%S) $*"; }

# $1 name, rest: command; writes LOGS/name.status with the exit code
step() {
  local name=$1
  shift
  stamp "$name started"
  "$@" > "$LOGS/$name.log" 2>&1
  local rc=$?
  echo "$rc" > "$LOGS/$name.status"
  stamp "$name ended, exit $rc: $(tail -1 "$LOGS/$name.log")"
  return "$rc"
}

ok() { [ -f "$LOGS/$1.status" ] && [ "$(cat "$LOGS/$1.status")" = 0 ]; }

signoff_level() { "$SIGNOFF" run "signoff/$1.toml" -j "$JOBS" --out "$OUT/$1" ${RECORD:+--record}; }

# 1. the partitions
( step views-slice "$MAKE" views-slice && step signoff-mpt_slice signoff_level mpt_slice ) &
slice_pid=$!
step xcheck "$MAKE" xcheck &
xcheck_pid=$!
step views-stash "$MAKE" views-stash
wait "$slice_pid"
wait "$xcheck_pid"

# 2. the stash's sign-off beside the top and the ECO's stages
stash_pid=
if ok views-stash; then
  step signoff-mpt_stash signoff_level mpt_stash &
  stash_pid=$!
fi
if ok views-slice && ok views-stash; then
  step build-top-eco "$MAKE" -k -j2 final-top eco-views
  # which of the two ended: a second make of each reruns nothing that was built
  step final-top "$MAKE" final-top
  step eco-views "$MAKE" eco-views
fi
[ -n "$stash_pid" ] && wait "$stash_pid"

# 3. the top's sign-off and the frozen design's checks, beside the ECO's sign-off and checks
top_pid=
if ok final-top && ok signoff-mpt_slice && ok signoff-mpt_stash; then
  ( step signoff-mpt_top signoff_level mpt_top
    step measure "$MAKE" measure
    step scan-shift "$MAKE" scan-shift
    step flat-timing "$MAKE" flat-timing ) &
  top_pid=$!
fi
if ok final-top && ok eco-views; then
  step eco-signoff "$MAKE" eco-signoff SIGNOFF_RECORD="$RECORD"
  step eco-sim "$MAKE" eco-sim && step eco-measure "$MAKE" eco-measure
fi
[ -n "$top_pid" ] && wait "$top_pid"

# 4. flat timing with the ECO's stash
if ok signoff-mpt_top && ok eco-signoff; then
  step eco-flat-timing "$MAKE" eco-flat-timing
fi

failed=0
for name in xcheck views-slice views-stash signoff-mpt_slice signoff-mpt_stash final-top eco-views \
  signoff-mpt_top measure scan-shift flat-timing eco-signoff eco-sim eco-measure eco-flat-timing; do
  if ok "$name"; then
    stamp "$name: pass"
  else
    stamp "$name: FAIL (build/signoff/logs/$name.log)"
    failed=1
  fi
done
for level in mpt_slice mpt_stash mpt_top; do
  [ -f "$OUT/$level/report.json" ] && stamp "$level: $(tail -1 "$LOGS/signoff-$level.log")"
done
exit "$failed"
