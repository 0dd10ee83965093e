"""Saluda-SCE reference model"""

import zlib

import numpy as np

LAGS = 256
GUARD = 256
PILOT = 768
WINDOW = GUARD + PILOT
MAX_TAPS = 16
SAMPLE_BITS = 12
PROFILE_BITS = 22
GAIN_BITS = 24

ID_VALUE = 0x53434501

ADDR_ID = 0x000
ADDR_CTRL = 0x004
ADDR_STATUS = 0x008
ADDR_FRAME_COUNT = 0x00C
ADDR_IRQ_STATUS = 0x010
ADDR_IRQ_ENABLE = 0x014
ADDR_FRAME_LEN = 0x018
ADDR_WIN_POS = 0x01C
ADDR_FLOOR = 0x020
ADDR_DETECT = 0x024
ADDR_STOP = 0x028
ADDR_PURSUIT = 0x02C
ADDR_TRACK = 0x030
ADDR_SEED0 = 0x034
ADDR_SEED1 = 0x038
ADDR_LIST_INFO = 0x03C
ADDR_SLTAB0 = 0x400
ADDR_SLTAB1 = 0x800

# writable registers: mask and reset value
REGISTERS = {
    ADDR_CTRL: (0x1, 0),
    ADDR_IRQ_ENABLE: (0xF, 0),
    ADDR_FRAME_LEN: (0xFFFF, 4608),
    ADDR_WIN_POS: (0xFFFF, 0),
    ADDR_FLOOR: (0xFFFFF, 0),
    ADDR_DETECT: (0xFFFFF, 0x01000),
    ADDR_STOP: (0xFFFFF, 0x00100),
    ADDR_PURSUIT: (0x7F1F, 16 | 7 << 8 | 3 << 12),
    ADDR_TRACK: (0xFFFFF, 32 | 64 << 8 | 4 << 16),
    ADDR_SEED0: (0x3FF, 1),
    ADDR_SEED1: (0x3FF, 1),
}

IRQ_LIST_DONE = 1
IRQ_OVERRUN = 2
IRQ_LOCK = 4
IRQ_LOST = 8


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return min(max(value, low), high)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pursuit_fields(value):
    return {"tap_limit": value & 0x1F, "sl_shift": (value >> 8) & 0xF, "alpha": (value >> 12) & 0x7}


def track_fields(value):
    return {"target": value & 0xFF, "step": (value >> 8) & 0xFF, "miss_limit": (value >> 16) & 0xF}


# Replica

def lfsr_bits(seed, count):
    bits = [(seed >> i) & 1 for i in range(10)]
    for i in range(10, count):
        bits.append(bits[i - 10] ^ bits[i - 7])
    return bits[:count]


def lfsr_chips(seed):
    return np.array([1 - 2 * bit for bit in lfsr_bits(seed, PILOT)], dtype=np.int64)


# Correlation profile

_REPLICA_INDEX = (np.arange(PILOT)[None, :] - np.arange(LAGS)[:, None]) % PILOT


def profile(window_i, window_q, chips):
    pilot_i = np.asarray(window_i, dtype=np.int64)[GUARD:WINDOW]
    pilot_q = np.asarray(window_q, dtype=np.int64)[GUARD:WINDOW]
    replica = np.asarray(chips, dtype=np.int64)[_REPLICA_INDEX]
    return replica @ pilot_i, replica @ pilot_q


# Magnitude

def mag(value_i, value_q):
    x = np.abs(value_i)
    y = np.abs(value_q)
    large = np.maximum(x, y)
    small = np.minimum(x, y)
    result = large + (small >> 2) + (small >> 3)
    if isinstance(result, np.ndarray):
        return result
    return int(result)


def mag20(value_i, value_q):
    return mag(value_i, value_q) >> 2


# Averaging

