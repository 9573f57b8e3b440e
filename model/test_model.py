import math
import subprocess
import sys
from pathlib import Path

import numpy as np
import pytest

from . import engine, gen_cases, scene
from .arith import Saturation, isqrt
from .chip import LINE_OVERRUN, SLANT_LIMIT, Chip, Early, Registers, Tracker, resample, search, slant_indices
from .peaks import compress_point_echo, peak_figures

REPOSITORY = Path(__file__).resolve().parent.parent
REVERSED = np.array([int(format(i, "09b")[::-1], 2) for i in range(512)])
UNIT_REPLICA = (np.full(512, 32767, dtype=np.int64), np.zeros(512, dtype=np.int64))

# rounding of one product per component, grown by the later stages
ROUNDING_RMS = math.sqrt(sum(2 ** (8 - s) for s in range(9)) * 2 / 12)


def small_values(seed, limit=40):
    rng = np.random.default_rng(seed)
    return (rng.integers(-limit, limit + 1, 512).astype(np.int64),
            rng.integers(-limit, limit + 1, 512).astype(np.int64))


def check_close(result, reference, clips):
    assert clips == 0
    error = np.abs(result - reference)
    assert np.sqrt(np.mean(error ** 2)) <= ROUNDING_RMS
    assert error.max() <= 5 * ROUNDING_RMS


def check_forward(seed, twiddle):
    x_re, x_im = small_values(seed)
    saturation = Saturation()
    re, im = engine.forward(x_re, x_im, twiddle, UNIT_REPLICA, 0, saturation)
    reference = np.fft.fft(x_re + 1j * x_im)[REVERSED]
    check_close(re + 1j * im, reference, saturation.count)


def check_inverse(seed, twiddle):
    s_re, s_im = small_values(seed)
    saturation = Saturation()
    re, im = engine.inverse(s_re, s_im, twiddle, 0, saturation)
    natural = np.zeros(512, dtype=np.complex128)
    natural[REVERSED] = s_re + 1j * s_im
    check_close(re + 1j * im, 512 * np.fft.ifft(natural), saturation.count)


def check_chirp_peak(echo_range, **wrong):
    result = compress_point_echo(echo_range, **wrong)
    for line in result.lines:
        peak, value, ratio = peak_figures(line)
        # the model puts every noiseless peak exactly at its range, though one sample would do
        assert peak == echo_range
        assert ratio > 12.0


def check_ground_peak(bottom, echo_range, replica_shift=0, line_shift=8):
    registers = scene.default_registers(threshold=4000, line_shift=line_shift)
    spectra = [scene.replica_spectrum(scene.chirp(rising=True)),
               scene.replica_spectrum(scene.chirp(rising=False))]
    spectra = [tuple(np.roll(part, replica_shift) for part in spectrum) for spectrum in spectra]
    chip = Chip()
    for address, data in scene.setup_writes(*spectra, np.full(256, 256), registers):
        chip.write(address, data)

    rng = np.random.default_rng(bottom)
    bed = scene.Seabed(bottom, bottom=1000.0, backscatter=0.0, noise=0.0,
                       targets=[(echo_range, 1000.0)])
    samples = scene.echo_samples(rng, scene.chirp(rising=True), bed, 2439)
    ping = chip.ping(samples, np.zeros(2439))

    height = ping.altitude >> 4
    assert abs(height - bottom) <= 1
    body = np.array(ping.line_bytes[0][4:])
    beyond_bottom = np.arange(2048) > math.sqrt((echo_range - 20) ** 2 - height ** 2)
    ground = int(np.argmax(np.where(beyond_bottom, body, -1)))
    assert abs(ground - math.sqrt(echo_range ** 2 - height ** 2)) <= 1.5


def check_isqrt(root):
    for n in list(range(0, 70000)) + [46340 ** 2 - 1, 46340 ** 2, 32752 ** 2, 32753 ** 2 - 1]:
        assert root(n) == math.isqrt(n)
    rng = np.random.default_rng(3)
    for n in rng.integers(0, 2 * 256 * 2047 ** 2, 2000):
        assert root(int(n)) == math.isqrt(int(n))
    for r in range(1, 46341, 97):
        assert root(r * r) == r
        assert root(r * r - 1) == r - 1


