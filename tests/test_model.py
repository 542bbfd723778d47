# Gyeongju-PME reference model proofs

import math
import random
import subprocess
import sys
from functools import lru_cache
from pathlib import Path

import numpy as np
import pytest

REPO = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPO / "model"))
import pme_model as model

CASES = REPO / "tests" / "cases"


@pytest.fixture
def report(capsys):
    def show(text):
        with capsys.disabled():
            print(f"\n  {text}", end="")
    return show


@lru_cache(maxsize=None)
def case_inputs(name):
    grid = model.beats_to_grid(model.read_hex(CASES / name / "grid_in.hex"))
    table = model.read_hex(CASES / name / "table.hex")
    return grid, table


def as_array(grid):
    return np.array([complex(*point) for point in grid]).reshape(16, 16, 16)


# Bank map

def test_bank_map_is_a_bijection(report):
    report(model.prove_bank_map())


def test_bank_map_proof_rejects_a_wrong_colour(report):
    def bad_map(u):
        bank, address = model.bank_map(u)
        px, py, pz = model.word_position(u)
        c1 = model.bit(py, 0) ^ model.bit(pz, 2)
        return (bank & 3) | (c1 << 2), address

    with pytest.raises(model.ProofError) as error:
        model.prove_bank_map(bad_map)
    report(f"colour c1 = py[0] ^ pz[2] rejected: {error.value}")


# Butterfly passes

def test_every_butterfly_pass_is_conflict_free(report):
    for direction in ("forward", "inverse"):
        for number in range(model.TRANSFORM_PASSES):
            _, _, j = model.pass_geometry(direction, number)
            cycles = model.prove_pass_schedule(model.pass_schedule(direction, number), j)
            assert cycles == 1024 + 12
    report("24 butterfly passes: four different banks in every cycle, every word read once and "
           "written once 11 cycles later, 1,036 cycles a pass")


def test_pass_proof_rejects_a_bank_map_without_full_parity(report):
    # Parity leaves out u[0], and c1 takes it, so the map is still a bijection.
    def bad_map(u):
        bank, address = model.bank_map(u)
        px, py, pz = model.word_position(u)
        p = model.parity(u >> 1)
        c1 = model.bit(py, 0) ^ model.bit(pz, 3) ^ model.bit(u, 0)
        return (c1 << 2) | (bank & 2) | p, address

    inverse = {bad_map(u): u for u in range(model.WORDS)}
    assert len(inverse) == model.WORDS

    def bad_word_at(bank, address):
        return inverse[(bank, address)]

    schedule = model.pass_schedule("forward", 2, bad_map, bad_word_at)
    with pytest.raises(model.ProofError) as error:
        model.prove_pass_schedule(schedule, 0, bad_word_at)
    report(f"parity without u[0] rejected on pass forward_x2: {error.value}")


# Spectral pass

def test_spectral_order_is_conflict_free(report):
    order = model.spectral_order()
    segments = [entry[0] for entry in order]
    assert [segments.count(s) for s in "ABCD"] == [896, 112, 12, 8]

    cycles = model.prove_spectral_schedule(model.spectral_schedule(order))
    assert cycles == 2056 + 12
    report("spectral order: 2,056 reads, pairs on consecutive cycles, every word once and the 8 "
           "self-mirror words twice, bank of cycle t never the bank of t - 11, writes 11 cycles "
           "after reads, 2,068 cycles")


def test_spectral_lanes_pair_and_choose_canonical_as_specified(report):
    for entry in model.spectral_order():
        segment, kx8 = entry[0], entry[1]
        (_, _, lanes), = model._spectral_plan([entry])
        for lane, (first_half, second_half, first_is_canonical, _) in enumerate(lanes):
            assert first_half == lane
            assert (second_half == first_half) == (kx8 == 0)
            if segment == "D" and kx8 == 0:
                continue
            mirror_is_canonical = lane == 1 and (segment == "C" or (segment == "D" and kx8 == 4))
            assert first_is_canonical != mirror_is_canonical, entry
    report("spectral lanes: halves straight only for kx8 = 0, canonical bin in the mirror word "
           "only for lane 1 in segment C and in segment D with kx8 = 4")


