import pya

# A gate on 100 um2 of Metal1 whose driver's diffusion joins the net on Metal2 only. The kit's deck counts the
# driver and passes it; the strict copy must not.
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_fault")


def box(layer, x0, y0, x1, y1):
    top.shapes(layout.layer(layer, 0)).insert(pya.Box(int(x0 * 1000), int(y0 * 1000), int(x1 * 1000), int(y1 * 1000)))


# GATE AND ITS WIRE (Activ, GatPoly, Cont, Metal1)
box(1, 0.0, 0.0, 1.0, 1.0)
box(5, 0.4, -0.5, 0.53, 2.0)
box(6, 0.385, 1.6, 0.545, 1.76)
box(8, 0.3, 1.5, 100.3, 2.5)

# DRIVER DIFFUSION AND ITS PAD
box(1, 110.0, 0.0, 112.0, 2.0)
box(6, 110.9, 0.9, 111.06, 1.06)
box(8, 110.5, 0.5, 111.5, 1.5)

# METAL2 JOIN (Via1, Metal2)
box(19, 100.0, 1.9, 100.19, 2.09)
box(19, 110.9, 0.9, 111.09, 1.09)
box(10, 99.8, 0.7, 111.3, 2.3)

layout.write(out)
