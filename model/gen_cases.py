#!/usr/bin/env python3
import os
import sys
import textwrap
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import anc_model as model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")


# PROBLEM GENERATION

# Own generator (splitmix64), so that the cases do not depend on the Python
# version.
class Random:
    def __init__(self, seed):
        self.state = seed & model.MASK64

    def next(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & model.MASK64
        value = self.state
        value = ((value ^ (value >> 30)) * 0xBF58476D1CE4E5B9) & model.MASK64
        value = ((value ^ (value >> 27)) * 0x94D049BB133111EB) & model.MASK64
        return value ^ (value >> 31)

    def integer(self, low, high):
        return low + self.next() % (high - low + 1)

    def sample(self, population, count):
        pool = list(population)
        for i in range(count):
            j = self.integer(i, len(pool) - 1)
            pool[i], pool[j] = pool[j], pool[i]
        return sorted(pool[:count])


def random_problem(random, bias_low=-2048, bias_high=2047):
    couplings = [[0] * model.VARIABLES for _ in range(model.VARIABLES)]
    for i in range(model.VARIABLES):
        for j in range(i + 1, model.VARIABLES):
            value = random.integer(-8, 7)
            couplings[i][j] = value
            couplings[j][i] = value
    biases = [random.integer(bias_low, bias_high) for _ in range(model.VARIABLES)]
    return couplings, biases


# Away from the planted state only the tuned variables' flips cost less than
# 4095, and none costs less than 4080, so a cold search there accepts nothing
# until the offset has saturated, and then only a tuned variable.
def planted_problem(random, ones, costs):
    planted = [0] * model.VARIABLES
    for i in random.sample(range(model.VARIABLES), ones):
        planted[i] = 1
    couplings = [[0] * model.VARIABLES for _ in range(model.VARIABLES)]
    for i in range(model.VARIABLES):
        for j in range(i + 1, model.VARIABLES):
            if planted[i] and planted[j]:
                value = random.integer(-8, -4)
            elif planted[i] or planted[j]:
                value = random.integer(5, 7)
            else:
                value = random.integer(-8, 7)
            couplings[i][j] = value
            couplings[j][i] = value
    biases = []
    for i in range(model.VARIABLES):
        if planted[i]:
            biases.append(random.integer(-2048, -1900))
        else:
            biases.append(random.integer(1900, 2047))
    zeros = [i for i in range(model.VARIABLES) if not planted[i]]
    special = random.sample(zeros, len(costs))
    for i, cost in zip(special, costs):
        pull = sum(couplings[i][j] for j in range(model.VARIABLES) if planted[j])
        biases[i] = cost - pull
    return couplings, biases, planted, special


def schedule_words(random, steps, fill=None):
    schedule = list(steps)
    while len(schedule) < model.SCHEDULE_WORDS:
        if fill is None:
            schedule.append((random.integer(0, 255), random.integer(0, 255)))
        else:
            schedule.append(fill)
    return schedule


def state_of(indices):
    state = [0] * model.VARIABLES
    for i in indices:
        state[i] = 1
    return state


def local_minimum(couplings, biases):
    core = model.AnnealingCore(couplings, biases, [(0, 0)] * model.SCHEDULE_WORDS)
    core.configure(0x00000001, 1, 2000)
    core.run()
    return [i for i in range(model.VARIABLES) if core.state[i]]


# BOUNDARY PROBLEM
# Every boundary case runs on one problem. Its couplings chain all variables
# in a shuffled order that ends on variable 511, and couple variable 511 with
# -2 to every other variable, so that its forced flip moves every field.
HUB = model.VARIABLES - 1


def boundary_problem(random):
    order = list(range(HUB))
    for i in range(len(order) - 1):
        j = random.integer(i, len(order) - 1)
        order[i], order[j] = order[j], order[i]
    order.append(HUB)

    # The second to last step is 1 or more, so that the flip of order[510]
    # moves the field of order[509] by 2 or more
    steps = [0] + [random.integer(0, 7) for _ in range(1, HUB)]
    steps[HUB - 1] = random.integer(1, 7)

    couplings = [[0] * model.VARIABLES for _ in range(model.VARIABLES)]
    for e in range(1, HUB):
        couplings[order[e - 1]][order[e]] = -1 - steps[e]
        couplings[order[e]][order[e - 1]] = -1 - steps[e]
    for i in range(HUB):
        couplings[i][HUB] = -2
        couplings[HUB][i] = -2
    return couplings, order, steps


# At T = 0 and an offset that the flips keep at 0, only order[e] is accepted
# in evaluation e, with dE = -1. Its flip leaves it at dE = +1 and takes the
# field of order[e+1] from its bias (0 to 7) to -1. Variable 511 comes last,
# its field falling by 2 with every earlier flip.
def chain_biases(order, steps):
    biases = [0] * model.VARIABLES
    biases[order[0]] = -1
    for e in range(1, HUB):
        biases[order[e]] = steps[e]
    biases[HUB] = 2 * HUB - 1
    return biases


def accepted_lanes(core, temperature):
    limits = model.thresholds(temperature, core.offset)
    accepted = []
    for partition in range(model.PARTITIONS):
        for group in range(model.SOURCES):
            values = model.nibbles(core.sources[partition * model.SOURCES + group])
            for position in range(model.GROUP_LANES):
                i = model.LANES * partition + model.GROUP_LANES * group + position
                if model.flip_energy(core.state[i], core.fields[i]) < limits[values[position]]:
                    accepted.append(i)
    return accepted


# Threshold of every lane in every evaluation of a run that accepts nothing,
# after its forced phase. Returns the fields and state after the forced
# phase, each lane's highest threshold and the evaluations that reach it.
def boundary_thresholds(couplings, seed, forced, temperature, offset_step, evaluations):
    core = model.AnnealingCore(couplings, [0] * model.VARIABLES)
    core.configure(seed, 1, evaluations, state_of(forced))
    core.field_load()
    for index in sorted(forced):
        core.flip(core.evaluate_forced(index))
    highest = [None] * model.VARIABLES
    reached = [[] for _ in range(model.VARIABLES)]
    priorities = [0] * model.VARIABLES
    noise = [0] * model.VARIABLES
    offset = 0
    sources = list(core.sources)
    for evaluation in range(evaluations):
        limits = model.thresholds(temperature, offset)
        for partition in range(model.PARTITIONS):
            for group in range(model.SOURCES):
                state = sources[partition * model.SOURCES + group]
                for position in range(model.GROUP_LANES):
                    i = model.LANES * partition + model.GROUP_LANES * group + position
                    index, priorities[i] = model.lane_noise(state, position)
                    limit = limits[index]
                    if highest[i] is None or limit > highest[i]:
                        highest[i] = limit
                        reached[i] = [evaluation]
                        noise[i] = index
                    elif limit == highest[i]:
                        reached[i].append(evaluation)
        sources = [model.xorshift(state) for state in sources]
        offset = model.next_offset(offset, False, offset_step)
    return core.fields, core.state, highest, reached, priorities, noise


# Puts dE of every lane at its highest threshold plus its margin (0 or 1), so
# that nothing is accepted, except one lane, the winner, which is 1 below it
# in the last evaluation only and flips there. The winner ranks below every
# other lane in that evaluation, so any other lane accepted there flips
# instead of it.
def boundary_biases(couplings, seed, forced, temperature, offset_step, evaluations, margins):
    pull, state, highest, reached, priorities, noise = boundary_thresholds(
        couplings, seed, forced, temperature, offset_step, evaluations)
    last = evaluations - 1
    lowest = min((priorities[i], -i) for i in range(model.VARIABLES))
    winner = -lowest[1]
    if reached[winner] != [last]:
        return None
    margins = list(margins)
    margins[winner] = -1
    biases = []
    for i in range(model.VARIABLES):
        delta = highest[i] + margins[i]
        field = -delta if state[i] else delta
        biases.append(field - pull[i])
    require(all(-2048 <= bias <= 2047 for bias in biases), "boundary case: a bias outside 12 bits")
    return biases, winner, margins, highest, noise


# CASES

def define_cases():
    cases = []

    random = Random(0x5EED0001)
    couplings, biases = random_problem(random)
    hot = schedule_words(random, [], fill=(255, 16))
    for name, steps, iterations in (("workload", 4, 250), ("workload_short", 2, 100)):
        cases.append(dict(
            name=name, couplings=couplings, biases=biases, schedule=hot,
            seed=0x13579BDF, steps=steps, iterations=iterations, init=[],
            purpose="T = 255 throughout, a flip in every evaluation"))

    random = Random(0x5EED0002)
    couplings, biases = random_problem(random)
    temperatures = [200, 150, 110, 80, 60, 40, 28, 18, 10, 5, 2, 0]
    cases.append(dict(
        name="anneal_a", couplings=couplings, biases=biases,
        schedule=schedule_words(random, [(t, 16) for t in temperatures]),
        seed=0x00000001, steps=len(temperatures), iterations=200, init=[],
        purpose="T from 200 to 0, offset step 16"))

    random = Random(0x5EED0003)
    couplings, biases = random_problem(random)
    temperatures = [120, 80, 50, 30, 18, 10, 4, 0]
    cases.append(dict(
        name="anneal_b", couplings=couplings, biases=biases,
        schedule=schedule_words(random, [(t, 0) for t in temperatures]),
        seed=0x9E3779B9, steps=len(temperatures), iterations=300, init=[],
        purpose="T from 120 to 0, offset step 0, seed word 0 in partition 0"))

    random = Random(0x5EED0004)
    couplings, biases, planted, tuned = planted_problem(random, 400, (4080, 4086, 4090, 4094))
    temperatures = [255, 160, 100, 60, 30, 12, 4, 0, 0, 0]
    cases.append(dict(
        name="anneal_c", couplings=couplings, biases=biases,
        schedule=schedule_words(random, [(t, 255) for t in temperatures]),
        seed=0xCAFEF00D, steps=len(temperatures), iterations=246, init=[],
        planted=planted, tuned=tuned,
        purpose="planted problem, T from 255 to 0, offset step 255, offset saturates"))

    random = Random(0x5EED0005)
    couplings, biases = random_problem(random)
    forced = {0, 127, 128, 255, 256, 383, 384, 511}
    for partition in range(model.PARTITIONS):
        lanes = random.sample(range(1, model.LANES - 1), 8)
        forced.update(model.LANES * partition + lane for lane in lanes)
    temperatures = [60, 25, 8, 0]
    cases.append(dict(
        name="forced", couplings=couplings, biases=biases,
        schedule=schedule_words(random, [(t, 8) for t in temperatures]),
        seed=0x2468ACE0, steps=len(temperatures), iterations=150, init=sorted(forced),
        purpose="forced flips, then T from 60 to 0"))
    forced_problem = (couplings, biases)

    random = Random(0x5EED0006)
    couplings, biases = random_problem(random)
    positive = [i for i in range(1, model.VARIABLES - 1) if biases[i] > 500]
    forced = {0, 511}
    forced.update(random.sample(positive, 46))
    cases.append(dict(
        name="forced_only", couplings=couplings, biases=biases,
        schedule=schedule_words(random, [(100, 8)] * 4),
        seed=0x0F0F0F0F, steps=0, iterations=100, init=sorted(forced),
        purpose="forced flips only (STEPS = 0), best energy above 0"))

    random = Random(0x5EED0007)
    couplings, biases = random_problem(random, -256, 255)
    temperatures = [40, 20, 10, 4, 0, 0]
    cases.append(dict(
        name="best_reset", couplings=couplings, biases=biases,
        schedule=schedule_words(random, [(t, 2) for t in temperatures]),
        seed=0x7777AAAA, steps=len(temperatures), iterations=200, init=[],
        follows="anneal_a",
        purpose="follows anneal_a, h in -256..255"))

    random = Random(0x5EED0008)
    couplings, biases = random_problem(random)
    cases.append(dict(
        name="greedy", couplings=couplings, biases=biases,
        schedule=schedule_words(random, [(0, 0)] * 3),
        seed=0x00C0FFEE, steps=3, iterations=400, init=[],
        purpose="T = 0, offset step 0, stalls at a local minimum"))

    # Neighbouring steps differ widely, so an offset step taken from the next
    # schedule word before the step changes moves the offset at once.
    random = Random(0x5EED0009)
    couplings, biases = forced_problem
    offset_steps = [1, 200, 3, 150, 7, 120, 2, 255, 5, 90, 11, 180, 4, 60, 9, 230, 6, 100, 13, 170,
                    8, 140, 15, 210, 10, 80, 17, 190, 12, 110, 19, 240, 14, 70, 21, 160, 16, 130, 23, 220]
    cases.append(dict(
        name="offset_steps", couplings=couplings, biases=biases,
        schedule=schedule_words(random, [(0, step) for step in offset_steps]),
        seed=0x000FF5E7, steps=len(offset_steps), iterations=4, init=local_minimum(couplings, biases),
        purpose="T = 0 from a local minimum, another offset step in every step"))

    # Boundary cases, all on one problem. The chain case loads every row, and
    # the others read only the rows of the variables that they flip.
    random = Random(0x5EED000A)
    couplings, order, steps = boundary_problem(random)
    cases.append(dict(
        name="boundary_chain", couplings=couplings, biases=chain_biases(order, steps),
        schedule=schedule_words(random, [(0, 0)] * 2),
        seed=0x0B0DA121, steps=2, iterations=256, init=[], order=order,
        purpose="T = 0, one flip in every evaluation, each variable once at dE = -1"))

    half = random.sample(range(HUB), HUB // 2 + 1)
    other_half = [i for i in range(HUB) if i not in half]
    settings = (
        ("boundary_equal", 146, 0, 1, [HUB], "zero",
         "one evaluation at T = 146, every dE on its threshold"),
        ("boundary_above", 73, 0, 1, [order[HUB - 1]], "one",
         "one evaluation at T = 73, every dE 1 above its threshold"),
        ("boundary_offset_a", 9, 253, 8, half + [HUB], "mixed",
         "8 evaluations at T = 9, offset to 1771, half the variables forced"),
        ("boundary_offset_b", 3, 97, 16, other_half + [HUB], "mixed",
         "16 evaluations at T = 3, offset to 1455, the other half forced"),
        ("boundary_offset_c", 100, 200, 4, [], "mixed",
         "4 evaluations at T = 100, offset to 600"),
        ("boundary_zero", 0, 0, 1, list(range(model.VARIABLES)), "mixed",
         "one evaluation at T = 0 and offset 0, every variable forced"),
    )
    for name, temperature, offset_step, evaluations, forced, kind, purpose in settings:
        if kind == "zero":
            margins = [0] * model.VARIABLES
        elif kind == "one":
            margins = [1] * model.VARIABLES
        else:
            margins = [random.integer(0, 1) for _ in range(model.VARIABLES)]
        # A seed whose lowest ranked lane in the last evaluation can be the winner
        found = None
        while found is None:
            seed = random.next() & model.MASK32
            found = boundary_biases(couplings, seed, forced, temperature, offset_step, evaluations, margins)
        biases, winner, margins, highest, noise = found
        cases.append(dict(
            name=name, couplings=couplings, biases=biases,
            schedule=schedule_words(random, [(temperature, offset_step)]),
            seed=seed, steps=1, iterations=evaluations, init=sorted(forced),
            winner=winner, margins=margins, highest=highest, noise=noise, purpose=purpose))

    return cases


# CHECKS ON THE MODEL RESULTS

# The run of the model, except that the last `early` evaluations of every
# step grow the offset by the next schedule word's offset step
def results_with_early_offset_step(case, early):
    core = model.AnnealingCore(case["couplings"], case["biases"], case["schedule"])
    core.configure(case["seed"], case["steps"], case["iterations"], state_of(case["init"]))
    core.field_load()
    for index in case["init"]:
        core.flip(core.evaluate_forced(index))
    if case["init"]:
        core.best_energy = core.energy
        core.best_state = list(core.state)
    for step in range(case["steps"]):
        temperature, offset_step = case["schedule"][step]
        next_step = case["schedule"][(step + 1) % model.SCHEDULE_WORDS][1]
        for iteration in range(case["iterations"]):
            step_used = next_step if iteration >= case["iterations"] - early else offset_step
            index = core.evaluate(temperature, core.offset)
            core.iter_count += 1
            if index is None:
                core.offset = model.next_offset(core.offset, False, step_used)
            else:
                core.flip(index)
                core.flip_count += 1
                core.offset = model.next_offset(core.offset, True, step_used)
                if core.energy < core.best_energy:
                    core.best_energy = core.energy
                    core.best_state = list(core.state)
    return core.results()


def require(condition, message):
    if not condition:
        raise SystemExit("gen_cases: " + message)


def check_case(case, core):
    name = case["name"]
    if name.startswith("workload"):
        require(core.flip_count == core.iter_count == case["steps"] * case["iterations"],
                "%s: an evaluation without a flip" % name)
    if name == "anneal_c":
        planted = model.AnnealingCore(case["couplings"], case["biases"])
        planted.field_load()
        for i in range(model.VARIABLES):
            if case["planted"][i]:
                planted.flip(i)
        costs = [model.flip_energy(planted.state[i], planted.fields[i]) for i in range(model.VARIABLES)]
        require(all(4080 <= costs[i] < 4095 for i in case["tuned"]), "anneal_c: tuned flip costs")
        require(all(costs[i] >= 4095 for i in range(model.VARIABLES) if i not in case["tuned"]),
                "anneal_c: planted state has a cheap flip")
        require(core.best_state == case["planted"], "anneal_c: planted state not found")
        require(core.offset_saturations > 0, "anneal_c: offset never saturates")
        moved = [i for i in range(model.VARIABLES) if core.state[i] != case["planted"][i]]
        require(len(moved) == 1 and moved[0] in case["tuned"], "anneal_c: run does not end on a tuned flip")
    if name.startswith("boundary"):
        check_boundary(case, core)
    if case["init"]:
        require(core.forced_energy is not None, "%s: no forced flip" % name)
    if name == "forced_only":
        require(core.iter_count == 0 and core.flip_count == 0, "forced_only: evaluations after the forced phase")
        require(core.best_energy == core.energy > 0, "forced_only: best energy is not the forced energy")
        require(core.best_iter == 0, "forced_only: BEST_ITER is not 0")
        require(core.state == state_of(case["init"]), "forced_only: state is not the forced state")
    if name == "greedy":
        require(all(model.flip_energy(core.state[i], core.fields[i]) >= 0 for i in range(model.VARIABLES)),
                "greedy: final state is not a local minimum")
        require(core.last_flip_iteration < core.iter_count - 100, "greedy: run does not stall")
        require(core.best_iter == core.last_flip_iteration, "greedy: BEST_ITER is not the last flip's evaluation")
    if name == "offset_steps":
        used = case["schedule"][:case["steps"]]
        require(all(temperature == 0 for temperature, _ in used), "offset_steps: a step with T above 0")
        require(len(set(step for _, step in used)) == len(used), "offset_steps: two steps share an offset step")
        require(core.flip_count < core.iter_count, "offset_steps: the offset never grows")
        forced = model.AnnealingCore(case["couplings"], case["biases"])
        forced.field_load()
        for i in case["init"]:
            forced.flip(i)
        require(all(model.flip_energy(forced.state[i], forced.fields[i]) >= 0 for i in range(model.VARIABLES)),
                "offset_steps: forced state is not a local minimum")
        require(results_with_early_offset_step(case, 0) == core.results(),
                "offset_steps: the early-step run differs from the model with no early evaluation")
        for early in range(1, case["iterations"] + 1):
            require(results_with_early_offset_step(case, early) != core.results(),
                    "offset_steps: next offset step %d evaluations early gives the same results" % early)
    ones = [j for j in range(model.VARIABLES) if core.state[j]]
    for i in range(model.VARIABLES):
        field = case["biases"][i] + sum(case["couplings"][j][i] for j in ones)
        require(core.fields[i] == field, "%s: field %d drifted" % (name, i))
    require(core.energy == model.energy_of(case["couplings"], case["biases"], core.state),
            "%s: incremental energy differs from E(x)" % name)
    require(core.best_energy == model.energy_of(case["couplings"], case["biases"], core.best_state),
            "%s: best energy differs from E(best state)" % name)


def check_boundary(case, core):
    name = case["name"]
    walk = model.AnnealingCore(case["couplings"], case["biases"], case["schedule"])
    walk.configure(case["seed"], case["steps"], case["iterations"], state_of(case["init"]))
    walk.field_load()
    for index in case["init"]:
        walk.flip(walk.evaluate_forced(index))
    temperature, offset_step = case["schedule"][0]
    if name == "boundary_chain":
        for evaluation, expected in enumerate(case["order"]):
            require(accepted_lanes(walk, temperature) == [expected],
                    "boundary_chain: evaluation %d accepts other than variable %d" % (evaluation, expected))
            index = walk.evaluate(temperature, walk.offset)
            require(walk.flip(index) == -1, "boundary_chain: a flip with dE other than -1")
            walk.offset = model.next_offset(walk.offset, True, offset_step)
        require(core.flip_count == core.iter_count == model.VARIABLES, "boundary_chain: a variable left out")
        require(all(core.state), "boundary_chain: a variable ends at 0")
        return
    for i in range(model.VARIABLES):
        delta = model.flip_energy(walk.state[i], walk.fields[i])
        require(delta == case["highest"][i] + case["margins"][i],
                "%s: dE of variable %d is not its margin from its highest threshold" % (name, i))
    if case["iterations"] == 1 or offset_step > 28 * temperature:
        require(len(set(case["noise"])) == len(model.NOISE_TABLE),
                "%s: a noise index never meets the highest threshold" % name)
    for evaluation in range(case["iterations"]):
        expected = [case["winner"]] if evaluation == case["iterations"] - 1 else []
        require(accepted_lanes(walk, temperature) == expected,
                "%s: evaluation %d accepts other than %s" % (name, evaluation, expected))
        walk.evaluate(temperature, walk.offset)
        walk.offset = model.next_offset(walk.offset, False, offset_step)
    if name == "boundary_zero":
        for i in range(HUB):
            after = walk.fields[i]
            require(-1 <= after <= 0 or (i == case["winner"] and after == 1),
                    "boundary_zero: field of variable %d does not cross 0 in the compare" % i)
    require(core.flip_count == 1 and core.last_flip_iteration == case["iterations"],
            "%s: the winner does not flip in the last evaluation" % name)
    require(core.state[case["winner"]] == 1 - state_of(case["init"])[case["winner"]],
            "%s: the winner is not the variable that flips" % name)


def check_sequence(first, second, core, alone):
    best_before = core.best_energy
    words = [model.SYNC_WORD]
    words += model.coupling_frame(0, 0, model.encode_couplings(second["couplings"]))
    words += model.narrow_frame(0, model.TARGET_BIAS, 0, model.encode_biases(second["biases"]), broadcast=True)
    words += model.narrow_frame(0, model.TARGET_SCHEDULE, 0, model.encode_schedule(second["schedule"]))
    for target, address, word in model.frame_writes(words, 0):
        core.write_memory(target, address, word)
    core.configure(second["seed"], second["steps"], second["iterations"], state_of(second["init"]))
    core.run()
    require(core.results() == alone.results() and core.best_iter == alone.best_iter,
            "%s after %s differs from %s alone" % (second["name"], first["name"], second["name"]))
    require(core.best_energy > best_before, "%s: best energy not above %s's" % (second["name"], first["name"]))
    require(core.best_energy < 0, "%s: best energy not below 0" % second["name"])


# OUTPUT

def write_case(case, results):
    folder = os.path.join(CASES, case["name"])
    os.makedirs(folder, exist_ok=True)
    model.write_hex(os.path.join(folder, "couplings.hex"), model.encode_couplings(case["couplings"]), 32)
    model.write_hex(os.path.join(folder, "bias.hex"), model.encode_biases(case["biases"]), 8)
    model.write_hex(os.path.join(folder, "schedule.hex"), model.encode_schedule(case["schedule"]), 8)
    config = [case["seed"], case["steps"], case["iterations"]] + model.encode_state(state_of(case["init"]))
    model.write_hex(os.path.join(folder, "config.hex"), config, 8)
    model.write_hex(os.path.join(folder, "expected.hex"), results, 8)


# Release 1.1 adds BEST_ITER. Its expected value goes in a file of its own, so
# that the files of release 1.0 stay as they were.
def write_best_iteration(case, core):
    path = os.path.join(CASES, case["name"], "best_iter.hex")
    model.write_hex(path, [core.best_iter], 8, "BEST_ITER after the run (release 1.1)")


# The capture is the first point of the run at its lowest energy, counting the
# forced phase's end (or the field load) as evaluation 0
class EnergyRecord:
    def __init__(self):
        self.points = [(0, 0)]

    def __call__(self, core, kind, index):
        if kind == "forced":
            self.points = [(0, core.energy)]
        elif index is not None:
            self.points.append((core.iter_count, core.energy))

    def best_iteration(self):
        lowest = min(energy for _, energy in self.points)
        return [count for count, energy in self.points if energy == lowest][0]


def table(header, rows):
    widths = [max(len(str(row[k])) for row in [header] + rows) for k in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(header[k]).ljust(widths[k]) for k in range(len(header))).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(row[k]).ljust(widths[k]) for k in range(len(header))).rstrip())
    lines.append(rule)
    return "\n".join(lines)


