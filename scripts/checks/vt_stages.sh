#!/usr/bin/env bash
# Vt mix of the flow stages

set -u
if [ $# -lt 3 ]; then
  echo "usage: $0 LOG_DIR THREADS NETLIST_OR_DATABASE..." >&2
  exit 2
fi
log_dir=$1
threads=$2
shift 2
mkdir -p "$log_dir"

printf '%-14s %7s %7s %7s %7s %7s %7s %7s  %-6s %s\n' stage R L SL SRAM macro unknown total result input
missing=0
failed=0
for input in "$@"; do

  # Name the stage by its folder, or by the file when it is not the flow's own
  name=$(basename "$input")
  stage=${name%.*}
  if [ "$stage" = huasco_tile ]; then
    stage=$(basename "$(dirname "$input")")
  fi
  if [ ! -s "$input" ]; then
    printf '%-14s %7s %7s %7s %7s %7s %7s %7s  %-6s %s\n' "$stage" - - - - - - - missing "$input"
    missing=$((missing + 1))
    continue
  fi

  # Count in a fresh session, and take the counts from its table
  log=$log_dir/$stage.log
  result=pass
  if ! VT_MIX_INPUT=$input openroad -no_splash -no_init -exit -threads "$threads" -log "$log" \
       scripts/tech/vt_mix.tcl > /dev/null 2>&1; then
    result=FAIL
  fi
  counts=()
  for flavour in R L SL SRAM macro unknown total; do
    count=$(awk -v flavour="$flavour" '$1 == flavour && NF == 2 && $2 ~ /^[0-9]+$/ {print $2}' "$log" | tail -n 1)
    if [ -z "$count" ]; then
      count=?
      result=FAIL
    fi
    counts+=("$count")
  done
  if [ "$result" = pass ] && ! grep -q '^vt_mix: PASS' "$log"; then
    result=FAIL
  fi
  if [ "$result" = FAIL ]; then
    failed=$((failed + 1))
  fi
  printf '%-14s %7s %7s %7s %7s %7s %7s %7s  %-6s %s\n' "$stage" "${counts[@]}" "$result" "$input"
  grep '^vt_mix: \(FAIL\|unknown\)' "$log" | sed "s/^/  $stage: /"
done

echo "vt: $# stages, $missing missing, $failed failed"
if [ $missing -gt 0 ] || [ $failed -gt 0 ]; then
  exit 1
fi
