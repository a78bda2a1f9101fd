#!/usr/bin/env python3

import argparse
import multiprocessing
import resource
import sys
import time
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

import klayout.db as db

# LAYERS THAT MAY CHANGE
# ASAP7 numbers from the kit's layer map (cdslib/asap7_TechLib_10/asap7_TechLib.layermap). The via pin datatype
# (251) is in the flow's asap7.lyp only. A layer/datatype that is not in this table is a base layer and must not
# change, whether it is named below or not. The pin and label texts of base layers (well, P_SUB, Gate, LIG, LISD)
# belong to the standard cells, so they are held as base layers too.
METAL_PURPOSES = {0: "", 2: "label", 3: "net", 4: "blockage", 251: "pin"}
VIA_PURPOSES = {0: "", 4: "blockage", 251: "pin"}

RESPIN_LAYERS = (
    # name      class       layer  purposes
    ("M1",       "metal",    19,    METAL_PURPOSES),
    ("V1",       "via",      21,    VIA_PURPOSES),
    ("M2",       "metal",    20,    METAL_PURPOSES),
    ("V2",       "via",      25,    VIA_PURPOSES),
    ("M3",       "metal",    30,    METAL_PURPOSES),
    ("V3",       "via",      35,    VIA_PURPOSES),
    ("M4",       "metal",    40,    METAL_PURPOSES),
    ("V4",       "via",      45,    VIA_PURPOSES),
    ("M5",       "metal",    50,    METAL_PURPOSES),
    ("V5",       "via",      55,    VIA_PURPOSES),
    ("M6",       "metal",    60,    METAL_PURPOSES),
    ("V6",       "via",      65,    VIA_PURPOSES),
    ("M7",       "metal",    70,    METAL_PURPOSES),
    ("V7",       "via",      75,    VIA_PURPOSES),
    ("M8",       "metal",    80,    METAL_PURPOSES),
    ("V8",       "via",      85,    VIA_PURPOSES),
    ("M9",       "metal",    90,    METAL_PURPOSES),
    ("V9",       "via",      95,    VIA_PURPOSES),
    ("TEXT",     "text",     101,   {0: ""}),
    ("BOUNDARY", "boundary", 100,   {0: ""}),
)

# BASE LAYER NAMES
# Names for the output only. V0 pin, V0 label, DIEAREA and die area are not in the kit's map but in the flow's
# asap7.lyp and asap7.lyt.
BASE_NAMES = {
    (1, 0): "well", (1, 251): "well pin", (2, 0): "fin", (3, 251): "P_SUB pin",
    (7, 0): "Gate", (7, 2): "Gate label", (7, 3): "Gate net", (7, 251): "Gate pin",
    (8, 0): "Dummy", (10, 0): "GCut", (11, 0): "Active", (12, 0): "Nselect", (13, 0): "Pselect",
    (16, 0): "LIG", (16, 2): "LIG label", (16, 3): "LIG net", (16, 4): "LIG blockage", (16, 251): "LIG pin",
    (17, 0): "LISD", (17, 2): "LISD label", (17, 3): "LISD net", (17, 4): "LISD blockage", (17, 251): "LISD pin",
    (18, 0): "V0", (18, 4): "V0 blockage", (18, 251): "V0 pin",
    (88, 0): "SDT", (88, 4): "SDT blockage", (97, 0): "SLVT", (98, 0): "LVT", (99, 0): "SRAMDRC", (110, 0): "SRAMVT",
    (29, 0): "V0 label", (235, 0): "DIEAREA", (235, 5): "die area",
}


PAIR = None  # layouts under comparison, inherited by the forked workers


class MaskDiffError(Exception):
    pass


def layer_classes():
    classes = {}
    for name, kind, layer, purposes in RESPIN_LAYERS:
        for datatype, purpose in purposes.items():
            classes[(layer, datatype)] = (f"{name} {purpose}".strip(), kind, name)
    return classes


RESPIN = layer_classes()
MASK_ORDER = [name for name, kind, _, _ in RESPIN_LAYERS if kind in ("metal", "via")]


