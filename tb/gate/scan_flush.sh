#!/bin/sh
# Usage: tb/gate/scan_flush.sh NETLIST FOLDER
# Exits 0 when every chain shifts as traced, 1 when a chain fails, and 2 when the check could
# not run.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=$1
folder=$2
mkdir -p "$folder" || exit 2
if [ ! -s "$netlist" ]; then
  echo "no netlist at $netlist"
  exit 2
fi

# CHAINS FROM THE NETLIST
python3 "$root/flow/scan_flush.py" "$netlist" "$folder/chains.args" > "$folder/trace.log" 2>&1
status=$?
cat "$folder/trace.log"
if [ "$status" -ne 0 ]; then
  grep -q '^FAIL ' "$folder/trace.log" && exit 1
  exit 2
fi

# SHIFT
# shellcheck disable=SC2046
sh "$root/tools/gate_sim.sh" "$folder" tb/gate/scan_flush_tb.sv "$netlist" $(cat "$folder/chains.args")
