"""Move a partition's own wire shapes that overlap one of its signal pins from the abstract's obstructions into that pin.

The abstract keeps the partition's routed wires in the band at its edge as obstructions. A wire that runs into a pin
is that pin's net, but as an obstruction it has none, so the top's wire that ends on the pin meets it inside its
end-of-line keep-out (rule Lef58EolKeepOut on M5 and M6).
"""
import re
import sys
from pathlib import Path

RECT = re.compile(r"^(\s*)RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;")


def touches(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def main(path):
    lines = Path(path).read_text().splitlines()
    macros = [index for index, line in enumerate(lines) if line.startswith("MACRO ")]
    if len(macros) != 1:
        raise SystemExit(f"abstract_pins: {path} has {len(macros)} macros, one expected")

    # Pin shapes by layer, and the line that ends each pin's last port
    pins = []
    port_end = {}
    pin = layer = None
    section = None
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            pin, section = words[1], "pin"
        elif words[0] == "USE" and section == "pin" and words[1] in ("POWER", "GROUND"):
            section = "supply"
        elif words[0] == "OBS":
            section, layer = "obs", None
        elif words[0] == "END" and section == "obs" and len(words) == 1:
            section = None
        elif words == ["END"] and section == "pin":
            port_end[pin] = index
        elif words[0] == "END" and section in ("pin", "supply") and len(words) > 1 and words[1] == pin:
            section = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif section == "pin" and RECT.match(line):
            pins.append((pin, layer, tuple(float(value) for value in RECT.match(line).groups()[1:])))

    # Obstruction shapes that touch a pin of their layer
    moved = {}
    keep = []
    section = layer = None
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["OBS"]:
            section = "obs"
        elif section == "obs" and words == ["END"]:
            section = None
        elif section == "obs" and words[:1] == ["LAYER"]:
            layer = words[1]
        elif section == "obs" and RECT.match(line):
            box = tuple(float(value) for value in RECT.match(line).groups()[1:])
            owners = {name for name, pin_layer, pin_box in pins if pin_layer == layer and touches(box, pin_box)}
            if len(owners) > 1:
                raise SystemExit(f"abstract_pins: an obstruction on {layer} at {box} touches pins {sorted(owners)}")
            if owners:
                moved.setdefault(owners.pop(), []).append((layer, line.strip()))
                continue
        keep.append((index, line))

    # Each pin's moved shapes join its last port
    ends = {index: name for name, index in port_end.items()}
    output = []
    for index, line in keep:
        name = ends.get(index)
        if name in moved:
            for shape_layer, rect in moved[name]:
                output += [f"      LAYER {shape_layer} ;", f"        {rect}"]
        output.append(line)
    Path(path).write_text("\n".join(output) + "\n")
    print(f"abstract_pins: {sum(len(shapes) for shapes in moved.values())} obstruction shapes moved into {len(moved)} pins")


if __name__ == "__main__":
    main(sys.argv[1])
