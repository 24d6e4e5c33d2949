# ----------------------------------------------------------------------------
# smg_model.py  Bit-exact reference model of the generator
# ----------------------------------------------------------------------------
from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------
ANTENNAS        = 8
TAPS            = 128
CODES           = 16
WINDOW          = 16
CHIPS           = 16
RESPONSE        = 31
LAG1_CHIPS      = 15
LAG0_ENTRIES    = 136
LAG1_ENTRIES    = 256
BAND_ENTRIES    = 392
PAIRS           = 196
CHEST_BEATS     = ANTENNAS * TAPS
WEIGHT_BEATS    = CODES * ANTENNAS
BEAM_BEATS      = ANTENNAS
CARRIER_SLOTS   = 72
DEFAULT_SHIFT   = 20

# accumulator widths (signed)
COMBINER_BITS   = 36
CONVOLVER_BITS  = 21
GRAM_BITS       = 36


# ----------------------------------------------------------------------------
# Integer helpers
# ----------------------------------------------------------------------------
def rnd(x, s):
    if s == 0:
        return x
    return (x + (1 << (s - 1))) >> s


def sat16(x):
    return min(max(x, -32768), 32767)


def fits(x, bits):
    return -(1 << (bits - 1)) <= x < (1 << (bits - 1))


def check_width(value, bits, what):
    for part in value:
        if not fits(part, bits):
            raise OverflowError(f"{what} {part} exceeds {bits} bits")


def signed16(x):
    x &= 0xFFFF
    return x - 0x10000 if x & 0x8000 else x


def split_word(word):
    return (signed16(word >> 16), signed16(word))


def join_word(value):
    re, im = value
    return ((re & 0xFFFF) << 16) | (im & 0xFFFF)


def parity(x):
    return bin(x).count("1") & 1


# ----------------------------------------------------------------------------
# Configuration entry
# ----------------------------------------------------------------------------
@dataclass
class Entry:
    mask: int = 0
    code_numbers: list = field(default_factory=lambda: [0] * CODES)
    windows: list = field(default_factory=lambda: [0] * CODES)

    def active(self, k):
        return (self.mask >> k) & 1 == 1


def decode_entry(words):
    value = 0
    for j, word in enumerate(words):
        value |= (word & 0xFFFFFFFF) << (32 * j)
    mask = value & 0xFFFF
    code_numbers = [(value >> (16 + 4 * k)) & 0xF for k in range(CODES)]
    windows = [(value >> (80 + 3 * k)) & 0x7 for k in range(CODES)]
    return Entry(mask, code_numbers, windows)


def encode_entry(entry):
    value = entry.mask & 0xFFFF
    for k in range(CODES):
        value |= (entry.code_numbers[k] & 0xF) << (16 + 4 * k)
        value |= (entry.windows[k] & 0x7) << (80 + 3 * k)
    return [(value >> (32 * j)) & 0xFFFFFFFF for j in range(4)]


# ----------------------------------------------------------------------------
# Stream blocks
# ----------------------------------------------------------------------------
def parse_channel_block(words):
    if len(words) != CHEST_BEATS:
        raise ValueError("a channel block has 1,024 beats")
    return [[split_word(words[TAPS * a + t]) for t in range(TAPS)]
            for a in range(ANTENNAS)]


def parse_weight_set(words):
    if len(words) != WEIGHT_BEATS:
        raise ValueError("a full weight set has 128 beats")
    return [[split_word(words[ANTENNAS * k + a]) for a in range(ANTENNAS)]
            for k in range(CODES)]


def parse_beam_block(words):
    if len(words) != BEAM_BEATS:
        raise ValueError("a single-beam block has 8 beats")
    return [split_word(word) for word in words]


# ----------------------------------------------------------------------------
# Chip sequence
# ----------------------------------------------------------------------------
def chip_rotations(code_number, scramble):
    rotations = []
    for q in range(CHIPS):
        sign = parity(code_number & q) ^ ((scramble >> q) & 1)
        rotations.append((q + 2 * sign) % 4)
    return rotations