def average(magnitude, previous, restart, shift, alpha):
    magnitude = np.asarray(magnitude, dtype=np.int64)
    result = magnitude.copy()
    if restart:
        return result
    if previous is None:
        raise ValueError("averaging without previous frame and without restart")
    source = np.arange(LAGS) + shift
    inside = (source >= 0) & (source < LAGS)
    old = np.asarray(previous, dtype=np.int64)[source[inside]]
    difference = magnitude[inside] - old
    result[inside] = old + (difference >> alpha)
    return result


# Sidelobe tables

def sidelobe(words, d):
    index = d + 256
    word = words[index >> 2]
    if word is None:
        raise ValueError("sidelobe word %d read before it was written" % (index >> 2))
    return to_signed(word >> (8 * (index & 3)), 8)


def sidelobe_values(words):
    values = np.zeros(2 * LAGS, dtype=np.int64)
    defined = np.zeros(2 * LAGS, dtype=bool)
    for index in range(2 * LAGS):
        word = words[index >> 2]
        if word is not None:
            values[index] = to_signed(word >> (8 * (index & 3)), 8)
            defined[index] = True
    return values, defined


def pack_sidelobes(values):
    """Pack 512 signed bytes for d = -256..255 into 128 words."""
    words = []
    for word in range(128):
        packed = 0
        for byte in range(4):
            packed |= (int(values[4 * word + byte]) & 0xFF) << (8 * byte)
        words.append(packed)
    return words


# Matching pursuit

class PursuitResult:
    def __init__(self):
        self.taps = []
        self.picks = []
        self.levels = []
        self.detected = False
        self.residual_i = None
        self.residual_q = None


def pursuit(profile_i, profile_q, averages, floor, stop, detect, tap_limit, sl_shift, table):
    residual_i = np.array(profile_i, dtype=np.int64)
    residual_q = np.array(profile_q, dtype=np.int64)
    eligible = np.asarray(averages, dtype=np.int64) > floor
    limit = min(tap_limit, MAX_TAPS)
    values, defined = sidelobe_values(table)
    lags = np.arange(LAGS)
    result = PursuitResult()
    entries = {}
    last = None

    while True:
        # subtract the previous pick
        if last is not None:
            lag, gain_i, gain_q = last
            index = lags - lag + 256
            others = lags != lag
            if not defined[index[others]].all():
                raise ValueError("pursuit read an unwritten sidelobe word")
            row = values[index]
            residual_i = saturate(residual_i - ((gain_i * row) >> sl_shift), PROFILE_BITS)
            residual_q = saturate(residual_q - ((gain_q * row) >> sl_shift), PROFILE_BITS)
            residual_i[lag] = 0
            residual_q[lag] = 0

        if limit == 0 or not eligible.any():
            break

        # find the peak, lowest lag on ties
        magnitude = mag(residual_i, residual_q)
        peak = int(np.argmax(np.where(eligible, magnitude, -1)))
        level = int(magnitude[peak]) >> 2
        if level < stop:
            break

        # record the pick
        gain_i = int(residual_i[peak])
        gain_q = int(residual_q[peak])
        if not result.picks:
            result.detected = level >= detect
        result.picks.append((peak, gain_i, gain_q))
        result.levels.append(level)
        if peak in entries:
            entry = entries[peak]
            entry[1] = saturate(entry[1] + gain_i, GAIN_BITS)
            entry[2] = saturate(entry[2] + gain_q, GAIN_BITS)
        else:
            entries[peak] = [peak, gain_i, gain_q]
            result.taps.append(entries[peak])
        if len(result.picks) >= limit:
            break
        last = (peak, gain_i, gain_q)

    result.taps = [tuple(entry) for entry in result.taps]
    result.residual_i = residual_i
    result.residual_q = residual_q
    return result


# Tracking move

def move(lag, target, step):
    error = max(-step, min(step, lag - target))
    rounded = abs(error) & ~3
    return rounded if error >= 0 else -rounded


# Tap link words

def header_word(frame, position, count, detected, track, overrun, restart):
    return (int(restart) << 43 | int(overrun) << 42 | int(track) << 41 | int(detected) << 40
            | count << 32 | (position & 0xFFFF) << 16 | (frame & 0xFFFF))


