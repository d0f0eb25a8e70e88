#!/usr/bin/env python3
"""Hand-off views of each level, collected from the signed-off build, checked and listed with checksums."""
import argparse
import hashlib
import os
import re
import shutil
import sys

import klayout.db as db

from check_gds_pins import LABEL_DATATYPE, METAL_LAYERS, PIN_DATATYPE
from handoff_sdc import check_text as sdc_problems

LEVEL_KEYS = ("name", "results", "views", "spef", "sdc")
MODES = (("func", "functional mode"), ("shift", "scan shift mode"))
CORNERS = ("SS", "TT", "FF")
# The hand-off SDC's comparison with the project's SDC on the same layout
SDC_TIMING = "sdc_timing.txt"
DETAIL_LINES = 5


class ParseError(Exception):
    pass


# Level settings and the files of each level

def level_settings(words):
    settings = {}
    for word in words:
        key, separator, value = word.partition("=")
        if not separator or key not in LEVEL_KEYS:
            raise SystemExit(f"--level takes {', '.join(key + '=...' for key in LEVEL_KEYS)}, not '{word}'")
        settings[key] = value
    missing = [key for key in LEVEL_KEYS if key not in settings]
    if missing:
        raise SystemExit(f"--level {' '.join(words)}: no {', '.join(missing)}")
    return settings


def level_files(level):
    """Hand-off name, source, content, and the file that the copy must equal (or None)."""
    name, views = level["name"], level["views"]
    final = os.path.join(level["results"], "6_final")
    constraints = [(f"{name}_{mode}_{corner}.sdc", os.path.join(level["sdc"], f"{name}_{mode}_{corner}.sdc"),
                    f"constraints, {text}, {corner}, budgets in numbers", None)
                   for mode, text in MODES for corner in CORNERS]
    return [
        (f"{name}.gds", os.path.join(views, f"{name}.gds"), "layout", f"{final}.gds"),
        (f"{name}.lef", os.path.join(views, f"{name}.lef"), "abstract", None),
        (f"{name}_SS.lib", os.path.join(views, f"{name}_SS.lib"), "timing model, SS", None),
        (f"{name}_TT.lib", os.path.join(views, f"{name}_TT.lib"), "timing model, TT", None),
        (f"{name}_FF.lib", os.path.join(views, f"{name}_FF.lib"), "timing model, FF", None),
        (f"{name}.v", os.path.join(views, f"{name}.v"), "netlist with scan chains", f"{final}.v"),
        (f"{name}_SS.spef", level["spef"], "parasitics for SS, nominal extraction", None),
        (f"{name}_FF.spef", level["spef"], "parasitics for FF, nominal extraction (same file)", None),
    ] + constraints + [
        (f"{name}_{SDC_TIMING}", os.path.join(level["sdc"], SDC_TIMING),
         "port slack, project's SDC against hand-off SDC", None),
    ]


CHECKSUMS = {}


def sha256(path):
    if path not in CHECKSUMS:
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 22), b""):
                digest.update(block)
        CHECKSUMS[path] = digest.hexdigest()
    return CHECKSUMS[path]


# LEF

def lef_tokens(path):
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            for token in re.findall(r'"[^"]*"|[^\s;]+|;', line.split("#", 1)[0]):
                yield number, token


def read_statement(tokens):
    words = []
    for number, token in tokens:
        if token == ";":
            return words
        words.append(token)
    raise ParseError("file ends inside a statement")


def read_port(tokens, pin, shapes):
    layer = None
    for number, token in tokens:
        if token == "END":
            return
        words = read_statement(tokens)
        if token == "LAYER":
            layer = words[0]
        elif token in ("RECT", "POLYGON"):
            if words[:1] == ["MASK"]:
                words = words[2:]
            try:
                points = [float(word) for word in words]
            except ValueError:
                raise ParseError(f"line {number}: {token} {' '.join(words)}")
            if layer is None or len(points) < 4 or len(points) % 2:
                raise ParseError(f"line {number}: {token} of pin {pin} without a layer or with odd points")
            xs, ys = points[0::2], points[1::2]
            shapes.setdefault(layer, []).append((min(xs), min(ys), max(xs), max(ys)))
        elif token not in ("CLASS", "WIDTH"):
            raise ParseError(f"line {number}: {token} in a port of pin {pin}")
    raise ParseError(f"file ends inside pin {pin}")


