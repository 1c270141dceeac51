import functools
import math

import numpy as np

RATE_SIZES = {0: 512, 1: 256, 2: 128, 3: 32, 4: 16}
RATE_BITS = {0: 9, 1: 8, 2: 7, 3: 5, 4: 4}
PREAMBLE_SYMBOLS = 8
HEADER_SYMBOLS = 10
MAX_PACKET_LENGTH = 32
ACQUISITION_SPAN_MODULUS = 2048
PREAMBLE_GOOD = 4

REGISTER_CONTROL = 0x01
REGISTER_STATUS = 0x02
REGISTER_BAND_RATE = (0x10, 0x18)
REGISTER_BAND_FRAME = (0x11, 0x19)
REGISTER_BAND_HOP = (0x12, 0x1A)
REGISTER_BAND_BASE = (0x13, 0x1B)
REGISTER_BAND_SPACING = (0x14, 0x1C)
REGISTER_LQE_CONFIG = 0x20
REGISTER_LQE_STATUS = 0x21
REGISTER_PACKET_COUNT = 0x22

PACKET_TABLE_WRITE = 0x03

# address: (reset value, writable mask); read-only registers have mask 0
REGISTERS = {
    0x00: (0x4C484302, 0),
    0x01: (0, 0x00000001),
    0x02: (0x00000004, 0),
    0x10: (0, 0x00000007),
    0x11: (0x00100840, 0x00FFFFFF),
    0x12: (0x00020001, 0x7F037F7F),
    0x13: (0, 0x00FFFFFF),
    0x14: (0, 0x00FFFFFF),
    0x18: (0, 0x00000007),
    0x19: (0x00100840, 0x00FFFFFF),
    0x1A: (0x00020001, 0x7F037F7F),
    0x1B: (0, 0x00FFFFFF),
    0x1C: (0, 0x00FFFFFF),
    0x20: (0x00081018, 0x03FFFFFF),
    0x21: (0, 0),
    0x22: (0, 0),
    0x23: (0, 0),
    0x30: (0, 0),
    0x31: (0, 0),
    0x32: (0, 0),
    0x33: (0, 0),
}


def sat16(value):
    return np.clip(value, -32768, 32767)


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >= 1 << (bits - 1):
        value -= 1 << bits
    return value


def sine_table():
    words = []
    for k in range(256):
        cosine = int(math.floor(32767 * math.cos(2 * math.pi * k / 1024) + 0.5))
        sine = int(math.floor(32767 * math.sin(2 * math.pi * k / 1024) + 0.5))
        words.append(((cosine & 0xFFFF) << 16) | (sine & 0xFFFF))
    return words


def table_arrays(table):
    words = np.array(table, dtype=np.int64)
    cosine = ((words >> 16) & 0xFFFF).astype(np.int64)
    sine = (words & 0xFFFF).astype(np.int64)
    cosine = np.where(cosine >= 32768, cosine - 65536, cosine)
    sine = np.where(sine >= 32768, sine - 65536, sine)
    return cosine, sine


@functools.lru_cache(maxsize=8)
def prepared_table(table):
    return table_arrays(table)


def look_up(table, angle):
    cosine_table, sine_table_part = prepared_table(tuple(table))
    angle = np.asarray(angle, dtype=np.int64) & 1023
    index = angle & 255
    quadrant = angle >> 8
    c = cosine_table[index]
    s = sine_table_part[index]
    cosine = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [c, -s, -c], s)
    sine = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [s, c, -s], -c)
    return cosine, sine


def rotate(re, im, cosine, sine):
    out_re = sat16((re * cosine + im * sine) >> 15)
    out_im = sat16((im * cosine - re * sine) >> 15)
    return out_re, out_im


def quarter_log(value):
    value = int(value)
    if value <= 0:
        return 0
    leading = value.bit_length() - 1
    if leading >= 2:
        fraction = (value >> (leading - 2)) & 3
    else:
        fraction = (value << (2 - leading)) & 3
    return 4 * leading + fraction


# conditioning

