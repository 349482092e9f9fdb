# Mulhouse-TXP model self-checks

import math
import random
import sys
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import txp_model as model

TESTS = []


def test(function):
    TESTS.append(function)
    return function


class CheckFailed(Exception):
    pass


def check(condition, message):
    if not condition:
        raise CheckFailed(message)


def check_equal(actual, expected, what):
    if actual != expected:
        raise CheckFailed(f"{what}: got {actual}, expected {expected}")


# track and table builders

def make_track(x=(0, 0, 0, 0, 0), terms=None, tag=0):
    covariance = [0] * 15
    for (i, j), value in (terms or {}).items():
        covariance[model.COVARIANCE_TERMS.index((min(i, j), max(i, j)))] = value
    return model.Track(x=tuple(x), covariance=tuple(covariance), tag=tag)


def make_table(bins):
    return model.table_image([model.bin_words(**fields) for fields in bins])


def unit_bin(edge, j0=(0, 16384, 0, 0, 0), j1=(0, 0, 0, 16384, 0),
             noise=(0, 0, 0), offset=(0, 0)):
    return dict(j0=j0, j1=j1, noise=noise, offset=offset, edge=edge)


UNIT_TABLE = make_table([unit_bin(1000 * (b + 1)) for b in range(6)])


def run(track, image=UNIT_TABLE):
    return model.transport(track, image)


def status_bits(*bits):
    return sum(1 << bit for bit in bits)


def tune(build, measure, target):
    """Solve measure(build(v)) == target for a quantity that moves by one per unit of v."""
    start = -1000 if target > 0 else 1000
    value = start + target - measure(build(start))
    check(-32768 <= value <= 32767, f"tuning value {value} does not fit 16 bits")
    return value


# square-root table and half-widths

@test
def root_table():
    check_equal(len(model.ROOT_TABLE), 48, "table size")
    check_equal(model.root_entry(16), 2941, "T(16)")
    check_equal(model.root_entry(32), 4128, "T(32)")
    check_equal(model.root_entry(63), 5770, "T(63)")
    for i in range(16, 64):
        value = (2 * i + 1) << 18
        root = model.root_entry(i)
        check((2 * root - 1) ** 2 < 4 * value < (2 * root + 1) ** 2, f"T({i}) is not nearest")


@test
def half_width_known_values():
    known = {-131072: 0, -1: 0, 0: 0, 1: 3, 4: 6, 100: 30, 400: 60, 900: 90,
             32767: 540, 32768: 551, 131071: 1081}
    for v, expected in known.items():
        check_equal(model.hw(v), expected, f"hw({v})")


@test
def half_width_range():
    largest = 0
    for v in range(1, model.RESULT_MAX + 1):
        h = model.hw(v)
        largest = max(largest, h)
        exact = 3 * math.sqrt(v)
        check(abs(h - exact) <= 0.02 * exact + 1, f"hw({v}) = {h} is far from {exact:.1f}")
    check_equal(largest, 1081, "largest hw")
    try:
        model.hw(model.RESULT_MAX + 1)
    except ValueError:
        return
    raise CheckFailed("hw accepted a value beyond 18 bits")


# rounding and saturation

@test
def round_half_up():
    cases = [((8192, 14), 1), ((8191, 14), 0), ((-8192, 14), 0), ((-8193, 14), -1),
             ((24576, 14), 2), ((-24576, 14), -1), ((4096, 13), 1), ((-4096, 13), 0),
             ((-12288, 13), -1), ((0, 14), 0)]
    for (value, shift), expected in cases:
        check_equal(model.rnd(value, shift), expected, f"rnd({value}, {shift})")


@test
def saturate():
    cases = [(131071, (131071, False)), (131072, (131071, True)),
             (-131072, (-131072, False)), (-131073, (-131072, True)),
             (0, (0, False)), (1 << 38, (131071, True)), (-(1 << 38), (-131072, True))]
    for value, expected in cases:
        check_equal(model.sat18(value), expected, f"sat18({value})")


