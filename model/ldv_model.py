"""Bit-exact reference model of ldv_top, block by block and sample by sample."""

BIN_COUNT = 12
BLOCK = 16
WINDOW = 64
LATENCY = 35
IDENT_CODE = 0x4C4456

# Register addresses
CTRL = 0x000
FIRST_BIN = 0x001
OPEN_THRESHOLD = 0x002
CLOSE_THRESHOLD = 0x003
TOLERANCE = 0x004
BRAGG_SHIFT = 0x005
FRINGE = 0x006
GAP_LIMIT = 0x007
LENGTH_SHIFT = 0x008
STATUS = 0x010
LENGTH_LOW = 0x011
LENGTH_HIGH = 0x012
LAST_WORD = 0x013
WORD_COUNT = 0x014
CAPTURE_POINTER = 0x015
LOG_POINTER = 0x016
IDENT = 0x017
CAPTURE_BASE = 0x400
LOG_BASE = 0x800

CTRL_ENABLE = 1
CTRL_CAPTURE_HOLD = 2
CTRL_LOG_HOLD = 4

SETTING_MASKS = {
    CTRL: 0x7,
    FIRST_BIN: 0x3F,
    OPEN_THRESHOLD: 0x1FFF,
    CLOSE_THRESHOLD: 0x1FFF,
    TOLERANCE: 0xFFF,
    BRAGG_SHIFT: 0x7FFF,
    FRINGE: 0xFFFF,
    GAP_LIMIT: 0xFF,
    LENGTH_SHIFT: 0x3F,
}

RESET_VALUES = {
    CTRL: 0,
    FIRST_BIN: 0,
    OPEN_THRESHOLD: 2048,
    CLOSE_THRESHOLD: 1024,
    TOLERANCE: 64,
    BRAGG_SHIFT: 0,
    FRINGE: 4096,
    GAP_LIMIT: 4,
    LENGTH_SHIFT: 0,
}

CAPTURE_WORDS = 1024
LOG_RECORDS = 256
LOOKAHEAD = 5
HOLD_BLOCKS = 64

# Blocks whose capture writes may or may not have reached the pointer when
# the log record of block B is written. The spec fixes no cycle for it, so
# the model logs the pointer after the decisions of blocks up to B - 6 and
# marks a record settled only when no block in this range was written.
POINTER_UNSETTLED_FIRST = 12
POINTER_UNSETTLED_LAST = 3
POINTER_LOGGED_LAG = 6

QUARTER_WAVE = [0, 6, 12, 18, 24, 30, 35, 40, 45, 49, 52, 56, 58, 60, 62, 63, 63]


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, limit):
    return max(-limit, min(limit, value))


def sign(value):
    return (value > 0) - (value < 0)


def sine(phase):
    if phase <= 16:
        return QUARTER_WAVE[phase]
    if phase <= 31:
        return QUARTER_WAVE[32 - phase]
    if phase <= 48:
        return -QUARTER_WAVE[phase - 32]
    return -QUARTER_WAVE[64 - phase]


def cosine(phase):
    return sine((phase + 16) % 64)


SINE = [sine(p) for p in range(64)]
COSINE = [cosine(p) for p in range(64)]


class Conditioner:
    """DC removal and block energy detector with hysteresis."""

    def __init__(self):
        self.clear()

    def clear(self):
        self.dc = 0
        self.open = False

    def sample(self, x):
        error = 4 * x - (self.dc >> 8)
        self.dc += error
        assert -131328 <= self.dc <= 131327
        return saturate(error, 511)

    def block_end(self, energy, open_threshold, close_threshold):
        if self.open:
            self.open = energy >= close_threshold
        else:
            self.open = energy >= open_threshold
        return self.open


class Window:
    """Last 64 conditioned samples; earlier ones read as zero after a restart."""

    def __init__(self):
        self.restart()

    def restart(self):
        self.values = [0] * WINDOW
        self.head = 0

    def push(self, y):
        oldest = self.values[self.head]
        self.values[self.head] = y
        self.head = (self.head + 1) % WINDOW
        return y - oldest

    def in_order(self):
        return self.values[self.head:] + self.values[:self.head]


