#!/usr/bin/env python3
# Abstract comparison

import argparse
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation


class LefError(Exception):
    pass


def tokens(path):
    with open(path) as lef:
        for line_number, line in enumerate(lef, 1):
            line = line.split("#", 1)[0]
            for word in line.replace(";", " ; ").split():
                yield line_number, word


def number(word, path, line):
    try:
        return Decimal(word).normalize()
    except InvalidOperation:
        raise LefError(f"{path}:{line}: not a number: {word}") from None


def shape(keyword, values, layer, path, line):
    kind = keyword
    if values[:1] == ["MASK"]:
        kind = f"{keyword} MASK {values[1]}"
        values = values[2:]
    if keyword == "VIA":
        if len(values) != 3:
            raise LefError(f"{path}:{line}: VIA needs a point and a name")
        return (values[2], kind, (number(values[0], path, line), number(values[1], path, line)))
    if layer is None:
        raise LefError(f"{path}:{line}: {keyword} before any LAYER")
    coordinates = [number(value, path, line) for value in values]
    if keyword == "RECT":
        if len(coordinates) != 4:
            raise LefError(f"{path}:{line}: RECT needs four numbers")
        x1, y1, x2, y2 = coordinates
        coordinates = [min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)]
    return (layer, kind, tuple(coordinates))


def read_macros(path):
    words = list(tokens(path))
    index = 0

    def take():
        nonlocal index
        if index >= len(words):
            raise LefError(f"{path}: ends inside a statement or block")
        index += 1
        return words[index - 1]

    def statement():
        collected = []
        while True:
            line, word = take()
            if word == ";":
                return collected
            collected.append(word)

    macros = {}
    stack = []
    layer = None
    while index < len(words):
        line, word = take()
        if word == ";":
            continue
        top = stack[-1] if stack else (None, None, None)
        kind, name, data = top

        # Close a block
        # PORT and OBS end with a bare END, every other block with END and its name.
        if word == "END":
            if not stack:
                if take()[1] == "LIBRARY":
                    break
                raise LefError(f"{path}:{line}: END outside any block")
            stack.pop()
            if kind not in ("PORT", "OBS"):
                closing_line, closing = take()
                if closing != name:
                    raise LefError(f"{path}:{closing_line}: END {closing} closes {kind} {name}")
            continue

        if kind is None:
            if word == "MACRO":
                name = take()[1]
                macro = {"name": name, "class": "", "foreign": "", "size": None,
                         "origin": (Decimal(0), Decimal(0)), "pins": {}, "obstructions": []}
                if name in macros:
                    raise LefError(f"{path}:{line}: MACRO {name} given twice")
                macros[name] = macro
                stack.append(("MACRO", name, macro))
            elif word in ("SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE"):
                stack.append((word, take()[1], None))
            elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                stack.append((word, word, None))
            else:
                statement()
        elif kind == "MACRO":
            if word == "PIN":
                pin_name = take()[1]
                if pin_name in data["pins"]:
                    raise LefError(f"{path}:{line}: PIN {pin_name} given twice in {name}")
                pin = {"direction": "", "use": "", "shapes": []}
                data["pins"][pin_name] = pin
                stack.append(("PIN", pin_name, pin))
            elif word == "OBS":
                stack.append(("OBS", None, data["obstructions"]))
                layer = None
            else:
                values = statement()
                if word in ("CLASS", "FOREIGN"):
                    data[word.lower()] = " ".join(values)
                elif word == "SIZE":
                    if len(values) != 3 or values[1] != "BY":
                        raise LefError(f"{path}:{line}: SIZE needs a width BY a height")
                    data["size"] = (number(values[0], path, line), number(values[2], path, line))
                elif word == "ORIGIN":
                    data["origin"] = (number(values[0], path, line), number(values[1], path, line))
        elif kind == "PIN":
            if word == "PORT":
                stack.append(("PORT", None, data["shapes"]))
                layer = None
            else:
                values = statement()
                if word in ("DIRECTION", "USE"):
                    data[word.lower()] = " ".join(values)
        elif kind in ("PORT", "OBS"):
            values = statement()
            if word == "LAYER":
                layer = values[0]
            elif word in ("RECT", "POLYGON", "VIA"):
                data.append(shape(word, values, layer, path, line))
        else:
            statement()
    if stack:
        raise LefError(f"{path}: {stack[-1][0]} {stack[-1][1] or ''} has no END")
    return macros


def show(value):
    return format(value, "f")


def text(found):
    layer, kind, coordinates = found
    return f"{layer} {kind} {' '.join(show(value) for value in coordinates)}"


def bounding_box(shapes):
    rects = [coordinates for _, kind, coordinates in shapes if kind == "RECT"]
    points = [coordinates[i:i + 2] for _, kind, coordinates in shapes if kind == "POLYGON"
              for i in range(0, len(coordinates), 2)]
    xs = [rect[0] for rect in rects] + [rect[2] for rect in rects] + [point[0] for point in points]
    ys = [rect[1] for rect in rects] + [rect[3] for rect in rects] + [point[1] for point in points]
    if not xs:
        return "none"
    return f"({show(min(xs))}, {show(min(ys))}) to ({show(max(xs))}, {show(max(ys))})"


def compare_shapes(reference, candidate):
    only_reference = Counter(reference) - Counter(candidate)
    only_candidate = Counter(candidate) - Counter(reference)
    return sorted(only_reference.elements()), sorted(only_candidate.elements())


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


