#!/usr/bin/env python3
# Antenna test layouts

import argparse
import os
import sys

import klayout.db as db

LAYERS = {
    "diff": (65, 20),
    "poly": (66, 20),
    "licon": (66, 44),
    "li1": (67, 20),
    "mcon": (67, 44),
    "met1": (68, 20),
    "via": (68, 44),
    "met2": (69, 20),
    "via2": (69, 44),
    "met3": (70, 20),
    "via3": (70, 44),
    "met4": (71, 20),
    "met1_label": (68, 5),
    "met3_pin": (70, 16),
}

# Cut and landing sizes per stack step (um)
CUTS = {"licon": 0.17, "mcon": 0.17, "via": 0.15, "via2": 0.2, "via3": 0.2}
PAD = 0.4
STACK = [("li1", "mcon", "met1"), ("met1", "via", "met2"), ("met2", "via2", "met3"), ("met3", "via3", "met4")]
NET_NAME = 1


class Builder:
    def __init__(self, top_name):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell(top_name)
        self.index = {name: self.layout.layer(*number) for name, number in LAYERS.items()}

    def box(self, cell, layer, left, bottom, right, top, net=None):
        shape = cell.shapes(self.index[layer]).insert(db.DBox(left, bottom, right, top))
        if net:
            shape.set_property(NET_NAME, net)

    def square(self, cell, layer, x, y, size, net=None):
        self.box(cell, layer, x - size / 2, y - size / 2, x + size / 2, y + size / 2, net)

    def stack(self, cell, x, y, upto, net=None):
        """Stack licon, li1 and the vias with their landings at (x, y) up to metal `upto`."""
        self.square(cell, "licon", x, y, CUTS["licon"])
        self.square(cell, "li1", x, y, PAD)
        for lower, cut, upper in STACK:
            if lower == upto:
                break
            self.square(cell, cut, x, y, CUTS[cut])
            self.square(cell, upper, x, y, PAD, net)

    def receiver(self, cell, upto="met2", x=0.0, y=0.0):
        """Gate of 0.2 x 1.0 um (0.2 um2) at (x, y), its poly contacted at (x + 0.5, y + 1.5)."""
        self.box(cell, "diff", x, y, x + 1.0, y + 1.0)
        self.box(cell, "poly", x + 0.4, y - 0.3, x + 0.6, y + 1.5)
        self.box(cell, "poly", x + 0.3, y + 1.3, x + 0.7, y + 1.7)
        self.stack(cell, x + 0.5, y + 1.5, upto)

    def driver(self, cell, x, y, upto, net=None):
        """Drain diffusion of 1.0 x 1.0 um (1.0 um2) contacted at its centre."""
        self.box(cell, "diff", x - 0.5, y - 0.5, x + 0.5, y + 0.5)
        self.stack(cell, x, y, upto, net)

    def child(self, name):
        return self.layout.create_cell(name)

    def place(self, parent, child, x, y, name):
        instance = parent.insert(db.DCellInstArray(child.cell_index(), db.DTrans(db.DVector(x, y))))
        instance.set_property(NET_NAME, name)

    def write(self, path):
        self.layout.write(path)


def long_met3(builder, cell, x, y, net):
    """Route 100 x 0.3 um of met3 east from (x, y), with a 0.3 um landing inside its west end."""
    builder.box(cell, "met3", x - 0.15, y - 0.15, x + 99.85, y + 0.15, net)
    builder.square(cell, "met3", x, y, 0.3)


def met4_jumper(builder, cell, x, y0, y1, net):
    """Join two met3 points at x through met4, with via3 at both ends."""
    builder.square(cell, "via3", x, y0, CUTS["via3"])
    builder.square(cell, "via3", x, y1, CUTS["via3"])
    builder.box(cell, "met4", x - 0.15, y0 - 0.2, x + 0.15, y1 + 0.2, net)


def gate_met3_net(builder, cell, net):
    """Receiver with a long met3 wire that reaches its driver only through met4."""
    builder.square(cell, "via2", 0.5, 1.5, CUTS["via2"])
    long_met3(builder, cell, 0.5, 1.5, net)
    builder.driver(cell, 100.2, 3.5, "met3", net)
    met4_jumper(builder, cell, 100.2, 1.5, 3.5, net)


def case_met4_driver(path):
    builder = Builder("antenna_case")
    builder.receiver(builder.top)
    gate_met3_net(builder, builder.top, "data_in")
    builder.write(path)


def case_diode(path):
    builder = Builder("antenna_case")
    builder.receiver(builder.top)
    gate_met3_net(builder, builder.top, "data_in")

    # Add a diode of 0.5 x 0.5 um beside the gate, joined on li1 and met1
    builder.box(builder.top, "diff", 1.2, 1.25, 1.7, 1.75)
    builder.square(builder.top, "licon", 1.45, 1.5, CUTS["licon"])
    builder.box(builder.top, "li1", 0.3, 1.3, 1.7, 1.7)
    builder.box(builder.top, "met1", 0.3, 1.3, 1.7, 1.7, "data_in")
    builder.write(path)


