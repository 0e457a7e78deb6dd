#!/usr/bin/env python3
# ============================================================================
# gen_cases.py    Testbench vectors from the reference model
# ============================================================================

"""Writes the script, image patches and expected records of every run of
the top-level testbench (tb/gmel_tb.sv) into tests/cases/.

Each run is a function below that drives one Case. The Case writes the
bench's script words, feeds every line that the chip accepts into the
reference model, and keeps the model's records with the flags that the
bench checks them by.
"""

import argparse
import math
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import gmel_model as model  # noqa: E402

OUT = ROOT / "tests" / "cases"
GENERATOR = "tests/cases/gen_cases.py"

# ----------------------------------------------------------------------------
# Chip and bench constants
# ----------------------------------------------------------------------------

# Release 1.0's periods, which --core-ns and --link-ns replace. The bench
# holds the ring clock at 50 ns and starts the link clock at 10 ns.
RELEASE_CORE_NS = 8.511
RELEASE_LINK_NS = 10.0
CORE_NS = RELEASE_CORE_NS
RING_NS = 50.0
LINK_NS = RELEASE_LINK_NS
BENCH_LINK_NS = 10.0
COLUMNS = 1024
DUT = 1
ROWS = 4096
BIST_US = 400
FILL_CYCLES = 1100

# A poll step is a read frame and its return, 41 ring cycles, and the bound
# of the BIST wait allows 51 for each of its two steps (300 core cycles at
# 8.511 ns)
POLL_RING_CYCLES = 51

ID, CTRL, CMD, DELAY, SHIFT, LEARN, CFAR_K, MIN_RESP = range(8)
STATUS, LINE, DROP_LINE, DROP_PIX, DROP_REC = range(8, 13)
TAB_ADDR, TAB_DATA, TAB_FILL = range(13, 16)

CMD_CORE, CMD_LINK, CMD_BIST, CMD_RESTART = 1, 2, 4, 8

OP_END, OP_HEADER, OP_RESET, OP_WRITE, OP_READ, OP_POLL = 0x00, 0x01, 0x02, 0x03, 0x04, 0x05
OP_LINE, OP_SYNC_PIXEL, OP_SYNC_IDLE, OP_WAIT, OP_LINK_PERIOD = 0x06, 0x07, 0x08, 0x09, 0x0A
OP_BACKGROUND, OP_CHECK_RECORD, OP_DROP_REC, OP_RESET_PHASE = 0x0B, 0x0C, 0x0D, 0x0E
OP_FIGURE, OP_ALIGN, OP_WINDOW, OP_MARK, OP_ELAPSED = 0x0F, 0x10, 0x11, 0x12, 0x13
OP_BIST_TIMED, OP_STATUS_AT = 0x14, 0x15

BIST_COARSE, BIST_NARROW, BIST_FILLED, BIST_EXACT = 0, 1, 2, 3

# STATUS bits 1:0 while BIST runs and once it is done
BIST_RUNNING, BIST_DONE = 0x2, 0x1

FLAG_OPTIONAL, FLAG_COUNTED = 1, 2

# A line may start this long after a soft reset's write has settled (ten ring
# cycles after its last bit): at most six core cycles to a record boundary,
# eight of reset, the FIFO's release and the pad-wait rule of four empty
# link cycles behind a synchronizer.
SOFT_RESET_NS = 250

# Macros (STATUS bit 2 + i) that the bist run's +sram_fault plusarg breaks
# after the second BIST run and after the third
FAULTS_THIRD  = 1 << 0 | 1 << 2 | 1 << 4 | 1 << 7 | 1 << 9
FAULTS_FOURTH = 1 << 1 | 1 << 3 | 1 << 5 | 1 << 6 | 1 << 8

# Layout of the bist run's faint dots
FAINT_SEED = 9

# Near ties of the records run, whitened values of the centre pixel and of
# one pixel beside each filter's line. The levels of the two orientations
# there are 1022 + 2 * common - along and 1022 + 2 * common - across: equal
# at 1023 and 1024, and 1024 against 1025 and 1022 against 1023, so that
# each of their three low bits, forced either way, turns the orientation
TIE_PATTERNS = ((1, 1, 1), (1, 0, 0), (2, 2, 1), (1, 2, 1))

# Padding ends between these bounds after the last pixel of a short line,
# plus one core cycle a padding column. The upper bound covers the link
# FIFO, the idle flag and its synchronizer, with room to spare.
PAD_LATENCY_MIN_NS = 0.0
PAD_LATENCY_MAX_NS = 400.0
DECISION_MARGIN_NS = 60.0

MASK32 = 0xFFFFFFFF


def default_orientations():
    """ORIENTATIONS as the RTL sets it; the generator stops if no default is found."""
    for path in sorted((ROOT / "rtl").glob("*.sv")):
        found = re.search(r"\bORIENTATIONS\s*=\s*(\d)", path.read_text())
        if found:
            return int(found[1])
    raise SystemExit("gen_cases: no default ORIENTATIONS found in the RTL")


# ----------------------------------------------------------------------------
# Timing from the periods
# ----------------------------------------------------------------------------

# Ring cycles from the start of one frame to the start of the next one that
# the bench sends right behind it. A coarse BIST end is located to this
# window, and a BIST command follows a posted fill by as much.
FRAME_RING_CYCLES = 33

# Narrowing runs of release 1.0, which leave the BIST end in a window of 4
# or 5 ring cycles
BIST_NARROWINGS = 3

# Words of a channel's gain table, which a fill writes one a core cycle
FILL_WORDS = 256

# The late restart request of the restart run leaves the frame 2,740 ns
# before the next line starts (274 pixels at 10 ns). The frame lands within
# 2,300 ns of the request, which is ring time and does not scale.
RESTART_LEAD_NS = 2740

# A link reset sent at pixel 200 of the resets run's 600-pixel lines lands
# about 1,850 ns later. The records must not change anywhere from 1,400 to
# 2,600 ns, tried every 150 ns.
CUT_SYNC_PIXEL = 200
CUT_LENGTH = 600
CUT_NS = 1850
CUT_WINDOW_NS = (1400, 2600, 150)


def set_periods(core_ns, link_ns):
    global CORE_NS, LINK_NS
    CORE_NS, LINK_NS = core_ns, link_ns


def poll_cycles():
    return math.ceil(POLL_RING_CYCLES * RING_NS / CORE_NS)


def fill_left():
    """Ring cycles of a channel 1 fill still to run when a BIST command
    frame lands behind the fill's frame."""
    return (FILL_WORDS * CORE_NS - FRAME_RING_CYCLES * RING_NS) / RING_NS


def bist_narrowings():
    """Narrowing runs of the bist run. The bench places a read one ring
    cycle past the located window, plus one for the crossings, and wants it
    inside what is left of the fill. Where the release's window is too wide
    for that, the end is narrowed on, to one ring edge at 7.092 ns."""
    window, narrowings = FRAME_RING_CYCLES, 0
    while narrowings < BIST_NARROWINGS or window + 2 > fill_left():
        if window == 1:
            raise SystemExit(f"gen_cases: {fill_left():.1f} ring cycles of the fill are left behind a BIST"
                             f" command, too few for a read past the BIST end")
        window = (window + 1) // 2
        narrowings += 1
    return narrowings


def period_options():
    """The generator's options for periods other than the release's."""
    options = []
    if CORE_NS != RELEASE_CORE_NS:
        options += ["--core-ns", f"{CORE_NS:g}"]
    if LINK_NS != RELEASE_LINK_NS:
        options += ["--link-ns", f"{LINK_NS:g}"]
    return options


def late_restart_pixel():
    return COLUMNS - math.ceil(RESTART_LEAD_NS / LINK_NS)


def cut_pixel():
    return CUT_SYNC_PIXEL + round(CUT_NS / LINK_NS)


def cut_points():
    first, last, step = (round(ns / LINK_NS) for ns in CUT_WINDOW_NS)
    if CUT_SYNC_PIXEL + last > CUT_LENGTH:
        raise SystemExit(f"gen_cases: the link reset's window ends past the {CUT_LENGTH}-pixel line")
    return range(CUT_SYNC_PIXEL + first, CUT_SYNC_PIXEL + last, step)


# ----------------------------------------------------------------------------
# Image
# ----------------------------------------------------------------------------