README = """\
Test cases
==========

Generated by model/gen_cases.py from the reference model. Do not edit these
files by hand, run ``python3 model/gen_cases.py`` instead.

Every folder holds one run of a full 512-variable problem. The testbench
loads the memories and the registers from the files, starts a run and, once
DONE is set, compares the registers with expected.hex. Unless a case says
otherwise, J is dense and random in -8..7, symmetric with a zero diagonal,
and h is random in -2048..2047. A run never reads the schedule words from
STEPS on, and most cases fill them with random values.

Files
-----

Every file is read with $readmemh and begins with one ``//`` comment line.
Words are in hexadecimal, one per line, in the memory formats of the
*Nueces-ANC specification* (section Memories) and the register formats of
the *Nueces-ANC interface* (section Register map). Line a of couplings.hex
is coupling address a, which holds row a[12:4], columns 128p+32k to
128p+32k+31 with p = a[3:2] and k = a[1:0], column c in bits 4c+3:4c.

{files}

Cases
-----

{cases}

- workload and workload_short share their problem, schedule and SEED and
  differ only in length, by 800 iterations, so the difference of their run
  times gives the cycles per iteration. Every evaluation accepts a flip.
- anneal_b's SEED makes partition 0's seed word zero, so its sources start
  at K(g).
- anneal_c uses a planted problem with 400 planted ones. J is -8..-4
  between two planted ones, 5..7 between a planted one and a planted zero
  and -8..7 elsewhere. h is -2048..-1900 on planted ones and 1900..2047 on
  planted zeros, except on four planted zeros ({tuned}) whose h is set
  so that their flip from the planted state costs 4080 to 4094. Every other
  flip from there costs 4095 or more. At T = 0 the offset climbs in steps of
  255 to 4080 with nothing accepted and then saturates at 4095, where only a
  tuned variable is accepted. The offset saturates {saturations} times in
  the run. The best state is the planted state, and the run ends just after
  the uphill flip of variable {last_tuned}, so a design whose offset wraps or
  runs past 4095 ends with another energy and state.
- forced forces {forced_count} variables, among them 0, 127, 128, 255, 256,
  383, 384 and 511. Its energy after the forced phase is {forced_energy}.
- forced_only forces {forced_only_count} variables, among them 0 and 511,
  with STEPS = 0. The run ends after the forced phase with ITER_COUNT and
  FLIP_COUNT at 0 and the best energy equal to the energy, which is above 0.
- best_reset runs after anneal_a with no reset in between and no forced
  flip. Its best energy is far above anneal_a's, so a design that keeps
  anneal_a's best energy or best state fails it.
- greedy accepts only lowering flips. Its last flip is in evaluation
  {greedy_last}, and the run then stalls at a local minimum.
- offset_steps uses forced's problem and forces the {offset_forced} ones of a
  local minimum of it, so that its T = 0 run stalls from the first
  evaluation and the offset grows across step boundaries. The offset steps
  of neighbouring steps differ by up to 253. {offset_stalls} of its
  evaluations accept no flip. If the last one to {offset_early_max}
  evaluations of every step grow the offset by the next step's offset step,
  the run ends with other results.
- The boundary cases share one problem, whose couplings chain all 512
  variables in a shuffled order that ends on variable 511. The coupling
  between order[e-1] and order[e] is -1 - b(e), with b(e) from 0 to 7, and
  variable 511 is coupled with -2 to every other variable. boundary_chain
  runs 512 evaluations at T = 0 from biases h(order[0]) = -1, h(order[e]) =
  b(e) and h(511) = {hub_bias}. In evaluation e only order[e] is accepted, at
  dE = -1 against a threshold of 0. Its flip leaves it at dE = +1 and takes
  order[e+1] from dE = b(e+1) to -1, so a design that rejects one variable at
  dE = -1 or accepts one at dE = 0 or +1 ends with other results.
- In the other boundary cases the biases put every variable's dE exactly on
  its highest threshold of the run (boundary_equal), 1 above it
  (boundary_above) or either (the offset cases and boundary_zero), except
  for one variable ({winners}) that is 1 below it in the last evaluation
  only. That variable ranks lowest of all in that evaluation and is the only
  flip, so any other variable that is accepted in the run flips before it or
  in its place. No evaluation accepts anything before the last, so the
  offset grows in each, to {offsets} in the last evaluation of the offset
  cases. Where the run has one evaluation,
  or the offset step is more than 28 T (boundary_offset_a and _b), every
  highest threshold lies in the last evaluation, and the variables meet it
  with every one of the 16 noise indices. In boundary_offset_c they meet it
  in any of the four evaluations.
- boundary_equal forces variable 511 and boundary_above variable
  {hub_neighbour}, and their single evaluation is compared in the cycle in
  which the fields take that forced flip. In boundary_equal every field but
  511's moves by -2 then, and in boundary_above those of {hub_neighbours}
  move by 2 or more. A field register that takes the update half a cycle
  early is compared with the coupling counted twice, below its threshold.
  boundary_offset_a and boundary_offset_b force complementary halves of the
  variables, so that each variable is compared at x = 1 in one of them.
- boundary_zero forces every variable, 511 last, and its single evaluation
  at T = 0 and offset 0 compares every variable against a threshold of 0 in
  the cycle in which its field moves by -2, from 1 or 2 to -1 or 0 (from 3
  to 1 for the variable that flips).

Expected values
---------------

Energies are the signed decimal values of ENERGY and BEST_ENERGY.

{results}
"""