def read_lef(path):
    """Macro name, offsets and each pin's rectangles by layer, of a block's LEF."""
    tokens = lef_tokens(path)
    macro = None
    for number, token in tokens:
        if token == "MACRO":
            macro = {"name": next(tokens)[1], "offsets": [], "pins": {}}
            break
    if macro is None:
        raise ParseError("no MACRO")

    for number, token in tokens:
        if token == "END":
            name = next(tokens)[1]
            if name != macro["name"]:
                raise ParseError(f"line {number}: END {name} in macro {macro['name']}")
            return macro
        if token == "OBS":
            for number, token in tokens:
                if token == "END":
                    break
            continue
        if token != "PIN":
            words = read_statement(tokens)
            if token == "FOREIGN" and len(words) >= 3:
                macro["offsets"].append((float(words[1]), float(words[2])))
            elif token == "ORIGIN":
                macro["offsets"].append((float(words[0]), float(words[1])))
            continue

        pin_name = next(tokens)[1]
        shapes = macro["pins"][pin_name] = {}
        for number, token in tokens:
            if token == "END":
                if next(tokens)[1] != pin_name:
                    raise ParseError(f"line {number}: pin {pin_name} ends under another name")
                break
            if token == "PORT":
                read_port(tokens, pin_name, shapes)
            else:
                read_statement(tokens)
    raise ParseError(f"file ends inside macro {macro['name']}")


# GDS pin shapes and labels

