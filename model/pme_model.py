# Gyeongju-PME reference model

import argparse
import sys
from functools import lru_cache
from pathlib import Path

# Sizes and schedule constants
GRID = 16
POINTS = GRID ** 3
WORDS = 2048
BANKS = 8
BANK_DEPTH = 256
BEATS = 1024
TABLE_SLOTS = 1024
OCTANT_BINS = 729
LANE_LATENCY = 11
PASS_READS = 1024
PASS_CYCLES = PASS_READS + 12
SPECTRAL_READS = 2056
SPECTRAL_CYCLES = SPECTRAL_READS + 12
TRANSFORM_PASSES = 12
PASS_TOTAL_CYCLES = 2 * TRANSFORM_PASSES * PASS_CYCLES + SPECTRAL_CYCLES
LOAD_UNLOAD_PIPELINE = 8
TURNAROUND_CYCLES = PASS_TOTAL_CYCLES + LOAD_UNLOAD_PIPELINE
PEAK_LIMIT = 8192

# W16^k in Q2.14, k = 0 to 7
TWIDDLES = (
    (16384, 0),
    (15137, -6270),
    (11585, -11585),
    (6270, -15137),
    (0, -16384),
    (-6270, -15137),
    (-11585, -11585),
    (-15137, -6270),
)

AXES = "xyz"
REPO = Path(__file__).resolve().parent.parent


class WidthError(ArithmeticError):
    pass


class ProofError(AssertionError):
    pass


# Arithmetic

def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value):
    return -32768 if value < -32768 else 32767 if value > 32767 else value


def fits(value, bits, what):
    limit = 1 << (bits - 1)
    if not -limit <= value < limit:
        raise WidthError(f"{what} = {value} does not fit {bits} bits")
    return value


def forward_butterfly(top, bottom, k, halve):
    w_re, w_im = TWIDDLES[k]

    # pre-adder with halving and saturation
    sum_re = sat(rnd(fits(top[0] + bottom[0], 17, "forward sum"), halve))
    sum_im = sat(rnd(fits(top[1] + bottom[1], 17, "forward sum"), halve))
    diff_re = sat(rnd(fits(top[0] - bottom[0], 17, "forward difference"), halve))
    diff_im = sat(rnd(fits(top[1] - bottom[1], 17, "forward difference"), halve))

    # rotate the difference
    product_re = fits(diff_re * w_re - diff_im * w_im, 32, "forward product")
    product_im = fits(diff_re * w_im + diff_im * w_re, 32, "forward product")
    new_bottom = (
        sat(fits(rnd(product_re, 14), 18, "rounded product")),
        sat(fits(rnd(product_im, 14), 18, "rounded product")),
    )
    return (sum_re, sum_im), new_bottom


def inverse_butterfly(top, bottom, k, halve):
    w_re, w_im = TWIDDLES[k]

    # multiply by the conjugate twiddle, no saturation
    t_re = fits(rnd(bottom[0] * w_re + bottom[1] * w_im, 14), 18, "inverse product")
    t_im = fits(rnd(bottom[1] * w_re - bottom[0] * w_im, 14), 18, "inverse product")

    # post-adder with halving and saturation
    new_top = (
        sat(rnd(fits(top[0] + t_re, 18, "inverse sum"), halve)),
        sat(rnd(fits(top[1] + t_im, 18, "inverse sum"), halve)),
    )
    new_bottom = (
        sat(rnd(fits(top[0] - t_re, 18, "inverse difference"), halve)),
        sat(rnd(fits(top[1] - t_im, 18, "inverse difference"), halve)),
    )
    return new_top, new_bottom


def spectral_pair(canonical, mirror, ge, gd, halve):
    a_re, a_im = canonical
    z_re, z_im = mirror

    # separate charge and dispersion spectra
    s_re = sat(rnd(fits(a_re + z_re, 17, "spectral S"), 1))
    s_im = sat(rnd(fits(a_im - z_im, 17, "spectral S"), 1))
    d_re = sat(rnd(fits(a_re - z_re, 17, "spectral D"), 1))
    d_im = sat(rnd(fits(a_im + z_im, 17, "spectral D"), 1))

    # scale by the influence functions
    p_re = fits(rnd(ge * s_re, 15), 17, "spectral P")
    p_im = fits(rnd(ge * s_im, 15), 17, "spectral P")
    r_re = fits(rnd(gd * d_re, 15), 17, "spectral R")
    r_im = fits(rnd(gd * d_im, 15), 17, "spectral R")

    # recombine
    new_canonical = (
        sat(rnd(fits(p_re + r_re, 18, "spectral sum"), halve)),
        sat(rnd(fits(p_im + r_im, 18, "spectral sum"), halve)),
    )
    new_mirror = (
        sat(rnd(fits(p_re - r_re, 18, "spectral difference"), halve)),
        sat(rnd(fits(r_im - p_im, 18, "spectral difference"), halve)),
    )
    return new_canonical, new_mirror


