import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

from . import scene
from .arith import to_signed16
from .chip import PING_SAMPLES, Chip

PERIOD = PING_SAMPLES


@dataclass
class Case:
    name: str
    registers: object
    pings: list
    gain: np.ndarray = field(default_factory=scene.gain_curve)
    expected_detections: list = None
    expect_saturation: bool = False


def waves():
    return scene.chirp(rising=True), scene.chirp(rising=False)


def seabed_ping(rng, port_bed, starboard_bed, period=PERIOD):
    port_wave, starboard_wave = waves()
    return (scene.echo_samples(rng, port_wave, port_bed, period),
            scene.echo_samples(rng, starboard_wave, starboard_bed, period))


def workload():
    rng = np.random.default_rng(1101)
    pings = []
    altitudes = [300, 301, 303]
    for altitude in altitudes:
        port = scene.Seabed(altitude, targets=[(900, 1200), (1650, 700)],
                            shadows=[(905, 960), (1655, 1690)], noise=20, backscatter=300)
        starboard = scene.Seabed(altitude + 1, targets=[(1400, 900)],
                                 shadows=[(1405, 1500)], noise=20, backscatter=300)
        pings.append(seabed_ping(rng, port, starboard))
    return Case("workload", scene.default_registers(threshold=0x4000), pings,
                expected_detections=altitudes)


def track():
    rng = np.random.default_rng(2203)
    registers = scene.default_registers(threshold=0x4000, gate=64, track_shift=3, miss_limit=2)
    period = 2560
    plan = [(400, 1.0), (420, 1.0), (426, 1.0), (426, 0.04), (426, 0.04),
            (1426, 1.0), (1431, 1.0), (1422, 1.0)]
    pings = []
    for altitude, strength in plan:
        # echoes weaken as the gain rises, so that every locked ping peaks alike
        level = strength * 600 / (300 + altitude)
        port = scene.Seabed(altitude, bottom=2000 * level, backscatter=300 * level, noise=20)
        starboard = scene.Seabed(altitude + 2, bottom=2000 * level, backscatter=300 * level, noise=20)
        pings.append(seabed_ping(rng, port, starboard, period))
    expected = [altitude if strength == 1.0 else None for altitude, strength in plan]
    return Case("track", registers, pings, expected_detections=expected)


def pattern_samples(rng, period, pieces, noise=30.0):
    samples = noise * (rng.standard_normal(period) + 1j * rng.standard_normal(period))
    samples = scene.quantize(samples)
    for position, values in pieces:
        samples[position:position + len(values)] = values
    return samples


def fullscale_scaled():
    rng = np.random.default_rng(3307)
    port_wave, starboard_wave = waves()
    port = pattern_samples(rng, PERIOD, [
        (0, [20000 - 20000j]),
        (256, [-20000 + 20000j]),
        (300, np.tile([32767 - 32767j, -32767 + 32767j], 128)),
        (700, np.full(256, -32768 - 32768j)),
        (1100, scene.quantize(32767 * port_wave)),
        (1600, np.tile([32767 + 32767j, -32768 - 32768j], 128)),
    ])
    starboard = pattern_samples(rng, PERIOD, [
        (0, [-20000 + 20000j]),
        (256, [20000 - 20000j]),
        (500, np.tile([32767 - 32768j, 32767 - 32768j, -32768 + 32767j, -32768 + 32767j], 64)),
        (1000, scene.quantize(32767 * starboard_wave)),
        (1500, np.tile([-32768 - 32768j, 32767 + 32767j], 128)),
        (2100, np.full(200, 32767 + 32767j)),
    ])
    registers = scene.default_registers(fwd_scale=0x1FF, inv_scale=0x007)
    return Case("fullscale_scaled", registers, [(port, starboard)], expect_saturation=True)


