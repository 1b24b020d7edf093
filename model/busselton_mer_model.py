import numpy as np

MODES = {
    1: dict(nc=1405, ns=108, nd=96, lengths=(0, 4, 8, 16), scale=1, ac2=4),
    2: dict(nc=2809, ns=216, nd=192, lengths=(0, 2, 4, 8), scale=2, ac2=9),
    3: dict(nc=5617, ns=432, nd=384, lengths=(0, 1, 2, 4), scale=4, ac2=19),
}

SEGMENT_AT_POSITION = [11, 9, 7, 5, 3, 1, 0, 2, 4, 6, 8, 10, 12]
POSITION_OF_SEGMENT = [SEGMENT_AT_POSITION.index(n) for n in range(13)]

FRAME_LENGTH = 204
SYNC_WORD = [int(c) for c in "0011010111101110"]
GENERATOR_POWERS = [82, 77, 76, 71, 67, 66, 56, 52, 48, 40, 36, 34, 24, 22, 18, 10, 4, 0]

MODE1_TMCC = [70, 133, 233, 410, 476, 587, 697, 787, 947, 1033, 1165, 1289, 1319]
MODE1_AC1 = [10, 28, 161, 191, 277, 316, 335, 425, 452, 472, 614, 640, 683, 727, 832,
             853, 868, 953, 1012, 1061, 1088, 1144, 1195, 1277, 1394, 1397]

DATA, CP, TMCC, AC1, AC2, SP, ABSENT = 0, 1, 2, 3, 4, 5, -1
TERMINATOR = 7

DQPSK, QPSK, QAM16, QAM64, UNUSED = 0, 1, 2, 3, 7

