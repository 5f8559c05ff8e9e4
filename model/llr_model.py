"""Bit-exact, cycle-exact reference model of llr_top at its ports."""

from fractions import Fraction

SYMBOLS = 48
TILES = 12
BINS = 16
LEVEL_GRAY = (0b00, 0b01, 0b11, 0b10)

MEAN_MIN, MEAN_MAX = -512, 511
VAR_MIN, VAR_MAX = 1, 16383
LLR_MIN, LLR_MAX = -16, 15
SQERR_MAX = 16383
LOAD_HOLD_CYCLES = 40
LATENCY = 19
REFRESH_CYCLES = 8

ADDR_CONTROL = 0x000
ADDR_LLR_SCALE = 0x004
ADDR_COMMAND = 0x008
ADDR_STATUS = 0x00C
ADDR_INIT = 0x040
ADDR_SNAP = 0x080

COMMAND_LOAD = 1
COMMAND_SNAPSHOT = 2

DEFAULT_FREEZE = 0
DEFAULT_K_MEAN = 4
DEFAULT_K_VAR = 4
DEFAULT_CALIBRATION = 16
DEFAULT_INIT_MEAN = tuple((-384, -128, 128, 384)[b % 4] for b in range(BINS))
DEFAULT_INIT_VAR = tuple(1024 for b in range(BINS))

APB_PERIOD_PS = 10000
APB_HALF_PS = 5000

IDLE, REQUEST, DONE = 0, 1, 2


def core_half_period_ps(period_ns):
    return 2 * int(Fraction(str(period_ns)) * 250) + 1


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return low if value < low else high if value > high else value


# arithmetic

