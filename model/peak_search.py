#!/usr/bin/env python3
"""Peak workload search"""

import argparse
import concurrent.futures
import json
import multiprocessing
import os
import random
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import toggle_count

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PARAMS = os.path.join(ROOT, "tests", "cases", "peak.params")
WORK = os.path.join(ROOT, "build", "verif", "peak")
HARNESS = "tests/peak/peak_harness.sv"

# Genes and their ranges. The seed sets the chips and so the sidelobe table, rng draws the
# echo delays and gains, and the rest shape the path set and the sample amplitudes.
GENES = [
    ("seed", 1, 1023),
    ("paths", 16, 40),
    ("spread", 60, 240),
    ("amplitude", 256, 2047),
    ("echo", 256, 4096),
    ("rng", 1, 9999),
]
DRAWN = {"seed", "rng"}

# Fixed parts of the stimulus, kept as in the file
FIXED = ("frames", "frame_len", "win_pos", "target", "lead", "body", "detect")

# Frame 0 averages from a restart, so frame 1 is the first steady frame
MEASURED_FRAME = 1

UNITS = [
    ("lanes", "peak_harness.dut.u_lane_array"),
    ("pursuit", "peak_harness.dut.u_pursuit_ctrl"),
    ("bus", "peak_harness.dut.u_sd_pipe"),
]
PHASES = ("correlation", "pursuit")


# RTL copy and simulator command

# The kit's SRAM and cell models, without timing
KIT_MODELS = [
    "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    "sg13g2_stdcell/verilog/sg13g2_udp.v",
]


def snapshot(folder):
    """Copy the RTL and the harness and list them with the kit's models in folder/files.f.

    The copy keeps edits made to the RTL during a search out of it.
    """
    if "PDK_ROOT" not in os.environ:
        raise SystemExit("peak_search: PDK_ROOT is not set")
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    with open(os.path.join(ROOT, "rtl", "files.f")) as listing:
        sources = [line.strip() for line in listing if line.strip() and not line.startswith(("#", "//"))]
    files = [os.path.join(kit, model) for model in KIT_MODELS]
    for source in sources + [HARNESS]:
        files.append(shutil.copy(os.path.join(ROOT, source), folder))
    with open(os.path.join(folder, "files.f"), "w") as listing:
        listing.write("\n".join(files) + "\n")
    return folder


def simulator_command(makefile, folder):
    """Return the four-state run of the tool makefile, one thread, on the files of folder."""
    return ["make", "-s", "--no-print-directory", "-f", makefile, "four-state", "BENCH_DIR=" + folder,
            "BENCH_TOP=peak_harness", "SIM_THREADS=1"]


# Parameter file

ORDER = ("seed", "frames", "frame_len", "win_pos", "target", "lead", "paths", "spread", "amplitude", "echo",
         "body", "detect", "rng")


def write_params(path, params, note):
    lines = ["# Peak workload parameters read by model/gen_cases.py", "# " + note,
             "# sd_in is no parameter: the testbench inverts every bit of it in every cycle, "
             "the bus's maximum."]
    for key in ORDER:
        value = params[key]
        lines.append("%s = %s" % (key, "0x%03X" % value if key == "seed" else value))
    with open(path, "w") as target:
        target.write("\n".join(lines) + "\n")


# Fitness

def evaluate(genome, fixed, folder, command):
    """Simulate one stimulus and return its toggle rates, or the reason it is not valid."""
    params = dict(fixed)
    params.update(genome)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    record = {"genome": genome, "fitness": 0.0}

    # generate the case and its model checks
    try:
        case = gen_cases.peak_case(params)
        gen_cases.generate(case, folder)
    except (AssertionError, ValueError) as error:
        record["invalid"] = str(error)
        return record

    # run the harness and dump the target units of the measured frame
    vcd = os.path.join(folder, "peak.vcd")
    stem = os.path.join(folder, "peak")
    plusargs = ["+cfg=%s_cfg.hex" % stem, "+smp=%s_smp.hex" % stem, "+exp=%s_exp.hex" % stem,
                "+measure=%d" % MEASURED_FRAME, "+vcd=%s" % vcd]
    arguments = command + ["RUN_ARGS=" + " ".join(plusargs)]
    try:
        result = subprocess.run(arguments, cwd=ROOT, capture_output=True, text=True, timeout=120)
    except subprocess.TimeoutExpired:
        record["invalid"] = "simulation timed out"
        return record
    log = result.stdout + result.stderr
    with open(os.path.join(folder, "harness.log"), "w") as target:
        target.write(log)
    if "HARNESS PASS" not in log:
        verdict = "RTL and model disagree" if "HARNESS FAIL" in log else "simulation failed"
        record["invalid"] = "%s, see %s" % (verdict, os.path.join(folder, "harness.log"))
        record["failed"] = True
        return record

    # count toggles in each phase of the measured frame
    windows = []
    for match in re.finditer(r"PHASE (\w+) frame (\d+) start (\d+) end (\d+) cycles (\d+) time (\d+) (\d+)", log):
        name, number, begin, end, cycles, time_begin, time_end = match.groups()
        if int(number) == MEASURED_FRAME:
            windows.append(toggle_count.Window(name, int(time_begin), int(time_end), int(cycles)))
            record[name + "_cycles"] = int(cycles)
    if sorted(window.name for window in windows) != sorted(PHASES):
        record["invalid"] = "phases of frame %d not found" % MEASURED_FRAME
        return record
    toggles, nets = toggle_count.count(vcd, UNITS, windows)
    table = toggle_count.rates(toggles, nets, windows)
    os.remove(vcd)
    record["rates"] = table
    record["nets"] = nets
    record["fitness"] = sum(table[phase]["all"] for phase in PHASES) / len(PHASES)
    return record


