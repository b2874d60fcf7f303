#!/usr/bin/env python3
"""XOR of the layers below Metal1 between two GDS files"""

import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

# GDS layer numbers of the kit's interconnect, Metal1 to TopMetal2 with their
# vias. Every other layer is a base layer, which a metal-only change keeps.
INTERCONNECT = {
    8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3", 50: "Metal4",
    66: "Via4", 67: "Metal5", 125: "TopVia1", 126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2",
}


def xor_layers(before, after, threads, output=None):
    """Return {(layer, datatype): flat difference count} from a hierarchical XOR."""
    command = ["strmxor", "-u", "-n", str(threads), str(before), str(after)] + ([str(output)] if output else [])
    print("xor:", " ".join(command), flush=True)
    result = subprocess.run(command, capture_output=True, text=True)
    text = result.stdout + result.stderr
    if "Result summary" not in text and result.returncode != 0:
        raise RuntimeError(f"strmxor failed with status {result.returncode}:\n{text[-2000:]}")
    differences = {}
    in_table = False
    for line in text.splitlines():
        if line.strip().startswith("Layer") and "Differences" in line:
            in_table = True
            continue
        if not in_table or not line.strip() or set(line.strip()) <= {"-"}:
            continue
        match = re.match(r"\s*(\d+)/(\d+)\s+\S+\s+(\d+)\s*/\s*(\d+)\s*$", line)
        if not match:
            raise RuntimeError(f"cannot read the XOR summary line: {line!r}")
        layer, datatype, _, flat = map(int, match.groups())
        differences[(layer, datatype)] = flat
    if result.returncode != 0 and not differences:
        raise RuntimeError(f"strmxor reports differences but lists none:\n{text[-2000:]}")
    if result.returncode == 0 and differences:
        raise RuntimeError("strmxor lists differences but exits as if the layouts were equal")
    return differences


def judge(before, after, threads, output=None):
    differences = xor_layers(before, after, threads, output)
    base = {key: count for key, count in differences.items() if key[0] not in INTERCONNECT}
    for (layer, datatype), count in sorted(differences.items()):
        name = INTERCONNECT.get(layer, "base layer")
        print(f"xor: {layer}/{datatype} ({name}): {count} differences")
    print(f"xor: {len(base)} base layers differ, {len(differences) - len(base)} interconnect layers differ")
    return not base


def moved_copy(gds, work):
    """Clip a window around one standard cell of the top, and write it as it is and with that cell moved by one site."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(gds))
    top = layout.top_cell()
    for instance in top.each_inst():
        if instance.cell.name.startswith(("sg13g2_inv_", "sg13g2_nand2_")):
            window = instance.dbbox().enlarged(20.0, 20.0)
            break
    else:
        raise RuntimeError("self-test: the top cell places no inverter or NAND to move")
    clip = layout.cell(layout.clip(top.cell_index(), window))
    options = db.SaveLayoutOptions()
    options.select_cell(clip.cell_index())
    original = Path(work) / "window.gds"
    layout.write(str(original), options)

    # Move the first inverter or NAND inside the window
    for instance in clip.each_inst():
        if instance.cell.name.startswith(("sg13g2_inv_", "sg13g2_nand2_")):
            print(f"xor: self-test moves {instance.cell.name} at {instance.dtrans.disp} by 0.48 um, "
                  f"in a {window.width():.1f} x {window.height():.1f} um window of the top")
            instance.transform(db.DTrans(db.DVector(0.48, 0.0)))
            break
    moved = Path(work) / "moved.gds"
    layout.write(str(moved), options)
    return original, moved


def draw(before, differences, picture):
    """Draw the shapes that differ over the die outline and the macros' outlines."""
    import klayout.db as db
    import klayout.lay as lay

    start = db.Layout()
    start.read(str(before))
    changed = db.Layout()
    changed.read(str(differences))
    sheet = db.Layout()
    sheet.dbu = changed.dbu
    top = sheet.create_cell(start.top_cell().name)
    outline = sheet.layer(1000, 0)
    macros = sheet.layer(1001, 0)
    die = start.top_cell().dbbox()
    top.shapes(outline).insert(db.DBox(die))
    for instance in start.top_cell().each_inst():
        if instance.cell.name.startswith(("RM_IHPSG13", "cnr_engine")):
            top.shapes(macros).insert(instance.dbbox())
    for index in changed.layer_indexes():
        info = changed.get_info(index)
        top.shapes(sheet.layer(info.layer, info.datatype)).insert(changed.top_cell().begin_shapes_rec(index))
    drawing = Path(picture).with_suffix(".gds")
    sheet.write(str(drawing))

    # Colour each metal, and leave the outlines as thin frames
    colours = {8: 0x7f00ff, 10: 0x0000ff, 30: 0x00a000, 50: 0xd00000, 67: 0xff8000, 126: 0x00c0c0}
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.load_layout(str(drawing), True)
    view.max_hier()
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current().dup()
        number = properties.source_layer
        colour = colours.get(number, 0x000000 if number == 1000 else 0xb0b0b0)
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 1
        properties.width = 1 if number >= 1000 else 3
        view.set_layer_properties(layer, properties)
        layer.next()
    view.zoom_box(die)
    view.save_image(str(picture), 1600, int(1600 * die.height() / die.width()))
    print(f"xor: drew the differences in {picture}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="GDS of the start layout")
    parser.add_argument("after", help="GDS of the changed layout")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--self-test", action="store_true", help="XOR the start against a copy with one moved cell")
    parser.add_argument("--picture", help="PNG of the shapes that differ, drawn over the die")
    arguments = parser.parse_args()

    for path in (arguments.before, arguments.after):
        if not Path(path).is_file():
            print(f"xor: missing {path}")
            return 1

    try:
        if arguments.self_test:
            with tempfile.TemporaryDirectory() as work:
                original, moved = moved_copy(arguments.after, work)
                if judge(original, moved, arguments.threads):
                    print("xor self-test: FAIL, the moved cell gave no difference below Metal1")
                    return 1
            print("xor self-test: PASS, the moved cell was found")
            return 0
        if arguments.picture:
            with tempfile.TemporaryDirectory() as work:
                output = Path(work) / "differences.gds"
                same = judge(arguments.before, arguments.after, arguments.threads, output)
                draw(arguments.before, output, arguments.picture)
        else:
            same = judge(arguments.before, arguments.after, arguments.threads)
    except RuntimeError as error:
        print(f"xor: {error}")
        return 1
    print("xor: PASS, the layers below Metal1 are equal" if same else "xor: FAIL, a layer below Metal1 differs")
    return 0 if same else 1


if __name__ == "__main__":
    sys.exit(main())
