#!/usr/bin/env python3
# =============================================================================
# run_precoder.py
# Precoder RTL against the bit-exact model and float DFT
# =============================================================================

import argparse
import os
import shutil
import subprocess
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from common import VALID_NPRB, dft_plan, samples_to_words, words_to_samples  # noqa: E402
from precoder import dft, dft_float, twiddle_words  # noqa: E402

BUILD = ROOT / "build" / "unit_precoder"
CYCLE_LIMIT = 6000
GRANT_LIMIT = 3
FLOAT_LIMIT = 2.0
FULL = 32767

SOURCES = [
    "rtl/ulmod_pkg.sv",
    "rtl/common/ulmod_reset_stage.sv",
    "rtl/common/ulmod_sram_1024x64.sv",
    "rtl/common/ulmod_sram_1024x32.sv",
    "rtl/precoder/ulmod_range_det.sv",
    "rtl/precoder/ulmod_carry_save_tree.sv",
    "rtl/precoder/ulmod_precoder_booth.sv",
    "rtl/precoder/ulmod_precoder_constant.sv",
    "rtl/precoder/ulmod_precoder_fetch.sv",
    "rtl/precoder/ulmod_precoder_twiddle.sv",
    "rtl/precoder/ulmod_precoder_butterfly.sv",
    "rtl/precoder/ulmod_precoder_multiplier.sv",
    "rtl/precoder/ulmod_precoder_writer.sv",
    "rtl/precoder/ulmod_precoder.sv",
    "tests/unit/precoder/precoder_tb.sv",
]

KIT_MODELS = [
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_1024x32_c2_bm_bist.v",
]


# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------

def kit_models():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        sys.exit("FAIL PDK_ROOT is not set")
    kit = Path(pdk) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    return [kit / name for name in KIT_MODELS]


def build_icarus():
    if shutil.which("iverilog") is None or shutil.which("vvp") is None:
        sys.exit("FAIL iverilog is not on PATH")
    files = [ROOT / name for name in SOURCES] + kit_models()
    for path in files:
        if not path.exists():
            sys.exit(f"FAIL missing {path}")
    BUILD.mkdir(parents=True, exist_ok=True)
    image = BUILD / "precoder_tb.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "precoder_tb", "-o", str(image)]
    result = subprocess.run(command + [str(path) for path in files], cwd=ROOT,
                            capture_output=True, text=True)
    if result.returncode != 0 or not image.exists():
        sys.stdout.write(result.stderr[-4000:])
        sys.exit("FAIL iverilog build")
    return ["vvp", "-n", str(image)]


def build():
    if shutil.which("verilator") is None:
        sys.exit("FAIL verilator is not on PATH")
    files = [ROOT / name for name in SOURCES] + kit_models()
    for path in files:
        if not path.exists():
            sys.exit(f"FAIL missing {path}")
    binary = BUILD / "obj" / "Vprecoder_tb"
    newest = max(path.stat().st_mtime for path in files)
    if binary.exists() and binary.stat().st_mtime > newest:
        return [str(binary)]
    BUILD.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "--assert", "-j", "4",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "+define+FUNCTIONAL", "--top-module", "precoder_tb",
               "--Mdir", str(BUILD / "obj"), "-o", "Vprecoder_tb",
               "-CFLAGS", "-O1"] + [str(path) for path in files]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0 or not binary.exists():
        sys.stdout.write(result.stdout[-4000:] + result.stderr[-4000:])
        sys.exit("FAIL verilator build")
    return [str(binary)]


