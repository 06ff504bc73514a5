#!/usr/bin/env python3
import os
import sys

VARIABLES = 512
PARTITIONS = 4
LANES = 128
GROUP_LANES = 16
SOURCES = LANES // GROUP_LANES
STATE_WORDS = 16
COUPLING_WORDS = 8192
BIAS_WORDS = 256
SCHEDULE_WORDS = 256
MAXIMUM_STEPS = 511

NOISE_TABLE = (-14, -9, -7, -5, -4, -3, -2, -1, 1, 2, 3, 4, 5, 7, 9, 14)
PARTITION_CONSTANTS = (0x9E3779B9, 0x3C6EF372, 0xDAA66D2B, 0x78DDE6E4)
SOURCE_CONSTANT = 0x85EBCA6B
OFFSET_LIMIT = 4095
ENERGY_BITS = 24

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1
COUNT_MASK = (1 << 24) - 1

TARGET_COUPLING = 0
TARGET_BIAS = 1
TARGET_SCHEDULE = 2
TARGET_NONE = 3

# REGISTER MAP
RELEASE_IDS = {"1.0": 0x414E4301, "1.1": 0x414E4302}
ID_VALUE = RELEASE_IDS["1.0"]
ADDRESS_ID = 0x000
ADDRESS_CONTROL = 0x004
ADDRESS_STATUS = 0x008
ADDRESS_SEED = 0x010
ADDRESS_STEPS = 0x014
ADDRESS_ITERATIONS = 0x018
ADDRESS_ENERGY = 0x01C
ADDRESS_BEST_ENERGY = 0x020
ADDRESS_ITER_COUNT = 0x024
ADDRESS_FLIP_COUNT = 0x028
ADDRESS_BEST_ITER = 0x02C
ADDRESS_INIT_STATE = 0x100
ADDRESS_STATE = 0x140
ADDRESS_BEST_STATE = 0x180
STATUS_DONE = 0x2
UNMODELLED = [0x00C, 0x030, 0x034] + list(range(0x040, 0x060, 4))

RESULT_NAMES = (["ENERGY", "BEST_ENERGY", "ITER_COUNT", "FLIP_COUNT"]
                + ["STATE%d" % k for k in range(STATE_WORDS)]
                + ["BEST_STATE%d" % k for k in range(STATE_WORDS)])


# FIXED-WIDTH VALUES

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


# RANDOM SOURCES

def xorshift(state):
    state ^= (state << 13) & MASK64
    state ^= state >> 7
    state ^= (state << 17) & MASK64
    return state


def partition_seed(seed, partition):
    return (seed ^ PARTITION_CONSTANTS[partition]) & MASK32


def source_constant(group):
    return (SOURCE_CONSTANT * (group + 1)) & MASK32


def source_seed(word, group):
    return (word << 32) | (word ^ source_constant(group))


def seed_sources(seed):
    sources = []
    for partition in range(PARTITIONS):
        word = partition_seed(seed, partition)
        for group in range(SOURCES):
            sources.append(source_seed(word, group))
    return sources


def nibbles(state):
    return [(state >> (4 * k)) & 0xF for k in range(GROUP_LANES)]


def lane_noise(state, position):
    values = nibbles(state)
    index = values[position]
    priority = 16 * values[(position + 8) % 16] + values[(position + 4) % 16]
    return index, priority


# ACCEPTANCE, PICK AND OFFSET

def thresholds(temperature, offset):
    return [temperature * entry + offset for entry in NOISE_TABLE]


def flip_energy(value, field):
    if value:
        return -field
    return field


def pick_top(candidates):
    choice = None
    for partition, candidate in enumerate(candidates):
        if candidate is None:
            continue
        priority, lane = candidate
        if choice is None or priority > choice[0]:
            choice = (priority, partition, lane)
    if choice is None:
        return None
    return LANES * choice[1] + choice[2]


def next_offset(offset, flipped, step):
    if flipped:
        return 0
    return min(offset + step, OFFSET_LIMIT)


# ENERGY FROM SCRATCH

def energy_of(couplings, biases, state):
    ones = [i for i in range(len(state)) if state[i]]
    total = sum(biases[i] for i in ones)
    for position, i in enumerate(ones):
        row = couplings[i]
        for j in ones[position + 1:]:
            total += row[j]
    return total


