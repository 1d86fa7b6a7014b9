#!/usr/bin/env python3
# ==============================================================================
# unit_picture.py
# PNG of a placement with cells coloured by unit
# ==============================================================================
import argparse
import subprocess
import sys

import numpy

# Units by instance prefix, as synthesis writes the flat names
UNITS = [
    ("Intake",        "u_intake",                 (214, 39, 40)),
    ("Lag products",  "u_sched.u_lag",            (255, 127, 14)),
    ("ACS lane 0",    "u_sched.g_lane[0].u_lane", (23, 70, 160)),
    ("ACS lane 1",    "u_sched.g_lane[1].u_lane", (80, 150, 230)),
    ("ACS lane 2",    "u_sched.g_lane[2].u_lane", (20, 120, 80)),
    ("ACS lane 3",    "u_sched.g_lane[3].u_lane", (110, 200, 90)),
    ("Traceback",     "u_traceback",              (140, 60, 170)),
    ("Estimator",     "u_estimator",              (230, 110, 190)),
    ("Registers",     "u_regs",                   (140, 86, 75)),
    ("Pass-through",  "u_passthru",               (235, 200, 0)),
]
OTHER_LABEL = "Other cells"
OTHER_COLOR = (150, 150, 150)
BACKGROUND  = (255, 255, 255)
MACRO_FILL  = (236, 238, 242)
OUTLINE     = (0, 0, 0)
DIE_EDGE    = (120, 120, 120)

LEFT_OUT = {"SPACER", "WELLTAP", "ENDCAP"}
SWAPPED  = {"E", "W", "FE", "FW"}


# ------------------------------------------------------------------------------
# LEF and DEF reading
# ------------------------------------------------------------------------------

def read_masters(paths):
    masters = {}
    for path in paths:
        current = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    current = words[1]
                    masters[current] = {"size": None, "class": ""}
                elif current is None:
                    continue
                elif words[0] == "END" and words[1:2] == [current]:
                    current = None
                elif words[0] == "CLASS":
                    masters[current]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    masters[current]["size"] = (float(words[1]), float(words[3]))
    return masters


def read_components(path):
    """Yield name, master, x, y (um) and orientation of each placed component."""
    units = 1000.0
    die = None
    with open(path) as handle:
        text = iter(handle)
        for line in text:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                die = (float(words[6]) / units, float(words[7]) / units)
            elif words[:1] == ["COMPONENTS"]:
                break
        if die is None:
            sys.exit(f"{path}: no DIEAREA before COMPONENTS")
        yield die
        entry = []
        for line in text:
            if line.startswith("END COMPONENTS"):
                return
            entry += line.split()
            if entry[-1] != ";":
                continue
            if "+" in entry:
                rest = entry[entry.index("+"):]
                for status in ("PLACED", "FIXED"):
                    if status in rest:
                        at = rest.index(status)
                        yield (entry[1].replace("\\", ""), entry[2], float(rest[at + 2]) / units,
                               float(rest[at + 3]) / units, rest[at + 5])
            entry = []
    sys.exit(f"{path}: no END COMPONENTS")


def unit_index(name):
    for index, (_, prefix, _) in enumerate(UNITS, start=1):
        if name.startswith(prefix + "."):
            return index
    return len(UNITS) + 1


# ------------------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------------------

