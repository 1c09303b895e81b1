#!/bin/sh
# Usage: tools/equiv.sh NETLIST SYNTH_NETLIST STAGES WORK RTL...
# Proves NETLIST equal to the RTL in two steps: the RTL against the synthesized netlist, with
# the synthesis stages as hints, and that netlist against NETLIST register by register.
set -eu

netlist=$1
synthesized=$2
stages=$3
work=$4
shift 4
platform=$FLOW_HOME/platforms/asap7
threads=${THREADS:-4}

# eqcheck refuses a path through a symbolic link and inputs in its own folder, so each job
# runs in a real folder with its inputs one folder below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/rtl" "$work/layout" "$work/settled" "$work/points" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in" "$work/rtl/in" "$work/layout/in" "$work/settled/in" "$work/points/in"

# LIBRARIES
libraries=""
for group in AO INVBUF OA SIMPLE; do
  for vt in LVT RVT SLVT; do
    libraries="$libraries $(ls $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib* | sort | tail -n 1)"
  done
done
for vt in LVT RVT SLVT; do
  libraries="$libraries $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
done
for macro in fakeregfile_64x64 fakeregfile_128x64 fakeram7_64x256 fakeram7_256x32; do
  libraries="$libraries $platform/lib/NLDM/$macro.lib"
done
libraries=$(for library in $libraries; do realpath "$library"; done)
library_list=$(printf "'%s', " $libraries | sed 's/, $//')

# REFERENCE
# The RTL ties the scan outputs to 0 and the chains are stitched in layout, so the scan
# outputs leave every design.
lib_args=$(for library in $libraries; do printf ' --lib %s' "$library"; done)
# shellcheck disable=SC2086
gatesyn ref --top psw -G "INTERNAL_SLOTS=${INTERNAL_SLOTS:-40}" --unit-per-file $lib_args \
  --remove-port scan_out --findings "$work/rtl/in/findings.txt" -o "$work/rtl/in/ref.v" "$@"

# NETLISTS
# Fill, decap and tap cells have no logic and no Liberty view. Free spare cells drive nothing
# but the scan chain, which scan_en at 0 hides, so they go too, each spare flop left as a wire
# from its scan input to its scan output. A spare flop would otherwise stand as a register
# without a partner, which leaves the register-by-register step undecided.
# After a metal-only fix, SPARES_TAKEN names its change list: the spares that it takes stay, and
# SPARE_MAP pairs each register of the RTL with the spare flop that holds it, which takes the
# synthesized register's name.
taken=""
renames=""
if [ -n "${SPARES_TAKEN:-}" ]; then
  taken=$(awk '$1 == "take" { printf "%s ", $2 }' "$SPARES_TAKEN")
  [ -n "$taken" ] || { echo "equivalence: $SPARES_TAKEN takes no spare"; exit 2; }
  while read -r register spare; do
    case "$register" in ''|'#'*) continue ;; esac
    instance=$(grep -o "^ *[A-Za-z0-9_]* \\\\$register\\\$[^ ]* " "$synthesized" | awk '{ print $2 }')
    if [ "$(echo "$instance" | grep -c .)" -ne 1 ]; then
      echo "equivalence: register $register of $SPARE_MAP matches $(echo "$instance" | grep -c .) instances of $synthesized"
      exit 2
    fi
    case " $taken " in *" $spare "*) ;; *) echo "equivalence: $spare of $SPARE_MAP is not taken"; exit 2 ;; esac
    renames="$renames$spare=$instance "
  done < "$SPARE_MAP"
