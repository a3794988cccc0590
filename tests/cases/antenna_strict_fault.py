# ============================================================================
# antenna_strict_fault.py : a gate whose diode the kit's deck would credit
# ============================================================================
#
# Run in KLayout's Python (klayout -b -r, FAULT_GDS set). The layout holds
# one gate: GatPoly across Activ, its poly contacted to a 20 x 20 um Metal1
# plate, and a contacted n diffusion on the same plate. The gate area is
# 0.065 um2, so the Metal1 ratio is about 6,150: above the 200 of Ant.b, the
# limit without a diode, and below the 20,000 of Ant.e, the limit with one.
# The kit's deck credits the diffusion as a diode and passes it; the strict
# reading must fail it on Ant.b_Metal1.

import os

import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_fault")


def box(layer, x1, y1, x2, y2):
    top.shapes(layout.layer(layer, 0)).insert(pya.DBox(x1, y1, x2, y2))


ACTIV, GATPOLY, CONT, METAL1 = 1, 5, 6, 8

# The gate: 0.13 um of poly across 0.5 um of Activ
box(ACTIV, 0.0, 0.0, 1.0, 0.5)
box(GATPOLY, 0.435, -0.3, 0.565, 1.2)
# The poly's contact pad, off the Activ
box(GATPOLY, 0.35, 1.0, 0.65, 1.4)
box(CONT, 0.42, 1.12, 0.58, 1.28)
# The plate over the pad
box(METAL1, 0.3, 1.05, 20.3, 21.05)
# A contacted n diffusion under the plate: the deck's diode
box(ACTIV, 10.0, 10.0, 11.0, 11.0)
box(CONT, 10.42, 10.42, 10.58, 10.58)

layout.write(os.environ["FAULT_GDS"])
print(f"FAULT wrote {os.environ['FAULT_GDS']}")