def reciprocal(count):
    if count == 0:
        return 0
    return -(-32768 // count)


def inverse_variance(var):
    exponent = var.bit_length() - 1
    top = (var << (13 - exponent)) >> 6
    mantissa = min(255, 32768 // top)
    return mantissa, exponent


def threshold(mean_low, mean_high):
    return (mean_low + mean_high) >> 1


def decision(scaled, thresholds):
    return (scaled >= thresholds[0]) + (scaled >= thresholds[1]) + (scaled >= thresholds[2])


def llr_round(product):
    if product >= 0:
        value = (product + 64) >> 7
    else:
        value = -((-product + 64) >> 7)
    return clamp(value, LLR_MIN, LLR_MAX)


def compose(maps):
    """Tile map of symbol maps M_0 .. M_3, applied in that order."""
    return tuple(_apply(maps, state) for state in range(4))


def _apply(maps, state):
    for symbol_map in maps:
        state = symbol_map[state]
    return state


def prefix_maps(tile_maps):
    """P_1 .. P_12, with P_(t+1) = TM_t o P_t and P_0 the identity."""
    prefixes = []
    current = (0, 1, 2, 3)
    for tile_map in tile_maps:
        current = tuple(tile_map[state] for state in current)
        prefixes.append(current)
    return prefixes


def candidate_levels(level, candidates):
    if candidates == 4:
        return (0, 1, 2, 3)
    low = clamp(level - 1, 0, 1)
    return (low, low + 1, low + 2)


def batch_mean(total, count):
    return clamp((total * reciprocal(count)) >> 13, MEAN_MIN, MEAN_MAX)


def batch_error(total, count):
    return min(SQERR_MAX, (total * reciprocal(count)) >> 15)


def update_var(var, step):
    return clamp(var + step, VAR_MIN, VAR_MAX)


class Table:
    """One table version as it stands on the broadcast bus."""

    __slots__ = ("threshold", "mean", "mantissa", "exponent", "factor", "_slicer")

    def __init__(self, thresholds, means, mantissas, exponents, factor):
        self.threshold = thresholds
        self.mean = means
        self.mantissa = mantissas
        self.exponent = exponents
        self.factor = factor
        self._slicer = None

    def slicer(self):
        # decision of every sample value for each state
        if self._slicer is None:
            self._slicer = tuple(
                tuple(decision(4 * x, self.threshold[state]) for x in range(-128, 128))
                for state in range(4))
        return self._slicer


def derive_table(means, variances, calibration):
    thresholds = tuple(
        tuple(threshold(means[4 * state + j], means[4 * state + j + 1]) for j in range(3))
        for state in range(4))
    inverse = [inverse_variance(v) for v in variances]
    return Table(thresholds, tuple(means), tuple(m for m, p in inverse),
                 tuple(p for m, p in inverse), calibration)


class Control:
    """Control values as held by the APB registers or by the core's copy."""

    __slots__ = ("freeze", "k_mean", "k_var", "calibration", "init_mean", "init_var")

    def __init__(self, freeze, k_mean, k_var, calibration, init_mean, init_var):
        self.freeze = freeze
        self.k_mean = k_mean
        self.k_var = k_var
        self.calibration = calibration
        self.init_mean = tuple(init_mean)
        self.init_var = tuple(init_var)


def default_control():
    return Control(DEFAULT_FREEZE, DEFAULT_K_MEAN, DEFAULT_K_VAR, DEFAULT_CALIBRATION,
                   DEFAULT_INIT_MEAN, DEFAULT_INIT_VAR)


def empty_stats():
    return ([0] * BINS, [0] * BINS, [0] * BINS)


def add_stats(first, second):
    return ([a + b for a, b in zip(first[0], second[0])],
            [a + b for a, b in zip(first[1], second[1])],
            [a + b for a, b in zip(first[2], second[2])])


# tile datapath, one function for each stage

def tile_slice(samples, table):
    """Stage 4: per-symbol maps and the twelve tile maps."""
    slicer = table.slicer()
    maps = [(slicer[0][x + 128], slicer[1][x + 128], slicer[2][x + 128], slicer[3][x + 128])
            for x in samples]
    tile_maps = [compose(maps[4 * t:4 * t + 4]) for t in range(TILES)]
    return maps, tile_maps


def tile_resolve(entry_states, samples, maps, table, candidates):
    """Stage 9: states, decisions, candidate levels, table selection and differences."""
    mean, mantissa, exponent = table.mean, table.mantissa, table.exponent
    symbols = []
    for t in range(TILES):
        state = entry_states[t]
        for k in range(4 * t, 4 * t + 4):
            level = maps[k][state]
            levels = candidate_levels(level, candidates)
            base = 4 * state
            scaled = 4 * samples[k]
            symbols.append((state, level, samples[k], levels,
                            tuple(scaled - mean[base + l] for l in levels),
                            tuple(mantissa[base + l] for l in levels),
                            tuple(exponent[base + l] for l in levels)))
            state = level
    return symbols, table.factor


def tile_square(stage):
    symbols, factor = stage
    return [(s, d, x, levels, tuple(e * e for e in diffs), m, p)
            for s, d, x, levels, diffs, m, p in symbols], factor


def tile_product(stage):
    symbols, factor = stage
    return [(d, levels, tuple(q * mm for q, mm in zip(squares, m)), p)
            for s, d, x, levels, squares, m, p in symbols], factor


def tile_shift(stage):
    symbols, factor = stage
    return [(d, levels, tuple(prod >> (6 + pp) for prod, pp in zip(products, p)))
            for d, levels, products, p in symbols], factor


def _minima(levels, distances):
    big = 1 << 23
    a0 = a1 = b0 = b1 = big
    for level, dist in zip(levels, distances):
        if level < 2:
            a0 = min(a0, dist)
        else:
            a1 = min(a1, dist)
        if level == 0 or level == 3:
            b0 = min(b0, dist)
        else:
            b1 = min(b1, dist)
    return a1 - a0, b1 - b0


def tile_minima(stage):
    symbols, factor = stage
    return [(d,) + _minima(levels, distances) for d, levels, distances in symbols], factor


def tile_factor(stage):
    symbols, factor = stage
    return [(d, r1 * factor, r0 * factor) for d, r1, r0 in symbols]


def tile_round(stage):
    return [(d, llr_round(f1), llr_round(f0)) for d, f1, f0 in stage]


def tile_contribution(stage, tile):
    """Statistics of one tile's four symbols from the squares stage."""
    counts = {}
    symbols = stage[0][4 * tile:4 * tile + 4]
    for s, d, x, levels, squares, m, p in symbols:
        b = 4 * s + d
        count, total, error = counts.get(b, (0, 0, 0))
        counts[b] = (count + 1, total + x, error + min(squares[levels.index(d)], SQERR_MAX))
    return counts


class Core:
    """The clk domain: pipeline, tiles, statistics hub, table and handshakes."""

    def __init__(self, candidates=3):
        assert candidates in (3, 4)
        self.candidates = candidates
        self.apb = None
        self.cycle = 0
        self.output_known = False
        self.history = []
        self.commands = []
        self.largest_count = 0

        # reset synchronizer and its two plain flip-flops
        self.rst_sync = [0, 0]
        self.rst_plain = [None, None]
        self.hold = None
        self.landed = 0
        self.tile_rst_top = 0
        self.tile_rst_edge = 0

        # handshakes
        self.copy_req_sync = [None, None]
        self.cmd_req_sync = [None, None]
        self.copy_ack = 0
        self.cmd_ack = 0
        self.control = None
        self.shadow = None

        # pipeline stages, (valid, payload)
        self.input_reg = (0, None)
        self.distribution = (0, None)
        self.feed = (0, None)
        self.capture = (0, None)
        self.sliced = (0, None)
        self.wait = [None, None, None]
        self.map_capture = (0, None)
        self.prefix = (0, None)
        self.state = 0
        self.entry = (0, None)
        self.entry_capture = (0, None)
        self.difference = (0, None)
        self.square = (0, None)
        self.product = (0, None)
        self.shift = (0, None)
        self.minima = (0, None)
        self.factor = (0, None)
        self.rounded = (0, None)
        self.collection = (0, None)
        self.gather = (0, None)
        self.output = (0, None)

        # tile table copies, shared by the twelve identical tiles
        self.tile_load = 0
        self.tile_load_delay = [0] * 5
        self.slicing_copy = None
        self.distance_copy = None

        # statistics chain registers of tiles 0 to 11
        self.chain = [empty_stats() for t in range(TILES)]

        # hub
        self.seg = empty_stats()
        self.acc = empty_stats()
        self.batch = empty_stats()
        self.quotient = [(0, 0, 0)] * BINS
        self.step = [(0, 0, 0)] * BINS
        self.mean = [0] * BINS
        self.var = [0] * BINS
        self.tc = 0
        self.ph = 0
        self.load_count = 0
        self.derivation = None
        self.broadcast = None
        self.table_load = 0
        self.primed = 0
        self.accept = 0

    def core_reset(self):
        return None if self.rst_plain[1] is None else 1 - self.rst_plain[1]

    def outputs(self):
        """Port values in the current cycle: (known, llr_valid, per-symbol (decision, L1, L0))."""
        valid, payload = self.output
        return self.output_known, valid, payload

    def assert_reset(self):
        self.rst_sync = [0, 0]

    def edge(self, rst_n, sample_valid, samples):
        apb = self.apb
        core_reset = self.core_reset()
        hold = self.hold

        next_rst_sync = [0, 0] if rst_n == 0 else [1, self.rst_sync[0]]
        next_rst_plain = [self.rst_sync[1], self.rst_plain[0]]
        next_copy_req_sync = [apb.copy_request(), self.copy_req_sync[0]]
        next_cmd_req_sync = [apb.command_request(), self.cmd_req_sync[0]]

        if hold is None:
            # before the reset has first acted, only the reset path is known
            self.hold = 1 if core_reset == 1 else None
            self.rst_sync, self.rst_plain = next_rst_sync, next_rst_plain
            self.copy_req_sync, self.cmd_req_sync = next_copy_req_sync, next_cmd_req_sync
            self.cycle += 1
            return

        # control copy
        copy_req = self.copy_req_sync[1]
        if core_reset:
            land = 0
        else:
            assert copy_req is not None and apb.known, "core leaves reset before the APB domain is known"
            land = copy_req & (1 - self.copy_ack)
        next_control = apb.control_values() if land else self.control
        if core_reset:
            next_copy_ack = 0
        else:
            next_copy_ack = 1 if land else self.copy_ack & copy_req

        # commands
        # only the hold blocks a command, so one can still execute in the first cycle of a core
        # reset; the reset then clears its acknowledge and APB sees the held bit instead
        cmd_req = self.cmd_req_sync[1]
        if hold:
            execute = 0
        else:
            assert cmd_req is not None
            execute = cmd_req & (1 - self.cmd_ack)
        code = apb.cmd_code if execute else 0
        load = code == COMMAND_LOAD
        snapshot = code == COMMAND_SNAPSHOT
        if core_reset:
            next_cmd_ack = 0
        else:
            next_cmd_ack = 1 if execute else self.cmd_ack & cmd_req
        if execute:
            self.commands.append((self.cycle, code, self.ph))
        next_shadow = (tuple(self.mean), tuple(self.var)) if snapshot else self.shadow

        # hold
        next_landed = land
        if core_reset:
            next_hold = 1
        else:
            next_hold = 0 if hold and self.landed else hold
        release = hold and not next_hold

        # tile reset registers
        next_tile_rst_top = hold
        next_tile_rst_edge = self.tile_rst_top
        tile_reset = self.tile_rst_edge

        control = self.control
        candidates = self.candidates

        # top input and distribution
        if hold:
            next_input = (0, None)
            next_distribution = (0, None)
            next_feed = (0, None)
        else:
            accepted = sample_valid & self.accept
            next_input = (accepted, tuple(samples) if accepted else None)
            next_distribution = self.input_reg
            next_feed = self.distribution

        # tile front: capture, slicing, wait line
        if tile_reset:
            next_capture = (0, None)
            next_sliced = (0, None)
        else:
            next_capture = self.feed
            valid, samples_in = self.capture
            if valid:
                maps, tile_maps = tile_slice(samples_in, self.slicing_copy)
                next_sliced = (1, (samples_in, maps, self.slicing_copy, tile_maps))
            else:
                next_sliced = (0, None)
        valid, payload = self.sliced
        next_wait = [payload[:3] if valid else None, self.wait[0], self.wait[1]]

        # branch resolution in the hub
        if hold:
            next_map_capture = (0, None)
            next_prefix = (0, None)
            next_state = 0
            next_entry = (0, None)
        else:
            valid, payload = self.sliced
            next_map_capture = (valid, payload[3] if valid else None)
            valid, tile_maps = self.map_capture
            next_prefix = (valid, prefix_maps(tile_maps) if valid else None)
            valid, prefixes = self.prefix
            if valid:
                entry_states = [self.state] + [prefixes[t][self.state] for t in range(TILES - 1)]
                next_entry = (1, entry_states)
                next_state = prefixes[TILES - 1][self.state]
            else:
                next_entry = (0, None)
                next_state = self.state

        # tile back end
        if tile_reset:
            next_entry_capture = (0, None)
            next_difference = next_square = next_product = (0, None)
            next_shift = next_minima = next_factor = next_rounded = (0, None)
            next_chain = [empty_stats() for t in range(TILES)]
        else:
            valid, entry_states = self.entry
            if valid:
                assert self.wait[2] is not None
                next_entry_capture = (1, (entry_states,) + self.wait[2])
            else:
                next_entry_capture = (0, None)
            valid, payload = self.entry_capture
            if valid:
                entry_states, samples_in, maps, slicing_table = payload
                # every symbol must see one table version in both copies
                assert slicing_table is self.distance_copy
                symbols = tile_resolve(entry_states, samples_in, maps, self.distance_copy, candidates)
                next_difference = (1, symbols)
            else:
                next_difference = (0, None)
            valid, payload = self.difference
            next_square = (valid, tile_square(payload) if valid else None)
            valid, payload = self.square
            next_product = (valid, tile_product(payload) if valid else None)
            valid, payload = self.product
            next_shift = (valid, tile_shift(payload) if valid else None)
            valid, payload = self.shift
            next_minima = (valid, tile_minima(payload) if valid else None)
            valid, payload = self.minima
            next_factor = (valid, tile_factor(payload) if valid else None)
            valid, payload = self.factor
            next_rounded = (valid, tile_round(payload) if valid else None)
            next_chain = self._chain_step()

        # collection and output
        if hold:
            next_collection = (0, None)
            next_gather = (0, None)
            next_output = (0, None)
        else:
            next_collection = self.rounded
            next_gather = self.collection
            next_output = self.gather

        # tile table copies
        if tile_reset:
            next_tile_load = 0
            next_tile_load_delay = [0] * 5
        else:
            next_tile_load = self.table_load
            next_tile_load_delay = [self.tile_load] + self.tile_load_delay[:4]
        next_slicing_copy = self.slicing_copy
        next_distance_copy = self.distance_copy
        if self.tile_load:
            assert self.broadcast is not None
            next_slicing_copy = self.broadcast
        if self.tile_load_delay[4]:
            assert self.broadcast is not None
            next_distance_copy = self.broadcast

        # hub statistics
        if hold:
            next_seg = next_acc = next_batch = empty_stats()
            next_quotient = [(0, 0, 0)] * BINS
            next_step = [(0, 0, 0)] * BINS
            if release:
                next_mean = list(control.init_mean)
                next_var = list(control.init_var)
            else:
                next_mean = [0] * BINS
                next_var = [0] * BINS
            next_tc = next_ph = 0
            next_load_count = 0
            next_derivation = self.derivation
            next_broadcast = self.broadcast
            next_table_load = next_primed = next_accept = 0
        else:
            ph = self.ph
            next_seg = add_stats(self.chain[7], self.chain[8])
            next_acc = self.seg if ph == 0 else self.acc
            if ph == 1:
                next_batch = add_stats(self.acc, self.seg)
                self._check_batch(next_batch)
                self.largest_count = max(self.largest_count, max(next_batch[0]))
            else:
                next_batch = self.batch
            next_quotient = list(self.quotient)
            counts, sums, errors = self.batch
            for b in range(ph, BINS, 2):
                c = counts[b]
                next_quotient[b] = (batch_mean(sums[b], c), batch_error(errors[b], c), int(c != 0))
            if load:
                next_step = [(0, 0, 0)] * BINS
            elif ph == 0:
                enable = (1 - control.freeze) & int(self.load_count == 0)
                next_step = [((bm - self.mean[b] + (1 << (control.k_mean - 1))) >> control.k_mean,
                              (be - self.var[b] + (1 << (control.k_var - 1))) >> control.k_var,
                              nz & enable)
                             for b, (bm, be, nz) in enumerate(self.quotient)]
            else:
                next_step = self.step
            if load:
                next_mean = list(control.init_mean)
                next_var = list(control.init_var)
            elif ph == 1:
                next_mean = [mu + dm if en else mu
                             for mu, (dm, dv, en) in zip(self.mean, self.step)]
                next_var = [update_var(v, dv) if en else v
                            for v, (dm, dv, en) in zip(self.var, self.step)]
            else:
                next_mean, next_var = self.mean, self.var
            next_load_count = LOAD_HOLD_CYCLES if load else max(0, self.load_count - 1)

            # table refresh
            next_tc = (self.tc + 1) % REFRESH_CYCLES
            next_ph = 1 - ph
            if self.tc == REFRESH_CYCLES - 1:
                next_derivation = (tuple(self.mean), tuple(self.var), control.calibration)
                next_broadcast = derive_table(*self.derivation) if self.derivation else None
                next_table_load = self.primed
                next_primed = 1
            else:
                next_derivation = self.derivation
                next_broadcast = self.broadcast
                next_table_load = 0
                next_primed = self.primed
            next_accept = self.accept | self.table_load

        if next_mean != self.mean or next_var != self.var:
            self.history.append((self.cycle, tuple(next_mean), tuple(next_var)))

        # commit
        self.rst_sync, self.rst_plain = next_rst_sync, next_rst_plain
        self.copy_req_sync, self.cmd_req_sync = next_copy_req_sync, next_cmd_req_sync
        self.copy_ack, self.cmd_ack = next_copy_ack, next_cmd_ack
        self.control, self.shadow = next_control, next_shadow
        self.hold, self.landed = next_hold, next_landed
        self.tile_rst_top, self.tile_rst_edge = next_tile_rst_top, next_tile_rst_edge
        self.input_reg, self.distribution, self.feed = next_input, next_distribution, next_feed
        self.capture, self.sliced, self.wait = next_capture, next_sliced, next_wait
        self.map_capture, self.prefix = next_map_capture, next_prefix
        self.state, self.entry = next_state, next_entry
        self.entry_capture, self.difference = next_entry_capture, next_difference
        self.square, self.product, self.shift = next_square, next_product, next_shift
        self.minima, self.factor, self.rounded = next_minima, next_factor, next_rounded
        self.chain = next_chain
        self.collection, self.gather, self.output = next_collection, next_gather, next_output
        self.tile_load, self.tile_load_delay = next_tile_load, next_tile_load_delay
        self.slicing_copy, self.distance_copy = next_slicing_copy, next_distance_copy
        self.seg, self.acc, self.batch = next_seg, next_acc, next_batch
        self.quotient, self.step = next_quotient, next_step
        self.mean, self.var = next_mean, next_var
        self.tc, self.ph, self.load_count = next_tc, next_ph, next_load_count
        self.derivation, self.broadcast = next_derivation, next_broadcast
        self.table_load, self.primed, self.accept = next_table_load, next_primed, next_accept
        if hold:
            self.output_known = True
        self.cycle += 1

    def _chain_step(self):
        valid, payload = self.square
        chain = self.chain
        west = list(range(0, 8))
        east = list(range(11, 7, -1))
        result = [None] * TILES
        for segment in (west, east):
            previous = None
            for t in segment:
                stats = empty_stats() if previous is None else (
                    list(chain[previous][0]), list(chain[previous][1]), list(chain[previous][2]))
                if valid:
                    for b, (count, total, error) in tile_contribution(payload, t).items():
                        stats[0][b] += count
                        stats[1][b] += total
                        stats[2][b] += error
                result[t] = stats
                previous = t
        for t in (7, 8):
            counts, sums, errors = result[t]
            assert max(counts) < 64 and min(sums) >= -8192 and max(sums) < 8192 and max(errors) < 1 << 20
        return result

    @staticmethod
    def _check_batch(batch):
        counts, sums, errors = batch
        assert max(counts) <= 96 and min(sums) >= -32768 and max(sums) < 32768 and max(errors) < 1 << 22


class Apb:
    """The pclk domain: register file, handshakes and the APB shadow."""

    def __init__(self):
        self.core = None
        self.cycle = 0
        self.rst_sync = [0, 0]
        self.rst_plain = [None, None]
        self.known = False

        self.registers = default_control()
        self.copy_state = IDLE
        self.copy_pending = 1
        self.cmd_state = IDLE
        self.cmd_code = 0

        self.copy_ack_sync = [None, None]
        self.cmd_ack_sync = [None, None]
        self.core_reset_sync = [None, None]
        self.held_sync = [None, None]
        self.shadow = None
        self.dropped_copies = 0
        # read data taken at the end of the setup phase: (value, known)
        self.read_hold = (0, False)

    # values that the core samples
    def copy_request(self):
        return int(self.copy_state == REQUEST) if self.known else None

    def command_request(self):
        return int(self.cmd_state == REQUEST) if self.known else None

    def control_values(self):
        return self.registers

    def in_reset(self):
        return None if self.rst_plain[1] is None else 1 - self.rst_plain[1]

    def assert_reset(self):
        self.rst_sync = [0, 0]

    def status(self):
        busy = int(self.copy_pending or self.copy_state != IDLE)
        return (busy << 1) | self.held_sync[1]

    def read_value(self, address):
        """(mapped, value, known) of a read."""
        regs = self.registers
        if address == ADDR_CONTROL:
            return True, (regs.k_var << 8) | (regs.k_mean << 4) | regs.freeze, True
        if address == ADDR_LLR_SCALE:
            return True, regs.calibration, True
        if address == ADDR_COMMAND:
            return True, 0, True
        if address == ADDR_STATUS:
            return True, self.status(), True
        if ADDR_INIT <= address < ADDR_INIT + 4 * BINS and address % 4 == 0:
            b = (address - ADDR_INIT) // 4
            return True, (regs.init_var[b] << 16) | (regs.init_mean[b] & 0x3FF), True
        if ADDR_SNAP <= address < ADDR_SNAP + 4 * BINS and address % 4 == 0:
            if self.shadow is None:
                return True, 0, False
            b = (address - ADDR_SNAP) // 4
            means, variances = self.shadow
            return True, (variances[b] << 16) | (means[b] & 0x3FF), True
        return False, 0, True

    def access(self, psel, penable, pwrite, paddr, pwdata):
        """Response in the current cycle: (pready, pslverr, prdata, data_known, action)."""
        if self.in_reset():
            return 0, 0, 0, True, None
        if not (psel and penable):
            return 1, 0, 0, True, None
        if not pwrite:
            mapped = self.read_value(paddr)[0]
            value, known = self.read_hold
            return 1, int(not mapped), value, known, None

        held = self.held_sync[1]
        if paddr in (ADDR_CONTROL, ADDR_LLR_SCALE) or (
                ADDR_INIT <= paddr < ADDR_INIT + 4 * BINS and paddr % 4 == 0):
            if self.copy_state == REQUEST:
                return 0, 0, 0, True, None
            refused = self._refused(paddr, pwdata)
            return 1, int(refused), 0, True, None if refused else ("write", paddr, pwdata)
        if paddr == ADDR_COMMAND:
            if self.cmd_state == REQUEST:
                if self.cmd_ack_sync[1]:
                    return 1, 0, 0, True, None
                if held:
                    return 1, 1, 0, True, None
                return 0, 0, 0, True, None
            code = pwdata & 3
            if code not in (COMMAND_LOAD, COMMAND_SNAPSHOT) or held:
                return 1, 1, 0, True, None
            if self.cmd_state != IDLE or self.copy_pending or self.copy_state != IDLE:
                return 0, 0, 0, True, None
            return 0, 0, 0, True, ("command", code)
        return 1, 1, 0, True, None

    @staticmethod
    def _refused(paddr, pwdata):
        if paddr == ADDR_CONTROL:
            k_mean = (pwdata >> 4) & 0xF
            k_var = (pwdata >> 8) & 0xF
            return not (1 <= k_mean <= 8 and 1 <= k_var <= 8)
        if paddr == ADDR_LLR_SCALE:
            return False
        return (pwdata >> 16) & 0x3FFF == 0

    def outputs(self, psel, penable, pwrite, paddr, pwdata):
        """(check_ready, check_data, pready, pslverr, prdata) in the current cycle."""
        if self.rst_plain[1] is None:
            return 0, 0, 0, 0, 0
        pready, pslverr, prdata, known, action = self.access(psel, penable, pwrite, paddr, pwdata)
        return 1, int(known), pready, pslverr, prdata if known else 0

    def edge(self, presetn, psel, penable, pwrite, paddr, pwdata):
        core = self.core
        in_reset = self.in_reset()

        next_rst_sync = [0, 0] if presetn == 0 else [1, self.rst_sync[0]]
        next_rst_plain = [self.rst_sync[1], self.rst_plain[0]]
        next_copy_ack_sync = [core.copy_ack if core.hold is not None else None, self.copy_ack_sync[0]]
        next_cmd_ack_sync = [core.cmd_ack if core.hold is not None else None, self.cmd_ack_sync[0]]
        next_core_reset_sync = [core.core_reset(), self.core_reset_sync[0]]
        next_held_sync = [core.hold, self.held_sync[0]]

        def commit_syncs():
            self.rst_sync, self.rst_plain = next_rst_sync, next_rst_plain
            self.copy_ack_sync, self.cmd_ack_sync = next_copy_ack_sync, next_cmd_ack_sync
            self.core_reset_sync, self.held_sync = next_core_reset_sync, next_held_sync
            self.cycle += 1

        if in_reset is None:
            self.read_hold = (0, False)
            commit_syncs()
            return
        if in_reset:
            self.read_hold = self.read_value(paddr)[1:] if psel and not pwrite else (0, True)
            self.registers = default_control()
            self.copy_state = IDLE
            self.copy_pending = 1
            self.cmd_state = IDLE
            self.cmd_code = 0
            self.known = True
            commit_syncs()
            return

        copy_ack = self.copy_ack_sync[1]
        cmd_ack = self.cmd_ack_sync[1]
        core_reset = self.core_reset_sync[1]
        held = self.held_sync[1]
        assert None not in (copy_ack, cmd_ack, core_reset, held), "APB leaves reset before the core is known"

        pready, pslverr, prdata, known, action = self.access(psel, penable, pwrite, paddr, pwdata)
        if psel and not penable and not pwrite:
            self.read_hold = self.read_value(paddr)[1:]
        else:
            self.read_hold = (0, True)
        written = 0
        next_registers = self.registers
        next_cmd_state = self.cmd_state
        next_cmd_code = self.cmd_code
        next_shadow = self.shadow
        if action and action[0] == "write":
            next_registers = self._write(action[1], action[2])
            written = 1

        # copy handshake
        next_copy_state = self.copy_state
        next_pending = self.copy_pending | written
        if self.copy_state == IDLE:
            if (self.copy_pending | held) & (1 - copy_ack) & (1 - core_reset):
                next_copy_state = REQUEST
                next_pending = written
        elif self.copy_state == REQUEST:
            if copy_ack:
                next_copy_state = DONE
            elif core_reset:
                next_copy_state = IDLE
                next_pending = 1
                self.dropped_copies += 1
        elif not copy_ack:
            next_copy_state = IDLE

        # command handshake
        if self.cmd_state == IDLE:
            if action and action[0] == "command":
                next_cmd_state = REQUEST
                next_cmd_code = action[1]
        elif self.cmd_state == REQUEST:
            if cmd_ack:
                next_cmd_state = DONE
                if self.cmd_code == COMMAND_SNAPSHOT:
                    next_shadow = core.shadow
            elif held:
                next_cmd_state = DONE
        elif not cmd_ack:
            next_cmd_state = IDLE

        self.registers = next_registers
        self.copy_state, self.copy_pending = next_copy_state, next_pending
        self.cmd_state, self.cmd_code = next_cmd_state, next_cmd_code
        self.shadow = next_shadow
        commit_syncs()

    def _write(self, paddr, pwdata):
        regs = self.registers
        freeze, k_mean, k_var = regs.freeze, regs.k_mean, regs.k_var
        calibration = regs.calibration
        init_mean, init_var = list(regs.init_mean), list(regs.init_var)
        if paddr == ADDR_CONTROL:
            freeze = pwdata & 1
            k_mean = (pwdata >> 4) & 0xF
            k_var = (pwdata >> 8) & 0xF
        elif paddr == ADDR_LLR_SCALE:
            calibration = pwdata & 0xFF
        else:
            b = (paddr - ADDR_INIT) // 4
            init_mean[b] = to_signed(pwdata & 0x3FF, 10)
            init_var[b] = (pwdata >> 16) & 0x3FFF
        return Control(freeze, k_mean, k_var, calibration, init_mean, init_var)


class LlrTop:
    """Both domains of llr_top. The caller runs their cycles in the order of their rising edges."""

    def __init__(self, candidates=3, period_ns=0.9033):
        self.core = Core(candidates)
        self.apb = Apb()
        self.core.apb = self.apb
        self.apb.core = self.core
        self.core_half_ps = core_half_period_ps(period_ns)
        self.core_period_ps = 2 * self.core_half_ps

    def core_edge_time(self, cycle):
        return cycle * self.core_period_ps + self.core_half_ps

    @staticmethod
    def apb_edge_time(cycle):
        return cycle * APB_PERIOD_PS + APB_HALF_PS

    def core_cycle(self, rst_n, sample_valid, samples):
        """Apply one core cycle's inputs and return the outputs sampled before its edge."""
        if rst_n == 0:
            self.core.assert_reset()
        result = self.core.outputs()
        self.core.edge(rst_n, sample_valid, samples)
        return result

    def apb_cycle(self, presetn, psel, penable, pwrite, paddr, pwdata):
        if presetn == 0:
            self.apb.assert_reset()
        result = self.apb.outputs(psel, penable, pwrite, paddr, pwdata)
        self.apb.edge(presetn, psel, penable, pwrite, paddr, pwdata)
        return result