UNIT = 1024
INTERP_TAPS = 10
# carriers that the equalizer holds each cell
HOLD = 3 * (INTERP_TAPS // 2) + 1
LEVELS = {
    QPSK: np.array([-1.0, 1.0]) / np.sqrt(2.0),
    QAM16: np.array([-3.0, -1.0, 1.0, 3.0]) / np.sqrt(10.0),
    QAM64: np.array([-7.0, -5.0, -3.0, -1.0, 1.0, 3.0, 5.0, 7.0]) / np.sqrt(42.0),
}


# prbs and class layout

def prbs(nc):
    register = 0x7FF
    bits = np.zeros(nc, dtype=np.int64)
    for k in range(nc):
        bits[k] = register & 1
        feedback = (register ^ (register >> 2)) & 1
        register = (register >> 1) | (feedback << 10)
    return bits


def delay_class(j):
    return (5 * j) % 96


class Params:
    """Parameters in use, in the PARAM_FORCED layout."""

    def __init__(self, layers=None, partial=False):
        self.layers = [tuple(layer) for layer in (layers or [])]
        while len(self.layers) < 3:
            self.layers.append((UNUSED, 7, 15))
        self.partial = bool(partial)

    @classmethod
    def unused(cls):
        return cls([], partial=True)

    @classmethod
    def from_word(cls, word):
        layers = []
        for shift in (0, 10, 20):
            field = word >> shift
            layers.append((field & 7, (field >> 3) & 7, (field >> 6) & 15))
        return cls(layers, partial=(word >> 30) & 1)

    def word(self):
        value = 0
        for shift, (modulation, code, count) in zip((0, 10, 20), self.layers):
            value |= (modulation | (code << 3) | (count << 6)) << shift
        return value | (int(self.partial) << 30)

    def __eq__(self, other):
        return isinstance(other, Params) and self.word() == other.word()

    def layer_of_segment(self):
        layer = [None] * 13
        number = 0
        for index, (modulation, code, count) in enumerate(self.layers):
            if modulation == UNUSED or count == 15:
                continue
            for _ in range(count):
                if number < 13:
                    layer[number] = index
                number += 1
        return layer

    def modulation(self, layer):
        return self.layers[layer][0]

    def interleave(self, layer, mode):
        code = self.layers[layer][1]
        return MODES[mode]["lengths"][code] if code < 4 else 0

    def differential(self):
        layer = self.layer_of_segment()
        return [layer[n] is not None and self.layers[layer[n]][0] == DQPSK for n in range(13)]

    def groups(self):
        layer = self.layer_of_segment()
        differential = self.differential()
        members = [n for n in range(13) if layer[n] is not None]
        groups = []
        if self.partial and 0 in members:
            groups.append([0])
            members.remove(0)
        groups.append([n for n in members if differential[n]])
        groups.append([n for n in members if not differential[n]])
        return [group for group in groups if group]


def special_carriers(mode, differential_positions, seed=7):
    """Stand-in special-carrier list, except mode 1 coherent segments, which use the
    standard's TMCC and AC1 carriers. Returns ascending (carrier, class) pairs."""
    figures = MODES[mode]
    ns, nc, scale = figures["ns"], figures["nc"], figures["scale"]
    entries = []
    for position in range(13):
        base = position * ns
        rng = np.random.default_rng([seed, mode, position, int(position in differential_positions)])
        if position in differential_positions:
            offsets = rng.permutation(np.arange(1, ns))
            counts = [(TMCC, 5 * scale), (AC1, 2 * scale), (AC2, figures["ac2"])]
            entries.append((base, CP))
            used = 0
            for kind, count in counts:
                for offset in offsets[used:used + count]:
                    entries.append((base + int(offset), kind))
                used += count
        elif mode == 1:
            entries += [(k, TMCC) for k in MODE1_TMCC if base <= k < base + ns]
            entries += [(k, AC1) for k in MODE1_AC1 if base <= k < base + ns]
        else:
            candidates = np.array([offset for offset in range(1, ns) if offset % 3])
            offsets = rng.permutation(candidates)
            entries += [(base + int(offset), TMCC) for offset in offsets[:scale]]
            entries += [(base + int(offset), AC1) for offset in offsets[scale:3 * scale]]
    entries.append((nc - 1, CP))
    return sorted(entries)


def randomization_table(mode, seed=11):
    return np.random.default_rng([seed, mode]).permutation(MODES[mode]["nd"])


def table_image(mode, entries, table):
    image = np.zeros(1024, dtype=np.int64)
    image[:len(table)] = table
    words = [(kind << 13) | k for k, kind in entries] + [TERMINATOR << 13]
    assert len(words) <= 640
    image[384:384 + len(words)] = words
    return image, len(words)


def parse_table(mode, image):
    """The tracker's reading of a table store image: randomization table and list."""
    nd = MODES[mode]["nd"]
    entries = {}
    for word in image[384:1024]:
        kind = int(word) >> 13
        if kind == TERMINATOR:
            break
        entries[int(word) & 0x1FFF] = kind
    return np.array(image[:nd], dtype=np.int64), entries


def classify(mode, entries, differential, symbol_phase):
    """Class of every carrier for one symbol, from the list and the segment types."""
    figures = MODES[mode]
    nc, ns = figures["nc"], figures["ns"]
    kinds = np.full(nc, DATA, dtype=np.int64)
    coherent = np.zeros(nc, dtype=bool)
    for position in range(13):
        coherent[position * ns:(position + 1) * ns] = not differential[SEGMENT_AT_POSITION[position]]
    k = np.arange(nc)
    kinds[coherent & (k % 12 == 3 * (symbol_phase % 4))] = SP
    for carrier, kind in entries.items():
        if carrier < nc:
            kinds[carrier] = kind
    return kinds, coherent


def address_map(mode, params, table):
    """For every segment number and data index r: (rank i in group, data carrier j,
    layer, group members). Entries are None for segments without a layer."""
    nd = MODES[mode]["nd"]
    layer = params.layer_of_segment()
    result = {}
    for group in params.groups():
        size = len(group)
        for rank, number in enumerate(group):
            a = np.asarray(table[:nd], dtype=np.int64)
            b = (a + number) % nd
            q = rank * nd + b
            i = q % size
            j = q // size
            result[number] = dict(rank=rank, group=group, source_rank=i, carrier=j,
                                  layer=np.array([layer[group[x]] for x in i]))
    return result


# tmcc frame

def parity_bits(information):
    generator = 0
    for power in GENERATOR_POWERS:
        generator |= 1 << power
    value = 0
    for bit in information:
        value = (value << 1) | bit
    value <<= 82
    for power in range(101 + 82, 81, -1):
        if value >> power & 1:
            value ^= generator << (power - 82)
    return [(value >> (81 - index)) & 1 for index in range(82)]


def layer_bits(modulation, rate, code, count):
    return ([modulation >> 2 & 1, modulation >> 1 & 1, modulation & 1]
            + [rate >> 2 & 1, rate >> 1 & 1, rate & 1]
            + [code >> 2 & 1, code >> 1 & 1, code & 1]
            + [count >> 3 & 1, count >> 2 & 1, count >> 1 & 1, count & 1])


def information_bits(current, following, countdown=15, rate=1):
    def block(params):
        bits = [int(params.partial)]
        for modulation, code, count in params.layers:
            bits += layer_bits(modulation, 7 if modulation == UNUSED else rate, code, count)
        return bits

    bits = [0, 0]
    bits += [countdown >> 3 & 1, countdown >> 2 & 1, countdown >> 1 & 1, countdown & 1]
    bits += [0]
    bits += block(current)
    bits += block(following)
    bits += [1] * 15
    assert len(bits) == 102
    return bits


def tmcc_frame(index, current, following, countdown=15, corrupt=()):
    information = information_bits(current, following, countdown)
    sync = SYNC_WORD if index % 2 == 0 else [1 - bit for bit in SYNC_WORD]
    bits = [0] + sync + [0, 0, 0] + information + parity_bits(information)
    for position in corrupt:
        bits[position] ^= 1
    assert len(bits) == FRAME_LENGTH
    return bits


def check_parity(frame_bits):
    return parity_bits(frame_bits[20:122]) == list(frame_bits[122:204])


def decode_information(bits):
    """Fields of B20 to B121, as the TMCC unit keeps them."""
    def number(values):
        value = 0
        for bit in values:
            value = (value << 1) | bit
        return value

    def block(offset):
        layers = []
        for layer in range(3):
            start = offset + 1 + 13 * layer
            layers.append((number(bits[start:start + 3]), number(bits[start + 6:start + 9]),
                           number(bits[start + 9:start + 13])))
        return Params(layers, partial=bits[offset])

    countdown = number(bits[22:26])
    return dict(countdown=countdown, current=block(27), following=block(67),
                info_words=[sum(bits[20 + 32 * word + b] << b
                                for b in range(32) if 20 + 32 * word + b < 122)
                            for word in range(4)])


# transmitter

def constellation_points(modulation, count, rng):
    if modulation == DQPSK:
        return np.exp(1j * np.pi / 4 * rng.integers(0, 8, count))
    levels = LEVELS[modulation]
    return (rng.choice(levels, count) + 1j * rng.choice(levels, count))


class Transmitter:
    """Builds the bins that the testbench sends. The data cells repeat every `period`
    symbols, and the pilots, TMCC and AC carriers follow the list of `entries`."""

    def __init__(self, mode, params, table, entries, period, gain, snr_db, seed, offset=0, sign=None,
                 channel=None, boost=()):
        assert period % 4 == 0
        self.mode = mode
        self.figures = MODES[mode]
        self.params = params
        self.period = period
        nc, nd = self.figures["nc"], self.figures["nd"]
        self.gain = gain * (np.ones(nc) if channel is None else channel)
        self.entries = dict(entries)
        self.w = prbs(nc)
        pilot = UNIT * self.gain * 4.0 / 3.0
        self.pilot = np.round(pilot.real) + 1j * np.round(pilot.imag)
        rng = np.random.default_rng(seed)
        layer = params.layer_of_segment()
        differential = params.differential()
        self.source = {}
        for number in range(13):
            modulation = params.modulation(layer[number]) if layer[number] is not None else QPSK
            self.source[number] = constellation_points(modulation, period * nd, rng).reshape(period, nd)
        # cells far outside the constellation, to drive dm_ into saturation
        for number, phase, j, factor in boost:
            self.source[number][phase, j] *= factor
        self.kinds = []
        self.data = np.zeros((period, nc), dtype=complex)
        self.ac_bits = rng.integers(0, 2, (period, nc))
        mapping = address_map(mode, params, table)
        for phase in range(period):
            kinds, _ = classify(mode, self.entries, differential, (phase + offset) % 4)
            self.kinds.append(kinds)
            cells = np.zeros(nc, dtype=complex)
            sigma = np.zeros(nc)
            for number in range(13):
                position = POSITION_OF_SEGMENT[number]
                carriers = np.arange(position * self.figures["ns"], (position + 1) * self.figures["ns"])
                carriers = carriers[kinds[carriers] == DATA]
                assert len(carriers) == nd, (number, len(carriers))
                if number not in mapping:
                    cells[carriers] = self.source[number][phase]
                    sigma[carriers] = 0.1
                    continue
                entry = mapping[number]
                group = entry["group"]
                for r, (i, j) in enumerate(zip(entry["source_rank"], entry["carrier"])):
                    source_number = group[i]
                    source_layer = layer[source_number]
                    length = params.interleave(source_layer, mode)
                    delayed = (phase - length * delay_class(j)) % period
                    cells[carriers[r]] = self.source[source_number][delayed, j]
                    sigma[carriers[r]] = 10 ** (-snr_db[params.modulation(source_layer)] / 20.0)
            noise = rng.standard_normal((2, nc)) * sigma / np.sqrt(2.0)
            noise = np.clip(noise, -4 * sigma / np.sqrt(2.0), 4 * sigma / np.sqrt(2.0))
            cells = cells + noise[0] + 1j * noise[1]
            values = self.gain * UNIT * cells
            self.data[phase] = np.round(values.real) + 1j * np.round(values.imag)
        self.sign = np.zeros(nc, dtype=np.int64) if sign is None else sign

    def data_word(self, phase, k):
        value = self.data[phase, k]
        kind = self.kinds[phase][k]
        if kind in (AC1, AC2):
            return int(self.ac_bits[phase, k])
        return ((int(value.real) & 0x3FFF) << 14) | (int(value.imag) & 0x3FFF)

    def symbol(self, s, tmcc_bit, flips):
        """Bins of bench symbol s. The bench counts frame symbols from its first symbol."""
        phase = s % self.period
        kinds = self.kinds[phase]
        bins = self.data[phase].copy()
        pilots = (kinds == SP) | (kinds == CP)
        bins[pilots] = np.where(self.w[pilots] == 1, -self.pilot[pilots], self.pilot[pilots])
        tmcc_index = np.cumsum(kinds == TMCC) - 1
        flip = np.zeros(len(kinds), dtype=np.int64)
        flip[kinds == TMCC] = (tmcc_index[kinds == TMCC] < flips).astype(np.int64)
        bits = np.where(kinds == TMCC, tmcc_bit ^ flip, self.ac_bits[phase])
        special = (kinds == TMCC) | (kinds == AC1) | (kinds == AC2)
        self.sign[special] ^= bits[special]
        bins[special] = np.where((self.w[special] ^ self.sign[special]) == 1, -self.pilot[special],
                                 self.pilot[special])
        return bins


# receiver

def saturate(value, low, high):
    return np.minimum(np.maximum(value, low), high)


def round_half_away(value):
    return np.sign(value) * np.floor(np.abs(value) + 0.5)


def slice_cells(z, modulation):
    levels = LEVELS[modulation]
    def axis(values):
        index = np.argmin(np.abs(values[:, None] - levels[None, :]), axis=1)
        return levels[index]
    return axis(z.real) + 1j * axis(z.imag)


class Receiver:
    """The block as the specification describes it, one symbol at a time. The scattered
    pilot phase of the first symbol after reset, which no search has seen, is taken from
    the bench's symbol count."""

    def __init__(self, mode, smooth_shift=0, tmcc_shift=8, ac_position=0, offset=0, coefficients=None):
        self.mode = mode
        self.offset = offset
        self.figures = MODES[mode]
        nc = self.figures["nc"]
        self.smooth_shift = smooth_shift
        self.tmcc_shift = tmcc_shift
        self.ac_position = ac_position
        self.w = prbs(nc)
        self.columns = np.zeros(nc // 3 + 1, dtype=complex)
        self.coefficients = np.zeros((2, INTERP_TAPS))
        if coefficients is None:
            middle = INTERP_TAPS // 2
            self.coefficients[0, middle - 1], self.coefficients[0, middle] = 171, 85
            self.coefficients[1, middle - 1], self.coefficients[1, middle] = 85, 171
        else:
            self.coefficients[:, :] = coefficients
        self.previous = np.zeros(512, dtype=complex)
        self.tmcc_history = []
        self.locked = False
        self.frame_symbol = 0
        self.misses = 0
        self.frame_bits = [0] * FRAME_LENGTH
        self.good = 0
        self.bad = 0
        self.info = None
        self.info_words = [0, 0, 0, 0]
        self.tmcc_params = Params.unused()
        self.pending = None
        self.params = Params.unused()
        self.last_params = None
        self.last_segment = None
        self.previous_hold = False
        self.list_ready = False
        self.locked_at_start = False
        self.events = []
        self.buffer = np.zeros(13 * 384, dtype=complex)
        self.tdi_history = {}
        self.sequence = 0
        self.segment_history = []
        self.search_next = None

    def valid_columns(self, coherent, differential_carrier0):
        nc = self.figures["nc"]
        k = np.arange(nc)
        valid = np.zeros(len(self.columns), dtype=bool)
        valid[k[coherent & (k % 3 == 0)] // 3] = True
        valid[np.array(differential_carrier0, dtype=np.int64) // 3] = True
        valid[(nc - 1) // 3] = True
        return valid

    def interpolate(self, valid, ns, previous, received):
        nc = self.figures["nc"]
        last = (nc - 1) // 3
        substitute = np.arange(last + 1)
        for c in np.nonzero(~valid[:last + 1])[0]:
            position = (3 * c) // ns
            low, high = position * ns // 3, (position + 1) * ns // 3
            substitute[c] = low if (c - low) <= (high - c) else high
        k = np.arange(nc)
        c, f = k // 3, k % 3

        # a cell takes its window once the pilot unit has processed the HOLD-th bin after it,
        # or carrier Nc-1. bins count as they arrive, so skipped carriers move that point up.
        # a column whose pilot comes after it still holds the estimate of the symbol before.
        arrived = np.ones(nc, dtype=bool) if received is None else received.copy()
        arrived[nc - 1] = True
        order = np.nonzero(arrived)[0]
        rank = np.cumsum(arrived) - 1
        taken = order[np.minimum(rank + HOLD, len(order) - 1)]

        def estimate(cells, column):
            source = substitute[column]
            old = 3 * source > taken[cells]
            return np.where(old, previous[source], self.columns[source])

        h = estimate(np.arange(nc), c)
        for phase in (1, 2):
            chosen = np.nonzero(f == phase)[0]
            total = np.zeros(len(chosen), dtype=complex)
            for t in range(INTERP_TAPS):
                column = np.clip(c[chosen] - INTERP_TAPS // 2 + 1 + t, 0, last)
                total += self.coefficients[phase - 1, t] * estimate(chosen, column)
            h[chosen] = total / 256.0
        return h

    def run_symbol(self, s, bins, control, received=None):
        """control: segment, params (forced or None), entries, table and list_ready. Carriers
        outside `received` were not sent by the bench in this symbol."""
        figures = self.figures
        nc, ns, nd = figures["nc"], figures["ns"], figures["nd"]
        record = dict(symbol=s)

        if self.pending is not None and self.locked and self.frame_symbol == 0:
            self.tmcc_params = self.pending
            self.pending = None
        params = control["params"] if control["params"] is not None else self.tmcc_params
        if self.params != params:
            if self.params.differential() != params.differential():
                self.list_ready = False
                self.events.append(("list_stale", s))
            self.events.append(("param_switch", s))
        self.params = params
        if control.get("list_ready"):
            self.list_ready = True
        hold = not self.list_ready
        record["hold"] = hold
        record["params"] = params
        segment = control["segment"]
        restart = (params != self.last_params or segment != self.last_segment
                   or hold or self.previous_hold or control.get("fresh", False))
        self.last_params, self.last_segment, self.previous_hold = params, segment, hold
        record["restart"] = restart

        differential = params.differential()
        table, entries = control["table"], control["entries"]
        search = self.search_next if self.search_next is not None else s + self.offset
        phase = self.frame_symbol if self.locked else search
        record["sp_phase"] = search % 4
        record["phase"] = phase % 4
        kinds, coherent = classify(self.mode, entries, differential, phase % 4)
        if received is not None:
            kinds[~received] = ABSENT

        # phase search over the bins taken, for the next symbol. argmax keeps the lowest on a tie.
        k = np.arange(nc)
        summed = coherent & (k % 3 == 0) & (kinds != ABSENT)
        magnitude_i, magnitude_q = np.abs(bins.real), np.abs(bins.imag)
        amplitude = np.maximum(magnitude_i, magnitude_q) + np.minimum(magnitude_i, magnitude_q) / 2
        sums = [np.sum(amplitude[summed & ((k % 12) // 3 == p)]) for p in range(4)]
        self.search_next = (int(np.argmax(sums)) + 1) % 4
        record["searched"] = bool(np.any(summed))
        record["counts"] = [int(np.sum(kinds == kind)) for kind in (DATA, SP, CP, TMCC, AC1, AC2)]
        record["map_error"] = any(np.sum(kinds[position * ns:(position + 1) * ns] == DATA) > nd
                                  for position in range(13))
        record["frame_symbol"] = self.frame_symbol

        # pilots
        differential_carrier0 = [POSITION_OF_SEGMENT[n] * ns for n in range(13) if differential[n]]
        pilots = kinds == SP
        pilots[nc - 1] = kinds[nc - 1] == CP
        for carrier in differential_carrier0:
            pilots[carrier] = kinds[carrier] == CP
        previous_columns = self.columns.copy()
        for k in np.nonzero(pilots)[0]:
            p = bins[k] * (1 - 2 * self.w[k]) * 4
            e = self.columns[k // 3]
            step_re = np.floor((p.real - e.real) / 2 ** self.smooth_shift)
            step_im = np.floor((p.imag - e.imag) / 2 ** self.smooth_shift)
            self.columns[k // 3] = e + step_re + 1j * step_im
        valid = self.valid_columns(coherent, differential_carrier0)
        h = self.interpolate(valid, ns, previous_columns, received) / 4.0
        with np.errstate(divide="ignore", invalid="ignore"):
            z = np.where(np.abs(h) > 0, (4.0 / 3.0) * bins * np.conj(h) / np.abs(h) ** 2, 0)
        record["h"] = h

        # tmcc and ac
        special = np.nonzero((kinds == TMCC) | (kinds == AC1))[0]
        places = np.arange(len(special)) % 512
        current = bins[special]
        quantized = (saturate(np.floor(current.real / 2 ** self.tmcc_shift), -8, 7)
                     + 1j * saturate(np.floor(current.imag / 2 ** self.tmcc_shift), -8, 7))
        reference = self.previous[places]
        bits = ((current * np.conj(reference)).real < 0).astype(np.int64)
        self.previous[places] = quantized
        tmcc_bits = bits[kinds[special] == TMCC]
        ones = int(np.sum(tmcc_bits))
        bit = 1 if ones * 2 > len(tmcc_bits) else 0
        record["tmcc_bit"] = bit
        ac = [int(b) for k, b in zip(special, bits)
              if kinds[k] == AC1 and k // ns == self.ac_position]
        record["ac_bits"] = sum(b << n for n, b in enumerate(ac[:8])) | (len(ac) << 8)
        self.tmcc_step(bit, s)
        record["locked"] = self.locked
        record["good"], record["bad"] = self.good, self.bad
        record["info_words"] = list(self.info_words)
        record["info"] = self.info
        record["next_frame_symbol"] = self.frame_symbol

        # data cells
        mapping = address_map(self.mode, params, table)
        layer = params.layer_of_segment()
        selected_group = next((group for group in params.groups() if segment in group), None)
        error_carrier = np.zeros(nc)
        bound_low = np.zeros(nc)
        bound_high = np.zeros(nc)
        layer_error = np.zeros(3)
        layer_reference = np.zeros(3)
        layer_cells = np.zeros(3, dtype=np.int64)
        delta = 2.0 ** -9 * np.sqrt(2.0)

        # a cell of the selected segment that this symbol does not write is not judged
        if selected_group is not None:
            rank = selected_group.index(segment)
            self.buffer[rank * nd:(rank + 1) * nd] = np.nan
        for number in range(13):
            position = POSITION_OF_SEGMENT[number]
            carriers = np.arange(position * ns, (position + 1) * ns)
            carriers = carriers[kinds[carriers] == DATA]
            if number not in mapping:
                continue
            entry = mapping[number]
            carriers = carriers[:nd]
            cell_layers = entry["layer"][:len(carriers)]
            for index in range(3):
                modulation = params.modulation(index)
                chosen = carriers[cell_layers == index]
                if modulation in LEVELS and len(chosen):
                    ideal = slice_cells(z[chosen], modulation)
                    error = np.abs(z[chosen] - ideal)
                    error_carrier[chosen] += error ** 2 * 65536
                    bound_low[chosen] += np.maximum(error - delta, 0) ** 2 * 65536
                    bound_high[chosen] += (error + delta) ** 2 * 65536
                    layer_error[index] += np.sum(error ** 2) * 65536
                    layer_reference[index] += np.sum(np.abs(ideal) ** 2) * 65536
                    layer_cells[index] += len(chosen)
            if selected_group is not None and number in selected_group:
                address = entry["source_rank"][:len(carriers)] * nd + entry["carrier"][:len(carriers)]
                scaled = z[carriers] * 4096
                scaled = round_half_away(scaled.real) + 1j * round_half_away(scaled.imag)
                cell = (saturate(round_half_away(scaled.real / 64), -127, 127)
                        + 1j * saturate(round_half_away(scaled.imag / 64), -127, 127))
                self.buffer[address] = cell
        record["mer"] = dict(carrier=error_carrier, low=bound_low, high=bound_high,
                             error=layer_error, reference=layer_reference, cells=layer_cells,
                             counted=not hold)
        record["dqpsk"] = [params.modulation(index) == DQPSK for index in range(3)]

        # frequency and time deinterleaver
        if selected_group is not None:
            rank = selected_group.index(segment)
            output = self.buffer[rank * nd:(rank + 1) * nd].copy()
            length = params.interleave(layer[segment], self.mode)
            modulation = params.modulation(layer[segment])
        else:
            output, length, modulation = np.zeros(nd, dtype=complex), 0, UNUSED
        if restart:
            self.sequence = 0
            self.tdi_history = {}
        t = self.sequence
        self.tdi_history[t] = output
        j = np.arange(nd)
        delays = length * (95 - delay_class(j))
        if t >= 95 * length and not hold and selected_group is not None:
            cells = np.array([self.tdi_history[t - delays[x]][x] for x in range(nd)])
            record["dm"] = dict(cells=cells, modulation=modulation,
                                frame=record["frame_symbol"] == 0 and self.locked_at_start)
        else:
            record["dm"] = None
        for old in [key for key in self.tdi_history if key < t - 95 * 16]:
            del self.tdi_history[old]
        self.sequence += 1
        return record

    def tmcc_step(self, bit, s):
        self.locked_at_start = self.locked
        self.tmcc_history = (self.tmcc_history + [bit])[-16:]
        match = self.tmcc_history in (SYNC_WORD, [1 - b for b in SYNC_WORD])
        if self.locked:
            symbol = self.frame_symbol
            self.frame_bits[symbol] = bit
            if symbol == 16:
                self.misses = 0 if match else self.misses + 1
                if self.misses >= 2:
                    self.locked = False
                    self.events.append(("lock_change", s))
            if symbol == FRAME_LENGTH - 1:
                self.frame_end(s)
            self.frame_symbol = (symbol + 1) % FRAME_LENGTH
        elif match:
            self.locked = True
            self.misses = 0
            self.events.append(("lock_change", s))
            self.events.append(("sync", s))
            self.frame_bits[:17] = [0] + self.tmcc_history
            self.frame_symbol = 17
        if match and self.locked and self.frame_symbol != 17:
            self.events.append(("sync_elsewhere", s))

    def frame_end(self, s):
        if check_parity(self.frame_bits):
            self.good += 1
            self.info = decode_information(self.frame_bits)
            self.info_words = self.info["info_words"]
            current, following = self.info["current"], self.info["following"]
            if current != self.tmcc_params:
                self.pending = current
            elif self.info["countdown"] == 0 and following.layers[0][0] != UNUSED:
                self.pending = following
            self.events.append(("good_frame", s))
        else:
            self.bad += 1
            self.events.append(("parity_error", s))