# MEMORY IMAGES

def coupling_address(row, partition, macro):
    return (row << 4) | (partition << 2) | macro


def coupling_columns(address):
    partition = (address >> 2) & 0x3
    macro = address & 0x3
    first = LANES * partition + 32 * macro
    return address >> 4, first


def encode_couplings(couplings):
    words = []
    for address in range(COUPLING_WORDS):
        row, first = coupling_columns(address)
        values = couplings[row][first:first + 32]
        word = 0
        for column in range(31, -1, -1):
            word = (word << 4) | (values[column] & 0xF)
        words.append(word)
    return words


def decode_couplings(words):
    couplings = [[0] * VARIABLES for _ in range(VARIABLES)]
    for address in range(COUPLING_WORDS):
        row, first = coupling_columns(address)
        word = words[address]
        for column in range(32):
            couplings[row][first + column] = to_signed(word >> (4 * column), 4)
    return couplings


def encode_biases(biases):
    words = []
    for w in range(BIAS_WORDS):
        low = to_unsigned(biases[2 * w], 12)
        high = to_unsigned(biases[2 * w + 1], 12)
        words.append(low | (high << 16))
    return words


def decode_biases(words):
    biases = []
    for word in words:
        biases.append(to_signed(word, 12))
        biases.append(to_signed(word >> 16, 12))
    return biases


def encode_schedule(schedule):
    return [(temperature & 0xFF) | ((step & 0xFF) << 8) for temperature, step in schedule]


def decode_schedule(words):
    return [(word & 0xFF, (word >> 8) & 0xFF) for word in words]


def encode_state(state):
    words = []
    for k in range(STATE_WORDS):
        word = 0
        for b in range(32):
            if state[32 * k + b]:
                word |= 1 << b
        words.append(word)
    return words


def decode_state(words):
    return [(words[k] >> b) & 1 for k in range(STATE_WORDS) for b in range(32)]


# STREAM FRAMES

# The loader sends this word first, so that every core expects a header.
SYNC_WORD = (0, True)


def frame_header(core, target, first, broadcast=False):
    header = (core & 0xF) | (target << 8) | ((first & 0x1FFF) << 16)
    if broadcast:
        header |= 1 << 4
    return header


def frame(header, data):
    words = [(header, not data)]
    for position, value in enumerate(data):
        words.append((value, position == len(data) - 1))
    return words


def coupling_frame(core, first, words, broadcast=False):
    return frame(frame_header(core, TARGET_COUPLING, first, broadcast), list(words))


def narrow_frame(core, target, first, words, broadcast=False):
    data = [word & MASK32 for word in words]
    return frame(frame_header(core, target, first, broadcast), data)


def frame_taken(header, core):
    return core is not None and ((header & 0xF) == core or (header >> 4) & 1 == 1)


def frame_writes(words, core):
    writes = []
    header = None
    position = 0
    expect_header = False
    for data, last in words:
        if expect_header:
            header = data
            position = 0
            expect_header = last
            continue
        expect_header = last
        if header is None or not frame_taken(header, core):
            continue
        target = (header >> 8) & 0x3
        first = (header >> 16) & 0x1FFF
        if target == TARGET_COUPLING:
            writes.append((target, (first + position) % COUPLING_WORDS, data))
        elif target in (TARGET_BIAS, TARGET_SCHEDULE):
            address = (first + position) % BIAS_WORDS
            writes.append((target, address, data & MASK32))
        position += 1
    return writes


# CORE

