import argparse
import json
import os
import sys

import klayout.db as db

# The kit's rule TM2.bR: TopMetal2 lines wider than TM2_bR_w that run side by side for more than
# TM2_bR_cr keep TM2_bR apart. The kit's deck checks it as a separation between TopMetal2 and its own
# wide part, which reports nothing when both lines are wide, so it is checked here as a space.

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", required=True)
args = parser.parse_args()

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
rules = {}
for path in ("libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json",
             "libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json"):
    with open(os.path.join(kit, path)) as stream:
        rules.update(json.load(stream)["drc_rules"])
space = rules["TM2_bR"]
width = rules["TM2_bR_w"]
run = rules["TM2_bR_cr"]

# TopMetal2 drawing only, flat
options = db.LoadLayoutOptions()
options.layer_map.map(db.LayerInfo(134, 0), 0)
options.create_other_layers = False
layout = db.Layout()
layout.read(args.gds, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"{args.gds} has no cell {args.top}")
if layout.layers() != 1:
    sys.exit(f"{args.gds}: TopMetal2 (134/0) not read")
dbu = layout.dbu
metal = db.Region(top.begin_shapes_rec(0))
metal.merge()
wide = metal.sized(-round(width / 2 / dbu)).sized(round(width / 2 / dbu))

# pairs closer than the space over a longer run, where one side is a wide line
pairs = metal.space_check(round(space / dbu), False, db.Metrics.Euclidian, None, round(run / dbu) + 1, None)
markers = []
for pair in pairs.each():
    sides = db.Region([db.Polygon(pair.first.bbox().enlarged(1, 1)), db.Polygon(pair.second.bbox().enlarged(1, 1))])
    if not wide.interacting(sides).is_empty():
        markers.append(pair)

print(f"{args.top}: TM2.bR, TopMetal2 over {width} um wide with a run over {run} um keeps {space} um: "
      f"{metal.count()} shapes, {wide.count()} wide, {pairs.count()} pairs closer over such a run")
for pair in markers:
    box = pair.bbox()
    print(f"{args.top}: TM2.bR marker at ({box.center().x * dbu:.2f}, {box.center().y * dbu:.2f}), "
          f"space {pair.distance() * dbu:.2f} um over {max(pair.first.length(), pair.second.length()) * dbu:.2f} um")
if metal.is_empty():
    sys.exit(f"{args.top}: no TopMetal2 in {args.gds}")
if markers:
    sys.exit(f"{args.top}: {len(markers)} TM2.bR markers")
print(f"{args.top}: no marker")