def background(seed, bases, row, column, channel):
    """Background pixel, the same integer hash as the bench's."""
    value = (seed ^ (row * 0x9E3779B1) ^ (column * 0x85EBCA77) ^ (channel * 0xC2B2AE3D)) & MASK32
    value ^= value >> 15
    value = value * 0x2C1B3C6D & MASK32
    value ^= value >> 12
    value = value * 0x297A2D39 & MASK32
    value ^= value >> 15
    noise = (value & 7) + (value >> 3 & 7) + (value >> 6 & 7) + (value >> 9 & 7) - 14
    return min(max(bases[channel] + (column >> 4) + noise, 0), 4095)


# ----------------------------------------------------------------------------
# One run
# ----------------------------------------------------------------------------

class Case:
    """Script, image and expected records of one bench run."""

    def __init__(self, name, orientations, seed=1, bases=(900, 1300), watchdog_us=4000):
        self.name = name
        self.orientations = orientations
        self.seed = seed
        self.bases = bases
        self.words = []
        self.patches = {}
        self.records = []
        self.lines = 0
        self.lossy = False
        self.held = []
        self.checked = 0
        self.in_flight = []
        self.level_bits = False
        self.segment = 0
        self.rows = 0
        self.link_ns = LINK_NS
        self.words.append(OP_HEADER << 56 | orientations << 48 | watchdog_us << 16)
        self.words.append(OP_BACKGROUND << 56 | seed << 24 | bases[0] << 12 | bases[1])
        if LINK_NS != BENCH_LINK_NS:
            self.link_period(LINK_NS)

        # link timing, in ns from the last pixel of the previous line
        self.previous = None
        self.since_previous = math.inf
        self.exact = False
        self.link_idle = True

        self.power_on()

    # ------------------------------------------------------------------
    # Chip state
    # ------------------------------------------------------------------

    def power_on(self):
        self.chip = model.Chip(self.orientations)
        self.number = 0
        self.accepted = []
        self.running = False
        self.bist = True
        self.tables = [False, False]
        self.drop_line = 0
        self.drop_pix = 0
        self.table_address = 0
        self.segment += 1
        self.previous = None
        self.since_previous = math.inf
        self.exact = False

    def _take(self):
        """Records of the centre line that the last line completed, with the
        column at which each closes in the stream of centre lines."""
        records = self.chip.take_records()
        centre = len(self.chip.completed_lines)
        for record in records:
            closes = COLUMNS if record.type == model.MARKER else min(record.column + record.length, COLUMNS)
            self.records.append({"value": record.value, "line": record.line, "type": record.type,
                                 "segment": self.segment, "flags": 0, "centre": centre,
                                 "position": centre * (COLUMNS + 1) + closes,
                                 "decides": self._decides(record) if self.level_bits else set()})

    def _decides(self, record):
        """Low level bits that decide a record: (channel, orientation, bit,
        value) for each bit below the response's shift which, forced to
        value in every column of the run, changes the record's peak or
        orientation."""
        if record.type == model.MARKER:
            return set()
        lead = self.chip.registers.lead
        channel = lead if record.type == model.LEADING else 1 - lead
        levels = self.chip.results()[-1].centre.levels[channel]
        decides = set()
        for orientation in range(len(levels)):
            for bit in range(3):
                for value in (0, 1):
                    peak = None
                    for x in range(record.column, record.column + record.length):
                        column = [level[x] for level in levels]
                        column[orientation] = column[orientation] | 1 << bit if value else column[orientation] & ~(1 << bit)
                        best, orient = model.best_level([[level] for level in column], 0)
                        if peak is None or best >> 3 > peak:
                            peak, peak_orient = best >> 3, orient
                    if (peak, peak_orient) != (record.peak, record.orient):
                        decides.add((channel, orientation, bit, value))
        return decides

    def check_level_bits(self, channels):
        """After mark_collisions: each low bit of each orientation's level,
        at 0 and at 1, decides some record that the bench checks exactly."""
        seen = set()
        for record in self.records:
            if not record["flags"]:
                seen |= record["decides"]
        missing = [(channel, orientation, bit, value) for channel in channels
                   for orientation in range(self.orientations) for bit in range(3) for value in (0, 1)
                   if (channel, orientation, bit, value) not in seen]
        if missing:
            raise ValueError(f"{self.name}: no exact record is decided by level bit (channel, orientation, bit,"
                             f" value) {missing[0]}, nor {len(missing) - 1} more")

    def cut(self, flags=FLAG_OPTIONAL):
        """The pipeline is cleared: records of centre lines that were still
        in it, or in the report FIFO, may be lost."""
        for record in self.records:
            if self.in_pipeline(record):
                record["flags"] |= flags

    def in_pipeline(self, record):
        """The last centre line completed in the model is still in the chip's
        pipeline: its last columns leave with the first of the next line."""
        return record["segment"] == self.segment and record["centre"] == len(self.chip.completed_lines)

    def loose(self, flags=FLAG_OPTIONAL):
        """Every record since the last check may be lost."""
        for record in self.records[self.checked:]:
            record["flags"] |= flags

    def _busy(self, ns):
        """An operation of the interpreter; it delays lines only on an idle link."""
        self.exact = False
        if self.link_idle:
            self.since_previous += ns

    # ------------------------------------------------------------------
    # Script words
    # ------------------------------------------------------------------

    def _ring(self, op, address, die=DUT, mask=0, value=0, argument=0):
        self.words.append(op << 56 | die << 54 | address << 46 | mask << 30 | value << 14 | argument)

    def wait(self, ns):
        self.words.append(OP_WAIT << 56 | int(ns))
        self._busy(ns)

    def sync_idle(self):
        self.words.append(OP_SYNC_IDLE << 56)
        self.exact = False
        self.link_idle = True

    def sync_pixel(self, seq, pixel):
        self.words.append(OP_SYNC_PIXEL << 56 | seq << 32 | pixel)

    def link_period(self, ns):
        self.words.append(OP_LINK_PERIOD << 56 | round(ns * 1000))
        self.link_ns = ns

    def write(self, address, value, die=DUT, posted=False):
        self._ring(OP_WRITE, address, die, 0, value, int(posted))
        self._busy(32 * RING_NS if posted else 44 * RING_NS)
        if die != DUT:
            return
        if address == CTRL:
            self.chip.write_register(CTRL, value)
            if self.bist:
                return
            self.running = bool(value & 1)
        elif address == CMD:
            if value & CMD_BIST:
                self._bist_start()
            if value & CMD_CORE:
                self.cut()
                self.chip.core_reset()
                self.lossy = True
            if value & CMD_RESTART:
                self.chip.request_restart()
        elif address == TAB_ADDR:
            self.table_address = value & 0x7FF
            self.chip.write_register(address, value)
        elif address in (TAB_DATA, TAB_FILL):
            if not self.bist:
                self.chip.write_register(address, value)
                if address == TAB_FILL:
                    self.tables[self.table_address >> 10] = True
        elif address in (DELAY, SHIFT, LEARN, CFAR_K, MIN_RESP):
            self.chip.write_register(address, value)

    def _bist_start(self):
        self.bist = True
        self.running = False
        self.tables = [False, False]
        self.chip.set_run(0)

    def read(self, address, expect, mask=0xFFFF, die=DUT, differs=False):
        self._ring(OP_READ, address, die, mask, expect & mask, int(differs))
        self._busy(40 * RING_NS)

    def poll(self, address, mask, value, timeout_us, die=DUT):
        self._ring(OP_POLL, address, die, mask, value, timeout_us)
        self._busy(40 * RING_NS)

    def reset_phase(self, seq, phase):
        """Core reset requested at a phase of the record on the port, after
        line seq, which must be a full line followed by a long gap."""
        self.words.append(OP_RESET_PHASE << 56 | seq << 32 | phase)
        self.exact = False
        self.lossy = True
        self.cut()
        self.chip.core_reset()

    def check_records(self):
        """All records so far have arrived, bar the ones that may be lost.
        The last three centre lines are still in the pipeline and left out."""
        due = [not self.in_pipeline(record) for record in self.records]
        self.checked = due.index(False) if False in due else len(due)
        assert all(due[:self.checked]) and not any(due[self.checked:])
        counts = [sum(1 for record in self.records[:self.checked] if record["type"] == kind) for kind in range(4)]
        for count in counts:
            assert count < 1 << 14
        self.words.append(OP_CHECK_RECORD << 56 | counts[3] << 42 | counts[2] << 28
                          | counts[1] << 14 | counts[0])

    def check_drop_rec(self, at_most=False):
        """DROP_REC equals the missing records that may be dropped, or is at
        most all missing records. The chip has already sent or dropped most
        records of the centre line still in its pipeline, which the bench
        counts only as far as it has received that line, so an exact check
        needs that line to hold no record that may be dropped
        (check_flight). Its marker is formed at its last column and cannot
        have left."""
        if not at_most:
            self.in_flight.append([record for record in self.records
                                   if self.in_pipeline(record) and record["type"] != model.MARKER])
        self.words.append(OP_DROP_REC << 56 | int(at_most))

    def check_flight(self):
        """After mark_collisions: no exact DROP_REC check leaves out a record
        that may be dropped."""
        for records in self.in_flight:
            counted = [record for record in records if record["flags"] & FLAG_COUNTED]
            if counted:
                raise ValueError(f"{self.name}: {len(counted)} records of line {counted[0]['line']} that may be"
                                 f" dropped are still in the pipeline at an exact DROP_REC check")

    def align(self, cycles):
        """The next ring frame starts a whole number of core cycles after a
        round 100 ns, so that its command lands at a chosen core phase."""
        self.words.append(OP_ALIGN << 56 | cycles)

    def window(self, seq, end=False):
        """Print the start or the end of the power window when line seq
        starts, which must be queued already."""
        self.words.append(OP_WINDOW << 56 | int(end) << 32 | seq)

    def window_end(self, seq):
        self.window(seq, end=True)

    def figure(self):
        self.words.append(OP_FIGURE << 56)

    # ------------------------------------------------------------------
    # Resets, BIST and set-up
    # ------------------------------------------------------------------

    def reset(self, low_ns=200, first_frame=False, first_line=False, gap_edge=False, lost_write=False,
              rpt_edge=model.RPT_FIRST_EDGE):
        """rst_n for low_ns; optionally a frame and a line right after it,
        and a write frame sent while rst_n is low, which must be lost. The
        line's first pixel comes on the second link edge after the link
        domain leaves reset, the first on which a line can start, or with
        gap_edge on the first, where it is taken as already running.
        rpt_clk must rise first on clk edge rpt_edge after the release."""
        row = self.new_row() if first_line else 0
        self.lossy = self.lossy or bool(self.records)
        self.cut()
        self.words.append(OP_RESET << 56 | row << 32 | rpt_edge << 20 | int(gap_edge) << 19
                          | int(lost_write) << 18 | int(first_line) << 17 | int(first_frame) << 16 | low_ns)
        self.power_on()
        self.link_idle = False
        if first_line and not gap_edge:
            # starts while BIST runs
            self.number += 1
            self.drop_line += 1

    def mark(self):
        self.words.append(OP_MARK << 56)

    def elapsed(self, least, most):
        """Core cycles since the last mark or release of rst_n."""
        self.words.append(OP_ELAPSED << 56 | most << 32 | least)

    def status_at(self, cycles, bits, mask=0x3):
        """STATUS read that lands on the core cycle this many cycles after
        the mark (the release of rst_n, or the landing of a placed BIST
        command), compared under mask with bits, bits 1:0 by default."""
        self.words.append(OP_STATUS_AT << 56 | mask << 40 | bits << 24 | cycles)
        self._busy(40 * RING_NS)

    def bist_edge(self, before):
        """STATUS on the last core cycle of BIST, or on its first cycle done."""
        if before:
            self.status_at(model.BIST_CYCLES - 1, BIST_RUNNING)
        else:
            self.status_at(model.BIST_CYCLES, BIST_DONE)

    def wait_bist(self, slack=0, failed=0):
        """BIST done, counted from the release of rst_n or the last mark,
        and clean or failing in exactly the macros of failed (bit i for
        STATUS bit 2 + i). slack covers the wait for a line in progress, and
        two poll steps cover the poll's own step and the read's return."""
        self.poll(STATUS, 0x0003, BIST_DONE, BIST_US)
        self._bist_result(slack, failed)

    def _bist_result(self, slack, failed):
        self.elapsed(model.BIST_CYCLES, model.BIST_CYCLES + 2 * poll_cycles() + slack)
        self.read(STATUS, BIST_DONE | failed << 2, 0x1FFF)
        self.bist = False

    def bist_timed(self, mode, failed=0, before=False):
        """BIST command from an idle chip, its end timed against the
        command frame: located to one poll step (coarse), the window halved
        (narrow), or required to come later than that window (filled, for a
        command sent right behind a fill of channel 1). An exact command is
        placed to land on a known core cycle, the mark, and STATUS is read
        on the last cycle of BIST, or on its first cycle done. Then as
        wait_bist."""
        self.words.append(OP_BIST_TIMED << 56 | mode)
        self._busy(model.BIST_CYCLES * CORE_NS)
        self._bist_start()
        if mode == BIST_EXACT:
            self.bist_edge(before)
            self.poll(STATUS, 0x0003, BIST_DONE, BIST_US)
        self._bist_result(0, failed)

    def fill(self, channel, gain, offset):
        self.write(TAB_ADDR, channel << 10)
        self.write(TAB_FILL, gain << 6 | offset)
        self.poll(STATUS, 1 << 12, 0, math.ceil((FILL_CYCLES * CORE_NS + 44 * RING_NS) / 1000))

    def setup(self, ctrl=0x1, delay=1, shift=3, learn=2, cfar_k=64, min_resp=64,
              gains=((530, 3), (500, 7))):
        """Tables, noise floor and detector settings, then run."""
        for channel, (gain, offset) in enumerate(gains):
            self.fill(channel, gain, offset)
        self.write(SHIFT, shift)
        self.write(LEARN, learn)
        self.write(CFAR_K, cfar_k)
        self.write(MIN_RESP, min_resp)
        self.write(DELAY, delay - 1)
        self.write(CTRL, ctrl)
        self.wait(100)

    def start(self, **settings):
        self.reset()
        self.wait_bist()
        self.read(ID, 0x6D00 | self.orientations)
        self.setup(**settings)

    # ------------------------------------------------------------------
    # Image
    # ------------------------------------------------------------------

    def new_row(self):
        row = self.rows
        self.rows += 1
        assert row < ROWS
        return row

    def pixel(self, row, column, channel):
        patch = self.patches.get(row, {}).get(column)
        if patch and patch[channel] is not None:
            return patch[channel]
        return background(self.seed, self.bases, row, column, channel)

    def add(self, row, column, channel, amount):
        """Raise one pixel of a future row above its background."""
        if not 0 <= column < 2048:
            return
        patch = self.patches.setdefault(row, {}).setdefault(column, [None, None])
        base = patch[channel] if patch[channel] is not None else background(self.seed, self.bases, row, column, channel)
        patch[channel] = min(max(base + amount, 0), 4095)

    def paint(self, row, column, channel, value):
        """Set one pixel of a future row."""
        patch = self.patches.setdefault(row, {}).setdefault(column, [None, None])
        patch[channel] = min(max(value, 0), 4095)

    def scratch(self, channel, row, column, rows, angle, amount=90, width=1):
        """A straight scratch from (row, column) over rows lines; angle 0 runs
        along the line, 90 across the lines."""
        if angle % 180 == 0:
            for step in range(rows):
                for offset in range(width):
                    self.add(row + offset, column + step, channel, amount)
            return
        slope = math.cos(math.radians(angle)) / math.sin(math.radians(angle))
        for step in range(rows):
            centre = column + slope * step
            first = math.floor(centre)
            for offset in range(width):
                self.add(row + step, first + offset, channel, amount)

    # ------------------------------------------------------------------
    # Lines
    # ------------------------------------------------------------------

    def _gap_after(self, pixels):
        """Time in ns after the last pixel of a line of pixels before the
        receiver surely accepts the next line, and the time before which it
        surely drops it."""
        if pixels >= COLUMNS:
            return -math.inf, -math.inf
        padding = (COLUMNS - pixels) * CORE_NS
        return padding + PAD_LATENCY_MAX_NS, padding + PAD_LATENCY_MIN_NS

    def line(self, row=None, length=COLUMNS, gap=1, cut_at=None, hold=False):
        """One line on the link, lnk_lval low for gap cycles after it.

        cut_at gives the pixels that reach the core before a link reset
        cuts the line; the rest of it is ignored by the receiver. A held
        line is queued on the link at once, and decided and fed to the model
        at release(), after the writes that land before it.
        """
        assert 1 <= gap < 4096
        row = self.new_row() if row is None else row
        self.words.append(OP_LINE << 56 | row << 40 | length << 28 | gap << 16)
        seq = self.lines
        self.lines += 1
        self.held.append((seq, row, length, gap, cut_at))
        self.link_idle = False
        if not hold:
            self.release()
        return seq

    def repeat(self, count, length=1, gap=1):
        """count more copies of a line, back to back on the link, of one row."""
        row = self.new_row()
        self.words.append(OP_LINE << 56 | row << 40 | length << 28 | gap << 16 | count - 1)
        for _ in range(count):
            self.held.append((self.lines, row, length, gap, None))
            self.lines += 1
        self.link_idle = False
        self.release()

    def release(self):
        """Decide and feed the held lines, in order."""
        for seq, row, length, gap, cut_at in self.held:
            self._arrive(seq, row, length, gap, cut_at)
        self.held = []

    def _arrive(self, seq, row, length, gap, cut_at):
        # drop decision, at the first pixel
        dropped = self.bist or not self.running
        if self.previous is not None and not dropped:
            accept_after, drop_before = self._gap_after(self.previous)
            delay = self.since_previous
            if self.exact and delay < drop_before - DECISION_MARGIN_NS:
                dropped = True
            elif delay < accept_after + DECISION_MARGIN_NS:
                raise ValueError(f"{self.name}: line {seq} starts {delay:.0f} ns or more after a {self.previous}-pixel"
                                 f" line, too near the end of its padding or not exactly known")
        if dropped:
            self.drop_line += 1
        else:
            assert all(self.tables), f"{self.name}: line {seq} with tables not loaded"
            pixels = cut_at if cut_at is not None else length
            dark = [self.pixel(row, column, 0) for column in range(pixels)]
            scat = [self.pixel(row, column, 1) for column in range(pixels)]
            self.chip.feed_line(self.number, dark, scat)
            self._take()
            self.accepted.append(self.number)
            self.drop_pix += max(pixels - COLUMNS, 0)
            self.previous = min(pixels, COLUMNS)
        self.number = (self.number + 1) & 0x3FFF

        # the next line counts from this one's last pixel
        if not dropped:
            self.since_previous = (length - min(pixels, length) + gap + 1) * self.link_ns
        elif self.previous is not None:
            self.since_previous += (length + gap) * self.link_ns
        self.exact = True

    def blank(self, count, gap=1):
        for _ in range(count):
            self.line(gap=gap)

    # ------------------------------------------------------------------
    # Output
    # ------------------------------------------------------------------

    def finish(self, tail=5, end=True):
        """Blank lines to flush the pipeline, counters, final record check."""
        self.blank(tail)
        self.sync_idle()
        self.cut()
        self.check_records()
        self.read(LINE, self.accepted[-1] if self.accepted else 0)
        self.read(DROP_LINE, self.drop_line)
        self.read(DROP_PIX, self.drop_pix)
        self.check_drop_rec(at_most=self.lossy)
        if end:
            self.words.append(OP_END << 56)

    def summary(self):
        counts = [sum(1 for record in self.records if record["type"] == kind) for kind in range(4)]
        optional = sum(1 for record in self.records if record["flags"] & FLAG_OPTIONAL)
        lines = self.lines
        return (f"{self.name:15s} {lines:4d} lines, records: {counts[0]} marker, {counts[1]} leading,"
                f" {counts[2]} trailing, {counts[3]} coincident, {optional} optional")

    def mark_collisions(self):
        """Records that the record unit may drop, and counts in DROP_REC.

        Coincident and leading records close at least two columns apart and
        move ahead of trailing ones, so only a trailing record can find its
        waiting place full while the report FIFO has room: one that follows
        another within 16 columns with higher-priority records closing
        around them. A record is also at risk where the FIFO could be nearly
        full, from a run of the record unit at one column a cycle.
        """
        for segment in sorted({record["segment"] for record in self.records}):
            records = sorted((record for record in self.records if record["segment"] == segment),
                             key=lambda record: (record["position"], -record["type"]))
            trailing = [record for record in records if record["type"] == model.TRAILING]
            ahead = [record["position"] for record in records if record["type"] in (model.LEADING, model.COINCIDENT)]
            for before, after in zip(trailing, trailing[1:]):
                if after["position"] - before["position"] <= 16 and any(
                        before["position"] - 8 <= position <= after["position"] + 8 for position in ahead):
                    after["flags"] |= FLAG_OPTIONAL | FLAG_COUNTED

            # FIFO drained every six cycles, filled one record a cycle
            waiting = []
            fifo = 0
            cycle = None
            for record in records:
                position = record["position"]
                while cycle is not None and cycle < position:
                    if waiting and fifo < 16:
                        waiting.pop(0)
                        fifo += 1
                    if cycle % 6 == 0 and fifo:
                        fifo -= 1
                    cycle += 1
                cycle = position if cycle is None else cycle
                if fifo + len(waiting) >= 10:
                    record["flags"] |= FLAG_OPTIONAL | FLAG_COUNTED
                waiting.append(record)

    def write_files(self, folder):
        heading = f"// Generated by {' '.join([GENERATOR] + period_options())} from the reference model; do not edit\n"
        with open(folder / f"{self.name}.script.hex", "w") as out:
            out.write(heading)
            for word in self.words:
                out.write(f"{word:016x}\n")
        with open(folder / f"{self.name}.patch.hex", "w") as out:
            out.write(heading)
            for row in sorted(self.patches):
                for column in sorted(self.patches[row]):
                    dark, scat = self.patches[row][column]
                    word = (row << 40 | column << 28 | int(dark is not None) << 25 | int(scat is not None) << 24
                            | (dark or 0) << 12 | (scat or 0))
                    out.write(f"{word:014x}\n")
            out.write(f"{0xFFFF << 40:014x}\n")
        with open(folder / f"{self.name}.expect.hex", "w") as out:
            out.write(heading)
            for record in self.records:
                out.write(f"{record['flags'] << 48 | record['value']:013x}\n")
            out.write(f"{0xF << 48:013x}\n")

    # ------------------------------------------------------------------
    # Questions about the expected records
    # ------------------------------------------------------------------

    def late_hits(self, column):
        """Channels with a hit past column in the centre line completed last."""
        centre = self.chip.results()[-1].centre
        return {channel for channel in range(2) if centre and any(centre.hits[channel][column:])}

    def of_type(self, kind, lines=None):
        return [record for record in self.records if record["type"] == kind
                and (lines is None or record["line"] in lines)]


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def warm_up(case, count=8):
    """Lines until the window holds learned lines."""
    case.blank(count)