fi
strip_netlist() {
  TAKEN="$taken" RENAMES="$renames" python3 - "$1" "$2" <<'PYTHON'
import os
import re
import sys

source, target = sys.argv[1:]
keep = set(os.environ["TAKEN"].split())
names = dict(item.split("=", 1) for item in os.environ["RENAMES"].split())
text = open(source).read()
text = re.sub(r"(module psw ?\([^;]*?)(,\s*scan_out\b|\bscan_out\s*,)", r"\1", text, count=1)
text = re.sub(r"^\s*output \[16:0\] scan_out;", " wire [16:0] scan_out;", text, count=1, flags=re.M)

# Instances are read one at a time, from the line that opens one to the line that ends it.
lines = text.split("\n")
out = []
index = 0
opening = re.compile(r"^ (\w+) (spare_r\d+_c\d+_\w+) \(")
filler = re.compile(r"^ (?:FILLER|DECAP|TAPCELL)\w* \S+ \(\);$")
while index < len(lines):
    line = lines[index]
    match = opening.match(line)
    if not match:
        if not filler.match(line):
            out.append(line)
        index += 1
        continue
    block = [line]
    while not block[-1].rstrip().endswith(");"):
        index += 1
        block.append(lines[index])
    index += 1
    cell, name = match.groups()
    body = "\n".join(block)
    if name in keep:
        if name in names:
            body = body.replace(f" {name} (", f" {names[name]} (", 1)
        out.append(body)
    elif name.endswith("_flop"):
        scan_out = re.search(r"\.QN\(([^()]+)\)", body).group(1)
        scan_in = re.search(r"\.SI\(([^()]+)\)", body).group(1)
        out.append(f"assign {scan_out} = {scan_in};")
open(target, "w").write("\n".join(out))
PYTHON
  grep -q ' wire \[16:0\] scan_out;' "$2"
}
strip_netlist "$synthesized" "$work/rtl/in/psw.v"
cp "$work/rtl/in/psw.v" "$work/layout/in/golden.v"
strip_netlist "$netlist" "$work/layout/in/psw.v"
for spare in $taken; do
  case " $renames" in
    *" $spare="*) ;;
    *) grep -q "^ [A-Za-z0-9_]* $spare (" "$work/layout/in/psw.v" || {
         echo "equivalence: the taken spare $spare is not in $netlist"; exit 2; } ;;
  esac
done

# A register that synthesis keeps with its data input on a tie cell holds the tie's value from its
# first clock on. Where one synthesis keeps such a register and the other dropped it
# (u_engine.member_live[15], whose member count never exceeds 15: kept by the head's synthesis and
# dropped by the base layers' on release 1.3, the other way round on release 1.4), the
# register-by-register step takes it as that value, since it has no partner; each one is named in
# the log.
python3 - "$work/layout/in/golden.v" "$work/layout/in/psw.v" <<'PYTHON'
import re
import sys

paths = dict(zip(["golden", "candidate"], sys.argv[1:]))
texts = {side: open(path).read() for side, path in paths.items()}
register = re.compile(r"^\s*(DFF\w*|SDF\w*) (\\\S+|\w+)\s*\(([^;]*)\);\n", re.M)

for side, other in (("golden", "candidate"), ("candidate", "golden")):
    ties = {}
    for cell, net in re.findall(r"^\s*(TIELO|TIEHI)\w* \S+\s+\(\s*\.[LH]\((\S+?)\)\s*\);", texts[side], re.M):
        ties[net] = 0 if cell == "TIELO" else 1

    def replace(match):
        cell, name, pins = match.groups()
        data = re.search(r"\.D\((\S+?)\)", pins)
        if not data or data.group(1) not in ties or (" " + name + " ") in texts[other]:
            return match.group(0)
        value = ties[data.group(1)]
        lines = []
        for pin, net in re.findall(r"\.(QN|Q)\((\S+?)\)", pins):
            lines.append(f" assign {net} = 1'b{value ^ (pin == 'QN')};\n")
        print(f"equivalence: {side} register {name.lstrip(chr(92))} has its data on a tie cell and no partner, and is taken as {value}")
        return "".join(lines)

    texts[side] = register.sub(replace, texts[side])

for side, path in paths.items():
    open(path, "w").write(texts[side])
PYTHON
ln "$work/layout/in/golden.v" "$work/layout/in/psw.v" "$work/settled/in/"
ln "$work/layout/in/golden.v" "$work/layout/in/psw.v" "$work/points/in/"
cp -al "$stages" "$work/rtl/in/stages" 2>/dev/null || cp -a "$stages" "$work/rtl/in/stages"

