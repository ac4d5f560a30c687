#!/usr/bin/env python3
# =============================================================================
# run_mapper.py
# Mapper unit test: RTL against the model, model against 36.211
# =============================================================================

import argparse
import os
import subprocess
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(
    os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import mapper                                  # noqa: E402
from common import samples_to_words            # noqa: E402

BUILD = os.path.join(ROOT, "build", "unit_mapper")
HERE = os.path.dirname(os.path.abspath(__file__))

KIND_CODE = {'none': 0, 'data': 1, 'dmrs': 2, 'srs': 3}

# Limits checked on every period (cycles from period_start)
MAP_DONE_LIMIT = 1100
RD_DONE_LIMIT = 620
RS_LAST_LIMIT = 7000
MODEL_ERROR_LIMIT = 2.0

# SRS bandwidth configurations of 36.211 Table 5.5.3.2-4 (80 to 110 PRBs)
SRS_M = ((96, 48, 24, 4), (96, 32, 16, 4), (80, 40, 20, 4), (72, 24, 12, 4),
         (64, 32, 16, 4), (60, 20, 4, 4), (48, 24, 12, 4), (48, 16, 8, 4))
SRS_N = ((2, 2, 6), (3, 2, 4), (2, 2, 5), (3, 2, 3),
         (2, 2, 4), (3, 5, 1), (2, 2, 3), (3, 2, 2))


# -----------------------------------------------------------------------------
# Descriptor packing, in the field order of desc_t
# -----------------------------------------------------------------------------

DESC_FIELDS = (
    ('active', 1), ('kind', 2), ('sym', 4), ('zero', 1), ('n_prb', 7),
    ('prb_start', 7), ('tw_half', 1), ('pb_in', 2), ('pb_scr', 2),
    ('pb_end', 2), ('ib_map', 2), ('ib_scr', 2), ('cp_long', 1),
    ('level', 5), ('exponent', 5), ('shift', 10))

RS_FIELDS = (
    ('cell_id', 9), ('delta_ss', 5), ('group_hop', 1), ('seq_hop', 1),
    ('n1_dmrs', 4), ('n2_dmrs', 4), ('subframe', 4), ('k_tc', 1),
    ('b_srs', 2), ('b_hop', 2), ('n_rrc', 5), ('n_cs_srs', 3), ('n_srs', 10))

DESC_BITS = sum(w for _, w in DESC_FIELDS) + sum(w for _, w in RS_FIELDS) + 32 + 12


def pack_desc(symbol):
    value = 0
    for name, width in DESC_FIELDS:
        field = KIND_CODE[symbol['kind']] if name == 'kind' else symbol.get(name, 0)
        value = (value << width) | (field & ((1 << width) - 1))
    cfg = symbol['cfg']
    for name, width in RS_FIELDS:
        value = (value << width) | (cfg[name] & ((1 << width) - 1))
    for b in (3, 2, 1, 0):
        value = (value << 8) | cfg['m_srs'][b]
    for b in (3, 2, 1):
        value = (value << 4) | cfg['n_b'][b - 1]
    return value


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

def base_cfg(**changes):
    cfg = dict(pusch_en=1, n_prb=0, prb_start0=0, prb_start1=0, level_data=0,
               level_dmrs=0, cell_id=0, delta_ss=0, group_hop=0, seq_hop=0,
               n1_dmrs=0, n2_dmrs=0, subframe=0, srs_en=0, shorten=0, k_tc=0,
               b_srs=0, b_hop=0, n_rrc=0, n_cs_srs=0, n_srs=0, level_srs=0,
               m_srs=[96, 48, 24, 4], n_b=[2, 2, 6])
    cfg.update(changes)
    return cfg


def slot_of(symbol):
    return 1 if symbol['sym'] >= 7 else 0


def model_kind(symbol):
    if not symbol['active'] or symbol['zero'] or symbol['kind'] == 'none':
        return 'none'
    return symbol['kind']


def find_sequence_hop(rng, kind, length, **fields):
    """A cell, subframe and symbol whose sequence hopping gives v = 1."""
    while True:
        cfg = base_cfg(cell_id=int(rng.integers(0, 504)),
                       delta_ss=int(rng.integers(0, 30)),
                       subframe=int(rng.integers(0, 10)), seq_hop=1, **fields)
        sym = 13 if kind == 'srs' else int(rng.choice([3, 10]))
        if mapper.hopping(kind, cfg, 1 if sym >= 7 else 0, length)[1] == 1:
            return cfg, sym


def build_symbols(rng):
    symbols = []

    def add(kind, cfg, **fields):
        symbol = dict(kind=kind, cfg=cfg, active=1, zero=0, sym=3, n_prb=0,
                      prb_start=0, level=0, exponent=0, data=None)
        symbol.update(fields)
        symbols.append(symbol)

    def dmrs_cfg():
        return base_cfg(cell_id=int(rng.integers(0, 504)),
                        delta_ss=int(rng.integers(0, 30)),
                        n1_dmrs=int(rng.choice([0, 2, 3, 4, 6, 8, 9, 10])),
                        n2_dmrs=int(rng.choice([0, 6, 3, 4, 2, 8, 10, 9])),
                        subframe=int(rng.integers(0, 10)))

    # DMRS of 1, 2, 3, 6 and 100 PRBs, without and with each hopping
    for n_prb in (1, 2, 3, 6, 100):
        for group_hop, seq_hop in ((0, 0), (1, 0), (1, 1), (0, 1)):
            if (group_hop, seq_hop) == (0, 1) and n_prb >= 6:
                cfg, sym = find_sequence_hop(rng, 'dmrs', 12 * n_prb)
                cfg.update(n1_dmrs=int(rng.integers(0, 12)),
                           n2_dmrs=int(rng.integers(0, 12)))
            else:
                cfg = dmrs_cfg()
                cfg.update(group_hop=group_hop, seq_hop=seq_hop)
                sym = int(rng.choice([3, 10]))
            start = int(rng.integers(0, 101 - n_prb))
            add('dmrs', cfg, sym=sym, n_prb=n_prb, prb_start=start,
                level=int(rng.integers(0, 3)))

    # Further DMRS sizes
    for n_prb in (4, 5, 8, 12, 25, 27, 45, 50, 75, 81, 96):
        cfg = dmrs_cfg()
        cfg.update(group_hop=int(rng.integers(0, 2)), seq_hop=int(rng.integers(0, 2)))
        add('dmrs', cfg, sym=int(rng.choice([3, 10])), n_prb=n_prb,
            prb_start=int(rng.integers(0, 101 - n_prb)), level=int(rng.integers(0, 2)))

    # SRS: 4 PRBs (length 24) and larger, hopping across several n_srs
    for config, (m_srs, n_b) in enumerate(zip(SRS_M, SRS_N)):
        for b_srs, b_hop, n_srs in ((3, 0, 0), (3, 0, 1), (3, 0, 5), (3, 1, 7),
                                    (2, 0, 3), (1, 0, 2), (0, 0, 0), (2, 1, 9),
                                    (3, 2, 13), (3, 3, 4)):
            if (config + b_srs + n_srs) % 3:
                continue
            cfg = base_cfg(cell_id=int(rng.integers(0, 504)),
                           delta_ss=int(rng.integers(0, 30)),
                           subframe=int(rng.integers(0, 10)),
                           group_hop=int(rng.integers(0, 2)),
                           seq_hop=int(rng.integers(0, 2)),
                           srs_en=1, k_tc=int(rng.integers(0, 2)), b_srs=b_srs,
                           b_hop=b_hop, n_rrc=int(rng.integers(0, 24)),
                           n_cs_srs=int(rng.integers(0, 8)), n_srs=n_srs,
                           m_srs=list(m_srs), n_b=list(n_b))
            add('srs', cfg, sym=13, level=int(rng.integers(0, 3)))
    for b_srs in (0, 1):
        cfg, sym = find_sequence_hop(rng, 'srs', 6 * SRS_M[2][b_srs], srs_en=1, k_tc=1,
                                     b_srs=b_srs, n_cs_srs=6, n_srs=2, n_rrc=3,
                                     m_srs=list(SRS_M[2]), n_b=list(SRS_N[2]))
        add('srs', cfg, sym=sym, level=1)
    for n_srs in range(6):
        cfg = base_cfg(cell_id=301, subframe=4, srs_en=1, k_tc=1, b_srs=3, b_hop=0,
                       n_rrc=11, n_cs_srs=5, n_srs=n_srs, m_srs=list(SRS_M[0]),
                       n_b=list(SRS_N[0]))
        add('srs', cfg, sym=13)

    # Data symbols: allocations and alignments
    alignments = ((0, 0), (3, 0), (0, 3), (5, 5), (7, 2), (2, 9), (0, 20), (25, 3),
                  (31, 0), (0, 31), (12, 11), (4, 17), (16, 0), (0, 16), (9, 9))
    allocations = ((0, 100), (10, 25), (50, 50), (45, 10), (95, 5), (99, 1), (0, 1),
                   (60, 40), (49, 2), (3, 36), (30, 64), (90, 20), (20, 80), (7, 9),
                   (64, 36))
    for (exponent, level), (start, n_prb) in zip(alignments, allocations):
        scale = int(rng.choice([200, 4000, 20000, 32768]))
        data = rng.integers(-scale, scale, size=(12 * n_prb, 2))
        if scale == 32768:
            data[:4] = [[32767, -32768], [-32768, 32767], [-1, 1], [0, -1]]
        add('data', base_cfg(), sym=int(rng.choice([0, 5, 9, 13])), n_prb=n_prb,
            prb_start=start, level=level, exponent=exponent, data=data)

    # Every alignment step from 17 down to 17 up, values of all magnitudes
    for difference in range(-17, 18):
        exponent = int(rng.integers(max(0, difference), min(31, 31 + difference) + 1))
        magnitude = np.exp(rng.uniform(0, np.log(32768), size=(96, 2)))
        data = np.clip(np.round(magnitude * rng.choice([-1, 1], size=(96, 2))),
                       -32768, 32767).astype(np.int64)
        data[:6] = [[32767, -32768], [-32768, 32767], [1, -1], [0, 0], [-2, 3], [16384, -16385]]
        add('data', base_cfg(), sym=1, n_prb=8, prb_start=int(rng.integers(0, 93)),
            level=exponent - difference, exponent=exponent, data=data)

    # Empty symbols and an RS exponent that must be ignored
    add('none', base_cfg(), active=1)
    add('data', base_cfg(), active=0, n_prb=10, prb_start=5,
        data=rng.integers(-1000, 1000, size=(120, 2)))
    add('dmrs', dmrs_cfg(), zero=1, n_prb=4, prb_start=2)
    add('dmrs', dmrs_cfg(), sym=10, n_prb=10, prb_start=40, level=1, exponent=7)

    # Flush in the middle of a mapping pass, then in the middle of a sequence
    flushes = {}
    add('data', base_cfg(), n_prb=100, prb_start=0, level=2, exponent=4,
        data=rng.integers(-30000, 30000, size=(1200, 2)))
    flushes[len(symbols)] = 300
    add('srs', base_cfg(cell_id=77, k_tc=1, b_srs=2, b_hop=0, n_srs=3, srs_en=1),
        sym=13)
    flushes[len(symbols)] = 1500
    add('dmrs', dmrs_cfg(), sym=10, n_prb=100, prb_start=0)
    add('dmrs', dmrs_cfg(), sym=3, n_prb=50, prb_start=50, level=1)
    add('data', base_cfg(), n_prb=20, prb_start=70, level=1, exponent=3,
        data=rng.integers(-30000, 30000, size=(240, 2)))
    return symbols, flushes


# -----------------------------------------------------------------------------
# Stimulus files and expected results
# -----------------------------------------------------------------------------

NONE_SYMBOL = dict(kind='none', cfg=base_cfg(), active=0, zero=0, sym=0, n_prb=0,
                   prb_start=0, level=0, exponent=0, data=None)


def expected_rs(symbol):
    if model_kind(symbol) not in ('dmrs', 'srs'):
        return None
    if mapper.sequence_length(symbol['kind'], symbol['cfg'], symbol['n_prb']) == 0:
        return None
    return mapper.rs_sequence(symbol['kind'], symbol['cfg'], symbol['n_prb'],
                              symbol['prb_start'], slot_of(symbol))


def schedule(symbols, flushes, rng):
    """Period p generates symbol p and maps symbol p - 1."""
    periods = []
    sequences = [expected_rs(s) for s in symbols]
    count = len(symbols) + 1
    for p in range(count):
        pre = dict(symbols[p]) if p < len(symbols) else dict(NONE_SYMBOL)
        pre.update(pb_in=p % 3, pb_end=p % 3, ib_map=p % 3)
        if p >= 1:
            previous = dict(symbols[p - 1])
            previous.update(pb_in=(p - 1) % 3, pb_end=(p - 1) % 3, ib_map=(p - 1) % 3)
            if p - 1 in flushes:
                previous.update(active=0)
        else:
            previous = dict(NONE_SYMBOL)
        kind = model_kind(previous)
        load = 3
        image = None
        if kind == 'data':
            load = (p - 1) % 3
            image = samples_to_words(previous['data']) + [0] * 1024
            image = image[:1024]
        samples = None
        if kind in ('dmrs', 'srs'):
            samples = sequences[p - 1]
        elif kind == 'data':
            samples = previous['data']
        bins = mapper.map_bins(kind, previous['cfg'], previous['n_prb'],
                               previous['prb_start'], samples, previous['exponent'],
                               previous['level'])
        periods.append(dict(
            pre=pre, map=previous, load=load, image=image,
            rs=None if p >= len(symbols) or p in flushes else sequences[p],
            bins=samples_to_words(bins),
            flush=flushes.get(p, 0),
            late=int(rng.integers(0, 2))))
    return periods


def write_stimulus(periods, directory):
    os.makedirs(directory, exist_ok=True)
    images = []
    with open(os.path.join(directory, "desc_pre.hex"), "w") as pre_file, \
         open(os.path.join(directory, "desc_map.hex"), "w") as map_file, \
         open(os.path.join(directory, "control.hex"), "w") as control_file:
        for period in periods:
            pre_file.write("%x\n" % pack_desc(period['pre']))
            map_file.write("%x\n" % pack_desc(period['map']))
            index = 0
            if period['image'] is not None:
                index = len(images)
                images.append(period['image'])
            control = (period['late'] << 31) | (period['load'] << 24) | (index << 16) \
                | period['flush']
            control_file.write("%08x\n" % control)
    with open(os.path.join(directory, "images.hex"), "w") as image_file:
        for image in images or [[0] * 1024]:
            for word in image:
                image_file.write("%016x\n" % word)


# -----------------------------------------------------------------------------
# Build, run and compare
# -----------------------------------------------------------------------------

def build_bench():
    sources = [os.path.join(ROOT, "rtl", "ulmod_pkg.sv"),
               os.path.join(ROOT, "rtl", "common", "ulmod_reset_stage.sv")]
    mapper_dir = os.path.join(ROOT, "rtl", "mapper")
    sources += sorted(os.path.join(mapper_dir, f) for f in os.listdir(mapper_dir)
                      if f.endswith(".sv"))
    sources.append(os.path.join(HERE, "tb_mapper.sv"))
    command = ["verilator", "--binary", "--timing", "--assert", "-j", "4",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "tb_mapper",
               "-Mdir", os.path.join(BUILD, "obj"), "-o", "Vtb_mapper"] + sources
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-4000:])
        print(result.stderr[-4000:])
        raise SystemExit("FAIL: Verilator build")
    return os.path.join(BUILD, "obj", "Vtb_mapper")