def case_met2_driver(path):
    builder = Builder("antenna_case")
    cell = builder.top
    builder.receiver(cell)
    builder.square(cell, "via2", 0.5, 1.5, CUTS["via2"])
    long_met3(builder, cell, 0.5, 1.5, "data_in")

    # Join a driver above the gate on met2
    builder.driver(cell, 0.5, 3.5, "met2", "data_in")
    builder.box(cell, "met2", 0.3, 1.3, 0.7, 3.7, "data_in")
    builder.write(path)


def case_child_gate(path):
    builder = Builder("antenna_case")
    macro = builder.child("receiver_macro")
    builder.receiver(macro)
    builder.square(macro, "via2", 0.5, 1.5, CUTS["via2"])
    builder.square(macro, "met3", 0.5, 1.5, 0.3)
    builder.place(builder.top, macro, 10.0, 20.0, "u_receiver")

    # Route the long wire and the met4 jumper in the parent
    top = builder.top
    long_met3(builder, top, 10.5, 21.5, "data_in")
    builder.driver(top, 110.2, 23.5, "met3", "data_in")
    met4_jumper(builder, top, 110.2, 21.5, 23.5, "data_in")
    builder.write(path)


def case_long_li1(path):
    builder = Builder("antenna_case")
    cell = builder.top
    builder.box(cell, "diff", 0.0, 0.0, 1.0, 1.0)
    builder.box(cell, "poly", 0.4, -0.3, 0.6, 1.7)
    builder.box(cell, "poly", 0.3, 1.3, 0.7, 1.7)
    builder.square(cell, "licon", 0.5, 1.5, CUTS["licon"])
    builder.box(cell, "li1", 0.3, 1.3, 100.3, 1.7)
    builder.write(path)


def case_inside(path, macro_name, instance_name):
    builder = Builder("antenna_case")
    macro = builder.child(macro_name)
    builder.receiver(macro)
    gate_met3_net(builder, macro, "bit_line")
    builder.place(builder.top, macro, 5.0, 5.0, instance_name)

    # Give the top a routed net of its own
    builder.driver(builder.top, 150.0, 50.0, "met2", "spare")
    builder.write(path)


BLACK_BOX_LEF = """VERSION 5.8 ;
MACRO capture_box
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20 BY 20 ;
  PIN dout
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 0.891 ;
    PORT
      LAYER met3 ;
        RECT 0.35 1.35 0.65 1.65 ;
    END
  END dout
  PIN din
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.2475 ;
    PORT
      LAYER met3 ;
        RECT 0.35 11.35 0.65 11.65 ;
    END
  END din
END capture_box
END LIBRARY
"""


def case_black_box(path):
    builder = Builder("antenna_case")
    box = builder.child("capture_box")
    builder.place(builder.top, box, 0.0, 0.0, "u_box")
    top = builder.top

    # Drive a gate at the far end of 100 um of met3 from the box's output pin
    long_met3(builder, top, 0.5, 1.5, "box_out")
    builder.receiver(top, "met2", 99.7, 0.0)
    builder.square(top, "via2", 100.2, 1.5, CUTS["via2"])

    # Load the box's input pin with 100 um of met3 that meets its driver on met4
    long_met3(builder, top, 0.5, 11.5, "box_in")
    builder.driver(top, 100.2, 13.5, "met3", "box_in")
    met4_jumper(builder, top, 100.2, 11.5, 13.5, "box_in")
    builder.write(path)
    with open(os.path.join(os.path.dirname(path), "capture_box.lef"), "w") as handle:
        handle.write(BLACK_BOX_LEF)


def case_pin_join(path):
    builder = Builder("antenna_case")
    macro = builder.child("receiver_macro")

    # Stop the macro's met3 0.46 um inside its edge, with pin purpose alone out to the edge
    builder.receiver(macro, "met2", 0.2, 0.0)
    builder.square(macro, "via2", 0.7, 1.5, CUTS["via2"])
    builder.box(macro, "met3", 0.46, 1.35, 1.0, 1.65)
    builder.box(macro, "met3_pin", 0.0, 1.35, 0.8, 1.65)
    builder.place(builder.top, macro, 100.0, 0.0, "u_receiver")

    # End the top's 100 um of met3 on the macro's edge
    builder.box(builder.top, "met3", 0.0, 1.35, 100.0, 1.65, "data_in")
    builder.write(path)


CASES = {
    "met4_driver": case_met4_driver,
    "diode": case_diode,
    "met2_driver": case_met2_driver,
    "child_gate": case_child_gate,
    "long_li1": case_long_li1,
    "sram_inside": lambda path: case_inside(path, "sky130_sram_case", "u_ram"),
    "partition_inside": lambda path: case_inside(path, "bar_group", "u_bar_group0"),
    "black_box": case_black_box,
    "pin_join": case_pin_join,
}


def main():
    parser = argparse.ArgumentParser(description="Write the antenna check's test layouts.")
    parser.add_argument("folder")
    arguments = parser.parse_args()
    os.makedirs(arguments.folder, exist_ok=True)
    for name, writer in CASES.items():
        path = os.path.join(arguments.folder, f"{name}.gds")
        writer(path)
        print(f"antenna_cases: wrote {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
