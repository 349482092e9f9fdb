# Mulhouse-TXP reference model

import math
from dataclasses import dataclass

TRACK_BITS = 336
RECORD_BITS = 144

# coefficient table layout
BINS = 6
WORDS_PER_BIN = 16
TABLE_WORDS = 128
WORD_J0 = 0
WORD_J1 = 5
WORD_NOISE = 10
WORD_OFFSET = 13
WORD_EDGE = 15

# covariance terms in track order, k = 0 to 14
COVARIANCE_TERMS = (
    (0, 0), (0, 1), (0, 2), (0, 3), (0, 4),
    (1, 1), (1, 2), (1, 3), (1, 4),
    (2, 2), (2, 3), (2, 4),
    (3, 3), (3, 4),
    (4, 4),
)

# arithmetic
OPERAND_BITS = 18
ACCUMULATOR_BITS = 40
FRACTION_BITS = 14
W_SHIFT = 13
RESULT_MIN = -(1 << 17)
RESULT_MAX = (1 << 17) - 1

# correlator bins
PHI_BINS = 8
PHI_BIN_PITCH = 8192
PHI_BIN_HALF_WIDTH = 5120
ETA_BINS = 4
ETA_BIN_FIRST_CENTRE = -6144
ETA_BIN_PITCH = 4096
ETA_BIN_HALF_WIDTH = 2560

# status bits
STATUS_POSITION_SATURATED = 0
STATUS_COVARIANCE_SATURATED = 1
STATUS_NEGATIVE_VARIANCE = 2
STATUS_PHI_WRAPPED = 3
STATUS_BEYOND_LAST_EDGE = 4
STATUS_EMPTY_MASK = 5


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value, bits):
    if not -(1 << (bits - 1)) <= value < (1 << bits):
        raise ValueError(f"{value} does not fit in {bits} bits")
    return value & ((1 << bits) - 1)


def wrap16(value):
    return to_signed(value, 16)


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat18(value):
    """Return the clamped value and whether it was clamped."""
    if value < RESULT_MIN:
        return RESULT_MIN, True
    if value > RESULT_MAX:
        return RESULT_MAX, True
    return value, False


def multiply(a, b):
    limit = 1 << (OPERAND_BITS - 1)
    if not (-limit <= a < limit and -limit <= b < limit):
        raise ValueError(f"operand out of 18-bit range: {a} x {b}")
    return a * b


def accumulate(terms):
    total = sum(terms)
    limit = 1 << (ACCUMULATOR_BITS - 1)
    if not -limit <= total < limit:
        raise OverflowError(f"sum {total} overflows {ACCUMULATOR_BITS} bits")
    return total


# track and record formats

@dataclass(frozen=True)
class Track:
    x: tuple
    covariance: tuple
    tag: int

    def matrix(self):
        c = [[0] * 5 for _ in range(5)]
        for (i, j), value in zip(COVARIANCE_TERMS, self.covariance):
            c[i][j] = value
            c[j][i] = value
        return c


def decode_track(word):
    fields = [to_signed(word >> (16 * k), 16) for k in range(20)]
    return Track(x=tuple(fields[:5]), covariance=tuple(fields[5:]),
                 tag=(word >> 320) & 0xFFFF)


def encode_track(track):
    if len(track.x) != 5 or len(track.covariance) != 15:
        raise ValueError("a track has 5 parameters and 15 covariance terms")
    word = 0
    for k, value in enumerate(tuple(track.x) + tuple(track.covariance)):
        word |= to_unsigned(value, 16) << (16 * k)
    return word | (to_unsigned(track.tag, 16) << 320)


@dataclass(frozen=True)
class Record:
    face_phi: int
    face_eta: int
    s00: int
    s01: int
    s11: int
    mask: int
    tag: int
    status: int