def check_lef_gds(name, lef_path, gds_path):
    title = f"{name} LEF and GDS pins"
    if lef_path is None or gds_path is None:
        return False, f"{title}: cannot run without {name}.lef and {name}.gds", []
    try:
        macro = read_lef(lef_path)
    except (OSError, ParseError, StopIteration, ValueError, IndexError) as error:
        return False, f"{title}: cannot read {lef_path}: {error or 'file ends early'}", []
    if macro["name"] != name or any(offset != (0.0, 0.0) for offset in macro["offsets"]):
        return False, f"{title}: {lef_path} holds macro {macro['name']} with offsets {macro['offsets']}", []

    layout = db.Layout()
    try:
        layout.read(gds_path)
    except (OSError, RuntimeError) as error:
        return False, f"{title}: cannot read {gds_path}: {error}", []
    top_names = [cell.name for cell in layout.top_cells()]
    if top_names != [name]:
        return False, f"{title}: top cells {top_names} in {gds_path}", []
    top = layout.top_cell()

    layer_names = {stream: layer for layer, stream in METAL_LAYERS.items()}
    labels, pin_shapes = {}, {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in layer_names:
            continue
        for shape in top.shapes(index).each():
            if info.datatype == LABEL_DATATYPE and shape.is_text():
                labels.setdefault((shape.text.string, info.layer), []).append(db.Point(shape.text.x, shape.text.y))
            elif info.datatype == PIN_DATATYPE and not shape.is_text():
                pin_shapes.setdefault(info.layer, db.Region()).insert(shape.polygon)

    details, good = [], 0
    for pin_name, shapes in sorted(macro["pins"].items()):
        faults = []
        if not shapes:
            faults.append("no shape in the LEF")
        for layer, rectangles in sorted(shapes.items()):
            stream = METAL_LAYERS.get(layer)
            if stream is None:
                faults.append(f"{layer} has no stream layer")
                continue
            boxes = [db.DBox(*rectangle).to_itype(layout.dbu) for rectangle in rectangles]
            lef_region = db.Region(boxes)
            lef_region.merged_semantics = False
            bare = lef_region.not_interacting(pin_shapes.get(stream, db.Region()))
            if not bare.is_empty():
                faults.append(f"{bare.count()} of {len(boxes)} rectangles on {layer} without a pin shape")
            points = labels.get((pin_name, stream), [])
            if not any(box.contains(point) for box in boxes for point in points):
                faults.append(f"no label on {layer}" if not points else f"label on {layer} outside the pin")
        if faults:
            details.append(f"{pin_name}: {', '.join(faults)}")
        else:
            good += 1

    extra = sorted(f"{text} on {layer_names[stream]}" for text, stream in labels
                   if layer_names[stream] not in macro["pins"].get(text, {}))
    details += [f"label without a LEF pin: {label}" for label in extra]
    passed = good == len(macro["pins"]) and not extra and good > 0
    line = (f"{title}: {len(macro['pins'])} in the LEF, {good} with pin shape and label on their layer in "
            f"{top.name}, {len(extra)} GDS labels the LEF lacks")
    return passed, line, details


# Liberty

LIBERTY_STATEMENT = re.compile(r"""\s*(?:
      (?P<group>[A-Za-z_]\w*)\s*\((?P<group_arguments>(?:[^()"]|"[^"]*")*)\)\s*\{
    | (?P<close>\})
    | (?P<simple>[A-Za-z_]\w*)\s*:\s*(?P<value>(?:[^;"\n]|"[^"]*")*?)\s*(?:;|\n)
    | (?P<complex>[A-Za-z_]\w*)\s*\((?P<complex_arguments>(?:[^()"]|"[^"]*")*)\)\s*;?
    )""", re.X)


def liberty_arguments(text):
    return [word.strip().strip('"') for word in text.split(",") if word.strip()]


def read_liberty(path):
    """Groups of a Liberty file as nested dictionaries: kind, names, attributes and children."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"\\\n", " ", text)
    root = {"kind": "file", "names": [], "attributes": {}, "children": []}
    stack = [root]
    position = 0
    while True:
        match = LIBERTY_STATEMENT.match(text, position)
        if not match:
            if text[position:].strip():
                line = text.count("\n", 0, position) + 1
                raise ParseError(f"line {line}: {text[position:].strip().splitlines()[0][:60]}")
            break
        position = match.end()
        if match.group("group"):
            group = {"kind": match.group("group"), "names": liberty_arguments(match.group("group_arguments")),
                     "attributes": {}, "children": []}
            stack[-1]["children"].append(group)
            stack.append(group)
        elif match.group("close"):
            if len(stack) == 1:
                raise ParseError(f"line {text.count(chr(10), 0, position) + 1}: unmatched brace")
            stack.pop()
        elif match.group("simple"):
            stack[-1]["attributes"][match.group("simple")] = match.group("value").strip().strip('"')
    if len(stack) != 1:
        raise ParseError("file ends inside a group")
    return root


def bus_bits(name):
    """x[7:0] gives x[7] to x[0], x[3] itself."""
    found = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", name)
    if not found:
        return [name]
    base, first, last = found.group(1), int(found.group(2)), int(found.group(3))
    step = 1 if last >= first else -1
    return [f"{base}[{bit}]" for bit in range(first, last + step, step)]


def liberty_pins(path, cell_name):
    """Every signal pin of the cell, buses expanded to bits, with its direction."""
    root = read_liberty(path)
    libraries = [group for group in root["children"] if group["kind"] == "library"]
    if len(libraries) != 1:
        raise ParseError(f"{len(libraries)} library groups")
    library = libraries[0]
    cells = [group for group in library["children"] if group["kind"] == "cell" and group["names"] == [cell_name]]
    if not cells:
        raise ParseError(f"no cell {cell_name}")
    cell = cells[0]
    types = {group["names"][0]: group for group in library["children"] + cell["children"]
             if group["kind"] == "type" and group["names"]}

    pins = {}
    for group in cell["children"]:
        if group["kind"] == "pin":
            for name in group["names"]:
                for bit in bus_bits(name):
                    pins[bit] = group["attributes"].get("direction")
        elif group["kind"] == "bus":
            bus_type = types.get(group["attributes"].get("bus_type"))
            if bus_type is None:
                raise ParseError(f"bus {group['names']} without a known bus_type")
            first, last = int(bus_type["attributes"]["bit_from"]), int(bus_type["attributes"]["bit_to"])
            step = 1 if last >= first else -1
            for name in group["names"]:
                bits = {f"{name}[{bit}]": group["attributes"].get("direction")
                        for bit in range(first, last + step, step)}
                for member in group["children"]:
                    if member["kind"] != "pin":
                        continue
                    for member_name in member["names"]:
                        for bit in bus_bits(member_name if "[" in member_name else f"{name}[{member_name}]"):
                            if bit not in bits:
                                raise ParseError(f"pin {bit} outside bus {name}")
                            bits[bit] = member["attributes"].get("direction", bits[bit])
                pins.update(bits)
        elif group["kind"] == "bundle":
            raise ParseError(f"bundle {group['names']}")
    undirected = [name for name, direction in pins.items() if direction is None]
    if undirected:
        raise ParseError(f"pins without direction: {undirected[:DETAIL_LINES]}")
    return pins


# Verilog netlist

def netlist_ports(path, module):
    """Ports of one module of a structural netlist, buses expanded to bits, with their directions."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    header = re.search(r"\bmodule\s+\\?" + re.escape(module) + r"\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S)
    if not header:
        raise ParseError(f"no module {module} with a port list")
    order = [name.strip().lstrip("\\") for name in header.group(1).split(",") if name.strip()]
    if any(re.search(r"\b(input|output|inout)\b", name) for name in order):
        raise ParseError("ports declared in the module header")

    declared = {}
    for statement in header.group(2).split(";"):
        found = re.match(r"\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.*)$",
                         statement, re.S)
        if not found:
            continue
        direction, first, last, names = found.groups()
        for name in names.split(","):
            name = name.strip().lstrip("\\")
            if not re.fullmatch(r"\S+", name):
                raise ParseError(f"declaration '{statement.strip()[:60]}'")
            declared[name] = (direction, first, last)

    ports = {}
    for name in order:
        if name not in declared:
            raise ParseError(f"port {name} without a declaration")
        direction, first, last = declared[name]
        if first is None:
            ports[name] = direction
        else:
            for bit in bus_bits(f"{name}[{first}:{last}]"):
                ports[bit] = direction
    return ports


