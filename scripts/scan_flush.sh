#!/usr/bin/env bash
# usage: scan_flush.sh DATABASE OUT_DIR "CHAINS" [BLACK_BOXES] [NETLIST_EDIT]
# NETLIST_EDIT is a sed script applied to the written netlist, to show that a broken chain fails
set -euo pipefail

database=$1
out=$2
chains=$3
black_boxes=${4:-}
edit=${5:-}
root=$(cd "$(dirname "$0")/.." && pwd)
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell

rm -rf "$out"
mkdir -p "$out"
fail() {
  echo "SCAN FLUSH FAIL: $*" | tee -a "$out/result.log"
  exit 1
}
[ -f "$database" ] || fail "no database $database"

# partition chains and netlist
# PARTITION="MODULE DATABASE NETLIST" simulates every instance of MODULE from NETLIST, and a chain
# of the top that enters an instance continues on the chain that DATABASE gives for that pin.
start=$SECONDS
partition_module=
partition_sources=()
if [ -n "${PARTITION:-}" ]; then
  read -r partition_module partition_database partition_netlist <<< "$PARTITION"
  [ -n "$partition_netlist" ] || fail "PARTITION needs a module, a database and a netlist"
  [ -f "$partition_database" ] || fail "no partition database $partition_database"
  [ -f "$partition_netlist" ] || fail "no partition netlist $partition_netlist"
  env CHECK_DB="$partition_database" CHECK_NETLIST="$out/partition/design.v" CHECK_CHAINS=all \
    CHECK_CHAIN_TABLE="$out/partition_chains.txt" \
    openroad -exit -no_init -threads 3 "$root/scripts/scan_flush.tcl" > "$out/partition_trace.log" 2>&1 \
    || fail "partition chain trace, see $out/partition_trace.log"
  sed -E 's/^ ([A-Za-z0-9]+_ASAP7_75t_)(L|SL) / \1R /' "$partition_netlist" > "$out/partition.v"
  grep -q "^module $partition_module " "$out/partition.v" || fail "no module $partition_module in $partition_netlist"

  # the netlist must hold the flip-flops that the database traced
  traced=$(sed -nE 's/^scan flip-flops: ([0-9]+),.*/\1/p' "$out/partition_trace.log")
  counted=$(grep -cE '^ SDFHx[0-9]+_ASAP7_75t_R ' "$out/partition.v" || true)
  [ "$traced" = "$counted" ] || fail "$partition_netlist holds $counted SDFH, $partition_database $traced"
  partition_sources=("$out/partition.v")
fi

# netlist, chain table and testbench header
# Each chain in CLAMPED_CHAINS must pass exactly one clamp, every other chain none.
env CHECK_DB="$database" CHECK_NETLIST="$out/design.v" CHECK_CHAINS="$chains" CHECK_CHAIN_TABLE="$out/chains.txt" \
  CHECK_BLACK_BOXES="$black_boxes" CHECK_PARTITION="$partition_module" \
  CHECK_PARTITION_TABLE="$out/partition_chains.txt" CHECK_CLAMPED="${CLAMPED_CHAINS:-}" \
  openroad -exit -no_init -threads 3 "$root/scripts/scan_flush.tcl" > "$out/trace.log" 2>&1 \
  || fail "chain trace, see $out/trace.log"
mv "$out/design_ports.svh" "$out/ports.svh"
if [ -n "$edit" ]; then
  cp "$out/design.v" "$out/design.unedited.v"
  sed -i -f "$edit" "$out/design.v"
  ! cmp -s "$out/design.v" "$out/design.unedited.v" || fail "$edit changed nothing"
fi

# cell models
# Flip-flop outputs get 50 ps so that a flip-flop behind a clock gate, whose clock edge comes a few
# delta cycles late in a zero-delay netlist, still samples the value from before the edge. The gates
# that only form timing-check conditions are dropped, because Icarus makes no timing checks and they
# take about a third of the run time.
mkdir -p "$out/cells"
sed -E -e 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.05 (\2, \3);/' \
  -e '/\/\/ Additional timing gates/,/^\s*specify/{/^\s*(and|or|not|buf) \(/d}' \
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$out/cells/seq.v"
grep -q 'buf #0.05 (QN, int_fwire_IQN)' "$out/cells/seq.v" || fail "flip-flop output delay not set in the cell models"
! grep -q 'adacond0, SE__bar' "$out/cells/seq.v" || fail "timing-check gates left in the cell models"

# compile
iverilog -g2012 -o "$out/scan_flush.vvp" -I "$out" -s scan_flush_tb \
  "$root/tests/scan_flush_tb.sv" "$out/design.v" "$out/design_stubs.v" "${partition_sources[@]}" \
  "$root/tests/fakeram_256x64.sv" \
  "$cells"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$out/cells/seq.v" "$cells/empty.v" \
  > "$out/compile.log" 2>&1 || fail "compile, see $out/compile.log"
echo "chain trace and compile: $((SECONDS - start)) s" | tee -a "$out/result.log"

# chain groups, each chain in one at most
# SHIFT_GROUPS="0 1,2 3" shifts each group in its own simulation, all side by side. A chain in no
# group is reported and fails the check.
IFS=, read -r -a groups <<< "${SHIFT_GROUPS:-$chains}"
grouped=$(tr ', ' '\n\n' <<< "${SHIFT_GROUPS:-$chains}" | sed '/^$/d' | sort)
[ -z "$(uniq -d <<< "$grouped")" ] || fail "chains $(uniq -d <<< "$grouped" | tr '\n' ' ')in two shift groups"
unshifted=$(tr ' ' '\n' <<< "$chains" | sed '/^$/d' | sort | comm -23 - <(echo "$grouped") | sort -n | tr '\n' ' ')

# shift, one simulation a group
pids=()
for group in "${!groups[@]}"; do
  : > "$out/chains_$group.txt"
  for chain in ${groups[$group]}; do
    grep "^$chain " "$out/chains.txt" >> "$out/chains_$group.txt" || fail "chain $chain was not traced"
  done
  ( group_start=$SECONDS
    status=0
    timeout "${SHIFT_TIMEOUT:-3600}" vvp -n "$out/scan_flush.vvp" +chains="$out/chains_$group.txt" \
      +seed="${SEED:-1}" > "$out/run_$group.log" 2>&1 || status=$?
    echo "group $group (chains ${groups[$group]}): $((SECONDS - group_start)) s, exit status $status" \
      >> "$out/run_$group.log" ) &
  pids+=($!)
done
for pid in "${pids[@]}"; do
  wait "$pid" || true
done

for group in "${!groups[@]}"; do
  cat "$out/run_$group.log"
done | tee "$out/run.log"
for group in "${!groups[@]}"; do
  grep -q '^SCAN FLUSH PASS' "$out/run_$group.log" || fail "chains ${groups[$group]}, see $out/run_$group.log"
done
! grep -q 'FAIL' "$out/run.log" || fail "see $out/run.log"
[ -z "$unshifted" ] || fail "chains ${unshifted}not shifted"
echo "scan flush: $((SECONDS - start)) s" | tee -a "$out/result.log"
