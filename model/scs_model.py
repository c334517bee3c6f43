#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scs_model.py  reference model of the cell function
# ----------------------------------------------------------------------------

import argparse
import sys
from dataclasses import dataclass, replace
from pathlib import Path

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

CELLS          = 512
GROUPS         = 8
GROUP_SHIFT    = 6
SLOTS          = 20
PHASES         = 20
L1_HYPOTHESES  = 2 * PHASES
L5_HYPOTHESES  = PHASES
HYPOTHESES     = 8
HYPOTHESES_MIN = 6
HYPOTHESES_MAX = 10
ALL_GROUPS     = (1 << GROUPS) - 1
WINDOWS_MASK   = 0x3F
CHIPS_MASK     = 0xFFFFF


class ModelError(Exception):
    pass


# ----------------------------------------------------------------------------
# Configuration and record words
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Configuration:
    group_mode:    int = 0x00
    group_overlay: int = 0x00
    dwell:         int = 0
    threshold:     int = 0xFFFF
    overlay0:      int = 0
    overlay1:      int = 0

    # GROUP_MODE, GROUP_OVERLAY, DWELL, THRESHOLD, OVERLAY0_LO/HI, OVERLAY1_LO/HI
    @classmethod
    def from_words(cls, words):
        if len(words) != 8:
            raise ModelError(f"a configuration set has 8 words, got {len(words)}")
        return cls(group_mode=words[0] & 0xFF,
                   group_overlay=words[1] & 0xFF,
                   dwell=words[2] & WINDOWS_MASK,
                   threshold=words[3] & 0xFFFF,
                   overlay0=(words[5] & 0xF) << 16 | (words[4] & 0xFFFF),
                   overlay1=(words[7] & 0xF) << 16 | (words[6] & 0xFFFF))

    def words(self):
        return [self.group_mode, self.group_overlay, self.dwell, self.threshold,
                self.overlay0 & 0xFFFF, self.overlay0 >> 16,
                self.overlay1 & 0xFFFF, self.overlay1 >> 16]

    def is_l5(self, group):
        return (self.group_mode >> group) & 1 == 1

    def overlay(self, group):
        return self.overlay1 if (self.group_overlay >> group) & 1 else self.overlay0


@dataclass(frozen=True)
class Record:
    best_phase: int = 0
    metric:     int = 0
    windows:    int = 0
    slot:       int = 0

    def word(self):
        return self.best_phase << 27 | self.metric << 11 | self.windows << 5 | self.slot

    @classmethod
    def from_word(cls, word):
        return cls(best_phase=(word >> 27) & 0x1F,
                   metric=(word >> 11) & 0xFFFF,
                   windows=(word >> 5) & WINDOWS_MASK,
                   slot=word & 0x1F)


def result_word(done, detect, best_phase, cell):
    return int(done) << 15 | int(detect) << 14 | best_phase << 9 | cell


def result_fields(word):
    return {"done":       (word >> 15) & 1,
            "detect":     (word >> 14) & 1,
            "best_phase": (word >> 9) & 0x1F,
            "cell":       word & 0x1FF}


def subsum_word(i, q):
    return (i & 0xFF) << 8 | (q & 0xFF)


def subsum_values(word):
    i = (word >> 8) & 0xFF
    q = word & 0xFF
    return (i - 256 if i & 0x80 else i, q - 256 if q & 0x80 else q)


# ----------------------------------------------------------------------------
# Sign-combining adder
# ----------------------------------------------------------------------------

def hypothesis_count(l5):
    return L5_HYPOTHESES if l5 else L1_HYPOTHESES


