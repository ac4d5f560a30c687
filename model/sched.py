# =============================================================================
# sched.py
# Packet formats, symbol classes, rotation and shift rules
# =============================================================================

from common import STEPPINGS, VALID_NPRB, dft_plan

SYMBOLS = 14
PERIOD_LONG = 7728
PERIOD_SHORT = 7672
SUBFRAME_CYCLES = 107520
SHIFT_WINDOW = 256
SHIFT_LIMIT = 127
CP_LONG = 160
CP_SHORT = 144

PKT_NOP = 0
PKT_SUBFRAME = 1
PKT_TWIDDLE = 2

DATA_ORDER = (0, 1, 2, 4, 5, 6, 7, 8, 9, 11, 12, 13)
DMRS_SYMBOLS = (3, 10)

DEFAULT_CFG = {
    'pusch_en': 1, 'n_prb': 4, 'prb_start0': 0, 'prb_start1': 0,
    'level_data': 2, 'level_dmrs': 0,
    'cell_id': 0, 'delta_ss': 0, 'group_hop': 0, 'seq_hop': 0,
    'n1_dmrs': 0, 'n2_dmrs': 0, 'subframe': 0,
    'srs_en': 0, 'shorten': 0, 'k_tc': 0, 'b_srs': 0, 'b_hop': 0,
    'n_rrc': 0, 'n_cs_srs': 0, 'n_srs': 0, 'level_srs': 0,
    'm_srs': [4, 4, 4, 4], 'n_b': [1, 1, 1],
}


def full_cfg(cfg):
    """Configuration with every field, defaults for those not given."""
    out = dict(DEFAULT_CFG)
    out.update(cfg)
    out['m_srs'] = list(out['m_srs'])
    out['n_b'] = list(out['n_b'])
    return out


# -----------------------------------------------------------------------------
# Packets, as (tdata, tuser, tlast) beats
# -----------------------------------------------------------------------------

def nop_packet():
    return [(0, 1, 1)]


def subframe_words(cfg):
    cfg = full_cfg(cfg)
    words = [PKT_SUBFRAME << 28]
    words.append((cfg['pusch_en'] & 1) << 31 | (cfg['n_prb'] & 0x7F) << 24
                 | (cfg['prb_start0'] & 0x7F) << 17 | (cfg['prb_start1'] & 0x7F) << 10
                 | (cfg['level_data'] & 0x1F) << 5 | (cfg['level_dmrs'] & 0x1F))
    words.append((cfg['cell_id'] & 0x1FF) << 23 | (cfg['delta_ss'] & 0x1F) << 18
                 | (cfg['group_hop'] & 1) << 17 | (cfg['seq_hop'] & 1) << 16
                 | (cfg['n1_dmrs'] & 0xF) << 12 | (cfg['n2_dmrs'] & 0xF) << 8
                 | (cfg['subframe'] & 0xF) << 4)
    words.append((cfg['srs_en'] & 1) << 31 | (cfg['shorten'] & 1) << 30
                 | (cfg['k_tc'] & 1) << 29 | (cfg['b_srs'] & 3) << 27
                 | (cfg['b_hop'] & 3) << 25 | (cfg['n_rrc'] & 0x1F) << 20
                 | (cfg['n_cs_srs'] & 7) << 17 | (cfg['n_srs'] & 0x3FF) << 7
                 | (cfg['level_srs'] & 0x1F) << 2)
    m_srs = cfg['m_srs']
    words.append((m_srs[0] & 0xFF) << 24 | (m_srs[1] & 0xFF) << 16
                 | (m_srs[2] & 0xFF) << 8 | (m_srs[3] & 0xFF))
    n_b = cfg['n_b']
    words.append((n_b[0] & 0xF) << 8 | (n_b[1] & 0xF) << 4 | (n_b[2] & 0xF))
    return words


def subframe_packet(cfg):
    words = subframe_words(cfg)
    return [(word, 1, int(index == len(words) - 1)) for index, word in enumerate(words)]


def twiddle_packet(half, size, table_words):
    header = (PKT_TWIDDLE << 28) | (half & 1) << 27 | (size & 0x7FF)
    beats = [(header, 1, int(len(table_words) == 0))]
    for index, word in enumerate(table_words):
        beats.append((word & 0xFFFFFFFF, 1, int(index == len(table_words) - 1)))
    return beats


def data_packet(samples):
    beats = []
    for index, (i_part, q_part) in enumerate(samples):
        word = ((int(i_part) & 0xFFFF) << 16) | (int(q_part) & 0xFFFF)
        beats.append((word, 0, int(index == len(samples) - 1)))
    return beats


# -----------------------------------------------------------------------------
# Configuration checks and classes
# -----------------------------------------------------------------------------

def size_to_prb(size):
    """PRB count of a valid DFT size, else None."""
    if size % 12 == 0 and size // 12 in VALID_NPRB:
        return size // 12
    return None


