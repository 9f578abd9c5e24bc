# ===========================================================================
# zuera_model.py  Reference model of the Zuera-RA fault folder
# ===========================================================================

from collections import namedtuple

OPCODE_FAIL = 1
OPCODE_MARKER = 2

KIND_UNIT = 1
KIND_CELL = 2
KIND_MARKER = 3

FOLDED = 255
SIDE_LIMIT = 254

THRESH_RESET = 0x00040808

# Two lanes reset to 32 SWDs, 16 CSLs and 4 stripes per bank
GEOM_RESET = {4: 0x00553F6C, 2: 0x00462F5D}

COUNTER_NAMES = (
    "RECORDS",
    "MARKERS",
    "UNIT_ENTRIES",
    "CELL_ENTRIES",
    "UNMAPPED",
    "LOST_CELLS",
    "SKIPPED_MARKERS",
    "CLEAR_DROPS",
)
COUNTER_BITS = {name: 16 for name in COUNTER_NAMES}
COUNTER_BITS["RECORDS"] = 32
SATURATING = {"UNMAPPED", "LOST_CELLS", "SKIPPED_MARKERS", "CLEAR_DROPS"}


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def lowmask(bits):
    return (1 << bits) - 1


def effective_threshold(value):
    return min(max(value, 1), 254)


# ---------------------------------------------------------------------------
# Configuration
# ---------------------------------------------------------------------------

class Config:

    def __init__(self, lanes=4, lane_en=0xF, thresh=THRESH_RESET, geom=None):
        if lanes not in (2, 4):
            raise ValueError("lanes must be 2 or 4, got %r" % lanes)
        self.lanes = lanes
        self.lane_en = lane_en & 0xF
        self.thresh = thresh & 0xFFFFFF
        self.geom = (GEOM_RESET[lanes] if geom is None else geom) & 0xFFFFFF

        self.t_swd = effective_threshold(field(self.thresh, 0, 8))
        self.t_csl = effective_threshold(field(self.thresh, 8, 8))
        self.t_adj = effective_threshold(field(self.thresh, 16, 8))

        self.swd_row_shift = field(self.geom, 0, 4)
        self.swd_bank_pos = field(self.geom, 4, 4)
        self.mat_shift = field(self.geom, 8, 4)
        self.stripe_bank_pos = field(self.geom, 12, 4)
        self.csl_col_shift = field(self.geom, 16, 4)
        self.csl_bank_pos = field(self.geom, 20, 4)

        if lanes == 4:
            self.swd_limit, self.csl_limit, self.stripe_limit = 1024, 768, 128
        else:
            self.swd_limit, self.csl_limit, self.stripe_limit = 512, 384, 64

    def lane_of(self, nibble):
        return nibble * self.lanes // 4

    def nibble_active(self, nibble):
        return bool((self.lane_en >> self.lane_of(nibble)) & 1)

    def __repr__(self):
        return "Config(lanes=%d, lane_en=0x%X, thresh=0x%08X, geom=0x%08X)" % (
            self.lanes, self.lane_en, self.thresh, self.geom)


# ---------------------------------------------------------------------------
# Records
# ---------------------------------------------------------------------------

class Record:

    def __init__(self, word):
        self.word = int(word) & lowmask(64)
        self.opcode = field(self.word, 0, 4)
        self.bank = field(self.word, 4, 4)
        self.row = field(self.word, 16, 18)
        self.column = field(self.word, 34, 10)
        self.mask = field(self.word, 48, 16)

    @property
    def tag(self):
        return self.mask

    def __int__(self):
        return self.word

    def __repr__(self):
        if self.opcode == OPCODE_MARKER:
            return "marker(0x%04X)" % self.tag
        return "fail(%d, 0x%05X, 0x%03X, 0x%04X)" % (self.bank, self.row, self.column, self.mask)


def fail(bank, row, col, mask):
    for name, value, bits in (("bank", bank, 4), ("row", row, 18), ("col", col, 10), ("mask", mask, 16)):
        if not 0 <= value <= lowmask(bits):
            raise ValueError("%s 0x%X does not fit %d bits" % (name, value, bits))
    return OPCODE_FAIL | bank << 4 | row << 16 | col << 34 | mask << 48


def marker(tag):
    if not 0 <= tag <= 0xFFFF:
        raise ValueError("tag 0x%X does not fit 16 bits" % tag)
    return OPCODE_MARKER | tag << 48


# ---------------------------------------------------------------------------
# Entries
# ---------------------------------------------------------------------------

def unit_entry(nibble, folds, place, bank):
    swd_folded, csl_folded, stripe_folded = folds
    return (KIND_UNIT << 62
            | nibble << 60
            | int(stripe_folded) << 59
            | int(csl_folded) << 58
            | int(swd_folded) << 57
            | place.swd << 47
            | place.csl << 37
            | place.stripe << 30
            | bank << 26)


def cell_entry(bank, row, column, mask):
    return KIND_CELL << 62 | bank << 58 | row << 40 | column << 30 | mask