def fullscale_unscaled():
    rng = np.random.default_rng(4409)
    port_wave, starboard_wave = waves()
    port = pattern_samples(rng, PERIOD, [
        (0, [20000]),
        (256, [-20000]),
        (400, np.tile([32767 + 32767j, -32767 - 32767j], 128)),
        (900, scene.quantize(32767 * port_wave)),
        (1400, np.full(256, 32767 - 32768j)),
        (1900, np.tile([-32768, 32767], 128)),
    ], noise=10.0)
    starboard = pattern_samples(rng, PERIOD, [
        (0, [20000j]),
        (256, [-20000j]),
        (600, np.tile([-32768 + 32767j, 32767 - 32768j], 128)),
        (1200, scene.quantize(-32767j * starboard_wave)),
        (1800, np.tile([32767 + 32767j] * 3 + [-32768 - 32768j], 64)),
    ], noise=10.0)
    registers = scene.default_registers(fwd_scale=0, inv_scale=0x1FF, line_shift=6)
    return Case("fullscale_unscaled", registers, [(port, starboard)], expect_saturation=True)


def edges():
    # echoes beyond r = 2047 are strong enough to be taken for the bottom if they wrapped
    rng = np.random.default_rng(5501)
    near = [(3, 300), (64, 500), (127, 700), (128, 400), (129, 600), (135, 800)]
    far = [(2041, 400), (2047, 600)]
    port = scene.Seabed(1200, bottom=1500, backscatter=100, noise=20,
                        targets=near + far + [(2052, 2000), (2120, 2500)])
    starboard = scene.Seabed(1201, bottom=1500, backscatter=100, noise=20,
                             targets=[(r, a + 100) for r, a in near] + far + [(2100, 2500), (2170, 2500)])
    registers = scene.default_registers(threshold=0x3000)
    return Case("edges", registers, [seabed_ping(rng, port, starboard)],
                gain=scene.gain_curve(reference=1000.0), expected_detections=[1200])


def short():
    rng = np.random.default_rng(6607)
    port = scene.Seabed(150, bottom=300, backscatter=40, noise=5)
    starboard = scene.Seabed(152, bottom=300, backscatter=40, noise=5)
    registers = scene.default_registers(threshold=0x0800, line_shift=4)
    return Case("short", registers, [seabed_ping(rng, port, starboard)], expected_detections=[150])


CASES = {
    "workload": workload,
    "track": track,
    "fullscale_scaled": fullscale_scaled,
    "fullscale_unscaled": fullscale_unscaled,
    "edges": edges,
    "short": short,
}


def run_case(case):
    port_wave, starboard_wave = waves()
    writes = scene.setup_writes(scene.replica_spectrum(port_wave),
                                scene.replica_spectrum(starboard_wave),
                                case.gain, case.registers)
    chip = Chip()
    for address, data in writes:
        chip.write(address, data)
    results = [chip.ping(port, starboard) for port, starboard in case.pings]
    return writes, results


def check_case(case, results):
    """Stop when a scene no longer does what its case is meant to exercise."""
    problems = []
    if case.expected_detections is not None:
        for result, expected in zip(results, case.expected_detections):
            found = [d for d in result.detections if d is not None]
            if expected is None and found:
                problems.append(f"ping {result.number}: bottom found at {found}, none wanted")
            if expected is not None and (not found or abs(min(found) - expected) > 3):
                problems.append(f"ping {result.number}: bottom at {found}, {expected} wanted")
    saturated = any(result.saturation for result in results)
    if saturated != case.expect_saturation:
        problems.append(f"saturation {saturated}, {case.expect_saturation} wanted")
    return problems


def hex_lines(values, digits):
    return [format(int(value), f"0{digits}x") for value in values]


def sample_word(flags, port, starboard):
    fields = [int(port.real), int(port.imag), int(starboard.real), int(starboard.imag)]
    return format(flags, "x") + "".join(format(value & 0xFFFF, "04x") for value in fields)


