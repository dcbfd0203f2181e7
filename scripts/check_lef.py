#!/usr/bin/env python3
# ============================================================================
# check_lef.py  Block LEF held to a frozen one
# ============================================================================

import re
import sys
from pathlib import Path

CHECK = "lef_frozen"
OUTLINE_KEYS = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"}
PIN_KEYS = {"DIRECTION", "USE", "SHAPE"}
BLOCK_WORDS = {"MACRO", "PIN", "PORT", "OBS", "END", "UNITS", "PROPERTYDEFINITIONS"}


def finish(passed, detail):
    print(f"CHECK {CHECK} {'PASS' if passed else 'FAIL'} {detail}")
    sys.exit(0 if passed else 1)


def value(word):
    # Coordinates are compared in database units, so 109.89 equals 109.890
    if re.fullmatch(r"-?\d+(\.\d+)?", word):
        return str(round(float(word) * 1000))
    return word


def statements(text):
    # A statement ends at its semicolon, a block's opening or closing line at
    # the line's end
    words = []
    for line in text.splitlines():
        line = line.split("#")[0].strip()
        if not line:
            continue
        words += line.replace(";", " ; ").split()
        if ";" not in words and words[0] not in BLOCK_WORDS:
            continue
        statement = []
        for word in words:
            if word == ";":
                if statement:
                    yield statement
                statement = []
            else:
                statement.append(word)
        if statement:
            yield statement
        words = []


def read_lef(path):
    macros = {}
    macro = pin = layer = section = None
    for words in statements(Path(path).read_text()):
        key = words[0]
        if key == "MACRO":
            macro = macros.setdefault(words[1], {"name": words[1], "outline": {}, "pins": {}})
        elif key == "END":
            if len(words) == 1:
                section = None
            elif pin is not None and words[1] == pin["name"]:
                pin = None
            elif macro is not None and words[1] == macro["name"]:
                macro = None
        elif macro is None:
            continue
        elif key == "PIN":
            pin = macro["pins"].setdefault(words[1], {"name": words[1], "attributes": {}, "shapes": []})
        elif key in {"PORT", "OBS"}:
            section = key
            layer = None
        elif section == "PORT" and pin is not None:
            if key == "LAYER":
                layer = words[1]
            elif key in {"RECT", "POLYGON", "VIA"}:
                pin["shapes"].append((layer, key, " ".join(value(word) for word in words[1:])))
        elif section is None and pin is not None and key in PIN_KEYS:
            pin["attributes"][key] = " ".join(words[1:])
        elif section is None and pin is None and key in OUTLINE_KEYS:
            macro["outline"][key] = " ".join(value(word) for word in words[1:])
    return macros


def compare(frozen, changed):
    faults = []
    for name in sorted(set(frozen) | set(changed)):
        if name not in changed:
            faults.append(f"macro {name} is missing")
            continue
        if name not in frozen:
            faults.append(f"macro {name} is new")
            continue
        before, after = frozen[name], changed[name]
        for key in sorted(set(before["outline"]) | set(after["outline"])):
            if before["outline"].get(key) != after["outline"].get(key):
                faults.append(f"{name} {key} {before['outline'].get(key)} became {after['outline'].get(key)}")
        for pin in sorted(set(before["pins"]) | set(after["pins"])):
            if pin not in after["pins"]:
                faults.append(f"pin {pin} is missing")
                continue
            if pin not in before["pins"]:
                faults.append(f"pin {pin} is new")
                continue
            old, new = before["pins"][pin], after["pins"][pin]
            if old["attributes"] != new["attributes"]:
                faults.append(f"pin {pin} attributes {old['attributes']} became {new['attributes']}")
            if sorted({shape[0] for shape in old["shapes"]}) != sorted({shape[0] for shape in new["shapes"]}):
                faults.append(f"pin {pin} layers {sorted({shape[0] for shape in old['shapes']})} "
                              f"became {sorted({shape[0] for shape in new['shapes']})}")
            elif sorted(old["shapes"]) != sorted(new["shapes"]):
                moved = sorted(set(new["shapes"]) - set(old["shapes"])) or sorted(new["shapes"])
                faults.append(f"pin {pin} shapes differ, first new one {' '.join(moved[0])} (nm)")
    return faults


arguments = sys.argv[1:]
if len(arguments) == 4 and arguments[0] == "--name":
    CHECK = arguments[1]
    arguments = arguments[2:]
if len(arguments) != 2:
    finish(False, "cannot run: usage check_lef.py [--name CHECK] FROZEN.lef CHANGED.lef")
paths = arguments
for path in paths:
    if not Path(path).is_file():
        finish(False, f"cannot run: no {path}")

frozen, changed = (read_lef(path) for path in paths)
if not frozen or not any(macro["pins"] for macro in frozen.values()):
    finish(False, f"cannot run: no macro with pins in {paths[0]}")

faults = compare(frozen, changed)
pins = sum(len(macro["pins"]) for macro in frozen.values())
shapes = sum(len(pin["shapes"]) for macro in frozen.values() for pin in macro["pins"].values())
if faults:
    finish(False, f"{len(faults)} differences from {paths[0]}, first: {faults[0]}")
names = ", ".join(sorted(frozen))
finish(True, f"{names}: outline, {pins} pins and {shapes} pin shapes equal to {paths[0]}")
