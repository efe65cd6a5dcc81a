# Reference model tests

import math
import random
import struct
from fractions import Fraction

import pytest

import gen_cases
from rre_model import (
    ACC_BITS,
    CANONICAL_NAN,
    ERROR_COMPLETION,
    ERROR_DISCARD,
    ERROR_ILLEGAL_SLOT,
    FLAG_MINUS_INF,
    FLAG_NAN,
    FLAG_PLUS_INF,
    LANES,
    MINUS_INF,
    PLUS_INF,
    Engine,
    convert,
    make_head,
    reduce_lane,
    round_slot,
)

UNIT = Fraction(1, 2**149)
MAX = 0x7F7FFFFF


def bits_of(number: float) -> int:
    try:
        return struct.unpack("<I", struct.pack("<f", number))[0]
    except OverflowError:
        return PLUS_INF if number > 0 else MINUS_INF


def value_of(bits: int) -> Fraction:
    return Fraction(struct.unpack("<f", struct.pack("<I", bits))[0])


def finite_patterns(generator: random.Random, count: int) -> list[int]:
    patterns = []
    while len(patterns) < count:
        bits = generator.getrandbits(32)
        if (bits >> 23) & 0xFF != 255:
            patterns.append(bits)
    return patterns


def exact_sum(elements: list[int]) -> Fraction:
    return sum((value_of(bits) for bits in elements), Fraction(0))


def assert_nearest_even(exact: Fraction, bits: int) -> None:
    # Treat the infinity pattern as 2^128, the point that overflow rounds to
    if exact == 0:
        assert bits == 0
        return
    assert (bits >> 31) == (exact < 0)
    magnitude = bits & 0x7FFFFFFF
    assert magnitude <= PLUS_INF

    def point(pattern: int) -> Fraction:
        return Fraction(2**128) if pattern == PLUS_INF else value_of(pattern)

    distance = abs(abs(exact) - point(magnitude))
    for neighbour in (magnitude - 1, magnitude + 1):
        if 0 <= neighbour <= PLUS_INF:
            other = abs(abs(exact) - point(neighbour))
            assert distance < other or (distance == other and magnitude % 2 == 0)


# Conversion


def test_convert_known_values():
    assert convert(0x3F800000) == (2**149, 0)
    assert convert(0xBF800000) == (-(2**149), 0)
    assert convert(0x00000001) == (1, 0)
    assert convert(0x80000001) == (-1, 0)
    assert convert(0x00800000) == (2**23, 0)
    assert convert(0x00000000) == (0, 0)
    assert convert(0x80000000) == (0, 0)
    assert convert(MAX) == ((2**24 - 1) << 253, 0)


def test_convert_special_values():
    assert convert(0x7F800000) == (0, FLAG_PLUS_INF)
    assert convert(0xFF800000) == (0, FLAG_MINUS_INF)
    for bits in (0x7FC00000, 0x7F800001, 0xFFC00000, 0xFF800001, 0x7FFFFFFF, 0xFFFFFFFF):
        assert convert(bits) == (0, FLAG_NAN)


def test_convert_matches_struct():
    generator = random.Random(1)
    patterns = finite_patterns(generator, 20000)
    patterns += [exponent << 23 | generator.getrandbits(23) for exponent in range(255)]
    for bits in patterns:
        value, flags = convert(bits)
        assert flags == 0
        assert value * UNIT == value_of(bits)


# Rounding


def test_single_element_rounds_to_itself():
    generator = random.Random(2)
    patterns = finite_patterns(generator, 20000)
    patterns += [exponent << 23 | fraction for exponent in range(255) for fraction in (0, 1, 0x7FFFFF)]
    patterns += [bits | 0x80000000 for bits in patterns]
    for bits in patterns:
        expected = 0 if bits == 0x80000000 else bits
        assert reduce_lane([bits]) == expected


