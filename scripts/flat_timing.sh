#!/usr/bin/env bash
# usage: flat_timing.sh [--development PLACED_DATABASE] OUT_DIR
# inputs from the environment: FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_BANK_NETLIST FLAT_BANK_SPEF
# FLAT_SDCS (one per mode, named ccu_top.MODE.sdc) FLAT_LIBS_SS FLAT_LIBS_FF FLAT_THREADS FLAT_CORNERS (default SS FF)
set -uo pipefail

development=
if [ "${1:-}" = --development ]; then
  development=$2
  shift 2
fi
out=$1
root=$(cd "$(dirname "$0")/.." && pwd)
threads=${FLAT_THREADS:-4}

rm -rf "$out"
mkdir -p "$out"
fail() {
  echo "FLAT TIMING FAIL: $*" | tee -a "$out/result.log"
  exit 1
}

# inputs
for name in FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_BANK_NETLIST FLAT_BANK_SPEF FLAT_SDCS FLAT_LIBS_SS FLAT_LIBS_FF; do
  [ -n "${!name:-}" ] || fail "$name is empty"
done
top_netlist=$FLAT_TOP_NETLIST
top_spef=$FLAT_TOP_SPEF

# The placed top has no SPEF, so its netlist and placement-based parasitics are written from the database.
# This is for development only and never stands in for the routed top.
if [ -n "$development" ]; then
  [ -f "$development" ] || fail "no database $development"
  top_netlist=$out/development/ccu_top.v
  top_spef=$out/development/ccu_top.spef
  mkdir -p "$out/development"
  cat > "$out/development/estimate.tcl" <<EOF
read_db $development
foreach library {$FLAT_LIBS_SS} {
  read_liberty \$library
}
source $FLOW_HOME/platforms/asap7/setRC.tcl
write_verilog $top_netlist
estimate_parasitics -placement -spef_file $top_spef
EOF
  openroad -exit -no_init -threads "$threads" -log "$out/development/estimate.log" "$out/development/estimate.tcl" \
    > /dev/null || fail "parasitic estimate of $development, see $out/development/estimate.log"
  echo "development run: top netlist and placement parasitics from $development" | tee -a "$out/result.log"
fi

for file in "$top_netlist" "$top_spef" "$FLAT_BANK_NETLIST" "$FLAT_BANK_SPEF" $FLAT_SDCS $FLAT_LIBS_SS $FLAT_LIBS_FF; do
  [ -f "$file" ] || fail "missing input $file"
done

# one session for each mode and corner
failed=0
for corner in ${FLAT_CORNERS:-SS FF}; do
  libraries=FLAT_LIBS_$corner
  for sdc in $FLAT_SDCS; do
    mode=$(basename "$sdc" .sdc)
    mode=${mode#ccu_top.}
    session=$out/${mode}_$corner
    mkdir -p "$session"
    start=$SECONDS
    env FLAT_MODE="$mode" FLAT_CORNER="$corner" FLAT_SDC="$sdc" FLAT_LIBS="${!libraries}" FLAT_REPORTS="$session" \
      FLAT_TOP_NETLIST="$top_netlist" FLAT_TOP_SPEF="$top_spef" FLAT_BANK_NETLIST="$FLAT_BANK_NETLIST" \
      FLAT_BANK_SPEF="$FLAT_BANK_SPEF" \
      sta -threads "$threads" -no_init -exit "$root/scripts/flat_timing.tcl" > "$session/session.log" 2>&1
    status=$?
    echo "flat_timing mode=$mode corner=$corner seconds=$((SECONDS - start)) status=$status" | tee -a "$out/result.log"
    [ -f "$session/summary.txt" ] && cat "$session/summary.txt" >> "$out/summary.txt"

    # a SPEF that names nets or pins the netlist lacks was made from another netlist
    if grep -qE '^Warning [0-9]+: .*\.spef' "$session/session.log"; then
      echo "flat_timing mode=$mode corner=$corner: SPEF does not match the netlist, see $session/session.log" \
        | tee -a "$out/result.log"
      failed=1
    fi
    if [ "$status" -ne 0 ]; then
      grep -E '^(Error|flat_timing .*result=fail)' "$session/session.log" | head -20 | tee -a "$out/result.log"
      failed=1
    fi

    # every group must have reported: overall, two directions for each of 8 partitions, 4 clamps
    groups=$(grep -cE "group=(overall|top_to_u_bank_[0-7]|u_bank_[0-7]_to_top|clamp_u_clamp_[4-7]) " \
      "$session/summary.txt" 2> /dev/null)
    if [ "${groups:-0}" -ne 21 ]; then
      echo "flat_timing mode=$mode corner=$corner: ${groups:-0} of 21 timing groups reported" | tee -a "$out/result.log"
      failed=1
    fi
  done
done

[ "$failed" -eq 0 ] || fail "see $out/result.log and $out/summary.txt"
echo "FLAT TIMING PASS" | tee -a "$out/result.log"
