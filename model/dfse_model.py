"""Bit-exact reference model of jadeite-dfse, from the trellis step to the top and tile pins."""

from dataclasses import dataclass, field

# Symbols and metrics
LEVELS = (-3, -1, 1, 3)
GRAY = (0b00, 0b01, 0b11, 0b10)
STATES = 4

MAIN_CURSOR = 16
BRANCH_METRIC_MAX = 63
METRIC_MODULUS = 512

# Stream and engines
SAMPLES_PER_WORD = 100
SAMPLE_BITS = 6
ENGINES = 160
ENGINES_PER_TILE = 10
TILES = 16

WARMUP_STEPS = {12: 7, 18: 10}

# Pin timing in clk edges
PORT_TO_WORD_ZERO = 8
COMMIT_TO_MARKER = 6
COMMIT_BUSY_CYCLES = 64
CORE_RESET_OUTPUT_ZERO = 5
CORE_RESET_COMMIT_REFUSED = 4
AXI_RESET_ACTS = 4
AXI_FIRST_SAMPLE = 4

# AXI responses and channels
OKAY = 0b00
SLVERR = 0b10
READ = "read"
WRITE = "write"


# Window geometry

@dataclass(frozen=True)
class Geometry:
    overlap: int
    window: int
    warmup: int
    kept: int
    merge: int
    period: int
    words_per_tile: int
    latency: int
    tile_latency: int


def geometry(overlap):
    if overlap not in WARMUP_STEPS:
        raise ValueError(f"overlap {overlap} is not one of {sorted(WARMUP_STEPS)}")
    window = 8 * overlap // 3
    kept = 5 * overlap // 3
    warmup = WARMUP_STEPS[overlap]
    period = ENGINES * kept // SAMPLES_PER_WORD
    return Geometry(
        overlap=overlap,
        window=window,
        warmup=warmup,
        kept=kept,
        merge=window - warmup - kept,
        period=period,
        words_per_tile=period // TILES,
        latency=window + 7,
        tile_latency=window + 4,
    )


def commit_marker_word(edge):
    """Word that first uses a commit accepted at an edge counted from the core-reset release."""
    return edge - COMMIT_TO_MARKER


def window_start(window, geo):
    return geo.kept * window - geo.warmup


def window_first_word(window, geo):
    return window_start(window, geo) // SAMPLES_PER_WORD


# Coefficients

def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


@dataclass(frozen=True)
class CoefficientSet:
    """alpha and h2 to h5 as signed integers in quarter LSBs per unit level."""

    alpha: int = 8
    h2: int = 0
    h3: int = 0
    h4: int = 0
    h5: int = 0

    @classmethod
    def from_registers(cls, values):
        return cls(*(signed8(value) for value in values))

    def registers(self):
        return tuple(value & 0xFF for value in (self.alpha, self.h2, self.h3, self.h4, self.h5))

    def taps(self):
        return (self.h2, self.h3, self.h4, self.h5)

    def bus(self):
        word = 0
        for index, value in enumerate(self.registers()):
            word |= value << (8 * index)
        return word


DEFAULT_SET = CoefficientSet()


# Branch metrics

def interference(state, history, coefficients):
    """State term and per-survivor post-cursors in quarter LSBs.

    history holds the survivor's x(k-2) to x(k-5) as symbols, None before the window.
    """
    total = coefficients.alpha * LEVELS[state]
    for tap, past in zip(coefficients.taps(), history):
        if past is not None:
            total += tap * LEVELS[past]
    return total


def expected_sample(symbol, state, history, coefficients):
    return MAIN_CURSOR * LEVELS[symbol] + interference(state, history, coefficients)


