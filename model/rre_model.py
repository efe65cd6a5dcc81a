# Reduction engine reference model

from dataclasses import dataclass, field

# Sizes
LANES = 16
LINKS = 4
SLOTS = 4
RANKS = 64
ACC_BITS = 320
EXPECT_RESET = 64

# Conversion flags
FLAG_NAN = 1
FLAG_PLUS_INF = 2
FLAG_MINUS_INF = 4

# Result patterns
CANONICAL_NAN = 0x7FC00000
PLUS_INF = 0x7F800000
MINUS_INF = 0xFF800000
SIGN_BIT = 0x80000000

# ERROR register bits
ERROR_ILLEGAL_SLOT = 1 << 4
ERROR_DISCARD = 1 << 5
ERROR_COMPLETION = 1 << 6


def convert(bits: int) -> tuple[int, int]:
    sign = (bits >> 31) & 1
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF

    # Infinities and NaN add nothing
    if exponent == 255:
        if fraction != 0:
            return 0, FLAG_NAN
        return 0, FLAG_MINUS_INF if sign else FLAG_PLUS_INF

    if exponent == 0:
        magnitude = fraction
    else:
        magnitude = (0x800000 | fraction) << (exponent - 1)
    return (-magnitude if sign else magnitude), 0


def to_signed(value: int) -> int:
    value &= (1 << ACC_BITS) - 1
    if value >> (ACC_BITS - 1):
        value -= 1 << ACC_BITS
    return value


def round_slot(value: int, flags: int) -> int:
    # Flags first
    if flags & FLAG_NAN:
        return CANONICAL_NAN
    if flags & FLAG_PLUS_INF and flags & FLAG_MINUS_INF:
        return CANONICAL_NAN
    if flags & FLAG_PLUS_INF:
        return PLUS_INF
    if flags & FLAG_MINUS_INF:
        return MINUS_INF

    value = to_signed(value)
    if value == 0:
        return 0x00000000
    sign = SIGN_BIT if value < 0 else 0
    magnitude = abs(value)

    # Subnormals are exact
    if magnitude < 1 << 23:
        return sign | magnitude

    # Keep 24 bits, round to nearest even
    shift = magnitude.bit_length() - 24
    significand = magnitude >> shift
    if shift > 0:
        remainder = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and significand & 1):
            significand += 1
    if significand == 1 << 24:
        significand >>= 1
        shift += 1

    # Overflow to infinity
    exponent = shift + 1
    if exponent >= 255:
        return sign | PLUS_INF
    return sign | (exponent << 23) | (significand - (1 << 23))


def reduce_lane(elements: list[int]) -> int:
    total = 0
    flags = 0
    for bits in elements:
        value, flag = convert(bits)
        total += value
        flags |= flag
    return round_slot(total, flags)


def make_head(last: bool, slot: int, rank: int) -> int:
    return (int(bool(last)) << 9) | ((slot & 0x7) << 6) | (rank & 0x3F)


def split_head(head: int) -> tuple[bool, int, int]:
    return bool((head >> 9) & 1), (head >> 6) & 0x7, head & 0x3F


@dataclass
class Result:
    slot: int
    error: bool
    lanes: list[int]

    @property
    def head(self) -> int:
        return (self.slot << 1) | int(self.error)


@dataclass
class Slot:
    busy: bool = False
    disarmed: bool = False
    expected: int = 0
    count: int = 0
    mask: int = 0
    error: bool = False
    values: list[int] = field(default_factory=lambda: [0] * LANES)
    flags: list[int] = field(default_factory=lambda: [0] * LANES)

    def clear(self) -> None:
        self.busy = False
        self.expected = 0
        self.count = 0
        self.mask = 0
        self.error = False
        self.values = [0] * LANES
        self.flags = [0] * LANES


class Engine:
    def __init__(self, slots: int = SLOTS):
        self.slots = [Slot() for _ in range(slots)]
        self.slot_expect = [EXPECT_RESET] * slots
        self.error = 0
        self.results: list[Result] = []

    # Registers

    def write_expect(self, slot: int, value: int) -> bool:
        if not 0 <= slot < len(self.slots) or not 1 <= value <= RANKS:
            return False
        self.slot_expect[slot] = value
        return True

    def write_control(self, slot: int, abort: bool = False, arm: bool = False) -> Result | None:
        if not 0 <= slot < len(self.slots):
            raise ValueError(f"no SLOT_CONTROL register for slot {slot}")
        state = self.slots[slot]
        result = None

        # Abort before arm, so both bits leave the slot armed
        if abort:
            if state.busy:
                self._flag(slot)
                result = self._complete(slot)
            state.disarmed = True
        if arm:
            state.disarmed = False
        return result

    def clear_error(self, bits: int) -> None:
        self.error &= ~bits

    def status(self) -> int:
        busy = sum(int(state.busy) << s for s, state in enumerate(self.slots))
        disarmed = sum(int(state.disarmed) << s for s, state in enumerate(self.slots))
        return busy | (disarmed << 8)

    # Issues

    def issue(self, entries: list[tuple[int, int, list[int]]]) -> Result | None:
        if not entries:
            raise ValueError("an issue holds at least one entry")
        links = [link for link, _, _ in entries]
        if len(set(links)) != len(links) or not all(0 <= link < LINKS for link in links):
            raise ValueError(f"links of one issue must be distinct and below {LINKS}: {links}")
        slots = {split_head(head)[1] for _, head, _ in entries}
        if len(slots) != 1:
            raise ValueError(f"entries of one issue must share a slot: {sorted(slots)}")
        for _, _, payload in entries:
            if len(payload) != LANES:
                raise ValueError(f"a payload holds {LANES} elements")
        slot = slots.pop()

        # Discard illegal and disarmed slots
        if slot >= len(self.slots):
            self.error |= ERROR_ILLEGAL_SLOT
            return None
        state = self.slots[slot]
        if state.disarmed:
            self.error |= ERROR_DISCARD
            return None

        # Start a reduction
        if not state.busy:
            state.busy = True
            state.expected = self.slot_expect[slot]

        # Count and mask in link order
        for _, head, payload in sorted(entries, key=lambda entry: entry[0]):
            last, _, rank = split_head(head)
            if (state.mask >> rank) & 1:
                self._flag(slot)
            if last:
                state.count += 1
                state.mask |= 1 << rank
            for k, bits in enumerate(payload):
                value, flag = convert(bits)
                state.values[k] = to_signed(state.values[k] + value)
                state.flags[k] |= flag

        # Complete at or past the expected count
        if state.count > state.expected:
            self._flag(slot)
        if state.count >= state.expected:
            return self._complete(slot)
        return None

    def _flag(self, slot: int) -> None:
        self.slots[slot].error = True
        self.error |= ERROR_COMPLETION

    def _complete(self, slot: int) -> Result:
        state = self.slots[slot]
        lanes = [round_slot(state.values[k], state.flags[k]) for k in range(LANES)]
        result = Result(slot, state.error, lanes)
        self.results.append(result)
        state.clear()
        return result
