import math
from dataclasses import dataclass, field

from ca_code import CODE_LENGTH, CODE_TABLE

LANES = 8
RECORD_LANES = 9
RAYS = 96
FRAME_CYCLES = 100
CODE_TABLE_WORDS = 512
FIRST_RENDER_FRAME = CODE_TABLE_WORDS // FRAME_CYCLES + 1
SWAP_DELAY_FRAMES = 2

DEFAULT_LANE_ENABLE = 0xFF
DEFAULT_SHIFT = 12
ERROR_COUNT_MAX = 255

MASK_32 = (1 << 32) - 1
ACCUMULATOR_BITS = 29
OUTPUT_MAX = (1 << 15) - 1
OUTPUT_MIN = -(1 << 15)

# RECORD FIELDS (lsb, width)
DELAY_FIELD = (0, 22)
GAIN_FIELD = (198, 12)
CODE_RATE_FIELD = (306, 32)
CARRIER_RATE_FIELD = (338, 28)
PRN_FIELD = (366, 5)
DATA_BIT_FIELD = (371, 1)
ENABLE_FIELD = (372, 1)
RESTART_FIELD = (373, 1)
RAY_FIELD = (374, 7)
RECORD_BITS = 384


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        return value - (1 << width)
    return value


def get_field(value, lsb, width):
    return (value >> lsb) & ((1 << width) - 1)


def put_field(field_value, lsb, width):
    return (field_value & ((1 << width) - 1)) << lsb


# RAY RECORD

@dataclass
class RayRecord:
    ray: int
    prn: int
    code_rate: int
    carrier_rate: int = 0
    delays: list = field(default_factory=lambda: [0] * RECORD_LANES)
    gains: list = field(default_factory=lambda: [0] * RECORD_LANES)
    data_bit: int = 0
    enable: int = 1
    restart: int = 0

    def encode(self):
        delay_lsb, delay_width = DELAY_FIELD
        gain_lsb, gain_width = GAIN_FIELD
        value = 0
        for lane in range(RECORD_LANES):
            value |= put_field(self.delays[lane], delay_lsb + delay_width * lane, delay_width)
            value |= put_field(self.gains[lane], gain_lsb + gain_width * lane, gain_width)
        value |= put_field(self.code_rate, *CODE_RATE_FIELD)
        value |= put_field(self.carrier_rate, *CARRIER_RATE_FIELD)
        value |= put_field(self.prn, *PRN_FIELD)
        value |= put_field(self.data_bit, *DATA_BIT_FIELD)
        value |= put_field(self.enable, *ENABLE_FIELD)
        value |= put_field(self.restart, *RESTART_FIELD)
        value |= put_field(self.ray, *RAY_FIELD)
        return value

    @classmethod
    def decode(cls, value):
        delay_lsb, delay_width = DELAY_FIELD
        gain_lsb, gain_width = GAIN_FIELD
        delays = [to_signed(get_field(value, delay_lsb + delay_width * lane, delay_width), delay_width)
                  for lane in range(RECORD_LANES)]
        gains = [get_field(value, gain_lsb + gain_width * lane, gain_width) for lane in range(RECORD_LANES)]
        return cls(
            ray=get_field(value, *RAY_FIELD),
            prn=get_field(value, *PRN_FIELD),
            code_rate=get_field(value, *CODE_RATE_FIELD),
            carrier_rate=to_signed(get_field(value, *CARRIER_RATE_FIELD), CARRIER_RATE_FIELD[1]),
            delays=delays,
            gains=gains,
            data_bit=get_field(value, *DATA_BIT_FIELD),
            enable=get_field(value, *ENABLE_FIELD),
            restart=get_field(value, *RESTART_FIELD),
        )


def encode_record(fields):
    return RayRecord(**fields).encode()


def as_record(record):
    if isinstance(record, RayRecord):
        return record
    if isinstance(record, dict):
        return RayRecord(**record)
    return RayRecord.decode(record)


# RAY STATE

@dataclass
class RayState:
    phase: int = 0
    carrier: int = 0
    previous_bit: int = 0
    current_bit: int = 0
    next_bit: int = 0


def restarted_state(data_bit):
    return RayState(0, 0, data_bit, data_bit, data_bit)


# QUARTER-WAVE TABLE

QUARTER_WAVE = [math.floor(511 * math.sin(2 * math.pi * (m + 0.5) / 1024) + 0.5) for m in range(256)]


