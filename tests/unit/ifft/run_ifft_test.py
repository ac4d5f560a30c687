#!/usr/bin/env python3
# =============================================================================
# run_ifft_test.py
# IFFT unit test: RTL against the model, model against float
# =============================================================================

import argparse
import os
import shutil
import subprocess
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from common import samples_to_words, words_to_samples  # noqa: E402
import ifft as model  # noqa: E402

BUILD = os.path.join(ROOT, "build", "unit_ifft")
SRAM_MODELS = os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"),
                           "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")

# Limits checked by this script
CYCLE_LIMIT = {2: 6300, 4: 3200}
FLOAT_RMS_LIMIT = 1.1
FLOAT_MAX_LIMIT = 12.0
FLOAT_SAMPLE0_LIMIT = 24.0
SIM_TIMEOUT_S = 3600

ACTIVE = np.r_[0:600, 1448:2048]


def make_cases(seed):
    """List of (name, bins, unsaturated) test vectors."""
    rng = np.random.default_rng(seed)
    cases = []

    def empty():
        return np.zeros((2048, 2), dtype=np.int64)

    def allocation(level):
        bins = empty()
        bins[ACTIVE] = rng.integers(-level, level + 1, size=(len(ACTIVE), 2))
        return bins

    bins = empty()
    bins[:] = rng.integers(-32768, 32768, size=(2048, 2))
    cases.append(("random full scale, every bin", bins, False))
    cases.append(("random full scale, 1,200 bins", allocation(32767), False))
    bins = empty()
    bins[:] = rng.choice([-32768, 32767], size=(2048, 2))
    cases.append(("random extreme values", bins, False))
    bins = empty()
    bins[:] = -32768
    cases.append(("every bin -32768", bins, False))
    for level in (1024, 4096, 8192):
        cases.append((f"random level {level}, 1,200 bins", allocation(level), True))
    qpsk = empty()
    qpsk[ACTIVE] = rng.choice([-5793, 5793], size=(len(ACTIVE), 2))
    cases.append(("QPSK 1,200 bins", qpsk, True))
    for bin_index, value in ((1, (32767, 0)), (37, (-32768, -32768)), (600, (23170, -23170)),
                             (1024, (32767, 32767)), (2047, (0, -32768))):
        bins = empty()
        bins[bin_index] = value
        cases.append((f"single tone, bin {bin_index}", bins, True))
    bins = empty()
    bins[0] = (32767, -32768)
    cases.append(("DC full scale", bins, True))
    cases.append(("zero", empty(), True))

    # Signs that make each radix-4 digit of the bin index add in phase
    for shift in (0, 2, 4, 6, 8):
        index = np.arange(2048)
        sign = np.where(((index >> shift) & 3) % 2 == 0, 1, -1)
        bins = empty()
        bins[:, 0] = np.where(sign > 0, 32767, -32768)
        bins[:, 1] = np.where(sign > 0, -32768, 32767)
        cases.append((f"alternating signs on digit {shift // 2}", bins, False))
    return cases


def write_vectors(path, cases):
    with open(path, "w") as handle:
        for _, bins, _ in cases:
            for word in samples_to_words(bins):
                handle.write(f"{word:016x}\n")


SOURCES = [
    "rtl/ulmod_pkg.sv",
    "rtl/common/ulmod_reset_stage.sv",
    "rtl/common/ulmod_sram_1024x64.sv",
    "rtl/common/ulmod_sram_512x64.sv",
    "rtl/common/ulmod_ifft_buf.sv",
    "rtl/ifft/ulmod_ifft_compressor.sv",
    "rtl/ifft/ulmod_ifft_booth.sv",
    "rtl/ifft/ulmod_ifft_twiddle.sv",
    "rtl/ifft/ulmod_ifft_butterfly.sv",
    "rtl/ifft/ulmod_ifft_multiplier.sv",
    "rtl/ifft/ulmod_ifft.sv",
    "tests/unit/ifft/ifft_tb.sv",
]
SRAM_FILES = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_1P_1024x64_c2_bm_bist.v",
              "RM_IHPSG13_1P_512x64_c2_bm_bist.v"]