def run_ring(orientations):
    """Four chained dies: each written in both orders and read back."""
    case = Case("ring", orientations, watchdog_us=1500)
    case.reset(first_frame=True)
    case.wait_bist()
    case.read(ID, 0x6D00 | orientations)

    # reset values, then field widths
    for address, value in ((CTRL, 0), (DELAY, 0), (SHIFT, 4), (LEARN, 0x10), (CFAR_K, 0x40),
                           (MIN_RESP, 0x40), (LINE, 0), (DROP_LINE, 0), (DROP_PIX, 0), (DROP_REC, 0),
                           (TAB_ADDR, 0), (CMD, 0)):
        case.read(address, value)
    for address, width in ((DELAY, 0x3F), (SHIFT, 0x7), (LEARN, 0x3FF), (CFAR_K, 0xFF), (MIN_RESP, 0x7FF),
                           (TAB_ADDR, 0x7FF)):
        case.write(address, 0xFFFF)
        case.read(address, width)
    case.write(CTRL, 0xFFFE)
    case.read(CTRL, 0x003E)
    case.write(CTRL, 0)
    case.write(ID, 0xFFFF)
    case.read(ID, 0x6D00 | orientations)
    case.write(0x20, 0x1234)
    case.read(0x20, 0)
    case.read(0xFF, 0)

    # every bit of every lane of a table word, by fill and by column writes
    for channel in (0, 1):
        for value in (0xFFFF, 0x0000, 0xA5C3):
            case.fill(channel, value >> 6, value & 0x3F)
            for lane in range(4):
                case.write(TAB_ADDR, channel << 10 | 8 + lane)
                case.read(TAB_DATA, value)
        values = [0x1E2D ^ channel * 0x0F0F ^ lane * 0x3C5A for lane in range(4)]
        case.write(TAB_ADDR, channel << 10 | 12)
        for value in values:
            case.write(TAB_DATA, value)
        case.read(TAB_ADDR, channel << 10 | 16)
        for lane, value in enumerate(values):
            case.write(TAB_ADDR, channel << 10 | 12 + lane)
            case.read(TAB_DATA, value)
        case.write(TAB_ADDR, channel << 10 | 11)
        case.read(TAB_DATA, 0xA5C3)
        case.write(TAB_ADDR, channel << 10 | 16)
        case.read(TAB_DATA, 0xA5C3)

    # a different value in each die, in both orders; back-to-back frames
    for order, base in (((0, 1, 2, 3), 0x100), ((3, 2, 1, 0), 0x500)):
        for die in order:
            case.write(MIN_RESP, base + 0x11 * die, die=die, posted=True)
        for die in range(4):
            case.read(MIN_RESP, base + 0x11 * die, die=die)
        for die in reversed(range(4)):
            case.read(MIN_RESP, base + 0x11 * die, die=die)
    case.write(MIN_RESP, 0x40)
    case.read(ID, 0x6D00 | orientations)
    case.words.append(OP_END << 56)
    return case