RECORD_FIELDS = (
    ("face_phi", 0, 18, True),
    ("face_eta", 18, 18, True),
    ("s00", 36, 18, True),
    ("s01", 54, 18, True),
    ("s11", 72, 18, True),
    ("mask", 90, 32, False),
    ("tag", 122, 16, False),
    ("status", 138, 6, False),
)


def encode_record(record):
    word = 0
    for name, low, bits, is_signed in RECORD_FIELDS:
        value = getattr(record, name)
        if not is_signed and value < 0:
            raise ValueError(f"{name} is unsigned")
        word |= to_unsigned(value, bits) << low
    return word


def decode_record(word):
    values = {}
    for name, low, bits, is_signed in RECORD_FIELDS:
        raw = (word >> low) & ((1 << bits) - 1)
        values[name] = to_signed(raw, bits) if is_signed else raw
    return Record(**values)


# coefficient table

def bin_words(j0, j1, noise, offset, edge):
    """Return the 16 words of one bin as unsigned 16-bit values."""
    words = list(j0) + list(j1) + list(noise) + list(offset) + [edge]
    if len(words) != WORDS_PER_BIN:
        raise ValueError("a bin has 5 + 5 J words, 3 noise words, 2 offsets and an edge")
    if not 0 <= edge <= 0xFFFF:
        raise ValueError("the edge is unsigned")
    return [to_unsigned(value, 16) for value in words]


def table_image(bins):
    """Return the 128-word tile table for up to six bins of 16 words."""
    if len(bins) > BINS:
        raise ValueError(f"a table has at most {BINS} bins")
    image = [0] * TABLE_WORDS
    for number, words in enumerate(bins):
        if len(words) != WORDS_PER_BIN:
            raise ValueError("a bin has 16 words")
        for word, value in enumerate(words):
            image[number * WORDS_PER_BIN + word] = to_unsigned(value, 16)
    return image


def table_address(bin_number, word):
    return (bin_number << 4) | word


def signed_word(image, bin_number, word):
    return to_signed(image[table_address(bin_number, word)], 16)


def select_bin(image, x2):
    """Return the |eta| bin of a track and whether it lies beyond every edge."""
    magnitude = abs(x2)
    for number in range(BINS):
        if magnitude <= image[table_address(number, WORD_EDGE)]:
            return number, False
    return BINS - 1, True


# half-widths

ROOT_FIRST = 16
ROOT_LAST = 63


def nearest_root(value):
    root = math.isqrt(value)
    return root + 1 if value - root * root > root else root


ROOT_TABLE = tuple(nearest_root((2 * i + 1) << 18)
                   for i in range(ROOT_FIRST, ROOT_LAST + 1))


def root_entry(i):
    return ROOT_TABLE[i - ROOT_FIRST]