def read_log(path):
    events = {}
    with open(path) as log:
        lines = log.read().split("\n")
    if not lines or not lines[0].startswith("B "):
        raise SystemExit("FAIL: empty RTL log")
    if int(lines[0].split()[1]) != DESC_BITS:
        raise SystemExit("FAIL: descriptor is %s bits, packer has %d"
                         % (lines[0].split()[1], DESC_BITS))
    if "F" not in lines:
        raise SystemExit("FAIL: RTL run did not finish")
    for line in lines[1:]:
        if not line or line == "F":
            continue
        fields = line.split()
        period = int(fields[1])
        entry = events.setdefault(period, dict(rs=[], writes=[], reads=[], done={},
                                               errors=[]))
        if fields[0] == 'R':
            entry['rs'].append((int(fields[2]), int(fields[3]), int(fields[4], 16)))
        elif fields[0] == 'W':
            entry['writes'].append((int(fields[2]), int(fields[3]), int(fields[4], 16)))
        elif fields[0] == 'D':
            entry['reads'].append(int(fields[2]))
        elif fields[0] == 'E':
            entry['done'].setdefault(fields[3], []).append(int(fields[2]))
        else:
            entry['errors'].append(line)
    return events


def compare(periods, events):
    failures = []
    figures = dict(map_done=0, rd_done=0, rs_last=0)
    empty = dict(rs=[], writes=[], reads=[], done={}, errors=[])
    for p, period in enumerate(periods):
        got = events.get(p, empty)
        tag = "period %d" % p
        failures += ["%s: %s" % (tag, e) for e in got['errors']]

        # Flushed period: nothing after the flush cycle
        if period['flush']:
            late = [c for c, _, _ in got['rs'] + got['writes'] if c > period['flush']]
            late += [c for c in got['reads'] if c > period['flush']]
            late += [c for cycles in got['done'].values() for c in cycles
                     if c > period['flush']]
            if late:
                failures.append("%s: activity %d cycles after flush" % (tag, len(late)))
            continue

        # RS words
        expect_rs = [] if period['rs'] is None else samples_to_words(period['rs'])
        got_rs = got['rs']
        if [a for _, a, _ in got_rs] != list(range(len(expect_rs))):
            failures.append("%s: %d RS writes, %d expected" % (tag, len(got_rs), len(expect_rs)))
        else:
            bad = [a for (_, a, d), e in zip(got_rs, expect_rs) if d != e]
            if bad:
                failures.append("%s: %d RS words differ, first at word %d"
                                % (tag, len(bad), bad[0]))
        if got_rs:
            figures['rs_last'] = max(figures['rs_last'], got_rs[-1][0])
            if got_rs[-1][0] > RS_LAST_LIMIT:
                failures.append("%s: RS finished at cycle %d" % (tag, got_rs[-1][0]))

        # IFFT buffer words
        addresses = sorted(a for _, a, _ in got['writes'])
        if addresses != list(range(1024)):
            failures.append("%s: %d IFFT writes, not every word once" % (tag, len(addresses)))
        else:
            image = {a: d for _, a, d in got['writes']}
            bad = [a for a in range(1024) if image[a] != period['bins'][a]]
            if bad:
                failures.append("%s: %d IFFT words differ, first at word %d"
                                % (tag, len(bad), bad[0]))

        # Handshakes
        rd_done = got['done'].get('rd_done', [])
        map_done = got['done'].get('map_done', [])
        if len(rd_done) != 1 or len(map_done) != 1:
            failures.append("%s: rd_done %d times, map_done %d times"
                            % (tag, len(rd_done), len(map_done)))
            continue
        last_write = max(c for c, _, _ in got['writes']) if got['writes'] else 0
        if map_done[0] <= last_write or map_done[0] > MAP_DONE_LIMIT:
            failures.append("%s: map_done at %d, last write %d" % (tag, map_done[0], last_write))
        figures['map_done'] = max(figures['map_done'], map_done[0])
        figures['rd_done'] = max(figures['rd_done'], rd_done[0])
        if rd_done[0] > RD_DONE_LIMIT:
            failures.append("%s: rd_done at %d" % (tag, rd_done[0]))
        if model_kind(period['map']) == 'none' and got['reads']:
            failures.append("%s: %d reads of an empty symbol" % (tag, len(got['reads'])))
    return failures, figures