BOUNDARY_NAMES = ("boundary_equal", "boundary_above", "boundary_offset_a", "boundary_offset_b",
                  "boundary_offset_c", "boundary_zero")


def last_offset(case):
    offset = 0
    for _ in range(case["iterations"] - 1):
        offset = model.next_offset(offset, False, case["schedule"][0][1])
    return offset


def write_readme(cases, outcomes):
    files = table(("file", "words", "contents"), [
        ("couplings.hex", "8192", "128-bit coupling words in coupling address order"),
        ("bias.hex", "256", "bias words, h(2w) in bits 11:0 and h(2w+1) in bits 27:16"),
        ("schedule.hex", "256", "schedule words, T in bits 7:0 and offset step in bits 15:8"),
        ("config.hex", "19", "SEED, STEPS, ITERATIONS, INIT_STATE words 0 to 15"),
        ("expected.hex", "36", "ENERGY, BEST_ENERGY, ITER_COUNT, FLIP_COUNT, STATE 0 to 15, BEST_STATE 0 to 15"),
    ])
    rows = []
    for case in cases:
        rows.append((case["name"], "%d x %d" % (case["steps"], case["iterations"]), len(case["init"]),
                     case["purpose"]))
    case_table = table(("case", "steps x iterations", "forced", "purpose"), rows)
    rows = []
    for case in cases:
        core = outcomes[case["name"]]
        rows.append((case["name"], core.iter_count, core.flip_count, core.energy, core.best_energy,
                     "%08X" % model.to_unsigned(core.best_energy, 32)))
    result_table = table(("case", "ITER_COUNT", "FLIP_COUNT", "energy", "best energy", "BEST_ENERGY"), rows)
    named = dict((case["name"], case) for case in cases)
    planted = outcomes["anneal_c"]
    moved = [i for i in range(model.VARIABLES) if planted.state[i] != planted.best_state[i]]
    text = README.format(files=files, cases=case_table, results=result_table,
                         saturations=planted.offset_saturations,
                         last_tuned=moved[0],
                         tuned=", ".join(str(i) for i in named["anneal_c"]["tuned"]),
                         forced_count=len(named["forced"]["init"]),
                         forced_energy=outcomes["forced"].forced_energy,
                         forced_only_count=len(named["forced_only"]["init"]),
                         greedy_last=outcomes["greedy"].last_flip_iteration,
                         offset_forced=len(named["offset_steps"]["init"]),
                         offset_stalls=outcomes["offset_steps"].iter_count - outcomes["offset_steps"].flip_count,
                         offset_early_max=named["offset_steps"]["iterations"],
                         hub_bias=named["boundary_chain"]["biases"][HUB],
                         winners=", ".join(str(named[name]["winner"]) for name in BOUNDARY_NAMES),
                         offsets=", ".join(str(last_offset(named[name])) for name in BOUNDARY_NAMES[2:5]),
                         hub_neighbour=named["boundary_chain"]["order"][HUB - 1],
                         hub_neighbours="%d and 511" % named["boundary_chain"]["order"][HUB - 2])
    paragraphs = []
    for paragraph in text.split("\n\n"):
        if paragraph.startswith("- "):
            items = paragraph[2:].split("\n- ")
            paragraph = "\n".join(textwrap.fill(" ".join(item.split()), 76, initial_indent="- ",
                                                 subsequent_indent="  ") for item in items)
        paragraphs.append(paragraph)
    with open(os.path.join(CASES, "README"), "w") as handle:
        handle.write("\n\n".join(paragraphs))


