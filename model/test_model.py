import math
import unittest

from ca_code import CODE_TABLE, first_chips_octal
from mpr_model import (
    ERROR_COUNT_MAX,
    QUARTER_WAVE,
    ClearErrors,
    ClearSaturation,
    Configure,
    CoreReset,
    End,
    Record,
    Renderer,
    RayRecord,
    RayState,
    Strobe,
    cosine_and_sine,
    run,
    shift_round_saturate,
    unpack_word,
)

CHIP = 1 << 32
DELAY_CHIP = 1 << 21


def lane_zero_record(**fields):
    values = dict(ray=0, prn=0, code_rate=0, delays=[0] * 9, gains=[1000] + [0] * 8, restart=1)
    values.update(fields)
    return RayRecord(**values)


def lane_sample(result, lane=0):
    return unpack_word(result.word)[lane]


class CodeTest(unittest.TestCase):
    def test_first_chips(self):
        # IS-GPS-200, Navstar GPS Space Segment/Navigation User Segment Interfaces, Table 3-Ia,
        # first 10 chips in octal
        table = {1: "1440", 2: "1620", 3: "1710", 4: "1744", 5: "1133",
                 6: "1455", 7: "1131", 8: "1454", 9: "1626", 10: "1504"}
        for prn, octal in table.items():
            with self.subTest(prn=prn):
                self.assertEqual(first_chips_octal(prn), octal)

    def test_balance(self):
        for prn, code in enumerate(CODE_TABLE, start=1):
            with self.subTest(prn=prn):
                self.assertEqual(len(code), 1023)
                self.assertEqual(sum(code), 512)


class QuarterWaveTest(unittest.TestCase):
    def test_table_read_backwards_is_cosine(self):
        for m in range(256):
            cosine = math.floor(511 * math.cos(2 * math.pi * (m + 0.5) / 1024) + 0.5)
            self.assertEqual(QUARTER_WAVE[255 - m], cosine, m)

    def test_full_wave(self):
        for index in range(1024):
            angle = 2 * math.pi * (index + 0.5) / 1024
            cosine, sine = cosine_and_sine(index << 22)
            self.assertEqual(abs(cosine), math.floor(abs(511 * math.cos(angle)) + 0.5), index)
            self.assertEqual(abs(sine), math.floor(abs(511 * math.sin(angle)) + 0.5), index)
            self.assertEqual(cosine > 0, math.cos(angle) > 0, index)
            self.assertEqual(sine > 0, math.sin(angle) > 0, index)

    def test_range(self):
        self.assertEqual(QUARTER_WAVE[0], 2)
        self.assertEqual(QUARTER_WAVE[255], 511)
        self.assertEqual(QUARTER_WAVE, sorted(QUARTER_WAVE))


class OutputStageTest(unittest.TestCase):
    def test_round_half_up(self):
        cases = [
            (-3, 1, -1),
            (3, 1, 2),
            (-6144, 12, -1),
            (6144, 12, 2),
            (-10240, 12, -2),
            (10240, 12, 3),
            (-2049, 12, -1),
            (-2048, 12, 0),
            (2047, 12, 0),
            (-5, 0, -5),
        ]
        for total, shift, expected in cases:
            with self.subTest(total=total, shift=shift):
                self.assertEqual(shift_round_saturate(total, shift), (expected, False))

    def test_saturation(self):
        cases = [
            (32767, 0, 32767, False),
            (32768, 0, 32767, True),
            (-32768, 0, -32768, False),
            (-32769, 0, -32768, True),
            (32767 * 4096 + 2047, 12, 32767, False),
            (32767 * 4096 + 2048, 12, 32767, True),
            (-32768 * 4096 - 2048, 12, -32768, False),
            (-32768 * 4096 - 2049, 12, -32768, True),
            ((1 << 28) - 1, 15, 8192, False),
        ]
        for total, shift, expected, saturated in cases:
            with self.subTest(total=total, shift=shift):
                self.assertEqual(shift_round_saturate(total, shift), (expected, saturated))