def build(lanes, simulator):
    """Compile the testbench; returns the command that runs it."""
    directory = os.path.join(BUILD, f"{simulator}_lanes{lanes}")
    os.makedirs(directory, exist_ok=True)
    for name in SRAM_FILES:
        if not os.path.isfile(os.path.join(SRAM_MODELS, name)):
            raise RuntimeError(f"SRAM model {name} not found under {SRAM_MODELS}")
    tool = "verilator" if simulator == "verilator" else "iverilog"
    if shutil.which(tool) is None:
        raise RuntimeError(f"{tool} not on PATH")
    files = [os.path.join(SRAM_MODELS, name) for name in SRAM_FILES]
    files += [os.path.join(ROOT, source) for source in SOURCES]
    if simulator == "verilator":
        command = [
            "verilator", "--binary", "--timing", "--assert", "-j", "4",
            "-Wno-fatal", "-Wno-lint", "-Wno-style",
            "+define+FUNCTIONAL", f"-GLANES={lanes}", "--top-module", "ifft_tb",
            "--Mdir", directory, "-o", "ifft_tb",
        ] + files
        run = [os.path.join(directory, "ifft_tb")]
    else:
        image = os.path.join(directory, "ifft_tb.vvp")
        command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "ifft_tb",
                   f"-Pifft_tb.LANES={lanes}", "-o", image] + files
        run = ["vvp", "-n", image]
    log = os.path.join(BUILD, f"build_{simulator}_lanes{lanes}.log")
    with open(log, "w") as handle:
        status = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if status.returncode != 0:
        raise RuntimeError(f"{tool} build failed, see {log}")
    return run


def simulate(run, name, vector_path, result_path, count, flush_case):
    command = run + [f"+input={vector_path}", f"+output={result_path}", f"+cases={count}",
                     f"+flush_case={flush_case}"]
    log = os.path.join(BUILD, f"sim_{name}.log")
    with open(log, "w") as handle:
        status = subprocess.run(command, cwd=BUILD, stdout=handle, stderr=subprocess.STDOUT,
                                timeout=SIM_TIMEOUT_S)
    text = open(log).read()
    if status.returncode != 0 or f"DONE {count} cases" not in text:
        raise RuntimeError(f"simulation failed (exit {status.returncode}), see {log}")

    # Icarus reports a failed assertion and carries on
    for marker in ("ERROR", "%Error", "Assertion failed", "FATAL"):
        if marker in text:
            raise RuntimeError(f"simulation reported '{marker}', see {log}")
    cycles = {}
    for line in text.splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[0] == "CASE" and fields[2] == "CYCLES":
            cycles[int(fields[1])] = int(fields[3])
    return cycles


def float_error(bins):
    fixed = model.ifft(bins)
    reference = model.ifft_float(bins)
    error = np.c_[fixed[:, 0] - reference.real, fixed[:, 1] - reference.imag]
    return (float(np.sqrt(np.mean(error ** 2))), float(np.abs(error[1:]).max()),
            float(np.abs(error[0]).max()))