def near_ties(case):
    """Eleven lines of blocks, from a statistics restart on. Three bright
    lines raise the learned deviation, so that a step of one pixel count
    moves a whitened value by less than one, and from the fifth line on
    every pixel is set to whiten to a chosen value against the statistics
    that the model has learned for its column. The blocks whiten to zero but
    for a pattern about a centre pixel of the eighth line: two clamped
    pixels, three columns right of it and three lines below, give both
    filters the same level there and make its column the first peak of the
    run, the centre pixel sets the low bits of that level, and one pixel
    beside each filter's line makes the levels differ (TIE_PATTERNS)."""
    first = case.rows
    centre = first + 7
    blocks = [(channel, middle, TIE_PATTERNS[index % len(TIE_PATTERNS)])
              for channel in (0, 1) for index, middle in enumerate(range(24, COLUMNS - 24, 40))]
    for row in range(first, first + 11):
        for channel, middle, (common, along, across) in blocks:
            targets = {(centre, middle + 3): 511, (centre + 3, middle): 511, (centre, middle): common,
                       (centre + 1, middle + 2): along, (centre + 3, middle + 1): across}
            for column in range(middle - 19, middle + 20):
                flat = case.bases[channel] + (column >> 4)
                if row == first:
                    raw = flat
                elif row < first + 4:
                    raw = flat + 650
                else:
                    raw = whitening_to(case, channel, column, targets.get((row, column), 0))
                case.paint(row, column, channel, raw)
        case.line()