@test
def halves_in_the_datapath():
    image = make_table([unit_bin(32767, j0=(8192, 16384, 0, 0, 0), j1=(0, 0, 0, 16384, 8192))])

    # P0 = x0 / 2 for a J00 of one half
    for x0, expected in ((1, 1), (-1, 0), (3, 2), (-3, -1)):
        check_equal(run(make_track(x=(x0, 0, 0, 0, 0)), image).position[0], expected,
                    f"P0 for x0 = {x0}")

    # M00 = C00 / 2 and S00 = M00 / 2
    for c00, m00 in ((1, 1), (-1, 0), (5, 3), (-5, -2)):
        result = run(make_track(terms={(0, 0): c00}), image)
        check_equal(result.m[0][0], m00, f"M00 for C00 = {c00}")
        check_equal(result.s[0], model.rnd(m00 * 8192, 14), f"S00 for C00 = {c00}")

    # w rounds x0^2 / 2^13 half up
    check_equal(run(make_track(x=(64, 0, 0, 0, 0)), image).w, 1, "w for x0 = 64")
    check_equal(run(make_track(x=(63, 0, 0, 0, 0)), image).w, 0, "w for x0 = 63")


@test
def position_saturation():
    image = make_table([
        unit_bin(10000, j0=(32767, 16384, 0, 0, 32767), j1=(32767, 0, 0, 16384, 32767)),
        unit_bin(20000, j0=(-32768, 16384, 0, 0, -32768), j1=(-32768, 0, 0, 16384, -32768)),
    ])
    for x2 in (0, 15000):
        for large in (32767, -32768):
            for a in range(2):
                def build(v, a=a, large=large, x2=x2):
                    x = [large, 0, x2, 0, large]
                    x[1 + 2 * a] = v
                    return make_track(x=x)

                def measure(track, a=a):
                    return run(track, image).position[a]

                target = model.RESULT_MAX if measure(build(0)) > 0 else model.RESULT_MIN
                step = 1 if target > 0 else -1
                v = tune(build, measure, target)
                exact = run(build(v), image)
                check_equal(exact.position[a], target, f"P{a} at the rail")
                check(not exact.position_clamped[a], f"P{a} at the rail was clamped")
                beyond = run(build(v + step), image)
                check_equal(beyond.position[a], target, f"P{a} one beyond the rail")
                check(beyond.position_clamped[a], f"P{a} one beyond the rail was not clamped")
                check(beyond.record.status & status_bits(model.STATUS_POSITION_SATURATED),
                      f"status bit 0 for P{a}")


@test
def w_saturation():
    for x0, expected in ((-32768, (131071, True)), (32767, (131064, False)),
                         (-32767, (131064, False)), (0, (0, False))):
        result = run(make_track(x=(x0, 0, 0, 0, 0)))
        check_equal((result.w, result.w_clamped), expected, f"w for x0 = {x0}")

    # w is a square, so it never reaches the low rail
    for x0 in range(-32768, 32768, 61):
        check(run(make_track(x=(x0, 0, 0, 0, 0))).w >= 0, f"w for x0 = {x0} is negative")


@test
def m_saturation():
    image = make_table([unit_bin(32767, j0=(32767, 16384, 0, 0, 32767),
                                 j1=(-32768, 0, 0, 16384, -32768))])
    for large in (32767, -32768):
        for a in range(2):
            def build(v, a=a, large=large):
                return make_track(terms={(0, 0): large, (0, 4): large, (1 + 2 * a, 0): v})

            def measure(track, a=a):
                return run(track, image).m[a][0]

            target = model.RESULT_MAX if measure(build(0)) > 0 else model.RESULT_MIN
            step = 1 if target > 0 else -1
            v = tune(build, measure, target)
            exact = run(build(v), image)
            check_equal(exact.m[a][0], target, f"M{a}0 at the rail")
            check(not exact.m_clamped[a][0], f"M{a}0 at the rail was clamped")
            beyond = run(build(v + step), image)
            check_equal(beyond.m[a][0], target, f"M{a}0 one beyond the rail")
            check(beyond.m_clamped[a][0], f"M{a}0 one beyond the rail was not clamped")
            check(beyond.record.status & status_bits(model.STATUS_COVARIANCE_SATURATED),
                  f"status bit 1 for M{a}0")


