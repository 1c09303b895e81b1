import argparse
import json
import math
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import OUTPUT_PINS, Netlist

UNITS = ["u_maps", "u_engine", "u_oam", "u_datapath", "g_cfg_stage", "u_cross", "u_ahb", "u_reset", "spares", "top"]
SPARE = re.compile(r"spare_r\d+_c\d+_")
KINDS = ["flops", "clock tree", "clock gates", "logic", "hold buffers", "memories"]
HOLD_BUFFER = re.compile(r"hold\d+$")
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
TREE_CELLS = ("BUF", "INV", "CKINV", "HB")
RARE = 0.02  # changes per cycle below which a flop is a gating candidate
TOLERANCE_MW = 0.01
LIMITS = Path(__file__).resolve().parents[1] / "signoff" / "psw.limits.toml"


class RecordError(Exception):
    pass


def need(path):
    if not path.is_file():
        raise RecordError(f"missing file {path}")
    return path


# SIGN-OFF FILES
def read_instances(path):
    rows = {}
    with open(need(path)) as lines:
        header = next(lines, "").rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise RecordError(f"{path}:1: unexpected header {header}")
        for line_number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise RecordError(f"{path}:{line_number}: cannot parse {line.strip()[:120]!r}")
            if not all(math.isfinite(value) for value in values):
                raise RecordError(f"{path}:{line_number}: power is not a number")
            if fields[0] in rows:
                raise RecordError(f"{path}:{line_number}: instance {fields[0]} listed twice")
            rows[fields[0]] = (fields[1], *values)
    if not rows:
        raise RecordError(f"{path}: no instances")
    return rows


# The pin settings come first, and the Tcl that applies them follows from the first foreach.
ACTIVITY = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    pins = {}
    with open(need(path)) as lines:
        for line_number, line in enumerate(lines, 1):
            if line.startswith("foreach "):
                break
            match = ACTIVITY.match(line.rstrip("\n"))
            try:
                if not match:
                    raise ValueError
                rate, duty = float(match.group(2)), float(match.group(3))
            except ValueError:
                raise RecordError(f"{path}:{line_number}: cannot parse {line.strip()[:120]!r}")
            pins[re.sub(r"\\(.)", r"\1", match.group(1))] = (rate, duty)
        else:
            raise RecordError(f"{path}: ends before the Tcl that applies the activity")
    return pins


def read_report(path):
    try:
        report = json.loads(need(path).read_text())
        figures = report["figures"]
        values = {key: float(figures[key]) for key in
                  ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "macro_power_mw",
                   "workload_ns")}
        (run,) = [item["text"] for item in report["checks"]["power"]["items"] if item["name"] == "total"]
    except (ValueError, KeyError, TypeError) as error:
        raise RecordError(f"{path}: no power figures ({error!r})")
    return values, run


def stated_memory_power():
    try:
        return {name: float(value) for name, value in tomllib.loads(need(LIMITS).read_text())["power"]["macro_mw"].items()}
    except (tomllib.TOMLDecodeError, KeyError, ValueError) as error:
        raise RecordError(f"{LIMITS}: no memory power ({error!r})")


def unit_of(name):
    if SPARE.match(name):
        return "spares"
    first = re.sub(r"\[\d+\]$", "", name.split(".")[0])
    return first if first in UNITS else None


def table_of(name):
    register = re.sub(r"\$_.*$", "", name)
    register = re.sub(r"(\[\d+\])+$", "", register)
    return re.sub(r"\[\d+\]", "[*]", register)