def check_liberty(name, corner, liberty_path, ports):
    title = f"{name} Liberty {corner} pins"
    if liberty_path is None:
        return False, f"{title}: cannot run without {name}_{corner}.lib", []
    if isinstance(ports, str):
        return False, f"{title}: cannot read the netlist: {ports}", []
    try:
        pins = liberty_pins(liberty_path, name)
    except (OSError, ParseError, KeyError, ValueError) as error:
        return False, f"{title}: cannot read {liberty_path}: {error}", []
    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports))
    turned = sorted(pin for pin in set(pins) & set(ports) if pins[pin] != ports[pin])
    details = [f"netlist port missing from the Liberty: {pin}" for pin in missing[:DETAIL_LINES]]
    details += [f"Liberty pin not in the netlist: {pin}" for pin in extra[:DETAIL_LINES]]
    details += [f"{pin} is {pins[pin]} in the Liberty, {ports[pin]} in the netlist" for pin in turned[:DETAIL_LINES]]
    differ = len(missing) + len(extra) + len(turned)
    line = f"{title}: {len(pins)} in the Liberty, {len(ports)} netlist ports, {differ} differ in name or direction"
    return differ == 0 and len(pins) > 0, line, details


# Presence and freshness

def check_views(name, level, collected):
    title = f"{name} views"
    odb = os.path.join(level["results"], "6_final.odb")
    files = level_files(level)
    present = [entry for entry in files if entry[0] in collected]
    details = [f"missing {source}" for target, source, _, _ in files if target not in collected]
    if not os.path.isfile(odb):
        details.append(f"missing {odb}")
        return False, f"{title}: {len(present)} of {len(files)} present, no final layout to compare with", details

    layout_time = os.stat(odb).st_mtime_ns
    stale = [target for target, _, _, _ in present if os.stat(collected[target]).st_mtime_ns < layout_time]
    details += [f"{target} is older than {odb}" for target in stale]

    compared = equal = 0
    for target, _, _, reference in present:
        if reference is None:
            continue
        compared += 1
        if not os.path.isfile(reference):
            details.append(f"missing {reference}")
        elif sha256(collected[target]) != sha256(reference):
            details.append(f"{target} differs from {reference}")
        else:
            equal += 1
    passed = len(present) == len(files) and not stale and equal == compared
    line = (f"{title}: {len(present)} of {len(files)} present, {len(stale)} older than 6_final.odb, "
            f"{equal} of {compared} equal to the final netlist and GDS")
    return passed, line, details