def pair_samples(words):
    samples = []
    held = None
    for iq, value in words:
        value = signed(value, 12)
        if iq:
            held = value
        elif held is not None:
            samples.append((held, value))
            held = None
    return samples


def remove_dc(samples):
    out = np.zeros((len(samples), 2), dtype=np.int64)
    accumulators = [0, 0]
    for index, sample in enumerate(samples):
        for part in range(2):
            y = sample[part] - (accumulators[part] >> 12)
            accumulators[part] = signed(accumulators[part] + y, 24)
            out[index, part] = y
    return out


class Conditioner:
    def __init__(self, words):
        self.y = remove_dc(pair_samples(words))

    def chip_words(self, skips):
        y = self.y[skips:]
        count = len(y) // 2
        pairs = y[: 2 * count].reshape(count, 2, 2)
        total = (pairs[:, 0, :] + pairs[:, 1, :]) << 2
        return total[:, 0].copy(), total[:, 1].copy()

    def last_word_index(self, chip, skips):
        sample = 2 * chip + skips + 1
        return 2 * sample + 1


# engine

def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def dechirp(re, im, table):
    size = len(re)
    n = np.arange(size, dtype=np.int64)
    angle = (512 * n * n // size - 512 * n) % 1024
    cosine, sine = look_up(table, angle)
    return rotate(re, im, cosine, sine)


def transform(re, im, table):
    size = len(re)
    stages = size.bit_length() - 1
    re = np.array(re, dtype=np.int64)
    im = np.array(im, dtype=np.int64)
    points = np.arange(size)
    for stage in range(stages):
        span = size >> (stage + 1)
        top = points[(points & span) == 0]
        bottom = top + span
        j = top % span
        angle = j * (1 << stage) * (1024 // size)
        cosine, sine = look_up(table, angle)
        p_re, p_im = re[top], im[top]
        q_re, q_im = re[bottom], im[bottom]
        sum_re = (p_re + q_re) >> 1
        sum_im = (p_im + q_im) >> 1
        difference_re = (p_re - q_re) >> 1
        difference_im = (p_im - q_im) >> 1
        out_re, out_im = rotate(difference_re, difference_im, cosine, sine)
        re[top], im[top] = sum_re, sum_im
        re[bottom], im[bottom] = out_re, out_im
    order = np.array([bit_reverse(b, stages) for b in range(size)])
    return re[order], im[order]


def magnitudes(re, im):
    a = np.abs(re)
    b = np.abs(im)
    return np.maximum(a, b) + (np.minimum(a, b) >> 1)


def peak_search(re, im):
    magnitude = magnitudes(re, im)
    peak_bin = int(np.argmax(magnitude))
    return peak_bin, int(magnitude[peak_bin]), int(magnitude.sum())


# The second magnitude is the largest outside the peak's pair (the peak's bin and the bin N / 2
# away), lower bin first on equal magnitudes. The lean is 1 when it lies in the bin above the
# peak, -1 in the bin below, and only when it reaches 7/16 of the peak.
LEAN_FRACTION = (7, 16)


def timing_lean(re, im):
    magnitude = magnitudes(re, im)
    size = len(magnitude)
    peak_bin = int(np.argmax(magnitude))
    others = magnitude.copy()
    others[[peak_bin, peak_bin ^ (size // 2)]] = -1
    second_bin = int(np.argmax(others))
    if LEAN_FRACTION[1] * int(others[second_bin]) < LEAN_FRACTION[0] * int(magnitude[peak_bin]):
        return 0
    step = (second_bin - peak_bin) % size
    return 1 if step == 1 else -1 if step == size - 1 else 0


def process_window(chip_re, chip_im, end, size, dechirp_load, table):
    start = end - size
    if start < 0 or end > len(chip_re):
        raise ValueError("window %d..%d outside the stream" % (start, end))
    re = chip_re[start:end]
    im = chip_im[start:end]
    if dechirp_load:
        re, im = dechirp(re, im, table)
    out_re, out_im = transform(re, im, table)
    return peak_search(out_re, out_im) + (timing_lean(out_re, out_im),)


def signal_to_noise(peak, noise, size):
    return quarter_log(peak) - quarter_log(noise >> (size.bit_length() - 1))


# demodulation chain

def gray_encode(value):
    return value ^ (value >> 1)


def gray_decode(value):
    result = value
    value >>= 1
    while value:
        result ^= value
        value >>= 1
    return result


def hamming_encode(nibble):
    d = [(nibble >> k) & 1 for k in range(4)]
    word = nibble & 0xF
    word |= (d[0] ^ d[1] ^ d[3]) << 4
    word |= (d[0] ^ d[2] ^ d[3]) << 5
    word |= (d[1] ^ d[2] ^ d[3]) << 6
    word |= (bin(word).count("1") & 1) << 7
    return word


def hamming_decode(word):
    d = [(word >> k) & 1 for k in range(4)]
    e4 = ((word >> 4) & 1) ^ d[0] ^ d[1] ^ d[3]
    e5 = ((word >> 5) & 1) ^ d[0] ^ d[2] ^ d[3]
    e6 = ((word >> 6) & 1) ^ d[1] ^ d[2] ^ d[3]
    syndrome = e4 | (e5 << 1) | (e6 << 2)
    odd = bin(word & 0xFF).count("1") & 1
    nibble = word & 0xF
    if syndrome and odd:
        flip = {3: 0, 5: 1, 6: 2, 7: 3}.get(syndrome)
        if flip is not None:
            nibble ^= 1 << flip
    return nibble


def whitening(count):
    register = 0x1FF
    sequence = []
    for _ in range(count):
        sequence.append(register & 0xFF)
        for _ in range(8):
            feedback = (register ^ (register >> 5)) & 1
            register = (register >> 1) | (feedback << 8)
    return sequence


def crc16(data, value=0xFFFF):
    for byte in data:
        value ^= byte << 8
        for _ in range(8):
            if value & 0x8000:
                value = ((value << 1) ^ 0x1021) & 0xFFFF
            else:
                value = (value << 1) & 0xFFFF
    return value


def packet_symbols(length, bits):
    return 8 * -(-2 * (length + 3) // bits)


# errors: None; "single" (one flipped data bit in every codeword, so that any further error is
# fatal); "spread" (one flipped bit in every codeword, at every position in turn); "double" (two
# data bits of the third codeword, which the decoder leaves wrong)
def encode_packet(payload, bits, corrupt_crc=False, errors=None):
    data = [len(payload)] + list(payload)
    check = crc16(data)
    if corrupt_crc:
        check ^= 0x0001
    data += [check >> 8, check & 0xFF]
    white = whitening(len(data))
    nibbles = []
    for byte, mask in zip(data, white):
        byte ^= mask
        nibbles += [byte & 0xF, byte >> 4]
    blocks = -(-len(nibbles) // bits)
    nibbles += [0] * (blocks * bits - len(nibbles))
    symbols = []
    for block in range(blocks):
        codewords = [hamming_encode(n) for n in nibbles[block * bits:(block + 1) * bits]]
        if errors == "single":
            codewords = [word ^ (1 << (j % 4)) for j, word in enumerate(codewords)]
        elif errors == "spread":
            codewords = [word ^ (1 << (j % 8)) for j, word in enumerate(codewords)]
        elif errors == "double" and block == 0:
            codewords[2] ^= 0x03
        for i in range(8):
            value = 0
            for j, codeword in enumerate(codewords):
                value |= ((codeword >> i) & 1) << j
            symbols.append(gray_encode(value))
    return symbols


def decode_nibbles(bins, bits):
    nibbles = []
    for block in range(len(bins) // 8):
        values = [gray_decode(b) for b in bins[block * 8:(block + 1) * 8]]
        for j in range(bits):
            codeword = 0
            for i, value in enumerate(values):
                codeword |= ((value >> j) & 1) << i
            nibbles.append(hamming_decode(codeword))
    return nibbles


def decode_bytes(nibbles):
    data = []
    for k in range(len(nibbles) // 2):
        data.append(nibbles[2 * k] | (nibbles[2 * k + 1] << 4))
    white = whitening(len(data))
    return [byte ^ mask for byte, mask in zip(data, white)]


def decode_length(first_block_bins, bits):
    return decode_bytes(decode_nibbles(first_block_bins, bits))[0]


def decode_packet(bins, bits):
    data = decode_bytes(decode_nibbles(bins, bits))
    length = data[0]
    if length > MAX_PACKET_LENGTH or len(data) < length + 3:
        return length, None, False
    payload = data[1:1 + length]
    received = (data[1 + length] << 8) | data[2 + length]
    return length, payload, received == crc16(data[:1 + length])


# hopping

def hop_fields(register):
    return {
        "step": register & 0x7F,
        "offset": (register >> 8) & 0x7F,
        "count": 16 << ((register >> 16) & 3),
        "start": (register >> 24) & 0x7F,
    }


def hop_word(index, hop_register, base, spacing):
    fields = hop_fields(hop_register)
    channel = (index * fields["step"] + fields["offset"]) % fields["count"]
    return (base + channel * spacing) % (1 << 24)


# link quality

class LinkQuality:
    def __init__(self, config, rates):
        self.configure(config)
        self.average = [0, 0]
        self.history = [0, 0]
        self.last_good = [False, False]
        self.rate = list(rates)
        self.preferred = 0

    def configure(self, config):
        self.up = config & 0xFF
        self.down = signed(config >> 8, 8)
        self.hysteresis = (config >> 16) & 0xFF
        self.enable = (config >> 24) & 1
        self.band_hold = (config >> 25) & 1

    def symbol(self, band, snr):
        average = self.average[band]
        self.average[band] = signed(average + ((snr - average) >> 3), 8)

    # The rates are decided with the configuration of the decision's cycle and the band in the
    # cycle after, so a write in the decision's cycle (written) reaches only the band.
    def packet(self, band, good, written=None):
        self.history[band] = ((self.history[band] << 1) | int(good)) & 0xFF
        self.last_good[band] = good
        before = (self.preferred, list(self.rate))
        if self.enable:
            if not good or self.average[band] < self.down:
                self.rate[band] = max(self.rate[band] - 1, 0)
            elif self.average[band] >= self.up and (self.history[band] & 0xF) == 0xF:
                self.rate[band] = min(self.rate[band] + 1, 4)
        if written is not None:
            self.configure(written)
        other = 1 - self.preferred
        if self.enable and not self.band_hold and self.last_good[other] \
                and self.average[other] - self.average[self.preferred] > self.hysteresis:
            self.preferred = other
        if (self.preferred, self.rate) != before:
            return self.decision()
        return None

    def decision(self):
        return [self.preferred, self.rate[0], self.rate[1],
                self.average[0] & 0xFF, self.average[1] & 0xFF]

    def status(self):
        return (self.preferred | (self.rate[0] << 4) | (self.rate[1] << 8)
                | ((self.average[0] & 0xFF) << 16) | ((self.average[1] & 0xFF) << 24))


# host link

def host_packet(kind, payload):
    data = [kind, len(payload)] + list(payload)
    check = crc16(data)
    return data + [check >> 8, check & 0xFF]


def table_write(select, start, words):
    payload = [select, start]
    for word in words:
        payload += list(word.to_bytes(4, "little"))
    return host_packet(PACKET_TABLE_WRITE, payload)


def table_packets(table, select=3):
    return [table_write(select, start, table[start:start + 8]) for start in range(0, 256, 8)]


# demodulator at symbol level

class Result:
    def __init__(self, end, size, found):
        self.end = end
        self.size = size
        self.bin, self.peak, self.noise, self.lean = found
        self.snr = signal_to_noise(self.peak, self.noise, size)


# complex samples skipped before each chip word: the hunt's count, and one more from each step
# of the timing loop on
class SkipCount:
    def __init__(self, base, toggles):
        self.base = base
        self.toggles = list(toggles)

    def at(self, chip):
        return self.base + int(np.searchsorted(self.toggles, chip, side="right"))

    def key(self):
        return self.base, tuple(self.toggles)

    def __repr__(self):
        return "%d+%d" % (self.base, len(self.toggles))


class BandReceiver:
    def __init__(self, conditioner, table, frame_register, rate_for_frame, length_for_frame=None):
        self.conditioner = conditioner
        self.table = table
        self.frame_length = frame_register & 0xFF
        self.sync = (frame_register >> 8) & 0xFF
        self.threshold = (frame_register >> 16) & 0xFF
        self.rate_for_frame = rate_for_frame
        self.length_for_frame = length_for_frame or (lambda index: self.frame_length)
        self.words = {}
        self.log = []
        self.toggles = []
        self.last_lean = 0
        self.stale = False
        self.step_pending = None

    def chips(self, skips):
        if skips not in self.words:
            self.words[skips] = self.conditioner.chip_words(skips)
        return self.words[skips]

    def window(self, end, size, skips, dechirp_load=True):
        re, im = self.chips(skips)
        return Result(end, size, process_window(re, im, end, size, dechirp_load, self.table))

    def tracked_window(self, end, size, skips, dechirp_load):
        start = end - size
        counts = skips + np.searchsorted(self.toggles, np.arange(start, end), side="right")
        if counts[0] == counts[-1]:
            return self.window(end, size, int(counts[0]), dechirp_load)
        re = np.zeros(end, dtype=np.int64)
        im = np.zeros(end, dtype=np.int64)
        for count in set(counts.tolist()):
            chip_re, chip_im = self.chips(count)
            chosen = np.arange(start, end)[counts == count]
            re[chosen] = chip_re[chosen]
            im[chosen] = chip_im[chosen]
        return Result(end, size, process_window(re, im, end, size, dechirp_load, self.table))

    # Timing in tracking. A correction reaches the window after the next one, and the next result
    # still shows the old error, so it is left out. A preamble bin within 15 of 0 moves that window
    # end by whole chips. Otherwise two leans in a row to the same side step the timing half a chip,
    # later for a second peak below the peak, earlier for one above: the decimation phase toggles at
    # the next window's end, and an earlier step also ends the window after it one chip earlier.
    # Returns (toggle, end shift) or None.
    def track_timing(self, result, symbol, chirp):
        stale = self.stale
        self.stale = False
        if stale or result.snr < self.threshold:
            return None
        size = result.size
        if symbol < 8 and (result.bin <= 15 or result.bin >= size - 15) and result.bin != 0:
            self.stale = True
            return False, -result.bin if result.bin <= 15 else size - result.bin
        return self.timing_vote(result, chirp and symbol != 9)

    def timing_vote(self, result, eligible):
        if not eligible:
            return None
        lean = result.lean
        if lean != 0 and lean == self.last_lean:
            self.last_lean = 0
            self.stale = True
            return True, -1 if lean > 0 else 0
        self.last_lean = lean
        return None

    # Candidates must agree with the first of them (the anchor) within one chip until their ends
    # span 2N chips, so that at least three symbols' worth of signal carried the same residue.
    def acquire(self, first_end, spacing, size, limit, skips):
        anchor = None
        end = first_end
        while end <= limit:
            result = self.window(end, size, skips)
            if result.snr >= self.threshold:
                residue = (result.end - result.bin) % size
                if anchor is None or min((residue - anchor[0]) % size, (anchor[0] - residue) % size) > 1:
                    anchor = (residue, result.end)
                elif (result.end - anchor[1]) % ACQUISITION_SPAN_MODULUS >= 2 * size:
                    return result.end + size + (-result.bin) % size
            else:
                anchor = None
            end += spacing
        return None

    # measure, skip, measure (and skip again on a return); each measured symbol must read 0, 1 or
    # N - 1, and skipped symbols are not read
    def choose_phase(self, end, size, skips):
        first = self.window(end, size, skips)
        if first.bin not in (0, 1, size - 1):
            return None, end, skips
        second_end = end + 2 * size + {1: -1, size - 1: 1}.get(first.bin, 0)
        second = self.window(second_end, size, skips + 1)
        if second.bin not in (0, 1, size - 1):
            return None, second_end, skips + 1
        self.log.append(("phase", first.peak, second.peak))
        if first.peak > second.peak:
            return 4, second_end + 2 * size - 1, skips + 2
        return 3, second_end + size, skips + 1

    # the sync word counts only once the phase is chosen, and nine aligned results end the hunt
    def hunt(self, end, size, skips):
        count, end, skips = self.choose_phase(end, size, skips)
        if count is None:
            return None, end, skips
        while count < 9:
            result = self.window(end, size, skips)
            count += 1
            if result.bin == self.sync:
                return True, end, skips
            if result.bin == 1:
                end += size - 1
            elif result.bin == size - 1:
                end += size + 1
            elif result.bin == 0:
                end += size
            else:
                return None, end, skips
        return None, end, skips

    def run(self, first_end, spacing, limit):
        rate = self.rate_for_frame(0)
        size = 128 if rate >= 3 else RATE_SIZES[rate]
        skips = 0
        while True:
            aligned = self.acquire(first_end, spacing, size, limit, skips)
            if aligned is None:
                return [], SkipCount(skips, self.toggles)
            found, end, skips = self.hunt(aligned, size, skips)
            if found:
                break
            self.log.append(("hunt failed", end))
            first_end = end + spacing
        frames = []
        symbol = 8
        frame_end_chip = None
        frame_index = 0
        tracking = False
        while True:
            rate = self.rate_for_frame(frame_index)
            preamble_size = 128 if rate >= 3 else RATE_SIZES[rate]
            payload_size = RATE_SIZES[rate]
            frame = {"rate": rate, "sync": False, "symbols": [], "skips": skips}
            # the hunt has read the first frame's preamble
            good = PREAMBLE_SYMBOLS if symbol == 8 else 0
            if symbol == 8:
                frame["start"] = end - 9 * preamble_size
            else:
                frame["start"] = frame_end_chip
                symbol = 0
                end = frame_end_chip + preamble_size
            while symbol < self.length_for_frame(frame_index):
                size = preamble_size if symbol < HEADER_SYMBOLS else payload_size
                dechirp_load = symbol < HEADER_SYMBOLS or rate < 3
                if end > len(self.chips(skips + len(self.toggles))[0]):
                    frame["complete"] = False
                    frames.append(frame)
                    return frames, SkipCount(skips, self.toggles)
                result = self.tracked_window(end, size, skips, dechirp_load)
                result.symbol = symbol
                frame["symbols"].append(result)
                next_end = end + (payload_size if symbol + 1 >= HEADER_SYMBOLS else preamble_size)
                if self.step_pending is not None:
                    toggle, shift = self.step_pending
                    if toggle:
                        self.toggles.append(end)
                    next_end += shift
                    self.step_pending = None
                if tracking:
                    self.step_pending = self.track_timing(result, symbol, dechirp_load)
                if symbol < 8 and result.bin in (0, 1, preamble_size - 1):
                    good += 1
                if symbol == 8:
                    frame["sync"] = result.bin == self.sync and good >= PREAMBLE_GOOD
                if symbol == 9 and frame["sync"]:
                    frame["hop_index"] = result.bin
                    tracking = True
                end = next_end
                symbol += 1
            frame["end"] = frame["symbols"][-1].end
            frame["complete"] = True
            frames.append(frame)
            frame_end_chip = frame["end"]
            frame_index += 1
            symbol = None


def frame_packet(frame):
    if not frame["sync"]:
        return None
    rate = frame["rate"]
    bits = RATE_BITS[rate]
    payload_results = [r for r in frame["symbols"] if r.symbol >= HEADER_SYMBOLS]
    if len(payload_results) < 8:
        return None
    bins = [r.bin for r in payload_results]
    length = decode_length(bins[:8], bits)
    if length > MAX_PACKET_LENGTH:
        return {"length": length, "payload": None, "good": False, "results": payload_results}
    count = packet_symbols(length, bits)
    if count > len(bins):
        return {"length": length, "payload": None, "good": False, "results": payload_results}
    length, payload, good = decode_packet(bins[:count], bits)
    return {"length": length, "payload": payload, "good": good, "results": payload_results[:count]}
