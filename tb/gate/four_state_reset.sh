#!/bin/sh
# Usage: tb/gate/four_state_reset.sh NETLIST FOLDER
# Runs the reset from X with each pin released first. Exits 0 when both runs pass, 2 when
# either could not run, and 1 otherwise.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=$1
folder=$2
worst=0
for order in core_first fab_first; do
  sh "$root/tools/gate_sim.sh" "$folder/$order" tb/gate/four_state_reset_tb.sv "$netlist" "+release=$order"
  status=$?
  [ "$status" -gt "$worst" ] && worst=$status
done
exit "$worst"