def check_commit(path):
    try:
        with open(path) as handle:
            text = handle.read().strip()
    except OSError as error:
        return None, False, f"commit: cannot read {path}: {error}"
    if "uncommitted" in text:
        return None, False, f"commit: {path} says '{text}'"
    if not re.fullmatch(r"[0-9a-f]{7,40}", text):
        return None, False, f"commit: no commit hash in {path} ('{text[:40]}')"
    return text, True, f"commit: {text} from {path}"


# Hand-off constraints

def name_run(copy, source, run, commit):
    """The run's name goes into the header of the copy, which keeps its source's time."""
    with open(copy) as handle:
        lines = handle.read().split("\n")
    lines.insert(1, f"# Hand-off run: {run}, at commit {commit}")
    with open(copy, "w") as handle:
        handle.write("\n".join(lines))
    stat = os.stat(source)
    os.utime(copy, ns=(stat.st_atime_ns, stat.st_mtime_ns))


def check_constraints(name, collected):
    """Each hand-off SDC stands alone, and times the layout as the project's SDC did at SS and FF."""
    title = f"{name} hand-off constraints"
    details = []
    names = [f"{name}_{mode}_{corner}.sdc" for mode, _ in MODES for corner in CORNERS]
    alone = 0
    for target in names:
        if target not in collected:
            details.append(f"missing {target}")
            continue
        problems = sdc_problems(target, open(collected[target]).read())
        details += problems[:DETAIL_LINES]
        alone += not problems
    table = collected.get(f"{name}_{SDC_TIMING}")
    timed = False
    if table is None:
        details.append(f"missing {name}_{SDC_TIMING}")
    else:
        lines = open(table).read().splitlines()
        verdicts = [line for line in lines if line.startswith(("PASS ", "FAIL "))]
        rows = {tuple(line.split()[:2]) for line in lines if line.split()[:1] in (["func"], ["shift"])}
        needed = {(mode, corner) for mode, _ in MODES for corner in ("SS", "FF")}
        if verdicts != [line for line in verdicts if line.startswith("PASS ")] or not verdicts:
            details += [line for line in verdicts if line.startswith("FAIL ")][:DETAIL_LINES] or ["no verdict"]
        elif not needed <= rows:
            details.append(f"{name}_{SDC_TIMING} lacks {sorted(needed - rows)}")
        else:
            timed = True
    line = (f"{title}: {alone} of {len(names)} stand alone, port slack "
            f"{'within the tolerance of the project SDC at SS and FF' if timed else 'not shown equal'}")
    return alone == len(names) and timed, line, details


# Manifest

def check_same_views(copy_folder, source_folder):
    """The top was laid out on copies of the tile's views: they must be the tile's views of this build."""
    if not os.path.isdir(copy_folder) or not os.path.isdir(source_folder):
        return False, f"tile views at the top: {copy_folder} or {source_folder} missing", []
    names = sorted(os.listdir(copy_folder))
    differ = [name for name in names
              if not os.path.isfile(os.path.join(source_folder, name))
              or sha256(os.path.join(copy_folder, name)) != sha256(os.path.join(source_folder, name))]
    line = f"tile views at the top: {len(names) - len(differ)} of {len(names)} equal to the tile's own"
    return bool(names) and not differ, line, [f"differs: {name}" for name in differ]


