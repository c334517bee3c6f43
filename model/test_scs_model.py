# ----------------------------------------------------------------------------
# test_scs_model.py  hand-checked cases of the reference model
# ----------------------------------------------------------------------------

import tempfile
import unittest
from pathlib import Path

import gen_cases
import scs_model as model

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

NH20        = 0x72B20
L5_CELL     = 70
L1_CELL     = 200
L5_PHASE    = 7
L1_EDGE     = 5


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------

def overlay_window():
    """L5 window of I = 6, Q = -3 under NH20 at phase 7: I = 120, Q = -60, so magnitude 150."""
    negated = [(NH20 >> ((k + L5_PHASE) % model.SLOTS)) & 1 for k in range(model.SLOTS)]
    return [model.subsum_word(-6, 3) if n else model.subsum_word(6, -3) for n in negated]


def edge_window():
    """L1 window of I = 8, Q = 4 that changes sign at slot 5."""
    return [model.subsum_word(8, 4) if k < L1_EDGE else model.subsum_word(-8, -4)
            for k in range(model.SLOTS)]


def frames(windows, count=model.SLOTS):
    """Frames in which the listed cells repeat their window and every other cell sends zero."""
    return [[windows[c][f % model.SLOTS] if c in windows else 0 for c in range(model.CELLS)]
            for f in range(count)]


def chip(hypotheses=model.HYPOTHESES, **settings):
    fields = {"group_mode": 1 << (L5_CELL >> model.GROUP_SHIFT), "overlay0": NH20, **settings}
    result = model.Chip(hypotheses)
    result.write_configuration(model.Configuration(**fields))
    result.apply()
    return result


def results_by_cell(results):
    return {r & 0x1FF: r for r in results}


# ----------------------------------------------------------------------------
# Closing a window
# ----------------------------------------------------------------------------

class Window(unittest.TestCase):

    def test_overlay_phase(self):
        device = chip(threshold=37)
        results = [device.frame(f) for f in frames({L5_CELL: overlay_window()})]
        self.assertEqual([len(r) for r in results], [0] * 19 + [512])

        # 150 >> 2 = 37 at phase 7, DWELL 0 completes the dwell
        closing = results_by_cell(results[19])
        self.assertEqual(closing[L5_CELL], 0xCE46)
        self.assertEqual(device.cells[L5_CELL].record.word(), 0x38012800)
        self.assertEqual(max(device.cells[L5_CELL].accumulators), 37)
        self.assertEqual(device.cells[L5_CELL].accumulators.count(37), 1)

        # zero subsums tie on every phase: phase 0, metric 0, no detection
        self.assertEqual(closing[0], 0x8000)
        self.assertEqual(device.cells[0].record.word(), 0)

    def test_bit_edge(self):
        device = chip(threshold=51)
        for f in frames({L1_CELL: edge_window()}):
            results = device.frame(f)
        self.assertEqual(results_by_cell(results)[L1_CELL], 0x8AC8)

        # edge 5 gives I = 160, Q = 80; edges 4 and 6 give I = 144, Q = 72; no edge I = -80, Q = -40
        accumulators = device.cells[L1_CELL].accumulators
        self.assertEqual(accumulators[L1_EDGE], 50)
        self.assertEqual(accumulators[4], 45)
        self.assertEqual(accumulators[6], 45)
        self.assertEqual(accumulators[0], 25)
        self.assertEqual(accumulators[19], 25)
        self.assertEqual(device.cells[L1_CELL].record, model.Record(5, 50, 0, 0))

    def test_l1_without_edge(self):
        window = [model.subsum_word(8, 4)] * model.SLOTS
        device = chip(threshold=50)
        for f in frames({L1_CELL: window}):
            results = device.frame(f)
        self.assertEqual(results_by_cell(results)[L1_CELL], 0xC0C8)
        self.assertEqual(device.cells[L1_CELL].accumulators, [50] * model.PHASES)

    def test_threshold(self):
        for threshold, detect in ((36, 1), (37, 1), (38, 0), (0xFFFF, 0)):
            device = chip(threshold=threshold)
            for f in frames({L5_CELL: overlay_window()}):
                results = device.frame(f)
            fields = model.result_fields(results_by_cell(results)[L5_CELL])
            self.assertEqual(fields["detect"], detect, f"THRESHOLD {threshold}")

        # THRESHOLD 0 detects every cell, metric 0 included
        device = chip(threshold=0)
        for f in frames({L5_CELL: overlay_window()}):
            results = device.frame(f)
        self.assertTrue(all(model.result_fields(r)["detect"] for r in results))