def test_sums_exact_in_double_match_struct():
    generator = random.Random(3)
    checked = 0
    for _ in range(20000):
        top = generator.randrange(0, 255)
        elements = []
        for _ in range(generator.randrange(1, 9)):
            exponent = max(0, top - generator.randrange(0, 20))
            elements.append(generator.getrandbits(1) << 31 | exponent << 23 | generator.getrandbits(23))
        exact = exact_sum(elements)
        total = math.fsum(float(value_of(bits)) for bits in elements)
        if Fraction(total) != exact:
            continue
        expected = 0 if total == 0 else bits_of(total)
        assert reduce_lane(elements) == expected, [f"{bits:08x}" for bits in elements]
        checked += 1
    print(f"sums checked against struct: {checked}")
    assert checked > 19000


@pytest.mark.parametrize("style", ["any", "wide", "huge", "narrow", "low"])
def test_random_sums_are_nearest_even(style):
    generator = random.Random(style)
    for _ in range(1000):
        elements = [gen_cases.random_element(generator, style) for _ in range(generator.randrange(1, 65))]
        if style == "wide":
            elements += [bits ^ 0x80000000 for bits in elements[: len(elements) // 2]]
        finite = [bits for bits in elements if (bits >> 23) & 0xFF != 255]
        if len(finite) != len(elements):
            continue
        assert_nearest_even(exact_sum(elements), reduce_lane(elements))


@pytest.mark.parametrize(
    "elements, expected",
    [
        ([0x3F800000, 0x33800000], 0x3F800000),
        ([0x3F800001, 0x33800000], 0x3F800002),
        ([0x3F800000, 0x33800000, 0x33000000], 0x3F800001),
        ([0x3F800000, 0x33800000, 0x00000001], 0x3F800001),
        ([0x3F800001, 0x33800000, 0x80000001], 0x3F800001),
        ([0xBF800001, 0xB3800000], 0xBF800002),
        ([0x3FFFFFFF, 0x33800000], 0x40000000),
        ([0x01000000, 0x00000001], 0x01000000),
        ([0x01000001, 0x00000001], 0x01000002),
        ([0x71800000, 0x65800000, 0x00000001], 0x71800001),
    ],
)
def test_ties(elements, expected):
    assert reduce_lane(elements) == expected


@pytest.mark.parametrize(
    "elements, expected",
    [
        ([MAX], MAX),
        ([MAX, 0x73000000], PLUS_INF),
        ([MAX, 0x73000000, 0x80000001], MAX),
        ([MAX, 0x72800000], MAX),
        ([MAX - 1, 0x73000000], MAX - 1),
        ([MAX | 0x80000000, 0xF3000000], MINUS_INF),
        ([MAX, MAX], PLUS_INF),
        ([MAX, MAX, MAX | 0x80000000], MAX),
        ([0x7F000000] * 64, PLUS_INF),
        ([0xFF000000] * 64, MINUS_INF),
        ([0x7F000000, 0x00000001, 0xFF000000], 0x00000001),
    ],
)
def test_overflow_and_cancellation(elements, expected):
    assert reduce_lane(elements) == expected


def test_flags_take_precedence():
    assert round_slot(123, FLAG_NAN) == CANONICAL_NAN
    assert round_slot(0, FLAG_PLUS_INF | FLAG_MINUS_INF) == CANONICAL_NAN
    assert round_slot(-(2**200), FLAG_PLUS_INF) == PLUS_INF
    assert round_slot(2**200, FLAG_MINUS_INF) == MINUS_INF
    assert round_slot(0, FLAG_NAN | FLAG_PLUS_INF) == CANONICAL_NAN


def test_slot_wraps_at_320_bits():
    assert round_slot(2**ACC_BITS + 2**149, 0) == 0x3F800000
    assert round_slot(2**ACC_BITS - 2**149, 0) == 0xBF800000
    assert round_slot(2**ACC_BITS, 0) == 0
    assert round_slot(2 ** (ACC_BITS - 1), 0) == MINUS_INF
    assert round_slot(2 ** (ACC_BITS - 1) - 1, 0) == PLUS_INF


def test_order_does_not_matter():
    generator = random.Random(4)
    for _ in range(200):
        elements = [gen_cases.random_element(generator, "wide") for _ in range(32)]
        expected = reduce_lane(elements)
        generator.shuffle(elements)
        assert reduce_lane(elements) == expected


# Completion


def payload(bits: int) -> list[int]:
    return [bits] * LANES


def entry(link: int, last: bool, slot: int, rank: int, bits: int = 0x3F800000):
    return (link, make_head(last, slot, rank), payload(bits))


def test_completes_at_expected_count():
    engine = Engine()
    assert engine.write_expect(0, 2)
    assert engine.issue([entry(0, False, 0, 0)]) is None
    assert engine.issue([entry(1, True, 0, 1)]) is None
    result = engine.issue([entry(0, True, 0, 0)])
    assert result.slot == 0
    assert not result.error
    assert result.head == 0
    assert result.lanes == [0x40400000] * LANES
    assert engine.status() == 0
    assert engine.error == 0


def test_default_expect_is_64_ranks():
    engine = Engine()
    for rank in range(63):
        assert engine.issue([entry(rank % 4, True, 1, rank)]) is None
    result = engine.issue([entry(3, True, 1, 63)])
    assert result.lanes == [0x42800000] * LANES
    assert result.head == 2


def test_expected_count_copied_at_first_contribution():
    engine = Engine()
    engine.write_expect(2, 2)
    engine.issue([entry(0, True, 2, 0)])
    engine.write_expect(2, 1)
    assert engine.slots[2].expected == 2
    assert engine.issue([entry(1, True, 2, 1)]) is not None
    result = engine.issue([entry(0, True, 2, 5)])
    assert result is not None
    assert not result.error


def test_illegal_expect_values_refused():
    engine = Engine()
    assert not engine.write_expect(0, 0)
    assert not engine.write_expect(0, 65)
    assert not engine.write_expect(4, 3)
    assert engine.write_expect(0, 64)
    assert engine.slot_expect == [64] * 4


def test_one_issue_completes():
    engine = Engine()
    engine.write_expect(3, 4)
    issue = [entry(link, True, 3, 10 + link, 0x40000000) for link in range(4)]
    result = engine.issue(issue)
    assert result.lanes == [0x41000000] * LANES
    assert not result.error


def test_count_past_expected_sets_error():
    engine = Engine()
    engine.write_expect(0, 2)
    engine.issue([entry(0, True, 0, 0)])
    result = engine.issue([entry(1, True, 0, 1), entry(2, True, 0, 2)])
    assert result.error
    assert result.head == 1
    assert result.lanes == [0x40400000] * LANES
    assert engine.error == ERROR_COMPLETION


def test_second_last_flag_sets_error():
    engine = Engine()
    engine.write_expect(0, 3)
    engine.issue([entry(0, True, 0, 7)])
    assert engine.issue([entry(0, True, 0, 7)]) is None
    assert engine.error == ERROR_COMPLETION
    result = engine.issue([entry(1, True, 0, 8)])
    assert result.error
    assert result.lanes == [0x40400000] * LANES


def test_contribution_after_last_sets_error():
    engine = Engine()
    engine.write_expect(1, 2)
    engine.issue([entry(0, True, 1, 3)])
    engine.issue([entry(0, False, 1, 3)])
    result = engine.issue([entry(1, True, 1, 4)])
    assert result.error


def test_link_order_within_issue():
    engine = Engine()
    engine.write_expect(0, 1)
    result = engine.issue([entry(1, True, 0, 5), entry(0, False, 0, 5)])
    assert not result.error
    result = engine.issue([entry(1, False, 0, 5), entry(0, True, 0, 5)])
    assert result.error


def test_error_does_not_carry_into_next_reduction():
    engine = Engine()
    engine.write_expect(0, 1)
    engine.issue([entry(0, True, 0, 1), entry(1, True, 0, 1)])
    engine.clear_error(ERROR_COMPLETION)
    result = engine.issue([entry(0, True, 0, 1, 0x3FC00000)])
    assert not result.error
    assert result.lanes == [0x3FC00000] * LANES
    assert engine.error == 0


def test_abort_busy_slot():
    engine = Engine()
    engine.write_expect(1, 3)
    engine.issue([entry(0, True, 1, 0), entry(1, False, 1, 1)])
    assert engine.status() == 0x002
    result = engine.write_control(1, abort=True)
    assert result.error
    assert result.slot == 1
    assert result.lanes == [0x40000000] * LANES
    assert engine.status() == 0x200
    assert engine.error == ERROR_COMPLETION

    # Discard while disarmed
    assert engine.issue([entry(1, True, 1, 1)]) is None
    assert engine.error == ERROR_COMPLETION | ERROR_DISCARD
    assert not engine.slots[1].busy

    # Arm and reduce again
    assert engine.write_control(1, arm=True) is None
    assert engine.status() == 0
    engine.issue([entry(0, True, 1, 0)])
    engine.issue([entry(1, True, 1, 1)])
    result = engine.issue([entry(2, True, 1, 2)])
    assert not result.error
    assert result.lanes == [0x40400000] * LANES


def test_abort_idle_slot():
    engine = Engine()
    assert engine.write_control(2, abort=True) is None
    assert engine.status() == 0x400
    assert engine.error == 0
    assert engine.results == []


def test_abort_and_arm_together():
    engine = Engine()
    engine.issue([entry(0, False, 0, 0)])
    result = engine.write_control(0, abort=True, arm=True)
    assert result.error
    assert engine.status() == 0
    engine.write_expect(0, 1)
    result = engine.issue([entry(0, True, 0, 0)])
    assert not result.error


def test_illegal_slot_discarded():
    engine = Engine()
    for slot in range(4, 8):
        assert engine.issue([entry(0, True, slot, 0)]) is None
    assert engine.error == ERROR_ILLEGAL_SLOT
    assert engine.status() == 0
    engine.clear_error(ERROR_ILLEGAL_SLOT)
    assert engine.error == 0


def test_slots_are_independent():
    engine = Engine()
    engine.write_expect(0, 2)
    engine.write_expect(3, 1)
    engine.issue([entry(0, True, 0, 0, 0x3F800000)])
    result = engine.issue([entry(1, True, 3, 9, 0x7F800000)])
    assert result.slot == 3
    assert result.lanes == [PLUS_INF] * LANES
    result = engine.issue([entry(2, True, 0, 1, 0xFF800000)])
    assert result.lanes == [MINUS_INF] * LANES
    assert [result.slot for result in engine.results] == [3, 0]


def test_malformed_issues_refused():
    engine = Engine()
    with pytest.raises(ValueError):
        engine.issue([])
    with pytest.raises(ValueError):
        engine.issue([entry(0, True, 0, 0), entry(0, True, 0, 1)])
    with pytest.raises(ValueError):
        engine.issue([entry(0, True, 0, 0), entry(1, True, 1, 1)])
    with pytest.raises(ValueError):
        engine.write_control(4, abort=True)


# Generated cases


def test_directed_lanes_match_typed_results():
    for name, elements, expected in gen_cases.directed_lanes():
        assert reduce_lane(elements) == expected, name


def test_special_file_is_current():
    text = gen_cases.SPECIAL_FILE.read_text()
    assert text == gen_cases.render(gen_cases.build())


def test_special_file_format():
    lines = gen_cases.SPECIAL_FILE.read_text().splitlines()
    assert lines[0] == gen_cases.HEADER
    words = [int(line, 16) for line in lines[1:]]
    assert all(len(line) == 8 for line in lines[1:])
    assert len(words) <= gen_cases.MAX_WORDS

    # Walk the cases
    count = words[0]
    position = 1
    for _ in range(count):
        depth = words[position]
        assert 1 <= depth <= 64
        rows = [words[position + 1 + r * LANES : position + 1 + (r + 1) * LANES] for r in range(depth)]
        position += 1 + depth * LANES
        expected = words[position : position + LANES]
        position += LANES
        assert expected == [reduce_lane([row[k] for row in rows]) for k in range(LANES)]
    assert position == len(words)
    assert count <= 200