def saturated_metric(error):
    return min(BRANCH_METRIC_MAX, abs(error) // 4)


def branch_metric(sample, symbol, state, history, coefficients):
    return saturated_metric(4 * sample - expected_sample(symbol, state, history, coefficients))


# Path metrics

def metric_less(first, second):
    return (first - second) % METRIC_MODULUS >= METRIC_MODULUS // 2


def add_compare_select(metrics, branch_metrics, stats=None):
    """Least sum over the four predecessors, the lower state on a tie."""
    best_state = 0
    best_sum = (metrics[0] + branch_metrics[0]) % METRIC_MODULUS
    for state in range(1, STATES):
        total = (metrics[state] + branch_metrics[state]) % METRIC_MODULUS
        if metric_less(total, best_sum):
            best_state = state
            best_sum = total
        elif stats is not None and total == best_sum:
            stats["ties"] = stats.get("ties", 0) + 1
    return best_state, best_sum


def least_metric_state(metrics, stats=None):
    best = 0
    for state in range(1, STATES):
        if metric_less(metrics[state], metrics[best]):
            best = state
        elif stats is not None and metrics[state] == metrics[best]:
            stats["final_ties"] = stats.get("final_ties", 0) + 1
    return best


def survivor_history(survivor, step):
    return tuple(survivor[step - lag] if step - lag >= 0 else None for lag in (2, 3, 4, 5))


# Window decode

def run_trellis(samples, coefficients, stats=None):
    """Final path metrics and survivors of a window started from zero metrics and no history."""
    metrics = [0] * STATES
    survivors = [[] for _ in range(STATES)]

    for step, sample in enumerate(samples):
        histories = [survivor_history(survivors[state], step) for state in range(STATES)]
        offsets = [interference(state, histories[state], coefficients) for state in range(STATES)]
        new_metrics = []
        new_survivors = []
        for symbol in range(STATES):
            branch_metrics = [saturated_metric(4 * sample - MAIN_CURSOR * LEVELS[symbol] - offsets[state])
                              for state in range(STATES)]
            if stats is not None:
                stats["branches"] = stats.get("branches", 0) + STATES
                stats["saturated"] = stats.get("saturated", 0) + branch_metrics.count(BRANCH_METRIC_MAX)
                stats["wraps"] = stats.get("wraps", 0) + sum(
                    metrics[state] + branch_metrics[state] >= METRIC_MODULUS for state in range(STATES))
            state, metric = add_compare_select(metrics, branch_metrics, stats)
            new_metrics.append(metric)
            new_survivors.append(survivors[state] + [symbol])
        metrics = new_metrics
        survivors = new_survivors

    return metrics, survivors


def decode_window(samples, coefficients, stats=None):
    metrics, survivors = run_trellis(samples, coefficients, stats)
    return survivors[least_metric_state(metrics, stats)]


def kept_decisions(samples, coefficients, geo, stats=None):
    path = decode_window(samples, coefficients, stats)
    return path[geo.warmup:geo.warmup + geo.kept]


# Stream decode

class CoefficientSchedule:
    """Coefficient sets by the first word whose windows use them."""

    def __init__(self, initial):
        self.changes = [(-1, initial)]

    def add(self, word, coefficients):
        if word <= self.changes[-1][0]:
            raise ValueError(f"coefficient change at word {word} is not after word {self.changes[-1][0]}")
        self.changes.append((word, coefficients))

    def for_word(self, word):
        chosen = self.changes[0][1]
        for start, coefficients in self.changes:
            if start <= word:
                chosen = coefficients
        return chosen

    def for_window(self, window, geo):
        return self.for_word(window_first_word(window, geo))


class StreamDecoder:
    """Decisions of a stream of sample words that starts at word 0 after a core reset.

    word_samples(m) gives the 100 samples of word m as the port captures them, zeros for an
    invalid word. Words before 0 are zero.
    """

    def __init__(self, geo, word_samples, schedule, stats=None):
        self.geo = geo
        self.word_samples = word_samples
        self.schedule = schedule
        self.stats = stats
        self.windows = {}
        self.words = {}

    def samples(self, first_symbol, count):
        values = []
        for symbol in range(first_symbol, first_symbol + count):
            word, index = divmod(symbol, SAMPLES_PER_WORD)
            if word < 0:
                values.append(0)
            else:
                values.append(self.word_samples(word)[index])
        return values

    def window(self, window):
        if window not in self.windows:
            samples = self.samples(window_start(window, self.geo), self.geo.window)
            coefficients = self.schedule.for_window(window, self.geo)
            self.windows[window] = kept_decisions(samples, coefficients, self.geo, self.stats)
        return self.windows[window]

    def word(self, word):
        if word not in self.words:
            decisions = []
            for symbol in range(word * SAMPLES_PER_WORD, (word + 1) * SAMPLES_PER_WORD):
                window, position = divmod(symbol, self.geo.kept)
                decisions.append(self.window(window)[position])
            self.words[word] = decisions
        return self.words[word]


# Pin packing

def pack_samples(samples):
    word = 0
    for index, sample in enumerate(samples):
        if not -32 <= sample <= 31:
            raise ValueError(f"sample {sample} is out of the 6-bit range")
        word |= (sample & 0x3F) << (SAMPLE_BITS * index)
    return word


def pack_decisions(symbols):
    word = 0
    for index, symbol in enumerate(symbols):
        word |= GRAY[symbol] << (2 * index)
    return word


# Registers

@dataclass(frozen=True)
class Register:
    name: str
    access: str
    index: int = -1


ID_VALUE = 0x44465345

REGISTERS = {
    0x000: Register("ID", "ro"),
    0x008: Register("CONTROL", "wo"),
    0x00C: Register("STATUS", "ro"),
    0x010: Register("ALPHA", "rw", 0),
    0x014: Register("H2", "rw", 1),
    0x018: Register("H3", "rw", 2),
    0x01C: Register("H4", "rw", 3),
    0x020: Register("H5", "rw", 4),
    0x030: Register("ALPHA_COMMITTED", "ro", 0),
    0x034: Register("H2_COMMITTED", "ro", 1),
    0x038: Register("H3_COMMITTED", "ro", 2),
    0x03C: Register("H4_COMMITTED", "ro", 3),
    0x040: Register("H5_COMMITTED", "ro", 4),
}

ADDRESS = {register.name: offset for offset, register in REGISTERS.items()}


@dataclass
class AxiRequest:
    start: int
    kind: str
    address: int
    data: int = 0
    strobe: int = 0xF
    handshake: int = 0
    response: int = OKAY
    read_data: int = 0
    note: str = ""


@dataclass
class CoreReset:
    assert_edge: int
    release_edge: int | None


@dataclass
class AxiReset:
    assert_edge: int
    release_edge: int | None


def core_resets(rst_n):
    """Core resets as (first edge sampled low, first edge sampled high again)."""
    resets = []
    previous = 1
    for edge, level in enumerate(rst_n):
        if previous and not level:
            resets.append(CoreReset(edge, None))
        elif level and not previous:
            resets[-1].release_edge = edge
        previous = level
    if not resets or resets[0].assert_edge != 0:
        raise ValueError("a run starts with rst_n low")
    for reset in resets:
        if reset.release_edge is not None and reset.release_edge - reset.assert_edge < 8:
            raise ValueError(f"core reset at edge {reset.assert_edge} is shorter than 8 cycles")
    return resets


def axi_resets(axi_rst_n):
    """AXI resets on axi_clk edges, which are the even clk edges."""
    resets = []
    previous = 1
    for edge in range(0, len(axi_rst_n), 2):
        level = axi_rst_n[edge]
        if previous and not level:
            resets.append(AxiReset(edge, None))
        elif level and not previous:
            resets[-1].release_edge = edge
        previous = level
    for reset in resets:
        if reset.release_edge is not None and reset.release_edge - reset.assert_edge < 8:
            raise ValueError(f"AXI reset at edge {reset.assert_edge} is shorter than 4 axi_clk cycles")
    return resets


class ConfigurationSlave:
    """AXI4-Lite slave, staging and committed registers, and the commit rules."""

    def __init__(self, core, axi):
        self.core = core
        self.axi = axi
        self.staging = list(DEFAULT_SET.registers())
        self.committed = list(DEFAULT_SET.registers())
        self.last_commit = None
        self.commits = []
        self.committed_history = [(0, DEFAULT_SET)]

    # Core reset phases

    def in_core_reset(self, edge, what):
        for reset in self.core:
            end = None if reset.release_edge is None else reset.release_edge + PORT_TO_WORD_ZERO
            if reset.assert_edge < edge < reset.assert_edge + CORE_RESET_COMMIT_REFUSED:
                raise ValueError(f"{what} at edge {edge} falls in the undefined edges after core reset {reset.assert_edge}")
            if edge >= reset.assert_edge + CORE_RESET_COMMIT_REFUSED and (end is None or edge < end):
                return True
        return False

    def busy(self, edge):
        if self.last_commit is None or edge - self.last_commit >= COMMIT_BUSY_CYCLES:
            return False
        return not any(self.last_commit <= reset.assert_edge < edge for reset in self.core)

    def status(self, edge):
        in_reset = self.in_core_reset(edge, "STATUS read")
        busy = self.busy(edge) and not in_reset
        return int(busy) | int(in_reset) << 1

    # Handshake timing

    def handshake(self, request):
        sampled = request.start + 2
        for reset in self.axi:
            release = reset.release_edge
            if request.start + 4 + 2 <= reset.assert_edge:
                continue
            if release is not None and request.start >= release + 2:
                continue
            if request.start < reset.assert_edge:
                raise ValueError(f"request at edge {request.start} is in flight at AXI reset edge {reset.assert_edge}")
            if release is None:
                return None
            sampled = max(sampled, release + AXI_FIRST_SAMPLE)
        return sampled + 2

    # Transfers

    def read(self, request, edge):
        address = request.address
        if address & 3 or address not in REGISTERS:
            return SLVERR, 0
        register = REGISTERS[address]
        if register.name == "ID":
            return OKAY, ID_VALUE
        if register.name == "CONTROL":
            return OKAY, 0
        if register.name == "STATUS":
            return OKAY, self.status(edge)
        if register.access == "rw":
            return OKAY, self.staging[register.index]
        return OKAY, self.committed[register.index]

    def write(self, request, edge):
        address = request.address
        if address & 3 or request.strobe != 0xF or address not in REGISTERS:
            return SLVERR
        register = REGISTERS[address]
        if register.access == "ro":
            return SLVERR
        if register.access == "rw":
            self.staging[register.index] = request.data & 0xFF
            return OKAY
        if not request.data & 1:
            return OKAY
        if self.in_core_reset(edge, "commit") or self.busy(edge):
            return SLVERR
        self.committed = list(self.staging)
        self.last_commit = edge
        coefficients = CoefficientSet.from_registers(self.committed)
        self.commits.append((edge, coefficients))
        self.committed_history.append((edge, coefficients))
        return OKAY

    def axi_reset_acts(self, edge):
        self.staging = list(DEFAULT_SET.registers())
        self.committed = list(DEFAULT_SET.registers())
        self.committed_history.append((edge, DEFAULT_SET))

    def committed_at(self, edge):
        chosen = DEFAULT_SET
        for change, coefficients in self.committed_history:
            if change <= edge:
                chosen = coefficients
        return chosen

    def run(self, requests, edges):
        events = []
        for order, request in enumerate(requests):
            if request.start % 2:
                raise ValueError(f"request at odd edge {request.start}")
            request.handshake = self.handshake(request)
            if request.handshake is None or request.handshake + 2 >= edges:
                raise ValueError(f"request at edge {request.start} does not finish in the run")
            # Reads sort ahead of writes at one edge: a read returns the value before the write.
            events.append((request.handshake, 0 if request.kind == READ else 1, order, request))

        for kind in (READ, WRITE):
            channel = sorted((request for request in requests if request.kind == kind), key=lambda r: r.start)
            for previous, request in zip(channel, channel[1:]):
                if request.start < previous.handshake + 2:
                    raise ValueError(f"request at edge {request.start} waits on the one at edge {previous.start}")
        for reset in self.axi:
            events.append((reset.assert_edge + AXI_RESET_ACTS, 2, -1, None))

        for edge, _, _, request in sorted(events, key=lambda event: event[:3]):
            if request is None:
                self.axi_reset_acts(edge)
            elif request.kind == READ:
                request.response, request.read_data = self.read(request, edge)
            else:
                request.response = self.write(request, edge)
                request.read_data = 0


# Top level

@dataclass
class TopStimulus:
    overlap: int
    rst_n: list
    axi_rst_n: list
    smp_valid: list
    smp_data: list
    requests: list = field(default_factory=list)


@dataclass
class Epoch:
    """One stream between the release of a core reset and the next reset."""

    release_edge: int
    end_edge: int
    schedule: CoefficientSchedule
    decoder: StreamDecoder
    commits: list


@dataclass
class TopExpectation:
    check: list
    dec_valid: list
    dec_data: list
    epochs: list
    slave: ConfigurationSlave


def simulate_top(stimulus, stats=None):
    """Expected dec_valid and dec_data at every edge, and the outcome of every AXI request."""
    geo = geometry(stimulus.overlap)
    edges = len(stimulus.rst_n)
    core = core_resets(stimulus.rst_n)
    axi = axi_resets(stimulus.axi_rst_n)

    slave = ConfigurationSlave(core, axi)
    slave.run(stimulus.requests, edges)

    check = [1] * edges
    dec_valid = [0] * edges
    dec_data = [0] * edges
    for reset in core:
        for edge in range(reset.assert_edge, reset.assert_edge + CORE_RESET_OUTPUT_ZERO):
            if edge < edges and (edge > reset.assert_edge or edge == 0):
                check[edge] = 0

    epochs = []
    for index, reset in enumerate(core):
        release = reset.release_edge
        if release is None:
            continue
        end = core[index + 1].assert_edge if index + 1 < len(core) else edges

        # Load of the committed set at the release
        for change, coefficients in slave.committed_history:
            if reset.assert_edge < change < release + PORT_TO_WORD_ZERO and coefficients != slave.committed_at(reset.assert_edge):
                raise ValueError(f"committed set changes at edge {change}, during core reset {reset.assert_edge}")
        schedule = CoefficientSchedule(slave.committed_at(release))
        commits = []
        for edge, coefficients in slave.commits:
            if release + PORT_TO_WORD_ZERO <= edge <= end:
                word = commit_marker_word(edge - release)
                schedule.add(word, coefficients)
                commits.append((edge, word, coefficients))

        def word_samples(word, release=release):
            edge = release + PORT_TO_WORD_ZERO + word
            if stimulus.smp_valid[edge]:
                return stimulus.smp_data[edge]
            return [0] * SAMPLES_PER_WORD

        decoder = StreamDecoder(geo, word_samples, schedule, stats)
        epochs.append(Epoch(release, end, schedule, decoder, commits))

        first_output = release + PORT_TO_WORD_ZERO + geo.latency
        for edge in range(first_output, min(end + 1, edges)):
            word = edge - first_output
            capture = release + PORT_TO_WORD_ZERO + word
            if stimulus.smp_valid[capture]:
                dec_valid[edge] = 1
                dec_data[edge] = pack_decisions(decoder.word(word))

    return TopExpectation(check, dec_valid, dec_data, epochs, slave)


# Tile level

@dataclass
class TileStimulus:
    overlap: int
    tile: int
    rst: list
    smp_start: list
    coef_load: list
    coef_data: list
    smp_data: list


@dataclass
class TileExpectation:
    check: list
    dec_data: list
    rounds: list


def tile_engine_offset(engine, geo):
    """First sample of a local engine's window, counted from the start of the tile's first word."""
    return SAMPLES_PER_WORD + geo.kept * engine - geo.warmup


def coefficient_bus(word):
    return CoefficientSet.from_registers([(word >> (8 * index)) & 0xFF for index in range(5)])


def simulate_tile(stimulus, stats=None):
    """Expected dec_data of one tile, from its own pins."""
    geo = geometry(stimulus.overlap)
    edges = len(stimulus.rst)
    check = [1] * edges
    dec_data = [0] * edges
    rounds = []
    if not stimulus.rst[0]:
        raise ValueError("a tile run starts with rst high")

    # Resets, and the loads and strobes after each
    resets = [edge for edge in range(edges) if stimulus.rst[edge] and (edge == 0 or not stimulus.rst[edge - 1])]
    for reset in resets:
        for edge in (reset, reset + 1):
            if edge < edges and (edge > reset or edge == 0):
                check[edge] = 0
    loads = []
    starts = []
    for edge in range(edges):
        if stimulus.rst[edge]:
            continue
        epoch = max(reset for reset in resets if reset <= edge)
        if stimulus.coef_load[edge]:
            loads.append((epoch, edge, coefficient_bus(stimulus.coef_data[edge])))
        if stimulus.smp_start[edge]:
            starts.append((epoch, edge))

    for epoch, edge in starts:
        words = geo.words_per_tile + 2
        samples = []
        for word in range(words):
            samples.extend(stimulus.smp_data[edge + word] if edge + word < edges else [0] * SAMPLES_PER_WORD)
        next_reset = min((reset for reset in resets if reset > edge), default=edges)

        decisions = []
        sets = []
        for engine in range(ENGINES_PER_TILE):
            offset = tile_engine_offset(engine, geo)
            first_word_edge = edge + offset // SAMPLES_PER_WORD
            usable = [coefficients for load_epoch, load_edge, coefficients in loads
                      if load_epoch == epoch and load_edge <= first_word_edge]
            if not usable:
                raise ValueError(f"tile window starting at edge {first_word_edge} has no coefficient load")
            sets.append(usable[-1])
            window = samples[offset:offset + geo.window]
            decisions.extend(kept_decisions(window, usable[-1], geo, stats))
        rounds.append((edge, sets))

        for word in range(geo.words_per_tile):
            output = edge + 1 + word + geo.tile_latency
            if output < min(edges, next_reset + 1):
                dec_data[output] = pack_decisions(decisions[word * SAMPLES_PER_WORD:(word + 1) * SAMPLES_PER_WORD])

    return TileExpectation(check, dec_data, rounds)