def cosine_and_sine(theta):
    index = theta >> 22
    quadrant = index >> 8
    offset = index & 0xFF
    rising = QUARTER_WAVE[offset]
    falling = QUARTER_WAVE[255 - offset]
    if quadrant == 0:
        return falling, rising
    if quadrant == 1:
        return -rising, falling
    if quadrant == 2:
        return -falling, -rising
    return rising, -falling


# SEQUENCER

@dataclass
class Advance:
    state: RayState
    fraction_sum: int
    bit_after_wrap: int


def advance(state, record):
    chip = state.phase >> 32
    fraction_sum = (state.phase & MASK_32) + record.code_rate
    carry = fraction_sum >> 32
    wrap = chip + carry == CODE_LENGTH
    new_chip = 0 if wrap else chip + carry

    # from chip 1022 on, a leading lane may already have rendered the next period with the stored bit
    bit_after_wrap = state.next_bit if chip == CODE_LENGTH - 1 else record.data_bit
    if wrap:
        bits = (state.current_bit, bit_after_wrap, record.data_bit)
    else:
        bits = (state.previous_bit, state.current_bit, bit_after_wrap)

    new_state = RayState(
        phase=(new_chip << 32) | (fraction_sum & MASK_32),
        carrier=(state.carrier + record.carrier_rate) & MASK_32,
        previous_bit=bits[0],
        current_bit=bits[1],
        next_bit=bits[2],
    )
    return Advance(new_state, fraction_sum, bit_after_wrap)


def window_signs(code, state, bit_after_wrap):
    chip = state.phase >> 32
    signs = []
    for position in range(4):
        index = chip - 1 + position
        if index < 0:
            data_bit = state.previous_bit
        elif index >= CODE_LENGTH:
            data_bit = bit_after_wrap
        else:
            data_bit = state.current_bit
        signs.append(code[index % CODE_LENGTH] ^ data_bit)
    return signs


# LANE

def lane_product(fraction_sum, carrier, delay, gain, signs):
    position = fraction_sum + (delay << 11)
    window_position = (position >> 32) + 1
    assert 0 <= window_position <= 3

    theta = (carrier + ((1540 * delay) << 11)) & MASK_32
    cosine, sine = cosine_and_sine(theta)

    if signs[window_position]:
        return -gain * cosine, -gain * sine
    return gain * cosine, gain * sine


def shift_round_saturate(total, shift):
    rounding = 1 << (shift - 1) if shift > 0 else 0
    value = (total + rounding) >> shift
    if value > OUTPUT_MAX:
        return OUTPUT_MAX, True
    if value < OUTPUT_MIN:
        return OUTPUT_MIN, True
    return value, False


def pack_word(samples):
    word = 0
    for lane, (in_phase, quadrature) in enumerate(samples):
        word |= (in_phase & 0xFFFF) << (32 * lane)
        word |= (quadrature & 0xFFFF) << (32 * lane + 16)
    return word


def unpack_word(word):
    return [(to_signed(word >> (32 * lane), 16), to_signed(word >> (32 * lane + 16), 16))
            for lane in range(LANES)]


# RENDERER

@dataclass
class FrameResult:
    segment: int
    frame: int
    word: int
    saturation: int
    sticky_saturation: int
    epoch_errors: int = 0


def count_error(count):
    return min(count + 1, ERROR_COUNT_MAX)


