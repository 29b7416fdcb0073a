#!/usr/bin/env bash
# usage: clamp_xsim.sh TOP_DATABASE BANK_NETLIST OUT_DIR [NETLIST_EDIT] [POWER_DOWN_WRITES]
# NETLIST_EDIT is a sed script applied to the top netlist, to show that an open clamp fails.
# POWER_DOWN_WRITES replaces the CONTROL writes made after the north row is idle, one hex value a line.
set -euo pipefail

database=$1
bank=$2
out=$3
edit=${4:-}
writes=${5:-}
root=$(cd "$(dirname "$0")/.." && pwd)
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell

rm -rf "$out"
mkdir -p "$out"
fail() {
  echo "CLAMP XSIM FAIL: $*" | tee -a "$out/result.log"
  exit 1
}
[ -f "$database" ] || fail "no database $database"
[ -f "$bank" ] || fail "no partition netlist $bank"
[ -z "$writes" ] || [ -f "$writes" ] || fail "no power-down writes $writes"

# top netlist and the outputs of the partition
start=$SECONDS
env CLAMP_DATABASE="$database" CLAMP_OUT="$out" openroad -exit -no_init -threads 1 -log "$out/netlist.log" \
  "$root/scripts/clamp_netlist.tcl" > /dev/null || fail "netlist, see $out/netlist.log"

# the kit has simulation models in RVT only, and the flavours differ only in timing
rvt='s/^( [A-Za-z0-9]+_ASAP7_75t_)(L|SL) /\1R /'
sed -E "$rvt" "$out/top.raw.v" > "$out/top.v"
sed -E "$rvt" "$bank" > "$out/bank.v"
[ "$(grep -cE '^ ccu_bank u_bank_[0-7] ' "$out/top.v")" -eq 8 ] || fail "u_bank_0 to u_bank_7 not all in the top netlist"
[ "$(grep -c '^module ccu_bank ' "$out/bank.v")" -eq 1 ] || fail "no module ccu_bank in $bank"
[ -s "$out/north_outputs.txt" ] || fail "no partition outputs in $out/north_outputs.txt"
if [ -n "$edit" ]; then
  cp "$out/top.v" "$out/top.unedited.v"
  sed -i -f "$edit" "$out/top.v"
  ! cmp -s "$out/top.v" "$out/top.unedited.v" || fail "$edit changed nothing"
fi

# cell models
# flip-flop outputs get 50 ps, so that a flip-flop behind a clock gate or clock buffer, whose edge
# comes some delta cycles late in a zero-delay netlist, still samples the value from before the edge
mkdir -p "$out/cells"
sed -E 's/^(\s*buf) \((QN?, int_fwire_IQN?)\);/\1 #0.05 (\2);/' "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$out/cells/seq.v"
[ "$(grep -c 'buf #0.05' "$out/cells/seq.v")" -eq 23 ] || fail "flip-flop output delay not set in every cell model"

# storage primitive of each sequential cell: cell, kind, storage node, data node
awk '/^module / { cell = $2 }
  /^[ \t]*altos_/ && !/_err/ {
    split($0, field, /[ \t(),;]+/)
    print cell, field[2], field[3], field[6]
  }' "$out/cells/seq.v" > "$out/sequential.txt"
[ "$(wc -l < "$out/sequential.txt")" -eq "$(grep -c '^module ' "$out/cells/seq.v")" ] || fail "a sequential cell model without storage node"
! awk 'NF != 4 || $3 !~ /^int_fwire_IQN?$/' "$out/sequential.txt" | grep -q . || fail "unparsed storage primitive in $out/sequential.txt"

# state elements of the always-on top and of u_bank_0 to u_bank_3, then of u_bank_4 to u_bank_7:
# kind, storage, data, path
elements() {
  awk -v prefix="$2" 'FNR == NR { kind[$1] = $2; storage[$1] = $3; data[$1] = $4; next }
    $1 in kind {
      path = ($2 ~ /^\\/) ? $2 " " : $2
      print kind[$1], storage[$1], data[$1], prefix path
    }' "$out/sequential.txt" "$1"
}
elements "$out/top.v" "" > "$out/state.txt"
top_state=$(wc -l < "$out/state.txt")
for index in 0 1 2 3; do
  elements "$out/bank.v" "u_bank_$index." >> "$out/state.txt"
done
: > "$out/north_state.txt"
for index in 4 5 6 7; do
  elements "$out/bank.v" "u_bank_$index." >> "$out/north_state.txt"