# MAIN

def main():
    cases = define_cases()
    outcomes = {}
    for case in cases:
        core = model.AnnealingCore(case["couplings"], case["biases"], case["schedule"])
        core.configure(case["seed"], case["steps"], case["iterations"], state_of(case["init"]))
        record = EnergyRecord()
        start = time.perf_counter()
        core.run(record)
        elapsed = time.perf_counter() - start
        results = core.results()
        check_case(case, core)
        require(core.best_iter == record.best_iteration(),
                "%s: BEST_ITER %d, but the energy is lowest first at evaluation %d"
                % (case["name"], core.best_iter, record.best_iteration()))
        write_case(case, results)
        write_best_iteration(case, core)
        print("%-15s %5d evaluations %5d flips  best %9d at %5d  %.2f s" % (
            case["name"], core.iter_count, core.flip_count, core.best_energy, core.best_iter, elapsed))
        outcomes[case["name"]] = core

    for case in cases:
        if "follows" in case:
            first = [other for other in cases if other["name"] == case["follows"]][0]
            core = model.AnnealingCore(first["couplings"], first["biases"], first["schedule"])
            core.configure(first["seed"], first["steps"], first["iterations"], state_of(first["init"]))
            core.run()
            check_sequence(first, case, core, outcomes[case["name"]])

    write_readme(cases, outcomes)
    return 0


if __name__ == "__main__":
    sys.exit(main())
