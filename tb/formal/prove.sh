#!/bin/bash
# usage: tb/formal/prove.sh [build folder]
# Each proof runs in its own folder with copies of the RTL it reads and a mutated copy made
# here from the current RTL, so that a change of the RTL is proved again.
set -u

out=${1:-build/formal}
here=$(dirname "$0")
failed=0

command -v sby > /dev/null || { echo "formal: sby is not on the PATH"; echo "FORMAL FAIL"; exit 1; }
mkdir -p "$out"

# Mutant 95 of the slice: access_bank of the read port loads at slot edges, or at every edge
# in the form that the top's draw gives it.
mutate_95() {
  python3 - "$1" "$2" "$3" <<'PYTHON'
import sys
text = open(sys.argv[1]).read()
load = "      access_bank <= request_bank;\n"
assert text.count(load) == 1, "access_bank load not found"
text = text.replace(load, "")
block = "  // read data capture"
assert text.count(block) == 1, "capture comment not found"
text = text.replace(block, "  always @(posedge clk_bank) begin\n    if (%s)\n      access_bank <= request_bank;\n  end\n\n" % sys.argv[3] + block)
text = text.replace("module slice_read_port (", "module slice_read_port_mutant (")
open(sys.argv[2], "w").write(text)
PYTHON
}

# a proof's folder with the kit model, its harness and script, and the RTL files named
setup() {
  local name=$1
  shift
  rm -rf "$out/$name"
  mkdir -p "$out/$name"
  cp "$here/icg_model.v" "$here/$name.sv" "$here/$name.sby" "$out/$name"/
  for file in "$@"; do
    cp "rtl/$file" "$out/$name"/
  done
}

prove() {
  local name=$1
  local label=${2:-$1}
  local start=$SECONDS
  (cd "$out/$name" && timeout 1800 sby -f "$name.sby" > sby.log 2>&1)
  local status=$?
  local verdict=$(grep -o 'DONE (PASS\|DONE (FAIL\|DONE (UNKNOWN\|DONE (ERROR' "$out/$name/sby.log" | tail -1)
  if [ $status -eq 0 ] && [ "$verdict" = "DONE (PASS" ]; then
    echo "formal: $label proved in $((SECONDS - start)) s"
  else
    echo "formal: $label not proved (${verdict:-no verdict}, exit $status), see $out/$name/sby.log"
    failed=$((failed + 1))
  fi
}

setup read_port_95 mpt_clock_gate.v slice_ecc_check.v slice_read_port.v
mutate_95 rtl/slice_read_port.v "$out/read_port_95/slice_read_port_mutant.v" half || failed=$((failed + 1))
prove read_port_95 "read_port_95 (load at slot edges)"

setup read_port_95 mpt_clock_gate.v slice_ecc_check.v slice_read_port.v
mutate_95 rtl/slice_read_port.v "$out/read_port_95/slice_read_port_mutant.v" "1'b1" || failed=$((failed + 1))
prove read_port_95 "read_port_95 (load at every edge)"

setup read_port_ignored mpt_clock_gate.v slice_ecc_check.v slice_read_port.v
prove read_port_ignored

setup write_lane_ignored mpt_clock_gate.v slice_ecc_encode.v slice_write_lane.v
prove write_lane_ignored

if [ $failed -eq 0 ]; then
  echo "FORMAL PASS"
else
  echo "FORMAL FAIL: $failed not proved"
  exit 1
fi