def describe(key):
    if key in RESPIN:
        return RESPIN[key][0], RESPIN[key][1]
    return BASE_NAMES.get(key, "unknown"), "base"


def read_layout(path, cell_name):
    path = Path(path)
    if not path.is_file():
        raise MaskDiffError(f"missing {path}")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise MaskDiffError(f"cannot read {path}: {error}")
    cell = layout.cell(cell_name)
    if cell is None:
        raise MaskDiffError(f"{path}: no cell {cell_name}")
    return layout, cell


def layer_keys(*layouts):
    keys = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    return sorted(keys)


def flat_texts(cell, index):
    texts = set()
    shapes = cell.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        texts.add((text.string, text.x, text.y))
        shapes.next()
    return texts


def holds_texts(layout, cell, index):
    cells = set(cell.called_cells()) | {cell.cell_index()}
    for child in cells:
        if not layout.cell(child).shapes(index).is_empty():
            for _ in layout.cell(child).shapes(index).each(db.Shapes.STexts):
                return True
    return False


def progress(text):
    print(text, file=sys.stderr, flush=True)


def compare_layer(key):
    (old_layout, old_cell), (new_layout, new_cell) = PAIR
    started = time.time()
    old_index = old_layout.layer(*key)
    new_index = new_layout.layer(*key)

    # Polygons
    store = db.DeepShapeStore()
    store.threads = 1
    old_region = db.Region(old_cell.begin_shapes_rec(old_index), store)
    new_region = db.Region(new_cell.begin_shapes_rec(new_index), store)
    difference = old_region ^ new_region
    polygons, area = 0, 0.0
    if not difference.is_empty():
        difference.flatten()
        merged = difference.merged()
        polygons = merged.count()
        area = merged.area() * old_layout.dbu ** 2

    # Texts
    texts = 0
    if holds_texts(old_layout, old_cell, old_index) or holds_texts(new_layout, new_cell, new_index):
        texts = len(flat_texts(old_cell, old_index) ^ flat_texts(new_cell, new_index))

    progress(f"{key[0]}/{key[1]} compared in {time.time() - started:.1f} s")
    return key, polygons, area, texts


def shape_count(layout, cell, index):
    return sum(layout.cell(child).shapes(index).size() for child in set(cell.called_cells()) | {cell.cell_index()})


def compare(old, new, jobs):
    """XOR of every layer of two cells, each flattened, and the number of texts (string and place) found in only one.

    Texts are compared as sets because the standard cells that a top shares with its partitions hold every shape
    twice in the merged top GDS. The layers are shared out to forked workers of one thread each, because the
    hierarchical XOR of two different layouts gains little from more threads in one process.
    """
    global PAIR
    old_layout, old_cell = old
    new_layout, new_cell = new
    if abs(old_layout.dbu - new_layout.dbu) > 1e-12:
        raise MaskDiffError(f"database units differ: {old_layout.dbu} and {new_layout.dbu} um")

    # Every layer in both layouts before the fork
    keys = layer_keys(old_layout, new_layout)
    for key in keys:
        old_layout.layer(*key)
        new_layout.layer(*key)
    keys.sort(key=lambda item: -shape_count(new_layout, new_cell, new_layout.layer(*item)))

    PAIR = (old, new)
    with ProcessPoolExecutor(max_workers=jobs, mp_context=multiprocessing.get_context("fork")) as pool:
        rows = list(pool.map(compare_layer, keys))
    PAIR = None
    return sorted(rows)