class AnnealingCore:
    def __init__(self, couplings=None, biases=None, schedule=None, release="1.0"):
        if release not in RELEASE_IDS:
            raise ValueError("release %s is not one of %s" % (release, ", ".join(sorted(RELEASE_IDS))))
        self.release = release
        if couplings is None:
            couplings = [[0] * VARIABLES for _ in range(VARIABLES)]
        self.couplings = [list(row) for row in couplings]
        self.biases = list(biases) if biases is not None else [0] * VARIABLES
        self.schedule = list(schedule) if schedule is not None else [(0, 0)] * SCHEDULE_WORDS
        self.seed = 0
        self.steps = 0
        self.iterations = 0
        self.init_state = [0] * VARIABLES
        self.state = [0] * VARIABLES
        self.fields = [0] * VARIABLES
        self.energy = 0
        self.best_energy = 0
        self.best_state = [0] * VARIABLES
        self.best_iter = 0
        self.offset = 0
        self.sources = seed_sources(0)
        self.iter_count = 0
        self.flip_count = 0
        self.done = False
        self.offset_saturations = 0
        self.last_flip_iteration = None
        self.forced_energy = None

    # LOADING

    def write_memory(self, target, address, word):
        if target == TARGET_COUPLING:
            row, first = coupling_columns(address % COUPLING_WORDS)
            for column in range(32):
                self.couplings[row][first + column] = to_signed(word >> (4 * column), 4)
        elif target == TARGET_BIAS:
            pair = decode_biases([word])
            self.biases[2 * (address % BIAS_WORDS)] = pair[0]
            self.biases[2 * (address % BIAS_WORDS) + 1] = pair[1]
        elif target == TARGET_SCHEDULE:
            self.schedule[address % SCHEDULE_WORDS] = decode_schedule([word])[0]

    def configure(self, seed, steps, iterations, init_state=None):
        if not 0 <= steps <= MAXIMUM_STEPS:
            raise ValueError("STEPS %d outside 0 to %d" % (steps, MAXIMUM_STEPS))
        self.seed = seed & MASK32
        self.steps = steps
        self.iterations = iterations & 0xFFFF
        self.init_state = list(init_state) if init_state else [0] * VARIABLES

    # ITERATION

    def field_load(self):
        self.state = [0] * VARIABLES
        self.fields = list(self.biases)
        self.energy = 0
        self.best_energy = 0
        self.best_state = [0] * VARIABLES
        self.best_iter = 0
        self.offset = 0
        self.sources = seed_sources(self.seed)

    def advance_sources(self):
        self.sources = [xorshift(state) for state in self.sources]

    def evaluate(self, temperature, offset):
        limits = thresholds(temperature, offset)
        candidates = []
        for partition in range(PARTITIONS):
            best = None
            for group in range(SOURCES):
                values = nibbles(self.sources[partition * SOURCES + group])
                base = LANES * partition + GROUP_LANES * group
                for position in range(GROUP_LANES):
                    i = base + position
                    delta = flip_energy(self.state[i], self.fields[i])
                    if delta < limits[values[position]]:
                        priority = 16 * values[(position + 8) % 16] + values[(position + 4) % 16]
                        if best is None or priority > best[0]:
                            best = (priority, i - LANES * partition)
            candidates.append(best)
        self.advance_sources()
        return pick_top(candidates)

    def evaluate_forced(self, index):
        self.advance_sources()
        return index

    def flip(self, index):
        value = 1 - self.state[index]
        delta = flip_energy(self.state[index], self.fields[index])
        self.energy = to_signed(self.energy + delta, ENERGY_BITS)
        self.state[index] = value

        # Every lane takes column i of the flipped variable's row, as the
        # hardware reads it, which differs from J(i, j) only for an
        # asymmetric matrix. E wraps at 24 bits only for such a matrix.
        row = self.couplings[index]
        fields = self.fields
        if value:
            for i in range(VARIABLES):
                fields[i] += row[i]
        else:
            for i in range(VARIABLES):
                fields[i] -= row[i]
        return delta

    # RUN

    # The forced phase runs at ITER_COUNT 0, so its capture loads BEST_ITER with 0
    def take_best(self):
        self.best_energy = self.energy
        self.best_state = list(self.state)
        self.best_iter = self.iter_count & COUNT_MASK

    def ordinary(self, temperature, offset_step):
        index = self.evaluate(temperature, self.offset)
        self.iter_count += 1
        if index is None:
            if self.offset + offset_step > OFFSET_LIMIT:
                self.offset_saturations += 1
            self.offset = next_offset(self.offset, False, offset_step)
        else:
            self.flip(index)
            self.flip_count += 1
            self.offset = next_offset(self.offset, True, offset_step)
            self.last_flip_iteration = self.iter_count
            if self.energy < self.best_energy:
                self.take_best()
        return index

    def run(self, trace=None):
        self.done = False
        self.iter_count = 0
        self.flip_count = 0
        self.offset_saturations = 0
        self.last_flip_iteration = None
        self.forced_energy = None
        self.field_load()

        forced = [i for i in range(VARIABLES) if self.init_state[i]]
        for index in forced:
            self.flip(self.evaluate_forced(index))
            if trace:
                trace(self, "forced", index)
        if forced:
            self.take_best()
            self.forced_energy = self.energy

        if self.iterations:
            for step in range(self.steps):
                temperature, offset_step = self.schedule[step % SCHEDULE_WORDS]
                for _ in range(self.iterations):
                    index = self.ordinary(temperature, offset_step)
                    if trace:
                        trace(self, "ordinary", index)
        self.done = True
        return self

    # REGISTERS

    # The counts are kept whole, and ITER_COUNT and FLIP_COUNT read them modulo 2^24 as the RTL's
    # 24-bit counters do.
    def results(self):
        return ([to_unsigned(self.energy, 32), to_unsigned(self.best_energy, 32),
                 self.iter_count & COUNT_MASK, self.flip_count & COUNT_MASK]
                + encode_state(self.state) + encode_state(self.best_state))

    def read(self, address):
        address &= 0x1FC
        if address == ADDRESS_ID:
            return RELEASE_IDS[self.release]
        if address == ADDRESS_STATUS:
            return STATUS_DONE if self.done else 0
        if address == ADDRESS_SEED:
            return self.seed
        if address == ADDRESS_STEPS:
            return self.steps
        if address == ADDRESS_ITERATIONS:
            return self.iterations
        if ADDRESS_ENERGY <= address <= ADDRESS_FLIP_COUNT:
            return self.results()[(address - ADDRESS_ENERGY) // 4]
        if address == ADDRESS_BEST_ITER and self.release != "1.0":
            return self.best_iter
        if ADDRESS_INIT_STATE <= address < ADDRESS_INIT_STATE + 4 * STATE_WORDS:
            return encode_state(self.init_state)[(address - ADDRESS_INIT_STATE) // 4]
        if ADDRESS_STATE <= address < ADDRESS_BEST_STATE + 4 * STATE_WORDS:
            return self.results()[4 + (address - ADDRESS_STATE) // 4]
        if address in UNMODELLED:
            raise LookupError("register 0x%03X is not held by the model" % address)
        return 0


# CASE FILES

def read_hex(path, count):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                words.append(int(text, 16))
    if len(words) != count:
        raise ValueError("%s has %d words, expected %d" % (path, len(words), count))
    return words


def write_hex(path, words, digits, note=None):
    with open(path, "w") as handle:
        if note:
            handle.write("// generated by model/gen_cases.py, %s\n" % note)
        else:
            handle.write("// generated by model/gen_cases.py\n")
        for word in words:
            handle.write("%0*X\n" % (digits, word))


def load_case(folder):
    core = AnnealingCore(
        decode_couplings(read_hex(os.path.join(folder, "couplings.hex"), COUPLING_WORDS)),
        decode_biases(read_hex(os.path.join(folder, "bias.hex"), BIAS_WORDS)),
        decode_schedule(read_hex(os.path.join(folder, "schedule.hex"), SCHEDULE_WORDS)))
    config = read_hex(os.path.join(folder, "config.hex"), 3 + STATE_WORDS)
    core.configure(config[0], config[1], config[2], decode_state(config[3:]))
    return core


def main(arguments):
    if len(arguments) != 1:
        sys.stderr.write("usage: anc_model.py CASE_FOLDER\n")
        return 2
    folder = arguments[0]
    core = load_case(folder).run()
    words = core.results()
    for name, word in zip(RESULT_NAMES, words):
        print("%-13s %08X" % (name, word))
    print("%-13s %08X" % ("BEST_ITER", core.best_iter))
    print("energy %d, best energy %d at evaluation %d, %d evaluations, %d flips, offset saturated %d times"
          % (core.energy, core.best_energy, core.best_iter, core.iter_count, core.flip_count,
             core.offset_saturations))

    status = 0
    for name, expected in (("expected.hex", words), ("best_iter.hex", [core.best_iter])):
        path = os.path.join(folder, name)
        if not os.path.exists(path):
            continue
        if read_hex(path, len(expected)) != expected:
            print("MISMATCH with %s" % path)
            status = 1
        else:
            print("matches %s" % path)
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
