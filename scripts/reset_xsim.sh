#!/usr/bin/env bash
# usage: reset_xsim.sh DATABASE OUT_DIR [NETLIST_EDIT]
# NETLIST_EDIT is a sed script applied to the written netlist, to show that an unknown output fails
set -euo pipefail

database=$1
out=$2
edit=${3:-}
root=$(cd "$(dirname "$0")/.." && pwd)
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell

rm -rf "$out"
mkdir -p "$out"
fail() {
  echo "RESET XSIM FAIL: $*" | tee -a "$out/result.log"
  exit 1
}
[ -f "$database" ] || fail "no database $database"

# a testbench other than the bank's, its module named as its file
testbench=${TESTBENCH:-$root/tests/reset_xsim_tb.sv}
[ -f "$testbench" ] || fail "no testbench $testbench"

# netlist of the partitions that the database holds as black boxes, cells renamed as in the written netlist
start=$SECONDS
partition_sources=()
if [ -n "${PARTITION_NETLIST:-}" ]; then
  [ -f "$PARTITION_NETLIST" ] || fail "no partition netlist $PARTITION_NETLIST"
  sed -E 's/^ ([A-Za-z0-9]+_ASAP7_75t_)(L|SL) / \1R /' "$PARTITION_NETLIST" > "$out/partition.v"
  partition_sources=("$out/partition.v")
fi

# netlist
env CHECK_DB="$database" CHECK_NETLIST="$out/design.v" openroad -exit -no_init -threads 3 \
  "$root/scripts/scan_flush.tcl" > "$out/netlist.log" 2>&1 || fail "netlist, see $out/netlist.log"
if [ -n "$edit" ]; then
  cp "$out/design.v" "$out/design.unedited.v"
  sed -i -f "$edit" "$out/design.v"
  ! cmp -s "$out/design.v" "$out/design.unedited.v" || fail "$edit changed nothing"
fi

# cell models, changed as in the scan flush
mkdir -p "$out/cells"
sed -E -e 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.05 (\2, \3);/' \
  -e '/\/\/ Additional timing gates/,/^\s*specify/{/^\s*(and|or|not|buf) \(/d}' \
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$out/cells/seq.v"
grep -q 'buf #0.05 (QN, int_fwire_IQN)' "$out/cells/seq.v" || fail "flip-flop output delay not set in the cell models"
! grep -q 'adacond0, SE__bar' "$out/cells/seq.v" || fail "timing-check gates left in the cell models"

# compile and run
bench=$(basename "$testbench" .sv)
iverilog -g2012 -o "$out/reset_xsim.vvp" -s "$bench" \
  "$testbench" "$out/design.v" "${partition_sources[@]}" "$root/tests/fakeram_256x64.sv" \
  "$cells"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$out/cells/seq.v" "$cells/empty.v" \
  > "$out/compile.log" 2>&1 || fail "compile, see $out/compile.log"
echo "netlist and compile: $((SECONDS - start)) s" | tee -a "$out/result.log"
vvp -n "$out/reset_xsim.vvp" | tee "$out/run.log"
grep -q '^RESET XSIM PASS' "$out/run.log" || fail "see $out/run.log"
! grep -q 'FAIL' "$out/run.log" || fail "see $out/run.log"
echo "reset xsim: $((SECONDS - start)) s" | tee -a "$out/result.log"
