# Test case of checks/wide_spacing.py: writes a GDS with wide-line spacings around the rule's edges
#
# klayout -b -r tests/cases/wide_spacing/plant.py -rd gds=FILE
#
# Generated at run time; nothing here is read from the kit. One top cell, wide_spacing_case, with shapes
# on Metal5 (67/0) and Metal2 (10/0), in um. Rule Mn.e: 0.24 um of space beside a line wider than
# 0.39 um over a run of more than 1.0 um. The check must flag exactly the five places marked "marker",
# and count the one pair inside the cell named as the kit's apart.
import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("wide_spacing_case")
metal5 = layout.layer(67, 0)
metal2 = layout.layer(10, 0)


def box(layer, x1, y1, x2, y2):
    top.shapes(layer).insert(pya.DBox(x1, y1, x2, y2))


# A strap 1.6 um wide with four narrow wires above it
box(metal5, 0.0, 0.0, 20.0, 1.6)
box(metal5, 2.0, 1.83, 5.0, 2.03)     # marker: 0.23 um over 3.0 um, centre (3.5, 1.715)
box(metal5, 8.0, 1.84, 11.0, 2.04)    # no marker: 0.24 um is the rule's space
box(metal5, 14.0, 1.83, 15.0, 2.03)   # no marker: a run of 1.0 um is not more than 1.0 um
box(metal5, 17.0, 1.83, 18.01, 2.03)  # marker: 0.23 um over 1.01 um, centre (17.505, 1.715)
# Two narrow wires 0.21 um apart: neither is wide
box(metal5, 0.0, 10.0, 5.0, 10.2)
box(metal5, 0.0, 10.41, 5.0, 10.61)
# A line exactly 0.39 um wide is not wider than 0.39 um
box(metal5, 0.0, 20.0, 5.0, 20.39)
box(metal5, 0.0, 20.62, 5.0, 20.82)
# A line 0.40 um wide is
box(metal5, 0.0, 30.0, 5.0, 30.4)
box(metal5, 0.0, 30.63, 5.0, 30.83)   # marker: centre (2.5, 30.515)
# A cell named as the kit's SRAMs, with the strap and a wire 0.23 um from it inside: its own pair is the
# kit's and not counted, but a wire of the top cell beside its strap is
kit = layout.create_cell("RM_IHPSG13_case")
kit.shapes(metal5).insert(pya.DBox(0.0, 0.0, 20.0, 1.6))
kit.shapes(metal5).insert(pya.DBox(2.0, 1.83, 5.0, 2.03))
top.insert(pya.DCellInstArray(kit.cell_index(), pya.DTrans(100.0, 0.0)))
box(metal5, 108.0, 1.83, 111.0, 2.03)  # marker: centre (109.5, 1.715)
# The same strap and wire on Metal2
box(metal2, 0.0, 0.0, 20.0, 1.6)
box(metal2, 2.0, 1.83, 5.0, 2.03)     # marker: centre (3.5, 1.715)
layout.write(gds)
print(f"plant: wrote {gds}")