# JOBS
# The gates that synthesis infers stand for the enables of the RTL. Layout copies gates, and
# its netlist keeps every register of the synthesized one under its name. After a metal-only
# fix the patched RTL is synthesized again, which can infer other gates, or number them
# otherwise, than the synthesis that the layout was built from (two fewer for the trial on
# release 1.3), so the register-by-register step also takes the library gates as enables.
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/psw.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: 'psw'"
  echo "verilog_design2_top: 'psw'"
  echo "liberty_files: [$library_list]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['clk_core', 'clk_fab']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "clock_gates: as_enables"
  echo "hints: ['in/stages']"
  echo "threads: $threads"
  echo "budget_wall_s: 1200"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/rtl/job.yaml"
{
  echo "input_paths: ['in/golden.v', 'in/psw.v']"
  echo "verilog_design1_top: 'psw'"
  echo "verilog_design2_top: 'psw'"
  echo "liberty_files: [$library_list]"
  echo "clock: ['clk_core', 'clk_fab']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "cloned_gates: allow"
  [ -z "$taken" ] || echo "clock_gates: as_enables"
  echo "threads: $threads"
  echo "budget_wall_s: 1500"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/layout/job.yaml"

# In mode strict eqcheck gives exit 1 only after its diagnosis pairs the registers again, and on
# the final netlist that pairing leaves registers without partner, so a real fault ends as 2.
# When the second job ends so, the same netlists go to a search in mode settled, whose trace of
# a difference refutes them. Its pass proves nothing here, because settled pairs no registers.
{
  echo "input_paths: ['in/golden.v', 'in/psw.v']"
  echo "verilog_design1_top: 'psw'"
  echo "verilog_design2_top: 'psw'"
  echo "liberty_files: [$library_list]"
  echo "mode: settled"
  echo "clock: ['clk_core', 'clk_fab']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "threads: $threads"
  echo "budget_wall_s: 600"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/settled/job.yaml"

# A settled search that finds no trace can still leave a difference that the register pairing
# shows: the points job pairs the registers by name and lists each data point that differs, with
# the values of its inputs. A point listed there refutes the register-by-register claim.
sed 's/^budget_wall_s:.*/budget_wall_s: 900/' "$work/layout/job.yaml" > "$work/points/job.yaml"
echo "search: points" >> "$work/points/job.yaml"

# CHECKS
# Only exit 0 is a proof. A difference gives 1, and a real fault can also end as 2 (no answer).
check() {
  cd "$work/$1"
  start=$(date +%s)
  status=0
  eqcheck --config job.yaml > run.log 2>&1 || status=$?
  tail -n 3 run.log
  echo "equivalence, $1: exit $status after $(( $(date +%s) - start )) s, log $work/$1/run.log"
  if [ "$status" -eq 1 ]; then
    python3 - "$1" report.json <<'EOF' || echo "equivalence, $1: no point read from $work/$1/report.json"
import json
import sys

step, path = sys.argv[1:]
differences = json.load(open(path))["comparison"]["differences"]
for difference in differences:
    line = f"equivalence, {step}: {difference['golden']} differs"
    if difference["candidate"] != difference["golden"]:
        line += f" from the candidate's {difference['candidate']}"
    if "frames" in difference:
        line += f" in frame {difference['frames']}"
    print(line)
if not differences:
    print(f"equivalence, {step}: the report names no point that differs")
EOF
  fi
}

check rtl
if [ "$status" -ne 0 ]; then
  exit "$status"
fi

check layout
if [ "$status" -eq 2 ]; then
  check settled
  if [ "$status" -ne 1 ]; then
    check points
    status=2
    if python3 - "$work/points/report.json" <<'EOF'
import json
import sys

report = json.load(open(sys.argv[1]))
points = []
for reason in report.get("reasons", []):
    if reason.get("code") == "points-left":
        points += [item.split(" ", 1)[1] for item in reason.get("objects", []) if item.startswith("differs ")]
for point in points:
    print(f"equivalence, points: {point} differs under the pairing by name")
sys.exit(0 if points else 1)
EOF
    then
      status=1
    fi
  fi
fi
exit "$status"
