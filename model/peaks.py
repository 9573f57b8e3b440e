import numpy as np

from . import scene
from .chip import Chip

RANGES = [0, 127, 128, 257, 1000, 1927, 2047]
FLAT_GAIN = np.full(256, 256)


def compress_point_echo(echo_range, amplitude=1000.0, replica_shift=0, swap_replicas=False,
                        registers=None):
    """Lines of one ping whose only reflector is a point at echo_range on both sides."""
    port_wave, starboard_wave = scene.chirp(rising=True), scene.chirp(rising=False)
    spectra = [scene.replica_spectrum(port_wave), scene.replica_spectrum(starboard_wave)]
    spectra = [tuple(np.roll(part, replica_shift) for part in spectrum) for spectrum in spectra]
    if swap_replicas:
        spectra.reverse()
    if registers is None:
        registers = scene.default_registers(threshold=0xFFFF)

    chip = Chip()
    for address, data in scene.setup_writes(*spectra, FLAT_GAIN, registers):
        chip.write(address, data)

    rng = np.random.default_rng(echo_range)
    bed = scene.Seabed(altitude=1 << 20, noise=0.0, targets=[(echo_range, amplitude)])
    port = scene.echo_samples(rng, port_wave, bed, 2439)
    starboard = scene.echo_samples(rng, starboard_wave, bed, 2439)
    return chip.ping(port, starboard)


def peak_figures(line, mainlobe=3):
    """Peak position, peak value and peak-to-sidelobe ratio in dB."""
    line = np.asarray(line, dtype=np.float64)
    peak = int(np.argmax(line))
    outside = np.abs(np.arange(line.size) - peak) > mainlobe
    return peak, int(line[peak]), 20 * np.log10(line[peak] / line[outside].max())


def main():
    titles = ("echo range", "port peak", "port PSLR (dB)", "starboard peak", "starboard PSLR (dB)")
    rows = []
    for echo_range in RANGES:
        result = compress_point_echo(echo_range)
        row = [str(echo_range)]
        for line in result.lines:
            peak, value, ratio = peak_figures(line)
            row += [str(peak), f"{ratio:.1f}"]
        rows.append(row)

    widths = [len(title) for title in titles]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(titles))
    print(rule)
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