# ----------------------------------------------------------------------------
# Dwell
# ----------------------------------------------------------------------------

class Dwell(unittest.TestCase):

    def test_windows_wrap_at_dwell(self):
        device = chip(dwell=1, threshold=74)
        closes = []
        for f in frames({L5_CELL: overlay_window()}, count=3 * model.SLOTS):
            results = device.frame(f)
            if results:
                closes.append((results_by_cell(results)[L5_CELL], device.cells[L5_CELL].record))

        # metric 37, then 74 with done and detect, then 37 again from cleared sums
        self.assertEqual(closes, [(0x0E46, model.Record(7, 37, 1, 0)),
                                  (0xCE46, model.Record(7, 74, 0, 0)),
                                  (0x0E46, model.Record(7, 37, 1, 0))])

    def test_window_count_field_wraps(self):
        device = chip(dwell=1)
        device.frame([0] * model.CELLS)

        # DWELL lowered under a cell at 63 windows: the count wraps to 0 and the sums carry on
        cell = device.cells[L5_CELL]
        cell.record = model.Record(3, 900, 63, 19)
        cell.history = [0] * model.SLOTS
        cell.accumulators = [900] * model.PHASES
        results = device.frame([0] * model.CELLS)
        self.assertEqual(results_by_cell(results)[L5_CELL], 0x0046)
        self.assertEqual(device.cells[L5_CELL].record, model.Record(0, 900, 0, 0))


# ----------------------------------------------------------------------------
# Restart and frames
# ----------------------------------------------------------------------------

class Restart(unittest.TestCase):

    def test_group_restart(self):
        device = chip()
        counts = []
        for f, subsums in enumerate(frames({}, count=40)):
            if f == 10:
                device.restart(0x04)
            if f == 19:
                device.restart(0x08)
            results = device.frame(subsums)
            counts.append((f, [r & 0x1FF for r in results]))
            if f == 10:
                self.assertEqual(device.cells[128].record, model.Record(slot=1))
                self.assertEqual(device.cells[127].record, model.Record(slot=11))

        # group 2 closes 20 frames after its restart, group 3 restarts in its closing frame
        closing = {f: cells for f, cells in counts if cells}
        self.assertEqual(sorted(closing), [19, 29, 38, 39])
        self.assertEqual(closing[19], [c for c in range(512) if c >> 6 not in (2, 3)])
        self.assertEqual(closing[29], list(range(128, 192)))
        self.assertEqual(closing[38], list(range(192, 256)))
        self.assertEqual(closing[39], [c for c in range(512) if c >> 6 not in (2, 3)])
        self.assertEqual(device.restart_pending, 0)

    def test_short_frame_keeps_restart_pending(self):
        device = chip()
        for subsums in frames({}, count=5):
            device.frame(subsums)
        self.assertEqual(device.restart_pending, 0)

        # frame 5 restarts group 2 but stops at cell 100, before group 2
        device.restart(0x04)
        device.frame([0] * 100)
        self.assertEqual(device.restart_pending, 0x04)
        self.assertEqual(device.cells[99].record.slot, 6)
        self.assertEqual(device.cells[100].record.slot, 5)
        self.assertEqual(device.cells[128].record.slot, 5)

        # frame 6 is short again and restarts every group up to its end
        device.frame([0] * 300)
        self.assertEqual(device.restart_pending, 0xFF)
        self.assertEqual(device.cells[299].record.slot, 1)
        self.assertEqual(device.cells[300].record.slot, 5)

        # frame 7 is whole: every cell restarts and the restart is cleared
        device.frame([0] * 512)
        self.assertEqual(device.restart_pending, 0)
        self.assertEqual({c.record.word() for c in device.cells}, {model.Record(slot=1).word()})
        device.frame([0] * 512)
        self.assertEqual({c.record.slot for c in device.cells}, {2})
        self.assertEqual((device.short_frames, device.long_frames), (2, 0))

    def test_long_frame(self):
        device = chip()
        device.frame([0] * 512)
        device.frame([0] * 515)
        self.assertEqual((device.short_frames, device.long_frames), (0, 1))
        self.assertEqual({c.record.slot for c in device.cells}, {2})

        # the damaged frame makes the next one restart every cell
        device.frame([0] * 512)
        self.assertEqual({c.record.slot for c in device.cells}, {1})

    def test_apply_at_frame_start(self):
        device = chip()
        device.frame([0] * 512)
        device.write_configuration(model.Configuration(dwell=5))
        device.apply()
        self.assertEqual(device.active.dwell, 0)
        self.assertTrue(device.apply_pending)
        device.frame([0] * 512)
        self.assertEqual(device.active.dwell, 5)
        self.assertFalse(device.apply_pending)