def main():
    parser = argparse.ArgumentParser(description="Layer by layer XOR of two GDS files, flattened from a top cell")
    parser.add_argument("--old", required=True, help="GDS of the released layout")
    parser.add_argument("--new", required=True, help="GDS of the metal-only ECO")
    parser.add_argument("--top", required=True, help="top cell of both files")
    parser.add_argument("--partition", help="partition cell placed in the top")
    parser.add_argument("--old-partition", help="partition GDS of the released layout")
    parser.add_argument("--new-partition", help="partition GDS of the metal-only ECO")
    parser.add_argument("--report", help="copy of the output")
    parser.add_argument("--jobs", type=int, default=4, help="worker processes, one thread each")
    arguments = parser.parse_args()

    lines = []
    start = time.time()

    def log(text):
        print(text, flush=True)
        lines.append(text)

    def finish(verdict, status):
        main_memory = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
        worker_memory = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024
        log(f"time {time.time() - start:.1f} s, peak resident memory {main_memory:.0f} MB in the main process and "
            f"{worker_memory:.0f} MB in the largest of {arguments.jobs} workers")
        log(f"MASK_DIFF {verdict}")
        if arguments.report:
            report = Path(arguments.report)
            report.parent.mkdir(parents=True, exist_ok=True)
            report.write_text("\n".join(lines) + "\n")
        return status

    try:
        if not 1 <= arguments.jobs <= 4:
            raise MaskDiffError(f"--jobs {arguments.jobs} is outside 1 to 4")
        partition_options = (arguments.partition, arguments.old_partition, arguments.new_partition)
        if any(partition_options) and not all(partition_options):
            raise MaskDiffError("--partition, --old-partition and --new-partition go together")

        log(f"old {arguments.old}")
        log(f"new {arguments.new}")
        log(f"top cell {arguments.top}, every layer flattened through every instance")
        old = read_layout(arguments.old, arguments.top)
        new = read_layout(arguments.new, arguments.top)
        for label, (layout, _) in (("old", old), ("new", new)):
            others = [cell.name for cell in layout.top_cells() if cell.name != arguments.top]
            if others:
                log(f"note: {label} file holds other top cells, not compared: {' '.join(sorted(others))}")
        failed = False

        # Partition cell of each top against its own release's partition GDS
        if arguments.partition:
            for label, top, path in (("old", old, arguments.old_partition), ("new", new, arguments.new_partition)):
                cell = top[0].cell(arguments.partition)
                if cell is None:
                    raise MaskDiffError(f"{label} top holds no cell {arguments.partition}")
                placed = sum(1 for _ in cell.each_parent_inst())
                partition = read_layout(path, arguments.partition)
                rows = compare((top[0], cell), partition, arguments.jobs)
                differing = [row for row in rows if row[1] or row[3]]
                log(f"partition {arguments.partition} in the {label} top ({placed} instances in {arguments.top}) "
                    f"against {path}: {'same' if not differing else 'DIFFERENT'}, {len(rows)} layers compared")
                for key, polygons, area, texts in differing:
                    name, _ = describe(key)
                    log(f"  {name} {key[0]}/{key[1]}: {polygons} polygons, {area:.4f} um2, {texts} texts differ")
                failed |= bool(differing)

        # Whole top
        rows = compare(old, new, arguments.jobs)
        log(f"{'layer':<14} {'GDS':<8} {'status':<16} {'polygons':>9} {'area_um2':>12} {'texts':>7}")
        masks = set()
        for key, polygons, area, texts in rows:
            name, kind = describe(key)
            changed = bool(polygons or texts)
            if not changed:
                status = "same"
            elif kind == "base":
                status = "CHANGED BASE"
                failed = True
            else:
                status = f"changed {kind}"
                if kind in ("metal", "via"):
                    masks.add(RESPIN[key][2])
            gds = f"{key[0]}/{key[1]}"
            log(f"{name:<14} {gds:<8} {status:<16} {polygons:>9} {area:>12.4f} {texts:>7}")
        unknown = [f"{key[0]}/{key[1]}" for key, *_ in rows if describe(key)[0] == "unknown"]
        if unknown:
            log(f"layers that the layer map does not name, held as base layers: {' '.join(unknown)}")
        respin = [name for name in MASK_ORDER if name in masks]
        log(f"masks of the respin: {' '.join(respin) if respin else 'none'}")
        return finish("FAIL" if failed else "PASS", 1 if failed else 0)

    except MaskDiffError as error:
        log(f"mask_diff: {error}")
        return finish("FAIL", 2)
    except Exception as error:
        log(f"mask_diff: {type(error).__name__}: {error}")
        return finish("FAIL", 2)


if __name__ == "__main__":
    sys.exit(main())