class Bank:
    """Modulated sliding DFT over the window, one bin per index."""

    def __init__(self, bin_count):
        self.bin_count = bin_count
        self.first_bin = 0
        self.restart(0)

    def restart(self, first_bin):
        self.first_bin = first_bin
        self.phase = [0] * self.bin_count
        self.real = [0] * self.bin_count
        self.imag = [0] * self.bin_count

    def sample(self, difference):
        for i in range(self.bin_count):
            p = self.phase[i]
            self.real[i] += difference * COSINE[p]
            self.imag[i] += difference * SINE[p]
            self.phase[i] = (p + self.first_bin + i) % 64

    def magnitudes(self):
        result = []
        for re, im in zip(self.real, self.imag):
            assert -(1 << 21) <= re < (1 << 21) and -(1 << 21) <= im < (1 << 21)
            high = max(abs(re), abs(im))
            low = min(abs(re), abs(im))
            result.append(high + (low >> 1))
        return result


def zero_crossings(window_values):
    """Count, first, last and span of sign changes over the 64-sample window."""
    negative = [y < 0 for y in window_values]
    places = [j for j in range(1, WINDOW) if negative[j] != negative[j - 1]]
    if not places:
        return 0, 0, 0, 0
    return len(places), places[0], places[-1], places[-1] - places[0]


def peak_and_fraction(magnitudes):
    """Peak index (lowest wins a tie), neighbours and the parabolic fraction."""
    count = len(magnitudes)
    peak = 0
    for i in range(1, count):
        if magnitudes[i] > magnitudes[peak]:
            peak = i
    centre = magnitudes[peak]
    lower = magnitudes[peak - 1] if peak > 0 else 0
    upper = magnitudes[peak + 1] if peak < count - 1 else 0
    numerator = upper - lower
    divisor = 2 * centre - lower - upper
    assert divisor >= abs(numerator)
    quotient = (128 * abs(numerator)) // divisor if divisor else 0
    fraction = min(sign(numerator) * quotient, 127)
    return {
        "ip": peak,
        "m0": centre,
        "m_lo": lower,
        "m_hi": upper,
        "N": numerator,
        "D": divisor,
        "frac": fraction,
        "band_edge": peak == 0 or peak == count - 1,
    }


def velocity(frequency, bragg_shift, fringe):
    shift_removed = to_signed(frequency - bragg_shift, 17)
    scaled = (abs(shift_removed) * fringe + 2048) // 4096
    return saturate(sign(shift_removed) * scaled, 524287)


class Block:
    """Everything the model knows about one block (absolute index)."""

    def __init__(self, index, settings):
        self.index = index
        self.settings = settings
        self.enabled = bool(settings[CTRL] & CTRL_ENABLE)
        self.capture_hold = bool(settings[CTRL] & CTRL_CAPTURE_HOLD)
        self.log_hold = bool(settings[CTRL] & CTRL_LOG_HOLD)
        self.run_start = False
        self.restart = False
        self.number = None
        self.open = False
        self.valid = False
        self.word = None
        self.sequence = None
        self.written = False
        self.kept = False


