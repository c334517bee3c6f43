#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# spare_sites.py  spare group sites that reach every row
# ------------------------------------------------------------------------------
"""Usage: spare_sites.py ROWS REACH_UM SITES

ROWS holds lines 'row X0 Y0 X1 Y1' and 'keep X0 Y0 X1 Y1' in um, the latter
for areas that take no site. SITES gets one line 'X Y' per group site, north
to south and west to east, such that every point on a row lies within REACH_UM
(Manhattan) of a site.
"""

import sys

import numpy as np

STEP = 20.0


def fail(message):
    print(f"spare_sites: FAIL {message}")
    sys.exit(1)


def read(path):
    rows, keeps = [], []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) != 5 or words[0] not in ("row", "keep"):
            fail(f"{path}:{number} not understood: {line.strip()}")
        box = [float(value) for value in words[1:]]
        (rows if words[0] == "row" else keeps).append(box)
    if not rows:
        fail(f"{path} holds no rows")
    return rows, keeps


# Points every STEP along the middle of each row, both ends included
def row_points(rows):
    points = []
    for x0, y0, x1, y1 in rows:
        xs = list(np.arange(x0 + 1.0, x1 - 1.0, STEP)) + [x1 - 1.0]
        points += [(x, (y0 + y1) / 2) for x in xs]
    return np.array(points)


def distances(points, sites):
    return (np.abs(points[:, None, 0] - sites[None, :, 0]) +
            np.abs(points[:, None, 1] - sites[None, :, 1]))


# Sites of a diamond lattice moved to the nearest allowed point, then sites
# added greedily for what is left, then sites dropped whose points others
# reach, last first
def cover(points, allowed, reach, offset):
    low = points.min(axis=0) - reach
    high = points.max(axis=0) + reach
    lattice = []
    for a in range(int((high[0] - low[0]) / reach) + 2):
        for b in range(int((high[1] - low[1]) / reach) + 2):
            if (a + b) % 2 == 0:
                lattice.append((low[0] + offset[0] + a * reach, low[1] + offset[1] + b * reach))
    lattice = np.array(lattice)
    near = distances(lattice, allowed).argmin(axis=1)
    sites = allowed[sorted(set(near.tolist()))]
    reached = distances(points, sites) <= reach
    keep = reached.any(axis=0)
    sites, reached = sites[keep], reached[:, keep]

    open_points = ~reached.any(axis=1)
    while open_points.any():
        gain = (distances(points[open_points], allowed) <= reach).sum(axis=0)
        best = allowed[gain.argmax()]
        column = distances(points, best[None, :])[:, 0] <= reach
        sites = np.vstack([sites, best])
        reached = np.hstack([reached, column[:, None]])
        open_points &= ~column

    count = reached.sum(axis=1)
    keep = np.ones(len(sites), bool)
    for k in reversed(range(len(sites))):
        if (count[reached[:, k]] >= 2).all():
            keep[k] = False
            count -= reached[:, k]
    return sites[keep]


def main():
    if len(sys.argv) != 4:
        fail("usage: spare_sites.py ROWS REACH_UM SITES")
    rows, keeps = read(sys.argv[1])
    reach = float(sys.argv[2])
    points = row_points(rows)
    inside = np.zeros(len(points), bool)
    for x0, y0, x1, y1 in keeps:
        inside |= (points[:, 0] >= x0) & (points[:, 0] <= x1) & \
                  (points[:, 1] >= y0) & (points[:, 1] <= y1)
    allowed = points[~inside]

    # Lattice offsets in steps of a sixth of the reach; the fewest sites win,
    # the first found on a tie
    best = None
    for i in range(12):
        for j in range(12):
            offset = (i * reach / 6, j * reach / 6)
            sites = cover(points, allowed, reach, offset)
            if best is None or len(sites) < len(best):
                best = sites

    worst = distances(points, best).min(axis=1).max()
    if worst > reach + 1e-6:
        fail(f"a row point lies {worst:.1f} um from the nearest site")
    order = np.lexsort((best[:, 0], -best[:, 1]))
    with open(sys.argv[3], "w") as out:
        for x, y in best[order]:
            out.write(f"{x:.3f} {y:.3f}\n")
    print(f"spare_sites: {len(best)} sites reach {len(points)} row points within {reach:.0f} um"
          f" (worst {worst:.1f} um)")


if __name__ == "__main__":
    main()
