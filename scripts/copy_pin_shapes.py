# ============================================================================
# copy_pin_shapes.py : top-level pin shapes copied to the drawing datatype
# ============================================================================
import os
import sys

import klayout.db as db

PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
METALS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}

# Input and output GDS
source = os.environ.get("GDS_IN", "")
target = os.environ.get("GDS_OUT", "")
if not source or not target:
    sys.exit("FAIL  pin shapes: GDS_IN and GDS_OUT must be given")

layout = db.Layout()
layout.read(source)
top = layout.top_cell()
if top is None:
    sys.exit(f"FAIL  pin shapes: {source} has no single top cell")

# Copy the top cell's pin shapes to drawn metal, since the flow streams them
# on datatype 16 alone and the DRC deck would see wires end short at the pins
copied = 0
for name, number in METALS.items():
    pin = layout.find_layer(number, PIN_DATATYPE)
    if pin is None:
        continue
    drawing = layout.layer(number, DRAWING_DATATYPE)
    shapes = top.shapes(pin)
    for shape in shapes.each(db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths):
        top.shapes(drawing).insert(shape)
        copied += 1
    print(f"pins  {name:5s} {shapes.size():6d} shapes")

if copied == 0:
    sys.exit(f"FAIL  pin shapes: no shape on datatype {PIN_DATATYPE} in the top cell of {source}")

layout.write(target)
print(f"pins  {copied} shapes copied to datatype {DRAWING_DATATYPE}, {target}")
