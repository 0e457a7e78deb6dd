#!/usr/bin/env python3
# ============================================================================
# gmel_model.py    Bit-exact reference model of the pipeline
# ============================================================================

"""Bit-exact reference model of gmelinite-dfp, from the design specification
(section 4) and the interface specification (sections 3, 4, 6 and 7)."""

import argparse
import sys
from collections import deque
from dataclasses import dataclass
from operator import add, sub

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

COLUMNS = 1024
LINE_MASK = 0x3FFF
WINDOW = 7
HALF = 3
ORIENTATIONS_MIN = 2
ORIENTATIONS_MAX = 6

# ----------------------------------------------------------------------------
# Matched-filter kernels
# ----------------------------------------------------------------------------

# round(1000 tan) of the folded angle in degrees
SLOPES = {0: 0, 18: 325, 30: 577, 36: 727, 45: 1000}


def _round_half_away(numerator, denominator):
    magnitude = (2 * abs(numerator) + denominator) // (2 * denominator)
    return magnitude if numerator >= 0 else -magnitude


def kernel_angle(orientations, k):
    """Angle of orientation k in whole degrees."""
    if not ORIENTATIONS_MIN <= orientations <= ORIENTATIONS_MAX:
        raise ValueError(f"orientations must be 2 to 6, not {orientations}")
    if not 0 <= k < orientations:
        raise ValueError(f"orientation {k} out of range")
    if (180 * k) % orientations:
        raise ValueError(f"angle of orientation {k} is not whole")
    return 180 * k // orientations


def kernel(orientations, k):
    """7 x 7 weights of orientation k, [row i][column j], row 6 newest."""
    angle = kernel_angle(orientations, k)
    folded = angle if angle <= 90 else 180 - angle
    column_major = folded <= 45
    slope = SLOPES[folded if column_major else 90 - folded]

    # centre line
    centre = []
    for u in range(-HALF, HALF + 1):
        offset = _round_half_away(u * slope, 1000)
        if angle > 90:
            offset = -offset
        centre.append((u, offset) if column_major else (offset, u))

    # parallel lines
    weights = [[0] * WINDOW for _ in range(WINDOW)]
    across = ((0, 1), (0, -1)) if column_major else ((1, 0), (-1, 0))
    parallel = 0
    for dx, dy in centre:
        for step_x, step_y in across:
            x = dx + step_x
            y = dy + step_y
            if -HALF <= x <= HALF and -HALF <= y <= HALF:
                weights[HALF + y][HALF + x] = -1
                parallel += 1
    for dx, dy in centre:
        weights[HALF + dy][HALF + dx] = 2

    # balance from the ends inwards
    steps, odd = divmod(2 * WINDOW - parallel, 2)
    if odd or steps > 2:
        raise ValueError(f"orientation {k} of {orientations} cannot be balanced")
    for u in (HALF, HALF - 1)[:steps]:
        for end in (u, -u):
            dx, dy = centre[end + HALF]
            weights[HALF + dy][HALF + dx] -= 1

    if sum(map(sum, weights)) != 0:
        raise ValueError(f"orientation {k} of {orientations} does not sum to zero")
    return weights


def kernels(orientations):
    """Kernel tables of every orientation, index k first."""
    return [kernel(orientations, k) for k in range(orientations)]


# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

MARKER = 0
LEADING = 1
TRAILING = 2
COINCIDENT = 3
TYPE_NAMES = {MARKER: "marker", LEADING: "leading", TRAILING: "trailing",
              COINCIDENT: "coincident"}


@dataclass(frozen=True)
class Record:
    """One 48-bit report record (interface specification, section 4.2)."""
    type: int
    segment: int
    line: int
    column: int = 0
    length: int = 0
    orient: int = 0
    peak: int = 0

    @property
    def value(self):
        return (self.type << 46 | self.segment << 44 | self.line << 30
                | self.column << 20 | self.length << 14 | self.orient << 11
                | self.peak)

    def beats(self):
        """The three 16-bit beats on rpt_data, first beat first."""
        return tuple(self.value >> shift & 0xFFFF for shift in (32, 16, 0))

    @classmethod
    def from_value(cls, value):
        return cls(value >> 46 & 3, value >> 44 & 3, value >> 30 & LINE_MASK,
                   value >> 20 & 0x3FF, value >> 14 & 0x3F, value >> 11 & 7,
                   value & 0x7FF)

    def __str__(self):
        return (f"{self.value:012x} {TYPE_NAMES[self.type]:10s} seg {self.segment}"
                f" line {self.line:5d} col {self.column:4d} len {self.length:2d}"
                f" orient {self.orient} peak {self.peak:4d}")


