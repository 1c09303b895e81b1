#!/bin/sh
# Usage: tools/bench_sim.sh [NAME...]   the bench in the four-state simulator;
# BENCH_START=random:N starts the block's registers from random values
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-$root/build/tb/poppy}
cd "$root"
eval "$(python3 tb/sources.py)"

mkdir -p "$build"
: > "$build/files.f"
for dir in $incs; do
  echo "+incdir+$root/$dir" >> "$build/files.f"
done
for file in $files; do
  echo "$root/$file" >> "$build/files.f"
done

start_args=""
if [ -n "${BENCH_START:-}" ]; then
  start_args="--two-state=$BENCH_START --two-state-module psw"
fi

failed=0
printf '%s\n' "$runs" > "$build/runs.txt"
while IFS= read -r args; do
  [ -n "$args" ] || continue
  if [ $# -gt 0 ]; then
    wanted=no
    for pick in "$@"; do
      case " $args " in *" +test=$pick "*) wanted=yes ;; esac
    done
    [ "$wanted" = yes ] || continue
  fi
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  log="$build/$name.log"
  start=$(date +%s%N)
  # poppy exits 1 on $error or a failed assertion, even where the bench goes on to BENCH PASS.
  status=0
  # shellcheck disable=SC2086
  timeout 900 poppy sim -f "$build/files.f" --top "$top" --seed 1 --threads "${BENCH_THREADS:-4}" $start_args $args \
    "+period_ns=$period" >"$log" 2>&1 || status=$?
  end=$(date +%s%N)
  ms=$(( (end - start) / 1000000 ))
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$status" -ne 0 ]; then
    last="$last (exit $status)"
    failed=$(( failed + 1 ))
  elif [ "$last" != "BENCH PASS" ]; then
    failed=$(( failed + 1 ))
  fi
  printf '%-28s %4d.%03d s  %s\n' "$name" $(( ms / 1000 )) $(( ms % 1000 )) "$last"
done < "$build/runs.txt"
[ "$failed" -eq 0 ]
