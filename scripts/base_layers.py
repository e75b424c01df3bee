#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# base_layers.py : digest of the layers up to M1, and its check
# ----------------------------------------------------------------------------

import argparse
import concurrent.futures
import hashlib
import multiprocessing
import os
import re
import sys
import time

# Status 2, as for any check that cannot run
try:
    import klayout.db as db
except ImportError:
    print("base layers: cannot run: this Python has no klayout module")
    sys.exit(2)

# ============================================================================
# Layers
# ============================================================================

# A metal-only change may rework M2 and above and the vias from V1 up, so
# every layer up to and including M1 belongs to the base. Names and numbers
# follow the ASAP7 layer properties of the KLayout technology.
BASE_LAYERS = [
    ("WELL",          1,   0),
    ("WELL.PIN",      1,   251),
    ("FIN",           2,   0),
    ("P_SUB.PIN",     3,   251),
    ("GATE",          7,   0),
    ("GATE.LABEL",    7,   2),
    ("GATE.NET",      7,   3),
    ("GATE.PIN",      7,   251),
    ("DUMMY",         8,   0),
    ("GCUT",          10,  0),
    ("ACTIVE",        11,  0),
    ("NSELECT",       12,  0),
    ("PSELECT",       13,  0),
    ("LIG",           16,  0),
    ("LIG.LABEL",     16,  2),
    ("LIG.NET",       16,  3),
    ("LIG.BLOCKAGE",  16,  4),
    ("LIG.PIN",       16,  251),
    ("LISD",          17,  0),
    ("LISD.LABEL",    17,  2),
    ("LISD.NET",      17,  3),
    ("LISD.BLOCKAGE", 17,  4),
    ("LISD.PIN",      17,  251),
    ("V0",            18,  0),
    ("V0.BLOCKAGE",   18,  4),
    ("V0.PIN",        18,  251),
    ("M1",            19,  0),
    ("M1.LABEL",      19,  2),
    ("M1.NET",        19,  3),
    ("M1.BLOCKAGE",   19,  4),
    ("M1.PIN",        19,  251),
    ("V0.LABEL",      29,  0),
    # The technology names the DEF's placement blockages PLACEMENT_BLK but
    # maps no number for them. The flow's GDS carries them on 31/0.
    ("PLACEMENT_BLK", 31,  0),
    # The DEF's placement regions (the register block's) come out on 32/0
    # in the same way.
    ("REGION",        32,  0),
    ("SDT",           88,  0),
    ("SDT.BLOCKAGE",  88,  4),
    ("SLVT",          97,  0),
    ("LVT",           98,  0),
    ("SRAMDRC",       99,  0),
    ("BOUNDARY",      100, 0),
    ("TEXT",          101, 0),
    ("SRAMVT",        110, 0),
    ("DIEAREA",       235, 0),
    ("DIE_AREA",      235, 5),
]

# Routing layers above M1, with the datatypes that the kit uses for them
ROUTING_LAYERS = [
    ("V1", 21), ("M2", 20), ("V2", 25), ("M3", 30), ("V3", 35), ("M4", 40),
    ("V4", 45), ("M5", 50), ("V5", 55), ("M6", 60), ("V6", 65), ("M7", 70),
    ("V7", 75), ("M8", 80), ("V8", 85), ("M9", 90), ("V9", 95),
]
METAL_DATATYPES = (0, 2, 3, 4, 251)
VIA_DATATYPES = (0, 4, 251)
ABOVE_M1 = {(number, datatype)
            for name, number in ROUTING_LAYERS
            for datatype in (METAL_DATATYPES if name.startswith("M") else VIA_DATATYPES)}

# Standard cells of the kit, without the physical-only ones
CELL_NAME = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

HEADER = ["layer", "gds", "shapes", "sha256"]


class CannotRun(Exception):
    pass


# ============================================================================
# Layout
# ============================================================================