def pass_count(l5, hypotheses):
    return -(-hypothesis_count(l5) // hypotheses)


def sign_vector(l5, overlay, hypothesis):
    if l5:
        return tuple((overlay >> ((k + hypothesis) % SLOTS)) & 1 for k in range(SLOTS))
    edge, relative = divmod(hypothesis, 2)
    return tuple(relative if k >= edge else 0 for k in range(SLOTS))


def combine(row, signs):
    i_sum = 0
    q_sum = 0
    for (i, q), negate in zip(row, signs):
        if negate:
            i_sum -= i
            q_sum -= q
        else:
            i_sum += i
            q_sum += q
    return i_sum, q_sum


def magnitude(i_sum, q_sum):
    large = max(abs(i_sum), abs(q_sum))
    small = min(abs(i_sum), abs(q_sum))
    return large + (small >> 1)


def passes(row, l5, overlay, hypotheses):
    """Yield, pass by pass, the (phase, value) pairs that each pass completes."""
    count = hypothesis_count(l5)
    held = None
    for first in range(0, count, hypotheses):
        completed = []
        for h in range(first, min(first + hypotheses, count)):
            mag = magnitude(*combine(row, sign_vector(l5, overlay, h)))
            if l5:
                completed.append((h, mag >> 2))
            elif h % 2 == 0:
                held = mag
            else:
                completed.append((h // 2, max(held, mag) >> 2))
        yield completed


# ----------------------------------------------------------------------------
# Cells and frames
# ----------------------------------------------------------------------------

class Cell:
    __slots__ = ("history", "accumulators", "record")

    def __init__(self):
        self.history = [None] * SLOTS
        self.accumulators = [None] * PHASES
        self.record = None


class Chip:
    def __init__(self, hypotheses=HYPOTHESES):
        if not HYPOTHESES_MIN <= hypotheses <= HYPOTHESES_MAX:
            raise ModelError(f"H = {hypotheses} is outside {HYPOTHESES_MIN}..{HYPOTHESES_MAX}")
        self.hypotheses = hypotheses
        self.cells = [Cell() for _ in range(CELLS)]

        # configuration
        self.shadow = Configuration()
        self.active = Configuration()
        self.apply_pending = False

        # sequencer
        self.restart_pending = ALL_GROUPS
        self.frame_restart = 0
        self.index = CELLS

        # link side
        self.link_waiting = True
        self.link_first = True
        self.link_damaged = False
        self.link_count = 0
        self.short_frames = 0
        self.long_frames = 0

    # ------------------------------------------------------------------------
    # Commands
    # ------------------------------------------------------------------------

    def write_configuration(self, configuration):
        self.shadow = configuration

    def apply(self):
        self.apply_pending = True

    def restart(self, mask):
        self.restart_pending |= mask & ALL_GROUPS

    # ------------------------------------------------------------------------
    # Link and sequencer
    # ------------------------------------------------------------------------

    def frame(self, subsums):
        """Send one frame on the link (first word with lnk_frame) and return its results."""
        if not subsums:
            raise ModelError("a frame starts with a subsum")
        results = []
        for position, word in enumerate(subsums):
            received = self._link(word, position == 0)
            if received is None:
                continue
            result = self._sequence(*received)
            if result is not None:
                results.append(result)
        return results

    def _link(self, word, frame):
        if frame:
            if not self.link_waiting and self.link_count != CELLS:
                self.short_frames += 1
            error = self.link_damaged or self.link_first
            self.link_first = False
            self.link_damaged = False
            self.link_waiting = False
            self.link_count = 1
            return word, True, error
        if self.link_waiting:
            return None
        if self.link_count == CELLS:
            if not self.link_damaged:
                self.long_frames += 1
            self.link_damaged = True
            return None
        self.link_count += 1
        return word, False, False

    def _sequence(self, word, frame, error):
        if frame:
            if error or self.index != CELLS:
                self.restart_pending = ALL_GROUPS
            if self.apply_pending:
                self.active = self.shadow
                self.apply_pending = False
            self.frame_restart = self.restart_pending
            self.index = 0
        if self.index == CELLS:
            return None

        result = self._cell(self.index, word)
        self.index += 1

        # A short frame leaves the restart pending for the next frame.
        if self.index == CELLS:
            self.restart_pending &= ~self.frame_restart & ALL_GROUPS
        return result

    # ------------------------------------------------------------------------
    # Cell update
    # ------------------------------------------------------------------------

    def _cell(self, index, word):
        group = index >> GROUP_SHIFT
        cell = self.cells[index]

        if (self.frame_restart >> group) & 1:
            cell.history[0] = word
            cell.record = Record(slot=1)
            return None

        if cell.record is None:
            raise ModelError(f"cell {index} used before its first restart")
        slot = min(cell.record.slot, SLOTS - 1)
        if slot < SLOTS - 1:
            cell.history[slot] = word
            cell.record = replace(cell.record, slot=slot + 1)
            return None

        return self._close(index, cell, word)

    def _close(self, index, cell, word):
        group = index >> GROUP_SHIFT
        configuration = self.active
        l5 = configuration.is_l5(group)
        overlay = configuration.overlay(group)
        windows = cell.record.windows
        if None in cell.history[:SLOTS - 1]:
            raise ModelError(f"cell {index} closes on an unwritten history slot")
        row = [subsum_values(w) for w in cell.history[:SLOTS - 1]] + [subsum_values(word)]

        # accumulate and search, pass by pass
        totals = [None] * PHASES
        best_phase = 0
        metric = -1
        for completed in passes(row, l5, overlay, self.hypotheses):
            for phase, value in completed:
                previous = 0 if windows == 0 else cell.accumulators[phase]
                if previous is None:
                    raise ModelError(f"cell {index} reads an unwritten accumulator")
                total = previous + value
                if total > 0xFFFF:
                    raise ModelError(f"cell {index} phase {phase} accumulator overflows")
                totals[phase] = total
                if total > metric:
                    best_phase = phase
                    metric = total
        if None in totals:
            raise ModelError(f"cell {index}: the passes left a phase out")
        cell.accumulators = totals

        # The window count wraps in its 6-bit field when DWELL was lowered mid-dwell.
        done = windows == configuration.dwell
        cell.record = Record(best_phase=best_phase,
                             metric=metric,
                             windows=0 if done else (windows + 1) & WINDOWS_MASK,
                             slot=0)
        detect = metric >= configuration.threshold
        return result_word(done, detect, best_phase, index)

    def record_words(self):
        return [None if c.record is None else c.record.word() for c in self.cells]


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class FrameCommand:
    restart:       int  = 0
    apply:         bool = False
    configuration: int  = 0

    def word(self):
        return self.configuration << 9 | int(self.apply) << 8 | self.restart

    @classmethod
    def from_word(cls, word):
        return cls(restart=word & ALL_GROUPS, apply=bool((word >> 8) & 1),
                   configuration=(word >> 9) & 3)


@dataclass
class Case:
    configurations: list
    commands:       list
    frames:         list


def play(case, chip):
    """Send the commands and frames of a case, yielding the results of each frame."""
    for command, subsums in zip(case.commands, case.frames, strict=True):
        if command.apply:
            chip.write_configuration(case.configurations[command.configuration])
            chip.apply()
        if command.restart:
            chip.restart(command.restart)
        yield chip.frame(subsums)


def run_case(case, hypotheses=HYPOTHESES):
    """Return the results of every frame (one list per frame) and the final records."""
    chip = Chip(hypotheses)
    frame_results = list(play(case, chip))
    return frame_results, chip.record_words()


def read_hex(path):
    """Read a $readmemh file: leading // lines, then one hex word per line."""
    words = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if text.startswith("//"):
            if words:
                raise ModelError(f"{path}:{number}: comment inside the data")
            continue
        try:
            words.append(int(text, 16))
        except ValueError:
            raise ModelError(f"{path}:{number}: not a hex word: {line!r}") from None
    return words


def read_case(prefix):
    """Read <prefix>.cfg.hex and .sub.hex, and the expected .res.hex and .rec.hex."""
    prefix = str(prefix)
    cfg = read_hex(prefix + ".cfg.hex")
    if len(cfg) < 2:
        raise ModelError(f"{prefix}.cfg.hex: no frame and set counts")
    frame_count, set_count = cfg[0], cfg[1]
    if not 1 <= set_count <= 4 or len(cfg) != 2 + 8 * set_count + frame_count:
        raise ModelError(f"{prefix}.cfg.hex: {len(cfg)} words do not fit "
                         f"{frame_count} frames and {set_count} sets")
    configurations = [Configuration.from_words(cfg[2 + 8 * k:10 + 8 * k])
                      for k in range(set_count)]
    commands = [FrameCommand.from_word(w) for w in cfg[2 + 8 * set_count:]]
    if any(c.configuration >= set_count for c in commands if c.apply):
        raise ModelError(f"{prefix}.cfg.hex: APPLY of a set that is not in the file")

    subsums = read_hex(prefix + ".sub.hex")
    if len(subsums) != frame_count * CELLS:
        raise ModelError(f"{prefix}.sub.hex: {len(subsums)} words, expected {frame_count * CELLS}")
    frames = [subsums[f * CELLS:(f + 1) * CELLS] for f in range(frame_count)]

    results = read_hex(prefix + ".res.hex")
    if not results or len(results) != 1 + results[0]:
        raise ModelError(f"{prefix}.res.hex: the count does not match the results")
    records = read_hex(prefix + ".rec.hex")
    if len(records) != CELLS:
        raise ModelError(f"{prefix}.rec.hex: {len(records)} words, expected {CELLS}")
    return Case(configurations, commands, frames), results[1:], records


def summary(name, frame_results):
    results = [r for frame in frame_results for r in frame]
    fields = [result_fields(r) for r in results]
    closing = [f for f, frame in enumerate(frame_results) if frame]
    return (f"{name:<12} frames {len(frame_results):3d}  results {len(results):5d}  "
            f"detections {sum(f['detect'] for f in fields):5d}  "
            f"dwell-complete {sum(f['done'] for f in fields):5d}  "
            f"closing frames {','.join(str(f) for f in closing)}")


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Run case files through the model and compare.")
    parser.add_argument("cases", nargs="+", help="case prefix, for example tests/cases/aligned_l1")
    parser.add_argument("-H", "--hypotheses", type=int, action="append",
                        help="hypotheses per pass (repeatable, default 6 to 10)")
    arguments = parser.parse_args()
    hypotheses = arguments.hypotheses or list(range(HYPOTHESES_MIN, HYPOTHESES_MAX + 1))

    failures = 0
    for prefix in arguments.cases:
        try:
            case, expected_results, expected_records = read_case(prefix)
        except (OSError, ModelError) as error:
            print(f"FAIL {prefix}: {error}")
            failures += 1
            continue
        for h in hypotheses:
            frame_results, records = run_case(case, h)
            results = [r for frame in frame_results for r in frame]
            mismatches = []
            if results != expected_results:
                first = next((n for n, (a, b) in enumerate(zip(results, expected_results)) if a != b),
                             min(len(results), len(expected_results)))
                mismatches.append(f"results differ from result {first} "
                                  f"({len(results)} made, {len(expected_results)} expected)")
            if records != expected_records:
                cell = next(n for n, (a, b) in enumerate(zip(records, expected_records)) if a != b)
                mismatches.append(f"records differ from cell {cell}")
            status = "FAIL" if mismatches else "PASS"
            print(f"{status} H={h:<2d} {summary(Path(prefix).name, frame_results)}")
            for line in mismatches:
                print(f"     {line}")
            failures += bool(mismatches)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
