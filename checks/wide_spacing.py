# Wide-line spacing of the metal layers in a GDS (the kit's rule Mn.e)
#
# klayout -b -r checks/wide_spacing.py -rd gds=FILE -rd top=CELL -rd out=DIR [-rd layers=Metal2,Metal5]
#
# Rule Mn.e of the kit's design rules: the least space between Metal(n) lines, where at least one of the
# two is wider than 0.39 um and they run side by side for more than 1.0 um, is 0.24 um. The values are
# read from the kit's rule table at run time (Mn_e, Mn_e_w, Mn_e_cr). The kit's KLayout deck states the
# rule as a separation between the layer and its wide parts, which finds none of the places where a
# narrow Metal5 pad faces a wide strap across less than 0.24 um; this check takes every pair of facing
# edges of the merged drawing layer closer than the rule's space over a run of more than the rule's
# length, and keeps a pair when one of its two sides is a part of the layer wider than the rule's width
# (the layer opened by half that width, as the deck finds wide parts). A pair counts where at least one
# of its two sides is the block's own metal: the kit's cells (sg13g2_* and the SRAMs, RM_IHPSG13_*) are
# the kit's layout, so a pair wholly inside them is counted apart and not judged, while a wire of the
# block beside their metal is.
#
# Each layer prints one line, "wide_spacing: LAYER pass ..." or "wide_spacing: LAYER FAIL N markers ...",
# with up to 20 marker centres in um, and DIR/wide_spacing.txt lists every marker. A layer with no
# drawn shape, a missing file or top cell, or a rule value that can't be read fails the check.
import json
import os
import sys

import pya

LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}


def fail(message):
    print(f"wide_spacing: FAIL {message}")
    sys.stdout.flush()
    sys.exit(1)


for name in ("gds", "top", "out"):
    if name not in globals():
        fail(f"no -rd {name}=")
layer_names = globals().get("layers", "Metal2,Metal3,Metal4,Metal5").split(",")
for name in layer_names:
    if name not in LAYERS or name == "Metal1":
        fail(f"layer {name} is not one of Metal2 to Metal5, which rule Mn.e covers")

table = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                     "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json")
try:
    with open(table) as f:
        rules = json.load(f)["drc_rules"]
    space_um = float(rules["Mn_e"])
    width_um = float(rules["Mn_e_w"])
    run_um = float(rules["Mn_e_cr"])
except (OSError, KeyError, ValueError) as error:
    fail(f"rule Mn.e from {table}: {error}")

if not os.path.isfile(gds):
    fail(f"no GDS {gds}")
layout = pya.Layout()
layout.read(gds)
if not layout.has_cell(top):
    fail(f"no cell {top} in {gds}")
top_cell = layout.cell(top)
dbu = layout.dbu
space = round(space_um / dbu)
half_width = round(width_um / dbu / 2)
# More than the rule's run: one database unit over it
least_run = round(run_um / dbu) + 1

os.makedirs(out, exist_ok=True)
status = 0
with open(os.path.join(out, "wide_spacing.txt"), "w") as listing:
    for name in layer_names:
        index = layout.find_layer(LAYERS[name], 0)
        if index is None:
            fail(f"{name}: no layer {LAYERS[name]}/0 in {gds}")
        metal = pya.Region(top_cell.begin_shapes_rec(index))
        if metal.is_empty():
            fail(f"{name}: no shape on {LAYERS[name]}/0 in {gds}")
        metal.merge()
        # The block's own shapes: all but those inside the kit's cells
        shapes = top_cell.begin_shapes_rec(index)
        shapes.unselect_cells("sg13g2_*")
        shapes.unselect_cells("RM_IHPSG13_*")
        own = pya.Region(shapes)
        # Parts wider than the rule's width: a part exactly that wide closes to nothing
        wide = metal.sized(-half_width).sized(half_width)
        pairs = metal.space_check(space, False, pya.Region.Euclidian, None, least_run, None)
        # The gap of each pair, grown by one unit so that it overlaps the metal on both of its sides
        gaps = pairs.polygons(1)
        near_wide = gaps.interacting(wide)
        markers = sorted(((box.center().x * dbu, box.center().y * dbu)
                          for box in (gap.bbox() for gap in near_wide.interacting(own).each())),
                         key=lambda point: (point[1], point[0]))
        inside_kit = near_wide.not_interacting(own).count()
        for x, y in markers:
            listing.write(f"{name} {x:.3f} {y:.3f}\n")
        rule = f"space {space_um} um beside lines wider than {width_um} um over runs of more than {run_um} um"
        if inside_kit:
            rule += f"; {inside_kit} more wholly inside the kit's cells, not counted"
        if markers:
            status = 1
            shown = ", ".join(f"({x:.2f}, {y:.2f})" for x, y in markers[:20])
            print(f"wide_spacing: {name} FAIL {len(markers)} markers ({rule}) at {shown}"
                  + (f" and {len(markers) - 20} more" if len(markers) > 20 else ""))
        else:
            print(f"wide_spacing: {name} pass, 0 markers ({rule}); {metal.count()} merged shapes, "
                  f"{wide.count()} wide parts, {pairs.count()} pairs closer than {space_um} um read")
print(f"wide_spacing: {'FAIL' if status else 'PASS'} {gds}")
sys.stdout.flush()
sys.exit(status)