@test
def s_saturation():
    image = make_table([unit_bin(10000, noise=(16384, 0, 16384)),
                        unit_bin(20000, noise=(-16384, 0, -16384))])
    for x2 in (0, 15000):
        for n, term in ((0, (1, 1)), (2, (3, 3))):
            def build(v, term=term, x2=x2):
                return make_track(x=(32767, 0, x2, 0, 0), terms={term: v})

            def measure(track, n=n):
                return run(track, image).s[n]

            target = model.RESULT_MAX if measure(build(0)) > 0 else model.RESULT_MIN
            step = 1 if target > 0 else -1
            v = tune(build, measure, target)
            exact = run(build(v), image)
            check_equal(exact.s[n], target, f"S term {n} at the rail")
            check(not exact.record.status & status_bits(model.STATUS_COVARIANCE_SATURATED),
                  f"S term {n} at the rail set status bit 1")
            beyond = run(build(v + step), image)
            check_equal(beyond.s[n], target, f"S term {n} one beyond the rail")
            check(beyond.s_clamped[n], f"S term {n} one beyond the rail was not clamped")
            check(beyond.record.status & status_bits(model.STATUS_COVARIANCE_SATURATED),
                  f"status bit 1 for S term {n}")


@test
def extreme_products():
    negative = (-32768,) * 5
    positive = (32767,) * 5
    image = make_table([
        dict(j0=negative, j1=negative, noise=(-32768,) * 3, offset=(0, 0), edge=100),
        dict(j0=negative, j1=positive, noise=(-32768,) * 3, offset=(0, 0), edge=200),
    ])

    # M at both rails against J = -2^15 in the S sum
    terms = {(0, 0): 32767, (0, 2): 32767, (0, 3): 32767,
             (1, 1): -32768, (1, 2): -32768, (1, 3): -32768}
    result = run(make_track(terms=terms), image)
    check_equal(result.m[0], (-131072, 131071, 2, 2, 0), "M row 0")
    total = (-131072) * (-32768) + 131071 * (-32768) + 2 * 2 * (-32768)
    check_equal(result.s[0], model.rnd(total, 14), "S00")
    check_equal(result.s[0], -6, "S00")

    # the same M row against J = 2^15 - 1
    result = run(make_track(x=(0, 0, 150, 0, 0), terms=terms), image)
    check_equal(result.s[1], model.rnd(32767 * (-131072 + 131071 + 2 + 2), 14), "S01")

    # w at its rail against m = -2^15, cancelled by M00 x J00
    terms = {(0, 0): 32767, (0, 2): 32767, (0, 3): 3, (2, 2): -32767, (3, 3): -3}
    result = run(make_track(x=(-32768, 0, 0, 0, 0), terms=terms), image)
    check_equal(result.w, 131071, "w")
    check_equal(result.m[0], (-131072, 0, 0, 0, 0), "M row 0")
    check_equal(result.q[0], 131071 * -32768, "Q00")
    check_equal(result.s[0], 2, "S00")

    # the largest sums fit the accumulator
    for value in (-32768, 32767):
        for x2 in (0, 150):
            run(model.Track(x=(-32768, -32768, x2, -32768, -32768), covariance=(value,) * 15, tag=0),
                image)


@test
def unit_and_zero_products():
    image = make_table([
        dict(j0=(1, 8191, 0, 0, 0), j1=(0, 0, 0, 8191, 1), noise=(1, 1, 1), offset=(0, 0), edge=100),
        dict(j0=(0,) * 5, j1=(0,) * 5, noise=(0, 0, 0), offset=(0, 0), edge=200),
    ])

    # 1 x 1 tips a sum of 8191 to the half
    for x0, x1, expected in ((1, 1, 1), (0, 1, 0), (-1, -1, 0), (1, -1, 0)):
        check_equal(run(make_track(x=(x0, x1, 0, 0, 0)), image).position[0], expected,
                    f"P0 for x0 = {x0}, x1 = {x1}")
    check_equal(run(make_track(x=(0, 0, 0, 1, 1)), image).position[1], 1, "P1")
    check_equal(run(make_track(terms={(0, 0): 1, (0, 1): 1}), image).m[0][0], 1, "M00")

    # w = 1 times m00 = 1 tips S00 to the half
    terms = {(0, 1): 1, (1, 1): 1}
    check_equal(run(make_track(x=(64, 0, 0, 0, 0), terms=terms), image).s[0], 1, "S00 with w = 1")
    check_equal(run(make_track(x=(63, 0, 0, 0, 0), terms=terms), image).s[0], 0, "S00 with w = 0")

    # zero coefficients against full-scale operands
    track = model.Track(x=(-32768, -32768, 150, -32768, -32768), covariance=(-32768,) * 15, tag=0)
    result = run(track, image)
    check_equal(result.position, (0, 0), "P")
    check_equal(result.m, ((0,) * 5, (0,) * 5), "M")
    check_equal(result.q, (0, 0, 0), "Q")
    check_equal(result.s, (0, 0, 0), "S")
    check_equal(result.record.mask, 0x10100, "mask")
    check_equal(result.record.status, status_bits(model.STATUS_COVARIANCE_SATURATED), "status")


