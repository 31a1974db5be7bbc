import sys

import klayout.db as db

# li1 and met1 to met5 in the kit's GDS numbering
METAL_LAYERS = [67, 68, 69, 70, 71, 72]
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gds_pins.py IN.gds OUT.gds")
    source, target = sys.argv[1:]

    layout = db.Layout()
    try:
        layout.read(source)
    except RuntimeError as error:
        sys.exit(f"gds_pins: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds_pins: {source} has {len(tops)} top cells, not one")
    top = tops[0]

    # The top's checks and extraction take metal from the drawing datatype
    # alone, so a wire that ends on a pin shape drawn only on the pin datatype
    # stops short of the block. Every top-level pin shape is drawn as well.
    copied = 0
    for number in METAL_LAYERS:
        pin_index = layout.find_layer(number, PIN_DATATYPE)
        if pin_index is None:
            continue
        drawing_index = layout.layer(number, DRAWING_DATATYPE)
        pins = top.shapes(pin_index)
        top.shapes(drawing_index).insert(pins)
        copied += pins.size()
        print(f"gds_pins: layer {number}: {pins.size()} pin shapes drawn on datatype {DRAWING_DATATYPE}")

    if copied == 0:
        sys.exit(f"gds_pins: {source} has no pin shapes in {top.name}")
    layout.write(target)
    print(f"gds_pins: wrote {target} with {copied} pin shapes of {top.name} drawn")


main()
