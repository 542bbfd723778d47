# Gyeongju-PME test case generator

import argparse
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import pme_model as model

CASES_DIR = model.REPO / "tests" / "cases"


# Influence tables
#
# Signed tables draw Ge and Gd uniformly over the whole Q1.15 range. Smooth
# tables are positive Gaussians of the octant bin radius, as a physical
# influence function would be.

def signed_table(seed):
    rng = random.Random(seed)
    slots = [model.pack_slot(rng.randint(-32768, 32767), rng.randint(-32768, 32767))
             for _ in range(model.OCTANT_BINS)]
    return slots + [0] * (model.TABLE_SLOTS - model.OCTANT_BINS)


def smooth_table(sigma_e, sigma_d):
    slots = []
    for b in range(model.OCTANT_BINS):
        ax, ay, az = b % 9, (b // 9) % 9, b // 81
        radius2 = ax * ax + ay * ay + az * az
        ge = round(32767 * math.exp(-radius2 / (2 * sigma_e * sigma_e)))
        gd = round(32767 * math.exp(-radius2 / (2 * sigma_d * sigma_d)))
        slots.append(model.pack_slot(ge, gd))
    return slots + [0] * (model.TABLE_SLOTS - model.OCTANT_BINS)


def index(x, y, z):
    return x + 16 * y + 256 * z


# Grids

def uniform_grid(seed, low, high):
    rng = random.Random(seed)
    return [(rng.randint(low, high), rng.randint(low, high)) for _ in range(model.POINTS)]


def impulse_grid():
    grid = [(0, 0)] * model.POINTS
    grid[index(3, 7, 12)] = (16000, 0)
    grid[index(11, 2, 5)] = (0, -24000)
    return grid


def full_scale_grid():
    grid = []
    for z in range(16):
        for y in range(16):
            for x in range(16):
                re = 32767 if (x + y + z) % 2 == 0 else -32767
                im = 32767 if (x < 8) != (z % 4 < 2) else -32767
                grid.append((re, im))
    return grid


def saturate_grid(seed):
    # Hold every imaginary component at -32768 so that the spectral pass sees
    # -32768 in the DC bin and must conjugate it. The real part has whole rows
    # at -32768 and at +32767 and a random mix elsewhere.
    rng = random.Random(seed)
    grid = []
    for z in range(16):
        for y in range(16):
            row = (y + z) % 4
            for x in range(16):
                if row == 0:
                    re = -32768
                elif row == 2:
                    re = 32767
                else:
                    re = rng.choice((-32768, -32768, 32767, rng.randint(-32768, 32767)))
                grid.append((re, -32768))
    return grid


def twiddle_overflow_grid(seed):
    grid = uniform_grid(seed, -3000, 3000)
    grid[index(2, 0, 0)] = (24000, 24000)
    grid[index(10, 0, 0)] = (-24000, -24000)
    return grid


def peak_threshold_grid():
    # Put full scale on every even x and a small value at x = 1. The forward
    # transform then leaves about 16384 in bins 0 and 8 of the x axis, a few
    # units in its other bins, and zero everywhere else.
    profile = [32767 if x % 2 == 0 else 0 for x in range(16)]
    profile[1] = 64
    return [(profile[x], 0) for z in range(16) for y in range(16) for x in range(16)]


def peak_threshold_table():
    # Scale bins 0 and 8 to 8193 and -8190. The first inverse pass then halves
    # 16383 in the bottom real part of word 0, which lane 0 computes, and no
    # other component of that pass reaches quarter scale.
    slots = smooth_table(3.0, 2.0)
    slots[0] = model.pack_slot(32762, model.unpack_slot(slots[0])[1])
    slots[8] = model.pack_slot(-32768, model.unpack_slot(slots[8])[1])
    return slots


class LateHalvingEngine(model.Engine):
    # Drop the peak of the first inverse pass, so that the halving comes one stage later
    def finish_stage(self, name, halve):
        if name == model.pass_name("inverse", 0):
            self.stage_peak = False
        super().finish_stage(name, halve)


def peak_threshold_holds():
    grid = peak_threshold_grid()
    table = peak_threshold_table()
    images = {}

    # keep the bank image after each stage
    def keep(stage, name, banks, peak, halve):
        images[name] = [banks[bank][address] for bank, address in map(model.bank_map, range(model.WORDS))]

    output, _ = model.convolve(grid, table, on_stage=keep)
    top, bottom = images["spectral"][0]
    quarter = [(u, half, part) for u, word in enumerate(images[model.pass_name("inverse", 0)])
               for half, point in enumerate(word) for part, value in enumerate(point)
               if abs(value) >= model.PEAK_LIMIT]
    if top[0] - bottom[0] != 16383 or quarter != [(0, 1, 0)]:
        return False

    # a halving one stage later must change the output
    engine = LateHalvingEngine(table)
    engine.load(grid)
    for number in range(model.TRANSFORM_PASSES):
        engine.butterfly_pass("forward", number)
    engine.spectral_pass(model.spectral_order())
    for number in range(model.TRANSFORM_PASSES):
        engine.butterfly_pass("inverse", number)
    return engine.unload() != output


def quiet_grid(seed):
    # Use 64 nonzero points, because a dense grid of this size still grows past
    # quarter scale in the last forward passes.
    rng = random.Random(seed)
    grid = [(0, 0)] * model.POINTS
    for position in rng.sample(range(model.POINTS), 64):
        grid[position] = (rng.randint(-100, 100), rng.randint(-100, 100))
    return grid


# Cases and the property each must show

def halvings(stats):
    return stats["halvings"]


CASES = {
    "random_small": (
        lambda: uniform_grid(11, -2000, 2000), lambda: signed_table(12),
        lambda stats, exponent: halvings(stats)[1:3] == [0, 0]),
    "random_full": (
        lambda: uniform_grid(21, -32768, 32767), lambda: signed_table(22),
        lambda stats, exponent: halvings(stats)[1] == 1),
    "impulse": (
        impulse_grid, lambda: smooth_table(3.0, 2.0),
        lambda stats, exponent: True),
    "full_scale": (
        full_scale_grid, lambda: smooth_table(3.0, 2.0),
        lambda stats, exponent: halvings(stats)[1] == 1),
    "saturate": (
        lambda: saturate_grid(51), lambda: signed_table(52),
        lambda stats, exponent: stats.get("forward_min_operand", 0) > 0
        and stats.get("spectral_conjugate_of_min", 0) > 0),
    "twiddle_overflow": (
        lambda: twiddle_overflow_grid(61), lambda: smooth_table(3.0, 2.0),
        lambda stats, exponent: halvings(stats)[1] == 1),
    "table_b": (
        lambda: uniform_grid(71, -2000, 2000), lambda: signed_table(72),
        lambda stats, exponent: halvings(stats)[1:3] == [0, 0]),
    "quiet": (
        lambda: quiet_grid(81), lambda: smooth_table(1.5, 1.0),
        lambda stats, exponent: exponent == 0),
    "peak_threshold": (
        peak_threshold_grid, peak_threshold_table,
        lambda stats, exponent: halvings(stats)[14:16] == [1, 1] and peak_threshold_holds()),
}


def case_files(name):
    make_grid, make_table, has_property = CASES[name]
    grid = make_grid()
    table = make_table()
    stats = {}
    output, exponent = model.convolve(grid, table, stats=stats)
    if not has_property(stats, exponent):
        raise SystemExit(f"case {name} does not show its property: exponent {exponent}, {stats}")

    header = f"// generated by model/gen_cases.py, case {name}\n"
    files = {
        "grid_in.hex": [f"{beat:032x}" for beat in model.grid_to_beats(grid)],
        "table.hex": [f"{slot:08x}" for slot in table],
        "pot_out.hex": [f"{beat:032x}" for beat in model.grid_to_beats(output)],
        "exponent.hex": [f"{exponent:02x}"],
    }
    return {file: header + "\n".join(lines) + "\n" for file, lines in files.items()}, exponent


def main(argv=None):
    parser = argparse.ArgumentParser(description="write the Gyeongju-PME test cases")
    parser.add_argument("--check", action="store_true", help="compare with the files on disk instead of writing")
    parser.add_argument("--dir", type=Path, default=CASES_DIR, help="folder that holds one folder per case")
    parser.add_argument("--case", action="append", choices=sorted(CASES), help="only this case (repeatable)")
    args = parser.parse_args(argv)

    differences = 0
    for name in args.case or CASES:
        contents, exponent = case_files(name)
        case_dir = args.dir / name

        # compare or write each file
        for file, text in contents.items():
            path = case_dir / file
            if args.check:
                if not path.exists():
                    print(f"{name}: {file} is missing")
                    differences += 1
                elif path.read_text() != text:
                    print(f"{name}: {file} differs from the generator")
                    differences += 1
            else:
                case_dir.mkdir(parents=True, exist_ok=True)
                path.write_text(text)
        print(f"{name}: exponent {exponent}, {'checked' if args.check else 'written to ' + str(case_dir)}")

    if differences:
        print(f"{differences} files differ")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