class LdvModel:
    def __init__(self, bin_count=BIN_COUNT):
        assert 12 <= bin_count <= 20
        self.bin_count = bin_count
        self.registers = dict(RESET_VALUES)
        self.conditioner = Conditioner()
        self.window = Window()
        self.bank = Bank(bin_count)
        self.blocks = []
        self.words = []
        self.samples = []

        # velocity history and length
        self.last_velocity = 0
        self.have_last = False
        self.gap = 0
        self.length = 0
        self.sequence = 0
        self.last_word = 0

        # length pulses, cycle by cycle from the first word
        self.pending = 0
        self.pulse = False
        self.pulse_direction = 0
        self.pulses = [0, 0]
        self.pulse_cycle = None
        self.pending_at_words = []

        # host-visible state derived after the run
        self.capture_ring = [None] * CAPTURE_WORDS
        self.capture_pointer = 0
        self.capture_stopped = False
        self.capture_wrapped = False
        self.log_ring = [None] * LOG_RECORDS
        self.log_pointer = 0
        self.log_stopped = False
        self.log_wrapped = False
        self.length_high_latch = 0
        self.log_holding = [0, 0, 0, 0]
        self.burst_open = False

    # Host writes

    def write(self, address, data):
        if address in SETTING_MASKS:
            self.registers[address] = data & SETTING_MASKS[address]

    # Block processing

    def run(self, samples, writes, block_count):
        """Process block_count blocks; writes are (block, address, data),
        performed inside that block and so used from the next one."""
        self.samples = list(samples)
        pending_writes = sorted(writes, key=lambda w: w[0])
        previous = None
        previous_first_bin = None
        for index in range(block_count):
            block = Block(index, dict(self.registers))
            if block.enabled:
                block.run_start = previous is None or not previous.enabled
                block.restart = block.run_start or block.settings[FIRST_BIN] != previous_first_bin
                previous_first_bin = block.settings[FIRST_BIN]
                self.process(block, previous)
            self.blocks.append(block)
            previous = block
            for when, address, data in pending_writes:
                if when == index:
                    self.write(address, data)
        self.finish_pulses()
        self.decide_capture()
        self.write_log()

    def sample_at(self, cycle):
        if 0 <= cycle < len(self.samples):
            return to_signed(self.samples[cycle], 8)
        return 0

    def process(self, block, previous):
        settings = block.settings
        if block.run_start:
            self.conditioner.clear()
            self.last_velocity = 0
            self.have_last = False
            self.gap = 0
        if block.restart:
            self.window.restart()
            self.bank.restart(settings[FIRST_BIN])
            block.number = 0
        else:
            block.number = previous.number + 1

        # conditioner, window and bank, sample by sample
        energy = 0
        for j in range(BLOCK):
            x = self.sample_at(BLOCK * block.index + j)
            y = self.conditioner.sample(x)
            energy += abs(y)
            self.bank.sample(self.window.push(y))
        block.energy = energy
        block.open = self.conditioner.block_end(
            energy, settings[OPEN_THRESHOLD], settings[CLOSE_THRESHOLD])
        self.burst_open = block.open

        # peak, fraction and frequency
        block.magnitudes = self.bank.magnitudes()
        peak = peak_and_fraction(block.magnitudes)
        block.__dict__.update(peak)
        block.F = 256 * (settings[FIRST_BIN] + block.ip) + block.frac
        assert -32768 <= block.F <= 32767

        # zero crossings and agreement
        block.count, block.first, block.last, block.span = zero_crossings(self.window.in_order())
        difference = block.F * block.span - 8192 * (block.count - 1)
        block.agree = abs(difference) <= settings[TOLERANCE] * block.span
        block.few_crossings = block.count < 3 or block.span == 0
        block.valid = (block.number >= 3 and block.open and not block.band_edge
                       and block.D != 0 and not block.few_crossings and block.agree)

        # velocity and dropouts
        block.v = velocity(block.F, settings[BRAGG_SHIFT], settings[FRINGE])
        if block.valid:
            word_velocity = block.v
            block.kind = "measured"
            self.last_velocity = block.v
            self.have_last = True
            self.gap = 0
        elif self.have_last and self.gap < settings[GAP_LIMIT]:
            word_velocity = self.last_velocity
            block.kind = "predicted"
            self.gap += 1
        else:
            word_velocity = 0
            block.kind = "dropout"
            self.have_last = False
        block.word_velocity = word_velocity

        # velocity word
        word = word_velocity & 0xFFFFF
        word |= (word_velocity < 0) << 20
        word |= (block.kind == "measured") << 21
        word |= (block.kind == "predicted") << 22
        word |= (block.kind == "dropout") << 23
        word |= block.open << 24
        word |= (self.sequence & 0x7F) << 25
        block.word = word
        block.sequence = self.sequence
        self.sequence = (self.sequence + 1) & 0xFFFFFFFF
        self.last_word = word
        self.words.append((block.index, word))

        # length and pulses at the edge that presents the word
        self.advance_pulses(BLOCK * block.index + BLOCK - 1 + LATENCY)
        old_length = self.length
        self.length = to_signed(self.length + word_velocity, 48)
        shift = min(settings[LENGTH_SHIFT], 47)
        delta = (self.length >> shift) - (old_length >> shift)
        self.pending_at_words.append(self.pending)
        self.pulse_edge(delta)

        # log record words 0 to 2; word 3 waits for the capture pointer
        word2 = block.F & 0xFFFF
        word2 |= block.count << 16
        word2 |= block.span << 22
        word2 |= block.valid << 28
        word2 |= block.band_edge << 29
        word2 |= (block.D == 0) << 30
        word2 |= block.few_crossings << 31
        block.record = [block.sequence, word, word2, None]

    # Length pulses

    def pulse_edge(self, delta=0):
        """One clk_core edge; conditions use the values before the edge."""
        fire = self.pending != 0 and not self.pulse
        step = 0
        if fire:
            self.pulse_direction = 1 if self.pending < 0 else 0
            self.pulses[self.pulse_direction] += 1
            step = -sign(self.pending)
        self.pending = saturate(self.pending + step + delta, 32767)
        self.pulse = fire
        self.pulse_cycle += 1

    def advance_pulses(self, cycle):
        if self.pulse_cycle is None:
            self.pulse_cycle = cycle
        while self.pulse_cycle < cycle:
            self.pulse_edge()

    def finish_pulses(self):
        if self.pulse_cycle is None:
            return
        while self.pending != 0 or self.pulse:
            self.pulse_edge()

    # Capture ring

    def decide_capture(self):
        blocks = self.blocks

        # a burst is kept from five blocks before its first valid estimate
        first_valid = None
        burst = []
        for block in blocks + [None]:
            in_burst = block is not None and block.enabled and block.open
            if burst and (not in_burst or block.run_start):
                for member in burst:
                    member.kept = first_valid is not None and first_valid <= member.index + LOOKAHEAD
                burst = []
                first_valid = None
            if in_burst:
                burst.append(block)
                if block.valid and first_valid is None:
                    first_valid = block.index

        # hold rules, in block order
        previous_hold = False
        previous_written = False
        hold_blocks = 0
        for block in blocks:
            if not block.capture_hold:
                self.capture_stopped = False
                block.written = block.kept
            else:
                if not previous_hold:
                    hold_blocks = 0
                block.written = (not self.capture_stopped and previous_written
                                 and block.kept and hold_blocks < HOLD_BLOCKS)
                if block.written:
                    hold_blocks += 1
                else:
                    self.capture_stopped = True
            if block.written:
                for word in range(4):
                    first = BLOCK * block.index + 4 * word
                    value = 0
                    for byte in range(4):
                        value |= (self.sample_at(first + byte) & 0xFF) << (8 * byte)
                    self.capture_ring[self.capture_pointer] = value
                    self.capture_pointer = (self.capture_pointer + 1) % CAPTURE_WORDS
                if self.capture_pointer == 0:
                    self.capture_wrapped = True
            block.capture_pointer_after = self.capture_pointer
            previous_hold = block.capture_hold
            previous_written = block.written

    # Log ring

    def write_log(self):
        blocks = self.blocks
        for block in blocks:
            if block.word is None:
                continue
            logged = block.index - POINTER_LOGGED_LAG
            block.record[3] = blocks[logged].capture_pointer_after if logged >= 0 else 0
            first = max(0, block.index - POINTER_UNSETTLED_FIRST)
            last = block.index - POINTER_UNSETTLED_LAST
            block.pointer_settled = not any(b.written for b in blocks[first:last + 1])
            block.record[3] |= block.ip << 10
            block.record[3] |= (block.m0 >> 5) << 15
            self.log_stopped = block.log_hold
            if block.log_hold:
                block.log_address = None
                continue
            block.log_address = self.log_pointer
            self.log_ring[self.log_pointer] = (block, list(block.record))
            self.log_pointer = (self.log_pointer + 1) % LOG_RECORDS
            if self.log_pointer == 0:
                self.log_wrapped = True

    # Host reads after the run has drained

    def status(self):
        enabled = bool(self.registers[CTRL] & CTRL_ENABLE)
        return (enabled
                | self.burst_open << 1
                | self.capture_stopped << 2
                | self.log_stopped << 3
                | self.capture_wrapped << 4
                | self.log_wrapped << 5)

    def read(self, address):
        """Value of a host read; None when the SRAM word was never written."""
        if address in SETTING_MASKS:
            return self.registers[address]
        if address == STATUS:
            return self.status()
        if address == LENGTH_LOW:
            self.length_high_latch = (self.length >> 32) & 0xFFFF
            return self.length & 0xFFFFFFFF
        if address == LENGTH_HIGH:
            return self.length_high_latch
        if address == LAST_WORD:
            return self.last_word
        if address == WORD_COUNT:
            return self.sequence
        if address == CAPTURE_POINTER:
            return self.capture_pointer
        if address == LOG_POINTER:
            return self.log_pointer
        if address == IDENT:
            return IDENT_CODE << 8 | self.bin_count
        if CAPTURE_BASE <= address < CAPTURE_BASE + CAPTURE_WORDS:
            return self.capture_ring[address - CAPTURE_BASE]
        if LOG_BASE <= address < LOG_BASE + 4 * LOG_RECORDS:
            offset = address - LOG_BASE
            if offset & 3 == 0:
                entry = self.log_ring[offset >> 2]
                if entry is None:
                    return None
                self.log_holding = entry[1]
            return self.log_holding[offset & 3]
        return 0
