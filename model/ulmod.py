#!/usr/bin/env python3
# =============================================================================
# ulmod.py
# Whole-block model: stream beats to front-end samples
# =============================================================================

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ifft as ifft_model       # noqa: E402
import mapper                   # noqa: E402
import precoder                 # noqa: E402
import sched                    # noqa: E402
import txout                    # noqa: E402
from common import STEPPINGS, pack_sample   # noqa: E402

ERR_DATA = 0
ERR_CONFIG = 1
ERR_STROBE = 2


# -----------------------------------------------------------------------------
# Stream
# -----------------------------------------------------------------------------

def _twiddle_content(packet):
    """Half, size and payload words of one TWIDDLE packet description."""
    half = packet['half']
    if 'size' in packet:
        size = packet['size']
    else:
        size = 12 * packet['n_prb']
    if 'words' in packet:
        words = list(packet['words'])
    else:
        words = precoder.twiddle_words(size) if sched.size_to_prb(size) else []
    return half, size, words


def stream_beats(scenario):
    """All beats to drive, in order, as (tdata, tuser, tlast)."""
    beats = []
    if scenario.get('nop', True):
        beats += sched.nop_packet()
    for subframe in scenario['subframes']:
        for packet in subframe.get('twiddles', []):
            beats += sched.twiddle_packet(*_twiddle_content(packet))
        if subframe.get('cfg') is not None:
            beats += sched.subframe_packet(subframe['cfg'])
        for samples in subframe.get('data', []):
            beats += sched.data_packet(samples)
    return beats


# -----------------------------------------------------------------------------
# Symbols
# -----------------------------------------------------------------------------

def symbol_time(kind, cfg, symbol, samples, table_words, detector_bits=2):
    """IFFT output of one symbol, or None when it is sent as zeros, and the
    block exponent of its DFT (None without one)."""
    if kind == 'none' or (kind == 'data' and samples is None):
        return None, None
    n_prb = cfg['n_prb']
    start = sched.prb_start(cfg, symbol)
    if kind == 'data':
        values, exponent = precoder.dft(samples, table_words, detector_bits)
    else:
        values = mapper.rs_sequence(kind, cfg, n_prb, start, sched.slot_of(symbol))
        exponent = 0
    bins = mapper.map_bins(kind, cfg, n_prb, start, values, exponent, sched.level(cfg, kind))
    return ifft_model.ifft(bins), exponent if kind == 'data' else None


def _strobe_plan(subframes):
    """Displacement of each strobe, and the first subframe that flushes."""
    displacements = [0]
    for index, subframe in enumerate(subframes[1:], start=1):
        strobe = subframe.get('strobe', 0)
        if isinstance(strobe, int) and sched.strobe_ok(strobe):
            displacements.append(strobe)
        else:
            return displacements, index
    return displacements, None


def strobe_cycles(scenario):
    """Strobe cycles relative to the first strobe."""
    cycles = [0]
    for index, subframe in enumerate(scenario['subframes'][1:], start=1):
        strobe = subframe.get('strobe', 0)
        nominal = index * sched.SUBFRAME_CYCLES
        if strobe == 'missing':
            continue
        if isinstance(strobe, tuple):
            cycles += [nominal + strobe[1], nominal + strobe[2]]
        else:
            cycles.append(nominal + strobe)
    return cycles


# -----------------------------------------------------------------------------
# Whole block
# -----------------------------------------------------------------------------

