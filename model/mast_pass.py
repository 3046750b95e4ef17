#!/usr/bin/env python3
"""Closed-loop tracking of one user through a 350 km/h mast pass.

The mast stands 50 m from the track, so the Doppler of every path follows
1300 Hz x cos(angle) and swings from +1275 Hz to -1275 Hz over a 500 m run. We derotate
with the lane's phase and sin/cos arithmetic, despread each pilot symbol as the mean of
its 256 chips and run the bit-exact loop on the result. The pilots are the last eight
symbols of each ten-symbol slot, on three static paths (0, -3 and -6 dB) and two antennas,
with complex noise added to every symbol. A slot's new word reaches the derotator 256
chips after the slot ends, and the base is rolled at that chip.
"""

import argparse
import math
import sys

import numpy as np

import afc_model as afc

SPEED = 350.0 / 3.6
MAST_DISTANCE = 50.0
TRACK_HALF_LENGTH = 250.0
DOPPLER_MAX = 1300.0

CHIPS_PER_SYMBOL = 256
SYMBOLS_PER_SLOT = 10
CHIPS_PER_SLOT = CHIPS_PER_SYMBOL * SYMBOLS_PER_SLOT
PILOT_SYMBOLS = 8
FIRST_PILOT = SYMBOLS_PER_SLOT - PILOT_SYMBOLS
UPDATE_LATENCY = 256

PATH_GAINS_DB = (0.0, -3.0, -6.0)
ANTENNAS = 2
SNR_DB = 6.0
AMPLITUDE = 2048.0

ACQUIRED_HZ = 20.0

COS = np.array(afc.COS_TABLE, dtype=np.float64)
SIN = np.array(afc.SIN_TABLE, dtype=np.float64)


def carrier_phase(chip):
    """Carrier phase (rad) at an absolute chip index, from the change in range to the mast."""
    t = chip / afc.CHIP_RATE
    x = -TRACK_HALF_LENGTH + SPEED * t
    start = math.hypot(TRACK_HALF_LENGTH, MAST_DISTANCE)
    distance = np.sqrt(x * x + MAST_DISTANCE ** 2)
    return -2.0 * math.pi * DOPPLER_MAX * (distance - start) / SPEED


def doppler(chip):
    x = -TRACK_HALF_LENGTH + SPEED * chip / afc.CHIP_RATE
    return -DOPPLER_MAX * x / math.hypot(x, MAST_DISTANCE)


def run_pass(kp, ki, seconds=None, snr_db=SNR_DB, seed=1):
    """Track one pass. Returns per-slot true Doppler and applied frequency (Hz)."""
    rng = np.random.default_rng(seed)
    total = 2.0 * TRACK_HALF_LENGTH / SPEED
    if seconds is None:
        seconds = total
    slots = int(min(seconds, total) * afc.CHIP_RATE / CHIPS_PER_SLOT)

    gains = [10.0 ** (db / 20.0) for db in PATH_GAINS_DB]
    channel = np.array([[g * np.exp(2j * math.pi * rng.random()) for _ in range(ANTENNAS)]
                        for g in gains]).reshape(-1)
    noise_sigma = 10.0 ** (-snr_db / 20.0) / math.sqrt(2.0)

    loop = afc.LoopModel(users=1, kp=kp, ki=ki)
    update = loop.restart(0, 0)
    word = update["word"]
    base = 0
    origin = 0

    offsets = np.arange(FIRST_PILOT * CHIPS_PER_SYMBOL, CHIPS_PER_SLOT)
    true_hz = np.zeros(slots)
    applied_hz = np.zeros(slots)

    for slot in range(slots):
        chips = slot * CHIPS_PER_SLOT + offsets
        count = chips - origin
        assert count[-1] < afc.ROLL_LIMIT

        # lane phase and derotation
        phase = (base + count * afc.wrap(word, afc.WORD_BITS)) % afc.WORD_MOD
        index = phase >> (afc.WORD_BITS - 10)
        rotator = (COS[index] - 1j * SIN[index]) / afc.TABLE_AMPLITUDE
        residual = np.exp(1j * carrier_phase(chips)) * rotator
        despread = residual.reshape(PILOT_SYMBOLS, CHIPS_PER_SYMBOL).mean(axis=1)

        # pilot symbols per path and antenna
        symbols = despread[:, None] * channel[None, :]
        noise = rng.normal(size=symbols.shape) + 1j * rng.normal(size=symbols.shape)
        symbols = (symbols + noise_sigma * noise) * AMPLITUDE
        sym_i = np.clip(np.rint(symbols.real), -32768, 32767).astype(int)
        sym_q = np.clip(np.rint(symbols.imag), -32768, 32767).astype(int)

        # bit-exact loop
        last_index = symbols.size - 1
        for n in range(symbols.size):
            symbol, branch = divmod(n, channel.size)
            path, antenna = divmod(branch, ANTENNAS)
            update = loop.pilot(0, path, antenna, int(sym_i[symbol, branch]),
                                int(sym_q[symbol, branch]), last=int(n == last_index))

        true_hz[slot] = doppler(chips.mean())
        applied_hz[slot] = afc.word_to_hz(word)

        # new word at the slice, base rolled with the old one
        switch = (slot + 1) * CHIPS_PER_SLOT + UPDATE_LATENCY
        base = afc.roll_base(base, switch - origin, update["old"])
        origin = switch
        word = update["word"]

    return true_hz, applied_hz