def hw(v):
    if v <= 0:
        return 0
    if v > RESULT_MAX:
        raise ValueError(f"hw input {v} is outside the 18-bit range")
    k = 0
    while v << k < 1 << 15:
        k += 2
    return (3 * root_entry((v << k) >> 11)) >> (4 + k // 2)


# bin mask

def phi_centre(p):
    return wrap16(p * PHI_BIN_PITCH)


def eta_centre(e):
    return ETA_BIN_FIRST_CENTRE + ETA_BIN_PITCH * e


def phi_bins_touched(face_phi, h_phi):
    return [abs(wrap16(face_phi - phi_centre(p))) <= PHI_BIN_HALF_WIDTH + h_phi
            for p in range(PHI_BINS)]


def eta_bins_touched(face_eta, h_eta):
    return [abs(face_eta - eta_centre(e)) <= ETA_BIN_HALF_WIDTH + h_eta
            for e in range(ETA_BINS)]


def bin_mask(face_phi, face_eta, h_phi, h_eta):
    mask = 0
    phi_touched = phi_bins_touched(face_phi, h_phi)
    for e, eta_touched in enumerate(eta_bins_touched(face_eta, h_eta)):
        for p in range(PHI_BINS):
            if eta_touched and phi_touched[p]:
                mask |= 1 << (8 * e + p)
    return mask


# transport of one track

@dataclass(frozen=True)
class Transport:
    bin: int
    beyond: bool
    position: tuple
    position_clamped: tuple
    w: int
    w_clamped: bool
    q: tuple
    m: tuple
    m_clamped: tuple
    s: tuple
    s_clamped: tuple
    h_phi: int
    h_eta: int
    record: Record


def transport(track, image):
    """Compute every intermediate and the record of a track with a table image."""
    x = track.x
    c = track.matrix()
    bin_number, beyond = select_bin(image, x[2])
    j = [[signed_word(image, bin_number, WORD_J0 + row * 5 + col) for col in range(5)]
         for row in range(2)]
    noise = [signed_word(image, bin_number, WORD_NOISE + n) for n in range(3)]
    offset = [signed_word(image, bin_number, WORD_OFFSET + a) for a in range(2)]

    # face position
    position = []
    position_clamped = []
    for a in range(2):
        total = accumulate([offset[a] << FRACTION_BITS]
                           + [multiply(j[a][col], x[col]) for col in range(5)])
        value, clamped = sat18(rnd(total, FRACTION_BITS))
        position.append(value)
        position_clamped.append(clamped)

    # process noise
    w, w_clamped = sat18(rnd(multiply(x[0], x[0]), W_SHIFT))
    q = [multiply(w, noise[n]) for n in range(3)]

    # M = J C
    m = [[0] * 5 for _ in range(2)]
    m_clamped = [[False] * 5 for _ in range(2)]
    for a in range(2):
        for col in range(5):
            total = accumulate([multiply(j[a][k], c[k][col]) for k in range(5)])
            m[a][col], m_clamped[a][col] = sat18(rnd(total, FRACTION_BITS))

    # S = M J^T + Q
    s = []
    s_clamped = []
    for n, (a, b) in enumerate(((0, 0), (0, 1), (1, 1))):
        total = accumulate([multiply(m[a][col], j[b][col]) for col in range(5)] + [q[n]])
        value, clamped = sat18(rnd(total, FRACTION_BITS))
        s.append(value)
        s_clamped.append(clamped)

    # record
    face_phi = to_signed(position[0], 16)
    face_eta = position[1]
    h_phi = hw(s[0])
    h_eta = hw(s[2])
    mask = bin_mask(face_phi, face_eta, h_phi, h_eta)

    status = 0
    if any(position_clamped):
        status |= 1 << STATUS_POSITION_SATURATED
    if w_clamped or any(any(row) for row in m_clamped) or any(s_clamped):
        status |= 1 << STATUS_COVARIANCE_SATURATED
    if s[0] < 0 or s[2] < 0:
        status |= 1 << STATUS_NEGATIVE_VARIANCE
    if not -(1 << 15) <= position[0] < (1 << 15):
        status |= 1 << STATUS_PHI_WRAPPED
    if beyond:
        status |= 1 << STATUS_BEYOND_LAST_EDGE
    if mask == 0:
        status |= 1 << STATUS_EMPTY_MASK

    record = Record(face_phi=face_phi, face_eta=face_eta, s00=s[0], s01=s[1], s11=s[2],
                    mask=mask, tag=track.tag, status=status)
    return Transport(bin=bin_number, beyond=beyond, position=tuple(position),
                     position_clamped=tuple(position_clamped), w=w, w_clamped=w_clamped,
                     q=tuple(q), m=tuple(tuple(row) for row in m),
                     m_clamped=tuple(tuple(row) for row in m_clamped),
                     s=tuple(s), s_clamped=tuple(s_clamped), h_phi=h_phi, h_eta=h_eta,
                     record=record)


def record_word(track_word, image):
    """Return the 144-bit record of a 336-bit track with a table image."""
    return encode_record(transport(decode_track(track_word), image).record)