def run(scenario, stepping='a'):
    """Expected results of a scenario, for stepping 'a' or 'b'.

    A scenario is a dictionary:

        {'nop': True,                       # start with a one-beat NOP packet
         'subframes': [
            {'cfg': {...} or None,          # SUBFRAME fields, None for no packet
             'twiddles': [{'half': 0, 'n_prb': 4},          # table of 12 n_prb
                          {'half': 1, 'size': 48, 'words': [...]}],
             'data': [array, ...],          # data packets in stream order, (M, 2)
             'late': [1],                   # packet indices that arrive late
             'overrun': [6],                # data symbols whose DFT misses its period
             'strobe': 0},                  # cycles from nominal, 'missing',
                                            # or ('double', first, second)
            ...]}

    Twiddle packets of a subframe are sent ahead of its SUBFRAME packet, and
    its data packets follow it. The model assumes that the source sends as fast
    as s_axis_tready allows, that the first strobe comes after the first
    subframe's TWIDDLE and SUBFRAME packets have been taken, and that no TWIDDLE
    packet is sent for the half that the previous subframe uses. A strobe that
    causes a flush ends the prediction: fe_iq then covers the symbols that the
    output unit finished at least one period before the flush.

    Returns a dictionary with 'beats', 'fe_iq' (32-bit words from the first
    sample with fe_valid high), 'err_flags', 'strobes' (cycles relative to
    the first strobe), 'symbols' (per subframe, the class of each symbol
    and whether it is sent as zeros), 'active' (per subframe, the descriptor
    bit active of each symbol) and 'exponents' (per subframe, the block
    exponent of each symbol's DFT, None where no DFT runs).
    """
    detector_bits = STEPPINGS[stepping]['detector_bits']
    subframes = scenario['subframes']
    errors = 0
    halves = [(False, 0), (False, 0)]
    table = [[], []]
    previous_half = None
    last_set = None
    displacements, flush_at = _strobe_plan(subframes)
    shift_list = sched.shifts(displacements)
    if flush_at is not None:
        errors |= 1 << ERR_STROBE

    out = []
    symbols = []
    active = []
    exponents = []
    for index, subframe in enumerate(subframes):
        if flush_at is not None and index > flush_at:
            break

        # Twiddle packets ahead of the SUBFRAME packet
        for packet in subframe.get('twiddles', []):
            half, size, words = _twiddle_content(packet)
            if half == previous_half:
                raise ValueError('subframe %d writes the half that the previous subframe uses'
                                 % index)
            n_prb = sched.size_to_prb(size)
            if n_prb is None:
                errors |= 1 << ERR_CONFIG
            elif len(words) != size // 4:
                errors |= 1 << ERR_CONFIG
                halves[half] = (False, 0)
            else:
                halves[half] = (True, n_prb)
                table[half] = words

        # Configuration and its data packets
        cfg = subframe.get('cfg')
        data = list(subframe.get('data', []))
        late = set(subframe.get('late', []))
        overrun = set(subframe.get('overrun', []))
        if cfg is not None:
            cfg = sched.full_cfg(cfg)
            if not sched.cfg_accepted(cfg):
                errors |= 1 << ERR_CONFIG
                cfg = None
                if data and last_set is not None:
                    errors |= 1 << ERR_DATA
                data = []
            else:
                last_set = cfg
        elif data and last_set is not None:
            errors |= 1 << ERR_DATA
            data = []

        pusch_ok = False
        half = None
        if cfg is not None and cfg['pusch_en']:
            half = sched.choose_half(halves, cfg['n_prb'])
            pusch_ok = half is not None
            if not pusch_ok:
                errors |= 1 << ERR_CONFIG
        previous_half = half if pusch_ok else None

        kinds = sched.symbol_kinds(cfg, pusch_ok)
        slots = sched.data_slots(cfg)
        if len(data) > len(slots):
            errors |= 1 << ERR_DATA
        packet_of = {symbol: number for number, symbol in enumerate(slots)}

        record = []
        active.append([sched.symbol_active(cfg, pusch_ok, kind, stepping) for kind in kinds])
        exponents.append([])
        for symbol in range(sched.SYMBOLS):
            kind = kinds[symbol]
            samples = None
            zero = False
            if symbol in packet_of:
                number = packet_of[symbol]
                present = number < len(data)
                good = (present and number not in late and symbol not in overrun
                        and len(data[number]) == 12 * cfg['n_prb'])
                if kind == 'data' and good:
                    samples = np.asarray(data[number], dtype=np.int64)
                elif kind == 'data':
                    zero = True
                    errors |= 1 << ERR_DATA
                elif present and not good:
                    errors |= 1 << ERR_DATA
            time, exponent = symbol_time(kind, cfg, symbol, samples,
                                         table[half] if pusch_ok else [], detector_bits)
            exponents[-1].append(exponent)
            shift = shift_list[index] if symbol == 0 and index < len(shift_list) else 0
            out.append(txout.symbol_slots(time, sched.cp_length(symbol), shift))
            record.append((kind, zero))
        symbols.append(record)

    # Symbol g leaves in period g + 3, so a flush at the start of period
    # 14 k keeps the symbols that left by period 14 k - 2
    if flush_at is not None:
        out = out[:max(14 * flush_at - 4, 0)]

    samples = np.vstack(out) if out else np.zeros((0, 2), dtype=np.int64)
    words = [pack_sample(i_part, q_part) for i_part, q_part in samples]
    return {'beats': stream_beats(scenario), 'fe_iq': words, 'err_flags': errors,
            'strobes': strobe_cycles(scenario), 'symbols': symbols, 'active': active,
            'exponents': exponents}


