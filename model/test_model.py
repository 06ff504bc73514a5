import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import anc_model as model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
CASE_NAMES = ("workload", "workload_short", "anneal_a", "anneal_b", "anneal_c",
              "forced", "forced_only", "best_reset", "greedy", "offset_steps",
              "boundary_chain", "boundary_equal", "boundary_above", "boundary_zero",
              "boundary_offset_a", "boundary_offset_b", "boundary_offset_c")


def empty_problem():
    couplings = [[0] * model.VARIABLES for _ in range(model.VARIABLES)]
    biases = [0] * model.VARIABLES
    return couplings, biases


def couple(couplings, i, j, value):
    couplings[i][j] = value
    couplings[j][i] = value


def state_of(indices):
    state = [0] * model.VARIABLES
    for i in indices:
        state[i] = 1
    return state


class Random:
    def __init__(self, seed):
        self.state = seed

    def integer(self, low, high):
        self.state = model.xorshift(self.state)
        return low + self.state % (high - low + 1)


def random_problem(seed, bias_low, bias_high, variables=range(model.VARIABLES)):
    random = Random(seed)
    couplings, biases = empty_problem()
    variables = list(variables)
    for position, i in enumerate(variables):
        biases[i] = random.integer(bias_low, bias_high)
        for j in variables[position + 1:]:
            couple(couplings, i, j, random.integer(-8, 7))
    return couplings, biases


# RANDOM SOURCES

def test_xorshift_steps():
    assert model.xorshift(1) == 0x40822041
    assert model.xorshift(0x8000000000000000) == 0x8100000000000000


def test_seed_formula():
    assert model.source_constant(0) == 0x85EBCA6B
    assert model.source_constant(1) == 0x0BD794D6
    assert model.source_constant(7) == 0x2F5E5358
    sources = model.seed_sources(0)
    assert len(sources) == 32
    assert sources[0] == 0x9E3779B91BDCB3D2
    assert sources[1] == 0x9E3779B995E0ED6F
    assert sources[8] >> 32 == 0x3C6EF372
    zero_word = model.seed_sources(0x78DDE6E4)
    assert zero_word[24:32] == [model.source_constant(g) for g in range(8)]


def test_lane_noise_and_priority():
    state = 0xFEDCBA9876543210
    assert model.lane_noise(state, 0) == (0, 0x84)
    assert model.lane_noise(state, 12) == (12, 0x40)
    assert model.lane_noise(state, 15) == (15, 0x73)


def test_sources_advance_on_forced_evaluations():
    core = model.AnnealingCore()
    core.configure(0x1234, 0, 0, state_of([3, 400]))
    core.run()
    assert core.sources == [model.xorshift(model.xorshift(s)) for s in model.seed_sources(0x1234)]


# NOISE TABLE AND THRESHOLDS

def test_noise_table():
    assert model.NOISE_TABLE == (-14, -9, -7, -5, -4, -3, -2, -1, 1, 2, 3, 4, 5, 7, 9, 14)
    for n, entry in enumerate(model.NOISE_TABLE):
        p = (n + 0.5) / 16
        logistic = 4 * math.log(p / (1 - p))
        assert entry == int(math.copysign(math.floor(abs(logistic) + 0.5), logistic))


def test_threshold_range():
    assert model.thresholds(255, 0)[0] == -3570
    assert model.thresholds(255, 4095)[15] == 7665
    assert model.thresholds(0, 0) == [0] * 16
    assert model.thresholds(10, 100)[8] == 110


# ONE FLIP

def test_forced_flip_energy_and_fields():
    couplings, biases = empty_problem()
    biases[3] = 40
    biases[7] = -100
    biases[100] = 7
    couple(couplings, 3, 7, 5)
    couple(couplings, 3, 100, -8)
    core = model.AnnealingCore(couplings, biases)
    core.configure(0, 0, 0, state_of([3]))
    core.run()
    assert core.energy == 40
    assert core.best_energy == 40
    assert core.fields[3] == 40
    assert core.fields[7] == -95
    assert core.fields[100] == -1
    assert core.results()[:4] == [40, 40, 0, 0]
    assert core.results()[4] == 0x8

    assert core.flip(7) == -95
    assert core.energy == -55
    assert core.fields[3] == 45
    assert core.flip(3) == -45
    assert core.energy == -100
    assert core.fields[7] == -100
    assert core.fields[100] == 7


