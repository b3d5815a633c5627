#!/usr/bin/env python3
# Outline and pin comparison of two block abstracts

import argparse
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path

failures = []


def report(item, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {item}: {detail}", flush=True)
    if not passed:
        failures.append(item)


def fail(message):
    print(f"check_outline: FAIL: {message}", flush=True)
    sys.exit(1)


def number(text, path):
    try:
        return Decimal(text)
    except InvalidOperation:
        fail(f"{path}: {text} is not a number")


def statements(path):
    """Split a LEF file into statements, each a list of words."""
    words = []
    for line in path.read_text().splitlines():
        line = line.split("#", 1)[0]
        for word in line.replace(";", " ; ").split():
            if word == ";":
                yield words
                words = []
                continue
            words.append(word)
            if len(words) == 1 and word in ("PORT", "OBS"):
                yield words
                words = []
            elif len(words) == 2 and words[0] in ("MACRO", "PIN", "END"):
                yield words
                words = []
        if words and words[0] == "END" and len(words) == 1:
            yield words
            words = []
    if words:
        yield words


def read_macro(path, wanted):
    """Read the size, origin and pins of one macro of a LEF file."""
    macros = {}
    macro = pin = None
    section = None
    for words in statements(path):
        keyword = words[0]
        if macro is None:
            if keyword == "MACRO":
                macro = {"name": words[1], "size": None, "origin": None, "pins": {}}
            continue
        if pin is not None:
            if keyword == "END" and len(words) == 2 and words[1] == pin["name"]:
                macro["pins"][pin["name"]] = pin
                pin = None
            elif keyword == "PORT":
                section = "port"
            elif keyword == "END" and len(words) == 1:
                section = None
            elif keyword == "DIRECTION":
                pin["direction"] = words[1]
            elif keyword == "USE":
                pin["use"] = words[1]
            elif section == "port" and keyword == "LAYER":
                layer = words[1]
            elif section == "port" and keyword in ("RECT", "POLYGON"):
                coordinates = words[3:] if words[1] == "MASK" else words[1:]
                values = [number(word, path) for word in coordinates]
                if keyword == "RECT":
                    x0, y0, x1, y1 = values
                    values = [min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)]
                pin["shapes"].append((layer, keyword, tuple(values)))
            continue
        if section == "obs":
            if keyword == "END" and len(words) == 1:
                section = None
            continue
        if keyword == "SIZE":
            macro["size"] = (number(words[1], path), number(words[3], path))
        elif keyword == "ORIGIN":
            macro["origin"] = (number(words[1], path), number(words[2], path))
        elif keyword == "PIN":
            pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
        elif keyword == "OBS":
            section = "obs"
        elif keyword == "END" and len(words) == 2 and words[1] == macro["name"]:
            macros[macro["name"]] = macro
            macro = None
    if wanted:
        if wanted not in macros:
            fail(f"{path} has no macro {wanted}, only {sorted(macros)}")
        return macros[wanted]
    if len(macros) != 1:
        fail(f"{path} holds {len(macros)} whole macros {sorted(macros)[:4]}, name one with --macro")
    return next(iter(macros.values()))


def point(values):
    return " ".join(f"{value.normalize():f}" for value in values)


def compare_pins(reference, other, names, item, value, first, second):
    differ = [name for name in names if value(reference["pins"][name]) != value(other["pins"][name])]
    if not differ:
        report(item, True, f"{len(names)} pins alike")
        return
    name = differ[0]
    ours, theirs = value(reference["pins"][name]), value(other["pins"][name])
    if isinstance(ours, list):
        ours, theirs = [v for v in ours if v not in theirs][:2], [v for v in theirs if v not in ours][:2]
    report(item, False, f"{len(differ)} of {len(names)} pins differ {differ[:4]}, first {name}:"
           f" {ours} in {first}, {theirs} in {second}")


def main():
    parser = argparse.ArgumentParser(description="Compare the outline and pins of two block abstracts")
    parser.add_argument("reference", type=Path, help="LEF of the reference revision")
    parser.add_argument("other", type=Path, help="LEF that must have the same outline and pins")
    parser.add_argument("--macro", help="macro to compare, when a file holds more than one")
    arguments = parser.parse_args()

    # Read both abstracts
    for path in (arguments.reference, arguments.other):
        if not path.is_file():
            fail(f"no file {path}")
    first, second = arguments.reference.stem, arguments.other.stem
    if first == second:
        first, second = str(arguments.reference), str(arguments.other)
    print(f"check_outline: comparing {arguments.other} with {arguments.reference}", flush=True)
    reference = read_macro(arguments.reference, arguments.macro)
    other = read_macro(arguments.other, arguments.macro)
    if not reference["pins"] or reference["size"] is None:
        fail(f"{arguments.reference} gives no size or no pins for {reference['name']}")

    # Compare the outline
    report("macro name", reference["name"] == other["name"],
           f"{reference['name']} in {first}, {other['name']} in {second}")
    sizes = [" x ".join(point(macro["size"]).split()) if macro["size"] else "none" for macro in (reference, other)]
    report("size", reference["size"] == other["size"], f"{sizes[0]} um in {first}, {sizes[1]} um in {second}")
    origins = [macro["origin"] or (Decimal(0), Decimal(0)) for macro in (reference, other)]
    implied = any(macro["origin"] is None for macro in (reference, other))
    report("origin", origins[0] == origins[1], f"{point(origins[0])} in {first}, {point(origins[1])} in {second}"
           + (" (0 0 where the file gives none)" if implied else ""))

    # Compare the pins
    missing = sorted(set(reference["pins"]) - set(other["pins"]))
    extra = sorted(set(other["pins"]) - set(reference["pins"]))
    report("pin names", not missing and not extra,
           f"{len(reference['pins'])} pins in {first}, {len(other['pins'])} in {second},"
           f" missing {missing[:4]}, added {extra[:4]}")
    common = sorted(set(reference["pins"]) & set(other["pins"]))
    compare_pins(reference, other, common, "pin directions", lambda pin: pin["direction"], first, second)
    compare_pins(reference, other, common, "pin uses", lambda pin: pin["use"], first, second)
    compare_pins(reference, other, common, "pin layers",
                 lambda pin: sorted({shape[0] for shape in pin["shapes"]}), first, second)
    compare_pins(reference, other, common, "pin rectangles",
                 lambda pin: [(layer, kind, point(values)) for layer, kind, values in sorted(pin["shapes"])],
                 first, second)

    if failures:
        print(f"check_outline: FAIL: {len(failures)} items differ between {first} and {second}", flush=True)
        return 1
    print(f"check_outline: PASS: {second} has the outline and pins of {first}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