@test
def status_bits_alone():
    nominal = dict(x=(0, 1000, 0, 500, 0), terms={(1, 1): 400, (3, 3): 900})
    check_equal(run(make_track(**nominal)).record.status, 0, "nominal status")

    offset_table = make_table([unit_bin(32767, offset=(1000, 0))])
    saturating_table = make_table([
        unit_bin(100, j0=(32767, 16384, 0, 0, 32767)),
        unit_bin(200, j1=(32767, 0, 0, 16384, 32767)),
    ])
    cases = [
        ((model.STATUS_COVARIANCE_SATURATED,), make_track(x=(-32768, 1000, 0, 500, 0)), UNIT_TABLE),
        ((model.STATUS_NEGATIVE_VARIANCE,),
         make_track(x=(0, 1000, 0, 500, 0), terms={(1, 1): -400}), UNIT_TABLE),
        ((model.STATUS_NEGATIVE_VARIANCE,),
         make_track(x=(0, 1000, 0, 500, 0), terms={(3, 3): -1}), UNIT_TABLE),
        ((model.STATUS_PHI_WRAPPED,), make_track(x=(0, 32000, 0, 500, 0)), offset_table),
        ((model.STATUS_BEYOND_LAST_EDGE,), make_track(x=(0, 1000, 6001, 500, 0)), UNIT_TABLE),
        ((model.STATUS_BEYOND_LAST_EDGE,), make_track(x=(0, 1000, -32768, 500, 0)), UNIT_TABLE),
        ((model.STATUS_EMPTY_MASK,), make_track(x=(0, 1000, 0, 12000, 0)), UNIT_TABLE),

        # a clamped P0 lies outside 16 bits and a clamped P1 lies outside every eta bin
        ((model.STATUS_POSITION_SATURATED, model.STATUS_PHI_WRAPPED),
         make_track(x=(32767, 100, 0, 0, 32767)), saturating_table),
        ((model.STATUS_POSITION_SATURATED, model.STATUS_EMPTY_MASK),
         make_track(x=(32767, 0, 150, 100, 32767)), saturating_table),
    ]
    for bits, track, image in cases:
        check_equal(run(track, image).record.status, status_bits(*bits), f"status for bits {bits}")


# |eta| bin rule

