#!/usr/bin/env bash
# usage: stage.sh OUTPUT INPUT... -- COMMAND...
# OUTPUT.sha256 keeps the digest of the inputs' contents and of STAGE_SETTINGS from the last good run
set -euo pipefail

output=$1
stamp=$output.sha256
shift
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
if [ $# -eq 0 ]; then
  echo "stage.sh: no command for $output" >&2
  exit 2
fi
shift

for input in "${inputs[@]}"; do
  if [ ! -f "$input" ]; then
    echo "stage.sh: input $input of $output is missing" >&2
    exit 1
  fi
done

digest=$(
  for input in "${inputs[@]}"; do
    printf '%s ' "$input"
    sha256sum < "$input"
  done
  printf '%s\n' "${STAGE_SETTINGS:-}"
)
digest=$(sha256sum <<< "$digest" | cut -d' ' -f1)

if [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  echo "$output: inputs unchanged"
  exit 0
fi

rm -f "$stamp"
mkdir -p "$(dirname "$output")"
start=$(date +%s)
"$@"
if [ ! -f "$output" ]; then
  echo "stage.sh: $output was not written" >&2
  exit 1
fi
echo "$digest" > "$stamp"

# wall time of each stage that ran
mkdir -p build
echo "$(date -u +%FT%TZ) $output $(( $(date +%s) - start )) s" >> build/stage_times.txt