def write_manifest(path, run, commit, levels, collected):
    columns = ("File", "Content", "Bytes", "SHA-256", "Run", "Commit")
    lines = ["Hand-off views of jadeite-dfse", "=" * 30, "",
             f"Every file was collected from run {run} at commit {commit}, after its checks passed.", "",
             "ASAP7 has one set of extraction rules, so each level has one SPEF: OpenROAD's extraction of the final "
             "DEF with the kit's nominal rules. It is delivered as the SPEF for SS and the SPEF for FF, which are the "
             "same file, and sign-off used it at both corners. There is no maximum or minimum RC extraction.", "",
             "The constraints are written for each mode and corner from the final layout's timing session, with "
             "every port budget in numbers: the clock arrival at the port registers that the project's SDC counts "
             "from is added into each budget (see each file's header). They source and name no other file. "
             "sdc_timing.txt sets the worst port slack of each port group under them beside the slack under the "
             "project's SDC on the same layout.", ""]
    for level in levels:
        rows = []
        for target, _, content, _ in level_files(level):
            copy = collected[level["name"]][target]
            rows.append((f"{level['name']}/{target}", content, str(os.path.getsize(copy)), sha256(copy), run, commit))
        widths = [max(len(column), *(len(row[index]) for row in rows)) for index, column in enumerate(columns)]
        rule = " ".join("=" * width for width in widths)
        lines += [level["name"], "-" * len(level["name"]), "", rule,
                  " ".join(column.ljust(width) for column, width in zip(columns, widths)).rstrip(), rule]
        lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
        lines += [rule, ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="name of the run that built the views")
    parser.add_argument("--commit-file", required=True, help="commit.txt of the acceptance build")
    parser.add_argument("--out", required=True, help="hand-off folder, one subfolder per level")
    parser.add_argument("--level", nargs="+", action="append", required=True,
                        metavar="KEY=VALUE", help=f"one level: {' '.join(key + '=' for key in LEVEL_KEYS)}")
    parser.add_argument("--tile-views", nargs=2, metavar=("COPY", "SOURCE"),
                        help="the top's copy of the tile's views and the tile's own views")
    args = parser.parse_args()
    levels = [level_settings(words) for words in args.level]

    if not args.run.strip():
        print("FAIL run: no run name, give one as HANDOFF_RUN")
        print("HANDOFF FAIL")
        return 1

    # A manifest from an earlier hand-off must not outlive a failing one.
    manifest = os.path.join(args.out, "MANIFEST.txt")
    if os.path.exists(manifest):
        os.remove(manifest)

    results = []
    commit, passed, line = check_commit(args.commit_file)
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {line}", flush=True)

    if args.tile_views:
        passed, line, details = check_same_views(*args.tile_views)
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'} {line}", flush=True)
        for detail in details[:2 * DETAIL_LINES]:
            print(f"    {detail}")

    collected = {}
    for level in levels:
        name = level["name"]
        folder = os.path.join(args.out, name)
        os.makedirs(folder, exist_ok=True)

        # Copies keep their source's time, which the freshness check reads.
        copies = collected[name] = {}
        for target, source, _, _ in level_files(level):
            copy = os.path.join(folder, target)
            if os.path.exists(copy):
                os.remove(copy)
            if os.path.isfile(source):
                shutil.copy2(source, copy)
                if target.endswith(".sdc"):
                    name_run(copy, source, args.run, commit)
                copies[target] = copy

        outcomes = [check_lef_gds(name, copies.get(f"{name}.lef"), copies.get(f"{name}.gds"))]
        try:
            ports = netlist_ports(copies[f"{name}.v"], name)
        except KeyError:
            ports = f"no {name}.v"
        except (OSError, ParseError) as error:
            ports = str(error)
        for corner in ("SS", "TT", "FF"):
            outcomes.append(check_liberty(name, corner, copies.get(f"{name}_{corner}.lib"), ports))
        outcomes.append(check_views(name, level, copies))
        outcomes.append(check_constraints(name, copies))

        for passed, line, details in outcomes:
            results.append(passed)
            print(f"{'PASS' if passed else 'FAIL'} {line}", flush=True)
            for detail in details[:2 * DETAIL_LINES]:
                print(f"    {detail}")

    if not all(results):
        print(f"{results.count(False)} of {len(results)} checks failed, no manifest written")
        print("HANDOFF FAIL")
        return 1
    write_manifest(manifest, args.run, commit, levels, collected)
    print(f"manifest {manifest}")
    print("HANDOFF PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