def run_tracker(plan, **settings):
    registers = Registers(**settings)
    tracker = Tracker()
    trace = []
    for detection in plan:
        window = tracker.window(registers)
        tracker.update(detection, registers)
        trace.append((window, tracker.altitude, tracker.misses, tracker.full))
    return trace


TRACK_PLAN = [400, 410, None, 395, None, None, 1400, 1390]
TRACK_TRACE = [
    ((0, 2047), 6400, 0, 0),
    ((336, 464), 6405, 0, 0),
    ((336, 464), 6405, 1, 0),
    ((336, 464), 6402, 0, 0),
    ((336, 464), 6402, 1, 0),
    ((336, 464), 6402, 2, 1),
    ((0, 2047), 22400, 0, 0),
    ((1336, 1464), 22395, 0, 0),
]


def check_tracker(plan, trace, **settings):
    assert run_tracker(plan, **settings) == trace


def test_twiddle_table():
    re, im = scene.twiddle_table()
    assert (re[0], im[0]) == (32767, 0)
    assert (re[128], im[128]) == (0, -32767)
    assert (re[64], im[64]) == (23170, -23170)
    assert re.max() <= 32767 and im.min() >= -32767


@pytest.mark.parametrize("seed", range(4))
def test_forward_matches_numpy(seed):
    check_forward(seed, scene.twiddle_table())


@pytest.mark.parametrize("seed", range(4))
def test_inverse_matches_numpy(seed):
    check_inverse(seed, scene.twiddle_table())


def test_fullscale_difference_clips_when_scaled():
    x_re = np.zeros(512, dtype=np.int64)
    x_re[0], x_re[256] = 32767, -32768
    saturation = Saturation()
    engine.forward(x_re, np.zeros(512, dtype=np.int64), scene.twiddle_table(), UNIT_REPLICA, 0x1FF, saturation)
    assert saturation.by_step.get("forward add") == 1

    x_re[0], x_re[256] = 20000, -20000
    scaled = Saturation()
    engine.forward(x_re, np.zeros(512, dtype=np.int64), scene.twiddle_table(), UNIT_REPLICA, 0x1FF, scaled)
    unscaled = Saturation()
    engine.forward(x_re, np.zeros(512, dtype=np.int64), scene.twiddle_table(), UNIT_REPLICA, 0, unscaled)
    assert scaled.count == 0
    assert unscaled.by_step.get("forward add", 0) >= 1


@pytest.mark.parametrize("echo_range", [0, 127, 128, 300, 1000, 1927, 2047])
def test_chirp_peak_in_line(echo_range):
    check_chirp_peak(echo_range)


@pytest.mark.parametrize("bottom, echo_range", [(300, 900), (150, 1700), (1200, 1600)])
def test_chirp_peak_in_ground_range(bottom, echo_range):
    check_ground_peak(bottom, echo_range)


def test_isqrt():
    check_isqrt(isqrt)


def test_slant_limit():
    slant = slant_indices(1000)
    line = np.full(2048, 4096, dtype=np.int64)
    body = resample(line, slant, 8)
    limit = math.isqrt(2047 ** 2 - 1000 ** 2)
    assert all(s > SLANT_LIMIT for s in slant[limit + 1:])
    assert (body[:limit] == 16).all() and (body[limit + 1:] == 0).all()
    assert all(a <= b for a, b in zip(slant, slant[1:]))