# ----------------------------------------------------------------------------
# Flat-field correction
# ----------------------------------------------------------------------------

PIXEL_MAX = 4095
GAIN_UNITY = 512


def correct(raw, gain, offset):
    """Corrected pixel of one column (design specification, section 4.3)."""
    return min(max((raw - offset) * gain >> 9, 0), PIXEL_MAX)


# ----------------------------------------------------------------------------
# Noise floor
# ----------------------------------------------------------------------------

DEVIATION_MAX = 16383
DEVIATION_START = 256
LEARN_MAX = 1023
DITHER_PERIOD = 64

# floor(65536 / (65 + 2i) + 1/2), 1008 down to 516
RECIPROCAL = tuple((131072 + 65 + 2 * i) // (130 + 4 * i) for i in range(32))


def effective_shift(shift):
    """SHIFT field as used: 0 acts as 1 and 7 as 6."""
    return min(max(shift, 1), 6)


def dither(count, shift):
    """Dither r: the s low bits of the line count, bit-reversed."""
    bits = effective_shift(shift)
    value = 0
    for bit in range(bits):
        if count >> bit & 1:
            value |= 1 << (bits - 1 - bit)
    return value


def whiten(mean, deviation, corrected):
    """Whitened pixel from the statistics read before this line's update."""
    distance = 64 * corrected - mean
    floor = max(deviation, 64)
    exponent = floor.bit_length() - 1
    index = floor >> (exponent - 5) & 31
    value = distance * RECIPROCAL[index] >> (6 + exponent)
    return min(max(value, -512), 511)


def update_statistics(mean, deviation, corrected, shift, dither_value):
    """Mean and deviation of one column after one ordinary line."""
    bits = effective_shift(shift)
    distance = 64 * corrected - mean
    mean += (distance + dither_value) >> bits
    magnitude = min(abs(distance), DEVIATION_MAX)
    deviation += (magnitude - deviation + dither_value) >> bits
    return mean, deviation


# ----------------------------------------------------------------------------
# Matched filters
# ----------------------------------------------------------------------------

def filter_levels(rows, tables):
    """Level of every orientation at every centre column, before the shift;
    a negative response counts as zero.

    rows are the seven whitened lines of the window, oldest first, all of one
    length. Columns beyond either end read as zero.
    """
    width = len(rows[0])
    padded = [[0] * HALF + list(row) + [0] * HALF for row in rows]
    levels = []
    for table in tables:
        total = [0] * width
        for i in range(WINDOW):
            for j in range(WINDOW):
                weight = table[i][j]
                if weight == 0:
                    continue
                cells = padded[i][j:j + width]
                if weight == 1:
                    total = list(map(add, total, cells))
                elif weight == -1:
                    total = list(map(sub, total, cells))
                else:
                    total = [a + weight * b for a, b in zip(total, cells)]
        levels.append([max(value, 0) for value in total])
    return levels


def best_level(levels, x):
    """Largest level at column x and its orientation, the first on a tie."""
    best = 0
    orient = 0
    for k, level in enumerate(levels):
        if level[x] > best:
            best = level[x]
            orient = k
    return best, orient


def filter_line(rows, tables, levels=None):
    """Response and orientation of every centre column, from filter_levels
    unless its result is given."""
    if levels is None:
        levels = filter_levels(rows, tables)
    best = [best_level(levels, x) for x in range(len(levels[0]))]
    return [value >> 3 for value, _ in best], [orient for _, orient in best]


def filter_window(window, tables):
    """Response and orientation of one 7 x 7 window, [row i][column j]."""
    resp, orient = filter_line([list(row) for row in window], tables)
    return resp[HALF], orient[HALF]


# ----------------------------------------------------------------------------
# CFAR
# ----------------------------------------------------------------------------

CFAR_CELLS = 16
CFAR_GUARD = 2
CFAR_NEAR = CFAR_GUARD + 1
CFAR_FAR = CFAR_GUARD + CFAR_CELLS


def cfar_sums(resp):
    """Reference sum S of every column, one side doubled at the line ends."""
    prefix = [0]
    for value in resp:
        prefix.append(prefix[-1] + value)
    last = len(resp) - 1
    sums = []
    for x in range(len(resp)):
        if x >= CFAR_FAR:
            left = prefix[x - CFAR_NEAR + 1] - prefix[x - CFAR_FAR]
        if x <= last - CFAR_FAR:
            right = prefix[x + CFAR_FAR + 1] - prefix[x + CFAR_NEAR]
        if x < CFAR_FAR:
            sums.append(2 * right)
        elif x > last - CFAR_FAR:
            sums.append(2 * left)
        else:
            sums.append(left + right)
    return sums


def cfar_hits(resp, pixels, qualified, cfar_k, min_resp):
    """Hit flags of one channel's centre line; columns from pixels on are padding."""
    if not qualified:
        return [False] * len(resp)
    sums = cfar_sums(resp)
    return [x < pixels and resp[x] >= min_resp and 512 * resp[x] > cfar_k * sums[x]
            for x in range(len(resp))]


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

RUN_MAX = 63


@dataclass(frozen=True)
class Run:
    column: int
    length: int
    orient: int
    peak: int


def form_runs(hits, resp, orient):
    """Runs of adjacent hits, at most 63 columns, peak at its first maximum."""
    runs = []
    start = None
    for x, hit in enumerate(hits):
        if hit:
            if start is None:
                start = x
                peak = resp[x]
                peak_orient = orient[x]
            elif resp[x] > peak:
                peak = resp[x]
                peak_orient = orient[x]
            if x - start + 1 == RUN_MAX:
                runs.append(Run(start, RUN_MAX, peak_orient, peak))
                start = None
        elif start is not None:
            runs.append(Run(start, x - start, peak_orient, peak))
            start = None
    if start is not None:
        runs.append(Run(start, len(hits) - start, peak_orient, peak))
    return runs


# ----------------------------------------------------------------------------
# Coincidence
# ----------------------------------------------------------------------------

SLOTS = 64
LINE_NUMBERS = LINE_MASK + 1


def to_bits(flags):
    value = 0
    for x, flag in enumerate(flags):
        if flag:
            value |= 1 << x
    return value


def from_bits(value, width=COLUMNS):
    return [bool(value >> x & 1) for x in range(width)]


class Coincidence:
    """Bitmap of the leading channel's hits of the last 64 lines."""

    def __init__(self):
        self.slots = [0] * SLOTS
        self.valid = [False] * SLOTS
        self.previous = None
        self.settings = None

    def clear(self):
        self.valid = [False] * SLOTS
        self.previous = None

    def step(self, line, delay, lead, leading, trailing):
        """Write one centre line and return its coincident hits.

        delay is D (1 to 64); leading and trailing are the hit flags of the
        line. A change of D or of the leading channel clears the history
        first, as seen at the line start.
        """
        line &= LINE_MASK
        if self.settings != (delay, lead):
            self.clear()
            self.settings = (delay, lead)

        # dropped lines read as empty
        if self.previous is not None:
            gap = (line - self.previous) % LINE_NUMBERS
            if gap > SLOTS:
                self.valid = [False] * SLOTS
            else:
                for number in range(self.previous + 1, self.previous + gap):
                    self.valid[number % SLOTS] = False

        # delayed line read before this line is written
        delayed_slot = (line - delay) % SLOTS
        delayed = self.slots[delayed_slot] if self.valid[delayed_slot] else 0
        near = (delayed | delayed << 1 | delayed >> 1) & ((1 << COLUMNS) - 1)
        coincident = to_bits(trailing) & near

        slot = line % SLOTS
        self.slots[slot] = to_bits(leading)
        self.valid[slot] = True
        self.previous = line
        return from_bits(coincident, len(trailing))


# ----------------------------------------------------------------------------
# Timing at the pins
# ----------------------------------------------------------------------------

# BIST on an idle chip, in rising clk edges from the rise of rst_n, or from
# the edge on which CMD bit 2 lands, to the edge that sets STATUS bit 0. Each
# group runs March C- (ten operations a word) over 512 words with two
# backgrounds, and switches its macros in and out around it.
BIST_START_EDGES = 3
BIST_DRAIN_EDGES = 64
BIST_CLOCK_EDGES = 2
BIST_MARCH_EDGES = 2 * 10 * 512
BIST_SWITCH_EDGES = 16
BIST_GROUP_EDGES = BIST_MARCH_EDGES + BIST_SWITCH_EDGES
BIST_CYCLES = (BIST_START_EDGES + BIST_DRAIN_EDGES + BIST_CLOCK_EDGES + 2 * BIST_GROUP_EDGES
               + BIST_CLOCK_EDGES + 1)

# rpt_clk rises first on this clk edge after rst_n rises, the first edge on
# which a record can leave
RPT_FIRST_EDGE = 3

# ----------------------------------------------------------------------------
# Chip
# ----------------------------------------------------------------------------

@dataclass
class Registers:
    """Register fields that the pipeline uses, at their reset values."""
    run: int = 0
    lead: int = 0
    single: int = 0
    marker: int = 0
    segment: int = 0
    delay_minus_1: int = 0
    shift: int = 4
    learn: int = 16
    cfar_k: int = 64
    min_resp: int = 64


FIELD_WIDTHS = {"run": 1, "lead": 1, "single": 1, "marker": 1, "segment": 2,
                "delay_minus_1": 6, "shift": 3, "learn": 10, "cfar_k": 8,
                "min_resp": 11}

# register map addresses
ID = 0x00
CTRL = 0x01
CMD = 0x02
DELAY = 0x03
SHIFT = 0x04
LEARN = 0x05
CFAR_K = 0x06
MIN_RESP = 0x07
LINE = 0x09
TAB_ADDR = 0x0D
TAB_DATA = 0x0E
TAB_FILL = 0x0F


@dataclass
class ChannelLine:
    """One channel's noise-floor results for an entering line."""
    corrected: list
    whitened: list
    mean: list
    deviation: list


@dataclass
class CentreLine:
    """Results of one completed centre line."""
    number: int
    pixels: int
    qualified: bool
    resp: list
    orient: list
    hits: list
    coincident: list
    records: list
    levels: list = None


@dataclass
class LineResult:
    """Debug data of one feed_line call.

    The channel data belong to the entering line (number); centre is the
    line completed by it (three accepted lines earlier), or None.
    """
    number: int
    pixels: int
    restart: bool
    learn_count: int
    learned: bool
    dither_count: int
    dither: int
    channels: list
    centre: object


@dataclass
class _Tag:
    number: int
    pixels: int
    learned: bool
    whitened: list


class Chip:
    """One die, from the core's accepted lines to its records.

    Registers, commands and table writes take effect at the next feed_line.
    That call runs line L through the noise floor with SHIFT and LEARN, and
    completes centre line L - 3 (three accepted lines earlier) with the
    other fields. Records of a centre line therefore exist once the third
    accepted line after it has been fed; the chip sends the last of them
    only after the first columns of the line after that have entered.

    The model starts as after rst_n with unknown memories: statistics and
    line buffers at zero, unity gain and zero offset in both tables, run
    low and a restart pending.
    """

    def __init__(self, orientations=2, debug_depth=16):
        self.orientations = orientations
        self.kernels = kernels(orientations)
        self.registers = Registers()
        self.gain = [[(GAIN_UNITY, 0)] * COLUMNS for _ in range(2)]
        self.mean = [[0] * COLUMNS for _ in range(2)]
        self.deviation = [[0] * COLUMNS for _ in range(2)]
        self.table_address = 0
        self.last_line = 0
        self.debug_depth = debug_depth
        self._records = []
        self._completed = []
        self._results = deque(maxlen=debug_depth)
        self.coincidence = Coincidence()
        self.core_reset()

    # ------------------------------------------------------------------
    # Configuration
    # ------------------------------------------------------------------

    def set_registers(self, **values):
        """Set register fields by name, for example shift=6, cfar_k=40."""
        for name, value in values.items():
            if name not in FIELD_WIDTHS:
                raise KeyError(f"no register field {name}")
            if not 0 <= value < 1 << FIELD_WIDTHS[name]:
                raise ValueError(f"{name} = {value} does not fit its field")
        if "run" in values:
            self.set_run(values.pop("run"))
        for name, value in values.items():
            setattr(self.registers, name, value)

    def set_run(self, run):
        """CTRL.run; a rising edge restarts and clears the coincidence history."""
        run = int(bool(run))
        if run and not self.registers.run:
            self.restart_pending = True
            self.coincidence.clear()
        self.registers.run = run

    def request_restart(self):
        """CMD statistics restart: the next accepted line is a restart line."""
        self.restart_pending = True

    def core_reset(self):
        """CMD core reset: pipeline, line history and coincidence cleared.

        Registers, tables and statistics memory keep their contents, and
        the next line restarts the statistics. Lines not yet completed as
        centre lines are lost, with their records and markers.
        """
        self.restart_pending = True
        self.learn_count = 0
        self.dither_count = 0
        self.history = deque(maxlen=WINDOW)
        self.coincidence.clear()

    def set_gain(self, channel, column, gain, offset):
        if not (0 <= gain < 1024 and 0 <= offset < 64):
            raise ValueError("gain is 10 bits and offset 6 bits")
        self.gain[channel][column] = (gain, offset)

    def fill_gain(self, channel, gain, offset):
        for column in range(COLUMNS):
            self.set_gain(channel, column, gain, offset)

    def write_register(self, address, value):
        """A register write as the ring makes it (interface specification, section 6)."""
        value &= 0xFFFF
        if address == CTRL:
            self.set_registers(lead=value >> 1 & 1, single=value >> 2 & 1,
                               marker=value >> 3 & 1, segment=value >> 4 & 3)
            self.set_run(value & 1)
        elif address == CMD:
            # a link reset leaves the core alone; feed a line it cuts as a short line
            if value & 1:
                self.core_reset()
            if value & 4:
                self.set_run(0)
            if value & 8:
                self.request_restart()
        elif address == DELAY:
            self.registers.delay_minus_1 = value & 0x3F
        elif address == SHIFT:
            self.registers.shift = value & 7
        elif address == LEARN:
            self.registers.learn = value & 0x3FF
        elif address == CFAR_K:
            self.registers.cfar_k = value & 0xFF
        elif address == MIN_RESP:
            self.registers.min_resp = value & 0x7FF
        elif address == TAB_ADDR:
            self.table_address = value & 0x7FF
        elif address == TAB_DATA:
            channel, column = self.table_address >> 10, self.table_address & 0x3FF
            self.set_gain(channel, column, value >> 6, value & 0x3F)
            self.table_address = channel << 10 | (column + 1) % COLUMNS
        elif address == TAB_FILL:
            self.fill_gain(self.table_address >> 10, value >> 6, value & 0x3F)
        else:
            raise KeyError(f"register 0x{address:02x} is not writable in the model")

    def read_register(self, address):
        r = self.registers
        if address == ID:
            return 0x6D00 | self.orientations
        if address == CTRL:
            return r.run | r.lead << 1 | r.single << 2 | r.marker << 3 | r.segment << 4
        if address == DELAY:
            return r.delay_minus_1
        if address == SHIFT:
            return r.shift
        if address == LEARN:
            return r.learn
        if address == CFAR_K:
            return r.cfar_k
        if address == MIN_RESP:
            return r.min_resp
        if address == LINE:
            return self.last_line
        if address == TAB_ADDR:
            return self.table_address
        if address == TAB_DATA:
            gain, offset = self.gain[self.table_address >> 10][self.table_address & 0x3FF]
            return gain << 6 | offset
        raise KeyError(f"register 0x{address:02x} is not modelled")

    # ------------------------------------------------------------------
    # Memory images
    # ------------------------------------------------------------------

    @property
    def line_buffers(self):
        """Whitened pixels of the last six accepted lines, newest first.

        One list per channel, as the line buffers hold them for the next
        line. Lines from before a core reset are not kept, because no
        qualified window can reach them.
        """
        previous = list(self.history)[::-1][:WINDOW - 1]
        return [[tag.whitened[channel] for tag in previous] for channel in range(2)]

    def stats_word(self, channel, word):
        """Word of u_stats: column 2w in bits 31:0, 2w+1 in bits 63:32."""
        value = 0
        for half in range(2):
            column = 2 * word + half
            entry = self.mean[channel][column] << 14 | self.deviation[channel][column]
            value |= entry << 32 * half
        return value

    def gain_word(self, channel, word):
        """Word of u_gain: column 4w + b in bits 16b + 15 down to 16b."""
        value = 0
        for part in range(4):
            gain, offset = self.gain[channel][4 * word + part]
            value |= (gain << 6 | offset) << 16 * part
        return value

    # ------------------------------------------------------------------
    # Lines
    # ------------------------------------------------------------------

    def feed_line(self, number, dark_pixels, scat_pixels):
        """Run one accepted line; fewer than 1,024 pixels make a short line.

        number is the receiver's line number, which skips over dropped
        lines. Pixels beyond 1,024 are dropped as the link receiver does.
        Returns the LineResult of this call.
        """
        if len(dark_pixels) != len(scat_pixels):
            raise ValueError("both channels carry one pixel per column")
        number &= LINE_MASK
        pixels = min(len(dark_pixels), COLUMNS)
        raw = (dark_pixels[:pixels], scat_pixels[:pixels])
        for channel_pixels in raw:
            if channel_pixels and not (0 <= min(channel_pixels) and max(channel_pixels) <= PIXEL_MAX):
                raise ValueError("pixels are 12 bits")
        r = self.registers

        # restart and learning
        restart = self.restart_pending
        self.restart_pending = False
        self.learn_count = 0 if restart else min(self.learn_count + 1, LEARN_MAX)
        learned = self.learn_count >= max(r.learn, 1)
        dither_value = dither(self.dither_count, r.shift)

        channels = []
        for channel in range(2):
            channels.append(self._noise_floor(channel, raw[channel], restart,
                                              r.shift, dither_value))

        result = LineResult(number, pixels, restart, self.learn_count, learned,
                            self.dither_count, dither_value, channels, None)
        self.dither_count = (self.dither_count + 1) % DITHER_PERIOD
        self.last_line = number
        self.history.append(_Tag(number, pixels, learned,
                                 [line.whitened for line in channels]))
        if len(self.history) > HALF:
            result.centre = self._complete_centre()
        self._results.append(result)
        return result

    def _noise_floor(self, channel, raw, restart, shift, dither_value):
        table = self.gain[channel]
        means = self.mean[channel]
        deviations = self.deviation[channel]
        pixels = len(raw)
        corrected = [correct(value, *table[x]) for x, value in enumerate(raw)]
        corrected += [0] * (COLUMNS - pixels)
        whitened = [0] * COLUMNS

        if restart:
            for x in range(COLUMNS):
                means[x] = 64 * corrected[x] if x < pixels else 0
                deviations[x] = DEVIATION_START
        else:
            for x in range(pixels):
                mean = means[x]
                deviation = deviations[x]
                whitened[x] = whiten(mean, deviation, corrected[x])
                means[x], deviations[x] = update_statistics(
                    mean, deviation, corrected[x], shift, dither_value)

        return ChannelLine(corrected, whitened, list(means), list(deviations))

    def _complete_centre(self):
        r = self.registers
        rows = list(self.history)
        centre = rows[-1 - HALF]
        qualified = len(rows) == WINDOW and all(row.learned for row in rows)

        # responses and hits per channel
        resp = []
        orient = []
        hits = []
        levels = []
        for channel in range(2):
            if qualified:
                channel_levels = filter_levels([row.whitened[channel] for row in rows], self.kernels)
                channel_resp, channel_orient = filter_line(None, None, channel_levels)
            else:
                channel_levels = None
                channel_resp = [0] * COLUMNS
                channel_orient = [0] * COLUMNS
            levels.append(channel_levels)
            resp.append(channel_resp)
            orient.append(channel_orient)
            hits.append(cfar_hits(channel_resp, centre.pixels, qualified,
                                  r.cfar_k, r.min_resp))

        # coincidence
        lead = r.lead
        trail = 1 - lead
        coincident = self.coincidence.step(centre.number, r.delay_minus_1 + 1, lead,
                                           hits[lead], hits[trail])

        # records, marker last
        records = []
        kinds = [(COINCIDENT, coincident, trail)]
        if r.single:
            kinds += [(LEADING, hits[lead], lead), (TRAILING, hits[trail], trail)]
        for kind, flags, channel in kinds:
            for run in form_runs(flags, resp[channel], orient[channel]):
                records.append(Record(kind, r.segment, centre.number, run.column,
                                      run.length, run.orient, run.peak))
        records.sort(key=lambda record: (record.column, -record.type))
        if r.marker:
            records.append(Record(MARKER, r.segment, centre.number))

        self._records.extend(records)
        self._completed.append(centre.number)
        return CentreLine(centre.number, centre.pixels, qualified, resp, orient,
                          hits, coincident, records, levels)

    # ------------------------------------------------------------------
    # Results
    # ------------------------------------------------------------------

    @property
    def completed_lines(self):
        """Numbers of the centre lines completed so far, oldest first."""
        return list(self._completed)

    def records(self, kind=None):
        """Records of every completed centre line, optionally of one type.

        Within one type the order is that of the chip (line, then first
        column). Across types the chip may interleave freely, except that
        a line's marker follows every other record of that line.
        """
        if kind is None:
            return list(self._records)
        return [record for record in self._records if record.type == kind]

    def records_by_type(self):
        return {kind: self.records(kind) for kind in TYPE_NAMES}

    def take_records(self):
        """Records completed since the last call, which are then forgotten."""
        records = self._records
        self._records = []
        return records

    def results(self):
        """Debug data of the last debug_depth feed_line calls."""
        return list(self._results)


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

SCRIPT_HELP = """\
A script holds one command a line, with # starting a comment:
  set FIELD=VALUE ...          register fields, for example set run=1 shift=6
  write ADDRESS VALUE          register write by address (0x prefix for hex)
  restart                      statistics restart
  reset                        core reset
  line NUMBER DARK SCAT        one accepted line; DARK and SCAT are
                               comma-separated pixels, VALUE*COUNT repeats
Records of every completed centre line are printed in order.
"""


def print_kernels(orientations, out=sys.stdout):
    for k, table in enumerate(kernels(orientations)):
        print(f"orientation {k}  {kernel_angle(orientations, k)} degrees", file=out)
        for row in reversed(range(WINDOW)):
            cells = " ".join(f"{weight:2d}" for weight in table[row])
            print(f"  row {row}  {cells}", file=out)


def _pixels(text):
    pixels = []
    for item in text.split(","):
        value, _, count = item.partition("*")
        pixels += [int(value, 0)] * (int(count, 0) if count else 1)
    return pixels


def run_script(chip, lines, out=sys.stdout):
    for line_number, text in enumerate(lines, 1):
        words = text.split("#", 1)[0].split()
        if not words:
            continue
        command, arguments = words[0], words[1:]
        try:
            if command == "set":
                chip.set_registers(**{name: int(value, 0) for name, value in
                                      (argument.split("=", 1) for argument in arguments)})
            elif command == "write":
                chip.write_register(int(arguments[0], 0), int(arguments[1], 0))
            elif command == "restart":
                chip.request_restart()
            elif command == "reset":
                chip.core_reset()
            elif command == "line":
                chip.feed_line(int(arguments[0], 0), _pixels(arguments[1]),
                               _pixels(arguments[2]))
            else:
                raise ValueError(f"unknown command {command}")
        except (ValueError, KeyError, IndexError) as error:
            raise SystemExit(f"script line {line_number}: {error}")
        for record in chip.take_records():
            print(record, file=out)


def main(argv=None):
    parser = argparse.ArgumentParser(description="gmelinite-dfp reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    show = commands.add_parser("kernels", help="print the kernel tables, row 6 (newest) first")
    show.add_argument("-n", "--orientations", type=int, default=2)
    run = commands.add_parser("run", help="run a command script and print the records",
                              epilog=SCRIPT_HELP,
                              formatter_class=argparse.RawDescriptionHelpFormatter)
    run.add_argument("script", help="script file, - for standard input")
    run.add_argument("-n", "--orientations", type=int, default=2)
    args = parser.parse_args(argv)

    if args.command == "kernels":
        print_kernels(args.orientations)
    else:
        chip = Chip(args.orientations, debug_depth=0)
        if args.script == "-":
            run_script(chip, sys.stdin)
        else:
            with open(args.script) as script:
                run_script(chip, script)
    return 0


if __name__ == "__main__":
    sys.exit(main())