def synthesize():
    """Yosys with read_slang and the kit's slow library; prints the cell count."""
    if shutil.which("yosys") is None:
        sys.exit("FAIL yosys is not on PATH")
    liberty = (Path(os.environ.get("PDK_ROOT", "/missing")) / "ihp-sg13g2" / "libs.ref" /
               "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib")
    adders = Path(os.environ.get("FLOW_HOME", "/missing")) / "platforms" / "common" / "lcu_kogge_stone.v"
    for path in (liberty, adders):
        if not path.exists():
            sys.exit(f"FAIL missing {path}")
    out = BUILD / "synth"
    out.mkdir(parents=True, exist_ok=True)
    rtl = " ".join(str(ROOT / name) for name in SOURCES if name.startswith("rtl/")
                   and "sram" not in name)
    script = (f"read_slang {rtl} --top ulmod_precoder; "
              f"synth -top ulmod_precoder -flatten -extra-map {adders}; "
              f"dfflibmap -liberty {liberty}; abc -D 9300 -liberty {liberty}; opt_clean; "
              f"stat -liberty {liberty}; write_verilog -noattr {out / 'ulmod_precoder.v'}")
    result = subprocess.run(["yosys", "-l", str(out / "yosys.log"), "-p", script],
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit("FAIL yosys, see build/unit_precoder/synth/yosys.log")
    log = (out / "yosys.log").read_text().splitlines()
    start = max(i for i, line in enumerate(log) if "Printing statistics" in line)
    for line in log[start:]:
        if "cells" in line or "dfrbp" in line or "Chip area" in line:
            print(line.strip())

    # Buffering and sizing only, ideal clock, no placement: a first check
    if shutil.which("openroad") is None:
        sys.exit("FAIL openroad is not on PATH")
    lef = Path(os.environ.get("FLOW_HOME", "/missing")) / "platforms" / "ihp-sg13g2" / "lef"
    (out / "slack.tcl").write_text(f"""read_lef {lef / 'sg13g2_tech.lef'}
read_lef {lef / 'sg13g2_stdcell.lef'}
read_liberty {liberty}
read_verilog {out / 'ulmod_precoder.v'}
link_design ulmod_precoder
create_clock -period 9.3 [get_ports clk]
set_input_delay 3.0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 3.0 -clock clk [all_outputs]
set_load 0.01 [all_outputs]
set_max_fanout 12 [current_design]
repair_design
report_worst_slack -max
""")
    result = subprocess.run(["openroad", "-no_init", "-exit", str(out / "slack.tcl")],
                            capture_output=True, text=True, timeout=1800)
    (out / "openroad.log").write_text(result.stdout + result.stderr)
    slack = [line for line in result.stdout.splitlines() if "worst slack" in line]
    if result.returncode != 0 or not slack:
        sys.exit("FAIL openroad, see build/unit_precoder/synth/openroad.log")
    print(slack[-1].strip())
    return 0


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

def full_phase(rng, size, magnitude=FULL):
    phase = rng.uniform(0.0, 2.0 * np.pi, size)
    return np.stack([np.round(magnitude * np.cos(phase)),
                     np.round(magnitude * np.sin(phase))], axis=1).astype(np.int64)


def qpsk(rng, size, level):
    return rng.choice([-level, level], (size, 2)).astype(np.int64)


def tone(rng, size):
    time = np.arange(size)
    bin_index = rng.integers(size)
    angle = 2.0 * np.pi * bin_index * time / size
    return np.stack([np.round(FULL * np.cos(angle)),
                     np.round(FULL * np.sin(angle))], axis=1).astype(np.int64)


def make_case(rng, n_prb, samples, label, in_range=True, **extra):
    buffers = list(rng.permutation(3)[:2])
    passes = len(dft_plan(n_prb))
    case = {
        "n_prb": n_prb,
        "half": int(rng.integers(2)),
        "pb_in": int(buffers[0]),
        "pb_scr": int(buffers[1]),
        "pb_end": int(buffers[0] if passes % 2 == 0 else buffers[1]),
        "pause_at": 0,
        "pause_len": 0,
        "flush_at": 0,
        "gated": 0,
        "x": samples,
        "label": label,
        "in_range": in_range,
    }
    case.update(extra)
    return case


def make_cases(seed):
    rng = np.random.default_rng(seed)
    cases = []

    # Random full-magnitude inputs, every size once, a third of them paused
    for position, n_prb in enumerate(VALID_NPRB):
        pause = {}
        if position % 3 == 2:
            pause = {"pause_at": int(rng.integers(1, 45 * n_prb)),
                     "pause_len": int(rng.integers(1, 301))}
        cases.append(make_case(rng, n_prb, full_phase(rng, 12 * n_prb), "random", **pause))
    for n_prb in (1, 2, 3, 5, 6, 96, 100):
        radius = rng.uniform(0.0, FULL, 12 * n_prb)
        phase = rng.uniform(0.0, 2.0 * np.pi, 12 * n_prb)
        samples = np.stack([np.round(radius * np.cos(phase)),
                            np.round(radius * np.sin(phase))], axis=1).astype(np.int64)
        cases.append(make_case(rng, n_prb, samples, "random"))

    # Full scale for every radix, and the 0.35 QPSK symbol that used to wrap
    for n_prb in (1, 2, 3, 5, 100):
        size = 12 * n_prb
        cases.append(make_case(rng, n_prb, qpsk(rng, size, 23170), "full qpsk"))
        cases.append(make_case(rng, n_prb, tone(rng, size), "full tone"))
        cases.append(make_case(rng, n_prb, np.tile([[FULL, 0]], (size, 1)), "full dc"))
    cases.append(make_case(rng, 1, qpsk(rng, 12, 11469), "qpsk 0.35"))
    cases.append(make_case(rng, 1, qpsk(rng, 12, 11469), "qpsk 0.35"))

    # Over range: both components at full scale may saturate, never wrap
    for n_prb in (3, 5, 100):
        cases.append(make_case(rng, n_prb, qpsk(rng, 12 * n_prb, FULL), "over range",
                               in_range=False))
    cases.append(make_case(rng, 4, np.zeros((48, 2), dtype=np.int64), "zero"))

    # Twiddle-write pauses, a flush in mid-DFT and a grant with the clock gated
    cases.append(make_case(rng, 100, full_phase(rng, 1200), "pause", pause_at=2500,
                           pause_len=300))
    cases.append(make_case(rng, 96, full_phase(rng, 1152), "pause", pause_at=3100,
                           pause_len=300))
    cases.append(make_case(rng, 5, full_phase(rng, 60), "pause", pause_at=1, pause_len=40))
    for length in (1, 2, 3, 17, 300):
        n_prb = int(rng.choice(VALID_NPRB))
        cases.append(make_case(rng, n_prb, full_phase(rng, 12 * n_prb), "pause",
                               pause_at=int(rng.integers(1, 45 * n_prb)), pause_len=length))
    cases.append(make_case(rng, 100, full_phase(rng, 1200), "flush", flush_at=1500))
    cases.append(make_case(rng, 100, full_phase(rng, 1200), "after flush", gated=1))
    cases.append(make_case(rng, 2, full_phase(rng, 24), "gated", gated=1))
    return cases


def write_cases(cases, path):
    with open(path, "w") as handle:
        handle.write(f"{len(cases)}\n")
        for case in cases:
            handle.write("{n_prb} {half} {pb_in} {pb_scr} {pb_end} {pause_at} {pause_len} "
                         "{flush_at} {gated}\n".format(**case))
            for word in samples_to_words(case["x"]):
                handle.write(f"{word:016x}\n")
            for word in twiddle_words(12 * case["n_prb"]):
                handle.write(f"{word:016x}\n")


# -----------------------------------------------------------------------------
# Run and compare
# -----------------------------------------------------------------------------

def run_bench(command, case_path, out_path):
    result = subprocess.run(command + [f"+cases={case_path}", f"+out={out_path}"],
                            cwd=ROOT, capture_output=True, text=True, timeout=1800)
    log = result.stdout + result.stderr
    (BUILD / "bench.log").write_text(log)
    bad = [line for line in log.splitlines()
           if "Error" in line or "BENCH ERROR" in line or "Assertion" in line]
    if result.returncode != 0 or "BENCH PASS" not in log or bad:
        sys.stdout.write("\n".join(bad[:20]) + "\n")
        return None
    results = []
    lines = out_path.read_text().split()
    position = 0
    while lines[position] != "END":
        assert lines[position] == "CASE"
        if lines[position + 2] == "FLUSHED":
            results.append(None)
            position += 3
            continue
        exponent = int(lines[position + 3])
        cycles = int(lines[position + 5])
        grant_wait = int(lines[position + 7])
        position += 8
        words = []
        while lines[position] not in ("CASE", "END"):
            words.append(int(lines[position], 16))
            position += 1
        results.append({"exponent": exponent, "cycles": cycles, "words": words,
                        "grant_wait": grant_wait})
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one expected bit to show that the check fails")
    parser.add_argument("--only", type=int, nargs="+", help="run some cases of the list")
    parser.add_argument("--synth", action="store_true", help="synthesize and count cells")
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    args = parser.parse_args()
    if args.synth:
        return synthesize()

    command = build() if args.simulator == "verilator" else build_icarus()
    cases = make_cases(args.seed)
    if args.only:
        cases = [cases[index] for index in args.only]
    case_path = BUILD / "cases.txt"
    out_path = BUILD / "results.txt"
    write_cases(cases, case_path)
    results = run_bench(command, case_path, out_path)
    if results is None or len(results) != len(cases):
        print("FAIL bench run, see build/unit_precoder/bench.log")
        return 1

    failures = 0
    rows = {}
    for index, (case, result) in enumerate(zip(cases, results)):
        size = 12 * case["n_prb"]
        if case["flush_at"]:
            if result is not None:
                print(f"case {index}: expected a flush")
                failures += 1
            continue
        expected, exponent = dft(case["x"], twiddle_words(size))
        words = samples_to_words(expected)
        if args.corrupt and index == 0:
            words[0] ^= 1
        got = result["words"]
        wrong = [w for w in range(len(words)) if w >= len(got) or got[w] != words[w]]
        if wrong or result["exponent"] != exponent:
            failures += 1
            print(f"case {index} ({case['label']}, N={size}): {len(wrong)} words differ, "
                  f"exponent {result['exponent']} expected {exponent}")
            for w in wrong[:4]:
                value = got[w] if w < len(got) else None
                print(f"  word {w}: got {value:016x} expected {words[w]:016x}"
                      if value is not None else f"  word {w}: missing")
        if result["grant_wait"] > GRANT_LIMIT:
            failures += 1
            print(f"case {index} (N={size}): grant after {result['grant_wait']} cycles")
        limit = CYCLE_LIMIT if case["pause_len"] <= 300 else None
        if limit and result["cycles"] > limit:
            failures += 1
            print(f"case {index} (N={size}): {result['cycles']} cycles over {limit}")

        # Model against the float DFT, scaled by 2^-E
        output = words_to_samples(got)[:size]
        error = np.abs(output[:, 0] + 1j * output[:, 1] - dft_float(case["x"]) / 2.0 ** exponent)
        if case["in_range"] and error.max() > FLOAT_LIMIT:
            failures += 1
            print(f"case {index} ({case['label']}, N={size}): error {error.max():.2f} LSB "
                  f"over {FLOAT_LIMIT}")
        row = rows.setdefault((size, case["label"] if case["pause_len"] else ""),
                              [0, 0.0, 0.0, 0])
        row[0] = max(row[0], result["cycles"])
        if case["in_range"]:
            row[1] = max(row[1], error.max())
            row[2] = max(row[2], float(np.sqrt(np.mean(error ** 2))))
        row[3] = exponent

    print(f"{'N':>5} {'pause':>6} {'cycles':>7} {'max err':>8} {'rms err':>8}")
    for (size, label), (cycles, worst, rms, exponent) in sorted(rows.items()):
        print(f"{size:5d} {label:>6} {cycles:7d} {worst:8.2f} {rms:8.2f}")

    if failures:
        print(f"FAIL {failures} checks")
        return 1
    print(f"PASS {len(cases)} cases, every word and exponent equal to the model")
    return 0


if __name__ == "__main__":
    sys.exit(main())
