# ---------------------------------------------------------------------------
# xcor_model.py    Bit-exact reference model of the correlator tile
# ---------------------------------------------------------------------------

from dataclasses import dataclass, field

import numpy as np

# ---------------------------------------------------------------------------
# Constants
# ---------------------------------------------------------------------------

LAGS = 16
HALF_LAGS = LAGS // 2
INPUTS = 4
SUBBANDS = 4
PRODUCTS = 10

FIRST_WORD = 128
FRAME_CYCLES = 1024
LAG_START = FIRST_WORD + HALF_LAGS
MAX_FRAMES_LIMIT = 131072

BLOCK_WORDS = PRODUCTS * LAGS // 2 + 2 * INPUTS + (PRODUCTS + 1) // 2
HEADER_WORD = SUBBANDS * BLOCK_WORDS
IMAGE_WORDS = 384

THRESHOLD_DEFAULT = 32
SK_WINDOW_DEFAULT = 0x40002000
THRESHOLDS_DEFAULT = 0x20202020

PROTOTYPE = np.array([
      0,   -1,   -3,   -6,  -10,  -13,  -12,   -6,
      9,   34,   69,  113,  159,  203,  237,  255,
    255,  237,  203,  159,  113,   69,   34,    9,
     -6,  -12,  -13,  -10,   -6,   -3,   -1,    0,
], dtype=np.int64)

COSINE = np.array([
    [ 35,   12,  -12,  -35,  -52,  -62,  -62,  -52],
    [ 62,   35,  -35,  -62,  -12,   52,   52,  -12],
    [-12,  -52,   52,   12,  -62,   35,   35,  -62],
    [ 52,  -62,   62,  -52,   35,  -12,  -12,   35],
], dtype=np.int64)

PAIRS = [(0, 0), (1, 1), (2, 2), (3, 3),
         (0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3)]

MASK32 = (1 << 32) - 1

# Ownership timing, in clk edges after an integration's end. The readout
# starts at frame cycle 128 and four streams of 93 words follow in turn, so
# the image is still being written 500 edges after the end and has been
# handed over 1,324 edges after it. Between the two, and within 100 ns and a
# margin of a release, the outcome is not fixed and the model refuses it.
RELEASE_GUARD = 110 + 64
HANDOVER_EARLY = 500
HANDOVER_LATE = FRAME_CYCLES + 300

# Configuration written on the fabric side reaches integrations whose first
# frame starts 1 us (1,101 edges at 909 ps) or more after the write.
CONFIG_DELAY = 1101
CONFIG_GUARD = 64

# Flag window ECO: a flagged input is also dropped in the next two frames
ECO_HOLD_FRAMES = 2


# ---------------------------------------------------------------------------
# Configuration
# ---------------------------------------------------------------------------

@dataclass(frozen=True)
class Config:
    max_frames: int = MAX_FRAMES_LIMIT
    sk_window: int = SK_WINDOW_DEFAULT
    thresholds: tuple = (THRESHOLDS_DEFAULT,) * SUBBANDS

    @property
    def sk_low(self):
        return self.sk_window & 0xFFFF

    @property
    def sk_high(self):
        return self.sk_window >> 16

    def threshold(self, subband, source):
        return (self.thresholds[subband] >> (8 * source)) & 0xFF


# ---------------------------------------------------------------------------
# Filter bank
# ---------------------------------------------------------------------------

def samples(words):
    """Signed 4-bit samples of ADC words, sample 4w + j from bits 4j+3:4j."""
    words = np.asarray(words, dtype=np.int64)
    nibbles = (words[:, None] >> (4 * np.arange(4))) & 15
    return np.where(nibbles >= 8, nibbles - 16, nibbles).reshape(-1)


def sat8(value):
    return np.clip(value, -128, 127)


def filter_bank(words):
    """Subband samples y[s][w] of one input, history before word 0 zero."""
    x = samples(words)
    count = len(words)
    padded = np.concatenate([np.zeros(32, dtype=np.int64), x])
    newest = 4 * np.arange(count) + 3 + 32
    branch = np.zeros((8, count), dtype=np.int64)
    for k in range(8):
        for l in range(4):
            sign = -1 if l & 1 else 1
            branch[k] += sign * PROTOTYPE[k + 8 * l] * padded[newest - k - 8 * l]
    modulated = COSINE @ branch
    return sat8((modulated + 2048) >> 12)


