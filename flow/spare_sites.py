"""Centres of the spare-cell clusters: a greedy cover of the standard-cell rows.

Reads the rows as lines "x0 y0 x1 y1" in um, samples them on a square grid and
adds, one at a time, the sample that covers most uncovered samples within the
radius, until every sample is covered. Writes one centre "x y" a line.
"""
import argparse
import heapq
import math


def samples_of(rows, step):
    points = set()
    for x0, y0, x1, y1 in rows:
        i0 = math.ceil(x0 / step - 0.5)
        i1 = math.floor(x1 / step - 0.5)
        j0 = math.ceil(y0 / step - 0.5)
        j1 = math.floor(y1 / step - 0.5)
        for i in range(i0, i1 + 1):
            for j in range(j0, j1 + 1):
                points.add((i, j))
    return sorted(points)


def cover(points, step, radius):
    index = {point: number for number, point in enumerate(points)}
    reach = int(radius / step)
    covers = []
    for i, j in points:
        near = []
        for di in range(-reach, reach + 1):
            for dj in range(-reach, reach + 1):
                if (di * di + dj * dj) * step * step <= radius * radius:
                    number = index.get((i + di, j + dj))
                    if number is not None:
                        near.append(number)
        covers.append(near)

    covered = [False] * len(points)
    left = len(points)
    # lazy greedy: a stale gain is an upper bound, so a candidate whose fresh
    # gain still leads the heap is the best one
    heap = [(-len(near), number) for number, near in enumerate(covers)]
    heapq.heapify(heap)
    chosen = []
    while left:
        stale, number = heapq.heappop(heap)
        gain = sum(1 for other in covers[number] if not covered[other])
        if heap and -gain > heap[0][0]:
            heapq.heappush(heap, (-gain, number))
            continue
        chosen.append(points[number])
        for other in covers[number]:
            if not covered[other]:
                covered[other] = True
                left -= 1
    return chosen


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rows", required=True)
    parser.add_argument("--step", type=float, required=True)
    parser.add_argument("--radius", type=float, required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    rows = []
    with open(arguments.rows) as handle:
        for line in handle:
            if line.strip():
                rows.append(tuple(float(word) for word in line.split()))
    if not rows:
        raise SystemExit("spare_sites: no rows")

    points = samples_of(rows, arguments.step)
    chosen = cover(points, arguments.step, arguments.radius)
    with open(arguments.out, "w") as handle:
        for i, j in chosen:
            handle.write(f"{(i + 0.5) * arguments.step:.3f} {(j + 0.5) * arguments.step:.3f}\n")
    print(f"spare_sites: {len(points)} samples, {len(chosen)} clusters within {arguments.radius} um")


if __name__ == "__main__":
    main()