# Worker processes, one core each

def pin_worker(cores):
    core = cores.get()
    os.sched_setaffinity(0, {core})


def worker_evaluate(task):
    genome, fixed, folder, command = task
    return evaluate(genome, fixed, folder, command)


# Genetic operators

def random_genome(generator):
    return {name: generator.randint(low, high) for name, low, high in GENES}


def tournament(generator, ranked, size):
    contenders = [generator.randrange(len(ranked)) for _ in range(size)]
    return ranked[min(contenders)][0]


def crossover(generator, first, second):
    return {name: (first if generator.random() < 0.5 else second)[name] for name, _, _ in GENES}


def mutate(generator, genome, rate, strength):
    child = dict(genome)
    for name, low, high in GENES:
        if generator.random() >= rate:
            continue
        if name in DRAWN:
            child[name] = generator.randint(low, high)
        else:
            step = generator.gauss(0.0, strength * (high - low))
            child[name] = min(high, max(low, int(round(child[name] + step))))
    return child


def key_of(genome):
    return tuple(genome[name] for name, _, _ in GENES)


def describe(record):
    if "rates" not in record:
        return "invalid (%s)" % record.get("invalid", "?")
    rates = record["rates"]
    return "fitness %.4f  correlation %.4f  pursuit %.4f" % (
        record["fitness"], rates["correlation"]["all"], rates["pursuit"]["all"])