def test_resample_interpolates():
    line = np.zeros(2048, dtype=np.int64)
    line[100], line[101] = 1600, 3200
    slant = [100 * 16 + f for f in range(16)]
    assert list(resample(line, slant, 0)[:16]) == [255] * 16
    assert list(resample(line, slant, 4)[:16]) == [(1600 * (16 - f) + 3200 * f) // 16 >> 4 for f in range(16)]


def test_tracker_rules():
    # shift 5 makes the negative step -85 / 32 floor to -3
    check_tracker(TRACK_PLAN, TRACK_TRACE, gate=64, track_shift=5, miss_limit=2)


def test_tracker_edge_rules():
    # a limit of 0 acts as 1, and a miss after a full search changes nothing
    assert run_tracker([100, None, None], miss_limit=0)[1:] == [((36, 164), 1600, 1, 1),
                                                                ((0, 2047), 1600, 1, 1)]
    assert run_tracker([None, None]) == [((0, 2047), 0, 0, 1)] * 2
    tracker = Tracker(altitude=100 << 4, full=0)
    assert tracker.window(Registers(blank=200, gate=64)) == (200, 164)
    line = np.zeros(2048, dtype=np.int64)
    line[500] = 4096
    assert search(line, 0, 2047, 4096) is None
    line[600] = 4097
    assert search(line, 0, 2047, 4096) == 600
    assert search(line, 200, 164, 0) is None


def check_register_map(revision, identifier):
    chip = Chip(revision=revision)
    assert [chip.read(address) for address in range(16)] == [
        identifier, 0, 0, 0, 0, 0x1FF, 0, 0x1000, 64, 0, 2, 4, 8, 0, 0, 0]
    chip.write(0x1005, 0x12345678)
    chip.write(0x2003, 0x9ABCDEF0)
    chip.write(0x3001, 0xFFFF8001)
    assert (chip.read(0x1005), chip.read(0x2003), chip.read(0x3001)) == (0x12345678, 0x9ABCDEF0, 0x8001)
    assert chip.memories.replica[1] == 0x9ABCDEF0 << 32

    chip.write(0x0001, 1)
    chip.write(0x1005, 0)
    assert chip.read(0x1005) == 0 and chip.memories.twiddle[5] == 0x12345678
    assert chip.read(0x0003) == 0x10
    chip.write(0x0003, 0x10)
    assert chip.read(0x0003) == 0


@pytest.mark.parametrize("revision, identifier", [(1, 0x524C5001), (2, 0x524C5002)])
def test_register_map(revision, identifier):
    check_register_map(revision, identifier)


def test_setup_writes_order():
    case = gen_cases.short()
    writes, results = gen_cases.run_case(case)
    addresses = [address for address, data in writes]
    assert len(writes) == 256 + 1024 + 256 + 9
    assert addresses[:256] == list(range(0x1000, 0x1100))
    assert addresses[256:1280] == list(range(0x2000, 0x2400))
    assert addresses[1280:1536] == list(range(0x3000, 0x3100))
    assert addresses[1536:] == [5, 6, 7, 8, 9, 10, 11, 12, 1]
    assert writes[-1] == (1, 1)


def test_header():
    case = gen_cases.track()
    writes, results = gen_cases.run_case(case)
    flags = [(result.line_bytes[0][0], result.line_bytes[1][0]) for result in results]
    assert flags[0] == (0x30, 0xB0)
    assert flags[1] == (0x20, 0xA0)
    assert flags[3] == (0x00, 0x80)
    assert flags[5] == (0x30, 0xB0)
    for result in results:
        for side in range(2):
            header = result.line_bytes[side][:4]
            assert header[1] == result.number
            assert (header[2] << 8 | header[3]) == result.altitude


def test_cases_are_current(tmp_path):
    command = [sys.executable, "-m", "model.gen_cases", "--quiet", "--out", str(tmp_path)]
    subprocess.run(command, cwd=REPOSITORY, check=True)
    committed = REPOSITORY / "tests" / "cases"
    for case in gen_cases.CASES:
        for made in sorted((tmp_path / case).iterdir()):
            assert made.read_bytes() == (committed / case / made.name).read_bytes(), made.name


def test_overrun_case_is_current(tmp_path):
    folder = REPOSITORY / "tests" / "cases" / "overrun"
    subprocess.run([sys.executable, str(folder / "make_case.py"), "--out", str(tmp_path)], cwd=REPOSITORY,
                   check=True, stdout=subprocess.DEVNULL)
    for made in sorted(tmp_path.iterdir()):
        assert made.read_bytes() == (folder / made.name).read_bytes(), made.name


# every block of these cases reaches the line memory, so both revisions give the same bytes
@pytest.mark.parametrize("revision", [1, 2])
@pytest.mark.parametrize("case", gen_cases.CASES)
def test_case_files_replay(case, revision):
    directory = REPOSITORY / "tests" / "cases" / case
    info = gen_cases.read_hex(directory / "info.hex")
    expected = gen_cases.read_hex(directory / "expected.hex")
    assert info[2] == len(expected) == info[3] * 2 * 2052
    assert info[0] == len(gen_cases.read_hex(directory / "setup.hex"))
    assert info[1] == len(gen_cases.read_hex(directory / "samples.hex"))
    assert gen_cases.replay_case(directory, revision) == expected


def overrun_pings():
    registers = scene.default_registers(threshold=4000)
    spectra = [scene.replica_spectrum(wave) for wave in gen_cases.waves()]
    writes = scene.setup_writes(*spectra, scene.gain_curve(), registers)
    rng = np.random.default_rng(12)
    pings = [gen_cases.seabed_ping(rng, scene.Seabed(60 + 40 * n, bottom=1500, noise=20),
                                   scene.Seabed(62 + 40 * n, bottom=1500, noise=20)) for n in range(2)]

    def chip(revision=1):
        made = Chip(revision=revision)
        for address, data in writes:
            made.write(address, data)
        return made
    return chip, pings


def check_early(ground_from, claimed, after_start=False):
    """Port block 0 of the next ping written while the port line waits."""
    chip, pings = overrun_pings()
    plain = chip()
    waiting, following = (plain.ping(*ping) for ping in pings)

    early = chip()
    overrun = early.ping(*pings[0], early=Early(*pings[1], blocks=((0,), ()), ground_from=(ground_from, 0),
                                                after_start=(after_start, False)))
    after = early.ping(*pings[1], blocks=(range(1, 8), None))

    # the next ping loses nothing by the early write
    assert after.line_bytes[0][4:] == following.line_bytes[0][4:]
    assert after.line_bytes[1] == following.line_bytes[1]
    assert early.flags & LINE_OVERRUN

    # the waiting line reads block 0's outputs from claimed on, the old ones before
    slant = slant_indices(waiting.altitude >> 4)
    mixed = np.concatenate([following.lines[0][:257], waiting.lines[0][257:]])
    body = list(resample(mixed, slant, 8))
    body[:claimed] = waiting.line_bytes[0][4:4 + claimed]
    assert overrun.line_bytes[0][4:] == body
    assert overrun.line_bytes[1] == waiting.line_bytes[1]
    assert overrun.line_bytes[0][4:] != waiting.line_bytes[0][4:]

    # the overrun bit goes to the overrun line if it had not started, and to
    # the side's next line for writes after the start
    assert overrun.line_bytes[0][0] == waiting.line_bytes[0][0] | (0x40 if ground_from == 0 else 0)
    assert after.line_bytes[0][0] == following.line_bytes[0][0] | (0x40 if ground_from or after_start else 0)
    assert after.line_bytes[1][0] == following.line_bytes[1][0]


@pytest.mark.parametrize("ground_from, after_start", [(0, False), (0, True), (40, False)])
def test_early_block_read_by_waiting_line(ground_from, after_start):
    check_early(ground_from, ground_from, after_start)


# blocks that reach the line memory when a ping loses no block 0, or the named ones
WITHOUT_BLOCK_0 = {
    "none": (None, None),
    "starboard": (None, range(1, 9)),
    "port": (range(1, 8), None),
    "both": (range(1, 8), range(1, 9)),
}


def check_lost_block_0(first, lost, numbers, revision=1):
    """Header ping numbers of pings that lose block 0 of a side, or of both."""
    chip, pings = overrun_pings()
    made = chip(revision)
    made.pings = first
    seen = []
    for n, sides in enumerate(lost):
        result = made.ping(*pings[n % 2], blocks=WITHOUT_BLOCK_0[sides])
        seen.append([line[1] for line in result.line_bytes])
    assert seen == [[number, number] for number in numbers]


@pytest.mark.parametrize("revision, first, lost, numbers", [
    (1, 0, ["starboard", "none", "starboard"], [0, 1, 1]),
    (1, 254, ["none", "none", "starboard", "starboard", "none"], [254, 255, 255, 255, 2]),
    (1, 0, ["none", "port", "both"], [0, 1, 1]),
    (2, 0, ["starboard", "none", "starboard"], [0, 1, 2]),
    (2, 254, ["none", "starboard", "port", "starboard", "none"], [254, 255, 0, 1, 2]),
    (2, 0, ["none", "both", "starboard", "both"], [0, 0, 2, 2]),
])
def test_ping_number_without_block_0(revision, first, lost, numbers):
    check_lost_block_0(first, lost, numbers, revision)


def check_early_number(revision, number):
    """Ping number of a ping whose port block 0 was written while the previous ping's lines waited."""
    chip, pings = overrun_pings()
    made = chip(revision)
    waiting = made.ping(*pings[0], early=Early(*pings[1], blocks=((0,), ())))
    after = made.ping(*pings[1], blocks=WITHOUT_BLOCK_0["both"])
    assert [line[1] for line in waiting.line_bytes] == [0, 0]
    assert [line[1] for line in after.line_bytes] == [number, number]


@pytest.mark.parametrize("revision, number", [(1, 0), (2, 1)])
def test_ping_number_from_early_port_block_0(revision, number):
    check_early_number(revision, number)


def release_15_overrun(folder):
    subprocess.run([sys.executable, str(REPOSITORY / "eco" / "cases" / "overrun" / "make_case.py"), "--out",
                    str(folder)], cwd=REPOSITORY, check=True, stdout=subprocess.DEVNULL)


def check_release_15_overrun(folder, locked):
    """Release 1.5's overrun case differs from the locked one in ping 2's two ping numbers only."""
    changed = {}
    for name in ("info.hex", "setup.hex", "samples.hex", "expected.hex"):
        ours = gen_cases.read_hex(folder / name)
        theirs = gen_cases.read_hex(locked / name)
        assert len(ours) == len(theirs), name
        changed.update({(name, index): (theirs[index], ours[index])
                        for index in range(len(ours)) if ours[index] != theirs[index]})
    ping_2 = 2 * 2 * 2052
    assert changed == {("expected.hex", ping_2 + 1): (1, 2), ("expected.hex", ping_2 + 2052 + 1): (1, 2)}


def test_release_15_overrun_case(tmp_path):
    release_15_overrun(tmp_path)
    committed = REPOSITORY / "eco" / "cases" / "overrun"
    for made in sorted(tmp_path.iterdir()):
        assert made.read_bytes() == (committed / made.name).read_bytes(), made.name
    check_release_15_overrun(committed, REPOSITORY / "tests" / "cases" / "overrun")


WRONG_INPUTS = {
    "forward with conjugated twiddles": lambda: check_forward(0, (scene.twiddle_table()[0], -scene.twiddle_table()[1])),
    "inverse with twiddles shifted by one": lambda: check_inverse(0, tuple(np.roll(part, 1) for part in scene.twiddle_table())),
    "replica shifted by one bin": lambda: check_chirp_peak(1000, replica_shift=1),
    "replica of the other side": lambda: check_chirp_peak(1000, swap_replicas=True),
    "ground range with a shifted replica": lambda: check_ground_peak(300, 900, replica_shift=8),
    "ground range without the 8-bit shift": lambda: check_ground_peak(300, 900, line_shift=0),
    "isqrt that rounds": lambda: check_isqrt(lambda n: int(math.sqrt(n) + 0.5)),
    "tracker with another shift": lambda: check_tracker(TRACK_PLAN, TRACK_TRACE, gate=64, track_shift=4, miss_limit=2),
    "tracker with another miss limit": lambda: check_tracker(TRACK_PLAN, TRACK_TRACE, gate=64, track_shift=5, miss_limit=3),
    "waiting line that reads the early block too late": lambda: check_early(0, 40),
    "waiting line that reads the early block too soon": lambda: check_early(40, 0),
    "ping number of the ping itself after a lost block 0": lambda: check_lost_block_0(0, ["none", "starboard"], [0, 1]),
    "revision 2 read as revision 1 after a lost starboard block 0":
        lambda: check_lost_block_0(0, ["none", "starboard"], [0, 0], revision=2),
    "revision 2 giving its own number to a ping without either block 0":
        lambda: check_lost_block_0(0, ["none", "both"], [0, 1], revision=2),
    "revision 2 ignoring an early port block 0": lambda: check_early_number(2, 0),
    "revision 2 reading the ID register of revision 1": lambda: check_register_map(2, 0x524C5001),
    "release 1.5 overrun case against the locked case itself":
        lambda: check_release_15_overrun(REPOSITORY / "tests" / "cases" / "overrun",
                                         REPOSITORY / "tests" / "cases" / "overrun"),
}


@pytest.mark.parametrize("name", WRONG_INPUTS)
def test_checks_fail_on_wrong_input(name):
    with pytest.raises(AssertionError):
        WRONG_INPUTS[name]()
