#!/bin/bash
# usage: scripts/xcheck.sh [rtl folder] [build folder]
set -u

rtl=${1:-rtl}
out=${2:-build/xcheck}

fail() {
  echo "xcheck: $*"
  echo "XCHECK FAIL"
  exit 1
}

command -v iverilog > /dev/null || fail "iverilog is not on the PATH"
command -v vvp > /dev/null || fail "vvp is not on the PATH"
test -n "${FLOW_HOME:-}" || fail "FLOW_HOME is not set, so the kit's cell models cannot be found"
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
cells="$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v $kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v $kit/asap7sc7p5t_AO_RVT_TT_201020.v"
for file in $cells tb/mpt_xcheck_tb.sv tb/models/fakeram_256x128.v; do
  test -f "$file" || fail "missing $file"
done
ls "$rtl"/*.v > /dev/null 2>&1 || fail "no RTL in $rtl"
mkdir -p "$out"

# build; the kit's specify blocks are the only code that Icarus may decline
iverilog -g2012 -s mpt_xcheck_tb -o "$out/xcheck.vvp" tb/mpt_xcheck_tb.sv "$rtl"/*.v tb/models/fakeram_256x128.v $cells \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; fail "build failed"; }
if grep -v "^$kit/.*sorry: ifnone with an edge-sensitive path is not supported" "$out/build.log" | grep -q .; then
  grep -v "^$kit/.*sorry: ifnone" "$out/build.log" | head -20
  fail "unexpected messages in $out/build.log"
fi

# run
start=$SECONDS
timeout 300 vvp -n "$out/xcheck.vvp" > "$out/run.log" 2>&1
status=$?
grep -m 12 '^XCHECK FAIL\|^xcheck' "$out/run.log"
last=$(grep '^XCHECK' "$out/run.log" | tail -1)
if [ $status -ne 0 ] || [ "$last" != "XCHECK PASS" ] || grep -q '^XCHECK FAIL' "$out/run.log"; then
  fail "vvp exit status $status after $((SECONDS - start)) s, see $out/run.log"
fi
echo "XCHECK PASS ($((SECONDS - start)) s)"