# TABLES OF RELEASE 1.0
# This maps the generate blocks of release 1.1, in which the tables gated in RTL hold their
# entries, to the tables of 1.0 that they replace, so that the saving lines up table by table.
RENAMES = {
    "u_maps.gen_port[*].u_ingress.gen_shadow[*].word": "u_maps.gen_port[*].u_ingress.shadow",
    "u_maps.gen_port[*].u_egress.gen_shadow[*].word": "u_maps.gen_port[*].u_egress.shadow",
    "u_maps.gen_port[*].u_space.gen_shadow[*].word": "u_maps.gen_port[*].u_space.shadow",
    "u_datapath.g_egress[*].u_port.gen_parity[*].gen_block[*].block_header": "u_datapath.g_egress[*].u_port.header",
    "u_datapath.g_egress[*].u_port.gen_parity[*].gen_block[*].block_valid": "u_datapath.g_egress[*].u_port.entry_valid",
    "u_datapath.g_egress[*].u_port.gen_parity[*].gen_block[*].block_bank": "u_datapath.g_egress[*].u_port.entry_bank",
    "u_datapath.g_egress[*].u_port.gen_due[*].block_aps": "u_datapath.g_egress[*].u_port.aps_due",
    "u_datapath.g_egress[*].u_port.gen_due[*].block_cv": "u_datapath.g_egress[*].u_port.cv_due",
    "u_datapath.g_ingress[*].u_port.gen_parity[*].gen_block[*].block_header": "u_datapath.g_ingress[*].u_port.header",
    "u_oam.g_port[*].u_port.g_block[*].block_valid": "u_oam.g_port[*].u_port.client_valid",
    "u_oam.g_port[*].u_port.g_block[*].block_num": "u_oam.g_port[*].u_port.client_num",
    "u_engine.gen_prot[*].gen_block[*].valid": "u_engine.prot_valid",
    "u_engine.gen_prot[*].gen_block[*].group": "u_engine.prot_group",
    "u_engine.gen_member[*].valid": "u_engine.member_valid",
    "u_engine.gen_aps[*].request": "u_engine.aps_request_q",
    "u_engine.gen_bridged[*].bridge": "u_engine.bridged",
    "u_engine.gen_bridged[*].select": "u_engine.selected",
    "u_engine.gen_pending[*].bridge": "u_engine.pend_bridge",
    "u_engine.gen_pending[*].select": "u_engine.pend_select",
    "u_engine.gen_flags[*].pending": "u_engine.pend_valid",
    "u_engine.gen_flags[*].failed": "u_engine.fail",
    "u_engine.gen_row_word[*].word": "u_engine.row_wdata",
    "u_engine.u_patch.gen_old[*].mask": "u_engine.u_patch.target_mask",
    "u_engine.u_patch.gen_old[*].slot": "u_engine.u_patch.old_k",
    "u_engine.u_patch.gen_plan[*].own": "u_engine.u_patch.plan_own",
    "u_engine.u_patch.gen_plan[*].slot": "u_engine.u_patch.plan_slot",
    "u_engine.u_patch.gen_internal[*].freed_q": "u_engine.u_patch.freed",
    "u_engine.u_patch.gen_internal[*].claimed_q": "u_engine.u_patch.claimed",
}


# A gate and its copies form one family. The tree builder names a copy clone_N_ and the gate's
# name with every dot, bracket and dollar turned to _, and the flow adds _clusterN to its own.
def flat_name(name):
    return re.sub(r"[.\[\]$]", "_", name)


def family_of(gate):
    name = re.sub(r"^clone_\d+_", "", gate)
    return flat_name(re.sub(r"(_cluster\d+)+$", "", name))