@test
def eta_bin_rule():
    edges = [100, 200, 300, 400, 500, 600]
    image = make_table([unit_bin(edge) for edge in edges])
    check_equal(model.select_bin(image, 0), (0, False), "bin of x2 = 0")
    for b, edge in enumerate(edges):
        following = (b + 1, False) if b < 5 else (5, True)
        for sign in (1, -1):
            check_equal(model.select_bin(image, sign * (edge - 1)), (b, False), f"bin of {sign * (edge - 1)}")
            check_equal(model.select_bin(image, sign * edge), (b, False), f"bin of {sign * edge}")
            check_equal(model.select_bin(image, sign * (edge + 1)), following, f"bin of {sign * (edge + 1)}")

    # edges that do not increase
    image = make_table([unit_bin(edge) for edge in (500, 100, 900, 300, 1000, 200)])
    for x2, expected in ((100, (0, False)), (500, (0, False)), (501, (2, False)), (900, (2, False)),
                         (901, (4, False)), (-1000, (4, False)), (1001, (5, True))):
        check_equal(model.select_bin(image, x2), expected, f"bin of {x2} with unordered edges")

    # |x2| = 32768 and edges beyond 16 signed bits
    for last_edge, expected in ((32767, (5, True)), (32768, (5, False)), (65535, (5, False))):
        image = make_table([unit_bin(0)] * 5 + [unit_bin(last_edge)])
        check_equal(model.select_bin(image, -32768), expected, f"bin of -32768 with edge {last_edge}")
        check_equal(model.select_bin(image, 32767), (5, False), f"bin of 32767 with edge {last_edge}")
    check_equal(model.select_bin(image, 0), (0, False), "bin of 0 with edge 0")

    # the record uses the words of its bin
    image = make_table([unit_bin(100 * (b + 1), offset=(10 * b, -10 * b)) for b in range(6)])
    for x2, expected_bin in ((0, 0), (-150, 1), (350, 3), (-601, 5), (32767, 5)):
        result = run(make_track(x=(0, 0, x2, 0, 0)), image)
        check_equal(result.bin, expected_bin, f"bin of {x2}")
        check_equal((result.record.face_phi, result.record.face_eta),
                    (10 * expected_bin, -10 * expected_bin), f"offsets for x2 = {x2}")
        beyond = bool(result.record.status & status_bits(model.STATUS_BEYOND_LAST_EDGE))
        check_equal(beyond, abs(x2) > 600, f"status bit 4 for x2 = {x2}")


# formats

@test
def track_format():
    x = (-2, 0x1357, -0x2468, 0x0ACE, -32768)
    covariance = tuple(0x0101 * k - 0x0800 for k in range(15))
    track = model.Track(x=x, covariance=covariance, tag=0xBEEF)
    word = model.encode_track(track)
    check(word.bit_length() <= model.TRACK_BITS, "track is wider than 336 bits")
    for k, value in enumerate(x):
        check_equal((word >> (16 * k)) & 0xFFFF, value & 0xFFFF, f"x{k} field")
    for k, value in enumerate(covariance):
        check_equal((word >> (80 + 16 * k)) & 0xFFFF, value & 0xFFFF, f"covariance term {k}")
    check_equal(word >> 320, 0xBEEF, "tag field")
    check_equal(model.decode_track(word), track, "decoded track")

    rng = random.Random(11)
    for _ in range(200):
        word = rng.getrandbits(model.TRACK_BITS)
        check_equal(model.encode_track(model.decode_track(word)), word, "track round trip")


@test
def record_format():
    record = model.Record(face_phi=-1, face_eta=-131072, s00=131071, s01=-2, s11=5,
                          mask=0x80000001, tag=0xC0DE, status=0x21)
    word = model.encode_record(record)
    check(word.bit_length() <= model.RECORD_BITS, "record is wider than 144 bits")
    fields = [(0, 18, 0x3FFFF), (18, 18, 0x20000), (36, 18, 0x1FFFF), (54, 18, 0x3FFFE),
              (72, 18, 5), (90, 32, 0x80000001), (122, 16, 0xC0DE), (138, 6, 0x21)]
    for low, bits, expected in fields:
        check_equal((word >> low) & ((1 << bits) - 1), expected, f"field at bit {low}")
    check_equal(model.decode_record(word), record, "decoded record")

    rng = random.Random(12)
    for _ in range(200):
        word = rng.getrandbits(model.RECORD_BITS)
        check_equal(model.encode_record(model.decode_record(word)), word, "record round trip")


@test
def table_layout():
    check_equal(model.bin_words(j0=(1, 2, 3, 4, 5), j1=(6, 7, 8, 9, 10), noise=(11, 12, 13),
                                offset=(14, -1), edge=65535),
                list(range(1, 15)) + [0xFFFF, 0xFFFF], "bin word order")
    image = model.table_image([[16 * b + word for word in range(16)] for b in range(6)])
    check_equal(len(image), 128, "image size")
    for address in range(128):
        expected = address if address < 96 else 0
        check_equal(image[address], expected, f"word at address {address}")
    check_equal(model.table_address(5, 15), 95, "address of bin 5 word 15")


# hand-worked cases