def cfg_accepted(cfg):
    """A SUBFRAME packet is rejected for these field values."""
    cfg = full_cfg(cfg)
    if cfg['subframe'] > 9:
        return False
    if cfg['pusch_en']:
        if cfg['n_prb'] not in VALID_NPRB:
            return False
        if cfg['prb_start0'] + cfg['n_prb'] > 100 or cfg['prb_start1'] + cfg['n_prb'] > 100:
            return False
    return True


def data_slots(cfg):
    """Symbols filled by the data packets of a set, in stream order."""
    if cfg is None or not cfg['pusch_en']:
        return []
    if cfg['shorten'] or cfg['srs_en']:
        return list(DATA_ORDER[:-1])
    return list(DATA_ORDER)


def symbol_kinds(cfg, pusch_ok):
    """Class of each symbol: 'data', 'dmrs', 'srs' or 'none'."""
    kinds = ['none'] * SYMBOLS
    if cfg is None:
        return kinds
    for symbol in range(SYMBOLS):
        if symbol == 13:
            if cfg['srs_en']:
                kinds[symbol] = 'srs'
            elif pusch_ok and not cfg['shorten']:
                kinds[symbol] = 'data'
        elif pusch_ok:
            kinds[symbol] = 'dmrs' if symbol in DMRS_SYMBOLS else 'data'
    return kinds


def subframe_active(cfg, pusch_ok):
    """Stepping A: every symbol of a subframe with any transmission."""
    return cfg is not None and bool(pusch_ok or cfg['srs_en'])


def symbol_active(cfg, pusch_ok, kind, stepping='a'):
    """Descriptor bit active; stepping B also clears it for an empty symbol."""
    if STEPPINGS[stepping]['empty_gate'] and kind == 'none':
        return False
    return subframe_active(cfg, pusch_ok)


def prb_start(cfg, symbol):
    return cfg['prb_start0'] if symbol < 7 else cfg['prb_start1']


def slot_of(symbol):
    return 0 if symbol < 7 else 1


def level(cfg, kind):
    return {'data': cfg['level_data'], 'dmrs': cfg['level_dmrs'],
            'srs': cfg['level_srs']}.get(kind, 0)


def cp_length(symbol):
    return CP_LONG if symbol in (0, 7) else CP_SHORT


def period_length(symbol):
    return PERIOD_LONG if symbol in (0, 7) else PERIOD_SHORT


def period_start(symbol):
    """First cycle of period symbol, counted from the start of period 0."""
    return sum(period_length(index) for index in range(symbol))


def choose_half(halves, n_prb):
    """Half used by a PUSCH of n_prb, from [(valid, n_prb)] * 2, or None."""
    for half in (0, 1):
        valid, size = halves[half]
        if valid and size == n_prb:
            return half
    return None


# -----------------------------------------------------------------------------
# Strobe displacement and shift
# -----------------------------------------------------------------------------

def shift_step(remainder, displacement, previous):
    """One subframe of shift accounting, in half core cycles.

    displacement and previous are strobe displacements in cycles, positive
    when late. Returns (shift, remainder); a positive shift drops samples.
    """
    accumulated = remainder - 2 * (displacement - previous)
    shift = (accumulated + 3) // 7
    shift = max(-SHIFT_LIMIT, min(SHIFT_LIMIT, shift))
    return shift, accumulated - 7 * shift


def shifts(displacements):
    """Shift of each subframe; displacements[0] belongs to the first strobe."""
    out = [0]
    remainder = 0
    previous = 0
    for displacement in displacements[1:]:
        shift, remainder = shift_step(remainder, displacement, previous)
        previous = displacement
        out.append(shift)
    return out


def strobe_ok(displacement):
    return displacement is not None and -SHIFT_WINDOW <= displacement <= SHIFT_WINDOW


# -----------------------------------------------------------------------------
# Buffer rotation
# -----------------------------------------------------------------------------

def free_buffer(entry):
    pb_in, pb_scr, pb_end = entry
    return pb_scr if pb_end == pb_in else pb_in


class Rotation:
    """Precoder and IFFT buffers over the running symbol count.

    Starts from the idle state that a reset or flush leaves, in which the
    two symbols before the first are empty.
    """

    def __init__(self):
        self.history = [(2, 0, 2), (1, 2, 1)]
        self.count = 1

    def next(self, kind, n_prb):
        before_last, last = self.history[-2], self.history[-1]
        pb_in = free_buffer(before_last)
        pb_scr = last[2]
        odd = kind == 'data' and len(dft_plan(n_prb)) % 2 == 1
        pb_end = pb_scr if odd else pb_in
        entry = (pb_in, pb_scr, pb_end)
        self.history.append(entry)
        ib_map = self.count % 3
        self.count += 1
        return {'pb_in': pb_in, 'pb_scr': pb_scr, 'pb_end': pb_end,
                'ib_map': ib_map, 'ib_scr': (ib_map + 1) % 3}
