#!/usr/bin/env python3
"""Every pin of the DEF has a pin shape and a label on its layer in the GDS's top cell."""
import argparse
import re
import sys

import klayout.db as db

# ASAP7 stream layers of the routing metals, with the datatypes of pin shapes and labels
METAL_LAYERS = {f"M{n}": n * 10 for n in range(3, 10)} | {"M1": 19, "M2": 20}
PIN_DATATYPE = 251
LABEL_DATATYPE = 2


def def_pins(path):
    pins = {}
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for entry in section.split(";\n"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        if name and layer:
            pins[name.group(1).replace("\\", "")] = layer.group(1)
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("def_file", metavar="def")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    labels, shapes = {}, {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in top.shapes(index).each():
            if info.datatype == LABEL_DATATYPE and shape.is_text():
                labels.setdefault(shape.text.string, set()).add(info.layer)
            elif info.datatype == PIN_DATATYPE and not shape.is_text():
                shapes[info.layer] = shapes.get(info.layer, 0) + 1

    pins = def_pins(args.def_file)
    missing = [name for name, layer in pins.items() if METAL_LAYERS[layer] not in labels.get(name, set())]
    layers_without_shapes = sorted({layer for layer in pins.values() if not shapes.get(METAL_LAYERS[layer])})
    print(f"{len(pins)} pins in the DEF, {len(pins) - len(missing)} labelled on their layer in {top.name}")
    if missing or layers_without_shapes:
        for name in missing[:10]:
            print(f"FAIL no label on {pins[name]} for {name}")
        for layer in layers_without_shapes:
            print(f"FAIL no pin shapes on {layer}")
        return 1
    print("PASS every pin has its label and pin shapes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