def rotate(value, r):
    re, im = value
    for _ in range(r % 4):
        re, im = -im, re
    return (re, im)


def chip_values(code_number, scramble):
    return [rotate((1, 0), r) for r in chip_rotations(code_number, scramble)]


# ----------------------------------------------------------------------------
# Beam combiner
# ----------------------------------------------------------------------------
def combine(channel, weights, window):
    taps = []
    for t in range(WINDOW):
        acc_re = 0
        acc_im = 0
        for a in range(ANTENNAS):
            h_re, h_im = channel[a][WINDOW * window + t]
            w_re, w_im = weights[a]
            acc_re += w_re * h_re + w_im * h_im
            acc_im += w_re * h_im - w_im * h_re
        check_width((acc_re, acc_im), COMBINER_BITS, "combiner sum")
        taps.append((sat16(rnd(acc_re, 15)), sat16(rnd(acc_im, 15))))
    return taps


# ----------------------------------------------------------------------------
# Code convolver
# ----------------------------------------------------------------------------
def convolve(taps, rotations):
    response = []
    for n in range(RESPONSE):
        acc_re = 0
        acc_im = 0
        for t in range(WINDOW):
            if 0 <= n - t < CHIPS:
                re, im = rotate(taps[t], rotations[n - t])
                acc_re += re
                acc_im += im
        check_width((acc_re, acc_im), CONVOLVER_BITS, "convolver sum")
        response.append((sat16(rnd(acc_re, 2)), sat16(rnd(acc_im, 2))))
    return response


def code_response(channel, weights, entry, scramble, k):
    if not entry.active(k):
        return [(0, 0)] * RESPONSE
    taps = combine(channel, weights, entry.windows[k])
    return convolve(taps, chip_rotations(entry.code_numbers[k], scramble))


# ----------------------------------------------------------------------------
# Gram entries
# ----------------------------------------------------------------------------
def conj_product(x, y):
    p_re = x[0] * y[0] + x[1] * y[1]
    p_im = x[0] * y[1] - x[1] * y[0]
    return (rnd(p_re, 1), rnd(p_im, 1))


def gram_sum(left, right, count):
    acc_re = 0
    acc_im = 0
    for n in range(count):
        p_re, p_im = conj_product(left[n], right[n])
        acc_re += p_re
        acc_im += p_im
        check_width((acc_re, acc_im), GRAM_BITS, "Gram accumulator")
    return (acc_re, acc_im)


def gram_lag0(response_i, response_k):
    return gram_sum(response_i, response_k, RESPONSE)


def gram_lag1(response_i, response_k):
    return gram_sum(response_i[CHIPS:], response_k, LAG1_CHIPS)


def band_value(value, shift):
    re = rnd(value[0], shift)
    im = rnd(value[1], shift)
    out = (sat16(re), sat16(im))
    return out, out != (re, im)


# ----------------------------------------------------------------------------
# Band index mapping
# ----------------------------------------------------------------------------
def lag0_index(i, k):
    if i > k:
        i, k = k, i
    return k * (k + 1) // 2 + i


def lag1_index(i, k):
    return LAG0_ENTRIES + CODES * i + k


