import sys

import klayout.db as db


# cuts of the router's vias (VIA_ViaN_*) on Via1 to Via4
CUT_LAYERS = {"Via1": (19, 0), "Via2": (29, 0), "Via3": (49, 0), "Via4": (66, 0)}
MIN_SPACING_UM = 0.23

layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
limit = int(round(MIN_SPACING_UM / layout.dbu))

failures = 0
for name, (layer, datatype) in CUT_LAYERS.items():
    index = layout.find_layer(layer, datatype)
    cuts = db.Region()
    for instance in top.each_inst():
        if not instance.cell.name.startswith(f"VIA_{name}_"):
            continue
        for shape in instance.cell.shapes(index).each():
            cuts.insert(shape.polygon.transformed(instance.cplx_trans))
    pairs = cuts.space_check(limit, False, db.Metrics.Projection)
    print(f"check_via_spacing: {name} {cuts.count()} cuts, {pairs.count()} pairs under {MIN_SPACING_UM} um")
    for pair in list(pairs.each())[:10]:
        box = pair.bbox().to_dtype(layout.dbu)
        print(f"check_via_spacing:   {name} pair at ({box.center().x:.3f}, {box.center().y:.3f})")
    failures += pairs.count()
    if cuts.count() == 0:
        print(f"check_via_spacing: no cuts found on {name}")
        failures += 1

sys.exit(1 if failures else 0)