# Storage positions and bins

def bit(value, index):
    return (value >> index) & 1


def bitrev(value):
    return (bit(value, 0) << 3) | (bit(value, 1) << 2) | (bit(value, 2) << 1) | bit(value, 3)


def word_index(px, py, pz):
    return (pz << 7) | (py << 3) | (px >> 1)


def word_position(u):
    """Position (px, py, pz) of half 0 of word u."""
    return (u & 7) << 1, (u >> 3) & 15, u >> 7


def linear_bin(k):
    return k[0] + 16 * k[1] + 256 * k[2]


def negate_bin(k):
    return tuple((-c) % GRID for c in k)


def octant_bin(k):
    a = [min(c, GRID - c) for c in k]
    return a[0] + 9 * a[1] + 81 * a[2]


def bin_at(position):
    """Bin held by a storage position after the forward transform."""
    return tuple(bitrev(c) for c in position)


def position_of_bin(k):
    return tuple(bitrev(c) for c in k)


def mirror_word(u):
    px, py, pz = word_position(u)
    mirror = position_of_bin(negate_bin(bin_at((px, py, pz))))
    return word_index(*mirror)


SELF_MIRROR_WORDS = frozenset(u for u in range(WORDS) if mirror_word(u) == u)


# Bank map

def parity(value):
    return bin(value).count("1") & 1


def bank_map(u):
    px, py, pz = word_position(u)
    p = parity(u)
    c0 = bit(py, 1) ^ bit(py, 2) ^ bit(pz, 0)
    c1 = bit(py, 0) ^ bit(pz, 3)
    address = (bit(pz, 2) << 7) | (bit(pz, 1) << 6) | (py << 2) | (bit(px, 3) << 1) | bit(px, 2)
    return (c1 << 2) | (c0 << 1) | p, address


def word_at(bank, address):
    p = bit(bank, 0)
    c0 = bit(bank, 1)
    c1 = bit(bank, 2)
    py = (address >> 2) & 15
    pz0 = c0 ^ bit(py, 1) ^ bit(py, 2)
    pz3 = c1 ^ bit(py, 0)
    pz = (pz3 << 3) | (bit(address, 7) << 2) | (bit(address, 6) << 1) | pz0
    partial = (pz << 7) | (py << 3) | (bit(address, 1) << 2) | (bit(address, 0) << 1)
    return partial | (p ^ parity(partial))


# Butterfly pass schedule

def pass_geometry(direction, number):
    """Axis, span and word bit j of forward or inverse pass 0 to 11."""
    axis = number // 4
    step = number % 4
    span = 8 >> step if direction == "forward" else 1 << step
    log_span = span.bit_length() - 1
    if axis == 0:
        j = max(log_span - 1, 0)
    else:
        j = 4 * axis - 1 + log_span
    return axis, span, j


def pass_name(direction, number):
    axis, span, _ = pass_geometry(direction, number)
    return f"{direction}_{AXES[axis]}{span}"


def butterfly_reads(direction, number, word_at=word_at):
    """Word pair (even, odd) read in each of the 1,024 read cycles."""
    _, _, j = pass_geometry(direction, number)
    pairs = []
    for n in range(PASS_READS):
        even = word_at((bit(n, 1) << 2) | (bit(n, 0) << 1), n >> 2)
        pairs.append((even, even ^ (1 << j)))
    return pairs


def pass_schedule(direction, number, bank_map=bank_map, word_at=word_at):
    """Per cycle, the (bank, address) reads and writes of one butterfly pass."""
    reads = [[] for _ in range(PASS_CYCLES)]
    writes = [[] for _ in range(PASS_CYCLES)]
    for n, pair in enumerate(butterfly_reads(direction, number, word_at)):
        for u in pair:
            reads[n].append(bank_map(u))
            writes[n + LANE_LATENCY].append(bank_map(u))
    return [(tuple(r), tuple(w)) for r, w in zip(reads, writes)]