done
bank_state=$(( ($(wc -l < "$out/state.txt") - top_state) / 4 ))
top_expected=$(awk '/^sequential cells:/ { print $3; exit }' "$out/netlist.log")
[ "$top_state" -eq "${top_expected:-0}" ] || fail "$top_state state elements found in the top netlist, the database has ${top_expected:-none}"
[ "$bank_state" -gt 0 ] || fail "no state element in $bank"
[ "$(wc -l < "$out/north_state.txt")" -eq $((4 * bank_state)) ] || fail "u_bank_4 to u_bank_7 differ in state elements"
echo "state elements: $top_state in the top, $bank_state in each partition" | tee "$out/result.log"

# registers without reset stay unknown through the reset, where silicon holds some value, and
# would hide an unknown let in by a clamp. Each gets a random value once during the reset, by a
# force on its data node, with every clock gate held open so that gated registers take it too.
# The north partitions get the same at every power-up, on every register, from power_up_value.
state_tasks() {
  awk -v seed="${SEED:-1}" -v suffix="$1" -v every="$2" 'BEGIN { srand(seed) }
    {
      path = $0
      sub(/^[^ ]+ [^ ]+ [^ ]+ /, "", path)
      label = path
      gsub(/\\/, "", label)
      sub(/ +$/, "", label)
      check[NR] = sprintf("    if (^dut.%s.%s === 1'"'"'bx) flop_unknown(\"%s\");", path, $2, label)
      if ($1 ~ /latch/) {
        deposit[NR] = sprintf("    force dut.%s.%s = 1'"'"'b1;", path, $3)
      } else if (every) {
        deposit[NR] = sprintf("    force dut.%s.%s = power_up_value[%d];", path, $3, NR - 1)
      } else {
        deposit[NR] = sprintf("    if (^dut.%s.%s === 1'"'"'bx) begin force dut.%s.%s = 1'"'"'b%d; deposits++; end", path, $2, path, $3, int(2 * rand()))
      }
      free[NR] = sprintf("    release dut.%s.%s;", path, $3)
    }
    END {
      printf "  function automatic void check_%s();\n", suffix
      for (line = 1; line <= NR; line++) print check[line]
      printf "  endfunction\n\n  task automatic deposit_%s();\n", suffix
      for (line = 1; line <= NR; line++) print deposit[line]
      printf "  endtask\n\n  task automatic release_%s();\n", suffix
      for (line = 1; line <= NR; line++) print free[line]
      print "  endtask\n"
    }' "$3"
}
{
  printf '`define CLAMP_FLOPS %d\n' "$(wc -l < "$out/state.txt")"
  printf '`define CLAMP_NORTH_FLOPS %d\n\n' "$(wc -l < "$out/north_state.txt")"
  echo '  bit [`CLAMP_NORTH_FLOPS-1:0] power_up_value;'
  echo
  state_tasks flops 0 "$out/state.txt"
  state_tasks north_flops 1 "$out/north_state.txt"
} > "$out/flops.svh"

# VDD_SW off: every output of u_bank_4 to u_bank_7 unknown, and the words of their macros lost
macros=$(awk '$1 == "fakeram_256x64" { print $2 }' "$out/bank.v")
[ "$(echo "$macros" | wc -w)" -eq 4 ] || fail "not four macros in $bank"
{
  echo "  task automatic rail_off();"
  for index in 4 5 6 7; do
    awk -v bank="u_bank_$index" '{ printf "    force dut.%s.%s = '"'"'x;\n", bank, $1 }' "$out/north_outputs.txt"
    for macro in $macros; do
      echo "    for (int word = 0; word < 256; word++) dut.u_bank_$index.$macro .mem[word] = 'x;"
    done
  done
  echo "  endtask"
  echo
  echo "  task automatic rail_on();"
  for index in 4 5 6 7; do
    awk -v bank="u_bank_$index" '{ printf "    release dut.%s.%s;\n", bank, $1 }' "$out/north_outputs.txt"
  done
  echo "  endtask"
} > "$out/north.svh"

# compile and run
iverilog -g2012 -o "$out/clamp_xsim.vvp" -I "$out" -s clamp_xsim_tb \
  "$root/tests/clamp_xsim_tb.sv" "$out/top.v" "$out/bank.v" "$root/tests/fakeram_256x64.sv" \
  "$cells"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$out/cells/seq.v" "$cells/empty.v" \
  > "$out/compile.log" 2>&1 || fail "compile, see $out/compile.log"
compiled=$SECONDS
vvp -n "$out/clamp_xsim.vvp" +seed="${SEED:-1}" ${writes:+"+power_down=$writes"} | tee "$out/run.log"
echo "clamp xsim: $((compiled - start)) s to build, $((SECONDS - compiled)) s to simulate" | tee -a "$out/result.log"
grep -q '^CLAMP XSIM PASS' "$out/run.log" || fail "see $out/run.log"
! grep -q 'FAIL' "$out/run.log" || fail "see $out/run.log"