def impulse_response(subband):
    """Taps h[n] with y[w] = sum h[n] x[4w + 3 - n]."""
    n = np.arange(32)
    sign = np.where((n // 8) & 1, -1, 1)
    return COSINE[subband][n % 8] * sign * PROTOTYPE


# ---------------------------------------------------------------------------
# Requantizer, power sums and SK test
# ---------------------------------------------------------------------------

def requantize(y, threshold):
    y = np.asarray(y, dtype=np.int64)
    threshold = np.asarray(threshold, dtype=np.int64)
    positive = np.where(y >= threshold, 3, 1)
    negative = np.where(y > -threshold, -1, -3)
    return np.where(y >= 0, positive, negative)


def power_sums(y, frames):
    """S1 and S2 of power frames 0 .. frames-1 of one subband stream."""
    span = np.asarray(y[FIRST_WORD:FIRST_WORD + frames * FRAME_CYCLES], dtype=np.int64)
    span = span.reshape(frames, FRAME_CYCLES)
    square = span * span
    return square.sum(axis=1), (square * square).sum(axis=1)


def sk_flag(s1, s2, sk_low, sk_high):
    a = int(s2) << 22
    b = int(s1) * int(s1)
    return a < sk_low * b or a > sk_high * b


def flag_window(flags, hold=ECO_HOLD_FRAMES):
    """Dropped inputs by frame: a flag in frame n drops frames n to n + hold.

    flags has frames on its last axis, frame 0 first after a core reset.
    """
    flags = np.asarray(flags, dtype=bool)
    dropped = flags.copy()
    for extra in range(1, hold + 1):
        dropped[..., extra:] |= flags[..., :-extra]
    return dropped


# ---------------------------------------------------------------------------
# Lag products
# ---------------------------------------------------------------------------

def lag_frame_sums(levels, frames):
    """Frame sums [q][k][n] of the lag products of one partition."""
    levels = np.asarray(levels, dtype=np.int64)
    t = LAG_START + np.arange(frames * FRAME_CYCLES)
    sums = np.zeros((PRODUCTS, LAGS, frames), dtype=np.int64)
    for q, (i, j) in enumerate(PAIRS):
        centre = levels[i][t - HALF_LAGS]
        for k in range(LAGS):
            if i == j:
                other = levels[i][t - HALF_LAGS - k]
            else:
                other = levels[j][t - k]
            sums[q, k] = (centre * other).reshape(frames, FRAME_CYCLES).sum(axis=1)
    return sums


# ---------------------------------------------------------------------------
# Tile
# ---------------------------------------------------------------------------

@dataclass
class Integration:
    number: int
    first: int
    last: int
    config: Config
    end_max: bool
    end_strobe: bool
    dumped: bool = False
    abandoned: bool = False
    discards: int = 0
    lag_sums: np.ndarray = None
    power: np.ndarray = None
    counts: np.ndarray = None
    image: list = field(default_factory=list)

    @property
    def frames(self):
        return self.last - self.first + 1

    @property
    def start_edge(self):
        return frame_edge(self.first)

    @property
    def end_edge(self):
        return frame_edge(self.last + 1)


def frame_edge(frame):
    """Edge of the first ADC word of a power frame."""
    return FIRST_WORD + FRAME_CYCLES * frame


def frame_of_edge(edge):
    return (edge - FIRST_WORD) // FRAME_CYCLES


class Epoch:
    """Core side from one rise of rst_n to the next assertion.

    adc holds the ADC words of the four inputs by edge, edge 0 being the
    first after rst_n rises. configs lists (first, last, Config) for each
    configuration write that lands between two edges, and (None, Config) for
    the copy held at edge 0. releases lists the (first, last) edges of image
    releases and hresets the edges at which hresetn is asserted.
    eco_flag_window selects the flag window ECO, in which a flag also drops
    the next ECO_HOLD_FRAMES frames of its input.
    """

    def __init__(self, adc, strobes=(), configs=None, releases=(), hresets=(),
                 eco_flag_window=False):
        self.eco_flag_window = eco_flag_window
        self.adc = np.asarray(adc, dtype=np.int64)
        self.edges = self.adc.shape[1]
        self.strobes = sorted(set(e for e in strobes if e >= FIRST_WORD))
        self.configs = sorted((entry if len(entry) == 3 else (entry[0], entry[0], entry[1])
                               for entry in configs or [(None, Config())]),
                              key=lambda entry: -1 if entry[0] is None else entry[0])
        self.releases = sorted(releases)
        self.hresets = sorted(hresets)
        self.frames = max(0, (self.edges - LAG_START - FRAME_CYCLES) // FRAME_CYCLES + 1)
        self.y = np.stack([filter_bank(self.adc[i]) for i in range(INPUTS)])
        self._build_integrations()
        self._requantize()
        self._decide()
        self._ownership()

    # Integration boundaries, each with its configuration
    def config_at(self, edge, strict=True):
        """Newest configuration applied to an integration starting at edge.

        Entries are (first, last, config): the write lands between edges first
        and last. A boundary less than 1 us after the write may take either
        value, which is refused unless both are the same.
        """
        chosen = self.configs[0][2]
        possible = []
        for first, last, config in self.configs:
            if first is None or last + CONFIG_DELAY + CONFIG_GUARD <= edge:
                chosen = config
                possible = []
            elif first <= edge:
                possible.append(config)
        if strict and any(config != chosen for config in possible):
            raise ValueError(f"integration boundary at edge {edge} too close to a "
                             f"configuration write")
        return chosen

    def _build_integrations(self):
        marked = np.zeros(self.frames + 1, dtype=bool)
        for edge in self.strobes:
            frame = frame_of_edge(edge)
            if frame <= self.frames:
                marked[frame] = True
        self.integrations = []
        self.frame_config = []
        first = 0
        while True:
            config = self.config_at(frame_edge(first), first < self.frames)
            last = first
            while last < self.frames:
                if marked[last] or last - first + 1 == config.max_frames:
                    break
                last += 1
            self.frame_config += [config] * (min(last, self.frames) - first + 1)
            if last == self.frames:
                break
            self.integrations.append(Integration(
                len(self.integrations), first, last, config,
                last - first + 1 == config.max_frames, bool(marked[last])))
            first = last + 1

    def config_of_frame(self, frame):
        return self.frame_config[frame]

    # Levels, each sample with the threshold of its power frame's integration
    def _requantize(self):
        count = self.edges
        frame = np.clip(frame_of_edge(np.arange(count)), -1, self.frames)
        self.levels = np.zeros((SUBBANDS, INPUTS, count), dtype=np.int64)
        for s in range(SUBBANDS):
            for i in range(INPUTS):
                table = [self.config_of_frame(n).threshold(s, i) for n in range(self.frames + 1)]
                threshold = np.array([THRESHOLD_DEFAULT] + table)[frame + 1]
                self.levels[s, i] = requantize(self.y[i, s], threshold)

    # Frame sums, flags and commits
    def _decide(self):
        frames = self.frames
        self.s1 = np.zeros((SUBBANDS, INPUTS, frames), dtype=np.int64)
        self.s2 = np.zeros((SUBBANDS, INPUTS, frames), dtype=np.int64)
        self.flags = np.zeros((SUBBANDS, INPUTS, frames), dtype=bool)
        self.sums = np.zeros((SUBBANDS, PRODUCTS, LAGS, frames), dtype=np.int64)
        self.dropped = self.flags
        if frames == 0:
            return
        for s in range(SUBBANDS):
            for i in range(INPUTS):
                self.s1[s, i], self.s2[s, i] = power_sums(self.y[i, s], frames)
            self.sums[s] = lag_frame_sums(self.levels[s], frames)
        for n in range(frames):
            config = self.config_of_frame(n)
            for s in range(SUBBANDS):
                for i in range(INPUTS):
                    self.flags[s, i, n] = sk_flag(self.s1[s, i, n], self.s2[s, i, n],
                                                  config.sk_low, config.sk_high)
        if self.eco_flag_window:
            self.dropped = flag_window(self.flags)
        for integration in self.integrations:
            self._commit(integration)

    def committed(self, subband, product, frame):
        i, j = PAIRS[product]
        return not (self.dropped[subband, i, frame] or self.dropped[subband, j, frame])

    def _commit(self, integration):
        lag_sums = np.zeros((SUBBANDS, PRODUCTS, LAGS), dtype=np.int64)
        power = np.zeros((SUBBANDS, INPUTS, 2), dtype=np.int64)
        counts = np.zeros((SUBBANDS, PRODUCTS), dtype=np.int64)
        for n in range(integration.first, integration.last + 1):
            for s in range(SUBBANDS):
                for q in range(PRODUCTS):
                    if self.committed(s, q, n):
                        lag_sums[s, q] += self.sums[s, q, :, n]
                        counts[s, q] += 1
                for i in range(INPUTS):
                    if not self.dropped[s, i, n]:
                        power[s, i, 0] += self.s1[s, i, n]
                        power[s, i, 1] += self.s2[s, i, n]
        integration.lag_sums = lag_sums
        integration.power = power
        integration.counts = counts

    # Image ownership, discards and image words
    def _ownership(self):
        events = [(high, "release", (low, high)) for low, high in self.releases]
        events += [(edge, "hreset", edge) for edge in self.hresets]
        events.sort(key=lambda event: event[0])
        self.owner = None
        self.pending = 0
        for integration in self.integrations:
            end = integration.end_edge
            while events and events[0][0] < end:
                self._host_event(*events.pop(0))
            for low, high in self.releases:
                if low - RELEASE_GUARD <= end <= high + RELEASE_GUARD:
                    raise ValueError(f"integration end at edge {end} inside release window "
                                     f"({low}, {high})")
            for edge in self.hresets:
                if edge - RELEASE_GUARD <= end <= edge + RELEASE_GUARD:
                    raise ValueError(f"integration end at edge {end} close to a fabric reset")
            if self.owner is None:
                integration.dumped = True
                integration.discards = self.pending
                self.pending = 0
                self.owner = integration
            else:
                self.pending += 1
        for event in events:
            self._host_event(*event)
        for integration in self.integrations:
            if integration.dumped:
                integration.image = image_words(integration)

    def _host_event(self, edge, kind, value):
        owner = self.owner
        if kind == "release":
            if owner is None or value[0] < owner.end_edge + HANDOVER_LATE:
                raise ValueError(f"release window {value} has no image to release")
        elif owner is not None:
            since = edge - owner.end_edge
            if since < HANDOVER_EARLY:
                # The abandoned image carried the discards before it. Whether
                # they survive in the next header is not fixed, so refuse it.
                if owner.discards:
                    raise ValueError(f"abandoned integration {owner.number} carried discards")
                owner.dumped = False
                owner.abandoned = True
                self.pending += 1
            elif since < HANDOVER_LATE:
                raise ValueError(f"fabric reset at edge {edge} too close to a handover")
        self.owner = None

    @property
    def dumped(self):
        return [i for i in self.integrations if i.dumped]


def image_words(integration):
    words = [0] * IMAGE_WORDS
    for s in range(SUBBANDS):
        base = s * BLOCK_WORDS
        for q in range(PRODUCTS):
            for e in range(LAGS // 2):
                low = int(integration.lag_sums[s, q, 2 * e]) & MASK32
                high = int(integration.lag_sums[s, q, 2 * e + 1]) & MASK32
                words[base + LAGS // 2 * q + e] = low | high << 32
        stats = base + PRODUCTS * LAGS // 2
        for i in range(INPUTS):
            words[stats + 2 * i] = int(integration.power[s, i, 0])
            words[stats + 2 * i + 1] = int(integration.power[s, i, 1])
        counters = stats + 2 * INPUTS
        for r in range((PRODUCTS + 1) // 2):
            words[counters + r] = int(integration.counts[s, 2 * r]) | int(integration.counts[s, 2 * r + 1]) << 32
    config = integration.config
    words[HEADER_WORD] = integration.frames | integration.number << 32
    words[HEADER_WORD + 1] = (integration.discards | int(integration.end_max) << 32
                              | int(integration.end_strobe) << 33)
    words[HEADER_WORD + 2] = config.sk_window | config.max_frames << 32
    words[HEADER_WORD + 3] = config.thresholds[0] | config.thresholds[1] << 32
    words[HEADER_WORD + 4] = config.thresholds[2] | config.thresholds[3] << 32
    return words


# ---------------------------------------------------------------------------
# Stimulus generator shared with the testbench
# ---------------------------------------------------------------------------

def mix32(value):
    value = np.asarray(value, dtype=np.uint64) & 0xFFFFFFFF
    value ^= value >> np.uint64(16)
    value = (value * np.uint64(0x85EBCA6B)) & np.uint64(0xFFFFFFFF)
    value ^= value >> np.uint64(13)
    value = (value * np.uint64(0xC2B2AE35)) & np.uint64(0xFFFFFFFF)
    value ^= value >> np.uint64(16)
    return value


def noise_words(seed, edges, shift):
    """ADC words of the noise source, one per global clk edge."""
    edges = np.asarray(edges, dtype=np.uint64)
    hashed = mix32(edges * np.uint64(0x9E3779B1) + np.uint64(seed))
    nibbles = (hashed[:, None] >> (np.uint64(4) * np.arange(4, dtype=np.uint64))) & np.uint64(15)
    signed = np.where(nibbles >= 8, nibbles.astype(np.int64) - 16, nibbles.astype(np.int64))
    signed = (signed + ((1 << shift) >> 1)) >> shift
    return ((signed & 15) << (4 * np.arange(4))).sum(axis=1)


def pack_samples(values):
    """ADC words from a flat list of 4-bit samples, sample 0 earliest."""
    values = np.asarray(values, dtype=np.int64).reshape(-1, 4)
    return ((values & 15) << (4 * np.arange(4))).sum(axis=1)