class RecordTest(unittest.TestCase):
    def test_field_positions(self):
        record = RayRecord(ray=95, prn=31, code_rate=0x89ABCDEF, carrier_rate=-2,
                           delays=[0] * 8 + [-1], gains=[0] * 8 + [0xABC],
                           data_bit=1, enable=1, restart=1)
        value = record.encode()
        self.assertEqual(value & ((1 << 198) - 1), ((1 << 22) - 1) << 176)
        self.assertEqual((value >> 294) & 0xFFF, 0xABC)
        self.assertEqual((value >> 306) & 0xFFFFFFFF, 0x89ABCDEF)
        self.assertEqual((value >> 338) & 0xFFFFFFF, 0xFFFFFFE)
        self.assertEqual((value >> 366) & 0x1F, 31)
        self.assertEqual((value >> 371) & 0x7, 0x7)
        self.assertEqual((value >> 374) & 0x7F, 95)
        self.assertEqual(value >> 381, 0)
        self.assertEqual(RayRecord.decode(value), record)

    def test_index_above_95_dropped(self):
        renderer = Renderer()
        renderer.step([lane_zero_record(ray=96)], strobe=True)
        self.assertEqual(renderer.index_errors, 1)
        self.assertEqual(renderer.pages[1], {})


class RenderTest(unittest.TestCase):
    def test_single_ray_single_lane(self):
        # PRN 1, code rate 1/4 chip, carrier rate 2^24 (1/256 cycle), lane 0 delay +1/2 chip, gain 1000
        record = lane_zero_record(ray=5, code_rate=1 << 30, carrier_rate=1 << 24, delays=[1 << 20] + [0] * 8)
        results = run([Record(3, record), Strobe(4), End(6)])

        # frame 6 is the first frame after the swap: restart from zero, then one step
        # S = 2^30, c = 0, PHI' = 2^24
        # X = 2^30 + (2^20 << 11) = 3 * 2^30, j = 0 + 1 = 1, window chip c = 0
        # PRN 1 chip 0 is 1 (octal 1440), data bit 0, so the sign bit is 1
        # theta = 2^24 + 1540 * 2^31 mod 2^32 = 2^24, k = 4, q = 0, m = 4
        # T[4] = floor(511 * sin(2 pi * 4.5 / 1024) + 0.5) = floor(14.608) = 14
        # T[251] = floor(511 * sin(2 pi * 251.5 / 1024) + 0.5) = floor(511.305) = 511
        # I = -1000 * 511 = -511000, Q = -1000 * 14 = -14000
        # shift 12: (-511000 + 2048) >> 12 = -125, (-14000 + 2048) >> 12 = -3
        self.assertEqual(QUARTER_WAVE[4], 14)
        self.assertEqual(QUARTER_WAVE[251], 511)
        self.assertEqual(lane_sample(results[6]), (-125, -3))
        self.assertEqual(results[6].word, 0xFFFDFF83)

    def test_rays_render_from_frame_6(self):
        record = lane_zero_record(ray=95)
        results = run([Record(0, record), Strobe(0), End(7)])
        words = [result.word for result in results]
        self.assertEqual(words[:6], [0] * 6)
        self.assertEqual(lane_sample(results[6]), (-125, 0))
        self.assertEqual(lane_sample(results[7]), (-125, 0))

    def test_swap_two_frames_after_strobe(self):
        # chip 0 of PRN 1 at zero carrier: I = -gain * 511, Q = -gain * 2
        first = lane_zero_record()
        second = lane_zero_record(gains=[2000] + [0] * 8, restart=0)
        events = [Record(3, first), Strobe(4), Record(10, second), Strobe(12), Strobe(13), End(16)]
        samples = [lane_sample(result) for result in run(events)]
        self.assertEqual(samples[6], (-125, 0))
        self.assertEqual(samples[13], (-125, 0))
        self.assertEqual(samples[14], (-250, -1))

        # strobe in frame 13 ignored while the swap was pending
        self.assertEqual(samples[15], (-250, -1))
        self.assertEqual(samples[16], (-250, -1))

    def test_restart_only_in_first_frame(self):
        first_rate = 0x1A30000
        second_rate = 0x1A3F1E0
        first = lane_zero_record(code_rate=first_rate, carrier_rate=0x10000)
        second = lane_zero_record(code_rate=second_rate, carrier_rate=0x20000)
        renderer = Renderer()
        phases = {}
        carriers = {}
        for frame in range(23):
            records = {3: [first], 17: [second]}.get(frame, [])
            renderer.step(records, strobe=frame in (4, 18))
            phases[frame] = renderer.states[0].phase
            carriers[frame] = renderer.states[0].carrier

        self.assertEqual(phases[5], 0)
        self.assertEqual(phases[6], first_rate)
        self.assertEqual(phases[19], 14 * first_rate)
        self.assertEqual(phases[20], second_rate)
        self.assertEqual(phases[21], 2 * second_rate)
        self.assertEqual(phases[22], 3 * second_rate)
        self.assertEqual(carriers[20], 0x20000)
        self.assertEqual(carriers[22], 3 * 0x20000)

    def test_restart_lost_before_table_ready(self):
        # swap in frame 2, when no ray renders: frame 6 starts from the zero state, current bit 0
        record = lane_zero_record(code_rate=0x1A30000, data_bit=1)
        renderer = Renderer()
        for frame in range(7):
            renderer.step([record] if frame == 0 else [], strobe=frame == 0)
        self.assertEqual(renderer.states[0], RayState(0x1A30000, 0, 0, 0, 1))

    def test_data_bit_frozen_at_chip_1022(self):
        # lane 0 leads by 0.9 chip, lane 1 has no delay, lane 2 lags by 0.9 chip; rate 0.1023 chip per sample
        rate = round(0.1023 * CHIP)
        lead = round(0.9 * DELAY_CHIP)
        delays = [lead, 0, -lead] + [0] * 6
        gains = [4095, 4095, 4095] + [0] * 6
        first = lane_zero_record(code_rate=rate, delays=delays, gains=gains)
        second = lane_zero_record(code_rate=rate, delays=delays, gains=gains, data_bit=1, restart=0)

        # phase 1022.2 read in frame 10, data bits 0, 1 and 0 for the last, this and the next period
        renderer = Renderer()
        results = {}
        for frame in range(19):
            if frame == 10:
                renderer.states[0] = RayState((1022 << 32) + round(0.2 * CHIP), 0, 0, 1, 0)
            records = {3: [first], 10: [second]}.get(frame, [])
            results[frame] = renderer.step(records, strobe=frame in (4, 11))

        # wrap in frame 17, record bit 1 from the swap in frame 13
        # lane 0 renders chip 0 of the next period in frames 10 to 17
        leading = [lane_sample(results[frame], 0)[0] for frame in range(10, 18)]
        self.assertEqual(len(set(leading)), 1, leading)
        self.assertNotEqual(leading[0], 0)

        # after the wrap, lane 1 renders chip 0 and lane 2 chip 1022 with the same data bits
        self.assertEqual(lane_sample(results[18], 1)[0], leading[0])
        self.assertEqual(lane_sample(results[18], 2)[0], lane_sample(results[16], 1)[0])
        self.assertEqual(renderer.states[0].previous_bit, 1)
        self.assertEqual(renderer.states[0].current_bit, 0)
        self.assertEqual(renderer.states[0].next_bit, 1)

    def test_lane_enable_and_sticky_saturation(self):
        # shift 0: 4095 * 511 = 2092545 saturates
        record = lane_zero_record(gains=[4095, 4095] + [0] * 7)
        events = [
            Configure(0, lane_enable=0xFD, shift=0),
            Record(3, record),
            Strobe(4),
            Configure(8, lane_enable=0xFD, shift=12),
            ClearSaturation(9, 0x01),
            Configure(11, lane_enable=0xFF, shift=0),
            End(11),
        ]
        results = run(events)
        self.assertEqual(lane_sample(results[6], 0), (-32768, -8190))
        self.assertEqual(lane_sample(results[6], 1), (0, 0))
        self.assertEqual(results[6].saturation, 0x01)
        self.assertEqual(results[8].saturation, 0)
        self.assertEqual(results[8].sticky_saturation, 0x01)
        self.assertEqual(results[9].sticky_saturation, 0)
        self.assertEqual(lane_sample(results[9], 0), (-511, -2))
        self.assertEqual(results[11].saturation, 0x03)
        self.assertEqual(results[11].sticky_saturation, 0x03)

    def test_core_reset(self):
        first = lane_zero_record()
        second = lane_zero_record(ray=1)
        events = [
            Configure(0, lane_enable=0x01, shift=0),
            Record(3, first),
            Strobe(4),
            CoreReset(8),
            Record(2, second),
            Strobe(3),
            End(9),
        ]
        results = run(events)
        self.assertEqual([(result.segment, result.frame) for result in results[8:10]], [(0, 8), (1, 0)])
        self.assertEqual(lane_sample(results[8]), (-32768, -2000))

        # page 1 cleared, so only the second record is active from frame 5, rendered from frame 6 at the default shift
        after_reset = results[9:]
        self.assertEqual([result.word for result in after_reset[:6]], [0] * 6)
        self.assertEqual(lane_sample(after_reset[6]), (-125, 0))
        self.assertEqual(after_reset[6].sticky_saturation, 0)