def test_forced_flips_in_ascending_order():
    couplings, biases = empty_problem()
    couple(couplings, 10, 20, 7)
    biases[10] = -5
    biases[20] = 3
    order = []
    core = model.AnnealingCore(couplings, biases)
    core.configure(0, 0, 0, state_of([20, 10]))
    core.run(lambda core, kind, index: order.append((index, core.energy)))
    assert order == [(10, -5), (20, 5)]


# PICK

def test_pick_between_partitions():
    assert model.pick_top([None, None, None, None]) is None
    assert model.pick_top([(5, 10), (7, 3), (7, 1), None]) == 131
    assert model.pick_top([(7, 100), (7, 3), (9, 0), (9, 0)]) == 256


def tie_core(negative):
    couplings, biases = empty_problem()
    for i in negative:
        biases[i] = -1
    core = model.AnnealingCore(couplings, biases)
    core.field_load()
    core.sources = [0] * 32
    return core


def test_tie_goes_to_lowest_lane_and_partition():
    assert tie_core([200, 150, 300]).evaluate(0, 0) == 150
    assert tie_core([300, 130]).evaluate(0, 0) == 130
    assert tie_core([5, 0]).evaluate(0, 0) == 0


def test_priority_before_index():
    core = tie_core([300, 130])
    core.sources[18] = 0x1
    assert core.evaluate(0, 0) == 300


def test_acceptance_is_strict():
    couplings, biases = empty_problem()
    biases[9] = 0
    core = model.AnnealingCore(couplings, biases)
    core.field_load()
    core.sources = [0] * 32
    assert core.evaluate(0, 0) is None
    core.sources = [0] * 32
    assert core.evaluate(0, 1) == 0


# ESCAPE OFFSET

def test_offset_update():
    assert model.next_offset(0, False, 241) == 241
    assert model.next_offset(3854, False, 241) == 4095
    assert model.next_offset(4000, False, 241) == 4095
    assert model.next_offset(4095, False, 0) == 4095
    assert model.next_offset(4095, True, 255) == 0


def test_offset_saturates_in_a_run():
    couplings, biases = empty_problem()
    for i in range(model.VARIABLES):
        biases[i] = -2048
        for j in range(i + 1, model.VARIABLES):
            couple(couplings, i, j, -8)
    core = model.AnnealingCore(couplings, biases, [(0, 255)] * 256)
    core.configure(0, 1, 20, [1] * model.VARIABLES)
    offsets = []
    core.run(lambda core, kind, index: offsets.append(core.offset))
    assert offsets[:model.VARIABLES] == [0] * model.VARIABLES
    assert offsets[model.VARIABLES:] == [255 * k for k in range(1, 17)] + [4095] * 4
    assert core.offset_saturations == 4
    assert core.flip_count == 0
    assert core.energy == -2095104
    assert core.results()[:4] == [0xFFE00800, 0xFFE00800, 20, 0]


def test_offset_clears_on_flip_and_escapes():
    couplings, biases = empty_problem()
    biases = [2047] * model.VARIABLES
    biases[77] = 500
    core = model.AnnealingCore(couplings, biases, [(0, 200)] * 256)
    core.configure(0, 1, 4)
    history = []
    core.run(lambda core, kind, index: history.append((index, core.offset)))
    assert history == [(None, 200), (None, 400), (None, 600), (77, 0)]
    assert core.energy == 500
    assert core.best_energy == 0


# BEST STATE

def test_best_reset_at_field_load():
    couplings, biases = random_problem(11, -2048, 2047)
    first = model.AnnealingCore(couplings, biases, [(30, 0), (0, 0)] + [(0, 0)] * 254)
    first.configure(5, 2, 150)
    first.run()

    couplings, biases = random_problem(12, -64, 63)
    schedule = [(8, 0), (0, 0)] + [(0, 0)] * 254
    alone = model.AnnealingCore(couplings, biases, schedule)
    alone.configure(6, 2, 150)
    alone.run()
    assert alone.best_energy < 0
    assert first.best_energy < alone.best_energy

    for address, word in enumerate(model.encode_couplings(couplings)):
        first.write_memory(model.TARGET_COUPLING, address, word)
    for address, word in enumerate(model.encode_biases(biases)):
        first.write_memory(model.TARGET_BIAS, address, word)
    for address, word in enumerate(model.encode_schedule(schedule)):
        first.write_memory(model.TARGET_SCHEDULE, address, word)
    first.configure(6, 2, 150)
    first.run()
    assert first.results() == alone.results()


