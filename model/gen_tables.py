#!/usr/bin/env python3
import argparse
import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import lmu_model

BT = 0.3
SPAN = 1.5
SIGMA = math.sqrt(math.log(2)) / (2 * math.pi * BT)


def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


def normal_cdf(x):
    return 0.5 * (1 + math.erf(x / math.sqrt(2)))


def normal_pdf(x):
    return math.exp(-x * x / 2) / math.sqrt(2 * math.pi)


def edge_integral(t, offset):
    x = (t + offset) / SIGMA
    return (t + offset) * normal_cdf(x) + SIGMA * normal_pdf(x)


def filtered_area(u):
    # integral from -SPAN to u of the unit rectangle convolved with the gaussian
    rising = edge_integral(u, 0.5) - edge_integral(-SPAN, 0.5)
    falling = edge_integral(u, -0.5) - edge_integral(-SPAN, -0.5)
    return rising - falling


def phase_integral(u):
    if u <= -SPAN:
        return 0.0
    if u >= SPAN:
        return 0.5
    return 0.5 * filtered_area(u) / filtered_area(SPAN)


def phase_table():
    rows = []
    for j in range(4):
        u = (j + 0.5) / 4 - 0.5
        rows.append(tuple(round_half_away(512 * phase_integral(u + delta)) for delta in (1, 0, -1)))
    return tuple(rows)


def cosine_tables():
    cosine = tuple(round_half_away(7 * math.cos(2 * math.pi * p / 64)) for p in range(64))
    sine = tuple(round_half_away(7 * math.sin(2 * math.pi * p / 64)) for p in range(64))
    return cosine, sine


def phase_layout(rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    lines += ["   * - j", "     - T(j, +1)", "     - T(j, 0)", "     - T(j, -1)"]
    for j, row in enumerate(rows):
        lines.append(f"   * - {j}")
        lines += [f"     - {value}" for value in row]
    return lines


def cosine_layout(cosine, sine):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    lines += ["   * - P6", "     - I", "     - Q"]
    for p in range(64):
        lines += [f"   * - {p}", f"     - {cosine[p]}", f"     - {sine[p]}"]
    return lines


def contains(text_lines, block):
    wanted = [line.strip() for line in block if line.strip()]
    have = [line.strip() for line in text_lines if line.strip()]
    return any(have[i:i + len(wanted)] == wanted for i in range(len(have) - len(wanted) + 1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spec", type=Path,
                        default=Path(__file__).resolve().parent.parent / "doc" / "specification.rst")
    parser.add_argument("--cosine", action="store_true", help="also print the cos/sin table")
    args = parser.parse_args()

    rows = phase_table()
    cosine, sine = cosine_tables()
    layout = phase_layout(rows)
    print("\n".join(layout))
    if args.cosine:
        print()
        print("\n".join(cosine_layout(cosine, sine)))

    failures = []
    if rows != lmu_model.PHASE_TABLE:
        failures.append(f"phase table differs from the model: {rows} against {lmu_model.PHASE_TABLE}")
    if cosine != lmu_model.COSINE or sine != lmu_model.SINE:
        failures.append("cos/sin table differs from the model")
    if not args.spec.is_file():
        failures.append(f"cannot read {args.spec}")
    elif not contains(args.spec.read_text().splitlines(), layout):
        failures.append(f"phase table not found in {args.spec}")

    for failure in failures:
        print(f"error: {failure}", file=sys.stderr)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
