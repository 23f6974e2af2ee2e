# TopMetal2 on the GDS: the macro should draw none, since the layer is the
# chip's. Any shape found is held to the kit's TM2.bR as the requirements
# state it (5 um between lines wider than 5 um that run side by side for
# over 50 um), and the check fails on a violation or on any shape at all.
# klayout -b -r scripts/tm2_check.py -rd gds_file=FILE.gds
import sys
import pya

layout = pya.Layout()
layout.read(gds_file)
top = layout.top_cell()
shapes = pya.Region()
for datatype in (0, 2, 4, 22, 25):
    index = layout.find_layer(134, datatype)
    if index is not None:
        shapes += pya.Region(top.begin_shapes_rec(index))
shapes.merge()
dbu = layout.dbu
print(f"TopMetal2 shapes in {gds_file}: {shapes.count()}, area {shapes.area() * dbu * dbu:.1f} um2")

# TM2.bR on what is there
wide = shapes.sized(-int(2.5 / dbu)).sized(int(2.5 / dbu)) & shapes
pairs = wide.space_check(int(5.0 / dbu), False, pya.Metrics.Projection, None, int(50.0 / dbu))
print(f"TM2.bR pairs under 5 um over 50 um: {pairs.count()}")
if shapes.count() or pairs.count():
    print("TM2 CHECK FAIL")
    sys.exit(1)
print("TM2 CHECK PASS")
