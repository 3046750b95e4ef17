#!/usr/bin/env python3
"""Write directed loop cases as $readmemh files of 96-bit records.

Every record is 24 hex digits. The top digit gives its kind and the next two the user:

  ====  ==========  ===============================================================
  kind  name        fields
  ====  ==========  ===============================================================
  1     gains       [10:6] squelch, [5:3] ki, [2:0] kp
  2     restart     [91:84] user, [27:0] word
  3     pilot       [45:0] pilot_data (user, path and flags inside)
  4     update      [91:84] user, [64] restart, [59:32] frq_word, [27:0] frq_old
  5     sums        [91:84] user, [63:32] S, [31:0] P at the slot end
  6     slot end    [91:84] user, [76:72] e, [71:56] R, [51:32] err (sign-extended), [31:0] integrator
  7     status      [15:0] sts_range since reset
  15    end
  ====  ==========  ===============================================================

Records 5 and 6 describe the slot end that the next update record reports. When P is 0
the specification fixes only err = 0 and e = 0, so R is written as 0 and is not compared. The testbench
applies the records in order and waits for sts_restart_done after a restart, so every
update comes out in file order.
"""

import math
import os
import random
import sys

import afc_model as afc

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

GAINS, RESTART, PILOT, UPDATE, SUMS, SLOT_END, STATUS, END = 1, 2, 3, 4, 5, 6, 7, 15


def record(kind, user=0, low=0):
    return (kind << 92) | (user << 84) | low


class CaseWriter:
    """Drives the loop model and keeps the records of one case."""

    def __init__(self, kp, ki, squelch=0):
        self.loop = afc.LoopModel(kp=kp, ki=ki, squelch=squelch)
        self.records = [record(GAINS, 0, (squelch << 6) | (ki << 3) | kp)]

    def update(self, result):
        user = result["user"]
        if not result["restart"]:
            self.records.append(record(SUMS, user, (result["sum_s"] << 32) | result["sum_p"]))
            low = ((result["e"] << 72) | (result["recip"] << 56)
                   | (afc.to_field(result["err"], 20) << 32) | afc.to_field(result["integ"], 32))
            self.records.append(record(SLOT_END, user, low))
        low = ((result["restart"] << 64) | (afc.to_field(result["word"], 28) << 32)
               | afc.to_field(result["old"], 28))
        self.records.append(record(UPDATE, user, low))

    def restart(self, user, word):
        self.records.append(record(RESTART, user, afc.to_field(word, 28)))
        self.update(self.loop.restart(user, word))

    def pilot(self, user, path, antenna, sym_i, sym_q, last=0, new_path=0):
        data = afc.make_pilot(user, path, antenna, sym_i, sym_q, last, new_path)
        self.records.append(record(PILOT, 0, data))
        result = self.loop.pilot_word(data)
        if result is not None:
            self.update(result)

    def finish(self):
        self.records.append(record(STATUS, 0, self.loop.sts_range))
        self.records.append(record(END))

    def write(self, path):
        with open(path, "w") as out:
            out.write("// Written by model/gen_loop_cases.py, which gives the record layout.\n")
            for value in self.records:
                out.write(f"{value:024x}\n")


def rotating_symbol(amplitude, start, step, index):
    angle = start + step * index
    return int(round(amplitude * math.cos(angle))), int(round(amplitude * math.sin(angle)))


def case_basic():
    """One user, paths 0 and 3 on both antennas, 300 Hz residual, three slots."""
    case = CaseWriter(kp=afc.KP_RESET, ki=afc.KI_RESET)
    user = 0x25
    case.restart(user, afc.hz_to_word(200.0))
    step = 2.0 * math.pi * 300.0 / 15000.0
    branches = [(0, 0, 0.3), (0, 1, 1.9), (3, 0, -2.2), (3, 1, 0.8)]
    for slot in range(3):
        for symbol in range(4):
            index = slot * 4 + symbol
            for n, (path, antenna, start) in enumerate(branches):
                sym_i, sym_q = rotating_symbol(3000.0, start, step, index)
                last = int(symbol == 3 and n == len(branches) - 1)
                case.pilot(user, path, antenna, sym_i, sym_q, last)
    case.finish()
    return case


