#!/usr/bin/env python3
"""Generates the overrun case of the testbench run +test=overrun.

usage: make_case.py [--out DIR]

Writes info.hex, setup.hex, samples.hex and expected.hex: three pings whose
lines are predicted by the reference model, with ping 2's port block 0
written into the port line memory while ping 1's port line waits.

Ping 0 (2.5 MS/s) writes every line-memory word, and its bottom return
passes the threshold first at slant 1, which becomes the altitude. Ping 1
has nothing above the threshold in the port window [0, 2] nor anywhere on
the starboard side, so the altitude stays 1. Its port search reads word 0
last, which is the word that its port line reads first.

Ping 1 ends at 5 MS/s, so that its last blocks queue and its last
starboard block is written just before ping 2's port block 0 completes.
A first MBIST hold, requested while that block is in the engine, drops
ping 2's starboard block 0. GATE is 2047 by then, so ping 1's starboard
search covers the whole line (2,048 cycles), and the engine takes port
block 0 while it runs. A second hold keeps ping 1's lines waiting until
port block 0 has written word 0 and is withdrawn before the block's last
write, while the engine is still busy, so neither hold is granted. Ping 1's
port line is thus formed from block 0's values and its header carries the
overrun. So does ping 2's port line, because block 0's last words are
written after ping 1's port line has started, ahead of it. Ping 2 ends at
5 MS/s too, and its starboard block 7 is replaced by
block 8, which sets BLOCK_DROP.

A hold masks staging writes, and a block that waits for the engine at
5 MS/s has its oldest samples overwritten before it is loaded. Every sample
that can meet either case is therefore made equal to what its staging
address already holds, so the outcome does not depend on the exact cycle.
Which blocks reach the line memory, and which samples are so fixed, follow
from the service rules of the Specification chapter (section Staging and
block sequencing) for every block time from BLOCK_LOW to BLOCK_HIGH cycles.
The testbench uses the same sample indices.
"""

import argparse
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model import scene
from model.chip import PING_SAMPLES, REGISTER_ADDRESS, Chip, Early, search
from model.gen_cases import waves, write_bench_files

CLK_NS = 8.474
THRESHOLD = 0x4000
GATE_WIDE = 2047
BOTTOM = 2

# sample periods in ns, as stretches (first sample, period) of each ping
SLOW_NS = 400.0
FAST_NS = 200.0
RATES = [
    [(0, SLOW_NS)],
    [(0, SLOW_NS), (2130, FAST_NS)],
    [(0, FAST_NS), (769, SLOW_NS), (1797, FAST_NS)],
]

# holds in ping 2 by sample index; the second ends HOLD_B_LEAD cycles
# before port block 0's last line-memory write
HOLD_A = (380, 430)
HOLD_B_START = 527
HOLD_B_LEAD = 128
GATE_AT = 285

# block time range, cycles of a load, of a full-line search, and the
# lead of samples fixed around a hold in ns
BLOCK_LOW = 5400
BLOCK_HIGH = 5720
LOAD_CYCLES = 540
SEARCH_CYCLES = 2048
SPI_WRITE_NS = 6500.0
HOLD_GUARD_NS = 2000.0
LINE_NS = 4 * CLK_NS

PORT_BLOCKS = [257 * j for j in range(8)]
STARBOARD_BLOCKS = [257 * j - 129 for j in range(9)]


def fail(message):
    print(f"make_case: FAIL {message}")
    sys.exit(1)


def sample_periods():
    periods = []
    for stretches in RATES:
        period = np.zeros(PING_SAMPLES)
        for first, length in stretches:
            period[first:] = length
        periods.append(period)
    return periods


def sample_times():
    """Start of each sample of every ping, in ns, with ping 2's x[0] at 0."""
    periods = sample_periods()
    starts = [np.concatenate([[0.0], np.cumsum(period[:-1])]) for period in periods]
    offset = [0.0, 0.0, 0.0]
    offset[1] = -(starts[1][-1] + periods[1][-1])
    offset[0] = offset[1] - (starts[0][-1] + periods[0][-1])
    return [start + shift for start, shift in zip(starts, offset)]


