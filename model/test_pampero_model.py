import filecmp
import pathlib
import subprocess
import sys
import tempfile
import unittest

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))

import pampero_model as pm
from gen_cases import (GAIN_LEVEL, Case, level_raw, pad_window, put_step, sparse_window,
                       strip_setting)
from pampero_model import (CTRL, EBIN_THR, PEAK_THR, PERFORMED, RANGE_MISS, REFUSED_RUN,
                           XING, Inputs, ModelError, Pampero, PlaneResult, Strip, asymmetry_bin,
                           calibrate, cluster_address, cluster_word, cut_window, find_peaks,
                           plane_result, sector_reg, sector_status, separation_bin, table_address,
                           table_reg)

ZERO = [0] * pm.WIN
HALF = pm.WIN // 2


# HELPERS

def loaded_model(peak=10, ebin=300, run=1):
    model = Pampero()
    model.ring_write(PEAK_THR, peak)
    model.ring_write(EBIN_THR, ebin)
    for table in range(2):
        for address in range(512):
            model.ring_write(table_reg(table, address), (table + 1) << 12 | address)
    model.ring_write(CTRL, run)
    return model


def run(model, case):
    active = [t for t, inputs in enumerate(case.lines) if inputs.first or inputs.valid]
    case.line(max(active, default=0) + pm.LATENCY + 1)
    return [model.step(inputs) for inputs in case.lines]


def results(outputs):
    found = []
    for cycle, (valid, data) in enumerate(outputs):
        for lane in range(2):
            if valid >> lane & 1:
                word = data >> (16 * lane) & 0xFFFF
                assert word >> 12 == lane + 1
                found.append((cycle, lane, word & 0x1FF))
            else:
                assert data >> (16 * lane) & 0xFFFF == 0
    return found