# -----------------------------------------------------------------------------
# Model against the floating-point 36.211 sequences
# -----------------------------------------------------------------------------

def check_model(symbols):
    failures = []
    worst = 0.0
    worst_radius = 0.0
    for symbol in symbols:
        if symbol['kind'] not in ('dmrs', 'srs'):
            continue
        slot = slot_of(symbol)
        exact = mapper.rs_sequence(symbol['kind'], symbol['cfg'], symbol['n_prb'],
                                   symbol['prb_start'], slot)
        ideal = mapper.rs_sequence_float(symbol['kind'], symbol['cfg'], symbol['n_prb'],
                                         symbol['prb_start'], slot)
        value = exact[:, 0] + 1j * exact[:, 1]
        error = np.abs(value - mapper.AMPLITUDE * ideal).max()
        radius = np.abs(np.abs(value) - mapper.AMPLITUDE).max()
        worst = max(worst, error)
        worst_radius = max(worst_radius, radius)
        if error > MODEL_ERROR_LIMIT:
            failures.append("model: %s of length %d is %.2f LSB from 36.211"
                            % (symbol['kind'], len(exact), error))
        if symbol['kind'] == 'srs':
            if mapper.srs_bins(symbol['cfg']) != mapper.srs_bins_float(symbol['cfg']):
                failures.append("model: SRS start differs from the 36.211 formula")

    # Every binary angle, against the ideal phasor
    angles = np.arange(1 << mapper.ANGLE_BITS)
    values = np.array([mapper.sincos(int(a)) for a in angles[::7]])
    ideal = mapper.AMPLITUDE * np.exp(2j * np.pi * angles[::7] / (1 << mapper.ANGLE_BITS))
    sincos_error = np.abs(values[:, 0] + 1j * values[:, 1] - ideal).max()

    # Alignment against its two-case definition
    values = np.arange(-32768, 32768, 7, dtype=np.int64)
    for exponent in range(32):
        for level in range(32):
            if exponent >= level:
                direct = np.clip(values << (exponent - level), -32768, 32767)
            else:
                shift = level - exponent
                direct = np.clip((values + (1 << (shift - 1))) >> shift, -32768, 32767)
            if not np.array_equal(mapper.align(values, exponent, level), direct):
                failures.append("model: alignment for E %d, T %d" % (exponent, level))

    # Known table entries and the Zadoff-Chu length rule
    if mapper.PHI_12[0][:4] != (-1, 1, 3, -3) or mapper.PHI_24[29][-4:] != (-1, -1, 1, 3):
        failures.append("model: short-sequence table entries")
    for h in range(3, 128):
        n_zc = 12 * h - 2 * mapper.PRIME_GAP_CODE[h] - 1
        if n_zc != max(n for n in range(2, 12 * h) if mapper._is_prime(n)):
            failures.append("model: N_ZC for length %d" % (12 * h))
    return failures, dict(sequence=worst, radius=worst_radius, sincos=sincos_error)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--inject", action="store_true",
                        help="perturb one model table entry; the run must then fail")
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)

    if args.inject:
        cosine = list(mapper.SINCOS_COS)
        cosine[9] += 2
        mapper.SINCOS_COS = tuple(cosine)

    symbols, flushes = build_symbols(rng)
    periods = schedule(symbols, flushes, rng)
    directory = os.path.join(BUILD, "run")
    write_stimulus(periods, directory)

    binary = build_bench()
    for stale in ("rtl.log",):
        if os.path.exists(os.path.join(directory, stale)):
            os.remove(os.path.join(directory, stale))
    result = subprocess.run([binary, "+dir=" + directory, "+periods=%d" % len(periods)],
                            capture_output=True, text=True, timeout=1200)
    if result.returncode != 0 or "Error" in result.stdout + result.stderr:
        print(result.stdout[-4000:])
        print(result.stderr[-4000:])
        raise SystemExit("FAIL: RTL simulation")

    failures, figures = compare(periods, read_log(os.path.join(directory, "rtl.log")))
    model_failures, errors = check_model(symbols)
    failures += model_failures

    rs_count = sum(1 for p in periods if p['rs'] is not None)
    print("periods %d, RS sequences %d, mapping passes %d" % (len(periods), rs_count,
                                                              len(periods)))
    print("latest rd_done %d, map_done %d, last RS write %d (cycles after period_start)"
          % (figures['rd_done'], figures['map_done'], figures['rs_last']))
    print("model against 36.211: worst %.3f LSB, radius within %.3f LSB, "
          "sine and cosine %.3f LSB" % (errors['sequence'], errors['radius'], errors['sincos']))
    for failure in failures[:40]:
        print("MISMATCH " + failure)
    if failures:
        print("FAIL: %d mismatches" % len(failures))
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
