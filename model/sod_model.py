"""Bit-exact reference model of the Gladex-SOD detector."""

from dataclasses import dataclass, field

# stream format
SYMBOLS = 32
SAMPLE_BITS = 6
LLR_BITS = 6
SAMPLE_MIN = -32
SAMPLE_MAX = 31
LLR_MIN = -32
LLR_MAX = 31

# trellis
STATES = 4
LEVELS = 16
AMPLITUDES = (-3, -1, 1, 3)
DEFAULT_MAIN = 6
DEFAULT_POST = 3
MSB_ONES = (2, 3)
LSB_ONES = (1, 2)
DIFFERENCE_BITS = 7
BRANCH_MAX = 63
METRIC_MASK = 0xFF
METRIC_SIGN = 0x80
COMPARE_LIMIT = 127
SPREAD_LIMIT = 63
SUM_BITS = 10

# windows
SUB_BLOCK = 16
OVERLAP = 12
WINDOW = OVERLAP + SUB_BLOCK + OVERLAP
TAIL_START = SYMBOLS - OVERLAP
HEAD_WINDOW = 9

# array
TILES = 16
BINS = 32


class ModelError(Exception):
    pass


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, low, high):
    return max(low, min(high, value))


# level tables

def channel_table(main, post, amplitudes=AMPLITUDES, offset=0.0):
    table = []
    for s in range(STATES):
        for p in range(STATES):
            level = main * amplitudes[s] + post * amplitudes[p] + offset
            table.append(saturate(round_half_up(level), SAMPLE_MIN, SAMPLE_MAX))
    return tuple(table)