def acquisition_slot(error_hz, limit=ACQUIRED_HZ):
    """First slot whose error is within the limit, or None."""
    inside = np.nonzero(np.abs(error_hz) < limit)[0]
    if inside.size == 0:
        return None
    return int(inside[0])


def summary(true_hz, applied_hz):
    """Residual error from the acquisition slot on. Each slot compares the Doppler at the
    middle of its pilot symbols with the frequency of the word it was derotated with."""
    error = true_hz - applied_hz
    start = acquisition_slot(error)
    result = {"acquired": start is not None}
    if start is None:
        return result
    tracked = error[start:]
    result.update({
        "acquisition_ms": start * CHIPS_PER_SLOT / afc.CHIP_RATE * 1e3,
        "mean_hz": float(tracked.mean()),
        "rms_hz": float(np.sqrt(np.mean(tracked ** 2))),
        "worst_hz": float(np.max(np.abs(tracked))),
        "slots": int(tracked.size),
    })
    return result


def combined_snr(snr_db):
    power = sum(10.0 ** (db / 10.0) for db in PATH_GAINS_DB) * ANTENNAS
    return snr_db + 10.0 * math.log10(power)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--kp", type=int, default=afc.KP_RESET)
    parser.add_argument("--ki", type=int, default=afc.KI_RESET)
    parser.add_argument("--snr", type=float, default=SNR_DB, help="pilot symbol SNR of path 0 (dB)")
    parser.add_argument("--seconds", type=float, default=None)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--trace", help="write slot, true and applied Hz to this file")
    args = parser.parse_args(argv)

    true_hz, applied_hz = run_pass(args.kp, args.ki, args.seconds, args.snr, args.seed)
    result = summary(true_hz, applied_hz)

    if args.trace:
        with open(args.trace, "w") as trace:
            for slot, (f_true, f_applied) in enumerate(zip(true_hz, applied_hz)):
                trace.write(f"{slot} {f_true:.3f} {f_applied:.3f}\n")

    print(f"mast at {MAST_DISTANCE:.0f} m, {SPEED * 3.6:.0f} km/h, Doppler {true_hz[0]:+.1f} Hz to {true_hz[-1]:+.1f} Hz")
    print(f"{len(PATH_GAINS_DB)} paths x {ANTENNAS} antennas, {PILOT_SYMBOLS} pilot symbols a slot, "
          f"pilot symbol SNR {args.snr:.1f} dB on path 0 and {combined_snr(args.snr):.1f} dB combined, "
          f"kp {args.kp}, ki {args.ki}")
    if not result["acquired"]:
        print("not acquired")
        return 1
    print(f"acquisition {result['acquisition_ms']:.1f} ms (first slot within {ACQUIRED_HZ:.0f} Hz, from 0 Hz)")
    print(f"residual over {result['slots']} slots: mean {result['mean_hz']:+.2f} Hz, "
          f"rms {result['rms_hz']:.2f} Hz, worst {result['worst_hz']:.2f} Hz")
    return 0


if __name__ == "__main__":
    sys.exit(main())