class Run:
    def __init__(self, folder, netlist_path):
        self.folder = folder
        self.netlist_path = netlist_path
        self.rows = read_instances(folder / "power" / "instances.tsv")
        self.report, self.run = read_report(folder / "report.json")
        self.activity = read_activity(folder / "activity" / "activity.tcl")
        self.netlist = Netlist(need(netlist_path))
        self.stated = stated_memory_power()
        self.classify()
        self.trace_clocks()
        self.attribute_logic()
        self.check_total()

    # CELL KINDS
    def classify(self):
        netlist = self.netlist
        self.names = {raw.lstrip("\\"): raw for raw in netlist.cells}
        missing = sorted(set(self.rows) - set(self.names))
        extra = sorted(set(self.names) - set(self.rows))
        if missing or extra:
            raise RecordError(f"the netlist does not match the power rows: {len(missing)} instances only in "
                              f"instances.tsv (such as {missing[:1]}), {len(extra)} only in the netlist ({extra[:1]})")
        self.kind, self.unit = {}, {}
        self.flops, self.gates, self.memories = [], [], []
        for name, raw in self.names.items():
            cell, pins = netlist.cells[raw], netlist.pins[raw]
            if cell != self.rows[name][0]:
                raise RecordError(f"{name} is {cell} in the netlist but {self.rows[name][0]} in instances.tsv")
            if "_ASAP7_" not in cell:
                self.kind[name] = "memories"
                if cell not in self.stated:
                    raise RecordError(f"memory {name} of type {cell} has no stated power")
                self.memories.append(name)
            elif cell.startswith(PHYSICAL):
                self.kind[name] = "physical"
            elif "CLK" in pins and "GCLK" in pins:
                self.kind[name] = "clock gates"
                self.gates.append(name)
            elif "CLK" in pins and ("Q" in pins or "QN" in pins):
                self.kind[name] = "flops"
                self.flops.append(name)
            elif HOLD_BUFFER.match(name):
                self.kind[name] = "hold buffers"
            else:
                self.kind[name] = "logic"
            if self.kind[name] in ("memories", "clock gates", "flops") or SPARE.match(name):
                self.unit[name] = unit_of(name) or "top"

    # CLOCK TREE
    # Every clock pin is traced back through buffers, inverters and gates to its root port. A
    # buffer on that path is clock tree, and its power is shared among the units of the clock
    # pins below it.
    def trace_clocks(self):
        netlist = self.netlist
        self.source = {}
        self.clock = {}
        paths = []
        for name in self.flops + self.gates + self.memories:
            pins = netlist.pins[self.names[name]]
            for pin, net in pins.items():
                if pin == "CLK" or (self.kind[name] == "memories" and "clk" in pin):
                    root, path = self.trace(net)
                    paths.append((name, path))
                    self.clock[name] = (root, [cell for cell in path if self.kind[cell] == "clock gates"])

        # gates of synthesis and the tree builder's copies take the unit of their flops
        below = defaultdict(Counter)
        for flop in self.flops:
            for gate in self.clock[flop][1]:
                below[gate][self.unit[flop]] += 1
        for gate in self.gates:
            if unit_of(gate) is None and below[gate]:
                self.unit[gate] = below[gate].most_common(1)[0][0]

        self.tree_share = defaultdict(Counter)
        for name, path in paths:
            for cell in path:
                if self.kind[cell] != "clock gates":
                    self.kind[cell] = "clock tree"
                    self.tree_share[cell][self.unit[name]] += 1

        # gate families
        self.families = defaultdict(list)
        for gate in self.gates:
            self.families[family_of(gate)].append(gate)
        for family, gates in self.families.items():
            originals = [gate for gate in gates if family_of(gate) == flat_name(gate)]
            if len(originals) > 1:
                raise RecordError(f"gates {originals[0]} and {originals[1]} fall into one family of copies")

    def trace(self, net):
        if net in self.source:
            return self.source[net]
        net, driver = self.netlist.driver(net)
        root, path = net, []
        if driver:
            raw, pin = driver
            name, cell = raw.lstrip("\\"), self.netlist.cells[raw]
            if pin == "GCLK":
                root, above = self.trace(self.netlist.pins[raw]["CLK"])
                path = [name] + above
            elif cell.startswith(TREE_CELLS) and pin == "Y":
                root, above = self.trace(self.netlist.pins[raw]["A"])
                path = [name] + above
        self.source[net] = (root, path)
        return root, path

    # UNITS OF UNNAMED CELLS
    # A cell that synthesis or layout left without a hierarchical name is given the unit that
    # most of its loads belong to, working back from the flops, gates, memories and output ports.
    def attribute_logic(self):
        netlist = self.netlist
        open_cells = {name for name, kind in self.kind.items() if kind in ("logic", "hold buffers") and name not in self.unit}
        ports = set(re.findall(r"^\s*output\s+(?:\[\d+:\d+\]\s*)?(\w+)", netlist.text, re.M))
        outputs = {net for lhs, net in netlist.aliases.items() if re.sub(r"\[\d+\]$", "", lhs) in ports}
        outputs |= {net for net in netlist.drivers if re.sub(r"\[\d+\]$", "", net) in ports}
        votes = defaultdict(Counter)
        for net in outputs:
            driver = netlist.drivers.get(net)
            if driver and driver[0].lstrip("\\") in open_cells:
                votes[driver[0].lstrip("\\")]["top"] += 1
        front = list(self.unit)
        driven = defaultdict(list)
        for raw, pins in netlist.pins.items():
            for pin, net in pins.items():
                if pin not in OUTPUT_PINS:
                    driven[raw.lstrip("\\")].extend(netlist.driver(bit.strip())[1] for bit in net.strip("{}").split(","))
        while front or votes:
            for name in front:
                for driver in driven[name]:
                    if driver and driver[0].lstrip("\\") in open_cells:
                        votes[driver[0].lstrip("\\")][self.unit[name]] += 1
            front = []
            for name, count in votes.items():
                self.unit[name] = max(count, key=lambda unit: (count[unit], -UNITS.index(unit)))
                open_cells.discard(name)
                front.append(name)
            votes = defaultdict(Counter)
        self.unattributed = len(open_cells)
        for name in open_cells:
            self.unit[name] = "top"

    def power(self, name):
        return self.rows[name][4] * 1e3

    def check_total(self):
        figures = self.report
        sums = [sum(row[column] for row in self.rows.values()) * 1e3 for column in (1, 2, 3, 4)]
        for figure, value in zip(("internal_power_mw", "switching_power_mw", "leakage_power_mw"), sums):
            if abs(figures[figure] - value) > TOLERANCE_MW:
                raise RecordError(f"instances.tsv sums to {value:.3f} mW of {figure}, sign-off gives {figures[figure]:.3f}")
        self.stated_mw = sum(self.stated[self.netlist.cells[self.names[name]]] for name in self.memories)
        liberty = sum(self.power(name) for name in self.memories)
        if abs(figures["macro_power_mw"] - liberty - self.stated_mw) > TOLERANCE_MW:
            raise RecordError(f"memories: {liberty:.3f} mW in instances.tsv and {self.stated_mw:.3f} mW stated, "
                              f"sign-off counts {figures['macro_power_mw']:.3f}")
        self.total_mw = sums[3] + self.stated_mw
        if abs(self.total_mw - figures["power_mw"]) > TOLERANCE_MW:
            raise RecordError(f"the record sums to {self.total_mw:.3f} mW, sign-off gives {figures['power_mw']:.3f}")

    # FLOPS
    def flop_records(self):
        records = []
        for name in self.flops:
            root, gates = self.clock[name]
            clock = self.activity.get(root)
            if clock is None or clock[0] <= 0:
                raise RecordError(f"clock {root} of {name} has no activity")
            pins = self.netlist.pins[self.names[name]]
            output = "QN" if "QN" in pins else "Q"
            if f"{name}.CLK" not in self.activity or f"{name}.{output}" not in self.activity:
                raise RecordError(f"flop {name} has no activity on CLK or {output}")
            kind = re.search(r"\$_([A-Z]+)_", name)
            records.append({
                "name": name,
                "unit": self.unit[name],
                "clock": root,
                "table": table_of(name),
                "power": self.power(name),
                "edges": self.activity[f"{name}.CLK"][0] / clock[0],
                "running": self.activity[f"{name}.CLK"][0] >= clock[0] * (1 - 1e-4),
                "gates": gates,
                "enable": bool(kind and kind.group(1).endswith("E")),
                "changes": self.activity[f"{name}.{output}"][0] / (clock[0] / 2),
            })
        return records


