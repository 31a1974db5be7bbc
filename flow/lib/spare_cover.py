#!/usr/bin/env python3
import math
import sys


def read_points(path):
    registers = []
    candidates = []
    settings = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] in ('register', 'candidate') and len(words) == 3:
                point = (float(words[1]), float(words[2]))
                (registers if words[0] == 'register' else candidates).append(point)
            elif words[0] in ('count', 'radius', 'spacing') and len(words) == 2:
                settings[words[0]] = float(words[1])
            else:
                sys.exit(f'spare_cover: {path} line {number} is not understood: {line.strip()}')
    for name in ('count', 'radius', 'spacing'):
        if name not in settings:
            sys.exit(f'spare_cover: {path} gives no {name}')
    if not registers or not candidates:
        sys.exit(f'spare_cover: {path} has {len(registers)} registers and {len(candidates)} candidates')
    return registers, candidates, settings


# Registers within the radius of each candidate, found through a grid of
# radius-sized buckets.
def coverage(registers, candidates, radius):
    buckets = {}
    for index, (x, y) in enumerate(registers):
        buckets.setdefault((int(x // radius), int(y // radius)), []).append(index)
    covered = []
    for cx, cy in candidates:
        near = set()
        column, row = int(cx // radius), int(cy // radius)
        for dc in (-1, 0, 1):
            for dr in (-1, 0, 1):
                for index in buckets.get((column + dc, row + dr), ()):
                    x, y = registers[index]
                    if math.hypot(x - cx, y - cy) <= radius:
                        near.add(index)
        covered.append(near)
    return covered


# Greedy cover: take the candidate that reaches the most registers not yet
# reached, and drop candidates too close to a taken one.
def greedy(registers, candidates, radius, spacing, limit):
    covered = coverage(registers, candidates, radius)
    open_registers = set(range(len(registers)))
    free = set(range(len(candidates)))
    taken = []
    while open_registers and len(taken) < limit:
        best = max(free, key=lambda c: (len(covered[c] & open_registers), -c), default=None)
        if best is None or not covered[best] & open_registers:
            return None
        taken.append(best)
        open_registers -= covered[best]
        bx, by = candidates[best]
        free = {c for c in free if math.hypot(candidates[c][0] - bx, candidates[c][1] - by) >= spacing}
    return taken if not open_registers else None


def farthest(registers, centres):
    worst = (0.0, None)
    for index, (x, y) in enumerate(registers):
        distance = min(math.hypot(x - cx, y - cy) for cx, cy in centres)
        worst = max(worst, (distance, index))
    return worst


# Each cluster moves to the candidate that brings the registers nearest to it
# closest, as long as it keeps its spacing from the others.
def refine(registers, candidates, centres, spacing, rounds=20):
    for _ in range(rounds):
        members = [[] for _ in centres]
        for x, y in registers:
            nearest = min(range(len(centres)), key=lambda c: math.hypot(x - centres[c][0], y - centres[c][1]))
            members[nearest].append((x, y))
        moved = False
        for index, points in enumerate(members):
            if not points:
                continue
            others = centres[:index] + centres[index + 1:]
            current = max(math.hypot(x - centres[index][0], y - centres[index][1]) for x, y in points)
            best = centres[index]
            for cx, cy in candidates:
                if any(math.hypot(cx - ox, cy - oy) < spacing for ox, oy in others):
                    continue
                reach = max(math.hypot(x - cx, y - cy) for x, y in points)
                if reach < current - 0.5:
                    best, current = (cx, cy), reach
            if best != centres[index]:
                centres[index] = best
                moved = True
        if not moved:
            break
    return centres


def main():
    registers, candidates, settings = read_points(sys.argv[1])
    count = int(settings['count'])
    spacing = settings['spacing']
    limit = settings['radius']

    # The smallest radius, to a micron, at which a greedy cover of the count
    # reaches every register, searched up to twice the limit.
    low, high = 1.0, 2 * limit
    if greedy(registers, candidates, high, spacing, count) is None:
        sys.exit(f'spare_cover: {count} clusters do not cover {len(registers)} registers within {high} um')
    while high - low > 1.0:
        middle = (low + high) / 2
        if greedy(registers, candidates, middle, spacing, count) is None:
            low = middle
        else:
            high = middle
    centres = [candidates[c] for c in greedy(registers, candidates, high, spacing, count)]

    # Clusters left over go next to the register that lies farthest from a cluster.
    while len(centres) < count:
        _, index = farthest(registers, centres)
        x, y = registers[index]
        free = [c for c in candidates if all(math.hypot(c[0] - px, c[1] - py) >= spacing for px, py in centres)]
        if not free:
            sys.exit('spare_cover: no candidate left for the remaining clusters')
        centres.append(min(free, key=lambda c: math.hypot(c[0] - x, c[1] - y)))

    centres = refine(registers, candidates, centres, spacing)
    distance, _ = farthest(registers, centres)
    if distance > limit:
        sys.exit(f'spare_cover: {count} clusters reach every register within {distance:.1f} um, over {limit} um')
    print(f'radius {distance:.1f}')
    for x, y in centres:
        print(f'centre {x:.2f} {y:.2f}')


if __name__ == '__main__':
    main()
