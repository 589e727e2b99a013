import os
import sys

import klayout.db as db

# Each kit macro in a level's GDS, at any depth, holds the kit's own layout: the same shapes on the same
# layers in each of its cells.
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
kit_gds = [os.path.join(kit, "libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds")]
path = sys.argv[1]
if not os.path.isfile(path):
    sys.exit(f"kit_macros: {path} is missing")

design = db.Layout()
design.read(path)
failures = []
checked = 0
for kit_path in kit_gds:
    library = db.Layout()
    library.read(kit_path)
    for kit_cell in library.top_cells():
        cell = design.cell(kit_cell.name)
        if cell is None:
            failures.append(f"{kit_cell.name} is not in {path}")
            continue
        if not list(cell.each_parent_cell()):
            failures.append(f"{kit_cell.name} is not placed in {path}")
            continue
        names = {kit_cell.name} | {library.cell(index).name for index in kit_cell.called_cells()}
        for name in sorted(names):
            mine = design.cell(name)
            theirs = library.cell(name)
            if mine is None:
                failures.append(f"{name} of {kit_cell.name} is missing")
                continue
            for index in theirs.layout().layer_indexes():
                info = library.get_info(index)
                expected = db.Region(theirs.shapes(index))
                found_index = design.find_layer(info)
                found = db.Region(mine.shapes(found_index)) if found_index is not None else db.Region()
                if (expected ^ found).count():
                    failures.append(f"{name} differs from the kit on layer {info}")
            kit_instances = sorted((library.cell(inst.cell_index).name, str(inst.trans)) for inst in theirs.each_inst())
            my_instances = sorted((design.cell(inst.cell_index).name, str(inst.trans)) for inst in mine.each_inst())
            if kit_instances != my_instances:
                failures.append(f"{name} places other cells than the kit's")
            for index in design.layer_indexes():
                if library.find_layer(design.get_info(index)) is None and not mine.shapes(index).is_empty():
                    failures.append(f"{name} has shapes on {design.get_info(index)}, which the kit's has not")
            checked += 1
        print(f"{kit_cell.name}: {checked} cells compared, placed in {len(list(cell.each_parent_cell()))} cells")

for failure in failures:
    print(f"FAIL {failure}")
print("kit macros:", "FAIL" if failures else "PASS")
sys.exit(1 if failures else 0)
