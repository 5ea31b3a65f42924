from dataclasses import dataclass, field

# SIZES
SECTORS = 4
SECTOR_STRIPS = 48
PLANE_STRIPS = 96
BEATS = 3
BEAT_STRIPS = 16
SLOTS = 170
WIN = 10
LATENCY = 14
TABLE_WORDS = 512
LATE_MIN = 2
LATE_MAX = 160
WRITTEN_MAX = 255
COUNT_MAX = 0xFFFF

# REGISTER MAP
CTRL = 0x0000
STATUS = 0x0001
PEAK_THR = 0x0002
EBIN_THR = 0x0003
RANGE_MISS = 0x0004
FRAME_ABORT = 0x0005
XING = 0x0006
SECTOR_BASE = 0x1000
SECTOR_STATUS = 0x40
TABLE_BASE = 0x2000

PEAK_THR_RESET = 16
EBIN_THR_RESET = 256
GAIN_RESET = 0x80

# RING REPLY STATUS
PERFORMED = 0b01
REFUSED_RESET = 0b10
REFUSED_RUN = 0b11


class ModelError(Exception):
    pass


def sector_reg(sector, strip):
    return SECTOR_BASE + 0x80 * sector + strip


def sector_status(sector):
    return sector_reg(sector, SECTOR_STATUS)


def table_reg(table, word):
    return TABLE_BASE + 0x200 * table + word


# PORT WORDS

@dataclass
class Strip:
    first: int = 0
    valid: int = 0
    data: int = 0


@dataclass
class Inputs:
    bcr: int = 0
    bx: int = 0
    first: int = 0
    valid: int = 0
    data: int = 0
    strips: list = field(default_factory=lambda: [Strip() for _ in range(SECTORS)])

    def pack(self):
        word = 0
        for sector in range(SECTORS):
            strip = self.strips[sector]
            lane = strip.data | strip.valid << 128 | strip.first << 129
            word |= lane << (130 * sector)
        word |= self.data << 520
        word |= self.valid << 568
        word |= self.first << 570
        word |= self.bx << 571
        word |= self.bcr << 579
        return word

    @classmethod
    def unpack(cls, word):
        strips = []
        for sector in range(SECTORS):
            lane = word >> (130 * sector)
            strips.append(Strip(first=lane >> 129 & 1, valid=lane >> 128 & 1,
                                data=lane & ((1 << 128) - 1)))
        return cls(bcr=word >> 579 & 1, bx=word >> 571 & 0xFF, first=word >> 570 & 1,
                   valid=word >> 568 & 3, data=word >> 520 & ((1 << 48) - 1), strips=strips)


def cluster_word(energy, xpos, ypos):
    return (energy & 0x3FF) << 14 | (ypos & 0x7F) << 7 | (xpos & 0x7F)


def split_cluster(word):
    return word >> 14 & 0x3FF, word & 0x7F, word >> 7 & 0x7F


def beat_bytes(data):
    return [data >> (8 * b) & 0xFF for b in range(BEAT_STRIPS)]


def bytes_beat(values):
    data = 0
    for b, value in enumerate(values):
        data |= (value & 0xFF) << (8 * b)
    return data


def sector_strip(plane, local):
    return local + 24 * plane


# CALIBRATION

def calibrate(raw, gain, threshold):
    value = min(255, (raw * gain) >> 7)
    return 0 if value < threshold else value


# WINDOW CUT

def cut_window(plane, pos):
    if pos >= PLANE_STRIPS:
        return [0] * WIN
    start = pos - WIN // 2
    window = []
    for strip in range(start, start + WIN):
        if 0 <= strip < PLANE_STRIPS:
            value = plane[strip]
            if value is None:
                raise ModelError(f"window reads strip {strip} of a crossing never written")
            window.append(value)
        else:
            window.append(0)
    return window


# PEAKS AND BINS

def find_peaks(window, threshold):
    size = len(window)
    peaks = []
    for i, value in enumerate(window):
        left = window[i - 1] if i > 0 else 0
        if value < threshold or value <= left:
            continue
        j = i
        while j < size and window[j] == value:
            j += 1
        right = window[j] if j < size else 0
        if right < value:
            peaks.append(i)
    return peaks


def separation_bin(sep):
    if sep <= 2:
        return 0
    if sep == 3:
        return 1
    if sep <= 5:
        return 2
    return 3


def asymmetry_bin(e1, e2, npk):
    if npk == 0:
        return 0
    a = 4 * (e1 - e2)
    b = e1 + e2
    return (a >= b) + (a >= 2 * b) + (a >= 3 * b)


@dataclass
class PlaneResult:
    npk: int
    e1: int
    e2: int
    sep_bin: int
    asym_bin: int


