# Two small layouts for the stricter antenna check. A 0.13 um2 gate carries a Metal1 plate of
# about 117 um2 (ratio 918), and a driver's diffusion joins the net on Metal1 in one layout and
# only through Metal2 in the other. The kit's deck passes both; the stricter check must pass the
# first and fail the second at Metal1.
import sys

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1, METAL2, VIA1 = (1, 0), (5, 0), (6, 0), (8, 0), (10, 0), (19, 0)


def write_probe(path, diode_on_metal1):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("probe")

    def draw(layer, x1, y1, x2, y2):
        cell.shapes(layout.layer(*layer)).insert(db.DBox(x1, y1, x2, y2))

    # GATE AND ITS PLATE
    draw(ACTIV, 0, 0, 1, 1)
    draw(GATPOLY, 0.45, -0.3, 0.58, 1.6)
    draw(GATPOLY, 0.3, 1.3, 0.8, 1.8)
    draw(CONT, 0.47, 1.47, 0.63, 1.63)
    draw(METAL1, 0.3, 1.3, 60, 3.3)

    # DRIVER DIFFUSION
    draw(ACTIV, 70, 1.5, 70.6, 2.1)
    draw(CONT, 70.2, 1.7, 70.36, 1.86)
    if diode_on_metal1:
        draw(METAL1, 59, 1.3, 71, 2.5)
    else:
        draw(METAL1, 69.8, 1.3, 71, 2.5)
        draw(VIA1, 59.2, 1.5, 59.39, 1.69)
        draw(VIA1, 70.0, 1.5, 70.19, 1.69)
        draw(METAL2, 59, 1.3, 71, 1.9)
    layout.write(path)


folder = sys.argv[1]
write_probe(f"{folder}/diode_on_metal1.gds", True)
write_probe(f"{folder}/diode_on_metal2.gds", False)