def test_best_is_zero_state_when_nothing_lowers_energy():
    couplings, biases = random_problem(13, -2048, 2047)
    core = model.AnnealingCore(couplings, biases, [(40, 0)] * 256)
    core.configure(1, 1, 100)
    core.run()
    assert core.best_energy < 0

    couplings, biases = empty_problem()
    biases = [100] * model.VARIABLES
    for address, word in enumerate(model.encode_couplings(couplings)):
        core.write_memory(model.TARGET_COUPLING, address, word)
    for address, word in enumerate(model.encode_biases(biases)):
        core.write_memory(model.TARGET_BIAS, address, word)
    core.schedule = [(0, 0)] * 256
    core.configure(1, 1, 50)
    core.run()
    assert core.results()[1] == 0
    assert core.results()[20:36] == [0] * 16


# BEST ITERATION

def single_variable_core(bias, release="1.1"):
    couplings, biases = empty_problem()
    biases = [2047] * model.VARIABLES
    biases[77] = bias
    return model.AnnealingCore(couplings, biases, [(0, 200)] * 256, release)


def test_best_iteration_of_the_first_evaluation():
    core = single_variable_core(-500)
    core.configure(0, 1, 6)
    history = []
    core.run(lambda core, kind, index: history.append((index, core.best_iter)))
    assert history[:5] == [(77, 1), (None, 1), (None, 1), (None, 1), (77, 1)]
    assert core.best_energy == -500
    assert core.read(model.ADDRESS_BEST_ITER) == 1


def test_best_iteration_stays_at_the_field_load():
    core = single_variable_core(500)
    core.configure(0, 1, 4)
    core.run()
    assert core.flip_count == 1
    assert core.best_energy == 0
    assert core.best_iter == 0


def test_best_iteration_follows_the_lowest_energy():
    couplings, biases = random_problem(51, -2048, 2047)
    core = model.AnnealingCore(couplings, biases, [(50, 4), (20, 4), (0, 4)] + [(0, 0)] * 253, "1.1")
    core.configure(9, 3, 120, state_of([1, 130, 300]))
    energies = []

    def record(core, kind, index):
        if kind == "forced":
            energies[:] = [core.energy]
        else:
            energies.append(core.energy)

    core.run(record)
    assert len(energies) == core.iter_count + 1
    assert 0 < core.best_iter < core.iter_count
    assert core.best_iter == energies.index(min(energies))
    assert core.best_energy == energies[core.best_iter]


def test_best_iteration_cleared_by_the_next_run():
    couplings, biases = random_problem(61, -2048, 2047)
    core = model.AnnealingCore(couplings, biases, [(30, 0)] * 256, "1.1")
    core.configure(3, 1, 150)
    core.run()
    assert core.best_iter > 0

    core.configure(3, 0, 150, state_of([0, 400, 511]))
    core.run()
    assert core.iter_count == 0
    assert core.read(model.ADDRESS_BEST_ITER) == 0

    core.configure(3, 1, 150)
    core.run()
    first = core.best_iter
    core.configure(3, 2, 40, state_of([5]))
    core.run()
    assert core.best_iter != first
    assert core.best_iter <= 80


def test_best_iteration_wraps_with_iter_count():
    core = single_variable_core(-500)
    core.configure(0, 1, 1)
    core.field_load()
    core.iter_count = 16777299
    assert core.ordinary(0, 200) == 77
    assert core.iter_count == 16777300
    assert core.best_iter == 84
    assert core.read(model.ADDRESS_BEST_ITER) == 84

    core = single_variable_core(-500)
    core.field_load()
    core.iter_count = (1 << 24) - 1
    core.ordinary(0, 200)
    assert core.read(model.ADDRESS_BEST_ITER) == 0