# Spectral order

def bin_word(kx8, ky, kz):
    return word_index(bitrev(kx8), bitrev(ky), bitrev(kz))


def spectral_order():
    """Pairs (segment, kx8, ky, kz, first word, second word) in read order."""
    rows = []
    for kz in range(1, 8):
        for ky in range(16):
            for kx8 in range(8):
                rows.append(("A", kx8, ky, kz))
    for kz in (0, 8):
        for ky in range(1, 8):
            for kx8 in range(8):
                rows.append(("B", kx8, ky, kz))
    for kz in (0, 8):
        for ky in (0, 8):
            for kx8 in range(1, 4):
                rows.append(("C", kx8, ky, kz))
    for kz in (0, 8):
        for ky in (0, 8):
            for kx8 in (0, 4):
                rows.append(("D", kx8, ky, kz))

    order = []
    for segment, kx8, ky, kz in rows:
        first = bin_word(kx8, ky, kz)
        second = bin_word((8 - kx8) % 8, (-ky) % 16, (-kz) % 16)
        order.append((segment, kx8, ky, kz, first, second))
    return order


def swapped_order(order):
    return [(segment, kx8, ky, kz, second, first) for segment, kx8, ky, kz, first, second in order]


def spectral_schedule(order=None, bank_map=bank_map):
    """Per cycle, the (bank, address) reads and writes of the spectral pass."""
    if order is None:
        order = spectral_order()
    words = [u for entry in order for u in entry[4:6]]
    reads = [[] for _ in range(SPECTRAL_CYCLES)]
    writes = [[] for _ in range(SPECTRAL_CYCLES)]
    for t, u in enumerate(words):
        reads[t].append(bank_map(u))
        writes[t + LANE_LATENCY].append(bank_map(u))
    return [(tuple(r), tuple(w)) for r, w in zip(reads, writes)]


def convolution_schedule():
    """Phases of the pass schedule with their cycle counts."""
    phases = [(pass_name("forward", f), PASS_CYCLES) for f in range(TRANSFORM_PASSES)]
    phases.append(("spectral", SPECTRAL_CYCLES))
    phases += [(pass_name("inverse", f), PASS_CYCLES) for f in range(TRANSFORM_PASSES)]
    return phases


# Proofs

def prove_bank_map(bank_map=bank_map, word_at=word_at):
    seen = {}
    for u in range(WORDS):
        bank, address = bank_map(u)
        if not (0 <= bank < BANKS and 0 <= address < BANK_DEPTH):
            raise ProofError(f"word {u} maps outside the banks: bank {bank} address {address}")
        if (bank, address) in seen:
            raise ProofError(f"words {seen[(bank, address)]} and {u} share bank {bank} address {address}")
        seen[(bank, address)] = u
        if word_at(bank, address) != u:
            raise ProofError(f"inverse of bank {bank} address {address} is {word_at(bank, address)}, not {u}")
        for j in range(11):
            if bank_map(u ^ (1 << j))[0] & 1 == bank & 1:
                raise ProofError(f"words {u} and {u ^ (1 << j)} differ in bit {j} but share parity")
    return f"bank map: {len(seen)} words on {len(seen)} distinct locations, inverse exact, every bit flip changes parity"


def prove_pass_schedule(schedule, j, word_at=word_at):
    if len(schedule) != PASS_CYCLES:
        raise ProofError(f"pass takes {len(schedule)} cycles, not {PASS_CYCLES}")
    read_cycle = {}
    written = set()
    for t, (reads, writes) in enumerate(schedule):
        expected_reads = 2 if t < PASS_READS else 0
        if len(reads) != expected_reads:
            raise ProofError(f"cycle {t}: {len(reads)} reads, expected {expected_reads}")
        banks = [bank for bank, _ in reads + writes]
        if len(set(banks)) != len(banks):
            raise ProofError(f"cycle {t}: a bank is used twice, reads {reads} writes {writes}")
        if reads:
            even, odd = (word_at(*location) for location in reads)
            if even ^ odd != 1 << j:
                raise ProofError(f"cycle {t}: words {even} and {odd} are not a pair on bit {j}")
        for location in reads:
            if location in read_cycle:
                raise ProofError(f"cycle {t}: {location} read again, first read in cycle {read_cycle[location]}")
            read_cycle[location] = t
        for location in writes:
            if location in written:
                raise ProofError(f"cycle {t}: {location} written twice")
            if read_cycle.get(location) != t - LANE_LATENCY:
                raise ProofError(f"cycle {t}: {location} written {t - read_cycle.get(location, t)} cycles after its read")
            written.add(location)
    if len(read_cycle) != WORDS or len(written) != WORDS:
        raise ProofError(f"{len(read_cycle)} words read and {len(written)} written, not {WORDS}")
    return len(schedule)