def plane_result(window, threshold):
    peaks = find_peaks(window, threshold)
    ranked = sorted(peaks, key=lambda i: (-window[i], i))
    e1 = window[ranked[0]] if ranked else 0
    e2 = window[ranked[1]] if len(ranked) > 1 else 0
    sep = abs(ranked[1] - ranked[0]) if len(ranked) > 1 else 0
    return PlaneResult(npk=min(3, len(peaks)), e1=e1, e2=e2,
                       sep_bin=separation_bin(sep),
                       asym_bin=asymmetry_bin(e1, e2, len(peaks)))


def table_address(x, y, energy, ebin_threshold):
    chosen = y if y.e2 > x.e2 else x
    ebin = 1 if energy >= ebin_threshold else 0
    return x.npk << 7 | y.npk << 5 | chosen.sep_bin << 3 | chosen.asym_bin << 1 | ebin


def cluster_address(x_window, y_window, energy, peak_threshold, ebin_threshold):
    x = plane_result(x_window, peak_threshold)
    y = plane_result(y_window, peak_threshold)
    return table_address(x, y, energy, ebin_threshold)


# CHIP

@dataclass
class Frame:
    index: int
    tag: int
    in_range: bool
    planes: tuple
    clusters: int = 0
    results: list = field(default_factory=list)