# The run is started two evaluations and one flip short of 2^24. Each of the
# three negative biases lowers E in turn, and nothing is accepted after them.
def test_counters_wrap_at_24_bits():
    couplings, biases = empty_problem()
    biases = [2047] * model.VARIABLES
    for i, bias in ((77, -500), (200, -400), (333, -300)):
        biases[i] = bias
    core = model.AnnealingCore(couplings, biases, [(0, 200)] * 256, "1.1")
    core.configure(0, 1, 4)
    core.field_load()
    core.iter_count = model.COUNT_MASK - 1
    core.flip_count = model.COUNT_MASK
    seen = []
    for _ in range(4):
        core.ordinary(0, 200)
        seen.append([core.read(address) for address in
                     (model.ADDRESS_ITER_COUNT, model.ADDRESS_FLIP_COUNT, model.ADDRESS_BEST_ITER)])
    assert seen == [[0xFFFFFF, 0, 0xFFFFFF], [0, 1, 0], [1, 2, 1], [2, 2, 1]]
    assert core.best_energy == -1200
    assert core.results()[2:4] == [2, 2]
    assert core.iter_count == (1 << 24) + 2


def test_steps_above_256_reuse_the_schedule():
    couplings, biases = empty_problem()
    biases = [2047] * model.VARIABLES
    schedule = [(0, 1 + s % 3) for s in range(256)]
    core = model.AnnealingCore(couplings, biases, schedule)
    core.configure(0, 300, 1)
    offsets = [0]
    core.run(lambda core, kind, index: offsets.append(core.offset))
    assert [offsets[s + 1] - offsets[s] for s in range(300)] == [1 + s % 256 % 3 for s in range(300)]
    assert core.results()[2:4] == [300, 0]

    core.configure(0, model.MAXIMUM_STEPS, 0)
    assert core.read(model.ADDRESS_STEPS) == 511
    try:
        core.configure(0, 512, 1)
    except ValueError:
        pass
    else:
        raise AssertionError("STEPS 512 accepted")


# ENERGY AGAINST E(x)

def test_incremental_energy_on_tiny_problem():
    active = [0, 5, 127, 128, 260, 300, 400, 511]
    couplings, biases = random_problem(21, -300, 300, active)
    for i in range(model.VARIABLES):
        if i not in active:
            biases[i] = 2047
    schedule = [(20, 0), (10, 0), (5, 0), (2, 0), (0, 0)] + [(0, 0)] * 251
    core = model.AnnealingCore(couplings, biases, schedule)
    core.configure(0xABCD, 5, 60, state_of([5, 300]))
    checked = []

    def check(core, kind, index):
        assert core.energy == model.energy_of(couplings, biases, core.state)
        assert all(core.state[i] == 0 for i in range(model.VARIABLES) if i not in active)
        checked.append(index)

    core.run(check)
    assert core.flip_count > 20
    assert core.best_energy == model.energy_of(couplings, biases, core.best_state)

    lowest = None
    for code in range(1 << len(active)):
        state = state_of([active[k] for k in range(len(active)) if (code >> k) & 1])
        energy = model.energy_of(couplings, biases, state)
        if lowest is None or energy < lowest:
            lowest = energy
    assert core.best_energy == lowest


def test_incremental_energy_on_full_problem():
    couplings, biases = random_problem(31, -2048, 2047)
    core = model.AnnealingCore(couplings, biases, [(60, 4), (0, 4)] + [(0, 0)] * 254)
    core.configure(77, 2, 200, state_of([0, 200, 511]))
    core.run()
    assert core.energy == model.energy_of(couplings, biases, core.state)
    assert core.best_energy == model.energy_of(couplings, biases, core.best_state)
    for i in range(model.VARIABLES):
        field = biases[i] + sum(couplings[j][i] for j in range(model.VARIABLES) if core.state[j])
        assert core.fields[i] == field


# MEMORY IMAGES AND FRAMES

def test_coupling_word_layout():
    couplings, biases = empty_problem()
    couple(couplings, 1, 130, -3)
    words = model.encode_couplings(couplings)
    assert model.coupling_address(1, 1, 0) == 0x14
    assert words[0x14] == 0xD00
    assert words[(130 << 4) | (0 << 2) | 0] == 0xD << 4
    assert sum(1 for word in words if word) == 2
    assert model.decode_couplings(words) == couplings


