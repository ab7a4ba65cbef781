#!/usr/bin/env python3
"""Wire edits for the spacing violations that a detailed route left against a
hardened block's edge (flow/common/route_fix.tcl runs this on the routed
database's DEF and sources what it writes).

The one form handled is the one that the top's ECO route left: a net reaches
a block pin on M4 by an M3 riser on the last M3 track before the block, and
the riser's foot, a VIA23 at the end of an M2 wire, puts its M2 landing
within the spacing of the block's M2 obstruction. The riser moves to the
nearest M3 track towards the M2 wire's far end on which its foot, riser,
head and M4 wire to the pin keep the line-end spacing from every other net's
wires and vias; the M2 wire is cut back to it and the M4 wire to the pin
extends to it. Any
other violation stops the stage: it has no edit here.

Usage: route_fix.py REPORT DEF TECH_LEF OUT_TCL
"""
import re
import sys

def read_report(path):
    markers = []
    kind = srcs = None
    for line in open(path):
        match = re.match(r"\s*violation type:\s*(.*\S)", line)
        if match:
            kind = match.group(1)
            continue
        match = re.match(r"\s*srcs:\s*(.*)", line)
        if match:
            srcs = match.group(1).split()
            continue
        match = re.match(r"\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", line)
        if match:
            box = [float(v) for v in match.groups()[:4]]
            markers.append((kind, srcs, box, match.group(5)))
            kind = srcs = None
        elif line.strip().startswith("bbox"):
            sys.exit(f"route fix: unread line of {path}: {line.strip()}")
    return markers


POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


def read_def(path):
    """Routed statements of every net: (layer, width, points, via)."""
    units = None
    tracks = {}
    nets = {}
    section = None
    name = None
    text = open(path).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    units = int(match.group(1))
    for match in re.finditer(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text):
        tracks.setdefault((match.group(5), match.group(1)), (int(match.group(2)), int(match.group(4))))
    for line in text.split("\n"):
        if line.startswith("SPECIALNETS"):
            section = "special"
            continue
        if line.startswith("NETS"):
            section = "nets"
            continue
        if line.startswith("END SPECIALNETS") or line.startswith("END NETS"):
            section = None
            continue
        if section is None:
            continue
        match = re.match(r"\s*- (\S+)", line)
        if match:
            name = match.group(1)
            nets.setdefault(name, {"special": section == "special", "statements": []})
        match = re.search(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)\s+(.*)", line)
        if not match or name is None:
            continue
        layer, rest = match.groups()
        width = 0
        if section == "special":
            width_match = re.match(r"(\d+)\s+(.*)", rest)
            if width_match:
                width = int(width_match.group(1))
                rest = width_match.group(2)
        points = []
        previous = (None, None)
        for x, y, ext in POINT.findall(rest):
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
            points.append((x, y, None if ext in ("", None) else int(ext)))
            previous = (x, y)
        via_match = re.search(r"\)\s*([A-Za-z]\S*)\s*;?\s*$", rest)
        via = via_match.group(1) if via_match else None
        if points:
            nets[name]["statements"].append([layer, width, points, via])
    return units, tracks, nets


WIDTH = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32}
SPACING = {"M2": 18, "M3": 18, "M4": 24}
END_SPACING = {"M2": 31, "M3": 31, "M4": 40}
VERTICAL = {"M1", "M3", "M5"}


def read_vias(tech_lef, def_path):
    """Metal rectangles of each via, from the technology LEF and the DEF's VIAS."""
    vias = {}
    name = layer = None
    for line in open(tech_lef):
        match = re.match(r"VIA (\S+)", line)
        if match:
            name = match.group(1)
            vias[name] = []
            continue
        if name is None:
            continue
        match = re.match(r"\s*LAYER (\S+)", line)
        if match:
            layer = match.group(1)
            continue
        match = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
        if match and layer and layer.startswith("M"):
            vias[name].append((layer, *[round(float(v) * 1000) for v in match.groups()]))
        if line.startswith("END "):
            name = None
    text = open(def_path).read()
    for match in re.finditer(r"^\s*- (\S+)((?:\s+\+ RECT[^;]*?)+);", text, re.M):
        rects = re.findall(r"\+ RECT (M\d) \(\s*(-?\d+) (-?\d+)\s*\) \(\s*(-?\d+) (-?\d+)\s*\)", match.group(2))
        vias[match.group(1)] = [(layer, *map(int, values)) for layer, *values in rects]
    return vias


def shapes(statements, vias):
    """(layer, x1, y1, x2, y2) of wires (with their width and end extensions) and vias."""
    out = []
    for layer, width, points, via in statements:
        if via:
            x, y, _ = points[-1]
            for metal, x1, y1, x2, y2 in vias.get(via, []):
                out.append((metal, x + x1, y + y1, x + x2, y + y2))
        half = (width or WIDTH.get(layer, 0)) // 2
        for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
            e1 = half if e1 is None else e1
            e2 = half if e2 is None else e2
            if x1 == x2:
                low, high = (y1 - e1, y2 + e2) if y1 <= y2 else (y2 - e2, y1 + e1)
                out.append((layer, x1 - half, low, x1 + half, high))
            else:
                low, high = (x1 - e1, x2 + e2) if x1 <= x2 else (x2 - e2, x1 + e1)
                out.append((layer, low, y1 - half, high, y1 + half))
    return out


def occupancy(nets, skip, vias):
    boxes = {}
    for name, net in nets.items():
        if name != skip:
            for layer, *box in shapes(net["statements"], vias):
                boxes.setdefault(layer, []).append(tuple(box))
    return boxes


