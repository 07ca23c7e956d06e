#!/usr/bin/env python3
"""Power feed points of the static IR-drop check"""
import math
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Chip M9 grid: vertical VDD and VSS straps in pairs
M9_PAIR_PITCH = 21.6
M9_VDD_OFFSET = 5.4


def setting(text, name):
    match = re.search(rf"^set {name} (.+)$", text, re.M)
    if not match:
        sys.exit(f"power sources: {name} not found in flow/settings.tcl")
    return match.group(1).strip()


# Read the outline's sizes from its own script
def outline():
    script = f'source {{{ROOT / "flow" / "outline.tcl"}}}; puts "$core_margin $die_width $base_height"'
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
        return [float(value) for value in result.stdout.split()]
    except (OSError, subprocess.CalledProcessError, ValueError) as error:
        sys.exit(f"power sources: cannot read flow/outline.tcl: {error}")


# Print the crossings of the chip's M9 grid with the block's M8 straps as
# the [power] sources lines of signoff/dme-common.toml, or with --check compare
# them with that file.
def main():
    text = (ROOT / "flow" / "settings.tcl").read_text()
    margin, width, base_height = outline()
    strap = dict(re.findall(r"(\w+) ([\d.]+)", setting(text, "m8_strap")))
    pitch = float(strap["pitch"])
    offset = float(strap["offset"])
    strap_width = float(strap["width"])

    # Same count as the grid script: pairs below 0.90 of the base height
    macro_limit = 0.90 * base_height
    room = macro_limit - margin - offset - pitch / 2.0 - strap_width
    pairs = math.floor(room / pitch) + 1
    core_right = width - margin

    lines = []
    for net, shift in (("VDD", 0.0), ("VSS", 0.5)):
        points = []
        for pair in range(pairs):
            y = margin + offset + (pair + shift) * pitch
            x = margin + M9_VDD_OFFSET + shift * M9_PAIR_PITCH
            while x < core_right:
                points.append(f'["M8", {x:.3f}, {y:.3f}]')
                x += M9_PAIR_PITCH
        lines.append(f"sources.{net} = [{', '.join(points)}]")

    if "--check" in sys.argv:
        config = (ROOT / "signoff" / "dme-common.toml").read_text()
        missing = [line.split(" =")[0] for line in lines if line not in config.splitlines()]
        if missing:
            print(f"power sources: {', '.join(missing)} differ from signoff/dme-common.toml")
            return 1
        print(f"power sources: signoff/dme-common.toml matches, {pairs} strap pairs")
        return 0
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