def tap_word(lag, gain_i, gain_q):
    return 1 << 63 | (gain_q & 0xFFFFFF) << 32 | (gain_i & 0xFFFFFF) << 8 | lag


def list_info(count, detected, peak):
    return (count & 0x1F) | int(detected) << 8 | (peak & 0xFFFFF) << 12


def checksum(averages):
    data = np.asarray(averages, dtype="<u4").tobytes()
    return zlib.crc32(data)


class Saluda:
    """Frame-level model; windows in `discarded` or `skipped` are dropped by frame number."""

    def __init__(self, discarded=(), skipped=()):
        self.discarded = set(discarded)
        self.skipped = set(skipped)
        self.tables = [[None] * 256, [None] * 256]
        self.words = []
        self.frames = []
        self.sample_count = 0
        self.reset()

    def reset(self):
        # restore registers; tables keep their contents
        self.registers = {address: reset for address, (mask, reset) in REGISTERS.items()}
        self.irq_status = 0
        self.counter = 0
        self.frame_count = 0
        self.tracking = False
        self.miss_count = 0
        self.restart = True
        self.pending_shift = 0
        self.previous = None
        self.overrun = False
        self.capture = None
        self.list_info = 0

    def _set_restart(self):
        self.restart = True
        self.pending_shift = 0

    # APB

    def apb_write(self, address, data):
        """Return True when the transfer is refused (slverr)."""
        address &= 0xFFC
        data &= 0xFFFFFFFF
        if address >= ADDR_SLTAB0 and address < 0xC00:
            self.tables[(address - ADDR_SLTAB0) >> 10][(address >> 2) & 255] = data
            return False
        if address == ADDR_IRQ_STATUS:
            self.irq_status &= ~data & 0xF
            return False
        if address in (ADDR_ID, ADDR_STATUS, ADDR_FRAME_COUNT, ADDR_LIST_INFO):
            return False
        if address not in REGISTERS:
            return True

        mask = REGISTERS[address][0]
        old = self.registers[address]
        self.registers[address] = data & mask
        if address == ADDR_CTRL:
            if data & 1 and not old & 1:
                self.counter = 0
                self.tracking = False
                self.miss_count = 0
                self._set_restart()
            if not data & 1:
                self.capture = None
        if address == ADDR_WIN_POS:
            self._set_restart()
        return False

    def apb_read(self, address):
        """Return (data, slverr)."""
        address &= 0xFFC
        if address >= ADDR_SLTAB0 and address < 0xC00:
            word = self.tables[(address - ADDR_SLTAB0) >> 10][(address >> 2) & 255]
            return (0 if word is None else word), False
        if address == ADDR_ID:
            return ID_VALUE, False
        if address == ADDR_STATUS:
            status = self.registers[ADDR_CTRL] | int(self.tracking) << 1
            status |= int(self.capture is not None) << 3 | self.miss_count << 4
            return status, False
        if address == ADDR_FRAME_COUNT:
            return self.frame_count, False
        if address == ADDR_IRQ_STATUS:
            return self.irq_status, False
        if address == ADDR_LIST_INFO:
            return self.list_info, False
        if address in REGISTERS:
            return self.registers[address], False
        return 0, True

    # samples

    def samples(self, values_i, values_q):
        for value_i, value_q in zip(values_i, values_q):
            self.sample(int(value_i), int(value_q))

    def sample(self, value_i, value_q):
        index = self.sample_count
        self.sample_count += 1
        if not self.registers[ADDR_CTRL] & 1:
            return

        # start a window
        if self.capture is None and self.counter == self.registers[ADDR_WIN_POS]:
            if self.frame_count in self.skipped:
                self.frames.append({"frame": self.frame_count, "skipped": True,
                                    "position": self.counter, "start": index})
                self.frame_count = (self.frame_count + 1) & 0xFFFF
                self._overrun_event()
            else:
                self.capture = {"position": self.counter, "start": index, "i": [], "q": []}
        if self.capture is not None:
            self.capture["i"].append(value_i)
            self.capture["q"].append(value_q)

        # advance the symbol counter
        if self.counter + 1 >= self.registers[ADDR_FRAME_LEN]:
            self.counter = 0
        else:
            self.counter += 1

        if self.capture is not None and len(self.capture["i"]) == WINDOW:
            capture = self.capture
            self.capture = None
            self._window_end(capture, index)

    def _overrun_event(self):
        self.overrun = True
        self.irq_status |= IRQ_OVERRUN

    def _window_end(self, capture, index):
        frame = self.frame_count
        self.frame_count = (frame + 1) & 0xFFFF
        record = {"frame": frame, "position": capture["position"], "start": capture["start"],
                  "end": index}
        self.frames.append(record)
        if frame in self.discarded:
            record["discarded"] = True
            self._overrun_event()
            return
        self._process(frame, capture, record)

    def _process(self, frame, capture, record):
        # take the frame's copies
        floor = self.registers[ADDR_FLOOR]
        detect = self.registers[ADDR_DETECT]
        stop = self.registers[ADDR_STOP]
        fields = pursuit_fields(self.registers[ADDR_PURSUIT])
        track = track_fields(self.registers[ADDR_TRACK])
        seed = self.registers[ADDR_SEED1 if frame & 1 else ADDR_SEED0]
        restart = self.restart
        shift = self.pending_shift
        self.restart = False
        self.pending_shift = 0
        overrun = self.overrun
        self.overrun = False
        tracking = self.tracking

        # correlate and average
        chips = lfsr_chips(seed)
        profile_i, profile_q = profile(capture["i"], capture["q"], chips)
        averages = average(mag20(profile_i, profile_q), self.previous, restart, shift, fields["alpha"])
        self.previous = averages

        # pursue
        result = pursuit(profile_i, profile_q, averages, floor, stop, detect, fields["tap_limit"],
                         fields["sl_shift"], self.tables[frame & 1])

        # send the list
        self.words.append(header_word(frame, capture["position"], len(result.taps), result.detected,
                                      tracking, overrun, restart))
        for lag, gain_i, gain_q in result.taps:
            self.words.append(tap_word(lag, gain_i, gain_q))
        self.irq_status |= IRQ_LIST_DONE

        # keep the list's figures, PEAK from tap 0's pick
        peak = result.levels[0] if result.taps else 0
        self.list_info = list_info(len(result.taps), result.detected, peak)

        # update tracking
        action = self._track(result, track)

        record.update({
            "track": tracking, "detected": result.detected, "restart": restart, "shift": shift,
            "overrun": overrun, "seed": seed, "taps": result.taps, "picks": result.picks,
            "levels": result.levels,
            "profile_i": profile_i, "profile_q": profile_q, "averages": averages,
            "checksum": checksum(averages), "action": action,
            "win_pos": self.registers[ADDR_WIN_POS], "list_info": self.list_info,
        })

    def _track(self, result, fields):
        frame_len = self.registers[ADDR_FRAME_LEN]
        position = self.registers[ADDR_WIN_POS]
        if not self.tracking:
            if result.detected:
                self.tracking = True
                self.miss_count = 0
                self.irq_status |= IRQ_LOCK
                return "lock"
            self.registers[ADDR_WIN_POS] = (position + 256) % frame_len
            self._set_restart()
            return "step"
        if result.detected:
            self.miss_count = 0
            shift = move(result.taps[0][0], fields["target"], fields["step"])
            if shift:
                self.registers[ADDR_WIN_POS] = (position + shift) % frame_len
                self.pending_shift = shift
                return "move %+d" % shift
            return "hold"
        self.miss_count += 1
        if self.miss_count >= max(fields["miss_limit"], 1):
            self.tracking = False
            self.miss_count = 0
            self._set_restart()
            self.irq_status |= IRQ_LOST
            return "lost"
        return "miss %d" % self.miss_count