def read_layout(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no GDS at {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CannotRun(f"{path} cannot be read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        names = ", ".join(cell.name for cell in tops) or "none"
        raise CannotRun(f"{path} needs exactly one top cell, it has {names}")
    return layout, tops[0]


def unknown_layers(layout):
    known = {(number, datatype) for _, number, datatype in BASE_LAYERS} | ABOVE_M1
    unknown = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) not in known:
            unknown.append(f"{info.layer}/{info.datatype}")
    return sorted(unknown)


# ============================================================================
# Digest
# ============================================================================

def contour_text(points):
    # Start at the lowest point and take the smaller of the two directions
    start = points.index(min(points))
    forward = points[start:] + points[:start]
    backward = forward[:1] + forward[:0:-1]
    return " ".join(f"{x},{y}" for x, y in min(forward, backward))


def polygon_text(polygon):
    # Boxes are most of the shapes. Their text equals what contour_text gives.
    if polygon.is_box():
        box = polygon.bbox()
        return (f"{box.left},{box.bottom} {box.left},{box.top} "
                f"{box.right},{box.top} {box.right},{box.bottom}")
    hull = contour_text([(point.x, point.y) for point in polygon.each_point_hull()])
    holes = sorted(contour_text([(point.x, point.y) for point in polygon.each_point_hole(hole)])
                   for hole in range(polygon.holes()))
    return " / ".join([hull] + holes)


def layer_digest(layout, top, number, datatype):
    index = layout.find_layer(number, datatype)
    if index is None:
        return 0, hashlib.sha256(b"").hexdigest()

    # Texts are left out. They carry pin and net names, which a metal-only
    # change may rename, and print nothing on the mask.
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths
    region = db.Region(shapes)

    # The layer is digested as the mask prints it, merged. A V1 via that a
    # change lands on an existing M1 pin brings its own M1 enclosure, which
    # lies inside the pin and prints nothing new, but is a shape of its own.
    lines = sorted(polygon_text(polygon) for polygon in region.merged().each())
    text = "\n".join(lines) + "\n" if lines else ""
    return len(lines), hashlib.sha256(text.encode()).hexdigest()


# The workers inherit the layout from the parent by fork
SHARED = {}


def digest_worker(row):
    name, number, datatype = row
    count, digest = layer_digest(SHARED["layout"], SHARED["top"], number, datatype)
    return name, count, digest


def base_digests(layout, top, jobs):
    SHARED["layout"], SHARED["top"] = layout, top
    # The executor is used rather than multiprocessing.Pool, because it
    # raises an error when a worker is killed (out of memory, for example)
    # where Pool waits forever.
    if jobs > 1:
        context = multiprocessing.get_context("fork")
        with concurrent.futures.ProcessPoolExecutor(jobs, mp_context=context) as pool:
            results = list(pool.map(digest_worker, BASE_LAYERS))
    else:
        results = [digest_worker(row) for row in BASE_LAYERS]
    found = {name: (count, digest) for name, count, digest in results}
    return {name: (f"{number}/{datatype}",) + found[name] for name, number, datatype in BASE_LAYERS}


# ============================================================================
# Digest file
# ============================================================================

def write_digest(digests, gds_path, layout, top, output):
    lines = [
        f"# {os.path.basename(output)} : base-layer digest of {top.name}",
        f"# Generated by scripts/base_layers.py --write from {gds_path}, not to be edited",
        f"# database unit {layout.dbu:g} um",
        "\t".join(HEADER),
    ]
    for name, (gds, count, digest) in digests.items():
        lines.append(f"{name}\t{gds}\t{count}\t{digest}")
    partial = output + ".partial"
    with open(partial, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(partial, output)


def read_digest(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no digest at {path}")
    listed = {}
    unit = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("# database unit "):
                unit = float(line.split()[3])
                continue
            if not line or line.startswith("#") or line.split("\t") == HEADER:
                continue
            fields = line.split("\t")
            if (len(fields) != 4 or not fields[2].isdigit()
                    or not re.fullmatch(r"[0-9a-f]{64}", fields[3])):
                raise CannotRun(f"{path} line {number} is not a digest row")
            if fields[0] in listed:
                raise CannotRun(f"{path} lists {fields[0]} twice")
            listed[fields[0]] = (fields[1], int(fields[2]), fields[3])
    if not listed or unit is None:
        raise CannotRun(f"{path} holds no digest rows or no database unit")
    return listed, unit


# ============================================================================
# Check
# ============================================================================

def compare(listed, found):
    lines = []
    differences = 0
    emptied = 0
    for name in list(found) + [name for name in listed if name not in found]:
        if name not in found:
            lines.append(f"DIFF {name} {listed[name][0]}: in the digest, not a base layer")
            differences += 1
            continue
        gds, count, digest = found[name]
        if name not in listed:
            lines.append(f"DIFF {name} {gds}: a base layer missing from the digest")
            differences += 1
            continue
        old_gds, old_count, old_digest = listed[name]
        if count == 0 and old_count > 0:
            lines.append(f"EMPTY {name} {gds}: no shapes, the digest lists {old_count}")
            emptied += 1
        elif (gds, count, digest) != (old_gds, old_count, old_digest):
            moved = "" if gds == old_gds else f" as {old_gds}"
            lines.append(f"DIFF {name} {gds}: {count} shapes with sha256 {digest[:12]}, "
                         f"listed{moved} {old_count} with {old_digest[:12]}")
            differences += 1
        else:
            lines.append(f"same {name} {gds}: {count} shapes")
    return lines, differences, emptied


# ============================================================================
# Cell moved by one site
# ============================================================================

def move_cell(layout, top, choice, step, output):
    shift = round(step / layout.dbu)
    if abs(shift * layout.dbu - step) > 1e-9:
        raise CannotRun(f"{step} um is no whole number of database units")

    cells = []
    for instance in top.each_inst():
        name = instance.cell.name
        if CELL_NAME.search(name) and not PHYSICAL.match(name) and not instance.is_regular_array():
            cells.append(instance)
    if not cells:
        raise CannotRun(f"top cell {top.name} places no standard cell")
    cells.sort(key=lambda instance: (instance.trans.disp.y, instance.trans.disp.x,
                                     instance.cell.name, instance.trans.rot))

    # A number picks from the cells in order of rows, a name by instance property
    if choice.isdigit():
        if int(choice) >= len(cells):
            raise CannotRun(f"only {len(cells)} standard cells are placed")
        chosen = cells[int(choice)]
        names = "".join(f" ({value})" for value in chosen.properties().values())
        label = f"cell {choice} of {len(cells)} in row order{names}"
    else:
        chosen = next((instance for instance in cells
                       if choice in [str(value) for value in instance.properties().values()]), None)
        if chosen is None:
            named = any(instance.properties() for instance in cells)
            raise CannotRun(f"no standard cell is named {choice}"
                            + ("" if named else ", and the GDS carries no instance names"))
        label = f"instance {choice}"

    where = chosen.dcplx_trans.disp
    chosen.transform(db.Trans(shift, 0))
    layout.write(output)
    print(f"moved {label}, {chosen.cell.name} at ({where.x:.3f}, {where.y:.3f}) um, "
          f"by {step:.3f} um in x into {output}")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Writes or checks the digest of the base "
                                     "layers (up to M1) of a GDS.")
    parser.add_argument("gds", help="GDS of the block")
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--write", metavar="DIGEST", help="write the digest to this file")
    mode.add_argument("--check", metavar="DIGEST", help="compare the GDS with this digest")
    mode.add_argument("--move-cell", metavar="INSTANCE_OR_INDEX",
                      help="write a copy with one standard cell moved in x")
    parser.add_argument("--by", type=float, default=0.054, help="move in um (one site)")
    parser.add_argument("--out", help="output GDS of --move-cell")
    parser.add_argument("--jobs", type=int, default=1, help="layers digested side by side")
    arguments = parser.parse_args()

    started = time.time()
    try:
        if arguments.check:
            listed, unit = read_digest(arguments.check)
        layout, top = read_layout(arguments.gds)

        if arguments.move_cell is not None:
            if not arguments.out:
                raise CannotRun("--move-cell needs --out")
            move_cell(layout, top, arguments.move_cell, arguments.by, arguments.out)
            return 0

        unknown = unknown_layers(layout)
        if unknown:
            raise CannotRun(f"{arguments.gds} holds layers that are neither base layers "
                            f"nor above M1: {', '.join(unknown)}")
        if arguments.check and abs(unit - layout.dbu) > 1e-12:
            raise CannotRun(f"the database unit is {layout.dbu:g} um, "
                            f"the digest was written at {unit:g} um")
        found = base_digests(layout, top, max(1, arguments.jobs))
        shapes = sum(count for _, count, _ in found.values())
        if arguments.write:
            write_digest(found, arguments.gds, layout, top, arguments.write)
            print(f"base layers: {len(found)} layers, {shapes} shapes of {top.name} "
                  f"written to {arguments.write} in {time.time() - started:.0f} s")
            return 0
    # Any other fault also ends with status 2, so that it never reads as a
    # difference.
    except Exception as error:
        print(f"base layers: cannot run: {error}")
        return 2

    lines, differences, emptied = compare(listed, found)
    for line in lines:
        print(line)
    verdict = "PASS" if differences + emptied == 0 else "FAIL"
    print(f"base layers {verdict}: {len(found)} layers, {shapes} shapes of {top.name}, "
          f"{differences} differ, {emptied} emptied, against {arguments.check} "
          f"in {time.time() - started:.0f} s")
    if emptied:
        return 2
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