def draw(args):
    masters = read_masters(args.lef)
    components = read_components(args.def_file)
    die_width, die_height = next(components)

    # Cells are drawn at four times the size and averaged down, so that a
    # pixel shows the mix of units under it and the density of its cells
    oversample = 4
    scale = args.width * oversample / die_width
    rows = oversample * int(round(die_height * scale / oversample))
    columns = args.width * oversample
    labels = numpy.zeros((rows, columns), dtype=numpy.uint8)
    counts = [0] * (len(UNITS) + 2)
    macros = []
    for name, master, x, y, orient in components:
        if master not in masters or masters[master]["size"] is None:
            sys.exit(f"{args.def_file}: master {master} of {name} is in no LEF")
        kind = masters[master]["class"]
        width, height = masters[master]["size"]
        if orient in SWAPPED:
            width, height = height, width
        if kind.startswith("BLOCK"):
            macros.append((x, y, width, height))
            continue
        if set(kind.split()) & LEFT_OUT:
            continue
        index = unit_index(name)
        counts[index] += 1
        column0, column1 = int(round(x * scale)), int(round((x + width) * scale))
        row0, row1 = int(round(y * scale)), int(round((y + height) * scale))
        labels[row0:max(row1, row0 + 1), column0:max(column1, column0 + 1)] = index

    for (label, prefix, _), count in zip(UNITS, counts[1:]):
        print(f"{label:<14} {prefix:<26} {count:7d} cells")
    print(f"{OTHER_LABEL:<14} {'':<26} {counts[-1]:7d} cells")
    print(f"{'Macros':<14} {'':<26} {len(macros):7d}")
    missing = [prefix for (_, prefix, _), count in zip(UNITS, counts[1:]) if count == 0]
    if missing or not macros:
        sys.exit(f"{args.def_file}: no cells in {' '.join(missing) or 'any macro'}")

    # Macros in a light tint, then averaged down
    for x, y, width, height in macros:
        labels[int(y * scale):int((y + height) * scale), int(x * scale):int((x + width) * scale)] = 0xff
    palette = numpy.zeros((256, 3), dtype=numpy.float32)
    palette[0] = BACKGROUND
    palette[0xff] = MACRO_FILL
    for index, (_, _, color) in enumerate(UNITS, start=1):
        palette[index] = color
    palette[len(UNITS) + 1] = OTHER_COLOR
    colors = palette[labels[::-1]]
    die = colors.reshape(rows // oversample, oversample, args.width, oversample, 3).mean(axis=(1, 3))
    die_rows = die.shape[0]

    # Canvas with the die on the left and the legend on the right
    margin = 10
    legend_width = 220
    canvas_height = max(die_rows, 400) + 2 * margin
    canvas = numpy.full((canvas_height, margin + args.width + legend_width, 3), 255, dtype=numpy.uint8)
    canvas[margin:margin + die_rows, margin:margin + args.width] = die.round().astype(numpy.uint8)
    frame(canvas, margin, margin, args.width, die_rows, DIE_EDGE, 1)
    pixels_per_um = args.width / die_width
    for x, y, width, height in macros:
        left = margin + int(round(x * pixels_per_um))
        top = margin + die_rows - int(round((y + height) * pixels_per_um))
        frame(canvas, left, top, int(round(width * pixels_per_um)), int(round(height * pixels_per_um)), OUTLINE, 2)

    legend_x = margin + args.width + 20
    entries = [(label, color) for label, _, color in UNITS] + [(OTHER_LABEL, OTHER_COLOR)]
    text = ["-font", "DejaVu-Sans-Bold", "-pointsize", "15", "-fill", "black",
            "-annotate", f"+{legend_x}+{margin + 14}", args.title, "-font", "DejaVu-Sans", "-pointsize", "13"]
    for line, (label, color) in enumerate(entries + [("SRAM", None)]):
        top = margin + 30 + line * 20
        if color is None:
            canvas[top:top + 12, legend_x:legend_x + 18] = MACRO_FILL
            frame(canvas, legend_x, top, 18, 12, OUTLINE, 2)
        else:
            canvas[top:top + 12, legend_x:legend_x + 18] = color
        text += ["-annotate", f"+{legend_x + 26}+{top + 11}", label]
    note_top = margin + 30 + len(entries) * 20 + 32
    text += ["-pointsize", "11", "-fill", "gray30"]
    for line, note in enumerate(["Other cells: scheduler, SRAM", "wrappers, clock tree, buffers,",
                                 "top-level gates", "Filler and decap not drawn"]):
        text += ["-annotate", f"+{legend_x}+{note_top + line * 15}", note]

    # Without dates an unchanged layout gives an unchanged file
    header = f"P6 {canvas.shape[1]} {canvas.shape[0]} 255\n".encode()
    subprocess.run(["convert", "ppm:-"] + text + ["-colors", str(args.colors), "-define", "png:exclude-chunk=date,time",
                    f"PNG8:{args.output}"], input=header + canvas.tobytes(), check=True)


def frame(canvas, left, top, width, height, color, thickness):
    canvas[top:top + thickness, left:left + width] = color
    canvas[top + height - thickness:top + height, left:left + width] = color
    canvas[top:top + height, left:left + thickness] = color
    canvas[top:top + height, left + width - thickness:left + width] = color


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--width", type=int, default=580, help="die width in pixels")
    parser.add_argument("--colors", type=int, default=64)
    parser.add_argument("-o", "--output", required=True)
    draw(parser.parse_args())


if __name__ == "__main__":
    main()
