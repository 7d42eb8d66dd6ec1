#!/usr/bin/env python3
"""Bad input for gds_xor.py: a copy of a GDS with one spare tie cell moved by one site (0.054 um)
gds_spare_moved.py IN.gds OUT.gds --top NAME"""
import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--top", required=True)
parser.add_argument("--cell", default="TIELOx1_ASAP7_75t_R")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.source)
top = layout.cell(args.top)
cell = layout.cell(args.cell)
for instance in top.each_inst():
    if instance.cell_index == cell.cell_index():
        before = instance.dcplx_trans
        instance.transform(db.DTrans(0.054, 0.0))
        print(f"moved {args.cell} at ({before.disp.x:.3f}, {before.disp.y:.3f}) um by 0.054 um")
        break
else:
    raise SystemExit(f"no {args.cell} in {args.top}")
layout.write(args.target)
