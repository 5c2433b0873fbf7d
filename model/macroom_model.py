# Cluster finder reference model

from dataclasses import dataclass, field

VIEWS = 3
VIEW_NAMES = ("u", "v", "w")
STRIPS = 36
LANES = 4
BEATS = 9
SLOTS = 4
GAIN_WORDS = 64
ATTEN_WORDS = 512
ATTEN_BINS = 14
BIN_WIDTH = 21
ENERGY_MAX = 0xFFFF
COUNTER_MAX = 0xFFFF

# Cycles after beat 8 in which the attenuation tables are read, so a BIST
# select seen in any of them discards the window. These must equal the RTL's.
ATTEN_READ_OFFSETS = (24, 25, 26, 27)

# Peaks kept per view, equal to PEAKS_PER_VIEW in the RTL package
PEAKS_PER_VIEW = 3


@dataclass
class Tables:
    gain: list
    atten: list
    threshold: list
    sum_target: int
    sum_tolerance: int

    def gain_of(self, view, strip):
        word = self.gain[view][strip // LANES]
        return (word >> (16 * (strip % LANES))) & 0xFFFF


@dataclass
class Cycle:
    bist_en: int = 0
    valid: tuple = (0, 0, 0)
    start: tuple = (0, 0, 0)
    energy: tuple = ((0,) * LANES,) * VIEWS


@dataclass
class Peak:
    first: int
    last: int
    s0: int
    s1w: int

    @property
    def energy(self):
        return min(ENERGY_MAX, self.s0)

    @property
    def centroid(self):
        return 8 * self.first + 4 + (8 * self.s1w) // self.s0


@dataclass
class Slot:
    present: bool
    triplet: int = 0
    peaks: tuple = (0, 0, 0)
    energy: tuple = (0, 0, 0)
    centroid: tuple = (0, 0, 0)
    share: tuple = (0, 0, 0)
    shared: tuple = (0, 0, 0)
    corrected: tuple = (0, 0, 0)
    word: int = 0


@dataclass
class WindowResult:
    energies: list
    peaks: list
    kept: list
    dropped: int
    valid_triplets: list
    slots: list
    groups: list
    words: list = field(default_factory=list)


@dataclass
class WindowRecord:
    sequence: int
    start_cycle: int
    end_cycle: int = -1
    discard: str = ""
    result: WindowResult = None
    dropped: int = 0


@dataclass
class RunResult:
    words: list
    windows: list
    discarded_windows: int
    ignored_beats: int
    dropped_peaks: int


def to_signed16(value):
    return value - 0x10000 if value & 0x8000 else value


def apply_gain(raw, gain):
    return min(ENERGY_MAX, (raw * gain) >> 12)


def find_peaks(energies):
    peaks = []
    current = None
    falling = False
    for i, e in enumerate(energies):
        if e == 0:
            if current is not None:
                peaks.append(current)
                current = None
            continue
        if current is None or (e > energies[i - 1] and falling):
            if current is not None:
                peaks.append(current)
            current = Peak(first=i, last=i, s0=0, s1w=0)
            falling = False
        elif e < energies[i - 1]:
            falling = True
        current.last = i
        current.s0 += e
        current.s1w += e * (i - current.first)
    if current is not None:
        peaks.append(current)
    return peaks


def keep_strongest(peaks, peaks_per_view):
    ordered = sorted(peaks, key=lambda peak: (-peak.energy, peak.first))
    return ordered[:peaks_per_view], max(0, len(peaks) - peaks_per_view)


def attenuate(tables, view, energy, centroid, position):
    strip = centroid >> 3
    bin_index = position // BIN_WIDTH
    frac = position - BIN_WIDTH * bin_index
    word = tables.atten[view][ATTEN_BINS * strip + bin_index]
    factor = word >> 16
    slope = to_signed16(word & 0xFFFF)
    f = max(0, 16 * factor + slope * frac)
    return min(ENERGY_MAX, (energy * f + (1 << 17)) >> 18)


def split_group(energy, others):
    """Return the shares of one view's peak among the clusters in others (slot order)."""
    if len(others) == 1:
        return [energy], 0, 0
    total = sum(others)
    remainder_member = max(range(len(others)), key=lambda k: (others[k], -k))
    shares = [energy * other // total for other in others]
    remainder = energy - sum(shares)
    shares[remainder_member] = energy - sum(
        share for k, share in enumerate(shares) if k != remainder_member)
    return shares, remainder_member, remainder


def table_access_completes(rising, sample_edge):
    """Whether a table access completes when bist_en changes next to it.

    sample_edge is the clk_trig edge at which a macro samples the access,
    counted from the edge that ends the first cycle with the new bist_en at
    the ports. An access that does not complete is refused with cfg_error.
    """
    if rising:
        return sample_edge <= 0
    return sample_edge >= 3


def encode_word(slot, sum_target, sequence):
    if not slot.present:
        return sequence & 0xF
    cu, cv, cw = slot.centroid
    word = 1 << 63
    word |= cu << 54
    word |= cv << 45
    word |= cw << 36
    word |= sum(slot.corrected) << 18
    word |= ((cu + cv + cw - sum_target) % (1 << 11)) << 7
    word |= slot.shared[0] << 6
    word |= slot.shared[1] << 5
    word |= slot.shared[2] << 4
    word |= sequence & 0xF
    return word


def encode_cycle(cycle):
    value = cycle.bist_en << 162
    for x in range(VIEWS):
        value |= cycle.valid[x] << (161 - 2 * x)
        value |= cycle.start[x] << (160 - 2 * x)
        lanes = 0
        for k in range(LANES):
            lanes |= (cycle.energy[x][k] & 0x1FFF) << (13 * k)
        value |= lanes << (52 * (2 - x))
    return value


def decode_cycle(value):
    valid = tuple((value >> (161 - 2 * x)) & 1 for x in range(VIEWS))
    start = tuple((value >> (160 - 2 * x)) & 1 for x in range(VIEWS))
    energy = tuple(
        tuple((value >> (52 * (2 - x) + 13 * k)) & 0x1FFF for k in range(LANES))
        for x in range(VIEWS))
    return Cycle((value >> 162) & 1, valid, start, energy)


class MacroomModel:
    def __init__(self, tables, peaks_per_view=PEAKS_PER_VIEW, atten_read_offsets=ATTEN_READ_OFFSETS):
        self.tables = tables
        self.peaks_per_view = peaks_per_view
        self.atten_read_offsets = tuple(atten_read_offsets)

    def window(self, raw, sequence=0):
        tables = self.tables
        p = self.peaks_per_view

        # gain and threshold
        energies = []
        for x in range(VIEWS):
            row = []
            for i in range(STRIPS):
                e = apply_gain(raw[x][i], tables.gain_of(x, i))
                row.append(e if e >= tables.threshold[x] else 0)
            energies.append(row)

        # peaks and top-P
        peaks = [find_peaks(energies[x]) for x in range(VIEWS)]
        kept = []
        dropped = 0
        for x in range(VIEWS):
            view_kept, view_dropped = keep_strongest(peaks[x], p)
            kept.append(view_kept)
            dropped += view_dropped

        # triplets
        candidates = []
        for iu in range(len(kept[0])):
            for iv in range(len(kept[1])):
                for iw in range(len(kept[2])):
                    chosen = (kept[0][iu], kept[1][iv], kept[2][iw])
                    centroid_sum = sum(peak.centroid for peak in chosen)
                    if abs(centroid_sum - tables.sum_target) > tables.sum_tolerance:
                        continue
                    t = iu * p * p + iv * p + iw
                    candidates.append((sum(peak.energy for peak in chosen), t, (iu, iv, iw)))

        # selector
        candidates.sort(key=lambda candidate: (-candidate[0], candidate[1]))
        slots = []
        for key, t, indices in candidates[:SLOTS]:
            chosen = [kept[x][indices[x]] for x in range(VIEWS)]
            slots.append(Slot(
                present=True, triplet=t, peaks=indices,
                energy=tuple(peak.energy for peak in chosen),
                centroid=tuple(peak.centroid for peak in chosen)))
        present = len(slots)
        while len(slots) < SLOTS:
            slots.append(Slot(present=False))

        # split shared peaks
        shares = [[0] * VIEWS for _ in range(SLOTS)]
        shared = [[0] * VIEWS for _ in range(SLOTS)]
        groups = []
        for x in range(VIEWS):
            done = set()
            for k in range(present):
                index = slots[k].peaks[x]
                if index in done:
                    continue
                done.add(index)
                members = [j for j in range(present) if slots[j].peaks[x] == index]
                others = [sum(slots[j].energy) - slots[j].energy[x] for j in members]
                group_shares, remainder_member, remainder = split_group(
                    slots[k].energy[x], others)
                assert members[remainder_member] == members[0]
                for j, share in zip(members, group_shares):
                    shares[j][x] = share
                    shared[j][x] = int(len(members) > 1)
                groups.append((x, index, members, remainder))

        # attenuation and word
        for k in range(SLOTS):
            slot = slots[k]
            if slot.present:
                slot.share = tuple(shares[k])
                slot.shared = tuple(shared[k])
                slot.corrected = tuple(
                    attenuate(tables, x, shares[k][x], slot.centroid[x],
                              slot.centroid[(x + 1) % VIEWS])
                    for x in range(VIEWS))
            slot.word = encode_word(slot, tables.sum_target, sequence)

        return WindowResult(
            energies=energies, peaks=peaks, kept=kept, dropped=dropped,
            valid_triplets=[(t, key) for key, t, _ in candidates], slots=slots,
            groups=groups, words=[slots[k].word for k in (3, 2, 1, 0)])

    def run(self, cycles, enable=None):
        tail = BEATS + max(self.atten_read_offsets, default=0) + 1
        cycles = list(cycles) + [Cycle()] * tail

        def enabled(t):
            if enable is None:
                return 1
            return enable[min(t, len(enable) - 1)]

        windows = []
        words = []
        discarded = ignored = dropped = 0
        sequence = 0
        current = None
        beats = []

        def finish(record, reason):
            nonlocal discarded
            record.discard = reason
            discarded = min(COUNTER_MAX, discarded + 1)
            windows.append(record)

        for t, cycle in enumerate(cycles):
            valid_count = sum(cycle.valid)
            start_count = sum(cycle.start)
            mismatch = valid_count not in (0, VIEWS) or start_count not in (0, VIEWS)
            start_beat = valid_count == VIEWS and start_count == VIEWS
            next_beat = valid_count == VIEWS and start_count == 0
            counted = False

            # continue or abort the open window
            if current is not None:
                if next_beat:
                    beats.append(cycle)
                    counted = True
                    if len(beats) == BEATS:
                        self._complete(current, beats, cycles, t)
                        dropped = min(COUNTER_MAX, dropped + current.dropped)
                        if current.discard:
                            finish(current, current.discard)
                        else:
                            windows.append(current)
                            words.extend(current.result.words)
                        current = None
                else:
                    reason = "start" if start_beat else "mismatch" if mismatch else "gap"
                    finish(current, reason)
                    current = None

            # open a window
            if not counted and start_beat and enabled(t):
                current = WindowRecord(sequence=sequence, start_cycle=t)
                sequence = (sequence + 1) & 0xF
                beats = [cycle]
                counted = True

            if valid_count and not counted:
                ignored = min(COUNTER_MAX, ignored + 1)

        return RunResult(words=words, windows=windows, discarded_windows=discarded,
                         ignored_beats=ignored, dropped_peaks=dropped)

    def _complete(self, record, beats, cycles, end):
        record.end_cycle = end
        raw = [[beats[i // LANES].energy[x][i % LANES] for i in range(STRIPS)]
               for x in range(VIEWS)]
        record.result = self.window(raw, record.sequence)

        # The macros allow no access in the cycle before or after a change of
        # their BIST select, so a select seen one cycle either side of a read
        # discards the window too.
        def hit(reads):
            seen = [t + d for t in reads for d in (-1, 0, 1)]
            return any(0 <= t < len(cycles) and cycles[t].bist_en for t in seen)

        gain_hit = hit([end - (BEATS - 1) + n for n in range(BEATS)])
        atten_hit = hit([end + r for r in self.atten_read_offsets])

        # Drops are counted unless the gain words came from the BIST side
        if not gain_hit:
            record.dropped = record.result.dropped
        if gain_hit or atten_hit:
            record.discard = "bist"
            record.result = None


def window_cycles(raw, bist_en=0):
    """Return the nine beats that carry one window's raw strips."""
    cycles = []
    for b in range(BEATS):
        energy = tuple(tuple(raw[x][LANES * b + k] for k in range(LANES)) for x in range(VIEWS))
        start = 1 if b == 0 else 0
        cycles.append(Cycle(bist_en, (1, 1, 1), (start,) * VIEWS, energy))
    return cycles
