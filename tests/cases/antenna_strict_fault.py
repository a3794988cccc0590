# ============================================================================
# antenna_strict_fault.py : a gate whose diode only Metal2 joins
# ============================================================================
#
# Run in KLayout's Python (klayout -b -r, FAULT_GDS set). The layout holds
# one gate: GatPoly across Activ, its poly contacted to a 20 x 20 um Metal1
# plate, and a contacted n diffusion beside the plate that a Metal2 strap
# joins to it. The gate area is 0.065 um2, so the Metal1 ratio is about
# 6,150: above the 200 of Ant.b, the limit without a diode, and below the
# 20,000 of Ant.e, the limit with one. While Metal1 is etched the diffusion
# is not yet on the gate's net. The kit's deck credits it as a diode and
# passes the gate; the strict reading must fail it on Ant.b_Metal1.

import os

import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_fault")


def box(layer, x1, y1, x2, y2):
    top.shapes(layout.layer(layer, 0)).insert(pya.DBox(x1, y1, x2, y2))


ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2 = 1, 5, 6, 8, 19, 10

# The gate: 0.13 um of poly across 0.5 um of Activ
box(ACTIV, 0.0, 0.0, 1.0, 0.5)
box(GATPOLY, 0.435, -0.3, 0.565, 1.2)
# The poly's contact pad, off the Activ
box(GATPOLY, 0.35, 1.0, 0.65, 1.4)
box(CONT, 0.42, 1.12, 0.58, 1.28)
# The plate over the pad
box(METAL1, 0.3, 1.05, 20.3, 21.05)
# A contacted n diffusion 5 um east of the plate, with its own Metal1 pad
box(ACTIV, 25.0, 10.0, 26.0, 11.0)
box(CONT, 25.42, 10.42, 25.58, 10.58)
box(METAL1, 25.2, 10.2, 25.8, 10.8)
# The Metal2 strap from the pad to the plate
box(VIA1, 25.405, 10.405, 25.595, 10.595)
box(VIA1, 19.405, 10.405, 19.595, 10.595)
box(METAL2, 19.2, 10.2, 25.8, 10.8)

layout.write(os.environ["FAULT_GDS"])
print(f"FAULT wrote {os.environ['FAULT_GDS']}")