def whitening_to(case, channel, column, target):
    """Raw pixel that the column's learned statistics whiten to target."""
    mean = case.chip.mean[channel][column]
    deviation = case.chip.deviation[channel][column]
    gain, offset = case.chip.gain[channel][column]
    low, high = 0, 4095
    while low < high:
        middle = (low + high) // 2
        if model.whiten(mean, deviation, model.correct(middle, gain, offset)) < target:
            low = middle + 1
        else:
            high = middle
    if model.whiten(mean, deviation, model.correct(low, gain, offset)) != target:
        raise ValueError(f"no pixel of channel {channel} column {column} whitens to {target}")
    return low


def run_records(orientations):
    """One defect in both channels D lines apart, one leading only, one
    trailing only, then near ties of the two orientations in both channels;
    the exact record list."""
    delay = 5
    case = Case("records", orientations, seed=7, watchdog_us=2500)
    case.start(ctrl=0x1 | 0x4 | 0x8 | 0x20, delay=delay, min_resp=200)
    warm_up(case)
    first = case.rows
    case.scratch(0, first + 2, 200, 12, 0, amount=120)
    case.scratch(1, first + 2 + delay, 200, 12, 0, amount=120)
    case.scratch(0, first + 4, 520, 10, 0, amount=120)
    case.scratch(1, first + 6, 800, 10, 0, amount=120)
    case.blank(delay + 8)

    # Near ties of the two orientations, from a statistics restart up to the
    # next, which keeps the return to the background image quiet. A tie's
    # level of about 1,024 gives a response of 128, so MIN_RESP is lowered
    # for them.
    ties = case.rows
    case.level_bits = True
    case.sync_idle()
    case.write(MIN_RESP, 64)
    case.write(CMD, CMD_RESTART)
    near_ties(case)
    case.sync_idle()
    case.write(MIN_RESP, 200)
    case.write(CMD, CMD_RESTART)
    case.blank(8)
    case.finish()

    # the list must show what the run is about
    def columns(kind):
        return [record["value"] >> 20 & 0x3FF for record in case.of_type(kind, range(ties))]
    assert columns(model.COINCIDENT) and all(195 <= column <= 215 for column in columns(model.COINCIDENT))
    assert any(515 <= column <= 530 for column in columns(model.LEADING))
    assert any(195 <= column <= 215 for column in columns(model.LEADING))
    assert any(795 <= column <= 810 for column in columns(model.TRAILING))
    assert any(195 <= column <= 215 for column in columns(model.TRAILING))
    assert not any(column >= 780 for column in columns(model.LEADING))
    assert not any(500 <= column < 780 for column in columns(model.TRAILING))
    return case


def heavy_scratches(case, first, rows, spacing=9, amount=110, every=8):
    """Many short scratches at several angles in both channels, some shared,
    laid afresh in bands of a few lines (every) so that the noise floor
    cannot learn them."""
    state = case.seed * 7919 + first
    for band in range(first, first + rows, every):
        column = 4 + (band & 7)
        while column < COLUMNS - 4:
            state = (state * 1103515245 + 12345) & 0x7FFFFFFF
            angle = (90, 90, 45, 135, 60, 120, 0, 90)[state >> 8 & 7]
            channels = ((0,), (1,), (0, 1), (0, 1))[state >> 12 & 3]
            length = min(every, first + rows - band) if angle else 10
            for channel in channels:
                case.scratch(channel, band, column, length, angle, amount + (state >> 16 & 31))
            column += spacing + (state >> 20 & 3)


def faint_dots(case, channel, first, rows, state):
    """Dots of 30 to 79 with a weaker diagonal neighbour, every four lines."""
    for band in range(first, first + rows, 4):
        column = 12 + (band & 3)
        while column < COLUMNS - 12:
            state = (state * 1103515245 + 12345) & 0x7FFFFFFF
            case.add(band, column, channel, 30 + (state >> 8) % 50)
            case.add(band + 1, column + 1, channel, (state >> 16) % 30)
            column += 14 + (state >> 24 & 7)


