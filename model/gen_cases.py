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
    if case["init"]:
        require(core.forced_energy is not None, "%s: no forced flip" % name)
    if name == "forced_only":
        require(core.iter_count == 0 and core.flip_count == 0, "forced_only: evaluations after the forced phase")
        require(core.best_energy == core.energy > 0, "forced_only: best energy is not the forced energy")
        require(core.state == state_of(case["init"]), "forced_only: state is not the forced state")
    if name == "greedy":
        require(all(model.flip_energy(core.state[i], core.fields[i]) >= 0 for i in range(model.VARIABLES)),
                "greedy: final state is not a local minimum")
        require(core.last_flip_iteration < core.iter_count - 100, "greedy: run does not stall")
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


def check_sequence(first, second, core, results):
    best_before = core.best_energy
    words = [model.SYNC_WORD]
    words += model.coupling_frame(0, 0, model.encode_couplings(second["couplings"]))
    words += model.narrow_frame(0, model.TARGET_BIAS, 0, model.encode_biases(second["biases"]), broadcast=True)
    words += model.narrow_frame(0, model.TARGET_SCHEDULE, 0, model.encode_schedule(second["schedule"]))
    for target, address, word in model.frame_writes(words, 0):
        core.write_memory(target, address, word)
    core.configure(second["seed"], second["steps"], second["iterations"], state_of(second["init"]))
    core.run()
    require(core.results() == results, "%s after %s differs from %s alone"
            % (second["name"], first["name"], second["name"]))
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

Expected values
---------------

Energies are the signed decimal values of ENERGY and BEST_ENERGY.

{results}
"""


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
                         offset_early_max=named["offset_steps"]["iterations"])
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
        start = time.perf_counter()
        core.run()
        elapsed = time.perf_counter() - start
        results = core.results()
        check_case(case, core)
        write_case(case, results)
        print("%-15s %5d evaluations %5d flips  best %9d  %.2f s" % (
            case["name"], core.iter_count, core.flip_count, core.best_energy, elapsed))
        outcomes[case["name"]] = core

    for case in cases:
        if "follows" in case:
            first = [other for other in cases if other["name"] == case["follows"]][0]
            core = model.AnnealingCore(first["couplings"], first["biases"], first["schedule"])
            core.configure(first["seed"], first["steps"], first["iterations"], state_of(first["init"]))
            core.run()
            check_sequence(first, case, core, outcomes[case["name"]].results())

    write_readme(cases, outcomes)
    return 0


if __name__ == "__main__":
    sys.exit(main())