class RefusedStrobeTest(unittest.TestCase):
    def test_refused_strobes_counted(self):
        # accepted in frame 4 with two more cycles held, refused in frame 5 (the swap frame),
        # accepted again in frame 6 after the swap, refused in frame 7
        first = lane_zero_record()
        second = lane_zero_record(gains=[2000] + [0] * 8, restart=0)
        events = [Record(3, first), Strobe(4, cycles=3), Strobe(5), Record(6, second),
                  Strobe(6), Strobe(7, cycles=2), End(9)]
        results = run(events)
        self.assertEqual([result.epoch_errors for result in results],
                         [0, 0, 0, 0, 2, 3, 3, 5, 5, 5])

        # the refused strobes move neither swap: the first in frame 6, the second in frame 8
        samples = [lane_sample(result) for result in results]
        self.assertEqual(samples[6], (-125, 0))
        self.assertEqual(samples[7], (-125, 0))
        self.assertEqual(samples[8], (-250, -1))

    def test_held_strobe_saturates(self):
        # three frames held without a break: accepted in frames 4 and 6, refused in every other cycle
        renderer = Renderer()
        counts = [renderer.step(strobe={4: 100, 5: 100, 6: 100}.get(frame, 0)).epoch_errors for frame in range(8)]
        self.assertEqual(counts[4], 99)
        self.assertEqual(counts[5], 199)
        self.assertEqual(counts[6], ERROR_COUNT_MAX)
        self.assertEqual(counts[7], ERROR_COUNT_MAX)
        self.assertEqual(renderer.swap_frame, 8)

    def test_clear_meets_refused_strobe(self):
        # the clear is applied before frame 6's strobes, so the first one counts after it
        events = [Strobe(5, cycles=3), ClearErrors(6), Strobe(6, cycles=4), ClearErrors(8), End(9)]
        results = run(events)
        self.assertEqual([result.epoch_errors for result in results[5:]], [2, 4, 4, 0, 0])

    def test_core_reset_clears_count_and_pending_swap(self):
        events = [Strobe(4), Strobe(5, cycles=7), CoreReset(5), Strobe(0, cycles=3), End(3)]
        results = run(events)
        self.assertEqual(results[5].epoch_errors, 7)
        after_reset = results[6:]
        self.assertEqual([result.epoch_errors for result in after_reset], [2, 2, 2, 2])


if __name__ == "__main__":
    unittest.main()
