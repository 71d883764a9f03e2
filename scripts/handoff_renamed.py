#!/usr/bin/env python3
"""Renamed hand-off views against the signed-off ones."""

import argparse
import os
import re
import sys
import time

import klayout.db as db

from gds_cells import same_content

# Lines that may carry the design's name, by view
NAME_FORMS = {
    ".lef": [r"^MACRO (?P<name>\S+)$", r"^\s*FOREIGN (?P<name>\S+) ", r"^END (?P<name>\S+)$"],
    ".v": [r"^module (?P<name>\w+) \("],
    ".lib": [r"^library \((?P<name>\w+)_(ss|tt|ff)\) \{$", r'^\s*cell \("(?P<name>[^"]+)"\) \{$'],
    ".spef": [r'^\*DESIGN "(?P<name>[^"]+)"$'],
    ".sdc": [r"^current_design (?P<name>\S+)$"],
}


def log(message):
    print(f"handoff check: {message}", flush=True)


def readable(path):
    return os.path.isfile(path) and os.path.getsize(path) > 0


def name_form(forms, line):
    """The matching name form of a line, as (form index, name, start, end), or None."""
    for position, form in enumerate(forms):
        match = form.match(line)
        if match:
            return position, match.group("name"), match.start("name"), match.end("name")
    return None


def compare_text(signed, renamed, old, new):
    """Failures of a renamed text view that differs from its signed-off view in more than the name."""
    suffix = next((suffix for suffix in NAME_FORMS if renamed.endswith(suffix)), None)
    if suffix is None:
        return [f"{renamed}: no rule for this kind of view"], 0, 0
    forms = [re.compile(form) for form in NAME_FORMS[suffix]]
    with open(signed, encoding="latin-1", newline="") as stream:
        signed_lines = stream.read().split("\n")
    with open(renamed, encoding="latin-1", newline="") as stream:
        renamed_lines = stream.read().split("\n")
    failures = []
    if len(signed_lines) != len(renamed_lines):
        failures.append(f"{os.path.basename(renamed)} has {len(renamed_lines)} lines, "
                        f"{os.path.basename(signed)} {len(signed_lines)}")
    renamed_count = 0
    for number, (before, after) in enumerate(zip(signed_lines, renamed_lines), 1):
        where = f"{os.path.basename(renamed)}:{number}"
        if before == after:
            if old in before:
                form = name_form(forms, before)
                if form is not None and form[1] == old:
                    failures.append(f"{where} still names {old}: {before.strip()[:80]}")
            continue
        first = name_form(forms, before)
        second = name_form(forms, after)
        if first is None or second is None or first[0] != second[0]:
            failures.append(f"{where} differs: {before.strip()[:80]!r} became {after.strip()[:80]!r}")
            continue
        _, name_before, start_before, end_before = first
        _, name_after, start_after, end_after = second
        same_rest = (before[:start_before] == after[:start_after] and before[end_before:] == after[end_after:])
        if name_before != old or name_after != new or not same_rest:
            failures.append(f"{where} differs in more than the name: {before.strip()[:80]!r} became "
                            f"{after.strip()[:80]!r}")
            continue
        renamed_count += 1
    if renamed_count == 0:
        failures.append(f"{os.path.basename(renamed)} carries no renamed line")
    return failures, len(renamed_lines), renamed_count


def layer_names(layout):
    return {(info.layer, info.datatype): index
            for index, info in ((index, layout.get_info(index)) for index in layout.layer_indexes())}


def texts_of(layout, cell, index):
    return sorted((text.string, text.x, text.y) for text in db.Texts(cell.begin_shapes_rec(index)).each())