@test
def hand_worked_track():
    track = make_track(x=(0, 1000, 0, 500, 0), terms={(1, 1): 400, (1, 3): -150, (3, 3): 900},
                       tag=0xA5C3)
    result = run(track)
    check_equal((result.h_phi, result.h_eta), (60, 90), "half-widths")
    expected = model.Record(face_phi=1000, face_eta=500, s00=400, s01=-150, s11=900,
                            mask=(1 << 8) | (1 << 16), tag=0xA5C3, status=0)
    check_equal(result.record, expected, "record")
    word = (1000 | 500 << 18 | 400 << 36 | (0x3FFFF - 149) << 54 | 900 << 72
            | 0x10100 << 90 | 0xA5C3 << 122)
    check_equal(model.record_word(model.encode_track(track), UNIT_TABLE), word, "record word")


@test
def phi_wrap_near_pi():
    image = make_table([unit_bin(32767, j0=(8192, 16384, 0, 0, 0))])
    lsb_per_radian = 2 ** 15 / math.pi

    # pi - 0.02 rad bent by +0.05 rad lands at -pi + 0.03 rad, and the mirror case
    for sign in (1, -1):
        x1 = sign * round((math.pi - 0.02) * lsb_per_radian)
        x0 = sign * round(2 * 0.05 * lsb_per_radian)
        result = run(make_track(x=(x0, x1, 0, 0, 0)), image)
        expected = -sign * round(math.pi * lsb_per_radian - 0.03 * lsb_per_radian)
        check(abs(result.record.face_phi - expected) <= 1,
              f"face phi {result.record.face_phi}, expected near {expected}")
        check(result.record.status & status_bits(model.STATUS_PHI_WRAPPED), "status bit 3")
        check(result.record.mask & (1 << (8 + 4)), "phi bin 4 at the seam")
    check_equal(run(make_track(x=(1043, 32559, 0, 0, 0)), image).record.face_phi, -32455,
                "face phi for x0 = 1043, x1 = 32559")


@test
def seam_box():
    # phi bin 4 is centred on the seam and reaches both sides of it
    for c11, h in ((0, 0), (400, 60), (32767, 540)):
        cases = [(-32768, {4}), (32767, {4}), (29000, {3, 4}), (-29000, {4, 5}),
                 (27648 - h, {3, 4}), (27647 - h, {3}),
                 (-27648 + h, {4, 5}), (-27647 + h, {5})]
        for face_phi, phi_bins in cases:
            result = run(make_track(x=(0, face_phi, 0, 0, 0), terms={(1, 1): c11}))
            check_equal(result.h_phi, h, "h_phi")
            expected = sum((1 << (8 + p)) | (1 << (16 + p)) for p in phi_bins)
            check_equal(result.record.mask, expected, f"mask for face phi {face_phi}, h {h}")


@test
def bin_edges():
    for h in (0, 1, 60, 1081):
        for p in range(model.PHI_BINS):
            for side in (1, -1):
                for extra, touched in ((0, True), (1, False)):
                    face_phi = model.wrap16(model.phi_centre(p) + side * (5120 + h + extra))
                    check_equal(model.phi_bins_touched(face_phi, h)[p], touched,
                                f"phi bin {p} at face phi {face_phi}, h {h}")
        for e in range(model.ETA_BINS):
            for side in (1, -1):
                for extra, touched in ((0, True), (1, False)):
                    face_eta = model.eta_centre(e) + side * (2560 + h + extra)
                    check_equal(model.eta_bins_touched(face_eta, h)[e], touched,
                                f"eta bin {e} at face eta {face_eta}, h {h}")
    check(not model.phi_bins_touched(-32768, 1081)[0], "phi bin 0 from -2^15")

    # through the datapath, with h_eta = 90
    for e in range(model.ETA_BINS):
        for side in (1, -1):
            for extra, touched in ((0, True), (1, False)):
                face_eta = model.eta_centre(e) + side * (2560 + 90 + extra)
                result = run(make_track(x=(0, 0, 0, face_eta, 0), terms={(3, 3): 900}))
                check_equal(bool(result.record.mask & (1 << (8 * e))), touched,
                            f"mask bit of eta bin {e} at face eta {face_eta}")


# independent formulation with fractions

