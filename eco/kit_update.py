import argparse
import gzip
import os
import re
import sys
from pathlib import Path

CORNER = "TT"
VT_TAGS = ("R", "L", "SL")
LAYER_FACTORS = {1: 1.15, 2: 1.15, 3: 1.15, 4: 1.08, 5: 1.08, 6: 1.08, 7: 1.08}
WIRE_RC_FACTOR = max(LAYER_FACTORS.values())
UNCHANGED_LAYERS = (8, 9)
TOLERANCE = 1e-6
PHYSICAL_ONLY = ("FILLER", "TAPCELL", "TAPCELL_WITH_FILLER")  # no drive field, never banned
MACRO_PREFIXES = ("fakeram", "fakeregfile")

# Liberty
LIB_FILE = re.compile(r"^asap7sc7p5t_\w+?_(?P<vt>LVT|RVT|SLVT|SRAM)_(?P<corner>FF|SS|TT)_nldm_\w+\.lib(\.gz)?$")
COMMENT = re.compile(r"/\*.*?\*/", re.S)
CELL_HEAD = re.compile(r"^\s*cell\s*\(\s*\"?([^\"\s)]+)\"?\s*\)", re.M)
STATE_GROUP = re.compile(r"^\s*(ff|ff_bank|latch|latch_bank|statetable)\s*\(", re.M)
CLOCK_GATE = re.compile(r"^\s*clock_gating_integrated_cell\s*:", re.M)
PIN = re.compile(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", re.M)
CELL_NAME = re.compile(r"^(?P<stem>\w+?)_ASAP7_75t_(?P<vt>SL|L|R)$")
DRIVE = re.compile(r"^(?P<function>[A-Z][A-Z0-9]*)x(?P<drive>\d+(?:p\d+)?|p\d+)(?P<variant>[A-Za-z]*)$")
SEQUENTIAL_CLASSES = ("flop", "scan flop", "latch", "clock gate", "statetable")

# setRC.tcl
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
LAYER_RC = re.compile(rf"^set_layer_rc -layer M(\d+) -resistance ({NUMBER}) -capacitance ({NUMBER})$")
VIA_RC = re.compile(rf"^set_layer_rc -via V\d+ -resistance {NUMBER}$")
WIRE_RC = re.compile(rf"^set_wire_rc -(signal|clock) -resistance ({NUMBER}) -capacitance ({NUMBER})$")

# OpenRCX rules
RULES_GLOBAL = [
    re.compile(r"^Extraction Rules for OpenRCX$"),
    re.compile(r"^DIAGMODEL (ON|OFF)$"),
    re.compile(r"^LayerCount \d+$"),
    re.compile(rf"^DensityRate( {NUMBER})+$"),
    re.compile(r"^DensityModel \d+$"),
    re.compile(r"^END DensityModel \d+$"),
]
RULES_SECTION = re.compile(r"^Metal (\d+) (OVER|UNDER|DIAGUNDER|RESOVER|OVERUNDER)$")
RULES_PATTERN = re.compile(r"^Metal (\d+) (OVER|UNDER|DIAGUNDER|RESOVER) (\d+)$")
RULES_OVER_UNDER = re.compile(r"^Metal (\d+) OVER (\d+) UNDER (\d+)$")
RULES_WIDTH = re.compile(rf"^WIDTH Table (\d+) entries:((?: +{NUMBER})*)$")
RULES_DIST = re.compile(rf"^DIST count (\d+) width {NUMBER}$")
RULES_ROW = re.compile(rf"^({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER})$")


class KitError(Exception):
    pass


def ratio_error(ratio, factor):
    return abs(ratio - factor) > TOLERANCE


# CELL CLASSIFICATION
def classify_name(name, source):
    match = CELL_NAME.match(name)
    if not match:
        raise KitError(f"{source}: cannot classify cell {name}: no _ASAP7_75t_R/L/SL suffix")
    stem, vt = match.group("stem"), match.group("vt")
    drive = DRIVE.match(stem)
    if drive:
        return vt, "p" in drive.group("drive")
    if stem in PHYSICAL_ONLY:
        return vt, False
    raise KitError(f"{source}: cannot classify cell {name}: no drive field and not a known physical-only cell")


def sequential_class(body):
    groups = set(STATE_GROUP.findall(body))
    if CLOCK_GATE.search(body):
        return "clock gate"
    if groups & {"ff", "ff_bank"}:
        # The kit has no test_cell groups, so a scan flop is known by its SE and SI pins.
        pins = set(PIN.findall(body))
        return "scan flop" if {"SE", "SI"} <= pins else "flop"
    if groups & {"latch", "latch_bank"}:
        return "latch"
    if "statetable" in groups:
        return "statetable"
    return None


def read_liberty(path):
    opener = gzip.open if path.name.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = COMMENT.sub(" ", handle.read())
    heads = list(CELL_HEAD.finditer(text))
    cells = {}
    for index, head in enumerate(heads):
        end = heads[index + 1].start() if index + 1 < len(heads) else len(text)
        cells[head.group(1)] = sequential_class(text[head.end():end])
    return cells


def select_liberty(libs):
    if libs.is_file():
        return [libs], []
    chosen, ignored = [], []
    for path in sorted(list(libs.glob("*.lib")) + list(libs.glob("*.lib.gz"))):
        name = path.name
        if name.startswith(MACRO_PREFIXES):
            ignored.append((name, "macro"))
            continue
        kit_name = LIB_FILE.match(name)
        if kit_name and kit_name.group("corner") != CORNER:
            continue
        if kit_name and kit_name.group("vt") == "SRAM":
            ignored.append((name, "SRAM Vt, not used by the design"))
            continue
        chosen.append(path)
    if not chosen:
        raise KitError(f"no {CORNER} Liberty file in {libs}")
    return chosen, ignored


def build_ban_list(libs, lefs):
    files, ignored = select_liberty(libs)
    cell_file = {}
    file_rows = []
    banned = set()
    fractional = {vt: set() for vt in VT_TAGS}
    slvt_sequential = {kind: set() for kind in SEQUENTIAL_CLASSES}
    for path in files:
        cells = read_liberty(path)
        if not cells:
            raise KitError(f"no cell group in {path}")
        kit_name = LIB_FILE.match(path.name)
        counts = {"cells": len(cells), "fractional": 0, "SLVT sequential": 0, "banned": 0}
        for name, kind in sorted(cells.items()):
            if name in cell_file:
                raise KitError(f"cell {name} is in both {cell_file[name]} and {path.name}")
            cell_file[name] = path.name
            vt, is_fractional = classify_name(name, path.name)
            if kit_name and kit_name.group("vt") != vt + "VT":
                raise KitError(f"cell {name} does not belong in {path.name}")
            if is_fractional:
                fractional[vt].add(name)
                counts["fractional"] += 1
            if vt == "SL" and kind:
                slvt_sequential[kind].add(name)
                counts["SLVT sequential"] += 1
            if is_fractional or (vt == "SL" and kind):
                banned.add(name)
                counts["banned"] += 1
        file_rows.append((path.name, counts))

    # Physical cells such as FILLERxp5 have a LEF view and no Liberty, and fall under the ban too.
    for vt in VT_TAGS:
        paths = sorted(lefs.glob(f"asap7sc7p5t_28_{vt}_1x_*.lef"))
        if len(paths) != 1:
            raise KitError(f"expected one {vt} cell LEF in {lefs}, found {len(paths)}")
        counts = {"cells": 0, "fractional": 0, "SLVT sequential": 0, "banned": 0}
        for name in re.findall(r"^MACRO\s+(\S+)", paths[0].read_text(), re.M):
            if name in cell_file:
                continue
            cell_vt, is_fractional = classify_name(name, paths[0].name)
            if cell_vt != vt:
                raise KitError(f"cell {name} does not belong in {paths[0].name}")
            counts["cells"] += 1
            if is_fractional:
                fractional[vt].add(name)
                banned.add(name)
                counts["fractional"] += 1
                counts["banned"] += 1
        file_rows.append((paths[0].name + ", LEF only", counts))
    return sorted(banned), file_rows, ignored, fractional, slvt_sequential


# SETRC.TCL
def scale_setrc(lines, factors, wire_factor, name):
    output = []
    kit = {}
    updated = {}
    noted = False
    for number, line in enumerate(lines, 1):
        text = " ".join(line.split())
        layer = LAYER_RC.match(text)
        wire = WIRE_RC.match(text)
        if not text or text.startswith("#") or VIA_RC.match(text):
            output.append(line)
        elif layer:
            metal, resistance, capacitance = int(layer.group(1)), layer.group(2), float(layer.group(3))
            if metal not in LAYER_FACTORS and metal not in UNCHANGED_LAYERS:
                raise KitError(f"{name} line {number}: unexpected layer M{metal}: {text}")
            factor = factors.get(metal, 1.0)
            kit[f"M{metal}"] = capacitance
            updated[f"M{metal}"] = capacitance * factor
            output.append(f"set_layer_rc -layer M{metal} -resistance {resistance} "
                          f"-capacitance {capacitance * factor:.7E}")
        elif wire:
            use, resistance, capacitance = wire.group(1), wire.group(2), float(wire.group(3))
            if wire_factor != 1.0 and not noted:
                output.append(f"# The signal and clock averages span M1-M7, so they take the larger factor "
                              f"{wire_factor:g} to stay conservative.")
                noted = True
            kit[use] = capacitance
            updated[use] = capacitance * wire_factor
            output.append(f"set_wire_rc -{use} -resistance {resistance} "
                          f"-capacitance {capacitance * wire_factor:.7E}")
        else:
            raise KitError(f"{name} line {number}: unrecognized line: {text}")
    for metal in LAYER_FACTORS:
        if f"M{metal}" not in kit:
            raise KitError(f"{name} has no set_layer_rc for M{metal}")
    for use in ("signal", "clock"):
        if use not in kit:
            raise KitError(f"{name} has no set_wire_rc -{use}")
    return output, kit, updated


# OPENRCX RULES
def scale_rules(lines, factors, name):
    output = []
    totals = {}  # layer: [capacitance tables, capacitance rows, sum of coupling+fringe, sum of resistance]
    section = None
    pattern = None
    rows_left = None
    for number, line in enumerate(lines, 1):
        text = " ".join(line.split())
        where = f"{name} line {number}"

        # table rows
        if rows_left is not None:
            if text == "END DIST":
                if rows_left != 0:
                    raise KitError(f"{where}: DIST table ends {rows_left} rows short")
                rows_left = None
                output.append(line)
                continue
            row = RULES_ROW.match(text)
            if not row or rows_left == 0:
                raise KitError(f"{where}: not a DIST row: {text}")
            rows_left -= 1

            # A row is distance, coupling, fringe and resistance, as OpenRCX reads it (extDistRC::readRC).
            # RESOVER rows hold two distances and a resistance instead, so they are copied unchanged.
            metal, kind = pattern
            distance, coupling, fringe, resistance = row.groups()
            total = totals.setdefault(metal, [0, 0, 0.0, 0.0])
            total[3] += float(resistance)
            if kind == "RESOVER":
                output.append(line)
                continue
            factor = factors.get(metal, 1.0)
            coupling = float(coupling) * factor
            fringe = float(fringe) * factor
            total[1] += 1
            total[2] += coupling + fringe
            if factor == 1.0:
                output.append(line)
            else:
                output.append(f"{distance} {coupling:.9g} {fringe:.9g} {resistance}")
            continue

        # headers
        section_head = RULES_SECTION.match(text)
        single = RULES_PATTERN.match(text)
        double = RULES_OVER_UNDER.match(text)
        width = RULES_WIDTH.match(text)
        dist = RULES_DIST.match(text)
        if not text or any(rule.match(text) for rule in RULES_GLOBAL):
            pass
        elif section_head:
            section = (int(section_head.group(1)), section_head.group(2))
            pattern = None
        elif single or double:
            metal = int((single or double).group(1))
            kind = single.group(2) if single else "OVERUNDER"
            if section != (metal, kind):
                raise KitError(f"{where}: pattern outside its Metal {metal} {kind} section: {text}")
            pattern = (metal, kind)
        elif width:
            if len(width.group(2).split()) != int(width.group(1)):
                raise KitError(f"{where}: WIDTH Table count does not match its entries: {text}")
        elif dist:
            if pattern is None:
                raise KitError(f"{where}: DIST table without a pattern header: {text}")
            rows_left = int(dist.group(1))
            total = totals.setdefault(pattern[0], [0, 0, 0.0, 0.0])
            if pattern[1] != "RESOVER":
                total[0] += 1
        else:
            raise KitError(f"{where}: unrecognized line: {text}")
        output.append(line)
    if rows_left is not None:
        raise KitError(f"{name}: file ends inside a DIST table")
    return output, totals


# REPORT
def report_lines(inputs, ban, setrc, rules):
    banned, file_rows, ignored, fractional, slvt_sequential = ban
    setrc_kit, setrc_updated = setrc
    rules_kit, rules_updated = rules
    lines = [f"Liberty {inputs['libs']} ({CORNER} corner, the cell names are the same in every corner)",
             f"Cell LEF {inputs['lefs']} (physical cells that have no Liberty)",
             f"Routing-layer RC {inputs['setrc']}",
             f"Extraction rules {inputs['rules']}",
             ""]

    lines.append(f"{'Liberty or LEF file':48} {'cells':>6} {'fractional':>11} {'SLVT seq':>9} {'banned':>7}")
    for name, counts in file_rows:
        lines.append(f"{name:48} {counts['cells']:6} {counts['fractional']:11} "
                     f"{counts['SLVT sequential']:9} {counts['banned']:7}")
    for name, reason in ignored:
        lines.append(f"ignored {name} ({reason})")
    lines.append("")

    labels = {"flop": "SLVT flops", "scan flop": "SLVT scan flops", "latch": "SLVT latches",
              "clock gate": "SLVT clock gates", "statetable": "SLVT statetable cells"}
    lines.append(f"{'Banned class':36} {'cells':>6}")
    for vt in VT_TAGS:
        lines.append(f"{'fractional drive, ' + vt:36} {len(fractional[vt]):6}")
    for kind in SEQUENTIAL_CLASSES:
        if slvt_sequential[kind] or kind != "statetable":
            lines.append(f"{labels[kind]:36} {len(slvt_sequential[kind]):6}")
    both = set().union(*fractional.values()) & set().union(*slvt_sequential.values())
    lines.append(f"{'in both fractional and SLVT classes':36} {len(both):6}")
    lines.append(f"{'banned in total':36} {len(banned):6}")
    lines.append("")

    lines.append(f"{'setRC.tcl':10} {'factor':>6} {'kit cap':>14} {'updated cap':>14} {'ratio':>9}")
    for key in setrc_kit:
        factor = WIRE_RC_FACTOR if key in ("signal", "clock") else LAYER_FACTORS.get(int(key[1:]), 1.0)
        ratio = setrc_updated[key] / setrc_kit[key]
        lines.append(f"{key:10} {factor:6.2f} {setrc_kit[key]:14.6E} {setrc_updated[key]:14.6E} {ratio:9.6f}")
    lines.append(f"The signal and clock averages take {WIRE_RC_FACTOR:g}, the larger factor, to stay conservative.")
    lines.append("")

    lines.append(f"{'rules':10} {'factor':>6} {'tables':>7} {'cap rows':>9} {'kit sum cc+fr':>14} "
                 f"{'updated sum':>14} {'ratio':>9}")
    for metal in sorted(rules_kit):
        tables, rows, kit_sum, _ = rules_kit[metal]
        updated_sum = rules_updated[metal][2]
        ratio = f"{updated_sum / kit_sum:9.6f}" if kit_sum else f"{'-':>9}"
        lines.append(f"M{metal:<9} {LAYER_FACTORS.get(metal, 1.0):6.2f} {tables:7} {rows:9} "
                     f"{kit_sum:14.6E} {updated_sum:14.6E} {ratio}")
    lines.append("A two-layer pattern (Metal N OVER m, UNDER n, OVER m UNDER n, DIAGUNDER n) takes the factor "
                 "of its wire layer N.")
    lines.append("RESOVER tables and the resistance column are unchanged.")
    return lines


def check_ratios(setrc, rules):
    setrc_kit, setrc_written = setrc
    for key, kit in setrc_kit.items():
        factor = WIRE_RC_FACTOR if key in ("signal", "clock") else LAYER_FACTORS.get(int(key[1:]), 1.0)
        if ratio_error(setrc_written[key] / kit, factor):
            raise KitError(f"setRC.tcl {key}: written/kit ratio {setrc_written[key] / kit:.9f}, factor {factor}")
    rules_kit, rules_written = rules
    for metal in sorted(set(rules_kit) | set(LAYER_FACTORS)):
        factor = LAYER_FACTORS.get(metal, 1.0)
        kit = rules_kit.get(metal, [0, 0, 0.0, 0.0])
        written = rules_written.get(metal, [0, 0, 0.0, 0.0])
        if metal in LAYER_FACTORS and kit[2] <= 0.0:
            raise KitError(f"rules: no capacitance on M{metal}")
        if kit[2] > 0.0 and ratio_error(written[2] / kit[2], factor):
            raise KitError(f"rules M{metal}: written/kit ratio {written[2] / kit[2]:.9f}, factor {factor}")
        if written[3] != kit[3]:
            raise KitError(f"rules M{metal}: resistance changed")


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Derive the kit update from the installed ASAP7 platform.")
    parser.add_argument("outdir", type=Path)
    parser.add_argument("--libs", type=Path, help="Liberty directory or single file instead of lib/NLDM")
    parser.add_argument("--setrc", type=Path, help="setRC.tcl instead of the platform's")
    parser.add_argument("--rules", type=Path, help="OpenRCX rules instead of the platform's")
    parser.add_argument("--lefs", type=Path, help="cell LEF directory instead of the platform's")
    arguments = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home and not (arguments.libs and arguments.setrc and arguments.rules and arguments.lefs):
        raise KitError("FLOW_HOME is not set")
    platform = Path(flow_home or ".") / "platforms" / "asap7"
    inputs = {
        "libs": arguments.libs or platform / "lib" / "NLDM",
        "setrc": arguments.setrc or platform / "setRC.tcl",
        "rules": arguments.rules or platform / "rcx_patterns.rules",
        "lefs": arguments.lefs or platform / "lef",
    }

    # routing-layer RC
    setrc_lines = inputs["setrc"].read_text().splitlines()
    setrc_name = inputs["setrc"].name
    setrc_output, setrc_kit, setrc_updated = scale_setrc(setrc_lines, LAYER_FACTORS, WIRE_RC_FACTOR, setrc_name)
    setrc_written = scale_setrc(setrc_output, {}, 1.0, "updated " + setrc_name)[1]

    # extraction rules
    rules_lines = inputs["rules"].read_text().splitlines()
    rules_name = inputs["rules"].name
    rules_kit = scale_rules(rules_lines, {}, rules_name)[1]
    rules_output, rules_updated = scale_rules(rules_lines, LAYER_FACTORS, rules_name)
    rules_written = scale_rules(rules_output, {}, "updated " + rules_name)[1]

    # ban list
    ban = build_ban_list(inputs["libs"], inputs["lefs"])

    # Check the text as written, not the values in memory, so that rounding in the output is covered.
    check_ratios((setrc_kit, setrc_written), (rules_kit, rules_written))
    report = report_lines(inputs, ban, (setrc_kit, setrc_updated), (rules_kit, rules_updated))
    report.append(f"Check passed: every layer's updated/kit capacitance ratio equals its factor within {TOLERANCE:g}.")

    outdir = arguments.outdir
    outdir.mkdir(parents=True, exist_ok=True)
    banned = ban[0]
    (outdir / "dont_use.txt").write_text("".join(f"{name}\n" for name in banned))
    (outdir / "dont_use.tcl").write_text(
        "set kit_dont_use {\n" + "".join(f"    {name}\n" for name in banned) + "}\n")
    (outdir / "setRC.tcl").write_text("\n".join(setrc_output) + "\n")
    (outdir / "rcx_patterns.rules").write_text("\n".join(rules_output) + "\n")
    (outdir / "kit_update.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    try:
        main()
    except (KitError, OSError) as error:
        print(f"kit_update: error: {error}", file=sys.stderr)
        sys.exit(1)
