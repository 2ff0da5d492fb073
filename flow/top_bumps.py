# Usage: python3 flow/top_bumps.py DIE_HEIGHT_UM
# Source points of the top's bump lattices, as the lines of the [power] table of a sign-off configuration.
import sys

die_height = float(sys.argv[1])
lattice = {"VDD": (27.0, 10.8), "VSS": (16.2, 32.4)}

# Each bump is a 16 um pad fed at 2 um steps along its M9 strap, and a row is kept while its pads fit.
for net, (x0, y0) in lattice.items():
    points = []
    for i in range(10):
        j = 0
        while y0 + 43.2 * j + 8.0 <= die_height:
            points += [f'["M9", {x0 + 43.2 * i:.1f}, {y0 + 43.2 * j + 2.0 * k:.1f}]' for k in range(-4, 5)]
            j += 1
    print(f"sources.{net} = [{', '.join(points)}]")
