#!/bin/bash
# usage: scripts/scan_shift.sh [stage] [build folder]
# SCAN_BREAK=LEVEL:FIRST,SECOND swaps the scan inputs of two flops on chain 0 of LEVEL in the
# netlist copy, for the check's own failing run.
set -u

stage=${1:-5_place}
out=${2:-build/scan}
levels="mpt_slice mpt_stash mpt_top"

fail() {
  echo "scan: $*"
  echo "SCAN SHIFT FAIL"
  exit 1
}

for tool in openroad iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool is not on the PATH"
done
test -n "${FLOW_HOME:-}" || fail "FLOW_HOME is not set, so the kit's cell models cannot be found"
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
cells=$(ls $kit/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_*.v $kit/asap7sc7p5t_SEQ_RVT_TT_*.v 2> /dev/null)
test $(echo $cells | wc -w) -eq 5 || fail "expected five cell model files in $kit"
for file in tb/scan_shift_tb.v tb/models/fakeram_256x128.v scripts/scan_netlist.tcl; do
  test -f $file || fail "missing $file"
done
for level in $levels; do
  test -f build/$level/$stage.odb || fail "missing build/$level/$stage.odb"
done
mkdir -p $out
echo "scan: stage $stage, netlists and simulations in $out"

# netlists and chain lengths, partitions first, since the top's chains run through them
netlist() {
  local level=$1
  local partitions=$2
  local broken=
  if [ "${SCAN_BREAK%%:*}" = "$level" ]; then
    broken=${SCAN_BREAK#*:}
  fi
  env SCAN_LEVEL=$level SCAN_DIR=$out SCAN_DB=build/$level/$stage.odb SCAN_PARTITION_CHAINS="$partitions" SCAN_BREAK="$broken" \
    openroad -no_init -no_splash -threads 1 -exit scripts/scan_netlist.tcl > $out/$level.netlist.log 2>&1
  local status=$?
  grep '^scan:' $out/$level.netlist.log | sed "s/^scan:/$level:/"
  if [ $status -ne 0 ] || grep -q '^Error\|ERROR' $out/$level.netlist.log; then
    grep -m 3 '^Error\|ERROR' $out/$level.netlist.log
    return 1
  fi
  test -s $out/$level.v && test -s $out/$level.chains || { echo "$level: no netlist or chain table written"; return 1; }

  # The kit has simulation models of its RVT cells only. The LVT and SLVT cells of the same
  # names have the same function, so the simulation copy names the RVT twin.
  sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' $out/$level.v > $out/$level.sim.v
}

SCAN_BREAK=${SCAN_BREAK:-}
start=$SECONDS
netlist mpt_slice "" & slice=$!
netlist mpt_stash "" & stash=$!
wait $slice || fail "cannot trace the chains of mpt_slice"
wait $stash || fail "cannot trace the chains of mpt_stash"
netlist mpt_top "$out/mpt_slice.chains $out/mpt_stash.chains" || fail "cannot trace the chains of mpt_top"
echo "scan: netlists and chains in $((SECONDS - start)) s"

# One simulation a level, run side by side. The top links the partitions' own netlists, so
# its chains 2 to 11 shift through every flop of the stash and the slices.
simulate() {
  local level=$1
  local define=$2
  shift 2
  local begin=$SECONDS
  iverilog -g2005 -D$define -s scan_shift_tb -o $out/$level.vvp tb/scan_shift_tb.v "$@" tb/models/fakeram_256x128.v $cells \
    > $out/$level.build.log 2>&1 || { tail -20 $out/$level.build.log; echo "$level: build failed"; return 1; }
  # the kit's specify blocks are the only code that Icarus may decline
  if grep -v "^$kit/.*sorry: ifnone with an edge-sensitive path is not supported" $out/$level.build.log | grep -q .; then
    grep -v "^$kit/.*sorry: ifnone" $out/$level.build.log | head -20
    echo "$level: unexpected messages in $out/$level.build.log"
    return 1
  fi
  timeout 600 vvp -n $out/$level.vvp +chains=$out/$level.chains > $out/$level.run.log 2>&1
  local status=$?
  echo "$level: simulated in $((SECONDS - begin)) s" >> $out/$level.run.log
  local last=$(grep '^SCAN SHIFT' $out/$level.run.log | tail -1)
  [ $status -eq 0 ] && [ "$last" = "SCAN SHIFT PASS" ] && ! grep -q 'SCAN SHIFT FAIL' $out/$level.run.log
}

start=$SECONDS
simulate mpt_slice SCAN_SLICE $out/mpt_slice.sim.v & slice=$!
simulate mpt_stash SCAN_STASH $out/mpt_stash.sim.v & stash=$!
simulate mpt_top SCAN_TOP $out/mpt_top.sim.v $out/mpt_stash.sim.v $out/mpt_slice.sim.v & top=$!
failed=
wait $slice || failed="$failed mpt_slice"
wait $stash || failed="$failed mpt_stash"
wait $top || failed="$failed mpt_top"
for level in $levels; do
  test -f $out/$level.run.log || continue
  grep '^scan: \|simulated in\|^SCAN SHIFT' $out/$level.run.log | sed "s/^scan:/$level:/"
done
echo "scan: simulations in $((SECONDS - start)) s"
test -z "$failed" || fail "failed at$failed"
echo "SCAN SHIFT PASS"