def write_case(case, writes, results, directory):
    directory.mkdir(parents=True, exist_ok=True)
    banner = f"// generated by model/gen_cases.py: python3 -m model.gen_cases {case.name}"

    setup = [format((address << 32) | data, "012x") for address, data in writes]

    samples = []
    for port, starboard in case.pings:
        for n in range(len(port)):
            samples.append(sample_word(1 if n == 0 else 0, port[n], starboard[n]))

    expected = []
    lines = []
    altitudes = []
    for result in results:
        for side in range(2):
            expected += hex_lines(result.line_bytes[side], 2)
            lines += hex_lines(result.lines[side], 4)
        altitudes.append(format(result.altitude, "04x"))

    info = hex_lines([len(setup), len(samples), len(expected), len(results)], 8)

    files = {
        "info.hex": info,
        "setup.hex": setup,
        "samples.hex": samples,
        "expected.hex": expected,
        "lines.hex": lines,
        "alt.hex": altitudes,
    }
    for name, body in files.items():
        (directory / name).write_text("\n".join([banner] + body) + "\n")


def write_bench_files(folder, banner, writes, pings, results):
    """The four files that the testbench reads, for a generator of its own."""
    folder.mkdir(parents=True, exist_ok=True)
    setup = [format((address << 32) | data, "012x") for address, data in writes]
    samples = []
    for port, starboard in pings:
        for n in range(PING_SAMPLES):
            samples.append(sample_word(1 if n == 0 else 0, port[n], starboard[n]))
    expected = []
    for result in results:
        for side in range(2):
            expected += hex_lines(result.line_bytes[side], 2)
    info = hex_lines([len(setup), len(samples), len(expected), len(results)], 8)
    for name, body in (("info.hex", info), ("setup.hex", setup), ("samples.hex", samples),
                       ("expected.hex", expected)):
        (folder / name).write_text("\n".join([banner] + body) + "\n")
    print(f"make_case: {len(setup)} setup writes, {len(samples)} samples, {len(expected)} line bytes")


def read_hex(path):
    lines = path.read_text().splitlines()
    return [int(line, 16) for line in lines if line and not line.startswith("//")]


def replay_case(directory, revision=1):
    """Run a case from its files alone, as the testbench sees them."""
    chip = Chip(revision=revision)
    for word in read_hex(directory / "setup.hex"):
        chip.write(word >> 32, word & 0xFFFFFFFF)

    pings = []
    for word in read_hex(directory / "samples.hex"):
        parts = [to_signed16(word >> shift) for shift in (48, 32, 16, 0)]
        if word >> 64 & 1:
            pings.append([[], []])
        pings[-1][0].append(complex(parts[0], parts[1]))
        pings[-1][1].append(complex(parts[2], parts[3]))

    line_bytes = []
    for port, starboard in pings:
        result = chip.ping(np.array(port), np.array(starboard))
        line_bytes += result.line_bytes[0] + result.line_bytes[1]
    return line_bytes


def describe(case, results):
    rows = []
    for result in results:
        steps = ", ".join(f"{step} {count}" for step, count in sorted(result.clip_steps.items()))
        rows.append(
            f"  ping {result.number}: full {result.full} window {result.window} "
            f"detections {result.detections} altitude {result.altitude / 16:.4f} "
            f"clips {result.clips}{' (' + steps + ')' if steps else ''}")
    return "\n".join([case.name] + rows)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.gen_cases")
    parser.add_argument("cases", nargs="*", help="cases to write, all by default")
    parser.add_argument("--out", default="tests/cases", help="folder that holds one folder a case")
    parser.add_argument("--list", action="store_true", help="print the case names and stop")
    parser.add_argument("--quiet", action="store_true")
    arguments = parser.parse_args(argv)

    if arguments.list:
        print("\n".join(CASES))
        return 0

    names = arguments.cases or list(CASES)
    unknown = [name for name in names if name not in CASES]
    if unknown:
        parser.error(f"unknown case {', '.join(unknown)}")

    failed = False
    for name in names:
        case = CASES[name]()
        writes, results = run_case(case)
        problems = check_case(case, results)
        if not arguments.quiet:
            print(describe(case, results))
        if problems:
            failed = True
            for problem in problems:
                print(f"{name}: {problem}", file=sys.stderr)
            continue
        write_case(case, writes, results, Path(arguments.out) / name)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