def reference_record(track, image):
    x = track.x
    c = track.matrix()

    def word(b, n):
        return model.to_signed(image[16 * b + n], 16)

    qualifying = [b for b in range(6) if abs(x[2]) <= image[16 * b + 15]]
    beyond = not qualifying
    b = 5 if beyond else qualifying[0]
    j = [[Fraction(word(b, 5 * row + col), 2 ** 14) for col in range(5)] for row in range(2)]
    noise = [word(b, 10 + n) for n in range(3)]
    offset = [word(b, 13), word(b, 14)]

    def stored(value):
        nearest = math.floor(value + Fraction(1, 2))
        clamped = min(max(nearest, -2 ** 17), 2 ** 17 - 1)
        return clamped, clamped != nearest

    p = [stored(offset[row] + sum(j[row][k] * x[k] for k in range(5))) for row in range(2)]
    w = stored(Fraction(x[0] * x[0], 2 ** 13))
    m = [[stored(sum(j[row][k] * c[k][col] for k in range(5))) for col in range(5)]
         for row in range(2)]
    s = [stored(sum(m[r][col][0] * j[t][col] for col in range(5)) + Fraction(w[0] * noise[n], 2 ** 14))
         for n, (r, t) in enumerate(((0, 0), (0, 1), (1, 1)))]

    def half_width(v):
        if v <= 0:
            return 0
        k = max(0, 16 - v.bit_length())
        k += k & 1
        i = (v * 2 ** k) // 2 ** 11
        root = (math.isqrt(4 * (2 * i + 1) * 2 ** 18) + 1) // 2
        return math.floor(Fraction(3 * root, 2 ** (4 + k // 2)))

    face_phi = (p[0][0] + 2 ** 15) % 2 ** 16 - 2 ** 15
    face_eta = p[1][0]
    h_phi = half_width(s[0][0])
    h_eta = half_width(s[2][0])
    mask = 0
    for e in range(4):
        for q in range(8):
            phi_distance = (face_phi - q * 8192 + 2 ** 15) % 2 ** 16 - 2 ** 15
            if (abs(phi_distance) <= 5120 + h_phi
                    and abs(face_eta - (-6144 + 4096 * e)) <= 2560 + h_eta):
                mask |= 1 << (8 * e + q)

    flags = [p[0][1] or p[1][1],
             w[1] or any(term[1] for row in m for term in row) or any(term[1] for term in s),
             s[0][0] < 0 or s[2][0] < 0,
             not -2 ** 15 <= p[0][0] < 2 ** 15,
             beyond,
             mask == 0]
    status = sum(1 << bit for bit, flag in enumerate(flags) if flag)
    return model.Record(face_phi=face_phi, face_eta=face_eta, s00=s[0][0], s01=s[1][0],
                        s11=s[2][0], mask=mask, tag=track.tag, status=status)


def draw(rng, small):
    kind = rng.random()
    if kind < 0.15:
        return rng.choice((-32768, -32767, -1, 0, 1, 32767))
    if kind < 0.5:
        return rng.randint(-32768, 32767)
    return rng.randint(-small, small)


@test
def against_fractions():
    rng = random.Random(2024)
    for table_number in range(40):
        bins = []
        for b in range(6):
            j0 = [draw(rng, 4000) for _ in range(5)]
            j1 = [draw(rng, 4000) for _ in range(5)]
            if rng.random() < 0.5:
                j0[1] = 16384 + rng.randint(-300, 300)
                j1[2] = rng.randint(8000, 16384)
            bins.append(model.bin_words(j0=j0, j1=j1, noise=[draw(rng, 500) for _ in range(3)],
                                        offset=[draw(rng, 3000) for _ in range(2)],
                                        edge=rng.randint(0, 65535)))
        image = model.table_image(bins)
        for _ in range(50):
            track = model.Track(x=tuple(draw(rng, 3000) for _ in range(5)),
                                covariance=tuple(draw(rng, 3000) for _ in range(15)),
                                tag=rng.getrandbits(16))
            check_equal(run(track, image).record, reference_record(track, image),
                        f"record of {track} with table {table_number}")


def main():
    passed = failed = 0
    for function in TESTS:
        print(f"{function.__name__} ...", end=" ", flush=True)
        try:
            function()
        except CheckFailed as error:
            failed += 1
            print(f"FAILED: {error}")
        except Exception as error:
            failed += 1
            print(f"FAILED: {type(error).__name__}: {error}")
        else:
            passed += 1
            print("ok")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
