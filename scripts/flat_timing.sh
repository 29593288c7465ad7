#!/bin/bash
# usage: scripts/flat_timing.sh [placed stage] [build folder]
# Levels without a routed netlist (build/LEVEL/final.v) are timed from the placed stage, with
# netlists and parasitics that this script writes from their databases.
set -u

stage=${1:-5_place}
out=${2:-build/flat}
levels="mpt_slice mpt_stash mpt_top"

fail() {
  echo "flat: $*"
  echo "FLAT TIMING ERROR"
  exit 1
}

for tool in sta openroad; do
  command -v $tool > /dev/null || fail "$tool is not on the PATH"
done
test -n "${FLOW_HOME:-}" || fail "FLOW_HOME is not set, so the kit's Liberty cannot be found"
for file in scripts/flat_timing.tcl scripts/flat_netlist.tcl constraints/mpt_top.func.sdc; do
  test -f $file || fail "missing $file"
done
placed=${FLAT_PLACED:-$out/placed}
mkdir -p $out $placed

# placed netlists and estimated parasitics, for the levels that are not routed yet
start=$SECONDS
pids=
for level in $levels; do
  test -f build/$level/final.v && continue
  test -f build/$level/$stage.odb || fail "missing build/$level/final.v and build/$level/$stage.odb"
  blocks=
  if [ $level = mpt_top ]; then
    blocks="build/mpt_slice/mpt_slice.lib build/mpt_stash/mpt_stash.lib"
    for file in $blocks; do
      test -f $file || fail "missing $file, which the top's database needs to be read"
    done
  fi
  env FLOW_ROOT=$PWD FLOW_HOME=$FLOW_HOME FLOW_BLOCK_LIBS="$blocks" FLAT_LEVEL=$level FLAT_DIR=$placed FLAT_DB=build/$level/$stage.odb \
    openroad -no_init -no_splash -threads 1 -exit scripts/flat_netlist.tcl > $placed/$level.log 2>&1 &
  pids="$pids $!"
done
for pid in $pids; do
  wait $pid || fail "cannot write a placed netlist, see $placed/*.log"
done
[ -n "$pids" ] && echo "flat: placed netlists and parasitics in $((SECONDS - start)) s"

# one session for each corner, so that no clock takes another corner's latency
start=$SECONDS
for corner in SS FF; do
  env FLAT_CORNER=$corner FLAT_OUT=$out FLAT_PLACED=$placed FLAT_ROOT=$PWD \
    sta -no_init -no_splash -exit scripts/flat_timing.tcl > $out/$corner.log 2>&1 &
  eval "pid_$corner=$!"
done
wait $pid_SS
wait $pid_FF
echo "flat: both corners in $((SECONDS - start)) s"

verdicts=
for corner in SS FF; do
  test -f $out/$corner/flat.txt || fail "no report from the $corner session, see $out/$corner.log"
  cat $out/$corner/flat.txt
  echo
  verdict=$(grep '^FLAT TIMING' $out/$corner/flat.txt | tail -1)
  [ -n "$verdict" ] || { tail -20 $out/$corner.log; fail "the $corner session ended without a verdict"; }
  verdicts="$verdicts $corner:${verdict#FLAT TIMING }"
done
echo "flat:$verdicts"
case "$verdicts" in
  *ERROR*) echo "FLAT TIMING ERROR"; exit 1 ;;
  " SS:PASS FF:PASS") echo "FLAT TIMING PASS" ;;
  *ESTIMATE*) echo "FLAT TIMING ESTIMATE"; exit 1 ;;
  *) echo "FLAT TIMING FAIL"; exit 1 ;;
esac
