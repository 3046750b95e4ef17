"""Bit-exact model of the lane arithmetic, the frequency loop and the base roll."""

import math

WORD_BITS = 28
WORD_MOD = 1 << WORD_BITS
TABLE_SIZE = 1024
TABLE_AMPLITUDE = 89
RECIP_SIZE = 128
ROLL_LIMIT = 4096
CHIP_RATE = 3.84e6
PATHS = 6
ANTENNAS = 2
LANES = 4
SLICES = 4
KP_RESET = 0
KI_RESET = 3


# two's complement helpers

def wrap(value, bits):
    """Interpret the low `bits` bits of value as a signed number."""
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def to_field(value, bits):
    return value & ((1 << bits) - 1)


def word_to_hz(word):
    return wrap(word, WORD_BITS) * CHIP_RATE / WORD_MOD


def hz_to_word(hz):
    return saturate(int(round(hz * WORD_MOD / CHIP_RATE)), WORD_BITS)


# sin/cos table

def table_entry(k):
    angle = 2.0 * math.pi * k / TABLE_SIZE
    cos_value = math.floor(TABLE_AMPLITUDE * math.cos(angle) + 0.5)
    sin_value = math.floor(TABLE_AMPLITUDE * math.sin(angle) + 0.5)
    return cos_value, sin_value


COS_TABLE = []
SIN_TABLE = []
for _k in range(TABLE_SIZE):
    _c, _s = table_entry(_k)
    COS_TABLE.append(_c)
    SIN_TABLE.append(_s)


# lane phase

def chip_phase(base, count, chip, word):
    """Phase of chip `chip` (0 or 1) of a pass that starts at chip count `count`."""
    return (base + (count + chip) * wrap(word, WORD_BITS)) % WORD_MOD


def table_index(phase):
    return phase >> (WORD_BITS - 10)


def phase_cos_sin(phase):
    k = table_index(phase)
    return COS_TABLE[k], SIN_TABLE[k]


# sample select

def sample_index(word_count, chip, delay):
    """Half-chip index into the 512-chip buffer for chip `chip` of pass `word_count`."""
    return (4 * word_count + 2 * chip - delay) % 1024


def buffer_address(sample):
    return sample >> 2


def byte_select(sample, antenna):
    return ((sample & 3) << 1) | antenna


def decode_byte(byte):
    return wrap(byte & 0xF, 4), wrap(byte >> 4, 4)


def select_sample(buffer, word_count, chip, delay, antenna):
    """Read one 4-bit I,Q sample from a list of 256 sample words."""
    sample = sample_index(word_count, chip, delay)
    data = buffer[buffer_address(sample)]
    byte = (data >> (8 * byte_select(sample, antenna))) & 0xFF
    return decode_byte(byte)


# derotation

def derotate(x_i, x_q, cos_value, sin_value):
    y_i = x_i * cos_value + x_q * sin_value
    y_q = x_q * cos_value - x_i * sin_value
    assert -1024 <= y_i < 1024 and -1024 <= y_q < 1024
    return y_i, y_q


# chip words

def lane_chip(ctx, path, antenna, y_i, y_q):
    """30-bit chip as a lane puts it out."""
    return (ctx << 26) | (path << 23) | (antenna << 22) | (to_field(y_i, 11) << 11) | to_field(y_q, 11)


def global_user(ctx, lane, slice_index):
    return (ctx << 4) | (lane << 2) | slice_index


def top_chip(user, path, antenna, y_i, y_q):
    """34-bit chip at chip_data."""
    return (user << 26) | (path << 23) | (antenna << 22) | (to_field(y_i, 11) << 11) | to_field(y_q, 11)


def split_chip(chip):
    return {
        "user": chip >> 26,
        "path": (chip >> 23) & 7,
        "antenna": (chip >> 22) & 1,
        "i": wrap(chip >> 11, 11),
        "q": wrap(chip, 11),
    }


# one user's share of a lane pass

def user_chips(buffer, word_count, ctx, mask, delays, count, word, base):
    """Chips of one user in one pass, in lane order (path, antenna, chip)."""
    chips = []
    for path in range(PATHS):
        if not (mask >> path) & 1:
            continue
        for antenna in range(ANTENNAS):
            for chip in range(2):
                phase = chip_phase(base, count, chip, word)
                cos_value, sin_value = phase_cos_sin(phase)
                x_i, x_q = select_sample(buffer, word_count, chip, delays[path], antenna)
                y_i, y_q = derotate(x_i, x_q, cos_value, sin_value)
                chips.append(lane_chip(ctx, path, antenna, y_i, y_q))
    return chips


# base roll

def roll_base(base, chips, old_word):
    """Phase base after `chips` chips at the old word."""
    return (base + chips * wrap(old_word, WORD_BITS)) % WORD_MOD


# reciprocal table

def recip_entry(m):
    return math.floor((1 << 22) / (128 + m) + 0.5)


RECIP_TABLE = [recip_entry(m) for m in range(RECIP_SIZE)]


# pilot arithmetic

def pilot_product(cur_i, cur_q, prev_i, prev_q):
    """Imaginary part of current x conj(previous), signed 33 bits."""
    return cur_q * prev_i - cur_i * prev_q