def check_float(cases, seed):
    """Model against the float reference on unsaturated vectors."""
    failures = 0
    rng = np.random.default_rng(seed + 1)
    vectors = [(name, bins) for name, bins, unsaturated in cases if unsaturated]
    for trial in range(20):
        bins = np.zeros((2048, 2), dtype=np.int64)
        level = int(rng.choice([512, 2048, 8192]))
        bins[ACTIVE] = rng.integers(-level, level + 1, size=(len(ACTIVE), 2))
        vectors.append((f"extra random level {level} #{trial}", bins))
    worst = [0.0, 0.0, 0.0]
    for name, bins in vectors:
        rms, largest, sample0 = float_error(bins)
        worst = [max(worst[0], rms), max(worst[1], largest), max(worst[2], sample0)]
        if rms > FLOAT_RMS_LIMIT or largest > FLOAT_MAX_LIMIT or sample0 > FLOAT_SAMPLE0_LIMIT:
            print(f"FAIL float: {name}: rms {rms:.3f}, max {largest:.3f}, sample 0 {sample0:.3f}")
            failures += 1
    print(f"float reference, {len(vectors)} vectors: worst rms {worst[0]:.3f} LSB, "
          f"worst max {worst[1]:.3f} LSB (samples 1..2047), worst sample 0 {worst[2]:.3f} LSB")
    print(f"FIGURE ifft_float_rms_lsb {worst[0]:.3f}")
    print(f"FIGURE ifft_float_max_lsb {worst[1]:.3f}")
    print(f"FIGURE ifft_float_sample0_lsb {worst[2]:.3f}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="IFFT unit test")
    parser.add_argument("--lanes", type=int, choices=(2, 4), action="append",
                        help="lane count to test (repeatable, default 2 and 4)")
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--cases", type=int, default=0,
                        help="run only the first N vectors (default every vector)")
    parser.add_argument("--seed", type=int, default=2048)
    parser.add_argument("--corrupt", action="store_true",
                        help="alter one expected word to show that a mismatch fails")
    args = parser.parse_args()
    lanes_list = args.lanes or [2, 4]

    os.makedirs(BUILD, exist_ok=True)
    cases = make_cases(args.seed)
    if args.cases > 0:
        cases = cases[:args.cases]
    vector_path = os.path.join(BUILD, "vectors.hex")
    write_vectors(vector_path, cases)
    expected = [samples_to_words(model.ifft(bins)) for _, bins, _ in cases]
    if args.corrupt:
        expected[-1][517] ^= 1 << 20
    flush_case = min(5, len(cases) - 1)

    failures = check_float(cases, args.seed)

    for lanes in lanes_list:
        name = f"{args.simulator}_lanes{lanes}"
        try:
            run = build(lanes, args.simulator)
            result_path = os.path.join(BUILD, f"result_{name}.hex")
            if os.path.exists(result_path):
                os.remove(result_path)
            cycles = simulate(run, name, vector_path, result_path, len(cases), flush_case)
        except (RuntimeError, subprocess.TimeoutExpired) as error:
            print(f"FAIL lanes {lanes}: {error}")
            failures += 1
            continue

        words = [int(line, 16) for line in open(result_path).read().split()]
        if len(words) != 1024 * len(cases):
            print(f"FAIL lanes {lanes}: {len(words)} result words, expected {1024 * len(cases)}")
            failures += 1
            continue

        mismatches = 0
        for index, (name, _, _) in enumerate(cases):
            got = words[1024 * index:1024 * (index + 1)]
            bad = [w for w in range(1024) if got[w] != expected[index][w]]
            if bad:
                first = bad[0]
                got_samples = words_to_samples([got[first]])
                want_samples = words_to_samples([expected[index][first]])
                print(f"FAIL lanes {lanes} case {index} ({name}): {len(bad)} words differ, "
                      f"first word {first}: got {got_samples.tolist()} "
                      f"expected {want_samples.tolist()}")
                mismatches += len(bad)
            if index not in cycles:
                print(f"FAIL lanes {lanes} case {index}: no cycle count")
                failures += 1
            elif cycles[index] > CYCLE_LIMIT[lanes]:
                print(f"FAIL lanes {lanes} case {index}: {cycles[index]} cycles, "
                      f"limit {CYCLE_LIMIT[lanes]}")
                failures += 1
        failures += mismatches
        longest = max(cycles.values()) if cycles else 0
        print(f"{args.simulator} lanes {lanes}: {len(cases)} cases, {1024 * len(cases)} words, "
              f"{mismatches} mismatches, start to done {longest} cycles")
        print(f"FIGURE ifft_cycles_lanes{lanes} {longest}")

    print("PASS" if failures == 0 else f"FAIL ({failures})")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