def overlaps(boxes, box):
    return [b for b in boxes if b[0] < box[2] and box[0] < b[2] and b[1] < box[3] and box[1] < b[3]]


def clash(boxes, new_shapes):
    """Other nets' shapes nearer to the new shapes than the spacing across
    the layer's direction or the line-end spacing along it."""
    found = []
    for layer, x1, y1, x2, y2 in new_shapes:
        if layer not in SPACING:
            continue
        across, along = SPACING[layer], END_SPACING[layer]
        grow_x, grow_y = (across, along) if layer in VERTICAL else (along, across)
        found += overlaps(boxes.get(layer, []), (x1 - grow_x, y1 - grow_y, x2 + grow_x, y2 + grow_y))
    return found


def main():
    report, def_path, tech_lef, out_path = sys.argv[1:5]
    markers = read_report(report)
    lines = [f"# written by flow/common/route_fix.py from {len(markers)} violations"]
    if not markers:
        open(out_path, "w").write("\n".join(lines) + "\n")
        print("route fix: no violation, no edit")
        return
    units, tracks, nets = read_def(def_path)
    vias = read_vias(tech_lef, def_path)
    for kind, srcs, box, layer in markers:
        net_names = [s[4:] for s in srcs if s.startswith("net:")]
        insts = [s[5:] for s in srcs if s.startswith("inst:")]
        if kind != "Metal Spacing" or layer != "M2" or len(net_names) != 1 or len(insts) != 1:
            sys.exit(f"route fix: no edit for {kind} on {layer} between {' '.join(srcs)}")
        name = net_names[0]
        if name not in nets:
            sys.exit(f"route fix: net {name} not in {def_path}")
        statements = nets[name]["statements"]
        x1, y1, x2, y2 = [round(v * units) for v in box]
        # the riser's foot: a VIA23 whose M2 landing reaches the marker
        foot = [s for s in statements if s[3] == "VIA23" and abs(s[2][0][1] - (y1 + y2) // 2) <= 9
                and min(abs(s[2][0][0] - x1), abs(s[2][0][0] - x2)) <= 60]
        if len(foot) != 1:
            sys.exit(f"route fix: {name}: no single VIA23 at the marker")
        fx, fy, _ = foot[0][2][0]
        riser = [s for s in statements if s[0] == "M3" and s[3] is None and len(s[2]) == 2
                 and s[2][0][0] == fx and s[2][1][0] == fx and fy in (s[2][0][1], s[2][1][1])]
        if len(riser) != 1:
            sys.exit(f"route fix: {name}: no M3 riser from the VIA23 at ({fx}, {fy})")
        ty = riser[0][2][1][1] if riser[0][2][0][1] == fy else riser[0][2][0][1]
        head = [s for s in statements if s[0] == "M3" and s[3] == "VIA34" and s[2][0][:2] == (fx, ty)]
        pin_wire = [s for s in statements if s[0] == "M4" and s[3] is None and len(s[2]) == 2
                    and s[2][0][1] == ty and s[2][1][1] == ty and fx in (s[2][0][0], s[2][1][0])]
        feed = [s for s in statements if s[0] == "M2" and s[3] is None and len(s[2]) == 2
                and s[2][0][1] == fy and s[2][1][1] == fy and fx in (s[2][0][0], s[2][1][0])]
        if len(head) != 1 or len(pin_wire) != 1 or len(feed) != 1:
            sys.exit(f"route fix: {name}: the riser at x {fx} has no single VIA34, M4 wire to the pin and M2 feed")
        far = feed[0][2][0][0] if feed[0][2][1][0] == fx else feed[0][2][1][0]
        step = -1 if far < fx else 1
        offset, pitch = tracks[("M3", "X")]
        if (fx - offset) % pitch:
            sys.exit(f"route fix: {name}: the riser at x {fx} is off the M3 tracks")
        boxes = occupancy(nets, name, vias)
        chosen = None
        x = fx + step * pitch
        while (x - far) * step < 0:
            moved = [[layer, width, [(x if px == fx else px, py, ext) for px, py, ext in points], via]
                     for layer, width, points, via in (foot[0], riser[0], head[0], pin_wire[0])]
            # the M2 feed only shortens, so its kept part needs no test
            if not clash(boxes, shapes(moved, vias)):
                chosen = x
                break
            x += step * pitch
        if chosen is None:
            sys.exit(f"route fix: {name}: no free M3 track between x {far} and {fx}")
        # the edit, applied to the net's statements
        for point_list in (riser[0][2], head[0][2]):
            for i, (px, py, ext) in enumerate(point_list):
                point_list[i] = (chosen, py, ext)
        foot[0][2][0] = (chosen, fy, None)
        for s in (feed[0], pin_wire[0]):
            s[2] = [(chosen if px == fx else px, py, ext) for px, py, ext in s[2]]
        print(f"route fix: {name}: riser moved from M3 track x {fx} to {chosen} "
              f"(M2 at y {fy}, M4 to the pin at y {ty}), against {insts[0]}")
        lines.append(f"route_fix_wire {{{name}}} {{")
        for layer_name, _, points, via in statements:
            point_text = " ".join(f"{{{px} {py}{'' if ext is None else ' ' + str(ext)}}}" for px, py, ext in points)
            lines.append(f"  {{{layer_name} {{{point_text}}} {via or '{}'}}}")
        lines.append("}")
    open(out_path, "w").write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