def pilot_power(cur_i, cur_q):
    return cur_i * cur_i + cur_q * cur_q


def accumulate(sum_s, sum_p, product, power, diff_en=1):
    """Sums after one pilot. Both are 32-bit fields, the returned values too."""
    if diff_en:
        sum_s = (sum_s + (product >> 8)) & 0xFFFFFFFF
        sum_p = (sum_p + (power >> 8)) & 0xFFFFFFFF
    return sum_s, sum_p


# slot end

def exponent_mantissa(sum_p):
    """Leading-one position e and the seven bits below it. P = 0 gives (0, 0)."""
    if sum_p == 0:
        return 0, 0
    e = sum_p.bit_length() - 1
    m = ((sum_p << (31 - e)) >> 24) & 0x7F
    return e, m


def loop_error(sum_s, sum_p):
    """Normalized error sat18((S * R) >>> e), and the intermediate e, m and R."""
    if sum_p == 0:
        return 0, 0, 0, 0
    e, m = exponent_mantissa(sum_p)
    r = RECIP_TABLE[m]
    err = saturate((wrap(sum_s, 32) * r) >> e, 18)
    return err, e, m, r


def loop_filter(integ, word, err, kp, ki, integ_en=1):
    """New integrator (signed 32) and new word (signed 28)."""
    integ = wrap(integ, 32)
    if integ_en:
        integ = saturate(integ + (err << ki), 32)
    new_word = saturate((integ >> 4) + ((err << kp) >> 4), WORD_BITS)
    return integ, new_word


# loop partition state

class LoopUser:
    """Symbol and state words of one user, as the SRAMs hold them (signed values)."""

    def __init__(self):
        self.prev = [[(0, 0)] * ANTENNAS for _ in range(PATHS)]
        self.sum_s = 0
        self.sum_p = 0
        self.integ = 0
        self.word = 0


class LoopModel:
    """Pilot-by-pilot model of the loop partition. B stepping via `stepping='B'`."""

    def __init__(self, users=256, kp=KP_RESET, ki=KI_RESET, squelch=0, stepping="A", slice_users=64):
        self.users = [LoopUser() for _ in range(users)]
        self.lane_users = slice_users // LANES
        self.sts_range = 0
        self.kp = kp
        self.ki = ki
        self.squelch = squelch
        self.stepping = stepping

    def restart(self, user, word):
        """Restart of a user, and the frequency update it sends."""
        state = self.users[user]
        state.prev = [[(0, 0)] * ANTENNAS for _ in range(PATHS)]
        state.sum_s = 0
        state.sum_p = 0
        state.integ = wrap(word, WORD_BITS) << 4
        state.word = wrap(word, WORD_BITS)
        return {"user": user, "word": state.word, "old": state.word, "restart": 1}

    def pilot(self, user, path, antenna, sym_i, sym_q, last=0, new_path=0):
        """Apply one issued pilot. Returns the frequency update at a slot end, else None."""
        state = self.users[user]
        prev_i, prev_q = state.prev[path][antenna]
        state.prev[path][antenna] = (sym_i, sym_q)

        product = pilot_product(sym_i, sym_q, prev_i, prev_q)
        power = pilot_power(sym_i, sym_q)
        diff_en = 1
        if self.stepping == "B":
            diff_en = 0 if new_path else 1
        sum_s, sum_p = accumulate(state.sum_s, state.sum_p, product, power, diff_en)

        if not last:
            state.sum_s = sum_s
            state.sum_p = sum_p
            return None

        state.sum_s = 0
        state.sum_p = 0
        err, e, m, r = loop_error(sum_s, sum_p)
        integ_en = 1
        if self.stepping == "B":
            integ_en = 1 if e >= self.squelch else 0
        old = state.word
        state.integ, state.word = loop_filter(state.integ, old, err, self.kp, self.ki, integ_en)
        return {
            "user": user, "word": state.word, "old": old, "restart": 0,
            "sum_s": sum_s, "sum_p": sum_p, "e": e, "m": m, "recip": r,
            "err": err, "integ": state.integ,
        }

    def in_range(self, user, path):
        return path < PATHS and (user >> 4) < self.lane_users

    def pilot_word(self, data):
        """Apply a 46-bit pilot_data word. Out-of-range pilots are dropped and counted."""
        fields = split_pilot(data)
        if not self.in_range(fields["user"], fields["path"]):
            self.sts_range = min(self.sts_range + 1, 0xFFFF)
            return None
        return self.pilot(fields["user"], fields["path"], fields["antenna"],
                          fields["i"], fields["q"], fields["last"], fields["new_path"])


def make_pilot(user, path, antenna, sym_i, sym_q, last=0, new_path=0):
    return ((user << 38) | (path << 35) | (antenna << 34) | (last << 33) | (new_path << 32)
            | (to_field(sym_i, 16) << 16) | to_field(sym_q, 16))


def split_pilot(data):
    return {
        "user": (data >> 38) & 0xFF,
        "path": (data >> 35) & 7,
        "antenna": (data >> 34) & 1,
        "last": (data >> 33) & 1,
        "new_path": (data >> 32) & 1,
        "i": wrap(data >> 16, 16),
        "q": wrap(data, 16),
    }