def test_coupling_round_trip():
    couplings, biases = random_problem(41, -2048, 2047)
    assert model.decode_couplings(model.encode_couplings(couplings)) == couplings
    assert model.decode_biases(model.encode_biases(biases)) == biases


def test_bias_schedule_and_state_words():
    biases = [0] * model.VARIABLES
    biases[0] = -1
    biases[1] = 5
    biases[511] = -2048
    words = model.encode_biases(biases)
    assert words[0] == 0x00050FFF
    assert words[255] == 0x08000000
    assert model.encode_schedule([(200, 16)]) == [0x10C8]
    assert model.decode_schedule([0xFFFF10C8]) == [(200, 16)]
    state = model.encode_state(state_of([0, 33, 511]))
    assert state[0] == 1
    assert state[1] == 2
    assert state[15] == 0x80000000


def test_frames():
    frame = model.coupling_frame(3, 8190, [0xA, 0xB, 0xC])
    assert frame[0] == ((8190 << 16) | 3, False)
    assert frame[-1] == (0xC, True)
    words = [(0x55, False)] + [model.SYNC_WORD] + frame
    assert model.frame_writes(words, 3) == [(0, 8190, 0xA), (0, 8191, 0xB), (0, 0, 0xC)]
    assert model.frame_writes(words, 4) == []
    assert model.frame_writes(words, None) == []
    assert model.frame_writes(frame, 3) == []

    frame = model.narrow_frame(9, model.TARGET_BIAS, 254, [1, 2, 3, 4, 5, 6, 7, 8], broadcast=True)
    assert frame[0][0] == (254 << 16) | (1 << 8) | (1 << 4) | 9
    writes = model.frame_writes([model.SYNC_WORD] + frame, 2)
    assert [address for target, address, word in writes] == [254, 255, 0, 1, 2, 3, 4, 5]
    assert [word for target, address, word in writes] == [1, 2, 3, 4, 5, 6, 7, 8]
    assert model.frame_writes([model.SYNC_WORD, (model.frame_header(2, 1, 0), True)], 2) == []


def test_registers():
    core = model.AnnealingCore()
    core.configure(0x55AA, 3, 7, state_of([40]))
    assert core.read(model.ADDRESS_ID) == 0x414E4301
    assert core.read(0x200 + model.ADDRESS_SEED) == 0x55AA
    assert core.read(model.ADDRESS_INIT_STATE + 4) == 0x100
    assert core.read(model.ADDRESS_STATUS) == 0
    assert core.read(model.ADDRESS_CONTROL) == 0
    assert core.read(0x1FC) == 0
    core.run()
    assert core.read(model.ADDRESS_STATUS) == model.STATUS_DONE
    assert core.read(model.ADDRESS_STATE + 4) == 0x100
    assert core.read(model.ADDRESS_BEST_STATE + 4) == 0x100
    assert core.read(model.ADDRESS_BEST_ITER) == 0


def test_registers_of_each_release():
    for release, identification in (("1.0", 0x414E4301), ("1.1", 0x414E4302)):
        core = single_variable_core(-500, release)
        core.configure(0, 1, 3)
        core.run()
        assert core.best_iter == 1
        assert core.read(model.ADDRESS_ID) == identification
        assert core.read(0x200 | model.ADDRESS_BEST_ITER) == (0 if release == "1.0" else 1)
    core.best_iter = model.COUNT_MASK
    assert core.read(model.ADDRESS_BEST_ITER) == 0x00FFFFFF
    assert model.AnnealingCore().read(model.ADDRESS_ID) == 0x414E4301
    try:
        model.AnnealingCore(release="1.2")
    except ValueError:
        pass
    else:
        raise AssertionError("release 1.2 accepted")


# GENERATED CASES

def test_cases_match_model():
    for name in CASE_NAMES:
        folder = os.path.join(CASES, name)
        expected = model.read_hex(os.path.join(folder, "expected.hex"), len(model.RESULT_NAMES))
        best_iter = model.read_hex(os.path.join(folder, "best_iter.hex"), 1)
        core = model.load_case(folder).run()
        assert core.results() == expected, name
        assert [core.best_iter] == best_iter, name