class Renderer:
    def __init__(self):
        self.segment = -1
        self.core_reset()

    def core_reset(self):
        self.segment += 1
        self.frame = 0
        self.pages = [{}, {}]
        self.active_page = 0
        self.swap_frame = None
        self.last_swap_frame = None
        self.states = [RayState() for _ in range(RAYS)]
        self.lane_enable = DEFAULT_LANE_ENABLE
        self.shift = DEFAULT_SHIFT
        self.sticky_saturation = 0
        self.index_errors = 0
        self.epoch_errors = 0

    def configure(self, lane_enable, shift):
        self.lane_enable = lane_enable & 0xFF
        self.shift = shift & 0xF

    def clear_saturation(self, lanes):
        self.sticky_saturation &= ~lanes

    def clear_errors(self):
        self.index_errors = 0
        self.epoch_errors = 0

    def write_record(self, record):
        record = as_record(record)
        if record.ray >= RAYS:
            self.index_errors = count_error(self.index_errors)
            return
        self.pages[1 - self.active_page][record.ray] = record

    def strobe(self):
        if self.swap_frame is None:
            self.swap_frame = self.frame + SWAP_DELAY_FRAMES
        else:
            self.epoch_errors = count_error(self.epoch_errors)

    def swap_pages(self):
        self.active_page = 1 - self.active_page
        self.pages[1 - self.active_page] = {}
        self.swap_frame = None
        self.last_swap_frame = self.frame

    def active_rays(self):
        table_ready = self.frame >= FIRST_RENDER_FRAME
        page = self.pages[self.active_page]
        for ray in range(RAYS):
            record = page.get(ray)
            if table_ready and record is not None and record.enable:
                yield ray, record

    def render_slots(self):
        totals = [[0, 0] for _ in range(LANES)]
        next_states = [RayState() for _ in range(RAYS)]

        for ray, record in self.active_rays():
            state = self.states[ray]
            if record.restart and self.frame == self.last_swap_frame:
                state = restarted_state(record.data_bit)

            step = advance(state, record)
            signs = window_signs(CODE_TABLE[record.prn], state, step.bit_after_wrap)
            next_states[ray] = step.state

            for lane in range(LANES):
                in_phase, quadrature = lane_product(
                    step.fraction_sum, step.state.carrier, record.delays[lane], record.gains[lane], signs)
                totals[lane][0] = to_signed(totals[lane][0] + in_phase, ACCUMULATOR_BITS)
                totals[lane][1] = to_signed(totals[lane][1] + quadrature, ACCUMULATOR_BITS)

        self.states = next_states
        return totals

    def output_stage(self, totals):
        samples = []
        saturation = 0
        for lane in range(LANES):
            if not (self.lane_enable >> lane) & 1:
                samples.append((0, 0))
                continue
            in_phase, in_phase_saturated = shift_round_saturate(totals[lane][0], self.shift)
            quadrature, quadrature_saturated = shift_round_saturate(totals[lane][1], self.shift)
            if in_phase_saturated or quadrature_saturated:
                saturation |= 1 << lane
            samples.append((in_phase, quadrature))
        return pack_word(samples), saturation

    def step(self, records=(), strobe=False):
        """Render one frame; records are written in its window, then strobe (a flag or a count of cycles) is sampled."""
        if self.swap_frame == self.frame:
            self.swap_pages()

        word, saturation = self.output_stage(self.render_slots())
        self.sticky_saturation |= saturation

        for record in records:
            self.write_record(record)
        for _ in range(int(strobe)):
            self.strobe()

        result = FrameResult(self.segment, self.frame, word, saturation, self.sticky_saturation, self.epoch_errors)
        self.frame += 1
        return result


# EVENTS

@dataclass(frozen=True)
class Record:
    frame: int
    value: object


# Cycles with the strobe high in the frame; all but an accepted first one are refused.
@dataclass(frozen=True)
class Strobe:
    frame: int
    cycles: int = 1


@dataclass(frozen=True)
class Configure:
    frame: int
    lane_enable: int = DEFAULT_LANE_ENABLE
    shift: int = DEFAULT_SHIFT


@dataclass(frozen=True)
class ClearSaturation:
    frame: int
    lanes: int


# Applied before the frame's strobes, so a strobe in the clearing cycle counts after the clear.
@dataclass(frozen=True)
class ClearErrors:
    frame: int


@dataclass(frozen=True)
class CoreReset:
    after_frame: int


@dataclass(frozen=True)
class End:
    after_frame: int


def split_segments(events):
    segments = []
    current = []
    for event in events:
        if isinstance(event, (CoreReset, End)):
            segments.append((current, event.after_frame))
            current = []
            if isinstance(event, End):
                return segments
        else:
            current.append(event)
    raise ValueError("event sequence must close with End")


def run_segment(renderer, events, last_frame):
    by_frame = {}
    for event in events:
        by_frame.setdefault(event.frame, []).append(event)

    results = []
    for frame in range(last_frame + 1):
        frame_events = by_frame.get(frame, [])
        for event in frame_events:
            if isinstance(event, Configure):
                renderer.configure(event.lane_enable, event.shift)
            elif isinstance(event, ClearSaturation):
                renderer.clear_saturation(event.lanes)
            elif isinstance(event, ClearErrors):
                renderer.clear_errors()
        records = [event.value for event in frame_events if isinstance(event, Record)]
        strobes = sum(event.cycles for event in frame_events if isinstance(event, Strobe))
        results.append(renderer.step(records, strobes))
    return results


def run(events):
    """Frame results of every segment; frames count from the last core reset."""
    renderer = Renderer()
    results = []
    for index, (segment_events, last_frame) in enumerate(split_segments(events)):
        if index > 0:
            renderer.core_reset()
        results.extend(run_segment(renderer, segment_events, last_frame))
    return results