def prove_spectral_schedule(schedule, word_at=word_at):
    if len(schedule) != SPECTRAL_CYCLES:
        raise ProofError(f"spectral pass takes {len(schedule)} cycles, not {SPECTRAL_CYCLES}")
    read_banks = []
    read_words = []
    for t, (reads, writes) in enumerate(schedule):
        expected_reads = 1 if t < SPECTRAL_READS else 0
        if len(reads) != expected_reads:
            raise ProofError(f"cycle {t}: {len(reads)} reads, expected {expected_reads}")
        expected_writes = schedule[t - LANE_LATENCY][0] if t >= LANE_LATENCY else ()
        if tuple(writes) != tuple(expected_writes):
            raise ProofError(f"cycle {t}: writes {writes}, expected the read of cycle {t - LANE_LATENCY}")
        banks = [bank for bank, _ in reads + writes]
        if len(set(banks)) != len(banks):
            raise ProofError(f"cycle {t}: read and write both in bank {banks[0]}")
        for bank, address in reads:
            read_banks.append(bank)
            read_words.append(word_at(bank, address))

    # bank read in cycle t against the write of the read in t - 11
    for t in range(LANE_LATENCY, SPECTRAL_READS):
        if read_banks[t] == read_banks[t - LANE_LATENCY]:
            raise ProofError(f"cycle {t}: read of bank {read_banks[t]} meets the write of cycle {t - LANE_LATENCY}")

    # pairs on consecutive cycles
    for t in range(0, SPECTRAL_READS, 2):
        if read_words[t + 1] != mirror_word(read_words[t]):
            raise ProofError(f"cycles {t} and {t + 1}: words {read_words[t]} and {read_words[t + 1]} are not mirrors")

    # coverage, self-mirror words twice
    counts = [0] * WORDS
    for u in read_words:
        counts[u] += 1
    for u in range(WORDS):
        expected = 2 if u in SELF_MIRROR_WORDS else 1
        if counts[u] != expected:
            raise ProofError(f"word {u} read {counts[u]} times, expected {expected}")
    return len(schedule)


# Packing

def to_unsigned(value, bits=16):
    return value & ((1 << bits) - 1)


def to_signed(value, bits=16):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_point(point):
    return (to_unsigned(point[1]) << 16) | to_unsigned(point[0])


def unpack_point(slot):
    return to_signed(slot), to_signed(slot >> 16)


def pack_word(word):
    return (pack_point(word[1]) << 32) | pack_point(word[0])


def pack_slot(ge, gd):
    return (to_unsigned(gd) << 16) | to_unsigned(ge)


def unpack_slot(slot):
    return to_signed(slot), to_signed(slot >> 16)


def grid_to_beats(grid):
    beats = []
    for n in range(BEATS):
        beat = 0
        for i in range(4):
            beat |= pack_point(grid[4 * n + i]) << (32 * i)
        beats.append(beat)
    return beats


def beats_to_grid(beats):
    return [unpack_point(beats[n >> 2] >> (32 * (n & 3))) for n in range(POINTS)]


def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            values.append(int(line, 16))
    return values


# Convolution engine

