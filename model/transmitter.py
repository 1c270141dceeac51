import numpy as np

from lanesboro_model import HEADER_SYMBOLS, PREAMBLE_SYMBOLS, RATE_SIZES, RATE_BITS, encode_packet


class Frame:
    def __init__(self, rate, length, sync, hop_index, payload=None, corrupt_crc=False, silent=False,
                 noise=None, errors=None, chirps=None):
        self.rate = rate
        self.length = length
        self.sync = sync
        self.hop_index = hop_index
        self.payload = payload
        self.corrupt_crc = corrupt_crc
        self.silent = silent
        self.noise = noise
        self.errors = errors
        self.chirps = chirps

    @property
    def good(self):
        return not self.corrupt_crc and self.errors != "double"

    @property
    def preamble_size(self):
        return 128 if self.rate >= 3 else RATE_SIZES[self.rate]

    @property
    def payload_size(self):
        return RATE_SIZES[self.rate]

    def symbols(self):
        fsk = self.rate >= 3
        if self.chirps is not None:
            symbols = [("chirp", self.preamble_size, value % self.preamble_size) for value in self.chirps]
            return symbols + [("idle", self.preamble_size, 0)] * (self.length - len(symbols))
        if self.silent:
            symbols = [("idle", self.preamble_size, 0)] * HEADER_SYMBOLS
            return symbols + [("idle", self.payload_size, 0)] * (self.length - HEADER_SYMBOLS)
        symbols = [("chirp", self.preamble_size, 0)] * PREAMBLE_SYMBOLS
        symbols.append(("chirp", self.preamble_size, self.sync))
        symbols.append(("chirp", self.preamble_size, self.hop_index))
        if self.payload is not None:
            bins = encode_packet(self.payload, RATE_BITS[self.rate], self.corrupt_crc, self.errors)
            kind = "tone" if fsk else "chirp"
            symbols += [(kind, self.payload_size, b) for b in bins]
        if len(symbols) > self.length:
            raise ValueError("packet does not fit the frame")
        symbols += [("idle", self.payload_size, 0)] * (self.length - len(symbols))
        return symbols

    def chips(self):
        return sum(size for _, size, _ in self.symbols())


def chirp_phase(position, size):
    return np.pi * position * position / size - np.pi * position


# complex baseband of back-to-back frames, times in chips from the first frame's start
def frame_signal(frames, times):
    starts, sizes, kinds, values = [], [], [], []
    position = 0
    for frame in frames:
        for kind, size, value in frame.symbols():
            starts.append(position)
            sizes.append(size)
            kinds.append(kind)
            values.append(value)
            position += size
    starts.append(position)
    starts = np.array(starts, dtype=np.float64)
    signal = np.zeros(len(times), dtype=np.complex128)
    inside = (times >= 0) & (times < position)
    index = np.searchsorted(starts, times[inside], side="right") - 1
    local = times[inside] - starts[index]
    size = np.array(sizes, dtype=np.float64)[index]
    value = np.array(values, dtype=np.float64)[index]
    kind = np.array(kinds)[index]
    chirp = np.exp(1j * chirp_phase(np.mod(local + value, size), size))
    frequency = np.where(value < size / 2, value, value - size) / size
    tone = np.exp(2j * np.pi * frequency * local)
    part = np.where(kind == "chirp", chirp, np.where(kind == "tone", tone, 0))
    signal[inside] = part
    return signal, position


# complex sample m stands for chip time (m - 0.5) / 2, so the decimator's pair is centred on the chip.
# A chip-clock offset of ppm makes every transmitted chip 1 + ppm * 1e-6 receiver chips long.
def build_stream(frames, lead_chips, total_chips, amplitude=900.0, offset=0.0, carrier=0.0,
                 noise=0.0, dc=(0.0, 0.0), seed=1, ppm=0.0):
    samples = 2 * total_chips
    times = (np.arange(samples) - 0.5) / 2.0
    signal, length = frame_signal(frames, (times - lead_chips - offset) / chip_scale(ppm))
    signal = signal * np.exp(2j * np.pi * carrier * times)
    sigma = np.full(samples, float(noise))
    starts = frame_starts(frames, lead_chips, offset, ppm)
    for frame, start in zip(frames, starts):
        if frame.noise is not None:
            sigma[(times >= start) & (times < start + frame.chips() * chip_scale(ppm))] = frame.noise
    generator = np.random.default_rng(seed)
    i_part = amplitude * signal.real + dc[0] + sigma * generator.standard_normal(samples)
    q_part = amplitude * signal.imag + dc[1] + sigma * generator.standard_normal(samples)
    i_part = np.clip(np.round(i_part), -2048, 2047).astype(np.int64)
    q_part = np.clip(np.round(q_part), -2048, 2047).astype(np.int64)
    words = []
    for i_value, q_value in zip(i_part, q_part):
        words.append((1, int(i_value) & 0xFFF))
        words.append((0, int(q_value) & 0xFFF))
    return words, length


def chip_scale(ppm):
    return 1.0 + ppm * 1e-6


def frame_starts(frames, lead_chips, offset=0.0, ppm=0.0):
    starts = []
    position = lead_chips + offset
    for frame in frames:
        starts.append(position)
        position += frame.chips() * chip_scale(ppm)
    return starts