def band_position(index):
    if index < LAG0_ENTRIES:
        k = 0
        while (k + 1) * (k + 2) // 2 <= index:
            k += 1
        return (0, index - k * (k + 1) // 2, k)
    offset = index - LAG0_ENTRIES
    return (1, offset // CODES, offset % CODES)


def beam_entries(code):
    indices = {lag0_index(i, code) for i in range(CODES)}
    indices |= {lag1_index(i, code) for i in range(CODES)}
    indices |= {lag1_index(code, k) for k in range(CODES)}
    return sorted(indices)


def beam_pairs(code):
    return sorted({index // 2 for index in beam_entries(code)})


def pair_data(staging, m):
    return (staging[2 * m] << 32) | staging[2 * m + 1]


# ----------------------------------------------------------------------------
# Updates
# ----------------------------------------------------------------------------
@dataclass
class SlotState:
    slot: int
    channel: list
    weights: list
    entry: Entry
    scramble: int
    shift: int
    responses: list
    staging: list


@dataclass
class UpdateResult:
    state: SlotState
    kind: int
    pairs: list
    beats: list
    written: list
    saturated: list


def entry_word(state, index):
    lag, i, k = band_position(index)
    if not (state.entry.active(i) and state.entry.active(k)):
        return 0, False
    if lag == 0:
        value = gram_lag0(state.responses[i], state.responses[k])
    else:
        value = gram_lag1(state.responses[i], state.responses[k])
    out, clipped = band_value(value, state.shift)
    return join_word(out), clipped


def write_entries(state, indices):
    saturated = []
    for index in indices:
        word, clipped = entry_word(state, index)
        state.staging[index] = word
        if clipped:
            saturated.append(index)
    return saturated


def full_update(slot, chest_words, weight_words, entry_words, scramble,
                shift=DEFAULT_SHIFT):
    channel = parse_channel_block(chest_words)
    weights = parse_weight_set(weight_words)
    entry = decode_entry(entry_words)
    responses = [code_response(channel, weights[k], entry, scramble, k)
                 for k in range(CODES)]
    state = SlotState(slot, channel, weights, entry, scramble & 0xFFFF,
                      shift & 0x1F, responses, [0] * BAND_ENTRIES)
    written = list(range(BAND_ENTRIES))
    saturated = write_entries(state, written)
    pairs = list(range(PAIRS))
    beats = [(m, pair_data(state.staging, m)) for m in pairs]
    return UpdateResult(state, 0, pairs, beats, written, saturated)


def beam_accepted(state, slot, code):
    return state is not None and slot == state.slot and state.entry.active(code)


def beam_update(state, slot, code, beam_words):
    if not beam_accepted(state, slot, code):
        raise ValueError("single-beam block refused")
    weights = [list(row) for row in state.weights]
    weights[code] = parse_beam_block(beam_words)
    responses = list(state.responses)
    responses[code] = code_response(state.channel, weights[code], state.entry,
                                    state.scramble, code)
    new_state = SlotState(state.slot, state.channel, weights, state.entry,
                          state.scramble, state.shift, responses,
                          list(state.staging))
    written = beam_entries(code)
    saturated = write_entries(new_state, written)
    pairs = beam_pairs(code)
    beats = [(m, pair_data(new_state.staging, m)) for m in pairs]
    return UpdateResult(new_state, 1, pairs, beats, written, saturated)


# ----------------------------------------------------------------------------
# Revisions
# ----------------------------------------------------------------------------
@dataclass(frozen=True)
class Revision:
    name: str = "base"
    hold_same_slot: bool = False
    sticky_gram_sat: bool = False


BASE = Revision()


def revision(name="base", arbitration=True):
    if name == "base":
        return BASE
    if name == "B1":
        return Revision("B1", arbitration, True)
    raise ValueError(f"unknown revision {name}")


# ----------------------------------------------------------------------------
# Single-beam grant
# ----------------------------------------------------------------------------
# pending lists the bands that still have pairs to send, oldest first, as
# (carrier-slot, kind) with kind 0 for a full update and 1 for a single-beam
# update. B1 holds the grant while the band is busy and the update started
# last is a full update of the block's own carrier-slot, so its band is held
# also where it waits behind another carrier-slot's band.
def beam_held(rev, pending, beam_slot):
    return rev.hold_same_slot and len(pending) > 0 and pending[-1] == (beam_slot, 0)


def beam_grant(rev, engine_idle, axi_in_reset, pending, beam_slot):
    return engine_idle and not axi_in_reset and not beam_held(rev, pending, beam_slot)


@dataclass
class Arbiter:
    rev: Revision = BASE
    last_full_slot: int = None
    last_full_mask: int = 0
    beam: tuple = None
    pending: list = field(default_factory=list)
    axi_in_reset: bool = False
    refused: int = 0
    granted: list = field(default_factory=list)

    def full_start(self, slot, mask):
        self.last_full_slot = slot
        self.last_full_mask = mask
        self.pending.append((slot, 0))

    def check(self, slot, code):
        return slot == self.last_full_slot and (self.last_full_mask >> code) & 1 == 1

    def beam_block(self, slot, code):
        if self.beam is not None:
            raise ValueError("beam buffer occupied, bw_ready is low")
        if not self.check(slot, code):
            self.refused += 1
            return "refused"
        self.beam = (slot, code)
        return "waiting"

    def step(self, engine_idle=True):
        if self.beam is None:
            return None
        slot, code = self.beam
        if not beam_grant(self.rev, engine_idle, self.axi_in_reset, self.pending, slot):
            return "held"
        self.beam = None
        if not self.check(slot, code):
            self.refused += 1
            return "refused"
        self.granted.append((slot, code))
        self.pending.append((slot, 1))
        return "granted"

    def band_sent(self):
        self.pending.pop(0)

    def core_reset(self):
        self.last_full_slot = None
        self.last_full_mask = 0
        self.beam = None
        self.pending = []
        self.refused = 0

    def axi_reset(self, asserted):
        self.axi_in_reset = asserted


# ----------------------------------------------------------------------------
# Band values around a single-beam update
# ----------------------------------------------------------------------------
# Values each beat of an earlier update of the same carrier-slot may carry
# when a single-beam update follows it. A held grant leaves a full update's
# beats with their own values. Otherwise a pair of the single-beam pair set
# may show the new value of either entry, and so may the beats of an earlier
# single-beam update in every revision.
def earlier_beat_choices(earlier, beam, rev):
    slot = earlier.state.slot
    held = earlier.kind == 0 and beam_held(rev, [(slot, 0)], beam.state.slot)
    choices = []
    for m, own in earlier.beats:
        if held or beam.state.slot != slot or m not in beam.pairs:
            choices.append({own})
            continue
        evens = {earlier.state.staging[2 * m], beam.state.staging[2 * m]}
        odds = {earlier.state.staging[2 * m + 1], beam.state.staging[2 * m + 1]}
        choices.append({(even << 32) | odd for even in evens for odd in odds})
    return choices


# ----------------------------------------------------------------------------
# STATUS bit 2, GRAM_SAT
# ----------------------------------------------------------------------------
# One call is one core edge. event is a saturation event in the cycle before
# the edge, clear the write-one-to-clear term, which acts at the first core
# edge after the STATUS write edge.
@dataclass
class GramSatFlag:
    rev: Revision = BASE
    value: bool = False

    def step(self, event=False, clear=False):
        if self.rev.sticky_gram_sat:
            self.value = (self.value and not clear) or event
        return self.value

    def core_reset(self):
        self.value = False

    def axi_reset(self):
        return self.value

    def read(self):
        return int(self.value and self.rev.sticky_gram_sat)


def gram_sat_after_clear(rev, set_edge, write_edge, before=False):
    flag = GramSatFlag(rev, before)
    for edge in range(min(set_edge, write_edge) - 2, max(set_edge, write_edge + 1) + 3):
        flag.step(event=edge == set_edge, clear=edge == write_edge + 1)
    return flag.read()


def status_flags(rev, chest_lost, weight_lost, gram_sat, beam_refused, slot_skipped):
    sat_bit = int(gram_sat) if rev.sticky_gram_sat else 0
    return (int(chest_lost) | int(weight_lost) << 1 | sat_bit << 2
            | int(beam_refused) << 3 | int(slot_skipped) << 4)