class Pampero:
    def __init__(self):
        self.ring = [None] * SLOTS
        self.tables = [[None] * TABLE_WORDS for _ in range(2)]
        self.table_reads = [set(), set()]
        self.gains = [[GAIN_RESET] * SECTOR_STRIPS for _ in range(SECTORS)]
        self.thresholds = [[0] * SECTOR_STRIPS for _ in range(SECTORS)]
        self.reset()

    def reset(self):
        self.cycle = 0
        self.run = 0
        self.peak_threshold = PEAK_THR_RESET
        self.ebin_threshold = EBIN_THR_RESET
        self.range_miss = 0
        self.frame_abort = 0
        self.clusters = 0
        self.first_err = [0] * SECTORS
        for sector in range(SECTORS):
            self.gains[sector] = [GAIN_RESET] * SECTOR_STRIPS
            self.thresholds[sector] = [0] * SECTOR_STRIPS
        self.running = False
        self.phase = 0
        self.crossing = 0
        self.slot = 0
        self.written = 0
        self.frame = None
        self.pending = {}

        # A table access can be cut short by the reset, so both tables become undefined.
        self.tables = [[None] * TABLE_WORDS for _ in range(2)]

    def bist_exit(self):
        self.written = 0
        self.ring = [None] * SLOTS
        self.tables = [[None] * TABLE_WORDS for _ in range(2)]

    # REGISTER RING

    def ring_write(self, addr, data):
        data &= 0xFFFF
        if addr == CTRL:
            if data & 2:
                if self.run:
                    return REFUSED_RUN
                raise ModelError("the March run is not modelled, use bist_exit() when it ends")
            self.run = data & 1
        elif addr == PEAK_THR:
            self.peak_threshold = data & 0xFF
        elif addr == EBIN_THR:
            self.ebin_threshold = data & 0x3FF
        elif addr == RANGE_MISS:
            self.range_miss = 0
        elif addr == FRAME_ABORT:
            self.frame_abort = 0
        elif self._sector_strip(addr) is not None:
            sector, strip = self._sector_strip(addr)
            self.gains[sector][strip] = data & 0xFF
            self.thresholds[sector][strip] = data >> 8
        elif self._sector_status(addr) is not None:
            if data & 1:
                self.first_err[self._sector_status(addr)] = 0
        elif self._table_word(addr) is not None:
            if self.run:
                return REFUSED_RUN
            table, word = self._table_word(addr)
            self.tables[table][word] = data
        return PERFORMED

    def ring_read(self, addr):
        if addr == CTRL:
            return self.run, PERFORMED
        if addr == STATUS:
            return int(self.running) << 4, PERFORMED
        if addr == PEAK_THR:
            return self.peak_threshold, PERFORMED
        if addr == EBIN_THR:
            return self.ebin_threshold, PERFORMED
        if addr == RANGE_MISS:
            return self.range_miss, PERFORMED
        if addr == FRAME_ABORT:
            return self.frame_abort, PERFORMED
        if addr == XING:
            return self.crossing | self.written << 8, PERFORMED
        if self._sector_strip(addr) is not None:
            sector, strip = self._sector_strip(addr)
            return self.gains[sector][strip] | self.thresholds[sector][strip] << 8, PERFORMED
        if self._sector_status(addr) is not None:
            return self.first_err[self._sector_status(addr)], PERFORMED
        if self._table_word(addr) is not None:
            if self.run:
                return 0, REFUSED_RUN
            table, word = self._table_word(addr)
            value = self.tables[table][word]
            if value is None:
                raise ModelError(f"table {table} word {word} read before it was written")
            return value, PERFORMED
        return 0, PERFORMED

    @staticmethod
    def _sector_strip(addr):
        offset = addr - SECTOR_BASE
        if 0 <= offset < 0x80 * SECTORS and offset % 0x80 < SECTOR_STRIPS:
            return offset // 0x80, offset % 0x80
        return None

    @staticmethod
    def _sector_status(addr):
        offset = addr - SECTOR_BASE
        if 0 <= offset < 0x80 * SECTORS and offset % 0x80 == SECTOR_STATUS:
            return offset // 0x80
        return None

    @staticmethod
    def _table_word(addr):
        offset = addr - TABLE_BASE
        if 0 <= offset < 2 * TABLE_WORDS:
            return offset // TABLE_WORDS, offset % TABLE_WORDS
        return None

    # ONE CLOCK CYCLE

    def step(self, inputs):
        self._count_crossing(inputs.bcr)
        self._write_strips(inputs.strips)
        self._take_clusters(inputs)

        valid, data = self.pending.pop(self.cycle, (0, 0))
        self.cycle += 1
        return valid, data

    def _count_crossing(self, bcr):
        if self.running:
            self.phase += 1
            if self.phase == BEATS:
                self.phase = 0
                self.crossing = (self.crossing + 1) % 256
                self.slot = (self.slot + 1) % SLOTS
                self.written = min(WRITTEN_MAX, self.written + 1)

        aligned = self.running and self.phase == 0 and self.crossing == 0
        if bcr and not aligned:
            self.running = True
            self.phase = 0
            self.crossing = 0
            self.slot = 0
            self.written = 1

    def _write_strips(self, strips):
        if not self.running:
            return
        if self.ring[self.slot] is None:
            self.ring[self.slot] = [[None] * SECTOR_STRIPS for _ in range(SECTORS)]
        stored = self.ring[self.slot]
        # The cycle of a restarting clu_bcr is phase 0 and is checked like any other.
        for sector, strip in enumerate(strips):
            if strip.valid and strip.first != (self.phase == 0):
                self.first_err[sector] = 1
            raw = beat_bytes(strip.data) if strip.valid else [0] * BEAT_STRIPS
            base = BEAT_STRIPS * self.phase
            for b, value in enumerate(raw):
                n = base + b
                stored[sector][n] = calibrate(value, self.gains[sector][n],
                                              self.thresholds[sector][n]) if strip.valid else 0

    def _crossing_planes(self, slot):
        stored = self.ring[slot]
        planes = ([None] * PLANE_STRIPS, [None] * PLANE_STRIPS)
        if stored is None:
            return planes
        for sector in range(SECTORS):
            for plane in range(2):
                for local in range(24):
                    planes[plane][24 * sector + local] = stored[sector][sector_strip(plane, local)]
        return planes

    def lateness(self, tag):
        return (self.crossing - tag) % 256

    def in_range(self, tag):
        late = self.lateness(tag)
        return self.running and LATE_MIN <= late <= LATE_MAX and late < self.written

    def _take_clusters(self, inputs):
        if inputs.first:
            old = self.frame
            if old is not None and old.index < 2:
                self._abort(old)
            tag = inputs.bx
            if self.in_range(tag):
                slot = (self.slot - self.lateness(tag)) % SLOTS
                self.frame = Frame(index=0, tag=tag, in_range=True,
                                   planes=self._crossing_planes(slot))
            else:
                self.frame = Frame(index=0, tag=tag, in_range=False, planes=None)
        elif self.frame is not None:
            self.frame.index += 1
            if self.frame.index > 2:
                self.frame = None

        if self.frame is None:
            return
        for lane in range(2):
            if inputs.valid >> lane & 1:
                self._cluster(lane, inputs.data >> (24 * lane) & 0xFFFFFF)

    def _abort(self, frame):
        for cycle, lane in frame.results:
            valid, data = self.pending[cycle]
            valid &= ~(1 << lane)
            data &= ~(0xFFFF << (16 * lane))
            self.pending[cycle] = (valid, data)
        self.frame_abort = min(COUNT_MAX, self.frame_abort + frame.clusters)

    def _cluster(self, lane, word):
        energy, xpos, ypos = split_cluster(word)
        frame = self.frame
        frame.clusters += 1
        self.clusters += 1

        # Frames are tracked and counted with run = 0 too. An out-of-range cluster is counted
        # when it arrives, so it stays in RANGE_MISS if its frame is aborted later.
        if frame.in_range:
            x_window = cut_window(frame.planes[0], xpos)
            y_window = cut_window(frame.planes[1], ypos)
        else:
            self.range_miss = min(COUNT_MAX, self.range_miss + 1)
            x_window = [0] * WIN
            y_window = [0] * WIN
        if not self.run:
            return

        address = cluster_address(x_window, y_window, energy,
                                  self.peak_threshold, self.ebin_threshold)
        value = self.tables[lane][address]
        if value is None:
            raise ModelError(f"cycle {self.cycle}: table {lane} word {address} is undefined")
        self.table_reads[lane].add(address)

        cycle = self.cycle + LATENCY
        valid, data = self.pending.get(cycle, (0, 0))
        self.pending[cycle] = (valid | 1 << lane, data | value << (16 * lane))
        frame.results.append((cycle, lane))