def schedule(block_cycles):
    """Every block of the case with its completion, its fate and, if written, its engine time."""
    times = sample_times()
    periods = sample_periods()
    length = block_cycles * CLK_NS
    blocks = []
    for ping in range(3):
        for side, bases in enumerate((PORT_BLOCKS, STARBOARD_BLOCKS)):
            for index, base in enumerate(bases):
                # a sample is written after its last word, three quarters of a period after its start
                last = base + 511
                blocks.append((times[ping][last] + 0.75 * periods[ping][last] + 100.0, ping, side, index))
    blocks.sort()

    completed = dict(((ping, side, index), time) for time, ping, side, index in blocks)
    block_0 = completed[(2, 0, 0)]
    holds = [(times[2][HOLD_A[0]], times[2][HOLD_A[1]]),
             (times[2][HOLD_B_START], block_0 + length - HOLD_B_LEAD * CLK_NS)]

    def held(time):
        return any(start <= time < end for start, end in holds)

    events = [(time, 1, "complete", (ping, side, index)) for time, ping, side, index in blocks]
    events += [(start, 0, "hold", None) for start, end in holds]
    events += [(end, 0, "release", None) for start, end in holds]
    events.sort(key=lambda event: (event[0], event[1]))

    waiting = {}
    free = -np.inf
    now = -np.inf
    fate = {}
    engine = {}

    # the engine takes the oldest waiting block whenever it is free and no hold is requested
    def advance(until):
        nonlocal free
        while waiting:
            start = max(free, now)
            if start > until or held(start):
                return
            block = min(waiting, key=waiting.get)
            del waiting[block]
            free = start + length
            fate[block] = "written"
            engine[block] = (start, free)

    for time, order, kind, block in events:
        advance(time)
        now = time
        if kind == "hold":
            for key in waiting:
                fate[key] = "dropped"
            waiting.clear()
        elif kind == "complete":
            if held(time):
                fate[block] = "masked"
                continue
            for key in [key for key in waiting if key[1] == block[1]]:
                fate[key] = "replaced"
                del waiting[key]
            waiting[block] = time
        advance(time)
    advance(np.inf)
    return completed, fate, engine, holds, times


def fixed_samples(completed, engine, holds, times):
    """Samples of pings 1 and 2 that must equal what their staging address holds."""
    fixed = [set(), set(), set()]
    for ping in (1, 2):
        for n in range(PING_SAMPLES):
            start = times[ping][n]
            if any(begin - HOLD_GUARD_NS <= start <= end + HOLD_GUARD_NS for begin, end in holds):
                fixed[ping].add(n)
    # samples that reach staging while a completed block waits or is loaded
    for block, (start, end) in engine.items():
        if block[0] == 0:
            continue
        until = start + LOAD_CYCLES * CLK_NS
        for ping in (1, 2):
            arrived = np.nonzero((times[ping] > completed[block] - 400.0) & (times[ping] < until))[0]
            fixed[ping].update(int(n) for n in arrived)
    return fixed


def check_schedule():
    """The same outcome for every block time in range, with the order the run needs."""
    outcomes = set()
    fixed = [set(), set(), set()]
    for cycles in range(BLOCK_LOW, BLOCK_HIGH + 1, 20):
        completed, fate, engine, holds, times = schedule(cycles)
        lost = tuple(sorted(block for block, what in fate.items() if what != "written"))
        outcomes.add(lost)
        for ping, more in enumerate(fixed_samples(completed, engine, holds, times)):
            fixed[ping] |= more

        def problem(text):
            fail(f"at a block time of {cycles} cycles, {text}")

        # each hold is covered by the engine, so that it is never granted
        for begin, end in holds:
            if not any(start <= begin and end <= stop for start, stop in engine.values()):
                problem("a hold is not covered by a busy engine")
        ping1_last = engine[(1, 1, 8)][1]
        block_0 = engine.get((2, 0, 0))
        if block_0 is None or block_0[0] > completed[(2, 0, 0)] + 1.0:
            problem("ping 2's port block 0 waits for the engine")
        if not block_0[0] + 2000.0 < holds[1][0] < ping1_last + SEARCH_CYCLES * CLK_NS - 2000.0:
            problem("the second hold does not start between the take of port block 0 and the end of the search")
        if not holds[0][1] < ping1_last - 2000.0:
            problem("the first hold ends after ping 1's last block")
        gate_written = times[2][GATE_AT] + SPI_WRITE_NS
        if not (engine[(1, 0, 7)][1] + 2000.0 < times[2][GATE_AT] and gate_written < ping1_last - 2000.0):
            problem("GATE is not written between ping 1's port and starboard searches")

        # ping 2's blocks reach ping 1's lines only after those have passed them
        line_start = holds[1][1]
        for (ping, side, index), (start, end) in engine.items():
            if ping != 2 or (side, index) == (0, 0):
                continue
            base = (PORT_BLOCKS, STARBOARD_BLOCKS)[side][index]
            first_write = end - 300 * CLK_NS
            passed = (first_write - line_start) / LINE_NS - 4 - side * 2052
            if passed < 2048 and passed < base + 256 + 100:
                problem(f"ping 2's block {side}.{index} overruns ping 1's line")
    if len(outcomes) != 1:
        fail(f"the lost blocks depend on the block time: {sorted(outcomes)}")
    lost = outcomes.pop()
    if lost != ((2, 1, 0), (2, 1, 1), (2, 1, 7)):
        fail(f"the blocks lost are {lost}")
    return lost, fixed


