#!/usr/bin/env bash
# Reset synchronizer edges in func mode

set -euo pipefail
cd "$(dirname "$0")/../.."

out=${RESET_EDGES_OUT:-build/reset_edges}
threads=${RESET_EDGES_THREADS:-4}
time_limit=${RESET_EDGES_TIME_LIMIT:-600}

# Check the tools
for tool in verilator python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "reset_edges: $tool not found"
    echo "reset_edges: FAIL"
    exit 1
  fi
done

# Take the sources from design.json
mapfile -t rtl < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))")
mkdir -p "$out"

# Build
echo "reset_edges: building with $(verilator --version) into $out"
start=$SECONDS
if ! verilator --binary --timing -j "$threads" --assert -Wno-fatal -Wno-lint -Wno-style \
    --top-module reset_edges_tb --Mdir "$out" -o sim \
    "${rtl[@]}" macros/*.v scripts/sim/kit_cells.v tb/reset_edges_tb.sv > "$out/build.log" 2>&1; then
  echo "reset_edges: build failed, see $out/build.log"
  echo "reset_edges: FAIL"
  exit 1
fi
echo "reset_edges: built in $((SECONDS - start)) s"

# Run under a time limit beside the bench's own watchdog
echo "reset_edges: running"
start=$SECONDS
status=0
timeout "$time_limit" "$out/sim" 2>&1 | tee "$out/run.log" || status=$?
echo "reset_edges: ran in $((SECONDS - start)) s, exit status $status"

# Take the bench's last line, past Verilator's closing report
last=$(grep -v '^- ' "$out/run.log" | tail -n 1 || true)
if [ "$status" -ne 0 ] || [ "$last" != "RESET EDGES PASS" ]; then
  echo "reset_edges: FAIL, see $out/run.log"
  exit 1
fi
echo "reset_edges: PASS"
