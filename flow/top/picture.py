"""Layout picture of scmp_top: macros, standard cells, placement blockages and ports.

    openroad -python -exit flow/top/picture.py dump DESIGN.odb SHAPES.txt [NETS.txt]
    $PYTHON_EXE flow/top/picture.py draw SHAPES.txt PICTURE.png

NETS.txt (optional) is the routing stage's wires.txt: the global routes of the nets
that it names (lines that begin with two spaces) are drawn on M5 to M7, in white.
"""

import sys


def dump(odb_path, shapes_path, nets_path=None):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()
    with open(shapes_path, "w") as out:
        die = block.getDieArea()
        out.write(f"die {die.xMin()} {die.yMin()} {die.xMax()} {die.yMax()} {unit}\n")
        for inst in block.getInsts():
            master = inst.getMaster()
            box = inst.getBBox()
            if master.isBlock():
                kind = "partition" if master.getName() == "scmp_channel" else "sram"
            elif master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP"):
                continue
            elif master.getName().startswith(("ICG", "DFF", "SDF", "ASYNC")):
                kind = "register"
            else:
                kind = "cell"
            out.write(f"{kind} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
        for blockage in block.getBlockages():
            box = blockage.getBBox()
            kind = "soft" if blockage.isSoft() else "blockage"
            out.write(f"{kind} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
        if nets_path:
            with open(nets_path) as nets:
                names = [line.strip() for line in nets if line.startswith("  ")]
            for name in names:
                net = block.findNet(name)
                if net is None:
                    sys.exit(f"picture: no net {name} in {odb_path}")
                for guide in net.getGuides():
                    if guide.getLayer().getName() in ("M5", "M6", "M7"):
                        box = guide.getBox()
                        out.write(f"route {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
        for bterm in block.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    out.write(f"port {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")


def draw(shapes_path, picture_path):
    import klayout.db as kdb
    import klayout.lay as lay

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("scmp_top")
    # kind: fill, layer, frame, dither (1 is hollow)
    styles = {
        "die": (0x101010, 0, 0x909090, 0), "sram": (0x3060c0, 1, 0x3060c0, 0),
        "partition": (0x30a050, 2, 0x30a050, 0), "cell": (0xd0a020, 3, 0xd0a020, 0),
        "register": (0xe04040, 4, 0xe04040, 0), "port": (0xffffff, 5, 0xffffff, 0),
        "soft": (0x00c0c0, 6, 0x00c0c0, 1), "blockage": (0xc000c0, 7, 0xc000c0, 1),
        "route": (0xffffff, 8, 0xffffff, 0),
    }
    indices = {kind: layout.layer(number, 0) for kind, (_, number, _, _) in styles.items()}
    scale = 1.0
    with open(shapes_path) as shapes:
        for line in shapes:
            words = line.split()
            kind, coordinates = words[0], [int(word) for word in words[1:5]]
            if kind == "die":
                scale = 1000.0 / int(words[5])
            x0, y0, x1, y1 = (round(value * scale) for value in coordinates)
            if kind == "port":
                x0, y0, x1, y1 = x0 - 400, y0 - 400, x1 + 400, y1 + 400
            top.shapes(indices[kind]).insert(kdb.Box(x0, y0, x1, y1))

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    for kind, (colour, number, frame, dither) in styles.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.fill_color = colour
        properties.frame_color = frame
        properties.dither_pattern = dither
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(picture_path, 1600, 820)


if __name__ == "__main__":
    if len(sys.argv) in (4, 5) and sys.argv[1] == "dump":
        dump(*sys.argv[2:])
    elif len(sys.argv) == 4 and sys.argv[1] == "draw":
        draw(sys.argv[2], sys.argv[3])
    else:
        sys.exit(__doc__)