def compare_gds(signed_path, renamed_path, old, new, kit_gds, kit_lef, threads):
    """Failures of a renamed layout that differs from the signed-off one in its names or shapes."""
    failures = []
    start = time.time()
    signed = db.Layout()
    signed.read(signed_path)
    renamed = db.Layout()
    renamed.read(renamed_path)
    name = os.path.basename(renamed_path)

    # Check the top cells
    signed_tops = [cell.name for cell in signed.top_cells()]
    renamed_tops = [cell.name for cell in renamed.top_cells()]
    if signed_tops != [old]:
        return [f"{os.path.basename(signed_path)}: top cells {signed_tops}, expected {old} alone"]
    if renamed_tops != [new]:
        return [f"{name}: top cells {renamed_tops}, expected {new} alone"]
    if signed.dbu != renamed.dbu:
        return [f"{name}: database unit {renamed.dbu} um, the signed-off layout's {signed.dbu} um"]
    if signed.cells() != renamed.cells():
        failures.append(f"{name} has {renamed.cells()} cells, the signed-off layout {signed.cells()}")

    # Check that every cell which keeps its name is the kit's own
    kit = {}
    for path in kit_gds:
        layout = db.Layout()
        layout.read(path)
        for cell in layout.each_cell():
            kit.setdefault(cell.name, (layout, cell))
    macros = set()
    for path in kit_lef:
        with open(path) as stream:
            macros.update(re.findall(r"^\s*MACRO\s+(\S+)", stream.read(), re.M))
    counts = {"prefixed": 0, "kit": 0, "empty memory": 0}
    for cell in renamed.each_cell():
        if cell.name == new:
            continue
        if cell.name.startswith(f"{new}_"):
            counts["prefixed"] += 1
        elif cell.name in kit:
            counts["kit"] += 1
            layout, kit_cell = kit[cell.name]
            if not same_content(renamed, cell, layout, kit_cell):
                failures.append(f"{name}: cell {cell.name} keeps the kit's name but not its content")
        elif cell.name in macros and cell.is_empty():
            counts["empty memory"] += 1
        else:
            failures.append(f"{name}: cell {cell.name} is neither the kit's nor prefixed {new}_")
    log(f"{name}: top {new}, {counts['prefixed']} cells prefixed {new}_, {counts['kit']} kit cells equal to "
        f"the kit's, {counts['empty memory']} empty memory cells")

    # Compare the flattened tops layer by layer
    # Deep regions keep the cell hierarchy, so the XOR of a whole layer is quick.
    store = db.DeepShapeStore()
    store.threads = threads
    signed_layers = layer_names(signed)
    renamed_layers = layer_names(renamed)
    signed_top = signed.cell(old)
    renamed_top = renamed.cell(new)
    shapes = 0
    texts = 0
    differing = []
    for layer in sorted(set(signed_layers) | set(renamed_layers)):
        label = f"{layer[0]}/{layer[1]}"
        first = db.Region()
        second = db.Region()
        first_texts = []
        second_texts = []
        if layer in signed_layers:
            first = db.Region(signed_top.begin_shapes_rec(signed_layers[layer]), store)
            first_texts = texts_of(signed, signed_top, signed_layers[layer])
        if layer in renamed_layers:
            second = db.Region(renamed_top.begin_shapes_rec(renamed_layers[layer]), store)
            second_texts = texts_of(renamed, renamed_top, renamed_layers[layer])
        if first.count() != second.count() or first_texts != second_texts:
            differing.append(label)
        if first.count() != second.count():
            failures.append(f"{name}: layer {label} holds {second.count()} shapes, the signed-off layout "
                            f"{first.count()}")
        difference = first ^ second
        if not difference.is_empty():
            differing.append(label)
            box = difference.bbox()
            failures.append(f"{name}: layer {label} differs from the signed-off layout in {difference.count()} "
                            f"areas within ({box.left * signed.dbu:.3f}, {box.bottom * signed.dbu:.3f}) "
                            f"({box.right * signed.dbu:.3f}, {box.top * signed.dbu:.3f})")
        if first_texts != second_texts:
            failures.append(f"{name}: layer {label} holds {len(second_texts)} labels, the signed-off layout "
                            f"{len(first_texts)}, and they differ")
        shapes += first.count()
        texts += len(first_texts)
    verdict = "every layer equal" if not differing else f"differs on {' '.join(sorted(set(differing)))}"
    log(f"{name} against {os.path.basename(signed_path)}: {len(signed_layers)} layers, {shapes} shapes and "
        f"{texts} labels in the flattened top, shape counts, XOR and labels compared, {verdict}, "
        f"{time.time() - start:.0f} s")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--from", dest="old", required=True, help="name of the signed-off design")
    parser.add_argument("--to", dest="new", required=True, help="name of the block")
    parser.add_argument("--signed", required=True, help="folder of the signed-off views")
    parser.add_argument("--views", required=True, help="folder of the renamed views")
    parser.add_argument("--suffix", action="append", default=[], help="view file name after the design name")
    parser.add_argument("--signed-gds", help="signed-off layout")
    parser.add_argument("--kit-gds", action="append", default=[])
    parser.add_argument("--kit-lef", action="append", default=[])
    parser.add_argument("--threads", type=int, default=1)
    args = parser.parse_args()
    failures = []

    # Check that every view is there
    pairs = [(os.path.join(args.signed, args.old + suffix), os.path.join(args.views, args.new + suffix))
             for suffix in args.suffix]
    if args.signed_gds:
        pairs.append((args.signed_gds, os.path.join(args.views, args.new + ".gds")))
    if not pairs:
        log("FAIL: no view to compare")
        return 1
    missing = [path for pair in pairs for path in pair if not readable(path)]
    if missing:
        for path in missing:
            log(f"FAIL: {path} is missing or empty")
        return 1

    # Compare each view with the signed-off one
    for signed, renamed in pairs:
        if renamed.endswith(".gds"):
            failures += compare_gds(signed, renamed, args.old, args.new, args.kit_gds, args.kit_lef, args.threads)
            continue
        view_failures, lines, renamed_lines = compare_text(signed, renamed, args.old, args.new)
        failures += view_failures
        verdict = "the rest equal" if not view_failures else f"{len(view_failures)} differences"
        log(f"{os.path.basename(renamed)} against {os.path.basename(signed)}: {lines} lines, "
            f"{renamed_lines} renamed, {verdict}")

    for failure in failures[:20]:
        log(f"FAIL: {failure}")
    if len(failures) > 20:
        log(f"FAIL: {len(failures) - 20} more differences")
    if failures:
        log(f"names: {len(failures)} failures")
        return 1
    log(f"names: {len(pairs)} views hold the signed-off views under the name {args.new}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