def marker_entry(tag, lost=0, skipped=0):
    return KIND_MARKER << 62 | min(skipped, 255) << 48 | min(lost, 0xFFFF) << 32 | tag


def decode_entry(entry):
    kind = field(entry, 62, 2)
    if kind == KIND_UNIT:
        return {
            "kind": "unit",
            "nibble": field(entry, 60, 2),
            "stripe_folded": field(entry, 59, 1),
            "csl_folded": field(entry, 58, 1),
            "swd_folded": field(entry, 57, 1),
            "swd": field(entry, 47, 10),
            "csl": field(entry, 37, 10),
            "stripe": field(entry, 30, 7),
            "bank": field(entry, 26, 4),
        }
    if kind == KIND_CELL:
        return {
            "kind": "cell",
            "bank": field(entry, 58, 4),
            "row": field(entry, 40, 18),
            "column": field(entry, 30, 10),
            "mask": field(entry, 0, 16),
        }
    if kind == KIND_MARKER:
        return {
            "kind": "marker",
            "skipped": field(entry, 48, 8),
            "lost_cells": field(entry, 32, 16),
            "lost_units": field(entry, 16, 16),
            "tag": field(entry, 0, 16),
        }
    return {"kind": "invalid"}


# ---------------------------------------------------------------------------
# Mapper
# ---------------------------------------------------------------------------

Place = namedtuple("Place", "swd csl stripe side count mapped")


def map_nibble(cfg, bank, row, column, nibble_mask):
    swd = (bank << cfg.swd_bank_pos) | ((row >> cfg.swd_row_shift) & lowmask(cfg.swd_bank_pos))
    mat = row >> cfg.mat_shift
    side = column & 1
    stripe = (bank << cfg.stripe_bank_pos) | ((mat + side) & lowmask(cfg.stripe_bank_pos))
    csl = (bank << cfg.csl_bank_pos) | ((column >> cfg.csl_col_shift) & lowmask(cfg.csl_bank_pos))
    count = bin(nibble_mask & 0xF).count("1")
    mapped = swd < cfg.swd_limit and csl < cfg.csl_limit and stripe < cfg.stripe_limit
    return Place(swd, csl, stripe, side, count, mapped)


# ---------------------------------------------------------------------------
# Lane counter memories and fold decision
# ---------------------------------------------------------------------------

FILTERED = "filtered"
FOLDED_UNIT = "folded"
RESIDUAL = "residual"
UNMAPPED = "unmapped"

Decision = namedtuple("Decision", "outcome folds")