def marked_profile(c):
    # X holds c % 3 + 1 peaks and Y c // 3 % 3 + 1 peaks around strip 50.
    x = [0] * 96
    y = [0] * 96
    for strip in (47, 49, 51)[:c % 3 + 1]:
        x[strip] = 100
    for strip in (47, 49, 51)[:c // 3 % 3 + 1]:
        y[strip] = 100
    return x, y


def marks(address):
    return address >> 7, address >> 5 & 3


def expected_marks(c):
    return c % 3 + 1, c // 3 % 3 + 1


def marked_stream(bcr, crossings, start=0):
    case = Case("unit", 1)
    case.line(bcr).bcr = 1
    for c in range(start, crossings):
        case.put_crossing(bcr + 3 * c, *marked_profile(c))
    return case


MARK_CLUSTER = cluster_word(100, 50, 50)


# CALIBRATION

class CalibrationTest(unittest.TestCase):
    def test_unity_gain(self):
        for raw in (0, 1, 127, 128, 255):
            self.assertEqual(calibrate(raw, 0x80, 0), raw)

    def test_saturation(self):
        self.assertEqual(calibrate(127, 0xFF, 0), 253)
        self.assertEqual(calibrate(128, 0xFF, 0), 255)
        self.assertEqual(calibrate(129, 0xFF, 0), 255)
        self.assertEqual(calibrate(255, 0xFF, 0), 255)
        self.assertEqual(calibrate(171, 0xC0, 0), 255)
        self.assertEqual(calibrate(170, 0xC0, 0), 255)
        self.assertEqual(calibrate(169, 0xC0, 0), 253)

    def test_truncation(self):
        self.assertEqual(calibrate(3, 0x40, 0), 1)
        self.assertEqual(calibrate(1, 0x7F, 0), 0)
        self.assertEqual(calibrate(255, 0x01, 0), 1)
        self.assertEqual(calibrate(255, 0x00, 0), 0)

    def test_threshold(self):
        self.assertEqual(calibrate(100, 0x80, 100), 100)
        self.assertEqual(calibrate(99, 0x80, 100), 0)
        self.assertEqual(calibrate(255, 0x80, 255), 255)
        self.assertEqual(calibrate(254, 0x80, 255), 0)
        self.assertEqual(calibrate(200, 0xFF, 255), 255)
        self.assertEqual(calibrate(0, 0x80, 0), 0)

    def test_register_values_reach_the_ring(self):
        model = loaded_model()
        model.ring_write(sector_reg(1, 5), 60 << 8 | 0xFF)
        model.ring_write(sector_reg(1, 6), 101 << 8 | 0x40)
        case = Case("unit", 1)
        case.line(0).bcr = 1
        x = [0] * 96
        x[29] = 200
        x[30] = 200
        case.put_crossing(0, x, [0] * 96)
        run(model, case)
        planes = model._crossing_planes(0)
        self.assertEqual(planes[0][29], 255)
        self.assertEqual(planes[0][30], 0)


# STRIP ORDER AND WINDOWS

class WindowTest(unittest.TestCase):
    plane = list(range(1, 97))

    def strips(self, first, last):
        return [strip + 1 if 0 <= strip < 96 else 0 for strip in range(first, last + 1)]

    def test_contract_width(self):
        self.assertEqual(pm.WIN, 10)
        self.assertEqual(cut_window(self.plane, 50), list(range(46, 56)))

    def test_low_edge(self):
        for pos in range(HALF + 2):
            window = cut_window(self.plane, pos)
            self.assertEqual(window, self.strips(pos - HALF, pos - HALF + pm.WIN - 1), pos)
        self.assertEqual(cut_window(self.plane, 0)[:HALF], [0] * HALF)
        self.assertEqual(cut_window(self.plane, HALF)[0], 1)

    def test_high_edge(self):
        for pos in range(96 - HALF - 1, 96):
            window = cut_window(self.plane, pos)
            self.assertEqual(window, self.strips(pos - HALF, pos - HALF + pm.WIN - 1), pos)
        self.assertEqual(cut_window(self.plane, 95)[HALF:], [96] + [0] * (pm.WIN - HALF - 1))

    def test_uncovered(self):
        for pos in (96, 97, 99, 100, 127):
            self.assertEqual(cut_window(self.plane, pos), ZERO)

    def test_sector_boundaries(self):
        for edge in (24, 48, 72):
            for pos in range(edge - HALF, edge + HALF):
                window = cut_window(self.plane, pos)
                self.assertEqual(window, self.strips(pos - HALF, pos - HALF + pm.WIN - 1), pos)

    def test_edges_across_a_sector_boundary(self):
        x = [0] * 96
        y = [0] * 96
        for plane, pos in ((x, 24), (y, 72)):
            start = pos - HALF
            plane[start] = plane[start + pm.WIN - 1] = 100
            plane[start - 1] = plane[start + pm.WIN] = 200
        case = Case("unit", 1)
        case.line(0).bcr = 1
        for c in range(4):
            case.put_crossing(3 * c, x, y)
        case.put_frame(10, 0, [cluster_word(100, 24, 72)])
        found = results(run(loaded_model(), case))
        self.assertEqual(marks(found[0][2]), (2, 2))

    def test_beat_and_byte_order(self):
        model = loaded_model()
        case = Case("unit", 1)
        case.line(0).bcr = 1
        for sector in range(4):
            for beat in range(3):
                values = [(sector << 6 | 16 * beat + byte) + 1 for byte in range(16)]
                case.put_beat(beat, sector, beat == 0, 1, pm.bytes_beat(values))
        run(model, case)
        x, y = model._crossing_planes(0)
        for sector in range(4):
            for local in range(24):
                self.assertEqual(x[24 * sector + local], (sector << 6 | local) + 1)
                self.assertEqual(y[24 * sector + local], (sector << 6 | 24 + local) + 1)
        self.assertEqual(pm.beat_bytes(pm.bytes_beat(list(range(16))))[3], 3)


# PEAKS AND BINS

class PeakTest(unittest.TestCase):
    def test_plateaus(self):
        plateau = pad_window([0, 0, 40, 40, 90, 20])
        self.assertEqual(find_peaks(plateau, 10), [4])
        self.assertEqual(find_peaks(plateau[::-1], 10), [pm.WIN - 5])
        self.assertEqual(find_peaks(pad_window([0, 60, 60, 80, 80]), 10), [3])
        self.assertEqual(find_peaks([0] + [60] * (pm.WIN - 2) + [0], 10), [1])

    def test_edges_count_as_zero(self):
        self.assertEqual(find_peaks(pad_window([50, 50]), 10), [0])
        self.assertEqual(find_peaks(pad_window([70, 70])[::-1], 10), [pm.WIN - 2])
        self.assertEqual(find_peaks([30] * pm.WIN, 10), [0])
        self.assertEqual(find_peaks([10 * (i + 1) for i in range(pm.WIN)], 10), [pm.WIN - 1])

    def test_threshold(self):
        self.assertEqual(find_peaks(pad_window([0, 0, 10, 0, 0, 9]), 10), [2])
        self.assertEqual(find_peaks(ZERO, 0), [])
        self.assertEqual(find_peaks(sparse_window({1: 1}), 0), [1])

    def test_count_saturates(self):
        window = pad_window([50, 0, 60, 0, 70, 0, 80])
        self.assertEqual(find_peaks(window, 10), [0, 2, 4, 6])
        result = plane_result(window, 10)
        self.assertEqual((result.npk, result.e1, result.e2), (3, 80, 70))
        self.assertEqual(result.sep_bin, 0)
        window = sparse_window({i: (90, 95)[i // 2 % 2] for i in range(1, pm.WIN, 2)})
        result = plane_result(window, 10)
        self.assertEqual(len(find_peaks(window, 10)), pm.WIN // 2)
        self.assertEqual((result.npk, result.e1, result.e2, result.sep_bin), (3, 95, 95, 2))

    def test_highest_peaks_tie_to_lower_index(self):
        result = plane_result(pad_window([0, 60, 0, 30, 0, 60]), 10)
        self.assertEqual((result.npk, result.e1, result.e2, result.sep_bin), (3, 60, 60, 2))
        result = plane_result(pad_window([0, 30, 0, 60, 0, 60, 0, 30]), 10)
        self.assertEqual(result.sep_bin, 0)
        result = plane_result(sparse_window({1: 40, 3: 40, 5: 40, pm.WIN - 1: 90}), 10)
        self.assertEqual(result.sep_bin, 3)

    def test_separation_bins(self):
        expected = [0, 0, 0, 1, 2, 2] + [3] * (pm.WIN - 6)
        self.assertEqual([separation_bin(sep) for sep in range(pm.WIN)], expected)
        last = pm.WIN - 1
        for sep in range(2, pm.WIN):
            window = sparse_window({last: 80, last - sep: 50})
            self.assertEqual(plane_result(window, 10).sep_bin, expected[sep], sep)
            window = sparse_window({0: 50, sep: 80})
            self.assertEqual(plane_result(window, 10).sep_bin, expected[sep], sep)

    def test_asymmetry_limits(self):
        self.assertEqual(asymmetry_bin(5, 3, 2), 1)
        self.assertEqual(asymmetry_bin(50, 30, 2), 1)
        self.assertEqual(asymmetry_bin(49, 30, 2), 0)
        self.assertEqual(asymmetry_bin(60, 20, 2), 2)
        self.assertEqual(asymmetry_bin(59, 20, 2), 1)
        self.assertEqual(asymmetry_bin(70, 10, 2), 3)
        self.assertEqual(asymmetry_bin(69, 10, 2), 2)
        self.assertEqual(asymmetry_bin(40, 40, 2), 0)
        self.assertEqual(asymmetry_bin(0, 0, 0), 0)
        self.assertEqual(plane_result(sparse_window({3: 80}), 10).asym_bin, 3)
        self.assertEqual(plane_result(ZERO, 10).asym_bin, 0)

    def test_address_packing(self):
        x = PlaneResult(npk=3, e1=90, e2=30, sep_bin=1, asym_bin=2)
        y = PlaneResult(npk=1, e1=50, e2=0, sep_bin=0, asym_bin=3)
        self.assertEqual(table_address(x, y, 300, 300), 0b11_01_01_10_1)
        self.assertEqual(table_address(x, y, 299, 300), 0b11_01_01_10_0)

    def test_second_peak_ties_between_planes(self):
        x = PlaneResult(npk=2, e1=90, e2=30, sep_bin=1, asym_bin=2)
        y = PlaneResult(npk=2, e1=60, e2=30, sep_bin=3, asym_bin=1)
        self.assertEqual(table_address(x, y, 0, 300) >> 1 & 0xF, 0b01_10)
        y.e2 = 31
        self.assertEqual(table_address(x, y, 0, 300) >> 1 & 0xF, 0b11_01)
        single_x = PlaneResult(npk=1, e1=80, e2=0, sep_bin=0, asym_bin=3)
        none_y = PlaneResult(npk=0, e1=0, e2=0, sep_bin=0, asym_bin=0)
        self.assertEqual(table_address(none_y, single_x, 0, 300) >> 1 & 0xF, 0)

    def test_energy_bin(self):
        window = sparse_window({2: 70, 5: 40})
        addresses = [cluster_address(window, ZERO, energy, 10, 300) for energy in (299, 300, 301)]
        self.assertEqual([a & 1 for a in addresses], [0, 1, 1])
        self.assertEqual(cluster_address(ZERO, ZERO, 0, 10, 0) & 1, 1)


# LATENESS AND CROSSING COUNTER

class RangeTest(unittest.TestCase):
    def frames_at(self, case, bcr, lateness_by_crossing):
        for c, late in lateness_by_crossing.items():
            case.put_frame(bcr + 3 * c + 1, (c - late) % 256, [MARK_CLUSTER])

    def check(self, outputs, bcr, lateness_by_crossing, hits):
        found = {cycle: address for cycle, _, address in results(outputs)}
        for c, late in lateness_by_crossing.items():
            address = found[bcr + 3 * c + 1 + 14]
            if c in hits:
                self.assertEqual(marks(address), expected_marks(c - late), f"crossing {c}")
            else:
                self.assertEqual(address >> 1, 0, f"crossing {c}")

    def test_lateness_limits(self):
        bcr = 2
        case = marked_stream(bcr, 180)
        frames = {170: 1, 171: 2, 172: 160, 173: 161, 174: 0, 175: 255}
        self.frames_at(case, bcr, frames)
        model = loaded_model()
        outputs = run(model, case)
        self.check(outputs, bcr, frames, hits={171, 172})
        self.assertEqual(model.range_miss, 4)

    def test_written_count_after_first_bcr(self):
        bcr = 4
        case = marked_stream(bcr, 12)
        frames = {2: 2, 3: 3, 4: 5, 5: 5, 6: 7, 7: 6, 8: 160}
        self.frames_at(case, bcr, frames)
        model = loaded_model()
        outputs = run(model, case)
        self.check(outputs, bcr, frames, hits={2, 3, 5, 7})
        self.assertEqual(model.range_miss, 3)

    def test_idle_before_first_bcr(self):
        case = marked_stream(40, 14, start=-10)
        case.put_frame(5, 0, [MARK_CLUSTER, cluster_word(300, 50, 50)])
        case.put_frame(40, 0, [MARK_CLUSTER])
        model = loaded_model()
        outputs = run(model, case)
        self.assertEqual(results(outputs), [(19, 0, 0), (19, 1, 1), (54, 0, 0)])
        self.assertEqual(model.range_miss, 3)

    def test_restart_and_written_count(self):
        bcr = 1
        restart = bcr + 3 * 20 + 1
        case = marked_stream(bcr, 21)
        for c in range(12):
            case.put_crossing(restart + 3 * c, *marked_profile(c + 5))
        case.line(restart).bcr = 1
        case.put_frame(restart + 6, 0, [MARK_CLUSTER])
        case.put_frame(restart + 9, 18, [MARK_CLUSTER])
        case.put_frame(restart + 12, 1, [MARK_CLUSTER])
        case.put_frame(restart + 15, 250, [MARK_CLUSTER])
        model = loaded_model()
        outputs = run(model, case)
        found = [address for _, _, address in results(outputs)]
        self.assertEqual(marks(found[0]), expected_marks(5))
        self.assertEqual(found[1] >> 1, 0)
        self.assertEqual(marks(found[2]), expected_marks(6))
        self.assertEqual(found[3] >> 1, 0)
        self.assertEqual(model.range_miss, 2)
        crossing = (len(case.lines) - 1 - restart) // 3
        self.assertEqual(model.ring_read(XING)[0], crossing | (crossing + 1) << 8)

    def test_bcr_at_phase_0_of_other_crossing_restarts(self):
        case = marked_stream(0, 10)
        case.line(9).bcr = 1
        model = loaded_model()
        for inputs in case.lines[:10]:
            model.step(inputs)
        self.assertEqual((model.crossing, model.phase, model.written), (0, 0, 1))

    def test_bcr_with_the_frame_is_out_of_range(self):
        case = marked_stream(0, 10)
        case.line(15).bcr = 1
        case.put_frame(15, 3, [MARK_CLUSTER])
        model = loaded_model()
        run(model, case)
        self.assertEqual(model.range_miss, 1)

    def test_aligned_bcr_changes_nothing(self):
        bcr = 2
        wrap = bcr + 3 * 256
        case = marked_stream(bcr, 262)
        frames = {256: 6, 257: 160, 258: 2, 259: 161}
        self.frames_at(case, bcr, frames)
        plain = run(loaded_model(), case)
        case.line(wrap).bcr = 1
        model = loaded_model()
        aligned = run(model, case)
        self.assertEqual(aligned, plain)
        self.check(aligned, bcr, frames, hits={256, 257, 258})
        self.assertEqual(model.written, 255)


# CLUSTER FRAMES AND RESULTS

class FrameTest(unittest.TestCase):
    def stream(self):
        return marked_stream(0, 20)

    def test_latency_and_lanes(self):
        case = self.stream()
        case.put_frame(30, 8, [MARK_CLUSTER, None, MARK_CLUSTER, MARK_CLUSTER, None, MARK_CLUSTER])
        outputs = run(loaded_model(), case)
        self.assertEqual([(cycle, lane) for cycle, lane, _ in results(outputs)],
                         [(44, 0), (45, 0), (45, 1), (46, 1)])
        self.assertEqual(outputs[44][0], 1)
        self.assertEqual(outputs[44][1] >> 16, 0)

    def test_abort_in_cycle_1(self):
        case = self.stream()
        case.put_frame(30, 8, [MARK_CLUSTER, MARK_CLUSTER])
        case.put_frame(31, 8, [MARK_CLUSTER, MARK_CLUSTER, None, MARK_CLUSTER])
        model = loaded_model()
        outputs = run(model, case)
        self.assertEqual([(cycle, lane) for cycle, lane, _ in results(outputs)],
                         [(45, 0), (45, 1), (46, 1)])
        self.assertEqual(model.frame_abort, 2)

    def test_abort_in_cycle_2(self):
        case = self.stream()
        case.put_frame(30, 8, [MARK_CLUSTER, MARK_CLUSTER, None, MARK_CLUSTER])
        case.put_frame(32, 8, [None, MARK_CLUSTER])
        model = loaded_model()
        outputs = run(model, case)
        self.assertEqual([(cycle, lane) for cycle, lane, _ in results(outputs)], [(46, 1)])
        self.assertEqual(model.frame_abort, 3)

    def test_stray_valid_is_ignored(self):
        case = self.stream()
        for cycle in (3, 4, 33, 34):
            case.line(cycle).valid = 3
            case.line(cycle).data = MARK_CLUSTER << 24 | MARK_CLUSTER
        case.put_frame(30, 8, [MARK_CLUSTER])
        model = loaded_model()
        outputs = run(model, case)
        self.assertEqual([cycle for cycle, _, _ in results(outputs)], [44])
        self.assertEqual((model.range_miss, model.frame_abort), (0, 0))

    def test_tag_sampled_in_cycle_0(self):
        case = self.stream()
        case.put_frame(30, 8, [MARK_CLUSTER] * 6)
        plain = run(loaded_model(), case)
        case.line(31).bx = 3
        case.line(32).bx = 200
        self.assertEqual(run(loaded_model(), case), plain)

    def test_back_to_back_frames(self):
        case = self.stream()
        case.put_frame(30, 8, [MARK_CLUSTER] * 6)
        case.put_frame(33, 7, [MARK_CLUSTER] * 6)
        outputs = run(loaded_model(), case)
        found = results(outputs)
        self.assertEqual(len(found), 12)
        self.assertEqual(marks(found[0][2]), expected_marks(8))
        self.assertEqual(marks(found[6][2]), expected_marks(7))

    def test_no_results_with_run_0(self):
        case = self.stream()
        case.put_frame(30, 8, [MARK_CLUSTER] * 6)
        model = loaded_model(run=0)
        self.assertEqual(results(run(model, case)), [])

    def test_counters_saturate_and_clear(self):
        case = Case("unit", 1)
        case.put_frame(2, 0, [MARK_CLUSTER] * 3)
        model = loaded_model()
        model.range_miss = 0xFFFE
        run(model, case)
        self.assertEqual(model.ring_read(RANGE_MISS)[0], 0xFFFF)
        model.ring_write(RANGE_MISS, 0)
        self.assertEqual(model.ring_read(RANGE_MISS)[0], 0)


# STRIP STREAMS

class StripTest(unittest.TestCase):
    def test_invalid_beats_read_as_zero_after_wrap(self):
        case = marked_stream(0, 176)
        for beat in range(3):
            case.put_beat(3 * 173 + beat, 2, 1, 0, (1 << 128) - 1)
        case.put_frame(3 * 175, 173, [MARK_CLUSTER])
        model = loaded_model()
        outputs = run(model, case)
        x, y = model._crossing_planes(173 % 170)
        self.assertEqual(x[47:52], [100, 0, 0, 0, 0])
        self.assertEqual(x[48:72], [0] * 24)
        self.assertEqual(y[48:72], [0] * 24)
        self.assertEqual(marks(results(outputs)[0][2]), (1, 1))
        self.assertEqual(model.first_err, [0, 0, 0, 0])

    def test_one_invalid_beat(self):
        case = marked_stream(0, 4)
        case.put_beat(6, 2, 1, 0, 0)
        model = loaded_model()
        run(model, case)
        x, y = model._crossing_planes(2)
        self.assertEqual([x[47], x[49], x[51]], [100, 0, 0])

    def test_misaligned_first_on_one_sector(self):
        case = marked_stream(0, 6)
        for t in range(18):
            previous = t - 1
            case.put_beat(t, 1, previous % 3 == 0, 1, pm.bytes_beat([previous + 1] * 16))
        model = loaded_model()
        run(model, case)
        self.assertEqual(model.first_err, [0, 1, 0, 0])
        self.assertEqual(model.ring[1][1][16:32], [4] * 16)
        model.ring_write(sector_status(1), 1)
        self.assertEqual(model.ring_read(sector_status(1))[0], 0)

    def test_first_checked_on_valid_beats_of_a_running_counter(self):
        case = Case("unit", 1)
        for t in range(6):
            case.put_beat(t, 0, 1, 1, 0)
            case.put_beat(t + 10, 3, 1, 0, 0)
        case.put_beat(9, 2, 0, 1, 0)
        case.line(9).bcr = 1
        model = loaded_model()
        run(model, case)
        self.assertEqual(model.first_err, [0, 0, 1, 0])


# CASE SECTIONS

class SectionTest(unittest.TestCase):
    def test_step_makes_a_second_peak(self):
        for strip in (40, 41, 47):
            plane = [0] * 96
            put_step(plane, strip, 12, 12, 255)
            window = cut_window(plane, 45)
            self.assertEqual(len(find_peaks(window, 10)), 1, strip)
            plane[strip] += 1
            self.assertEqual(len(find_peaks(cut_window(plane, 45), 10)), 2, strip)

    def test_sector_gains_are_distinct_and_reach_the_level(self):
        for sector in range(1, 4):
            gains = {strip_setting(sector, n) & 0xFF for n in range(48)}
            self.assertEqual(len(gains), 48)
        for plane in range(2):
            for strip in range(24, 96):
                raw = level_raw(plane, strip)
                self.assertIsNotNone(raw, (plane, strip))
                self.assertGreaterEqual(raw, GAIN_LEVEL, (plane, strip))


# REGISTERS

class RegisterTest(unittest.TestCase):
    def test_reset_values(self):
        model = Pampero()
        self.assertEqual(model.ring_read(PEAK_THR)[0], 16)
        self.assertEqual(model.ring_read(EBIN_THR)[0], 256)
        self.assertEqual(model.ring_read(sector_reg(3, 47))[0], 0x0080)
        self.assertEqual(model.ring_read(0x0007), (0, PERFORMED))
        with self.assertRaises(ModelError):
            model.ring_read(table_reg(1, 3))

    def test_table_access_refused_while_running(self):
        model = loaded_model()
        self.assertEqual(model.ring_write(table_reg(0, 5), 1), REFUSED_RUN)
        self.assertEqual(model.ring_read(table_reg(0, 5))[1], REFUSED_RUN)
        model.ring_write(CTRL, 0)
        self.assertEqual(model.ring_read(table_reg(0, 5)), (0x1005, PERFORMED))

    def test_reset_leaves_tables_undefined(self):
        model = loaded_model(run=0)
        model.reset()
        with self.assertRaises(ModelError):
            model.ring_read(table_reg(0, 0))


# VECTOR FORMAT

class FormatTest(unittest.TestCase):
    def test_bit_positions(self):
        cases = [(Inputs(bcr=1), 579), (Inputs(bx=0x80), 578), (Inputs(bx=1), 571),
                 (Inputs(first=1), 570), (Inputs(valid=2), 569), (Inputs(data=1 << 47), 567),
                 (Inputs(data=1), 520)]
        for sector in range(4):
            strips = [Strip() for _ in range(4)]
            strips[sector] = Strip(first=1)
            cases.append((Inputs(strips=strips), 130 * sector + 129))
            strips = [Strip() for _ in range(4)]
            strips[sector] = Strip(valid=1)
            cases.append((Inputs(strips=strips), 130 * sector + 128))
        for inputs, bit in cases:
            self.assertEqual(inputs.pack(), 1 << bit)
            self.assertEqual(Inputs.unpack(1 << bit), inputs)

    def test_committed_cases_are_current(self):
        committed = HERE.parent / "tests" / "cases"
        with tempfile.TemporaryDirectory() as out:
            subprocess.run([sys.executable, str(HERE / "gen_cases.py"), "--out", out],
                           check=True, capture_output=True)
            fresh = sorted(p.relative_to(out) for p in pathlib.Path(out).rglob("*.hex"))
            kept = sorted(p.relative_to(committed) for p in committed.rglob("*.hex"))
            self.assertEqual(fresh, kept)
            for name in fresh:
                self.assertTrue(filecmp.cmp(pathlib.Path(out) / name, committed / name, shallow=False),
                                str(name))


if __name__ == "__main__":
    unittest.main()
