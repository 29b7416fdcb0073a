#!/usr/bin/env bash
# usage: signoff_all.sh
set -u -o pipefail

mkdir -p build/checks
times=build/checks/signoff_times.txt
: > "$times"
step() {
  local name=$1
  shift
  local start
  start=$(date +%s)
  "$@"
  local status=$?
  echo "$name: $(( $(date +%s) - start )) s, exit $status" | tee -a "$times"
  return $status
}

# partition, then its sign-off beside the top's flow
step gds-bank make --no-print-directory gds-bank || exit 1

step bank-checks scripts/run_checks.sh \
  "signoff-bank=make --no-print-directory signoff-bank SIGNOFF_RUN_J=-j3" \
  "reset-xsim-bank=make --no-print-directory reset-xsim-bank CHECK_BANK_DATABASE=build/ccu_bank/8_final.odb" \
  > build/checks/bank_group.txt 2>&1 &
bank_group=$!

# top
step gds-top make --no-print-directory gds-top
top_flow=$?
wait $bank_group
bank_status=$?
cat build/checks/bank_group.txt
if [ $top_flow -ne 0 ]; then
  echo "SIGNOFF ALL FAIL: the top did not reach GDS"
  exit 1
fi

# The top's levels check reads the partition's sign-off report, so it runs after the partition group.
# The sign-off output of an earlier run is removed first, since the IR group below waits on its lines.
rm -f build/checks/signoff_top.txt
step top-signoff scripts/run_checks.sh "signoff-top=make --no-print-directory signoff-top" \
  > build/checks/top_group.txt 2>&1 &
top_group=$!
# The own checks run in two groups of about 35 minutes each beside the sign-off run, since in one
# group they took 70 minutes, longer than the sign-off run itself.
step simulation-checks scripts/run_checks.sh \
  "scan-flush-full=make --no-print-directory scan-flush-full" \
  "reset-xsim-top=make --no-print-directory reset-xsim-top" \
  "clamp-xsim=make --no-print-directory clamp-xsim" \
  > build/checks/simulation_group.txt 2>&1 &
simulation_group=$!
step timing-checks scripts/run_checks.sh \
  "flat-timing=make --no-print-directory flat-timing" \
  "level-metrics=make --no-print-directory level-metrics" \
  "clock-slew=make --no-print-directory clock-slew" \
  "upf-read=make --no-print-directory upf-read" \
  > build/checks/timing_group.txt 2>&1 &
timing_group=$!

# The top's static drop loads its own cells with sign-off's power on the workload run, so the IR group
# starts once the sign-off run has judged power (about 16 minutes in, against about an hour for the
# whole run, most of it the DRC deck), or once the sign-off run has ended.
while kill -0 $top_group 2> /dev/null; do
  if grep -qE '^(PASS|FAIL) +power ' build/checks/signoff_top.txt 2> /dev/null; then
    break
  fi
  sleep 20
done
step ir-checks scripts/run_checks.sh \
  "ir-four-bank=make --no-print-directory ir-final-top" \
  "ir-rails=make --no-print-directory ir-maps" \
  > build/checks/ir_group.txt 2>&1
ir_status=$?
wait $simulation_group
simulation_status=$?
wait $timing_group
timing_status=$?
wait $top_group
top_status=$?
cat build/checks/top_group.txt build/checks/simulation_group.txt build/checks/timing_group.txt build/checks/ir_group.txt

if [ $bank_status -ne 0 ] || [ $top_status -ne 0 ] || [ $simulation_status -ne 0 ] || [ $timing_status -ne 0 ] ||
  [ $ir_status -ne 0 ]; then
  echo "SIGNOFF ALL FAIL: see build/checks"
  exit 1
fi
echo "SIGNOFF ALL PASS"