def main():
    parser = argparse.ArgumentParser(description="Evolve the peak workload stimulus.")
    parser.add_argument("--population", type=int, default=24)
    parser.add_argument("--generations", type=int, default=30)
    parser.add_argument("--steady", type=int, default=10,
                        help="stop after this many generations without a better best")
    parser.add_argument("--tournament", type=int, default=3)
    parser.add_argument("--crossover", type=float, default=0.8)
    parser.add_argument("--mutation", type=float, default=0.3, help="chance per gene")
    parser.add_argument("--strength", type=float, default=0.15, help="mutation step, share of range")
    parser.add_argument("--elite", type=int, default=2)
    parser.add_argument("--seed", type=int, default=2024, help="random number seed of the search")
    parser.add_argument("--workers", type=int, default=4)
    parser.add_argument("--cores", default="8-11", help="cores to pin the workers to")
    parser.add_argument("--start", default=PARAMS, help="parameter file to start from")
    parser.add_argument("--baseline", action="store_true",
                        help="only measure the stimulus of the parameter file")
    parser.add_argument("--write", action="store_true", help="write the best into tests/cases/peak.params")
    parser.add_argument("--record", default=os.path.join(WORK, "search.json"))
    parser.add_argument("--makefile", default=os.environ.get("SIM_MAKEFILE", "tools/sim.mk"),
                        help="makefile with the four-state simulation target")
    options = parser.parse_args()

    first, _, last = options.cores.partition("-")
    cores = list(range(int(first), int(last or first) + 1))
    if not options.baseline and len(cores) < options.workers:
        raise SystemExit("peak_search: %d workers need %d cores" % (options.workers, options.workers))
    os.sched_setaffinity(0, {cores[0]})
    command = simulator_command(options.makefile, snapshot(os.path.join(WORK, "rtl")))
    start = gen_cases.read_params(options.start)
    fixed = {key: start[key] for key in FIXED}
    os.makedirs(WORK, exist_ok=True)

    # measure the starting stimulus
    print("peak_search: measuring the stimulus of %s" % os.path.relpath(options.start, ROOT), flush=True)
    baseline = evaluate({name: start[name] for name, _, _ in GENES}, fixed,
                        os.path.join(WORK, "baseline"), command)
    print("peak_search: baseline %s" % describe(baseline), flush=True)
    if options.baseline:
        print(json.dumps(baseline, indent=1))
    if "rates" not in baseline:
        print("peak_search: FAIL, the starting stimulus could not be measured")
        return 1
    if options.baseline:
        return 0

    # search
    generator = random.Random(options.seed)
    manager = multiprocessing.Manager()
    queue = manager.Queue()
    for core in cores[:options.workers]:
        queue.put(core)
    cache = {}
    failures = []
    history = []
    best = None
    steady = 0
    began = time.time()
    population = [random_genome(generator) for _ in range(options.population)]

    with concurrent.futures.ProcessPoolExecutor(options.workers, initializer=pin_worker,
                                                initargs=(queue,)) as pool:
        for generation in range(options.generations):
            # evaluate the new individuals
            fresh = []
            for genome in population:
                if key_of(genome) not in cache and key_of(genome) not in [key_of(item) for item in fresh]:
                    fresh.append(genome)
            tasks = [(genome, fixed, os.path.join(WORK, "work", "%d" % index), command)
                     for index, genome in enumerate(fresh)]
            for genome, record in zip(fresh, pool.map(worker_evaluate, tasks)):
                cache[key_of(genome)] = record
                if record.get("failed"):
                    failures.append(record)
                    print("peak_search: %s for %s" % (record["invalid"], genome), flush=True)

            # rank, the order of the population breaking ties
            records = [cache[key_of(genome)] for genome in population]
            order = sorted(range(len(population)), key=lambda index: -records[index]["fitness"])
            ranked = [(population[index], records[index]) for index in order]
            invalid = sum(1 for record in records if "rates" not in record)
            reasons = {}
            for record in records:
                if "invalid" in record:
                    reasons[record["invalid"]] = reasons.get(record["invalid"], 0) + 1
            mean = sum(record["fitness"] for record in records) / len(records)
            leader = ranked[0][1]
            if best is None or leader["fitness"] > best["fitness"]:
                best = leader
                steady = 0
            else:
                steady += 1
            history.append({"generation": generation, "best": best["fitness"], "mean": mean,
                            "invalid": invalid, "reasons": reasons, "evaluated": len(fresh),
                            "seconds": round(time.time() - began, 1)})
            print("generation %2d  best %.4f  mean %.4f  invalid %2d  new %2d  %5.0f s  %s" % (
                generation, best["fitness"], mean, invalid, len(fresh), time.time() - began,
                key_of(best["genome"])), flush=True)
            if steady >= options.steady or generation == options.generations - 1:
                break

            # breed the next generation
            children = [genome for genome, _ in ranked[:options.elite]]
            while len(children) < options.population:
                mother = tournament(generator, ranked, options.tournament)
                father = tournament(generator, ranked, options.tournament)
                if generator.random() < options.crossover:
                    child = crossover(generator, mother, father)
                else:
                    child = dict(mother)
                children.append(mutate(generator, child, options.mutation, options.strength))
            population = children

    # report
    gain = best["fitness"] / baseline["fitness"] if baseline.get("fitness") else float("nan")
    print("peak_search: best %s" % describe(best))
    print("peak_search: best genome %s" % best["genome"])
    print("peak_search: gain over the starting stimulus %.3f" % gain)
    for phase in PHASES:
        print("peak_search: %-11s %s" % (phase, "  ".join(
            "%s %.4f / %.4f" % (unit, baseline["rates"][phase][unit], best["rates"][phase][unit])
            for unit in [name for name, _ in UNITS] + ["all"])))
    with open(options.record, "w") as target:
        json.dump({"options": vars(options), "baseline": baseline, "best": best, "history": history,
                   "evaluations": len(cache)}, target, indent=1)
    print("peak_search: record in %s" % os.path.relpath(options.record, ROOT))

    if options.write:
        if best["fitness"] <= baseline.get("fitness", 0.0):
            print("peak_search: the search found nothing better, %s left as it is" % PARAMS)
        else:
            params = dict(fixed)
            params.update(best["genome"])
            write_params(PARAMS, params,
                         "Evolved by model/peak_search.py --seed %d, see runs/peak_search.rst" % options.seed)
            print("peak_search: wrote %s" % os.path.relpath(PARAMS, ROOT))
    if failures:
        print("peak_search: FAIL, %d simulations failed, the first in %s" % (
            len(failures), failures[0]["invalid"]))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