def case_zero_power():
    """P = 0 from zero symbols, then from symbols that the >> 8 scaling removes."""
    case = CaseWriter(kp=3, ki=4)
    user = 0x00
    case.restart(user, afc.hz_to_word(-500.0))
    for antenna in range(2):
        case.pilot(user, 1, antenna, 0, 0, last=antenna)

    tiny = [(1, -1), (-1, 1), (0, 1), (1, 1)]
    for n, (sym_i, sym_q) in enumerate(tiny):
        case.pilot(user, 1, n & 1, sym_i, sym_q, last=int(n == len(tiny) - 1))

    step = 2.0 * math.pi * -80.0 / 15000.0
    for symbol in range(3):
        for antenna in range(2):
            sym_i, sym_q = rotating_symbol(1500.0, antenna, step, symbol)
            case.pilot(user, 1, antenna, sym_i, sym_q, last=int(symbol == 2 and antenna == 1))
    case.finish()
    return case


def case_saturate():
    """err beyond 18 bits both ways, with the integrator and the word saturating."""
    case = CaseWriter(kp=7, ki=7)
    for user, word, sign in ((0x01, (1 << 27) - 100, 1), (0x02, -(1 << 27) + 100, -1)):
        case.restart(user, word)

        # large symbol closes a slot, so the next slot's power is tiny
        case.pilot(user, 2, 0, 30000, 0, last=1)
        case.pilot(user, 2, 0, 0, 100 * sign, last=1)

        # a normal slot pulls the integrator back off the rail
        for symbol in range(4):
            sym_i, sym_q = rotating_symbol(2000.0, 0.0, -0.05 * sign, symbol)
            case.pilot(user, 2, 0, sym_i, sym_q, last=int(symbol == 3))
    case.finish()
    return case


def case_random():
    """Four users interleaved, random gains on every path, flags and out-of-range pilots."""
    rng = random.Random(7)
    case = CaseWriter(kp=2, ki=5)
    users = [0x03, 0x40, 0x81, 0xFE]
    for user in users:
        case.restart(user, rng.randrange(-(1 << 20), 1 << 20))

    for slot in range(3):
        queues = []
        for user in users:
            paths = rng.sample(range(afc.PATHS), rng.randint(1, 3))
            pilots = []
            for symbol in range(2):
                for path in sorted(paths):
                    for antenna in range(2):
                        pilots.append([user, path, antenna,
                                       rng.randint(-32768, 32767), rng.randint(-32768, 32767),
                                       0, int(rng.random() < 0.1)])
            pilots[-1][5] = 1
            queues.append(pilots)

        # round robin over the users, as the finger bank returns them
        while any(queues):
            for pilots in queues:
                if pilots:
                    case.pilot(*pilots.pop(0))

        # dropped: paths 6 and 7
        case.pilot(users[slot], 6 + (slot & 1), 0, 1000, 1000)

    # extreme symbols: largest power and product
    user = 0x55
    case.restart(user, 0)
    case.pilot(user, 5, 1, -32768, 32767)
    case.pilot(user, 5, 1, -32768, -32768)
    case.pilot(user, 5, 1, 32767, -32768, last=1)
    case.finish()
    return case


CASE_FILES = {
    "loop_basic.hex": case_basic,
    "loop_zero_power.hex": case_zero_power,
    "loop_saturate.hex": case_saturate,
    "loop_random.hex": case_random,
}


def main(argv=None):
    folder = argv[0] if argv else CASES
    for name, build in CASE_FILES.items():
        build().write(os.path.join(folder, name))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