def round_half_up(value):
    whole = int(value // 1)
    return whole + 1 if value - whole >= 0.5 else whole


def default_table():
    return channel_table(DEFAULT_MAIN, DEFAULT_POST)


def check_table(table):
    table = tuple(table)
    if len(table) != LEVELS or any(not SAMPLE_MIN <= level <= SAMPLE_MAX for level in table):
        raise ModelError(f"bad level table {table}")
    return table


# level-table update
# The top sends one entry per cycle after the commit fires in cycle c. Entry k
# reaches every tile's copy in cycle c + 4 + k, and the crossing's acknowledge
# leaves the clk domain in cycle c + 19.
UPDATE_FIRST = 4
UPDATE_ACKNOWLEDGE = UPDATE_FIRST + LEVELS - 1


def tile_table(cycle, fire, old, new):
    """Table that every tile holds in a cycle, for a commit fired at fire."""
    old = check_table(old)
    new = check_table(new)
    loaded = saturate(cycle - fire - UPDATE_FIRST + 1, 0, LEVELS)
    return new[:loaded] + old[loaded:]


def table_for_word(first_use, last_use, fire, old, new):
    """The one table that a word's engine reads, or None when it is mixed."""
    tables = {tile_table(cycle, fire, old, new) for cycle in range(first_use, last_use + 1)}
    return tables.pop() if len(tables) == 1 else None


# word packing

def unpack_samples(word):
    if not 0 <= word < 1 << (SYMBOLS * SAMPLE_BITS):
        raise ModelError("input word out of range")
    return [signed(word >> (SAMPLE_BITS * i), SAMPLE_BITS) for i in range(SYMBOLS)]


def pack_samples(samples):
    if len(samples) != SYMBOLS:
        raise ModelError("a word holds 32 samples")
    word = 0
    for i, sample in enumerate(samples):
        if not SAMPLE_MIN <= sample <= SAMPLE_MAX:
            raise ModelError(f"sample {sample} out of range")
        word |= (sample & 0x3F) << (SAMPLE_BITS * i)
    return word


def pack_llrs(llrs):
    word = 0
    for i, (msb, lsb) in enumerate(llrs):
        field_bits = ((msb & 0x3F) << LLR_BITS) | (lsb & 0x3F)
        word |= field_bits << (2 * LLR_BITS * i)
    return word


def unpack_llrs(word):
    pairs = []
    for i in range(SYMBOLS):
        field_bits = word >> (2 * LLR_BITS * i)
        pairs.append((signed(field_bits >> LLR_BITS, LLR_BITS), signed(field_bits, LLR_BITS)))
    return pairs


# LLR output stage

def halve(difference):
    return saturate(difference >> 1, LLR_MIN, LLR_MAX)


def histogram(llr_words):
    bins = [0] * BINS
    for word in llr_words:
        for msb, lsb in unpack_llrs(word):
            bins[min(abs(msb), BINS - 1)] += 1
            bins[min(abs(lsb), BINS - 1)] += 1
    return bins


# schedule

def latency(tile):
    west_port = 1
    sample_chain = tile
    capture = 1
    branch_stage = 1
    forward_warm_up = OVERLAP
    forward = SUB_BLOCK - 1
    backward = SUB_BLOCK
    llr_stages = 3
    insert = 1
    llr_chain = TILES - 1 - tile
    east_port = 1
    return (west_port + sample_chain + capture + branch_stage + forward_warm_up + forward
            + backward + llr_stages + insert + llr_chain + east_port)


LATENCY = latency(0)


def word_tag(index):
    return index % TILES


# state metrics

@dataclass(frozen=True)
class Metrics:
    mod: tuple
    true: tuple

    @classmethod
    def equal(cls):
        return cls((0,) * STATES, (0,) * STATES)

    @classmethod
    def from_true(cls, values):
        return cls(tuple(value & METRIC_MASK for value in values), tuple(values))


@dataclass
class Coverage:
    compares: int = 0
    ties: int = 0
    equal_steps: int = 0
    saturated_steps: int = 0
    max_compare_difference: int = 0
    max_spread: int = 0
    wrapped_compares: int = 0
    saturated_llrs: int = 0
    missing_previous: int = 0
    missing_next: int = 0
    select_hits: list = field(default_factory=lambda: [0] * STATES)


class Detector:
    def __init__(self, table=None, coverage=None):
        self.table = check_table(default_table() if table is None else table)
        self.coverage = coverage
        self._metric_cache = {}

    # branch metrics

    def branch_metrics(self, sample):
        cached = self._metric_cache.get(sample)
        if cached is not None:
            return cached
        if not SAMPLE_MIN <= sample <= SAMPLE_MAX:
            raise ModelError(f"sample {sample} out of range")
        metrics = []
        for p in range(STATES):
            row = []
            for s in range(STATES):
                difference = sample - self.table[4 * s + p]
                if signed(difference, DIFFERENCE_BITS) != difference:
                    raise ModelError("branch difference exceeds 7 bits")
                row.append(min(difference * difference, BRANCH_MAX))
            metrics.append(tuple(row))
        metrics = tuple(metrics)
        self._metric_cache[sample] = metrics
        return metrics

    # compare-select

    def is_less(self, left, right):
        difference = left[1] - right[1]
        if not -COMPARE_LIMIT <= difference <= COMPARE_LIMIT:
            raise ModelError(f"compare difference {difference} outside -127..127")
        less = ((left[0] - right[0]) & METRIC_MASK) & METRIC_SIGN != 0
        if less != (difference < 0):
            raise ModelError("sign compare disagrees with the true order")
        if self.coverage is not None:
            self.coverage.compares += 1
            self.coverage.ties += difference == 0
            self.coverage.wrapped_compares += (left[0] < right[0]) != less
            self.coverage.max_compare_difference = max(self.coverage.max_compare_difference,
                                                       abs(difference))
        return less

    def select(self, candidates):
        beats = [[True] * STATES for _ in range(STATES)]
        for low in range(STATES):
            for high in range(low + 1, STATES):
                high_smaller = self.is_less(candidates[high], candidates[low])
                beats[low][high] = not high_smaller
                beats[high][low] = high_smaller
        one_hot = [all(beats[i][j] for j in range(STATES) if j != i) for i in range(STATES)]
        if one_hot.count(True) != 1:
            raise ModelError(f"select is not one-hot: {one_hot}")
        index = one_hot.index(True)
        mod, true = candidates[index]
        if true != min(candidate[1] for candidate in candidates) or mod != true & METRIC_MASK:
            raise ModelError("select missed the minimum")
        if self.coverage is not None:
            self.coverage.select_hits[index] += 1
        return index, mod, true

    def check_live(self, metrics):
        spread = max(metrics.true) - min(metrics.true)
        if spread > SPREAD_LIMIT:
            raise ModelError(f"live spread {spread} above 63")
        if any(mod != true & METRIC_MASK for mod, true in zip(metrics.mod, metrics.true)):
            raise ModelError("modulo metric lost track of the true metric")
        if self.coverage is not None:
            self.coverage.max_spread = max(self.coverage.max_spread, spread)
            self.coverage.equal_steps += spread == 0

    # recursion steps

    def _note_branches(self, branches):
        if self.coverage is not None and all(g == BRANCH_MAX for row in branches for g in row):
            self.coverage.saturated_steps += 1

    def forward_step(self, alpha, branches):
        self._note_branches(branches)
        mod, true = [], []
        for s in range(STATES):
            candidates = [((alpha.mod[p] + branches[p][s]) & METRIC_MASK, alpha.true[p] + branches[p][s])
                          for p in range(STATES)]
            _, value_mod, value_true = self.select(candidates)
            mod.append(value_mod)
            true.append(value_true)
        result = Metrics(tuple(mod), tuple(true))
        self.check_live(result)
        return result

    def backward_step(self, beta, branches):
        self._note_branches(branches)
        mod, true = [], []
        for p in range(STATES):
            candidates = [((branches[p][s] + beta.mod[s]) & METRIC_MASK, branches[p][s] + beta.true[s])
                          for s in range(STATES)]
            _, value_mod, value_true = self.select(candidates)
            mod.append(value_mod)
            true.append(value_true)
        result = Metrics(tuple(mod), tuple(true))
        self.check_live(result)
        return result

    # LLRs

    def normalize(self, metrics):
        values = []
        for state in range(STATES):
            value = signed(metrics.mod[state] - metrics.mod[0], 8)
            if value != metrics.true[state] - metrics.true[0]:
                raise ModelError("normalized metric is not exact")
            values.append(value)
        return values

    def symbol_llrs(self, alpha, beta, branches):
        a = self.normalize(alpha)
        b = self.normalize(beta)
        sums = [[a[p] + branches[p][s] + b[s] for s in range(STATES)] for p in range(STATES)]
        for row in sums:
            for total in row:
                if signed(total, SUM_BITS) != total:
                    raise ModelError("branch sum exceeds 10 bits")
        pair = []
        for ones in (MSB_ONES, LSB_ONES):
            one = min(sums[p][s] for p in range(STATES) for s in range(STATES) if s in ones)
            zero = min(sums[p][s] for p in range(STATES) for s in range(STATES) if s not in ones)
            llr = halve(one - zero)
            if self.coverage is not None:
                self.coverage.saturated_llrs += llr in (LLR_MIN, LLR_MAX)
            pair.append(llr)
        return tuple(pair)

    # engines

    def decode_half(self, window, forward_known, backward_known):
        branches = [None if sample is None else self.branch_metrics(sample) for sample in window]

        alpha = Metrics.equal()
        if forward_known:
            for j in range(OVERLAP):
                alpha = self.forward_step(alpha, branches[j])
        alphas = [alpha]
        for j in range(OVERLAP, OVERLAP + SUB_BLOCK - 1):
            alphas.append(self.forward_step(alphas[-1], branches[j]))

        beta = Metrics.equal()
        if backward_known:
            for j in reversed(range(OVERLAP + SUB_BLOCK, WINDOW)):
                beta = self.backward_step(beta, branches[j])

        llrs = [None] * SUB_BLOCK
        for j in reversed(range(SUB_BLOCK)):
            llrs[j] = self.symbol_llrs(alphas[j], beta, branches[OVERLAP + j])
            if j:
                beta = self.backward_step(beta, branches[OVERLAP + j])
        return llrs

    def decode_word(self, samples, previous_tail=None, next_head=None):
        if len(samples) != SYMBOLS:
            raise ModelError("a word holds 32 samples")
        if previous_tail is not None and len(previous_tail) != OVERLAP:
            raise ModelError("previous tail holds 12 samples")
        if next_head is not None and len(next_head) != OVERLAP:
            raise ModelError("next head holds 12 samples")
        if self.coverage is not None:
            self.coverage.missing_previous += previous_tail is None
            self.coverage.missing_next += next_head is None

        padding = [None] * OVERLAP
        first = list(previous_tail or padding) + list(samples[:SUB_BLOCK + OVERLAP])
        second = list(samples[SUB_BLOCK - OVERLAP:]) + list(next_head or padding)
        return (self.decode_half(first, previous_tail is not None, True)
                + self.decode_half(second, True, next_head is not None))

    # stream

    def run(self, stream):
        words = [unpack_samples(word) for _, word in stream]
        cycles = [cycle for cycle, _ in stream]
        if any(cycle < 0 for cycle in cycles) or any(b <= a for a, b in zip(cycles, cycles[1:])):
            raise ModelError("stream cycles must start at 0 or later and increase")

        outputs = []
        for index, samples in enumerate(words):
            previous_tail = words[index - 1][TAIL_START:] if index else None
            next_head = None
            if index + 1 < len(words) and cycles[index + 1] - cycles[index] <= HEAD_WINDOW:
                next_head = words[index + 1][:OVERLAP]
            llrs = self.decode_word(samples, previous_tail, next_head)
            outputs.append((cycles[index] + latency(word_tag(index)), pack_llrs(llrs)))
        return outputs


def run_stream(stream, table=None, coverage=None):
    return Detector(table, coverage).run(stream)


def stream_from_gaps(gaps, words):
    if len(gaps) != len(words):
        raise ModelError("one gap per word")
    stream = []
    cycle = -1
    for gap, word in zip(gaps, words):
        cycle += gap + 1
        stream.append((cycle, word))
    return stream


def gaps_from_stream(stream):
    gaps = []
    previous = -1
    for cycle, _ in stream:
        gaps.append(cycle - previous - 1)
        previous = cycle
    return gaps