# TABLES
def number(value, digits=2):
    return f"{value:,.{digits}f}"


def rst_table(headers, rows):
    cells = [headers] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    numeric = [all(re.fullmatch(r"[-+0-9.,]*", row[column]) for row in cells[1:]) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(value.rjust(width) if right else value.ljust(width)
                         for value, width, right in zip(row, widths, numeric)).rstrip()

    return "\n".join([rule, line(cells[0]), rule] + [line(row) for row in cells[1:]] + [rule, ""])


def heading(text, mark="-"):
    return f"{text}\n{mark * len(text)}\n"


def kind_table(run):
    power = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, kind in run.kind.items():
        entry = power[kind]
        entry[0] += 1
        for column in (1, 2, 3, 4):
            entry[column] += run.rows[name][column] * 1e3
    rows = []
    for kind in KINDS:
        count, internal, switching, leakage, total = power[kind]
        label = "memories, Liberty view" if kind == "memories" else kind
        rows.append([label, f"{count:,}", number(internal), number(switching), number(leakage), number(total),
                     number(100 * total / run.total_mw, 1)])
    rows.append(["memories, stated", f"{len(run.memories):,}", "", "", "", number(run.stated_mw),
                 number(100 * run.stated_mw / run.total_mw, 1)])
    count, _, _, _, total = power["physical"]
    rows.append(["fill and tap cells", f"{count:,}", "", "", "", number(total), number(100 * total / run.total_mw, 1)])
    rows.append(["total", f"{len(run.kind):,}", number(run.report["internal_power_mw"]),
                 number(run.report["switching_power_mw"]), number(run.report["leakage_power_mw"]),
                 number(run.total_mw), "100.0"])
    return rst_table(["kind", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "%"], rows)


def tree_table(run):
    groups = defaultdict(lambda: [0, 0.0])
    for name, kind in run.kind.items():
        if kind != "clock tree":
            continue
        output = run.netlist.pins[run.names[name]]["Y"]
        root = run.source[output][0]
        loads = {run.kind[load.lstrip("\\")] for load, _ in run.netlist.loads.get(output, [])}
        if "memories" in loads:
            level = "memory clock buffers"
        elif loads & {"flops", "clock gates"}:
            level = "leaf buffers"
        else:
            level = "upper tree"
        groups[(root, level)][0] += 1
        groups[(root, level)][1] += run.power(name)
    rows = [[f"{root} {level}", f"{count:,}", number(power)] for (root, level), (count, power) in sorted(groups.items())]
    rows.append(["total", f"{sum(count for count, _ in groups.values()):,}",
                 number(sum(power for _, power in groups.values()))])
    return rst_table(["clock tree", "cells", "total mW"], rows)


def kind_sums(run):
    sums = Counter()
    for name, kind in run.kind.items():
        sums[kind] += run.power(name)
    sums["memories"] += run.stated_mw
    return sums


def unit_table(run):
    power = defaultdict(Counter)
    for name, kind in run.kind.items():
        if kind == "clock tree":
            share = run.tree_share[name]
            for unit, pins in share.items():
                power[unit][kind] += run.power(name) * pins / sum(share.values())
        elif kind != "physical":
            power[run.unit[name]][kind] += run.power(name)
        if kind == "memories":
            power[run.unit[name]][kind] += run.stated[run.netlist.cells[run.names[name]]]
    rows = []
    for unit in UNITS:
        rows.append([unit] + [number(power[unit][kind]) for kind in KINDS] + [number(sum(power[unit].values()))])
    rows.append(["total"] + [number(sum(power[unit][kind] for unit in UNITS)) for kind in KINDS] + [number(run.total_mw)])
    return rst_table(["unit"] + [f"{kind} mW" for kind in KINDS] + ["total mW"], rows)


def flop_unit_table(run, records):
    def per_flop(power, count):
        return number(1e3 * power / count, 3) if count else ""

    rows = []
    for unit in UNITS + ["total"]:
        chosen = [record for record in records if unit in ("total", record["unit"])]
        free = [record for record in chosen if not record["gates"]]
        gated = [record for record in chosen if record["gates"]]
        gates = [gate for gate in run.gates if unit in ("total", run.unit[gate])]
        edges = number(100 * sum(record["edges"] for record in gated) / len(gated), 1) if gated else ""
        rows.append([unit, f"{len(chosen):,}", f"{len(free):,}", per_flop(sum(record["power"] for record in free), len(free)),
                     f"{len(gated):,}", per_flop(sum(record["power"] for record in gated), len(gated)), edges,
                     f"{len(gates):,}", per_flop(sum(run.power(gate) for gate in gates), len(gated))])
    return rst_table(["unit", "flops", "free clock", "uW a flop", "behind a gate", "uW a flop", "edges passed %",
                      "gates and copies", "gate uW a gated flop"], rows)


def activity_table(records):
    rows = []
    clocks = sorted({record["clock"] for record in records})
    for unit in UNITS + ["total"] + clocks:
        running = [record for record in records if record["running"] and unit in ("total", record["unit"], record["clock"])]
        enable = [record for record in running if record["enable"]]
        rare = [record for record in enable if record["changes"] < RARE]
        plain = [record for record in running if not record["enable"]]
        rows.append([unit, f"{len(running):,}", number(sum(record["power"] for record in running)),
                     f"{len(enable):,}", f"{len(rare):,}", number(sum(record["power"] for record in rare)),
                     f"{len(plain):,}", f"{sum(1 for record in plain if record['changes'] < RARE):,}"])
    return rst_table(["unit", "flops", "power mW", "with enable", "enable, rare", "enable, rare mW", "no enable",
                      "no enable, rare"], rows)


def enable_table(records):
    tables = defaultdict(list)
    for record in records:
        if record["enable"]:
            tables[(record["unit"], record["table"])].append(record)

    def row(label, chosen):
        return [label, f"{len(chosen):,}", f"{sum(1 for record in chosen if not record['running']):,}",
                number(sum(record["power"] for record in chosen), 3),
                number(sum(record["changes"] for record in chosen) / max(len(chosen), 1), 4),
                f"{sum(1 for record in chosen if record['running'] and record['changes'] < RARE):,}"]

    ordered = sorted(tables.items(), key=lambda item: (UNITS.index(item[0][0]), -sum(r["power"] for r in item[1])))
    rows = [row(table, chosen) for (unit, table), chosen in ordered]
    rows.append(row(f"total of {len(tables)} tables", [record for record in records if record["enable"]]))
    return rst_table(["table", "flops", "gated clock", "power mW", "Q changes a cycle", "rare, running clock"], rows)


# A gate family's power is charged to the tables of the flops below it, by their number, and
# each table goes by its name in 1.0.
def table_power(run, records):
    power, count = Counter(), Counter()
    families, copies = defaultdict(set), defaultdict(set)
    below = defaultdict(list)
    for record in records:
        table = RENAMES.get(record["table"], record["table"])
        power[table] += record["power"]
        count[table] += 1
        for gate in record["gates"]:
            below[family_of(gate)].append(table)
    for family, gates in run.families.items():
        tables = below.get(family, ["(gates without flops)"])
        for table in tables:
            power[table] += sum(run.power(gate) for gate in gates) / len(tables)
            families[table].add(family)
            copies[table].update(gates)
    return power, count, families, copies


# Tables that change by less than 0.01 mW are summed in one row.
def saving_table(before, before_records, after, after_records):
    power_before, count_before, families_before, _ = table_power(before, before_records)
    power_after, count_after, families_after, copies_after = table_power(after, after_records)
    only_before = sorted(set(count_before) - set(count_after))
    only_after = sorted(set(count_after) - set(count_before))
    if only_before or only_after:
        raise RecordError(f"tables without a counterpart: {len(only_after)} only in {after.folder} "
                          f"({', '.join(only_after[:4])}), {len(only_before)} only in {before.folder} "
                          f"({', '.join(only_before[:4])})")

    def row(label, tables):
        gates_before = set().union(*(families_before[table] for table in tables))
        gates_after = set().union(*(families_after[table] for table in tables))
        copies = set().union(*(copies_after[table] for table in tables))
        flops_before = sum(count_before[table] for table in tables)
        flops_after = sum(count_after[table] for table in tables)
        mw_before = sum(power_before[table] for table in tables)
        mw_after = sum(power_after[table] for table in tables)
        return [label, f"{flops_before:,}", f"{flops_after:,}", f"{len(gates_before):,}", f"{len(gates_after):,}",
                f"{len(copies) - len(gates_after):,}", number(mw_before, 3), number(mw_after, 3),
                number(mw_before - mw_after, 3)]

    tables = sorted(set(power_before) | set(power_after), key=lambda name: power_after[name] - power_before[name])
    small = [table for table in tables if abs(power_before[table] - power_after[table]) < 0.01]
    rows = [row(table, [table]) for table in tables if table not in small]
    if small:
        rows.append(row(f"{len(small)} other tables", small))
    rows.append(row("total", tables))
    return rst_table(["table", "flops before", "flops after", "gates before", "gates after", "copies after",
                      "before mW", "after mW", "saving mW"], rows)


def compare_kinds(before, after):
    sums_before, sums_after = kind_sums(before), kind_sums(after)
    rows = [[kind, number(sums_before[kind]), number(sums_after[kind]), number(sums_after[kind] - sums_before[kind])]
            for kind in KINDS]
    rows.append(["total", number(before.total_mw), number(after.total_mw), number(after.total_mw - before.total_mw)])
    return rst_table(["kind", "before mW", "after mW", "change mW"], rows)


def describe(run, label):
    clock = run.activity.get("clk_core", (0, 0))[0] / 2
    cycles = f", {run.report['workload_ns'] * clock * 1e-9:,.0f} cycles of clk_core" if clock else ""
    return (f"{label}: sign-off run {run.folder}, netlist {run.netlist_path}. {run.run[0].upper()}{run.run[1:]}, "
            f"over {run.report['workload_ns']:,.2f} ns{cycles}.\n")


def main():
    parser = argparse.ArgumentParser(description="Workload power by cell kind, unit and table.")
    parser.add_argument("run", type=Path, help="sign-off run folder")
    parser.add_argument("netlist", type=Path, help="final netlist that the run signed off")
    parser.add_argument("--before", nargs=2, type=Path, metavar=("RUN", "NETLIST"), help="run to compare against")
    parser.add_argument("--output", type=Path, help="reStructuredText record, else standard output")
    options = parser.parse_args()

    try:
        after = Run(options.run, options.netlist)
        records = after.flop_records()
        text = [heading("Workload power", "="), describe(after, "Run")]
        text += [heading("By cell kind"), kind_table(after), tree_table(after)]
        text += [heading("By unit"), unit_table(after)]
        text += [heading("Flops by unit"), flop_unit_table(after, records)]
        text += [heading("Flops on a running clock by unit and clock"), activity_table(records)]
        text += [heading("Flops with an enable by table"), enable_table(records)]
        if options.before:
            before = Run(*options.before)
            text += [heading("Saving"), describe(before, "Before")]
            text += [compare_kinds(before, after), saving_table(before, before.flop_records(), after, records)]
        if after.unattributed:
            text.append(f"{after.unattributed} cells reach no flop, gate, memory or output and are counted in top.\n")
    except RecordError as error:
        print(f"power_record: FAIL {error}", file=sys.stderr)
        return 1

    record = "\n".join(text)
    if options.output:
        options.output.parent.mkdir(parents=True, exist_ok=True)
        options.output.write_text(record)
    else:
        print(record)
    print(f"power_record: {after.total_mw:.2f} mW, as sign-off gives {after.report['power_mw']:.2f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