def test_spectral_proof_rejects_a_moved_pair(report):
    order = model.spectral_order()
    moved = order[1:] + order[:1]
    with pytest.raises(model.ProofError) as error:
        model.prove_spectral_schedule(model.spectral_schedule(moved))
    report(f"first pair of segment A moved to the end rejected: {error.value}")


# Convolution schedule

def test_convolution_schedule_totals(report):
    phases = model.convolution_schedule()
    assert len(phases) == 25
    assert [cycles for _, cycles in phases].count(1036) == 24
    total = sum(cycles for _, cycles in phases)
    assert total == 12 * 1036 + 2068 + 12 * 1036 == 26932
    assert model.TURNAROUND_CYCLES == 26940 <= 27500
    assert 1023 + model.TURNAROUND_CYCLES + 1023 == 28986 <= 30000
    report(f"convolution: {total} pass cycles, turnaround {model.TURNAROUND_CYCLES}, "
           f"back-to-back convolution {1023 + model.TURNAROUND_CYCLES + 1023} cycles")


# Read order

@pytest.mark.parametrize("name", ["random_small", "random_full", "saturate", "impulse", "full_scale"])
def test_swapped_mirror_reads_give_identical_results(name, report):
    grid, table = case_inputs(name)
    natural = model.convolve(grid, table)
    swapped = model.convolve(grid, table, order=model.swapped_order(model.spectral_order()))
    assert natural == swapped
    report(f"{name}: swapping every mirror pair's reads gives the same {model.POINTS} points, exponent {natural[1]}")