# ----------------------------------------------------------------------------
# Words and passes
# ----------------------------------------------------------------------------

class Words(unittest.TestCase):

    def test_record_packing(self):
        record = model.Record(best_phase=19, metric=0xBEEF, windows=42, slot=17)
        self.assertEqual(record.word(), 0x9DF77D51)
        self.assertEqual(model.Record.from_word(0x9DF77D51), record)

    def test_configuration_words(self):
        words = [0xD6, 0x4C, 2, 0x0154, 0x2B20, 0x7, 0x4D4E, 0x0]
        configuration = model.Configuration.from_words(words)
        self.assertEqual(configuration.overlay0, NH20)
        self.assertEqual(configuration.words(), words)

    def test_pass_layout(self):
        row = [(1, 1)] * model.SLOTS
        l1 = [[p for p, _ in done] for done in model.passes(row, False, 0, 8)]
        l5 = [[p for p, _ in done] for done in model.passes(row, True, 0, 8)]
        self.assertEqual(l1, [[0, 1, 2, 3], [4, 5, 6, 7], [8, 9, 10, 11],
                              [12, 13, 14, 15], [16, 17, 18, 19]])
        self.assertEqual(l5, [list(range(8)), list(range(8, 16)), [16, 17, 18, 19]])
        for h in range(model.HYPOTHESES_MIN, model.HYPOTHESES_MAX + 1):
            self.assertEqual(len(list(model.passes(row, False, 0, h))), model.pass_count(False, h))
            self.assertEqual(len(list(model.passes(row, True, 0, h))), model.pass_count(True, h))
        self.assertEqual([model.pass_count(False, h) for h in (6, 8, 10)], [7, 5, 4])

    def test_hex_reader_rejects_bad_lines(self):
        with tempfile.TemporaryDirectory() as folder:
            path = Path(folder) / "bad.hex"
            path.write_text("// header\n0001\nzz12\n")
            with self.assertRaisesRegex(model.ModelError, "not a hex word"):
                model.read_hex(path)
            path.write_text("0001\n// late\n0002\n")
            with self.assertRaisesRegex(model.ModelError, "comment inside the data"):
                model.read_hex(path)


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

class CaseFiles(unittest.TestCase):

    def test_results_independent_of_hypotheses(self):
        for name in gen_cases.CASES:
            case, results, records = model.read_case(CASES / name)
            for h in range(model.HYPOTHESES_MIN, model.HYPOTHESES_MAX + 1):
                with self.subTest(case=name, hypotheses=h):
                    frame_results, final = model.run_case(case, h)
                    self.assertEqual([r for frame in frame_results for r in frame], results)
                    self.assertEqual(final, records)

    def test_files_match_generator(self):
        for name in gen_cases.CASES:
            case, frame_results, records, _ = gen_cases.build(name)
            for suffix, text in gen_cases.case_files(case, frame_results, records).items():
                with self.subTest(file=f"{name}.{suffix}"):
                    self.assertEqual((CASES / f"{name}.{suffix}").read_text(), text)


if __name__ == "__main__":
    unittest.main()