def fix(pings, fixed):
    """Makes each fixed sample equal to the sample that its staging address holds."""
    for ping in (1, 2):
        for n in sorted(fixed[ping]):
            address = n % 512
            if n >= 512:
                source = (ping, n - 512)
            else:
                source = (ping - 1, address + 2048 if address + 2048 < PING_SAMPLES else address + 1536)
            for channel in range(2):
                pings[ping][channel][n] = pings[source[0]][channel][source[1]]


def case_data(fixed):
    rng = np.random.default_rng(8831)
    port_wave, starboard_wave = waves()

    def side(wave, bed):
        return scene.echo_samples(rng, wave, bed, PING_SAMPLES)

    pings = [
        [side(port_wave, scene.Seabed(BOTTOM, bottom=2500, backscatter=300, noise=20, targets=[(900, 1200)])),
         side(starboard_wave, scene.Seabed(BOTTOM + 1, bottom=2500, backscatter=300, noise=20,
                                           targets=[(1300, 900)]))],
        # the port bottom lies outside the window; its echo at 1537 repeats from 2049 and starts block 0
        [side(port_wave, scene.Seabed(40, bottom=600, backscatter=100, noise=20, targets=[(700, 900), (1537, 4000)])),
         side(starboard_wave, scene.Seabed(BOTTOM + 1, bottom=150, backscatter=40, noise=10))],
        [side(port_wave, scene.Seabed(BOTTOM, bottom=4000, backscatter=300, noise=20, targets=[(1500, 1000)])),
         side(starboard_wave, scene.Seabed(BOTTOM + 1, bottom=1500, backscatter=200, noise=20,
                                           targets=[(1100, 800)], shadows=[(1105, 1180)]))],
    ]
    fixed[1] |= set(range(2049, PING_SAMPLES))
    fix(pings, fixed)

    writes = scene.setup_writes(scene.replica_spectrum(port_wave), scene.replica_spectrum(starboard_wave),
                                scene.gain_curve(), scene.default_registers(threshold=THRESHOLD, gate=1))
    return writes, [tuple(ping) for ping in pings]


def run_model(writes, pings, lost):
    chip = Chip()
    for address, data in writes:
        chip.write(address, data)
    results = [chip.ping(*pings[0])]

    # block 0 writes word 0 before ping 1's port line starts and its last
    # words after, ahead of the line, so both port headers carry the overrun
    early = Early(*pings[2], blocks=((0,), ()), after_start=(True, False))
    results.append(chip.ping(*pings[1], early=early))
    chip.write(REGISTER_ADDRESS["gate"], GATE_WIDE)

    blocks = ([index for index in range(1, 8) if (2, 0, index) not in lost],
              [index for index in range(9) if (2, 1, index) not in lost])
    results.append(chip.ping(*pings[2], blocks=blocks))
    return results


def check_results(results):
    problems = []
    height = results[0].altitude >> 4
    if results[0].altitude != height << 4 or height not in (1, 2):
        problems.append(f"ping 0 sets the altitude to {results[0].altitude / 16}, 1 or 2 wanted")
    if results[1].detections != [None, None] or results[1].altitude != results[0].altitude:
        problems.append(f"ping 1 finds {results[1].detections} in its window")
    if search(results[1].lines[1], 0, 2047, THRESHOLD) is not None:
        problems.append("ping 1's starboard line passes the threshold, so the wide search would find it")
    if results[1].window != (height - 1, height + 1):
        problems.append(f"ping 1's window is {results[1].window}")
    if any(result.clips for result in results):
        problems.append("a block clips")
    port_line = results[1].line_bytes[0]
    overrun = [line[0] >> 6 & 1 for result in results for line in result.line_bytes]
    if overrun != [0, 0, 1, 0, 1, 0]:
        problems.append(f"overrun bits {overrun}, only in ping 1's and ping 2's port lines wanted")
    # the first output reads word 0, which must differ between the held word and block 0
    held = min(255, int(results[1].lines[0][height]) >> 8)
    if abs(held - port_line[4]) < 16:
        problems.append(f"ping 1's port line starts with {port_line[4]}, and {held} from the held word")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--out", default=str(Path(__file__).resolve().parent))
    args = parser.parse_args()

    lost, fixed = check_schedule()
    writes, pings = case_data(fixed)
    results = run_model(writes, pings, lost)
    problems = check_results(results)
    for result in results:
        print(f"make_case: ping {result.number} window {result.window} detections {result.detections} "
              f"altitude {result.altitude / 16} clips {result.clips}")
    print(f"make_case: blocks lost {lost}, samples fixed {len(fixed[1])} in ping 1 and {len(fixed[2])} in ping 2")
    if problems:
        fail("; ".join(problems))

    write_bench_files(Path(args.out), "// generated by python3 tests/cases/overrun/make_case.py", writes, pings, results)

if __name__ == "__main__":
    main()
