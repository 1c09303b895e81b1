#!/bin/sh
# Usage: tools/gate_sim.sh FOLDER BENCH NETLIST [PLUSARG...]
# Runs a gate-level bench (tb/gate/NAME.sv, top NAME) on a netlist in poppy, from X, with the
# kit's cell models and -nospecify. Exits 0 when the bench ends with CHECK PASS, 1 when it ends
# with CHECK FAIL, and 2 when the run gave no verdict.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
folder=$1
bench=$2
netlist=$3
shift 3
top=$(basename "$bench" .sv)
log=$folder/$top.log

mkdir -p "$folder" || exit 2
if [ ! -s "$netlist" ]; then
  echo "no netlist at $netlist"
  exit 2
fi
if ! command -v poppy > /dev/null; then
  echo "poppy is not installed"
  exit 2
fi

# CELL MODELS
# The kit has RVT models only, so the L and SL cells of the netlist get renamed copies in the
# build folder. The clock gate and the memories take the models of sim/.
if ! python3 "$root/tb/gate/cell_models.py" "$netlist" "${FLOW_HOME:?}/platforms/asap7/verilog/stdcell" \
    "$folder/cells.v" "$root"/sim/*.v; then
  exit 2
fi

# RUN
timeout "${GATE_SIM_SECONDS:-1200}" poppy sim "$folder/cells.v" "$root"/sim/*.v "$netlist" "$root/$bench" \
  --top "$top" -nospecify --threads "${GATE_SIM_THREADS:-4}" "$@" > "$log" 2>&1
status=$?

grep -E '^(PASS|FAIL|NOTE) ' "$log"
verdict=$(grep -v '^[[:space:]]*$' "$log" | tail -n 1)
case "$status $verdict" in
  "0 CHECK PASS") exit 0 ;;
  *" CHECK FAIL") exit 1 ;;
esac
tail -n 20 "$log"
if [ "$status" -eq 124 ]; then
  echo "poppy ran out of time (${GATE_SIM_SECONDS:-1200} s)"
else
  echo "poppy ended with exit $status and no verdict"
fi
exit 2
