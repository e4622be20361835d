# ============================================================================
# dmttx_model.py    bit-exact reference model of the lane
# ============================================================================

import math
from dataclasses import dataclass, field

__all__ = [
    "TONES", "FFT_SIZE", "PREFIX", "SYMBOL_SAMPLES", "SYMBOL_BEATS",
    "PROFILES", "REGISTER_ID", "STATUS_BITS",
    "rne", "sat", "sat_flag", "round_half_away",
    "effective_order", "gray_to_binary", "levels", "map_tone",
    "symbol_bits", "symbol_words", "pack_symbol", "map_symbol",
    "hermitian", "twiddle", "radix16", "pass1", "pass2", "ifft",
    "prefix_order", "dac_symbol", "dac_samples", "beats", "transmit_pair",
    "pack_point", "unpack_point",
    "tone_entry", "unpack_tone_entry", "tt_location", "tt_word", "tt_image",
    "pair_location", "pair_word", "unpack_pair_word", "pair_image",
    "mid_location", "mid_word", "unpack_mid_word", "mid_image",
    "out_location", "out_word", "unpack_out_word", "out_image",
    "frame_address",
    "Event", "OutputSymbol", "PairResult", "Lane",
]

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

TONES          = 128
FFT_SIZE       = 256
PREFIX         = 16
SYMBOL_SAMPLES = FFT_SIZE + PREFIX
BEAT_SAMPLES   = 8
SYMBOL_BEATS   = SYMBOL_SAMPLES // BEAT_SAMPLES
PROFILES       = 8
WORD_BITS      = 32

POINT_BITS     = 14
SAMPLE_BITS    = 14
DAC_BITS       = 8
GAIN_BITS      = 12
ORDER_BITS     = 3

MAPPER_SHIFT   = 2
TWIDDLE_SHIFT  = 13
TWIDDLE_ONE    = 1 << TWIDDLE_SHIFT
PASS1_SHIFT    = 16
PASS2_SHIFT    = 2
OUTPUT_SHIFT   = 12

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

REGISTER_ID              = 0x444D5431
ADDRESS_ID               = 0x0000
ADDRESS_PENDING_PROFILE  = 0x0002
ADDRESS_PROFILE_STATUS   = 0x0003
ADDRESS_STATUS           = 0x0004
ADDRESS_OUT_GAIN         = 0x0005
ADDRESS_OUT_MUTE         = 0x0006
ADDRESS_LAST_TONE        = 0x0010
ADDRESS_TONE             = 0x1000

DEFAULT_OUT_GAIN         = 100
DEFAULT_OUT_MUTE         = 0
DEFAULT_LAST_TONE        = 127

STATUS_BITS = {
    "PEND_REFUSED": 0,
    "TONE_REFUSED": 1,
    "SHORT":        2,
    "LONG":         3,
    "SAT1":         4,
    "SAT2":         5,
    "CLIP":         6,
}


# ============================================================================
# Arithmetic
# ============================================================================

def rne(value, shift):
    """Round value / 2^shift to the nearest integer, ties to even."""
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat(value, bits):
    """Clamp value to a signed bits-wide range."""
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(max(value, low), high)


def sat_flag(value, bits):
    """sat() that also reports whether it clamped."""
    result = sat(value, bits)
    return result, result != value


def round_half_away(value):
    """Round a float to the nearest integer, halves away from zero."""
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


def _cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def _cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def _cround(point, shift, rounding):
    return (rounding(point[0], shift), rounding(point[1], shift))


def _jpow(point, power):
    re, im = point
    power &= 3
    if power == 0:
        return (re, im)
    if power == 1:
        return (-im, re)
    if power == 2:
        return (-re, -im)
    return (im, -re)


def _to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def _to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# ============================================================================
# Mapper
# ============================================================================

def effective_order(code):
    """Order used for a 3-bit order code (7 maps as 0)."""
    code &= 7
    return 0 if code == 7 else code


