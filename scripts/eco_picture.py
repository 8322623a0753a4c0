#!/usr/bin/env python3
"""Where an ECO's cells stand on the routed layout, drawn from the DEF: macros grey, old cells light, new cells red.

  eco_picture.py DEF LEF.. --new PATTERN.. --out PICTURE.png
"""
import argparse
import fnmatch
import re
import subprocess
import tempfile


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--new", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale", type=float, default=5.0)
    arguments = parser.parse_args()

    sizes = macro_sizes(arguments.lefs)
    # a name with brackets is given whole, escaped as the database holds it; only * patterns are matched
    exact = {pattern.replace("\\", "") for pattern in arguments.new if "*" not in pattern}
    patterns = [pattern for pattern in arguments.new if "*" in pattern]
    text = open(arguments.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    scale = arguments.scale
    width = int(die[2] * scale)
    height = int(die[3] * scale)
    old = []
    new = []
    macros = []
    for name, master, x, y in re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|LOCKED) \( (-?\d+) (-?\d+) \)", components):
        name = name.replace("\\", "")
        if master.startswith("FILLER") or master.startswith("TAPCELL"):
            continue
        w, h = sizes.get(master, (0.2, 0.27))
        box = (float(x) / units, float(y) / units, float(x) / units + w, float(y) / units + h)
        if master.startswith("fakeregfile"):
            macros.append(box)
        elif name in exact or any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            new.append(box)
        else:
            old.append(box)

    def rectangle(box, grow=0.0):
        x0, y0, x1, y1 = box
        return (f"rectangle {x0 * scale - grow:.1f},{height - y1 * scale - grow:.1f} "
                f"{x1 * scale + grow:.1f},{height - y0 * scale + grow:.1f}")

    draw = [f"viewbox 0 0 {width} {height}", "fill white", f"rectangle 0,0 {width},{height}", "fill '#e8e8e8' stroke none"] + [rectangle(box) for box in old]
    draw += ["fill '#a0a0a0' stroke '#606060'"] + [rectangle(box) for box in macros]
    draw += ["fill '#d00000' stroke '#d00000'"] + [rectangle(box, 0.8) for box in new]
    with tempfile.NamedTemporaryFile("w", suffix=".mvg") as script:
        script.write("\n".join(draw) + "\n")
        script.flush()
        subprocess.run(["convert", f"mvg:{script.name}", arguments.out], check=True)
    print(f"{len(new)} new cells, {len(old)} old cells, {len(macros)} macros drawn to {arguments.out}")


if __name__ == "__main__":
    main()
