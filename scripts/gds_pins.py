"""Pin shapes of a GDS top cell, named by the labels on them"""

import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb


def pin_layers(technology):
    """{(layer, datatype): (metal, 'PIN' or 'LABEL')} from the LEF/DEF layer map."""
    root = ElementTree.parse(technology).getroot()
    text = root.findtext("reader-options/lefdef/layer-map")
    if not text:
        sys.exit(f"{technology}: no LEF/DEF layer map")
    found = {}
    for name, kind, layer, datatype in re.findall(r"'(\w+)\.(PIN|LABEL)\s*:\s*(\d+)/(\d+)'", text):
        found[(int(layer), int(datatype))] = (name, kind)
    if not any(kind == "PIN" for _, kind in found.values()):
        sys.exit(f"{technology}: no pin layers in the LEF/DEF layer map")
    return found


def main():
    # Lines are NAME LAYER X0 Y0 X1 Y1 in microns, '-' for a shape without
    # a label, and 'label NAME LAYER X Y' for a label on no pin shape.
    if len(sys.argv) != 4:
        sys.exit("usage: gds_pins.py GDS TECHNOLOGY TOP_CELL")
    gds, technology, top_name = sys.argv[1:]
    layers = pin_layers(technology)

    layout = kdb.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"{gds}: no cell {top_name}")
    micron = layout.dbu

    shapes = {}
    labels = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        if key not in layers:
            continue
        metal, kind = layers[key]
        for shape in top.shapes(index).each():
            if kind == "PIN" and (shape.is_box() or shape.is_polygon() or shape.is_path()):
                polygon = shape.polygon
                if not polygon.is_box():
                    sys.exit(f"{gds}: pin shape on {metal} at {polygon.bbox()} is not a rectangle")
                shapes.setdefault(metal, []).append(polygon.bbox())
            elif kind == "LABEL" and shape.is_text():
                labels.setdefault(metal, []).append(shape.text)

    count = 0
    for metal, boxes in sorted(shapes.items()):
        for box in boxes:
            names = {text.string for text in labels.get(metal, []) if box.contains(text.trans.disp)}
            name = names.pop() if len(names) == 1 else ("-" if not names else "+".join(sorted(names)))
            print(f"{name} {metal} {box.left * micron:.4f} {box.bottom * micron:.4f} "
                  f"{box.right * micron:.4f} {box.top * micron:.4f}")
            count += 1
    for metal, texts in sorted(labels.items()):
        for text in texts:
            point = text.trans.disp
            if not any(box.contains(point) for box in shapes.get(metal, [])):
                print(f"label {text.string} {metal} {point.x * micron:.4f} {point.y * micron:.4f}")
    if count == 0:
        sys.exit(f"{gds}: no pin shapes in {top_name}")


if __name__ == "__main__":
    main()