def gray_to_binary(field):
    value = field
    field >>= 1
    while field:
        value ^= field
        field >>= 1
    return value


def _axis_level(field, width):
    if width == 0:
        return 0
    return 2 * gray_to_binary(field) - ((1 << width) - 1)


def levels(bits_value, order):
    """In-phase and quadrature levels of one tone before the gain."""
    order = effective_order(order)
    width_i = (order + 1) // 2
    width_q = order // 2
    field_i = bits_value & ((1 << width_i) - 1)
    field_q = (bits_value >> width_i) & ((1 << width_q) - 1)
    return _axis_level(field_i, width_i), _axis_level(field_q, width_q)


def map_tone(bits_value, order, gain):
    """Constellation point of one tone, scaled by its 12-bit gain."""
    level_i, level_q = levels(bits_value, order)
    return (rne(level_i * gain, MAPPER_SHIFT), rne(level_q * gain, MAPPER_SHIFT))


def symbol_bits(orders, last_tone):
    """Bits carried by one symbol of a profile."""
    last_tone = min(last_tone, TONES - 1)
    return sum(effective_order(orders[k]) for k in range(1, last_tone + 1))


def symbol_words(orders, last_tone):
    """Stream words of a symbol that is neither short nor long."""
    return max(1, -(-symbol_bits(orders, last_tone) // WORD_BITS))


def pack_symbol(values, orders, last_tone):
    """Stream words carrying the bit fields values[1..last_tone]."""
    last_tone = min(last_tone, TONES - 1)
    stream = 0
    position = 0
    for k in range(1, last_tone + 1):
        order = effective_order(orders[k])
        stream |= (values[k] & ((1 << order) - 1)) << position
        position += order
    count = max(1, -(-position // WORD_BITS))
    return [(stream >> (WORD_BITS * i)) & 0xFFFFFFFF for i in range(count)]


def map_symbol(bit_source, orders, gains, last_tone):
    """Map one symbol's words. Returns (points, bits_used, short)."""
    last_tone = min(last_tone, TONES - 1)
    stream = 0
    for i, word in enumerate(bit_source):
        stream |= (word & 0xFFFFFFFF) << (WORD_BITS * i)
    available = WORD_BITS * len(bit_source)

    points = [(0, 0)] * TONES
    position = 0
    short = False
    for k in range(1, last_tone + 1):
        order = effective_order(orders[k])
        if position + order > available:
            short = True
            break
        value = (stream >> position) & ((1 << order) - 1)
        points[k] = map_tone(value, order, gains[k] & 0xFFF)
        position += order
    return points, position, short


# ============================================================================
# Hermitian packing
# ============================================================================

def hermitian(points_a, points_b):
    """IFFT input Z[256] of a pair: symbol A real, symbol B imaginary."""
    spectrum = [(0, 0)] * FFT_SIZE
    for i in range(TONES):
        re_a, im_a = points_a[i]
        re_b, im_b = points_b[i]
        spectrum[i] = (re_a - im_b, im_a + re_b)
        if i > 0:
            spectrum[FFT_SIZE - i] = (re_a + im_b, re_b - im_a)
    return spectrum


# ============================================================================
# IFFT
# ============================================================================

_TWIDDLES = {}


def twiddle(size, index):
    """C(N, m): 8192 e^(+j 2 pi m / N), parts rounded half away from zero."""
    index %= size
    key = (size, index)
    if key not in _TWIDDLES:
        if (4 * index) % size == 0:
            value = _jpow((TWIDDLE_ONE, 0), 4 * index // size)
        else:
            angle = 2.0 * math.pi * index / size
            value = (round_half_away(TWIDDLE_ONE * math.cos(angle)),
                     round_half_away(TWIDDLE_ONE * math.sin(angle)))
        _TWIDDLES[key] = value
    return _TWIDDLES[key]


def radix16(x, rounding=rne):
    """16-point engine: y[n] = sum x[k] e^(+j 2 pi n k / 16), unscaled."""
    inner = [[None] * 4 for _ in range(4)]
    for r in range(4):
        for a in range(4):
            total = (0, 0)
            for q in range(4):
                total = _cadd(total, _jpow(x[4 * q + r], q * a))
            inner[r][a] = _cround(_cmul(total, twiddle(16, r * a)), TWIDDLE_SHIFT, rounding)

    y = [None] * 16
    for a in range(4):
        for b in range(4):
            total = (0, 0)
            for r in range(4):
                total = _cadd(total, _jpow(inner[r][a], r * b))
            y[a + 4 * b] = total
    return y


def pass1(spectrum, rounding=rne):
    """First pass. Returns (Y[k1][n2], saturated)."""
    result = [[None] * 16 for _ in range(16)]
    saturated = False
    for k1 in range(16):
        y = radix16([spectrum[k1 + 16 * k2] for k2 in range(16)], rounding)
        for n2 in range(16):
            product = _cmul(y[n2], twiddle(FFT_SIZE, n2 * k1))
            re, clamp_re = sat_flag(rounding(product[0], PASS1_SHIFT), SAMPLE_BITS)
            im, clamp_im = sat_flag(rounding(product[1], PASS1_SHIFT), SAMPLE_BITS)
            result[k1][n2] = (re, im)
            saturated |= clamp_re or clamp_im
    return result, saturated


def pass2(middle, rounding=rne):
    """Second pass. Returns (z[256], saturated)."""
    samples = [None] * FFT_SIZE
    saturated = False
    for n2 in range(16):
        y = radix16([middle[k1][n2] for k1 in range(16)], rounding)
        for n1 in range(16):
            re, clamp_re = sat_flag(rounding(y[n1][0], PASS2_SHIFT), SAMPLE_BITS)
            im, clamp_im = sat_flag(rounding(y[n1][1], PASS2_SHIFT), SAMPLE_BITS)
            samples[16 * n1 + n2] = (re, im)
            saturated |= clamp_re or clamp_im
    return samples, saturated


def ifft(spectrum, rounding=rne):
    """Both passes. Returns (z[256], sat1, sat2)."""
    middle, sat1 = pass1(spectrum, rounding)
    samples, sat2 = pass2(middle, rounding)
    return samples, sat1, sat2


# ============================================================================
# Output
# ============================================================================

def prefix_order():
    """Sample indices of one symbol in the order sent."""
    return list(range(FFT_SIZE - PREFIX, FFT_SIZE)) + list(range(FFT_SIZE))


def dac_symbol(samples, gain):
    """Prefix, scale and clip one 256-sample symbol. Returns (dac[272], clipped)."""
    result = []
    clipped = False
    for n in prefix_order():
        value, clamp = sat_flag(rne(samples[n] * gain, OUTPUT_SHIFT), DAC_BITS)
        result.append(value)
        clipped |= clamp
    return result, clipped


def dac_samples(z, gain):
    """DAC samples of symbols A (real) and B (imaginary). Returns (a, b, clipped)."""
    samples_a, clipped_a = dac_symbol([point[0] for point in z], gain)
    samples_b, clipped_b = dac_symbol([point[1] for point in z], gain)
    return samples_a, samples_b, clipped_a or clipped_b


def beats(samples):
    """64-bit DAC beats, sample i of a beat in bits 8i+7:8i."""
    words = []
    for start in range(0, len(samples), BEAT_SAMPLES):
        word = 0
        for i, value in enumerate(samples[start:start + BEAT_SAMPLES]):
            word |= _to_unsigned(value, DAC_BITS) << (DAC_BITS * i)
        words.append(word)
    return words


@dataclass
class PairResult:
    spectrum: list
    middle: list
    z: list
    samples_a: list
    samples_b: list
    sat1: bool
    sat2: bool
    clip_a: bool
    clip_b: bool


def transmit_pair(points_a, points_b, gain):
    """Full datapath of one pair from mapped points to DAC samples."""
    spectrum = hermitian(points_a, points_b)
    middle, sat1 = pass1(spectrum)
    z, sat2 = pass2(middle)
    samples_a, clip_a = dac_symbol([point[0] for point in z], gain)
    samples_b, clip_b = dac_symbol([point[1] for point in z], gain)
    return PairResult(spectrum, middle, z, samples_a, samples_b, sat1, sat2, clip_a, clip_b)


# ============================================================================
# Memory words and bank mappings
# ============================================================================

def pack_point(point):
    """28-bit complex word, real part low."""
    return _to_unsigned(point[0], POINT_BITS) | (_to_unsigned(point[1], POINT_BITS) << POINT_BITS)


def unpack_point(word):
    return (_to_signed(word, POINT_BITS), _to_signed(word >> POINT_BITS, POINT_BITS))


def frame_address(frame, address):
    """Macro address of a PAIR, MID or OUT word in frame 0 or 1."""
    return ((frame & 1) << 5) | (address & 31)


# Tone table

def tone_entry(order, gain):
    return ((order & 7) << GAIN_BITS) | (gain & 0xFFF)


def unpack_tone_entry(entry):
    return (entry >> GAIN_BITS) & 7, entry & 0xFFF


def tt_location(profile, tone):
    """(macro, address, slot) of a tone-table entry."""
    return profile >> 2, ((profile & 3) << 5) | (tone >> 2), tone & 3


def tt_word(entries):
    word = 0
    for slot, entry in enumerate(entries):
        word |= (entry & 0x7FFF) << (15 * slot)
    return word


def tt_image(orders, gains):
    """Contents of TT0 and TT1 for orders[8][128] and gains[8][128]."""
    image = [[0] * 128 for _ in range(2)]
    for profile in range(PROFILES):
        for tone in range(TONES):
            macro, address, slot = tt_location(profile, tone)
            entry = tone_entry(orders[profile][tone], gains[profile][tone])
            image[macro][address] |= entry << (15 * slot)
    return image


# PAIR banks

def pair_location(tone):
    """(bank, address in frame) of PAIR word k."""
    return ((tone & 3) + ((tone >> 4) & 3)) & 3, (tone >> 2) & 31


def pair_word(point_a, point_b):
    return pack_point(point_a) | (pack_point(point_b) << 28)


def unpack_pair_word(word):
    return unpack_point(word), unpack_point(word >> 28)


def pair_image(points_a, points_b):
    """PAIR bank contents of one frame, banks[4][32]."""
    banks = [[0] * 32 for _ in range(4)]
    for tone in range(TONES):
        bank, address = pair_location(tone)
        banks[bank][address] = pair_word(points_a[tone], points_b[tone])
    return banks


# MID banks

def mid_location(k1, n2):
    """(bank, address in frame, half) of Y[k1][n2]. Half 1 is bits 55:28."""
    bank = ((k1 & 3) + ((n2 >> 2) & 3)) & 3
    address = (((k1 >> 2) & 1) << 4) | (n2 & 15)
    return bank, address, (k1 >> 3) & 1


def mid_word(low, high):
    return pack_point(low) | (pack_point(high) << 28)


def unpack_mid_word(word):
    return unpack_point(word), unpack_point(word >> 28)


def mid_image(middle):
    """MID bank contents of one frame, banks[4][32]."""
    banks = [[0] * 32 for _ in range(4)]
    for k1 in range(16):
        for n2 in range(16):
            bank, address, half = mid_location(k1, n2)
            banks[bank][address] |= pack_point(middle[k1][n2]) << (28 * half)
    return banks


# OUT banks

def out_location(n):
    """(bank, address in frame, slot) of sample n. Slot 1 is n odd."""
    word = n >> 1
    return ((word & 3) + ((word >> 5) & 3)) & 3, (word >> 2) & 31, n & 1


def out_word(a_even, b_even, a_odd, b_odd):
    word = 0
    for slot, value in enumerate((a_even, b_even, a_odd, b_odd)):
        word |= _to_unsigned(value, SAMPLE_BITS) << (SAMPLE_BITS * slot)
    return word


def unpack_out_word(word):
    return tuple(_to_signed(word >> (SAMPLE_BITS * slot), SAMPLE_BITS) for slot in range(4))


def out_image(z):
    """OUT bank contents of one frame, banks[4][32]."""
    banks = [[0] * 32 for _ in range(4)]
    for n in range(0, FFT_SIZE, 2):
        bank, address, _ = out_location(n)
        banks[bank][address] = out_word(z[n][0], z[n][1], z[n + 1][0], z[n + 1][1])
    return banks


# ============================================================================
# Stream-level lane
# ============================================================================

@dataclass
class Event:
    name: str
    symbol: int


@dataclass
class OutputSymbol:
    index: int
    part: str
    profile: int
    gain: int
    samples: list
    dac: list
    beats: list
    clipped: bool
    first: list = field(default_factory=lambda: [True] + [False] * (SYMBOL_BEATS - 1))
    muted: bool = False


@dataclass
class _Symbol:
    index: int
    profile: int
    last_tone: int
    words: list


class Lane:
    """Order and content of one lane's output, without cycle timing.

    The core applies every configuration set at once. The register block sees
    the sequence bit that the core applied only when the caller reports it
    with land(), because the crossing time is outside the model. Both symbols
    of a pair take OUT_GAIN and MUTE as the core holds them when the pair is
    complete, so a set that lands between the two is left to the caller.
    """

    def __init__(self):
        self.tone_orders = [[0] * TONES for _ in range(PROFILES)]
        self.tone_gains = [[0] * TONES for _ in range(PROFILES)]
        self.outputs = []
        self.events = []
        self.symbol_count = 0
        self._register_defaults()
        self._core_clear()
        self._send_set()

    # ------------------------------------------------------------------
    # Register block
    # ------------------------------------------------------------------

    def _register_defaults(self):
        self.pending_register = 0
        self.sequence = 0
        self.landed_sequence = 0
        self.defaults_mode = True
        self.last_tone = [DEFAULT_LAST_TONE] * PROFILES
        self.out_gain = DEFAULT_OUT_GAIN
        self.out_mute = DEFAULT_OUT_MUTE
        self.status = 0

    def _send_set(self, defaults=False):
        # Every set from a register reset up to the next accepted pending
        # write is marked as defaults, so the core keeps its pending profile.
        defaults = defaults or self.defaults_mode
        if not defaults:
            self.core_pending = self.pending_register
            self.core_pending_last = self.last_tone[self.pending_register]
            if self.sequence != self.core_sequence or self.first_set:
                self.change_flag = True
        self.core_sequence = self.sequence
        self.core_last_tones = list(self.last_tone)
        self.core_out_gain = self.out_gain
        self.core_out_mute = self.out_mute
        self.first_set = False

    def land(self):
        """The register block sees the sequence bit that the core applied."""
        self.landed_sequence = self.core_sequence

    @property
    def change_outstanding(self):
        return self.sequence != self.landed_sequence or self.change_flag

    @property
    def pending_landed(self):
        return self.sequence == self.landed_sequence and self.change_flag

    @property
    def pending_refused(self):
        """A pending write waits for the previous one to land, and for the
        outstanding change while a profile is active."""
        unlanded = self.sequence != self.landed_sequence
        return unlanded or (self.change_outstanding and self.active_valid)

    def set_pending(self, profile):
        """Write PENDING_PROFILE. Returns False when refused."""
        if self.pending_refused:
            self.status |= 1 << STATUS_BITS["PEND_REFUSED"]
            return False
        self.pending_register = profile & 7
        self.sequence ^= 1
        self.defaults_mode = False
        self._send_set()
        return True

    def set_last_tone(self, profile, last_tone):
        self.last_tone[profile & 7] = last_tone & 0x7F
        self._send_set()

    def set_out_gain(self, gain):
        self.out_gain = gain & 0xFFF
        self._send_set()

    def set_out_mute(self, mute):
        self.out_mute = mute & 1
        self._send_set()

    def write_tone(self, profile, tone, order, gain):
        """Write one tone-table entry. Returns False when refused."""
        profile &= 7
        if (self.active_valid and profile == self.active_profile) or profile == self.core_pending:
            self.status |= 1 << STATUS_BITS["TONE_REFUSED"]
            return False
        self.tone_orders[profile][tone & 0x7F] = order & 7
        self.tone_gains[profile][tone & 0x7F] = gain & 0xFFF
        return True

    def preload_tone_table(self, profile, orders, gains):
        """Backdoor load of one profile's tone-table entries, as a testbench preloads the macros."""
        self.tone_orders[profile & 7] = [order & 7 for order in orders]
        self.tone_gains[profile & 7] = [gain & 0xFFF for gain in gains]

    def load_profile(self, profile, orders, gains, last_tone):
        """Write a whole profile. Returns False if any tone write was refused."""
        accepted = all([self.write_tone(profile, k, orders[k], gains[k]) for k in range(TONES)])
        self.set_last_tone(profile, last_tone)
        return accepted

    def write(self, address, data):
        """Register write as seen on the register port."""
        address &= 0xFFFF
        data &= 0xFFFFFFFF
        if address == ADDRESS_PENDING_PROFILE:
            self.set_pending(data & 7)
        elif address == ADDRESS_STATUS:
            self.status &= ~data
        elif address == ADDRESS_OUT_GAIN:
            self.set_out_gain(data)
        elif address == ADDRESS_OUT_MUTE:
            self.set_out_mute(data)
        elif ADDRESS_LAST_TONE <= address < ADDRESS_LAST_TONE + PROFILES:
            self.set_last_tone(address - ADDRESS_LAST_TONE, data)
        elif ADDRESS_TONE <= address < ADDRESS_TONE + PROFILES * TONES:
            offset = address - ADDRESS_TONE
            self.write_tone(offset >> 7, offset & 0x7F, (data >> 12) & 7, data & 0xFFF)

    def read(self, address):
        """Register read as seen on the register port."""
        address &= 0xFFFF
        if address == ADDRESS_ID:
            return REGISTER_ID
        if address == ADDRESS_PENDING_PROFILE:
            return self.pending_register
        if address == ADDRESS_PROFILE_STATUS:
            return (self.active_profile
                    | int(self.active_valid) << 3
                    | self.core_pending << 4
                    | int(self.change_outstanding) << 8
                    | int(self.pending_landed) << 9
                    | 1 << 10)
        if address == ADDRESS_STATUS:
            return self.status
        if address == ADDRESS_OUT_GAIN:
            return self.out_gain
        if address == ADDRESS_OUT_MUTE:
            return self.out_mute
        if ADDRESS_LAST_TONE <= address < ADDRESS_LAST_TONE + PROFILES:
            return self.last_tone[address - ADDRESS_LAST_TONE]
        return 0

    # ------------------------------------------------------------------
    # Resets
    # ------------------------------------------------------------------

    def _core_clear(self):
        self.active_profile = 0
        self.active_last = 0
        self.active_valid = False
        self.core_pending = 0
        self.core_pending_last = 0
        self.core_sequence = 0
        self.change_flag = False
        self.first_set = True
        self.core_last_tones = [DEFAULT_LAST_TONE] * PROFILES
        self.core_out_gain = DEFAULT_OUT_GAIN
        self.core_out_mute = DEFAULT_OUT_MUTE
        self.hunting = True
        self.current = None
        self.held = None

    def core_reset(self, keep_outputs=False):
        """Core reset alone. Drops the partial pair and, unless kept, the queued output."""
        self._core_clear()
        if not keep_outputs:
            self.outputs.clear()
        self._send_set()

    def register_reset(self):
        """Register reset alone. The core keeps its profiles.

        The port opens only once the sequence bits agree again, so the
        defaults set counts as landed.
        """
        self._register_defaults()
        self._send_set(defaults=True)
        self.land()

    def reset_write(self, address, data):
        """Register reset whose pin falls while a write is requested.

        The port accepts no transfer from the fall of rst_reg_n until it
        reopens, so the write is lost, a TONE write included, and the reset
        follows as register_reset() gives. Returns False.
        """
        self.register_reset()
        return False

    # ------------------------------------------------------------------
    # Stream
    # ------------------------------------------------------------------

    def _event(self, name, symbol):
        self.events.append(Event(name, symbol))
        self.status |= 1 << STATUS_BITS[name]

    def push(self, data, last=False, user=False):
        """Take one stream word. Returns False if it was dropped while hunting."""
        if self.hunting:
            if not user:
                return False
            self.hunting = False

        if self.current is None:
            if user:
                self.active_profile = self.core_pending
                self.active_last = self.core_pending_last
                self.active_valid = True
                self.change_flag = False
            self.current = _Symbol(self.symbol_count, self.active_profile, self.active_last, [])
            self.symbol_count += 1

        self.current.words.append(data & 0xFFFFFFFF)
        if last:
            symbol = self.current
            self.current = None
            self._finish(symbol)
        return True

    def push_symbol(self, words, user=False):
        """Push the words of one symbol, the last one with s_axis_tlast."""
        for i, word in enumerate(words):
            self.push(word, last=(i == len(words) - 1), user=(user and i == 0))

    def _finish(self, symbol):
        orders = self.tone_orders[symbol.profile]
        gains = self.tone_gains[symbol.profile]
        points, _, short = map_symbol(symbol.words, orders, gains, symbol.last_tone)
        if short:
            self._event("SHORT", symbol.index)
        elif len(symbol.words) > symbol_words(orders, symbol.last_tone):
            self._event("LONG", symbol.index)

        if self.held is None:
            self.held = (symbol, points)
            return
        symbol_a, points_a = self.held
        self.held = None
        self._transmit(symbol_a, points_a, symbol, points)

    def _transmit(self, symbol_a, points_a, symbol_b, points_b):
        gain = self.core_out_gain
        muted = bool(self.core_out_mute)
        result = transmit_pair(points_a, points_b, gain)
        if result.sat1:
            self._event("SAT1", symbol_a.index)
        if result.sat2:
            self._event("SAT2", symbol_a.index)

        parts = (
            ("A", symbol_a, [point[0] for point in result.z], result.samples_a, result.clip_a),
            ("B", symbol_b, [point[1] for point in result.z], result.samples_b, result.clip_b),
        )
        for part, symbol, samples, dac, clipped in parts:
            # A muted symbol sends no beat, so it cannot clip.
            if muted:
                self.outputs.append(OutputSymbol(symbol.index, part, symbol.profile, gain,
                                                 samples, [], [], False, muted=True))
                continue
            if clipped:
                self._event("CLIP", symbol.index)
            self.outputs.append(OutputSymbol(symbol.index, part, symbol.profile, gain,
                                             samples, dac, beats(dac), clipped))

    # ------------------------------------------------------------------
    # Expected output
    # ------------------------------------------------------------------

    def pop_symbol(self):
        """Oldest expected output symbol, or None."""
        return self.outputs.pop(0) if self.outputs else None

    def expected_beats(self):
        """(dac_data, dac_first) of every queued symbol, in order."""
        return [(word, first) for symbol in self.outputs
                for word, first in zip(symbol.beats, symbol.first)]

    def event_names(self):
        return [event.name for event in self.events]