class Lane:

    WORDS = 256

    def __init__(self, cfg):
        self.cfg = cfg
        self.split = cfg.lanes == 2
        self.memory = [bytearray(4 * self.WORDS), bytearray(4 * self.WORDS)]

    def read_word(self, memory, address):
        return bytearray(self.memory[memory][4 * address:4 * address + 4])

    def write_word(self, memory, address, data):
        self.memory[memory][4 * address:4 * address + 4] = data

    # Word addresses
    def swd_address(self, nibble, swd):
        if self.split:
            return (nibble & 1) << 7 | swd // 4
        return swd // 4

    def csl_address(self, nibble, csl):
        if self.split:
            return (nibble & 1) << 7 | csl // 4
        return csl // 4

    def stripe_address(self, nibble, stripe):
        if self.split:
            return (nibble & 1) << 7 | (96 + stripe // 2)
        return 192 + stripe // 2

    # Count readers for inspection
    def swd_count(self, nibble, swd):
        return self.read_word(0, self.swd_address(nibble, swd))[swd % 4]

    def csl_count(self, nibble, csl):
        return self.read_word(1, self.csl_address(nibble, csl))[csl % 4]

    def side_counts(self, nibble, stripe):
        data = self.read_word(1, self.stripe_address(nibble, stripe))
        low = 2 * (stripe % 2)
        return data[low], data[low + 1]

    def decide(self, nibble, place, room):
        cfg = self.cfg
        n = place.count

        swd_address = self.swd_address(nibble, place.swd)
        csl_address = self.csl_address(nibble, place.csl)
        stripe_address = self.stripe_address(nibble, place.stripe)
        swd_word = self.read_word(0, swd_address)
        csl_word = self.read_word(1, csl_address)
        stripe_word = self.read_word(1, stripe_address)

        swd_byte = place.swd % 4
        csl_byte = place.csl % 4
        own_byte = 2 * (place.stripe % 2) + place.side
        other_byte = 2 * (place.stripe % 2) + 1 - place.side
        s = swd_word[swd_byte]
        k = csl_word[csl_byte]
        a = stripe_word[own_byte]
        o = stripe_word[other_byte]

        # Under a folded unit
        if s == FOLDED or k == FOLDED or a == FOLDED or o == FOLDED:
            return Decision(FILTERED, (False, False, False))

        s_new = s + n
        k_new = k + n
        a_new = min(a + n, SIDE_LIMIT)
        swd_hit = s_new >= cfg.t_swd
        csl_hit = k_new >= cfg.t_csl
        stripe_hit = a_new >= cfg.t_adj and o >= cfg.t_adj
        hit = swd_hit or csl_hit or stripe_hit

        if hit and room:
            swd_word[swd_byte] = FOLDED if swd_hit else s_new
            csl_word[csl_byte] = FOLDED if csl_hit else k_new
            if stripe_hit:
                stripe_word[own_byte] = FOLDED
                stripe_word[other_byte] = FOLDED
            else:
                stripe_word[own_byte] = a_new
            outcome = FOLDED_UNIT
            folds = (swd_hit, csl_hit, stripe_hit)
        else:
            swd_word[swd_byte] = cfg.t_swd - 1 if swd_hit else s_new
            csl_word[csl_byte] = cfg.t_csl - 1 if csl_hit else k_new
            stripe_word[own_byte] = cfg.t_adj - 1 if stripe_hit else a_new
            outcome = RESIDUAL
            folds = (False, False, False)

        self.write_word(0, swd_address, swd_word)
        self.write_word(1, csl_address, csl_word)
        self.write_word(1, stripe_address, stripe_word)
        return Decision(outcome, folds)


# ---------------------------------------------------------------------------
# Distributor, merger and step lists
# ---------------------------------------------------------------------------

class Result:

    def __init__(self, entries, steps, counters, outputs, outcomes):
        self.entries = entries
        self.steps = steps
        self.counters = counters
        self.outputs = outputs
        self.outcomes = outcomes


class Model:

    def __init__(self, cfg):
        self.cfg = cfg
        self.lanes = [Lane(cfg) for _ in range(cfg.lanes)]
        self.counters = {name: 0 for name in COUNTER_NAMES}
        self.outcomes = {FILTERED: 0, FOLDED_UNIT: 0, RESIDUAL: 0, UNMAPPED: 0}
        self.entries = []
        self.steps = []
        self.outputs = []
        self.step_units = []
        self.step_cells = []

    def bump(self, name, amount=1):
        limit = lowmask(COUNTER_BITS[name])
        value = self.counters[name] + amount
        if name in SATURATING:
            self.counters[name] = min(value, limit)
        else:
            self.counters[name] = value & limit

    def lane_for(self, nibble):
        return self.lanes[self.cfg.lane_of(nibble)]

    def take(self, record, room=True):
        if not isinstance(record, Record):
            record = Record(record)
        if record.opcode == OPCODE_FAIL:
            output = self.take_fail(record, room)
        elif record.opcode == OPCODE_MARKER:
            output = self.take_marker(record)
        else:
            raise ValueError("illegal opcode %d in record 0x%016X" % (record.opcode, record.word))
        self.outputs.append(output)
        return output

    def take_fail(self, record, room):
        self.bump("RECORDS")
        units = []
        residual = 0
        for nibble in range(4):
            nibble_mask = field(record.mask, 4 * nibble, 4)
            if nibble_mask == 0 or not self.cfg.nibble_active(nibble):
                continue
            place = map_nibble(self.cfg, record.bank, record.row, record.column, nibble_mask)
            if not place.mapped:
                self.bump("UNMAPPED")
                self.outcomes[UNMAPPED] += 1
                residual |= nibble_mask << 4 * nibble
                continue
            nibble_room = room(nibble) if callable(room) else room
            decision = self.lane_for(nibble).decide(nibble, place, nibble_room)
            self.outcomes[decision.outcome] += 1
            if decision.outcome == FOLDED_UNIT:
                units.append(unit_entry(nibble, decision.folds, place, record.bank))
            elif decision.outcome == RESIDUAL:
                residual |= nibble_mask << 4 * nibble

        cell = None
        if residual:
            cell = cell_entry(record.bank, record.row, record.column, residual)
            self.step_cells.append(cell)
            self.bump("CELL_ENTRIES")
        self.step_units.extend(units)
        self.bump("UNIT_ENTRIES", len(units))
        return (units, cell, None)

    def take_marker(self, record):
        self.bump("MARKERS")

        # The output link is assumed to keep up, so the marker queue never
        # fills and no cell entry is lost: skipped and lost counts stay 0.
        entry = marker_entry(record.tag)
        step = self.step_units + self.step_cells + [entry]
        self.steps.append(step)
        self.entries.extend(step)
        self.step_units = []
        self.step_cells = []
        return ([], None, entry)

    def result(self):
        entries = list(self.entries)
        steps = [list(step) for step in self.steps]
        tail = self.step_units + self.step_cells
        if tail:
            entries.extend(tail)
            steps.append(list(tail))
        return Result(entries, steps, dict(self.counters), list(self.outputs), dict(self.outcomes))


def run(cfg, records, unit_room=True):
    model = Model(cfg)
    for index, record in enumerate(records):
        if callable(unit_room):
            room = lambda nibble, index=index: unit_room(index, nibble)
        else:
            room = unit_room
        model.take(record, room)
    return model.result()