# Find the one offset that takes every shape of old onto new, if there is one
def translation(old, new):
    if not old or len(old) != len(new):
        return None
    if any(kind != "RECT" for _, kind, _ in old + new):
        return None
    first_old = min(old, key=lambda found: (found[0], found[2]))
    first_new = min(new, key=lambda found: (found[0], found[2]))
    dx = (first_new[2][0] - first_old[2][0]).normalize()
    dy = (first_new[2][1] - first_old[2][1]).normalize()
    moved = [(layer, kind, (x1 + dx, y1 + dy, x2 + dx, y2 + dy)) for layer, kind, (x1, y1, x2, y2) in old]
    if Counter(moved) != Counter(new):
        return None
    return dx, dy


def main():
    parser = argparse.ArgumentParser(description="Compare a macro's abstract with a reference abstract.")
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--macro", help="macro to compare, by default the reference's only one")
    arguments = parser.parse_args()

    # Read both abstracts
    print(f"compare_lef: reference {arguments.reference}")
    print(f"compare_lef: candidate {arguments.candidate}")
    try:
        reference_macros = read_macros(arguments.reference)
        candidate_macros = read_macros(arguments.candidate)
    except (OSError, LefError) as error:
        print(f"compare_lef: {error}")
        print("compare_lef: FAIL, an abstract could not be read")
        return 2

    # Choose the macro
    name = arguments.macro
    if name is None:
        if len(reference_macros) != 1:
            print(f"compare_lef: the reference has {len(reference_macros)} macros, name one with --macro")
            print("compare_lef: FAIL, no macro chosen")
            return 2
        name = next(iter(reference_macros))
    if name not in reference_macros or name not in candidate_macros:
        where = "reference" if name not in reference_macros else "candidate"
        print(f"compare_lef: FAIL, the {where} has no MACRO {name}")
        return 1
    reference = reference_macros[name]
    candidate = candidate_macros[name]
    differences = 0
    notes = 0

    def differ(message):
        nonlocal differences
        differences += 1
        print(f"compare_lef: DIFF {message}")

    # Compare the macro's frame
    def frame(field, macro):
        value = macro[field]
        if field == "size":
            return "none" if value is None else f"{show(value[0])} x {show(value[1])} um"
        if field == "origin":
            return f"({show(value[0])}, {show(value[1])})"
        return value or "none"

    for field in ("class", "foreign", "size", "origin"):
        if reference[field] != candidate[field]:
            differ(f"{field} {frame(field, reference)} in the reference, {frame(field, candidate)} in the candidate")
    print(f"compare_lef: macro {name}, {frame('size', reference)} in the reference")

    # Compare the pins
    reference_pins = reference["pins"]
    candidate_pins = candidate["pins"]
    for pin in sorted(set(reference_pins) - set(candidate_pins)):
        differ(f"pin {pin} is missing from the candidate")
    for pin in sorted(set(candidate_pins) - set(reference_pins)):
        differ(f"pin {pin} is only in the candidate")
    shared = sorted(set(reference_pins) & set(candidate_pins))
    for pin in shared:
        old = reference_pins[pin]
        new = candidate_pins[pin]
        for field in ("direction", "use"):
            if old[field] != new[field]:
                differ(f"pin {pin} {field} {old[field] or 'none'} in the reference, {new[field] or 'none'} in the candidate")
        old_layers = sorted({found[0] for found in old["shapes"]})
        new_layers = sorted({found[0] for found in new["shapes"]})
        if old_layers != new_layers:
            differ(f"pin {pin} on {' '.join(old_layers)} in the reference, {' '.join(new_layers)} in the candidate")
        only_old, only_new = compare_shapes(old["shapes"], new["shapes"])
        offset = translation(only_old, only_new)
        if offset:
            differ(f"pin {pin} moved by ({show(offset[0])}, {show(offset[1])}) um, {plural(len(only_old), 'shape')}")
            continue
        for found in only_old:
            differ(f"pin {pin} shape {text(found)} only in the reference")
        for found in only_new:
            differ(f"pin {pin} shape {text(found)} only in the candidate")
    shapes = sum(len(reference_pins[pin]["shapes"]) for pin in shared)
    print(f"compare_lef: {len(shared)} pins in both, {shapes} reference shapes on them")

    # Summarize the obstructions by layer
    # A change in the blockages is reported, but the top connects only to the frame and pins.
    layers = sorted({found[0] for found in reference["obstructions"] + candidate["obstructions"]})
    for layer in layers:
        old = [found for found in reference["obstructions"] if found[0] == layer]
        new = [found for found in candidate["obstructions"] if found[0] == layer]
        only_old, only_new = compare_shapes(old, new)
        summary = f"{len(old)} shapes, {bounding_box(old)}"
        if not only_old and not only_new:
            print(f"compare_lef: obstructions on {layer} alike, {summary}")
            continue
        notes += 1
        print(f"compare_lef: NOTE obstructions on {layer}: {summary} in the reference, "
              f"{len(new)} shapes, {bounding_box(new)} in the candidate")
        for found in only_old:
            print(f"compare_lef: NOTE obstruction {text(found)} only in the reference")
        for found in only_new:
            print(f"compare_lef: NOTE obstruction {text(found)} only in the candidate")

    # Give the verdict
    if differences:
        print(f"compare_lef: FAIL, {plural(differences, 'difference')} in the frame or pins, "
              f"obstructions differ on {plural(notes, 'layer')}")
        return 1
    print(f"compare_lef: PASS, frame and {len(shared)} pins alike, obstructions differ on {plural(notes, 'layer')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
