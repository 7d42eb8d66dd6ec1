#!/usr/bin/env python3
"""XOR below M1 of two revisions of a level: gds_xor.py A0.gds A1.gds --top NAME [--report FILE]"""
import argparse
import sys
import time

import klayout.db as db

# Layers of the ASAP7 platform's KLayout layer properties (asap7.lyp), by GDS layer number.
# Every datatype of a layer below M1 is compared.
BELOW_M1 = {
    1: "NWELL",
    2: "FIN",
    3: "P_SUB pin",
    7: "GATE",
    8: "DUMMY",
    10: "GCUT",
    11: "ACTIVE",
    12: "NSELECT",
    13: "PSELECT",
    16: "LIG",
    17: "LISD",
    18: "V0",
    88: "SDT",
    97: "SLVT",
    98: "LVT",
    99: "SRAMDRC",
    100: "BOUNDARY",
    110: "SRAMVT",
}
# The platform's layer map has no PLACEMENT_BLK, so KLayout's DEF reader gives the placement blockages (the
# top's keep-out) the first free number. It is compared like the layers below M1.
MARKERS = {31: "PLACEMENT_BLK"}
FROM_M1 = {
    19: "M1", 21: "V1", 20: "M2", 25: "V2", 30: "M3", 35: "V3", 40: "M4", 45: "V4", 50: "M5", 55: "V5",
    60: "M6", 65: "V6", 70: "M7", 75: "V7", 80: "M8", 85: "V8", 90: "M9", 95: "V9", 96: "PAD",
    101: "TEXT", 235: "DIEAREA",
}
TILE_UM = 40.0


def verdict(ok, text, report):
    line = f"{'PASS' if ok else 'FAIL'} gds_xor: {text}"
    print(line)
    if report:
        with open(report, "a") as file:
            file.write(line + "\n")
    return ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--top", required=True)
    parser.add_argument("--report")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()
    if args.report:
        open(args.report, "w").close()
    started = time.time()

    layouts = []
    for path in (args.before, args.after):
        layout = db.Layout()
        layout.read(path)
        top = layout.cell(args.top)
        if top is None:
            return verdict(False, f"{path} has no cell {args.top}", args.report)
        layouts.append((layout, top))

    # Layers of both files, each one classified
    layers = set()
    for layout, _ in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))
    compared_names = {**BELOW_M1, **MARKERS}
    unknown = sorted(layer for layer in layers if layer[0] not in compared_names and layer[0] not in FROM_M1)
    if unknown:
        return verdict(False, f"layers of no known class: {unknown}", args.report)
    compared = sorted(layer for layer in layers if layer[0] in compared_names)
    if not any(layer[0] == 2 for layer in compared):
        return verdict(False, "no FIN shapes, so no cell layouts were streamed in", args.report)

    # XOR in tiles, both files at once
    processor = db.TilingProcessor()
    processor.tile_size(TILE_UM, TILE_UM)
    processor.threads = args.threads
    processor.dbu = layouts[0][0].dbu
    outputs = {}
    script = []
    for number, (layer, datatype) in enumerate(compared):
        for side, (layout, top) in zip("ab", layouts):
            index = layout.find_layer(layer, datatype)
            if index is None:
                index = layout.layer(layer, datatype)
            processor.input(f"{side}{number}", layout, top.cell_index(), index)
        outputs[(layer, datatype)] = db.Region()
        processor.output(f"o{number}", outputs[(layer, datatype)])
        script.append(f"_output(o{number}, a{number} ^ b{number})")
    processor.queue("; ".join(script))
    processor.execute("XOR below M1")

    differences = 0
    for (layer, datatype), region in outputs.items():
        count = region.count()
        differences += count
        if count:
            box = region.bbox()
            dbu = layouts[0][0].dbu
            print(f"gds_xor: {compared_names[layer]} {layer}/{datatype}: {count} differences within "
                  f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) - ({box.right * dbu:.3f}, {box.top * dbu:.3f}) um")
    names = ", ".join(f"{layer}/{datatype}" for layer, datatype in compared)
    print(f"gds_xor: {args.top}, {len(compared)} layers below M1 compared ({names}) in {time.time() - started:.0f} s")
    return verdict(differences == 0, f"{args.top} {differences} differences below M1", args.report)


if __name__ == "__main__":
    try:
        sys.exit(0 if main() else 1)
    except Exception as error:
        print(f"FAIL gds_xor: {error}")
        sys.exit(1)