@lru_cache(maxsize=None)
def _pass_plan(direction, number):
    """Word pairs and lane operations of one pass, as (even, odd, lanes)."""
    axis, span, j = pass_geometry(direction, number)
    plan = []
    for even, odd in butterfly_reads(direction, number):
        if axis == 0 and span == 1:
            # pair the two halves of each word, half 0 on top
            lanes = [((u, 0), (u, 1), 0) for u in (even, odd)]
        else:
            top, bottom = (even, odd) if not bit(even, j) else (odd, even)
            lanes = []
            for half in (0, 1):
                position = list(word_position(top))
                position[0] |= half
                i = position[axis]
                k = (i % span) * (8 // span)
                lanes.append(((top, half), (bottom, half), k))
        plan.append((even, odd, tuple(lanes)))
    return tuple(plan)


def _spectral_plan(order):
    """Per pair, the two lanes' bins, halves, canonical side and table slot."""
    plan = []
    for entry in order:
        first, second = entry[4], entry[5]
        px, py, pz = word_position(first)
        lanes = []
        for half in (0, 1):
            first_bin = bin_at((px | half, py, pz))
            other_bin = negate_bin(first_bin)
            other_position = position_of_bin(other_bin)
            if word_index(*other_position) != second:
                raise ProofError(f"bin {other_bin} is not in word {second}")
            other_half = other_position[0] & 1
            first_is_canonical = linear_bin(first_bin) <= linear_bin(other_bin)
            lanes.append((half, other_half, first_is_canonical, octant_bin(first_bin)))
        if sorted(lane[1] for lane in lanes) != [0, 1]:
            raise ProofError(f"pair {first}, {second}: the lanes do not cover both halves of the second word")
        plan.append((first, second, tuple(lanes)))
    return plan


class Engine:
    def __init__(self, table, on_stage=None, stats=None):
        self.table = [unpack_slot(slot) for slot in table[:OCTANT_BINS]]
        self.banks = [[((0, 0), (0, 0))] * BANK_DEPTH for _ in range(BANKS)]
        self.on_stage = on_stage
        self.stats = stats if stats is not None else {}
        self.stage = 0
        self.peak = False
        self.stage_peak = False
        self.exponent = 0
        self.halvings = []

    def read(self, u):
        bank, address = bank_map(u)
        return self.banks[bank][address]

    def write(self, u, word):
        bank, address = bank_map(u)
        self.banks[bank][address] = word
        for point in word:
            for component in point:
                if component >= PEAK_LIMIT or component <= -PEAK_LIMIT:
                    self.stage_peak = True

    def count(self, key, amount=1):
        self.stats[key] = self.stats.get(key, 0) + amount

    def finish_stage(self, name, halve):
        self.halvings.append(halve)
        self.exponent += halve
        self.peak = self.stage_peak
        if self.on_stage is not None:
            self.on_stage(self.stage, name, self.banks, self.peak, halve)
        self.stage += 1

    def run_cycles(self, cycles, reads):
        """Step the cycles, calling reads(t) for the writes that each cycle issues."""
        pending = {}
        for t in range(cycles):
            for u, word in pending.pop(t, ()):
                self.write(u, word)
            for delay, u, word in reads(t):
                pending.setdefault(t + delay, []).append((u, word))
        if pending:
            raise ProofError(f"writes left after the last cycle: {sorted(pending)}")

    def load(self, grid):
        self.stage_peak = False
        for u in range(WORDS):
            px, py, pz = word_position(u)
            index = px + 16 * py + 256 * pz
            self.write(u, (tuple(grid[index]), tuple(grid[index + 1])))
        self.finish_stage("load", 0)

    def butterfly_pass(self, direction, number):
        halve = int(self.peak)
        self.stage_peak = False
        butterfly = forward_butterfly if direction == "forward" else inverse_butterfly
        plan = _pass_plan(direction, number)

        def reads(t):
            if t >= PASS_READS:
                return ()
            even, odd, lanes = plan[t]
            words = {even: list(self.read(even)), odd: list(self.read(odd))}
            for (top_word, top_half), (bottom_word, bottom_half), k in lanes:
                top = words[top_word][top_half]
                bottom = words[bottom_word][bottom_half]
                if -32768 in top or -32768 in bottom:
                    self.count(f"{direction}_min_operand")
                words[top_word][top_half], words[bottom_word][bottom_half] = butterfly(top, bottom, k, halve)
            return ((LANE_LATENCY, even, tuple(words[even])), (LANE_LATENCY, odd, tuple(words[odd])))

        self.run_cycles(PASS_CYCLES, reads)
        self.finish_stage(pass_name(direction, number), halve)

    def spectral_pass(self, order):
        halve = int(self.peak)
        self.stage_peak = False
        plan = _spectral_plan(order)
        captured = {}

        def reads(t):
            if t >= SPECTRAL_READS:
                return ()
            first, second, lanes = plan[t >> 1]
            if t % 2 == 0:
                captured["first"] = self.read(first)
                return ()
            first_word = captured.pop("first")
            second_word = self.read(second)
            first_new = [None, None]
            second_new = [None, None]
            for first_half, second_half, first_is_canonical, slot in lanes:
                first_value = first_word[first_half]
                second_value = second_word[second_half]
                if first_is_canonical:
                    canonical, mirror = first_value, second_value
                else:
                    canonical, mirror = second_value, first_value
                if mirror[1] == -32768:
                    self.count("spectral_conjugate_of_min")
                ge, gd = self.table[slot]
                new_canonical, new_mirror = spectral_pair(canonical, mirror, ge, gd, halve)
                if first_is_canonical:
                    first_new[first_half], second_new[second_half] = new_canonical, new_mirror
                else:
                    first_new[first_half], second_new[second_half] = new_mirror, new_canonical

            # the first word's result is written 11 cycles after its read, one cycle before the second's
            if first == second and first_new != second_new:
                raise ProofError(f"self-mirror word {first}: the two lanes write {first_new} and {second_new}")
            return ((LANE_LATENCY - 1, first, tuple(first_new)), (LANE_LATENCY, second, tuple(second_new)))

        self.run_cycles(SPECTRAL_CYCLES, reads)
        self.finish_stage("spectral", halve)

    def unload(self):
        grid = [None] * POINTS
        for u in range(WORDS):
            px, py, pz = word_position(u)
            index = px + 16 * py + 256 * pz
            grid[index], grid[index + 1] = self.read(u)
        return grid


def convolve(grid, table, order=None, on_stage=None, stats=None):
    """Return the output grid and its exponent for one convolution.

    grid is 4,096 (re, im) points in raster order, table is at least 729
    32-bit slots with Ge in bits 15:0 and Gd in bits 31:16.
    """
    if len(grid) != POINTS:
        raise ValueError(f"grid has {len(grid)} points, not {POINTS}")
    for point in grid:
        for component in point:
            fits(component, 16, "input component")
    engine = Engine(table, on_stage, stats)

    engine.load(grid)
    for number in range(TRANSFORM_PASSES):
        engine.butterfly_pass("forward", number)
    engine.spectral_pass(order if order is not None else spectral_order())
    for number in range(TRANSFORM_PASSES):
        engine.butterfly_pass("inverse", number)

    engine.stats["halvings"] = list(engine.halvings)
    return engine.unload(), engine.exponent


# Stage trace

def stage_names():
    names = ["load"]
    names += [pass_name("forward", f) for f in range(TRANSFORM_PASSES)]
    names.append("spectral")
    names += [pass_name("inverse", f) for f in range(TRANSFORM_PASSES)]
    return names


def write_trace(case_dir, out_dir):
    case_dir = Path(case_dir)
    out_dir = Path(out_dir)
    build = (REPO / "build").resolve()
    if not out_dir.resolve().is_relative_to(build):
        raise SystemExit(f"trace directory {out_dir} must be under {REPO / 'build'}")
    out_dir.mkdir(parents=True, exist_ok=True)

    grid = beats_to_grid(read_hex(case_dir / "grid_in.hex"))
    table = read_hex(case_dir / "table.hex")

    # dump every bank after each stage
    def dump(stage, name, banks, peak, halve):
        lines = [
            f"// {case_dir.name} stage {stage:02d} {name}",
            f"// halved {halve} peak {int(peak)}",
        ]
        for bank in range(BANKS):
            lines.append(f"// bank {bank}")
            lines += [f"{pack_word(word):016x}" for word in banks[bank]]
        path = out_dir / f"stage_{stage:02d}_{name}.hex"
        path.write_text("\n".join(lines) + "\n")
        print(f"stage {stage:02d} {name:12s} halved {halve} peak {int(peak)}  {path}")

    output, exponent = convolve(grid, table, on_stage=dump)
    print(f"exponent {exponent}")

    # compare with the expected output where the case has one
    expected_path = case_dir / "pot_out.hex"
    if expected_path.exists():
        matches = grid_to_beats(output) == read_hex(expected_path)
        print(f"output {'matches' if matches else 'DIFFERS FROM'} {expected_path}")
        return 0 if matches else 1
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(description="Gyeongju-PME reference model")
    parser.add_argument("--trace", nargs=2, metavar=("CASE", "OUTDIR"),
                        help="write the bank images after every stage of a case (name in tests/cases or a folder)")
    args = parser.parse_args(argv)
    if not args.trace:
        parser.print_help()
        return 2
    case, out_dir = args.trace
    case_dir = Path(case)
    if not case_dir.is_dir():
        case_dir = REPO / "tests" / "cases" / case
    if not case_dir.is_dir():
        raise SystemExit(f"no case {case}")
    return write_trace(case_dir, out_dir)


if __name__ == "__main__":
    sys.exit(main())
