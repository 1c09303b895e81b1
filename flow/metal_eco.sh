#!/bin/sh
# Usage: metal_eco.sh START_BUILD CHANGE_LIST OUT
# LAYOUT names the router's command line, PYTHON_EXE the Python with KLayout.
set -eu
start=$1
changes=$2
out=$3
rounds=3

mkdir -p "$out/final" "$out/reports" "$out/logs"
mend=$out/hold_changes.txt
: > "$mend"
cp "$changes" "$out/changes.txt"

step() {
  name=$1
  shift
  begin=$(date +%s)
  if ! env "$@" > "$out/logs/$name.log" 2>&1; then
    tail -20 "$out/logs/$name.log"
    echo "metal_eco: $name failed, see $out/logs/$name.log"
    exit 1
  fi
  echo "$name $(( $(date +%s) - begin )) s" | tee "$out/logs/$name.time"
}

# BEFORE
for mode in func shift; do
  step timing_before_$mode MODE=$mode DATABASE="$start/final.odb" SPEF="$start/final/psw.spef" CHANGES="$changes" \
    REPORT="$out/reports/timing_before_$mode.rpt" $LAYOUT flow/metal_eco_timing.tcl
done

# ROUNDS
# Each round applies the change list and the hold repair found so far to the start database,
# routes the touched nets and times the result in both modes. A round that adds no repair ends it.
round=1
while :; do
  lines=$(wc -l < "$mend")
  step route_$round START="$start/final.odb" CHANGES="$changes $mend" OUT="$out" REPORT="$out/reports/route.rpt" \
    DRC_REPORT="$out/reports/route_drc.rpt" $LAYOUT flow/metal_eco.tcl
  for mode in func shift; do
    step timing_${round}_$mode MODE=$mode ROUND=$round DATABASE="$out/final.odb" SPEF="$out/final/psw.spef" \
      CHANGES="$changes $mend" MEND="$mend" BEFORE="$out/reports/timing_before_$mode.rpt" REPORT="$out/reports/timing_after_$mode.rpt" $LAYOUT flow/metal_eco_timing.tcl
  done
  if [ "$(wc -l < "$mend")" -eq "$lines" ]; then
    break
  fi
  if [ $round -eq $rounds ]; then
    echo "metal_eco: hold still misses after $rounds rounds of repair"
    exit 1
  fi
  round=$((round + 1))
done

# VIEWS AND CHECK
cat "$changes" "$mend" > "$out/changes_applied.txt"
step gds "$PYTHON_EXE" flow/merge_gds.py "$out/final/psw.def" "$out/final/psw.gds"
step compare python3 flow/metal_eco_compare.py "$start/final/psw.def" "$out/final/psw.def" "$out/changes_applied.txt" \
  --report "$out/reports/compare.rpt"

# REPORT
{
  cat "$out/reports/route.rpt"
  for mode in func shift; do
    echo
    cat "$out/reports/timing_after_$mode.rpt"
  done
  echo
  tail -n 1 "$out/reports/compare.rpt"
  echo
  echo "Rounds: $round"
  cat "$out"/logs/*.time
} > "$out/reports/metal_eco.rpt"
