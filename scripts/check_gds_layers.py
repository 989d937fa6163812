"""Fails if a GDS holds any shape on TopMetal2 (GDS layer 134, every datatype).

TopMetal2 belongs to the chip, so the block leaves it empty and the kit's
TM2.bR spacing rule has nothing to judge inside the block.

    python3 scripts/check_gds_layers.py build/.../6_final.gds
"""

import sys

import klayout.db as db

TOP_METAL2 = 134


def shapes_on(layout, layer_number):
    found = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != layer_number:
            continue
        for cell in layout.each_cell():
            count = cell.shapes(index).size()
            if count:
                found.append((cell.name, f"{info.layer}/{info.datatype}", count))
    return found


def main(path):
    layout = db.Layout()
    layout.read(path)
    found = shapes_on(layout, TOP_METAL2)
    for cell, layer, count in found:
        print(f"check_gds_layers: FAIL  {count} shapes on TopMetal2 ({layer}) in cell {cell}")
    if found:
        return 1
    print(f"check_gds_layers: ok    no shape on TopMetal2 in {path} ({len(list(layout.each_cell()))} cells read)")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: check_gds_layers.py GDS")
    sys.exit(main(sys.argv[1]))
