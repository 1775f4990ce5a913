#!/usr/bin/env python3
import argparse
import collections
import re
import sys


class Statement(tuple):
    """A statement's words, compared with numbers read to the LEF's database unit (5 and 5.000
    agree), and shown as written."""

    def __new__(cls, line):
        words = []
        for word in line.split():
            if re.fullmatch(r"-?\d+(\.\d+)?", word):
                word = f"{round(float(word) * 1000)}"
            words.append(word)
        statement = super().__new__(cls, words)
        statement.text = " ".join(line.split())
        return statement


def read_lef(path):
    """The macros of a LEF, each as its outline statements, its pins and its obstruction shapes."""
    macros = {}
    macro = None
    pin = None
    in_obs = False
    with open(path) as lef:
        for number, raw in enumerate(lef, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = Statement(line)
            if macro is None:
                if words[0] == "MACRO":
                    macro = {"outline": [], "pins": {}, "obstructions": []}
                    macros[words[1]] = macro
                    name = words[1]
                continue
            if pin is not None:
                if words == ("END", pin):
                    pin = None
                else:
                    macro["pins"][pin].append(words)
                continue
            if in_obs:
                if words == ("END",):
                    in_obs = False
                else:
                    macro["obstructions"].append(words)
                continue
            if words[0] == "PIN":
                pin = words[1]
                if pin in macro["pins"]:
                    raise ValueError(f"{path}:{number}: pin {pin} given twice")
                macro["pins"][pin] = []
            elif words[0] == "OBS":
                in_obs = True
            elif words == ("END", name):
                macro = None
            else:
                macro["outline"].append(words)
    if macro is not None or pin is not None or in_obs:
        raise ValueError(f"{path}: ends inside a MACRO, PIN or OBS statement")
    return macros


def only_in(first, second):
    """Statements of the first list that the second lacks, each counted as often as it is given."""
    extra = collections.Counter(first) - collections.Counter(second)
    missing = []
    for words in first:
        if extra[words] > 0:
            extra[words] -= 1
            missing.append(words)
    return missing


def show(statements, limit=3):
    return ", ".join(f"'{words.text}'" for words in statements[:limit]) + (" ..." if len(statements) > limit else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="LEF that the other must equal")
    parser.add_argument("--lef", required=True)
    arguments = parser.parse_args()

    try:
        reference = read_lef(arguments.reference)
        other = read_lef(arguments.lef)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL lef/read                   {error}")
        return 1
    print(f"     reference {arguments.reference}")
    print(f"     compared  {arguments.lef}")

    failed = 0

    def verdict(name, ok, detail):
        nonlocal failed
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} {name:<26} {detail}")

    verdict("lef/macros", sorted(reference) == sorted(other) and len(reference) > 0,
            f"{', '.join(sorted(other)) or 'none'} against {', '.join(sorted(reference)) or 'none'}")
    for name in sorted(set(reference) & set(other)):
        old = reference[name]
        new = other[name]

        # outline: size, class, origin, symmetry and every other statement outside pins and OBS
        missing = only_in(old["outline"], new["outline"])
        added = only_in(new["outline"], old["outline"])
        size = [words for words in new["outline"] if words[0] == "SIZE"]
        verdict(f"lef/{name}/outline", old["outline"] == new["outline"],
                f"{show(size) or 'no SIZE'}" + (f"; only in reference: {show(missing)}" if missing else "")
                + (f"; only in compared: {show(added)}" if added else ""))

        # pins: the same names, and each pin's direction, use, layers and shapes in the same order
        only_old = sorted(set(old["pins"]) - set(new["pins"]))
        only_new = sorted(set(new["pins"]) - set(old["pins"]))
        changed = [pin for pin in old["pins"] if pin in new["pins"] and old["pins"][pin] != new["pins"][pin]]
        detail = f"{len(new['pins'])} pins, {len(old['pins'])} in reference"
        if only_old:
            detail += f"; missing {len(only_old)}: {', '.join(only_old[:5])}"
        if only_new:
            detail += f"; added {len(only_new)}: {', '.join(only_new[:5])}"
        if changed:
            first = changed[0]
            differing = only_in(new["pins"][first], old["pins"][first]) or only_in(old["pins"][first], new["pins"][first])
            detail += f"; {len(changed)} differ, first {first} ({show(differing, 2) or 'statement order'})"
        verdict(f"lef/{name}/pins", not only_old and not only_new and not changed and len(old["pins"]) > 0, detail)

        # obstructions: the same layers and shapes, in the same order
        missing = only_in(old["obstructions"], new["obstructions"])
        added = only_in(new["obstructions"], old["obstructions"])
        detail = f"{len(new['obstructions'])} statements, {len(old['obstructions'])} in reference"
        if missing:
            detail += f"; only in reference: {show(missing)}"
        if added:
            detail += f"; only in compared: {show(added)}"
        verdict(f"lef/{name}/obstructions", old["obstructions"] == new["obstructions"], detail)

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
