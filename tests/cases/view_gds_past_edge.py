# A copy of a GDS with one fault at its top cell: an NWell box 0.24 um past
# the west edge, as an end cell drew it in release 2.0, or no die box
import os

import pya

fault = os.environ["CASE_FAULT"]
layout = pya.Layout()
layout.read(os.environ["CASE_GDS"])
top = layout.top_cells()[0]

# Kit layers: NWell.drawing and prBoundary.boundary
nwell = layout.layer(31, 0)
boundary = layout.layer(189, 4)

if fault == "west_nwell":
    die = top.dbbox_per_layer(boundary)
    middle = die.center().y
    top.shapes(nwell).insert(pya.DBox(die.left - 0.24, middle, die.left + 1.2, middle + 2.0))
elif fault == "no_die_box":
    top.shapes(boundary).clear()
else:
    raise ValueError("unknown fault %s" % fault)

layout.write(os.environ["CASE_OUT"])
print("wrote %s with the fault %s" % (os.environ["CASE_OUT"], fault))