def short_verticals(case, channel, first, rows, columns, length=6, every=12, amount=100):
    """Short scratches across the lines, laid afresh every few lines."""
    for row in range(first, first + rows, every):
        for column in columns:
            case.scratch(channel, row, column + (row // every) % 3, length, 90, amount)


def run_workload(orientations):
    """Both channels at full link rate over a heavily scratched image, the
    report port saturated; records may be dropped, and DROP_REC counts
    every one that is missing."""
    case = Case("workload", orientations, seed=3, watchdog_us=2500)
    case.start(ctrl=0x1 | 0x4 | 0x10, delay=8, learn=1, cfar_k=28, min_resp=80)
    warm_up(case)
    first = case.rows
    heavy_scratches(case, first, 28, spacing=7)
    start = case.lines + 4
    case.blank(28)
    end = case.lines
    case.blank(8)
    case.window(start)
    case.window_end(end)
    last = case.accepted[-1]
    assert not [record for record in case.records if record["line"] > last - 4], "tail must be quiet"
    case.loose(FLAG_OPTIONAL | FLAG_COUNTED)
    case.sync_idle()
    case.check_records()
    case.check_drop_rec()
    case.finish(tail=0)
    return case


def run_rate(orientations):
    """One-cycle gaps at a link clock of 1,024/1,025 core periods (8.503 ns
    at 8.511 ns): a line every 1,024.0 core cycles, no drop, and the mean
    spacing of the line markers."""
    case = Case("rate", orientations, seed=5, watchdog_us=2500)
    case.link_period(round(CORE_NS * COLUMNS / (COLUMNS + 1), 3))
    case.start(ctrl=0x1 | 0x4 | 0x8, delay=3, shift=6, min_resp=150)
    warm_up(case)
    first = case.rows
    short_verticals(case, 0, first, 30, (100, 430, 777))
    short_verticals(case, 1, first + 3, 30, (101, 431, 778))
    case.scratch(0, first + 12, 600, 20, 0)
    for _ in range(14):
        case.line()
    restart = case.line()
    case.sync_pixel(restart, 300)
    case.write(CMD, CMD_RESTART, posted=True)
    case.blank(22)
    case.sync_idle()
    case.figure()
    case.finish(tail=0)
    assert case.drop_line == 0 and case.drop_pix == 0
    return case


def run_restart(orientations):
    """Statistics restarts requested in mid-line at full link rate: every
    column restarts learning from the same line, so every scratch that
    follows the restart is seen alike in both channels. The request lands
    1,700 to 2,300 ns after it is sent, and the last one is sent late in the
    line, but early enough to land before the next line starts."""
    case = Case("restart", orientations, seed=11, watchdog_us=2500)
    case.start(ctrl=0x1 | 0x4, delay=2, learn=3, cfar_k=20, min_resp=150)
    warm_up(case, 10)
    for pixel in (300, 5, late_restart_pixel()):
        seq = case.line()
        case.line(hold=True)
        case.sync_pixel(seq, pixel)
        case.write(CMD, CMD_RESTART, posted=True)
        case.release()
        first = case.rows
        for column in range(0, COLUMNS, 4):
            case.scratch(0, first + 5, column, 6, 90, amount=70 + column % 50)
            case.scratch(1, first + 5, column + 2, 6, 90, amount=70 + column % 40)
        case.blank(14)
    case.finish()
    assert len(case.of_type(model.LEADING)) > 500
    return case


def run_lines(orientations):
    """Short and long lines: 990 and 900 pixels at gaps of 1, 4 and 20
    cycles, 1,000 pixels at the minimum gap, 500 pixels followed 20 ns after
    its last pixel, 1,100 pixels; and lines that start after the padding."""
    case = Case("lines", orientations, seed=13, watchdog_us=3000)
    case.start(ctrl=0x1 | 0x4 | 0x8, delay=4, shift=6, min_resp=150)
    first = case.rows
    short_verticals(case, 0, first + 8, 84, (880, 903, 950, 985, 998, 1012))
    short_verticals(case, 1, first + 8, 84, (890, 930, 968, 990, 1004, 1018))
    case.scratch(0, first + 20, 860, 40, 45, amount=100)
    case.scratch(0, first + 60, 20, 20, 135, amount=110)
    case.scratch(1, first + 61, 23, 20, 135, amount=110)
    case.scratch(0, first + 60, 500, 20, 90, amount=110)
    case.scratch(1, first + 62, 501, 20, 90, amount=110)
    warm_up(case)
    for length in (990, 900):
        for gap in (1, 4, 20):
            case.line(length=length, gap=gap)
            case.line()
            case.line()

    # Gaps of 800 and 2,000 ns, which end after the padding
    case.line(length=990, gap=round(800 / LINK_NS))
    case.line()
    case.line(length=900, gap=round(2000 / LINK_NS))
    case.line()
    case.line(length=1000, gap=1)
    case.blank(3)
    case.line(length=500, gap=1)
    case.line()
    case.line()
    case.line(length=1100, gap=1)
    case.line()
    case.blank(4)

    # Settings written in mid-line reach each unit at its next line start. A
    # threshold that stops every hit lands while a centre line with hits in
    # both channels past column 560 is in the detector, and the old one comes
    # back while the next such line is.
    for address, kill, restore in ((MIN_RESP, 2047, 150), (CFAR_K, 255, 64)):
        for step in (kill, restore):
            while True:
                seq = case.line()
                if step == restore or case.late_hits(560) == {0, 1}:
                    break
            case.sync_pixel(seq, 300)
            case.write(address, step, posted=True)
        case.line()
        assert case.late_hits(560) == {0, 1}, "no hits to bring back"
    for address, value in ((CTRL, 0x1 | 0x8 | 0x30), (DELAY, 0), (CTRL, 0x1 | 0x2 | 0x4 | 0x8),
                           (CTRL, 0x1 | 0x4 | 0x8), (DELAY, 3)):
        seq = case.line()
        case.sync_pixel(seq, 300)
        case.write(address, value, posted=True)
        case.line()
    case.blank(4)
    case.finish()
    assert case.drop_pix == 76 and case.drop_line == 8
    return case


def run_lead_change(orientations):
    """Leading channel and D changed while running, at D = 1 and D = 64: no
    coincident record from a channel matched against its own hits, and none
    for D lines after a change of D."""
    case = Case("lead_change", orientations, seed=17, watchdog_us=4500)
    case.start(ctrl=0x1 | 0x4, delay=1, shift=6, min_resp=150)
    warm_up(case)

    # D = 1: a scratch in dark only across the change of leading channel
    first = case.rows
    case.scratch(0, first + 4, 300, 8, 90)
    case.blank(8)
    case.sync_idle()
    switch_one = case.accepted[-1]
    case.write(CTRL, 0x1 | 0x2 | 0x4)
    case.blank(10)

    # D from 4 to 2 across a scratch in both channels
    case.sync_idle()
    case.write(CTRL, 0x1 | 0x4)
    case.write(DELAY, 3)
    first = case.rows
    case.scratch(0, first + 2, 500, 12, 90)
    case.scratch(1, first + 2, 501, 12, 90)
    case.blank(9)
    case.sync_idle()
    switch_delay = case.accepted[-1]
    case.write(DELAY, 1)
    case.blank(12)

    # D = 64: a match 64 lines apart, then scatter leads while dark repeats
    # a scratch of 64 lines before
    case.sync_idle()
    case.write(DELAY, 63)
    first = case.rows
    case.scratch(0, first + 2, 400, 6, 90)
    case.scratch(1, first + 66, 401, 6, 90)
    case.scratch(0, first + 12, 700, 6, 90)
    case.scratch(0, first + 76, 701, 6, 90)
    case.blank(74)
    case.sync_idle()
    switch_two = case.accepted[-1]
    case.write(CTRL, 0x1 | 0x2 | 0x4)
    case.blank(16)
    case.finish()

    coincident = case.of_type(model.COINCIDENT)
    trailing_columns = [record["value"] >> 20 & 0x3FF for record in coincident]
    assert any(395 <= column <= 405 for column in trailing_columns), "no match at D = 64"
    assert any(495 <= column <= 505 for column in trailing_columns), "no match at D = 2"
    assert not any(290 <= column <= 310 or 690 <= column <= 710 for column in trailing_columns)
    assert case.of_type(model.TRAILING, range(switch_two, switch_two + 12))
    assert case.of_type(model.TRAILING, range(switch_one - 3, switch_one + 6))
    return case


def run_drop_numbering(orientations):
    """D = 20 with a dropped line between a leading-channel defect and its
    match; the stale slot of the dropped line must not match."""
    delay = 20
    case = Case("drop_numbering", orientations, seed=19, watchdog_us=3500)
    case.start(ctrl=0x1 | 0x4, delay=delay, min_resp=150)
    warm_up(case)
    first = case.rows
    dropped = first + 66
    case.scratch(0, dropped - 64, 600, 12, 0, amount=120)
    case.scratch(1, dropped + delay, 600, 12, 0, amount=120)
    case.scratch(0, dropped - 6, 300, 12, 0, amount=120)
    case.scratch(1, dropped - 6 + delay, 300, 12, 0, amount=120)
    case.blank(dropped - first - 1)
    case.line(length=1000, gap=1)
    lost = case.number
    case.line()
    assert lost == dropped and case.drop_line == 1
    case.blank(delay + 6)

    # Line numbers through 1,024 and round the 14-bit wrap: a one-pixel line
    # is padded for 1,023 core cycles, and one-pixel lines that start in that
    # time are dropped, two link cycles each.
    burst = 420
    target = 0x3FFF - 24
    while case.number < target:
        case.sync_idle()
        case.wait(10000 if case.previous < COLUMNS else 1000)
        case.line(length=1)
        case.repeat(min(burst, target - case.number))
    case.sync_idle()
    case.wait(10000)
    wrap = case.rows
    case.scratch(0, wrap + 12, 700, 12, 0, amount=120)
    case.scratch(1, wrap + 12 + delay, 700, 12, 0, amount=120)
    case.blank(12 + delay + 8)
    case.finish()

    coincident = case.of_type(model.COINCIDENT)
    columns = [record["value"] >> 20 & 0x3FF for record in coincident]
    assert all(290 <= column <= 320 or 690 <= column <= 720 for column in columns)
    assert any(record["line"] == dropped - 6 + delay for record in coincident)
    assert any(record["line"] < 64 and 690 <= record["value"] >> 20 & 0x3FF <= 720 for record in coincident)
    return case


def run_soft_reset(orientations):
    """Core reset requested at each of the six core-cycle phases of a record
    with the port saturated; every received record is whole and matches."""
    case = Case("soft_reset", orientations, seed=23, watchdog_us=4000)
    case.start(ctrl=0x1 | 0x4, delay=4, learn=1, cfar_k=24, min_resp=80)
    first = case.rows

    # One band for each phase of nine lines, so that every reset window sees
    # the same image. A band starts in the fourth line of a phase and ends in
    # the third of the next, whose restart line holds its tail, and the first
    # restart line gets a short band of its own. With bands of eight lines
    # the fourth window met the first line of a band, and at two
    # orientations its port ran dry.
    heavy_scratches(case, first, 3, spacing=5, every=9)
    heavy_scratches(case, first + 3, 6 * 9, spacing=5, every=9)
    for phase in range(6):
        case.blank(8)
        seq = case.line(gap=300)
        case.reset_phase(seq, phase)
    case.blank(8)
    case.sync_idle()
    case.loose()
    case.check_records()
    case.check_drop_rec(at_most=True)

    # light lines after the last reset, checked exactly
    case.sync_idle()
    case.write(CMD, CMD_CORE)
    case.wait(SOFT_RESET_NS)
    first = case.rows
    case.scratch(0, first + 8, 250, 10, 90)
    case.scratch(1, first + 9, 251, 10, 90)
    case.blank(20)
    case.finish()
    return case


def run_bist(orientations):
    """BIST after reset and by command, started in mid-line and during a
    fill; table contents lost after it, and the chip set up again with low
    thresholds. Later BIST runs find the macro faults that the run's
    +sram_fault plusarg injects, locate the end of an idle BIST to a few
    ring cycles, or to one where a short core period leaves little of the
    fill, and show that a BIST commanded right behind a fill of channel 1
    ends after that. Each narrowing run beyond the release's three adds one
    BIST to the watchdog."""
    narrowings = bist_narrowings()
    extra_us = 100 * math.ceil((narrowings - BIST_NARROWINGS) * model.BIST_CYCLES * CORE_NS / 100000)
    case = Case("bist", orientations, seed=29, watchdog_us=3000 + extra_us)
    case.start(ctrl=0x1 | 0x4 | 0x8, delay=2, shift=6, min_resp=150)

    # table access: advance, wrap within the channel, read without advance
    case.write(TAB_ADDR, 0x3FE)
    for value in (0x8123, 0x8456, 0x8789):
        case.write(TAB_DATA, value)
    case.read(TAB_ADDR, 0x001)
    case.write(TAB_ADDR, 0x3FF)
    case.read(TAB_DATA, 0x8456)
    case.read(TAB_DATA, 0x8456)
    case.read(TAB_ADDR, 0x3FF)
    case.write(TAB_ADDR, 0x405)
    case.write(TAB_DATA, 0x7A05)
    case.write(TAB_ADDR, 0x405)
    case.read(TAB_DATA, 0x7A05)
    case.read(TAB_ADDR, 0x405)

    # the filled values back, so that a fill in mid-line changes nothing
    case.write(TAB_ADDR, 0x3FE)
    for _ in range(3):
        case.write(TAB_DATA, 530 << 6 | 3)
    case.write(TAB_ADDR, 0x405)
    case.write(TAB_DATA, 500 << 6 | 7)

    first = case.rows
    case.scratch(0, first + 9, 1015, 10, 90)
    case.scratch(1, first + 9, 3, 10, 90)
    case.scratch(0, first + 9, 400, 10, 90)
    warm_up(case, 20)

    # BIST in mid-line during a fill, a run write and lines while it runs
    seq = case.line()
    case.line(hold=True)
    case.line(hold=True)
    case.sync_pixel(seq, 300)
    case.write(TAB_ADDR, 0x400)
    case.write(TAB_FILL, 500 << 6 | 7, posted=True)
    case.write(CMD, CMD_BIST)
    case.mark()
    case.release()
    case.read(STATUS, 0x0002, 0x0002)
    case.write(CTRL, 0x1 | 0x4 | 0x8)
    case.chip.write_register(CTRL, 0x4 | 0x8)
    case.sync_idle()
    case.line()
    case.sync_idle()
    case.wait_bist(slack=COLUMNS + 200)
    case.read(CTRL, 0x0000, 0x0001)
    for channel, value in ((0, 530 << 6 | 3), (1, 500 << 6 | 7)):
        for column in (0, 1, 2, 3, 5, 509, 682, 1021, 1022, 1023):
            case.write(TAB_ADDR, channel << 10 | column)
            case.read(TAB_DATA, value, differs=True)

    # set up again with low thresholds; faint dots in channel 0 give
    # responses whose orientations lie within a few counts of each other
    case.setup(ctrl=0x1 | 0x4 | 0x8, delay=2, shift=6, cfar_k=40, min_resp=20)
    first = case.rows
    case.scratch(0, first + 9, 700, 10, 90)
    case.scratch(1, first + 10, 701, 10, 90)
    faint_dots(case, 0, first + 4, 20, FAINT_SEED)
    warm_up(case, 32)

    # The tail is held free of hits, so that the centre line left in the
    # pipeline at the exact DROP_REC check holds no record that the port may
    # already have dropped
    case.sync_idle()
    case.write(MIN_RESP, 2047)
    case.finish(end=False)

    # Macro faults of the run's plusargs, in two sets that appear at the
    # third and the fourth BIST and stay. The end of these idle BIST runs is
    # located to a ring cycle or a few after the command, and a BIST commanded in
    # the frame after a fill of channel 1 must end later, because entry
    # waits for the fill.
    both = FAULTS_THIRD | FAULTS_FOURTH
    case.bist_timed(BIST_COARSE, FAULTS_THIRD)
    for _ in range(narrowings):
        case.bist_timed(BIST_NARROW, both)
    case.write(TAB_ADDR, 1 << 10)
    case.write(TAB_FILL, 500 << 6 | 7, posted=True)
    case.bist_timed(BIST_FILLED, both)

    # BIST length to the core cycle, from a command placed on a known cycle
    for before in (True, False):
        case.bist_timed(BIST_EXACT, both, before)
    case.words.append(OP_END << 56)
    return case


def run_resets(orientations, cut=None):
    """Core and link soft resets alone and together, in mid-traffic, with an
    access at the first moment the specification allows after each; a link
    reset that cuts a line."""
    case = Case("resets", orientations, seed=31, watchdog_us=3000)
    case.start(ctrl=0x1 | 0x4 | 0x8, delay=2, shift=6, min_resp=150)
    first = case.rows
    case.scratch(0, first + 9, 320, 8, 90)
    case.scratch(1, first + 10, 321, 8, 90)
    warm_up(case, 14)

    # core reset between lines, a frame at the minimum spacing, a line at
    # the end of the reset's bound
    seq = case.line(gap=400)
    case.sync_pixel(seq, 1024)
    case.write(CMD, CMD_CORE, posted=True)
    case.read(LINE, case.accepted[-1])
    case.sync_idle()
    case.read(DROP_LINE, case.drop_line)
    case.wait(SOFT_RESET_NS)
    first = case.rows
    case.scratch(0, first + 9, 640, 8, 90)
    case.scratch(1, first + 10, 641, 8, 90)
    warm_up(case, 14)

    # link reset alone between lines
    case.sync_idle()
    case.write(CMD, CMD_LINK)
    case.wait(SOFT_RESET_NS)
    warm_up(case, 4)

    # both together between lines
    seq = case.line(gap=400)
    case.sync_pixel(seq, 1024)
    case.write(CMD, CMD_CORE | CMD_LINK)
    case.wait(SOFT_RESET_NS)
    warm_up(case, 10)

    # Link resets in mid-line, one core cycle apart against the pair slot: the
    # rest of the line is ignored, the core pads the cut line, a line during
    # the padding is dropped
    cut_at = cut_pixel() if cut is None else cut
    for cycles in range(4):
        seq = case.line(length=CUT_LENGTH, gap=1, cut_at=cut_at)
        case.line()
        case.sync_pixel(seq, CUT_SYNC_PIXEL)
        case.align(cycles)
        case.write(CMD, CMD_LINK)
        case.write(CMD, CMD_RESTART)
        first = case.rows
        case.scratch(0, first + 8, 900 - 200 * cycles, 8, 90)
        case.scratch(1, first + 9, 901 - 200 * cycles, 8, 90)
        warm_up(case, 14)
    case.finish()
    return case


def run_chip_reset(orientations):
    """rst_n at its minimum length with a frame and a line in the first
    cycle after it, in mid-traffic with a frame that must be lost, and
    together with both soft resets."""
    case = Case("chip_reset", orientations, seed=37, watchdog_us=3500)
    case.reset(first_frame=True, first_line=True)
    case.bist_edge(before=True)
    case.wait_bist()
    case.read(DROP_LINE, 1)
    case.read(LINE, 0)
    case.read(ID, 0x6D00 | orientations)
    case.setup(ctrl=0x1 | 0x4 | 0x8, delay=2, shift=6, min_resp=150)
    first = case.rows
    case.scratch(0, first + 9, 100, 10, 90)
    case.scratch(1, first + 10, 101, 10, 90)
    warm_up(case, 14)
    case.sync_idle()
    case.check_records()

    # in mid-traffic, near the end of a line, with a write that is lost
    seq = case.line()
    case.line(gap=1)
    case.sync_pixel(seq + 1, 1000)
    case.loose()
    case.reset(low_ns=2400, lost_write=True)
    case.sync_idle()
    case.bist_edge(before=False)
    case.wait_bist()
    for address, value in ((LEARN, 0x10), (CTRL, 0), (LINE, 0), (DROP_LINE, 0), (DROP_REC, 0)):
        case.read(address, value)
    case.setup(ctrl=0x1 | 0x4 | 0x8, delay=2, shift=6, min_resp=150)
    first = case.rows
    case.scratch(0, first + 9, 500, 10, 90)
    case.scratch(1, first + 10, 501, 10, 90)
    warm_up(case, 14)

    # together with both soft resets: rst_n comes once the frame has left
    # the design and while the command can still be landing
    case.sync_idle()
    case.write(CMD, CMD_CORE | CMD_LINK, posted=True)
    case.wait(250)
    case.reset(first_line=True, gap_edge=True)
    case.wait_bist()
    case.read(DROP_LINE, 0)
    case.setup(ctrl=0x1 | 0x4 | 0x8, delay=2, shift=6, min_resp=150)
    first = case.rows
    case.scratch(0, first + 9, 900, 10, 90)
    case.scratch(1, first + 10, 901, 10, 90)
    warm_up(case, 14)
    case.finish()
    return case


# ----------------------------------------------------------------------------
# Runs that must fail
# ----------------------------------------------------------------------------

def bad_cases(orientations):
    """Each moves one figure that the bench checks to the core cycle by one
    cycle; the bench must fail every one (make -C tests/cases bad)."""
    cases = []
    for name, cycles, bits in (("bist_early", model.BIST_CYCLES - 1, BIST_DONE),
                               ("bist_late", model.BIST_CYCLES, BIST_RUNNING)):
        case = Case(name, orientations, watchdog_us=400)
        case.reset()
        case.status_at(cycles, bits)
        cases.append(case)

    # At other periods than the release's, the read on the last BIST cycle
    # after a placed command compares the running bit alone. Its message then
    # differs from bist_early's, whose read lands on the same cycle after
    # rst_n, and the release's folder keeps its files.
    case = Case("bist_command_early", orientations, watchdog_us=800)
    case.reset()
    case.wait_bist()
    case.words.append(OP_BIST_TIMED << 56 | BIST_EXACT)
    if period_options():
        case.status_at(model.BIST_CYCLES - 1, 0, BIST_RUNNING)
    else:
        case.status_at(model.BIST_CYCLES - 1, BIST_DONE)
    cases.append(case)

    for name, edge in (("rpt_early", model.RPT_FIRST_EDGE - 1), ("rpt_late", model.RPT_FIRST_EDGE + 1)):
        case = Case(name, orientations, watchdog_us=100)
        case.reset(rpt_edge=edge)
        case.wait(1000)
        cases.append(case)

    for case in cases:
        case.words.append(OP_END << 56)
    return cases


def main(argv=None):
    parser = argparse.ArgumentParser(description="bench vectors from the reference model")
    parser.add_argument("-n", "--orientations", type=int, default=default_orientations())
    parser.add_argument("--core-ns", type=float, default=RELEASE_CORE_NS, help="clk period")
    parser.add_argument("--link-ns", type=float, default=RELEASE_LINK_NS, help="lnk_clk period")
    parser.add_argument("--out", type=Path, default=OUT, help="folder of the vectors")
    parser.add_argument("runs", nargs="*", help="runs to write; all by default")
    args = parser.parse_args(argv)
    set_periods(args.core_ns, args.link_ns)
    if period_options():
        print(f"periods: clk {CORE_NS:g} ns, lnk_clk {LINK_NS:g} ns; {fill_left():.1f} ring cycles of fill behind a"
              f" BIST command, {bist_narrowings()} narrowings; late restart at pixel {late_restart_pixel()};"
              f" link reset cut at pixel {cut_pixel()}, tried at {cut_points().start} to {cut_points()[-1]}")
    args.out.mkdir(parents=True, exist_ok=True)
    runs = {name[4:]: function for name, function in globals().items() if name.startswith("run_")}
    for name in args.runs or runs:
        case = runs[name](args.orientations)
        case.mark_collisions()
        case.check_flight()
        if case.level_bits:
            case.check_level_bits((0, 1))
        if name == "resets":
            check_cut_points(case, args.orientations)
        case.write_files(args.out)
        print(case.summary())
    if not args.runs:
        (args.out / "bad").mkdir(exist_ok=True)
        for case in bad_cases(args.orientations) + (edge_bad_cases(args.orientations) if period_options() else []):
            case.write_files(args.out / "bad")
    return 0


def edge_bad_cases(orientations):
    """STATUS read one ring cycle before the BIST end expecting it done, and
    one ring cycle after it expecting it running. They are written for
    periods other than the release's alone, so that the release's folder
    keeps its files."""
    edge = math.ceil(RING_NS / CORE_NS)
    cases = []
    for name, cycles, bits in (("bist_edge_early", model.BIST_CYCLES - edge, BIST_DONE),
                               ("bist_edge_late", model.BIST_CYCLES - 1 + edge, BIST_RUNNING)):
        case = Case(name, orientations, watchdog_us=400)
        case.reset()
        case.status_at(cycles, bits)
        case.words.append(OP_END << 56)
        cases.append(case)
    return cases


def check_cut_points(case, orientations):
    """The link reset's cut point is known only to a window of pixels; the
    records must not depend on where in it the line is cut."""
    expected = [(record["value"], record["flags"]) for record in case.records]
    for cut in cut_points():
        other = run_resets(orientations, cut)
        other.mark_collisions()
        if [(record["value"], record["flags"]) for record in other.records] != expected:
            raise ValueError(f"resets: the records change with the cut point ({cut} pixels)")


if __name__ == "__main__":
    sys.exit(main())
