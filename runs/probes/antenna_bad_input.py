"""Bad input for the stricter antenna deck of the release record (section Stricter antenna deck).

Writes a small GDS in IHP SG13G2 layers with two transistor gates, each 0.13 x 1.0 um, whose gate
net carries a 200 x 0.5 um Metal2 wire (a Metal2 to gate ratio of about 770, against the limit of
200):

* ``no_diode``: nothing else is joined to the net. Both the kit's deck and the stricter copy
  should mark it (Ant.b on Metal2).
* ``late_diode``: an n-diffusion of 1 um2 (a driver's drain) is joined to the net only through
  Metal3. The kit's deck counts it as a protection diode for the whole net and applies the
  with-diode ratio (Ant.e, 20,000), so it passes; the stricter copy counts only a diode that is
  joined at or below the metal being judged, and should mark it (Ant.b on Metal2).

    $PYTHON_EXE runs/probes/antenna_bad_input.py OUT.gds

The layout is not meant to pass the other DRC rules. Run it as the stricter deck's bad input with
runs/probes/strict_antenna.sh.
"""
import sys

import klayout.db as db

LAYERS = {
    "Activ": (1, 0),
    "GatPoly": (5, 0),
    "Cont": (6, 0),
    "Metal1": (8, 0),
    "Via1": (19, 0),
    "Metal2": (10, 0),
    "Via2": (29, 0),
    "Metal3": (30, 0),
}


def main(path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_bad_input")
    index = {name: layout.layer(*pair) for name, pair in LAYERS.items()}

    def box(name, x1, y1, x2, y2, dy):
        top.shapes(index[name]).insert(db.DBox(x1, y1 + dy, x2, y2 + dy))

    for dy, late_diode in ((0.0, False), (20.0, True)):
        # victim transistor: gate 0.13 x 1.0 um, poly led up to a contact
        box("Activ", 0.0, 0.0, 2.0, 1.0, dy)
        box("GatPoly", 0.935, -0.3, 1.065, 1.9, dy)
        box("GatPoly", 0.8, 1.5, 1.2, 1.9, dy)
        box("Cont", 0.92, 1.62, 1.08, 1.78, dy)
        box("Metal1", 0.7, 1.45, 1.3, 1.95, dy)
        box("Via1", 0.905, 1.605, 1.095, 1.795, dy)
        # the antenna: 200 x 0.5 um of Metal2 on the gate net
        box("Metal2", 0.7, 1.45, 200.7, 1.95, dy)
        if late_diode:
            # driver drain, 1 x 1 um of n-diffusion, up to a Metal2 island, and over Metal3 onto the wire
            box("Activ", 210.0, 5.0, 211.0, 6.0, dy)
            box("Cont", 210.42, 5.42, 210.58, 5.58, dy)
            box("Metal1", 210.2, 5.2, 210.8, 5.8, dy)
            box("Via1", 210.405, 5.405, 210.595, 5.595, dy)
            box("Metal2", 210.2, 5.2, 210.8, 5.8, dy)
            box("Via2", 210.405, 5.405, 210.595, 5.595, dy)
            box("Metal3", 199.9, 1.45, 210.8, 5.8, dy)
            box("Via2", 200.205, 1.605, 200.395, 1.795, dy)
    layout.write(path)
    print(f"wrote {path}: cases no_diode (y 0) and late_diode (y 20)")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    main(sys.argv[1])
