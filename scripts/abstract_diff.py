"""Compares a block's abstract LEF with its routed LEF, pin by pin, and fails with a diff of any difference."""
import difflib
import sys


def groups(path):
    found = {}
    group = "macro"
    with open(path) as lef:
        lines = lef.read().splitlines()
    for line in lines:
        words = line.split()
        if len(words) == 2 and words[0] == "PIN":
            group = f"pin {words[1]}"
        elif words == ["OBS"]:
            group = "obstructions"
        found.setdefault(group, []).append(line)
        if group.startswith("pin ") and words == ["END", group[4:]]:
            group = "macro"
        elif group == "obstructions" and words == ["END"]:
            group = "macro"

    pins = sum(name.startswith("pin ") for name in found)
    macro = found.get("macro", [])
    if not any(line.startswith("MACRO ") for line in macro) or not pins or "obstructions" not in found \
            or "END LIBRARY" not in macro:
        raise SystemExit(f"abstract: FAIL, {path} has no macro, no pins or no obstructions, or is cut short")
    return found


abstract_lef, routed_lef = sys.argv[1:3]
abstract = groups(abstract_lef)
routed = groups(routed_lef)

differences = []
for name in list(abstract) + [name for name in routed if name not in abstract]:
    if abstract.get(name) != routed.get(name):
        differences.append(name)
        for line in difflib.unified_diff(abstract.get(name, []), routed.get(name, []),
                                         f"{abstract_lef} ({name})", f"{routed_lef} ({name})", lineterm=""):
            print(line)
        print(f"abstract: {name} differs")

if differences:
    raise SystemExit(f"abstract: FAIL, {abstract_lef} and {routed_lef} differ in the parts above")
pins = sum(name.startswith("pin ") for name in abstract)
layers = sum(line.split()[:1] == ["LAYER"] for line in abstract["obstructions"])
print(f"abstract: pass, {pins} pins and the obstructions on {layers} layers of {abstract_lef} equal those of "
      f"{routed_lef}")