def write_hex(result, folder):
    """Files for $readmemh.

    stream.hex holds one beat per line, {tuser, tlast, tdata} in 34 bits.
    fe_iq.hex holds one expected output word per line. strobes.hex holds
    each strobe's cycle relative to the first, in 32-bit two's complement.
    summary.hex holds the beat count, the word count, err_flags and the
    strobe count.
    """
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, 'stream.hex'), 'w') as handle:
        for tdata, tuser, tlast in result['beats']:
            handle.write('%09x\n' % ((tuser << 33) | (tlast << 32) | tdata))
    with open(os.path.join(folder, 'fe_iq.hex'), 'w') as handle:
        for word in result['fe_iq']:
            handle.write('%08x\n' % word)
    with open(os.path.join(folder, 'strobes.hex'), 'w') as handle:
        for cycle in result['strobes']:
            handle.write('%08x\n' % (cycle & 0xFFFFFFFF))
    with open(os.path.join(folder, 'summary.hex'), 'w') as handle:
        for value in (len(result['beats']), len(result['fe_iq']), result['err_flags'],
                      len(result['strobes'])):
            handle.write('%08x\n' % value)


# -----------------------------------------------------------------------------
# Built-in scenarios
# -----------------------------------------------------------------------------

def random_symbol(generator, n_prb, amplitude=8000):
    """QPSK-like data at the given amplitude, shape (12 n_prb, 2)."""
    signs = generator.integers(0, 2, size=(12 * n_prb, 2)) * 2 - 1
    return signs * amplitude


def data_level(n_prb, amplitude=8000):
    """Level that puts random data bins near 12,000."""
    return max(0, int(np.ceil(np.log2(amplitude * np.sqrt(24 * n_prb) / 12000))))


def _subframe(generator, cfg, twiddles=(), strobe=0, drop=(), lengths=None, late=()):
    cfg = sched.full_cfg(dict({'level_data': data_level(cfg.get('n_prb', 4))}, **cfg))
    data = []
    for number, _ in enumerate(sched.data_slots(cfg)):
        if number in drop:
            continue
        samples = random_symbol(generator, cfg['n_prb'])
        if lengths and number in lengths:
            samples = np.resize(samples, (lengths[number], 2))
        data.append(samples)
    return {'cfg': cfg, 'twiddles': list(twiddles), 'data': data, 'strobe': strobe,
            'late': list(late)}


def scenario(name, seed=1):
    generator = np.random.default_rng(seed)
    srs = {'srs_en': 1, 'b_srs': 1, 'm_srs': [48, 16, 8, 4], 'n_b': [3, 2, 2],
           'n_rrc': 5, 'level_srs': 0}
    if name == 'basic':
        subframes = [
            _subframe(generator, {'n_prb': 4, 'prb_start0': 10, 'prb_start1': 40,
                                  'cell_id': 17, 'subframe': 0},
                      twiddles=[{'half': 0, 'n_prb': 4}]),
            _subframe(generator, dict(srs, n_prb=6, prb_start0=3, prb_start1=60,
                                      cell_id=17, subframe=1),
                      twiddles=[{'half': 1, 'n_prb': 6}]),
        ]
    elif name == 'full':
        subframes = [
            _subframe(generator, {'n_prb': 100, 'cell_id': 5, 'subframe': 4},
                      twiddles=[{'half': 0, 'n_prb': 100}]),
            _subframe(generator, {'n_prb': 100, 'cell_id': 5, 'subframe': 5}),
        ]
    elif name == 'shift':
        subframes = [
            _subframe(generator, {'n_prb': 2, 'subframe': 0}, twiddles=[{'half': 0, 'n_prb': 2}]),
            _subframe(generator, {'n_prb': 2, 'subframe': 1}, strobe=-56),
            _subframe(generator, {'n_prb': 2, 'subframe': 2}, strobe=-53),
        ]
    elif name == 'mismatch':
        subframes = [
            _subframe(generator, {'n_prb': 3, 'subframe': 0}, twiddles=[{'half': 0, 'n_prb': 3}]),
            _subframe(generator, dict(srs, n_prb=5, subframe=1)),
        ]
    elif name == 'errors':
        subframes = [
            _subframe(generator, {'n_prb': 4, 'subframe': 0}, twiddles=[{'half': 1, 'n_prb': 4}],
                      lengths={1: 47, 2: 49}),
            _subframe(generator, {'n_prb': 4, 'subframe': 1}, drop=tuple(range(2, 12))),
        ]
    else:
        raise ValueError('unknown scenario %s' % name)
    return {'nop': True, 'subframes': subframes}


SCENARIOS = ('basic', 'full', 'shift', 'mismatch', 'errors')


def main():
    parser = argparse.ArgumentParser(description='Write stimulus and expected output.')
    parser.add_argument('name', choices=SCENARIOS)
    parser.add_argument('folder')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--stepping', choices=sorted(STEPPINGS), default='a')
    arguments = parser.parse_args()
    result = run(scenario(arguments.name, arguments.seed), arguments.stepping)
    write_hex(result, arguments.folder)
    print('%s: %d beats, %d samples, err_flags %x'
          % (arguments.name, len(result['beats']), len(result['fe_iq']), result['err_flags']))


if __name__ == '__main__':
    main()