def test_self_mirror_bins_get_one_value_from_both_formulas(report):
    rng = random.Random(3)
    for _ in range(20000):
        value = (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
        ge, gd = rng.randint(-32768, 32767), rng.randint(-32768, 32767)
        canonical, mirror = model.spectral_pair(value, value, ge, gd, rng.randint(0, 1))
        assert canonical == mirror
    report("self-mirror bins: canonical and mirror formulas agree on 20,000 random values")


# Floating-point reference

def float_convolution(grid, table, exponent):
    spectrum = np.fft.fftn(as_array(grid))
    mirror = np.conj(np.roll(np.flip(spectrum), 1, axis=(0, 1, 2)))
    charge = (spectrum + mirror) / 2
    dispersion = (spectrum - mirror) / 2

    ge = np.zeros((16, 16, 16))
    gd = np.zeros((16, 16, 16))
    for z in range(16):
        for y in range(16):
            for x in range(16):
                e, d = model.unpack_slot(table[model.octant_bin((x, y, z))])
                ge[z, y, x] = e / 32768
                gd[z, y, x] = d / 32768

    # undo the 2^12 of the two unnormalized transforms and the stage halvings
    return np.fft.ifftn(ge * charge + gd * dispersion) * 4096 / 2 ** exponent


# Round-half-up bias collects in output point (0, 0, 0), so the worst point
# error is far above the RMS error. random_full saturates 27 products in forward
# pass 0 and gets a wider bound.
FLOAT_TOLERANCE = {
    "random_small": (0.005, 0.01),
    "table_b": (0.005, 0.01),
    "impulse": (0.005, 0.01),
    "random_full": (0.02, 0.03),
}


@pytest.mark.parametrize("name", sorted(FLOAT_TOLERANCE))
def test_model_matches_floating_point_convolution(name, report):
    grid, table = case_inputs(name)
    output, exponent = model.convolve(grid, table)
    reference = float_convolution(grid, table, exponent)
    error = as_array(output) - reference

    rms_error = np.sqrt(np.mean(np.abs(error) ** 2)) / np.sqrt(np.mean(np.abs(reference) ** 2))
    peak = max(np.abs(reference.real).max(), np.abs(reference.imag).max())
    worst = max(np.abs(error.real).max(), np.abs(error.imag).max()) / peak
    rms_limit, worst_limit = FLOAT_TOLERANCE[name]
    report(f"{name}: exponent {exponent}, RMS error {rms_error:.2%} (limit {rms_limit:.1%}), "
           f"worst point {worst:.2%} of peak (limit {worst_limit:.1%})")
    assert rms_error <= rms_limit
    assert worst <= worst_limit


# Saturation

def test_twiddle_table_is_rounded_half_up(report):
    for k, (real, imaginary) in enumerate(model.TWIDDLES):
        angle = 2 * math.pi * k / 16
        assert real == math.floor(16384 * math.cos(angle) + 0.5)
        assert imaginary == math.floor(-16384 * math.sin(angle) + 0.5)
    report("twiddles: round half up of 16384 cos and -16384 sin for k = 0 to 7")


def test_twiddle_overflow_saturates(report):
    top, bottom = (24000, 24000), (-24000, -24000)
    unsaturated = model.rnd((24000 * 11585 - 24000 * -11585), 14)
    assert model.forward_butterfly(top, bottom, 2, 1) == ((0, 0), (32767, 0))

    # check the same butterfly inside the directed case
    grid, table = case_inputs("twiddle_overflow")
    stages = {}

    def keep(stage, name, banks, peak, halve):
        bank, address = model.bank_map(model.word_index(10, 0, 0))
        stages[name] = (banks[bank][address][0], halve)

    model.convolve(grid, table, on_stage=keep)
    point, halve = stages["forward_x8"]
    assert halve == 1
    assert point == (32767, 0)
    report(f"twiddle overflow: point (10, 0, 0) after forward_x8 is {point}, "
           f"{unsaturated} before saturation, {unsaturated - 65536} if wrapped")


def test_saturate_case_stays_within_widths(report):
    grid, table = case_inputs("saturate")
    stats = {}
    model.convolve(grid, table, stats=stats)
    assert stats["forward_min_operand"] > 0
    assert stats["spectral_conjugate_of_min"] > 0
    with pytest.raises(model.WidthError):
        model.fits(32768, 16, "component")
    report(f"saturate: {stats['forward_min_operand']} forward butterflies with a -32768 operand and "
           f"{stats['spectral_conjugate_of_min']} spectral conjugates of -32768, every intermediate within its width")


# Case files

def test_case_files_match_the_generator(report):
    result = subprocess.run([sys.executable, str(REPO / "model" / "gen_cases.py"), "--check"],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    report(f"tests/cases: {result.stdout.count('checked')} cases equal the generator's output")


def test_case_check_rejects_a_changed_file(tmp_path, report):
    generator = [sys.executable, str(REPO / "model" / "gen_cases.py"), "--dir", str(tmp_path), "--case", "impulse"]
    subprocess.run(generator, check=True, capture_output=True)
    path = tmp_path / "impulse" / "pot_out.hex"
    lines = path.read_text().splitlines()
    lines[1] = "0" * 31 + "1"
    path.write_text("\n".join(lines) + "\n")

    result = subprocess.run(generator + ["--check"], capture_output=True, text=True)
    assert result.returncode == 1
    report(f"changed output beat rejected: {result.stdout.splitlines()[0]}")


def test_trace_writes_every_stage(report):
    out_dir = REPO / "build" / "model" / "trace_impulse"
    result = subprocess.run([sys.executable, str(REPO / "model" / "pme_model.py"), "--trace", "impulse", str(out_dir)],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    files = sorted(out_dir.glob("stage_*.hex"))
    assert len(files) == 26
    assert len(model.read_hex(files[13])) == 2048
    report(f"trace: {len(files)} stage images, {result.stdout.splitlines()[-1]}")
