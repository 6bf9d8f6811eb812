"""Bad and good inputs of the strict antenna check (flow/antenna_strict.py).

Writes two small layouts from the kit's standard-cell GDS. In each, an
sg13g2_inv_1 input carries a 20 x 10 um Metal2 plate through a Via1 on its
pin, a cumulative Metal2 ratio of about 830 against the limit of 200, and an
sg13g2_antennanp on the same net protects it:

- bad.gds: the diode joins the plate only through Metal3, so on the strict
  reading its diffusion does not count at the Metal2 step, and the check
  must fail with Ant.b_Metal2 (the kit's own deck passes it, since it counts
  any diode on the net);
- good.gds: the diode joins the plate on Metal2, and the check must pass.

Usage: antenna_layouts.py --cells GDS --out DIR
"""

import argparse
import os

import klayout.db as kdb

# Layer numbers of the kit's layer map (drawing purpose).
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)

# Pin centres (um) from the cells' LEF: sg13g2_inv_1 A and sg13g2_antennanp A.
INV_PIN = (0.4675, 1.685)
DIODE_PIN = (0.68, 2.38)
DIODE_X = 24.0


def box(x0, y0, x1, y1, dbu):
    return kdb.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu))


def square(x, y, half, dbu):
    return box(x - half, y - half, x + half, y + half, dbu)


def build(cells, through_metal3):
    layout = kdb.Layout()
    layout.read(cells)
    dbu = layout.dbu
    for name in ("sg13g2_inv_1", "sg13g2_antennanp"):
        if layout.cell(name) is None:
            raise SystemExit(f"antenna layouts: no {name} in {cells}")
    top = layout.create_cell("antenna_case")
    layers = {spec: layout.layer(*spec) for spec in (METAL1, VIA1, METAL2, VIA2, METAL3)}
    top.insert(kdb.CellInstArray(layout.cell("sg13g2_inv_1").cell_index(), kdb.Trans(0, 0)))
    top.insert(kdb.CellInstArray(layout.cell("sg13g2_antennanp").cell_index(),
                                 kdb.Trans(round(DIODE_X / dbu), 0)))
    shapes = lambda spec: top.shapes(layers[spec])
    # The gate's plate: Via1 on the inverter's pin, a Metal2 riser, the plate.
    x, y = INV_PIN
    shapes(VIA1).insert(square(x, y, 0.095, dbu))
    shapes(METAL2).insert(box(x - 0.15, y - 0.15, x + 0.15, 10.0, dbu))
    shapes(METAL2).insert(box(x - 0.15, 10.0, 20.0, 20.0, dbu))
    # The diode's own Via1 and a Metal2 riser beside its cell.
    dx, dy = DIODE_X + DIODE_PIN[0], DIODE_PIN[1]
    shapes(VIA1).insert(square(dx, dy, 0.095, dbu))
    if through_metal3:
        shapes(METAL2).insert(box(dx - 0.15, dy - 0.15, dx + 0.15, 15.0, dbu))
        shapes(VIA2).insert(square(dx, 14.8, 0.095, dbu))
        shapes(METAL3).insert(box(18.0, 14.5, dx + 0.15, 15.1, dbu))
        shapes(VIA2).insert(square(18.3, 14.8, 0.095, dbu))
    else:
        shapes(METAL2).insert(box(dx - 0.15, dy - 0.15, dx + 0.15, 15.0, dbu))
        shapes(METAL2).insert(box(18.0, 14.5, dx + 0.15, 15.1, dbu))
    return layout, top


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--cells", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name, through_metal3 in (("bad", True), ("good", False)):
        layout, top = build(args.cells, through_metal3)
        path = os.path.join(args.out, f"{name}.gds")
        options = kdb.SaveLayoutOptions()
        options.select_cell(top.cell_index())
        layout.write(path, options)
        print(f"antenna layouts: wrote {path}")


if __name__ == "__main__":
    main()
