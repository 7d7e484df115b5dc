#!/usr/bin/env python3
"""Bit-exact reference model of the Khoper-EQ burst equalizer and USF detector.

Usage:
  python3 model/khoper_model.py CASE_DIR [--dump PATH]

Reads CASE_DIR/regs.hex and CASE_DIR/bursts.hex, runs the model and compares
its records with CASE_DIR/expect.hex and CASE_DIR/usf.hex. With --dump, every
burst's intermediate values (derotated training samples, taps, residuals,
offsets D and F, tap file entries, trellis samples and raw soft values, buffer words)
are written to PATH as text, one item per line.
"""

import argparse
import os
import sys

MASK20 = (1 << 20) - 1
HALF20 = 1 << 19
PM_START = 1 << 17

BURST_LEN = 156
TRAIN_FIRST = 61
GMSK_STEPS = 62
TRAIN_LEN = 26
DATA_SYMBOLS = 116
WORDS_PER_BURST = 58
BUFFER_WORDS = 4 * WORDS_PER_BURST

GMSK = 0
PSK8 = 1
MOD_NAME = {GMSK: "gmsk", PSK8: "8psk"}
TAIL_8PSK = 0


# number formats

def sat(x, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return max(low, min(high, x))


def usat(x, width):
    return max(0, min((1 << width) - 1, x))


def round_shift(x, shift):
    if shift == 0:
        return x
    return (x + (1 << (shift - 1))) >> shift


def signed(x, width):
    x &= (1 << width) - 1
    if x >= 1 << (width - 1):
        x -= 1 << width
    return x


def better(a, b):
    return ((a - b) & MASK20) >= HALF20


# rotation constants

def _rotation_tables():
    quarter = [1024, 946, 724, 392, 0]
    cos = [0] * 16
    sin = [0] * 16
    for p in range(5):
        cos[p] = quarter[p]
        sin[p] = quarter[4 - p]
    for p in range(5, 9):
        cos[p] = -cos[8 - p]
        sin[p] = sin[8 - p]
    for p in range(9, 16):
        cos[p] = -cos[p - 8]
        sin[p] = -sin[p - 8]
    return cos, sin


COS, SIN = _rotation_tables()


def phase_index(mod, n):
    if mod == GMSK:
        return (4 * n) % 16
    return (3 * n) % 16


def derotate(sample, p):
    r_i, r_q = sample
    y_i = sat((r_i * COS[p] + r_q * SIN[p] + 512) >> 10, 12)
    y_q = sat((r_q * COS[p] - r_i * SIN[p] + 512) >> 10, 12)
    return y_i, y_q


def derotate_burst(samples, mod):
    return [derotate(samples[n], phase_index(mod, n)) for n in range(BURST_LEN)]


# symbols and bits

def gray(m):
    return m ^ (m >> 1)


def symbol_label(m):
    return gray((m + 3) % 8) ^ 0b101


def symbol_bits(m):
    label = symbol_label(m)
    return [(label >> 2) & 1, (label >> 1) & 1, label & 1]


def symbol_from_bits(bits):
    g = ((bits[0] << 2) | (bits[1] << 1) | bits[2]) ^ 0b101
    return ((g ^ (g >> 1) ^ (g >> 2)) - 3) % 8


def training_bits(tsc):
    return [(tsc >> i) & 1 for i in range(TRAIN_LEN)]


def training_symbols(tsc):
    return [1 - 2 * b for b in training_bits(tsc)]


# channel estimation

def estimate(y, tsc):
    t = training_symbols(tsc)
    taps = []
    for k in range(5):
        acc_i = 0
        acc_q = 0
        for m in range(16):
            acc_i += t[5 + m] * y[66 + k + m][0]
            acc_q += t[5 + m] * y[66 + k + m][1]
        taps.append((sat((acc_i + 8) >> 4, 12), sat((acc_q + 8) >> 4, 12)))
    return taps


def residual(y, taps, tsc):
    t = training_symbols(tsc)
    energy = 0
    for n in range(TRAIN_FIRST, TRAIN_FIRST + TRAIN_LEN):
        e_i = 0
        e_q = 0
        for k in range(min(4, n - TRAIN_FIRST) + 1):
            e_i += taps[k][0] * t[n - TRAIN_FIRST - k]
            e_q += taps[k][1] * t[n - TRAIN_FIRST - k]
        d_i = sat(y[n][0] - e_i, 12)
        d_q = sat(y[n][1] - e_q, 12)
        energy += d_i * d_i + d_q * d_q
    assert energy < 1 << 28
    return energy


def classify(resid_gmsk, resid_8psk):
    return PSK8 if resid_8psk < resid_gmsk else GMSK


def weak_leading_taps(taps, order):
    energies = [hi * hi + hq * hq for hi, hq in taps]
    peak = max(energies)
    offset = 0
    for k in order:
        if 16 * energies[k] < peak:
            offset += 1
        else:
            break
    return offset


def backward_offset(taps):
    return weak_leading_taps(taps, (4, 3, 2, 1))


def forward_offset(taps):
    return weak_leading_taps(taps, (0, 1, 2, 3))


def half_taps(taps, mod, forward, offset):
    if mod == GMSK:
        return list(taps) if forward else [taps[4 - k] for k in range(5)]
    if forward:
        return [taps[k + offset] if k <= 4 - offset else (0, 0) for k in range(5)]
    return [taps[4 - k - offset] if k <= 4 - offset else (0, 0) for k in range(5)]


# tap file entries

def tap_file_gmsk(c):
    entries = []
    for b in range(32):
        acc_i = 0
        acc_q = 0
        for k in range(5):
            s = -1 if (b >> k) & 1 else 1
            acc_i += s * c[k][0]
            acc_q += s * c[k][1]
        entries.append((sat((acc_i + 2) >> 2, 10), sat((acc_q + 2) >> 2, 10)))
    return entries


def tap_file_8psk(c):
    entries = []
    for k in range(5):
        for m in range(4):
            cos = COS[2 * m]
            sin = SIN[2 * m]
            t_i = sat((c[k][0] * cos - c[k][1] * sin + 2048) >> 12, 10)
            t_q = sat((c[k][0] * sin + c[k][1] * cos + 2048) >> 12, 10)
            entries.append((t_i, t_q))
    entries += [(0, 0)] * 12
    return entries


def tap_file_word(entry):
    return (entry[0] & 0x3FF) | ((entry[1] & 0x3FF) << 10)


def psk_table(tap_file):
    table = []
    for k in range(5):
        row = [tap_file[4 * k + m] for m in range(4)]
        row += [(-i, -q) for i, q in row]
        table.append(row)
    return table


# trellis

def trellis_sample(y):
    return sat((y[0] + 2) >> 2, 10), sat((y[1] + 2) >> 2, 10)


def step_sample_index(forward, j, offset):
    if forward:
        return 87 + j + offset
    return 64 - j - offset


def branch_metric(rho, expected, bm_shift):
    d_i = sat(rho[0] - expected[0], 11)
    d_q = sat(rho[1] - expected[1], 11)
    return usat(round_shift(d_i * d_i + d_q * d_q, bm_shift), 16)


def best_of(totals):
    best = None
    for total in totals:
        if best is None or better(total, best):
            best = total
    return best


def check_spread(totals, stats):
    best = best_of(totals)
    for total in totals:
        spread = (total - best) & MASK20
        assert spread < HALF20, "path metric spread reached 2^19"
        stats["max_spread"] = max(stats["max_spread"], spread)


def soft_value(m1, m0):
    return signed(m1 - m0, 20)


class HalfResult:
    def __init__(self):
        self.raw = {}
        self.steps = []


def new_stats():
    return {"max_spread": 0, "wraps": 0, "bm_saturated": 0, "branches": 0}


def gmsk_tail_mask(j):
    """Bits of branch b that hold a tail symbol (u_58 to u_60) at step j."""
    mask = 0
    for k in range(5):
        if 58 <= j - k <= 60:
            mask |= 1 << k
    return mask


def run_half_gmsk(rho, tap_file, history, bm_shift, stats):
    """One half in GMSK: 62 steps over 16 states, raw soft values by u index."""
    result = HalfResult()
    known = 0
    for age, bit in enumerate(history):
        known |= bit << age
    pm = [PM_START] * 16
    pm[known] = 0

    for j in range(GMSK_STEPS):
        totals = []
        for b in range(32):
            bm = branch_metric(rho[j], tap_file[b], bm_shift)
            stats["branches"] += 1
            if bm == 0xFFFF:
                stats["bm_saturated"] += 1
            total = pm[b >> 1] + bm
            if total > MASK20:
                stats["wraps"] += 1
            totals.append(total & MASK20)
        check_spread(totals, stats)

        new_pm = []
        for d in range(16):
            best = totals[d]
            if better(totals[d + 16], best):
                best = totals[d + 16]
            new_pm.append(best)

        step_soft = []
        if j >= 4:
            tail_mask = gmsk_tail_mask(j)
            counted = [b for b in range(32) if b & tail_mask == 0]
            m1 = best_of(totals[b] for b in counted if b & 16)
            m0 = best_of(totals[b] for b in counted if not b & 16)
            result.raw[j - 4] = soft_value(m1, m0)
            step_soft.append((j - 4, result.raw[j - 4]))
        result.steps.append((j, rho[j], step_soft))
        pm = new_pm

    return result


def run_half_8psk(rho, tap_file, history, bm_shift, stats):
    """One half in 8PSK: 59 steps over 8 states with per-state decision feedback."""
    result = HalfResult()
    table = psk_table(tap_file)

    def add(a, b):
        return a[0] + b[0], a[1] + b[1]

    pm = [PM_START] * 8
    pm[history[0]] = 0
    s1 = [history[1]] * 8
    s2 = [history[2]] * 8
    start_h = add(add(table[2][history[1]], table[3][history[2]]), table[4][history[3]])
    f_term = [add(table[1][p], start_h) for p in range(8)]

    for j in range(59):
        totals = [[0] * 8 for _ in range(8)]
        for d in range(8):
            for p in range(8):
                expected = add(table[0][d], f_term[p])
                bm = branch_metric(rho[j], expected, bm_shift)
                stats["branches"] += 1
                if bm == 0xFFFF:
                    stats["bm_saturated"] += 1
                total = pm[p] + bm
                if total > MASK20:
                    stats["wraps"] += 1
                totals[d][p] = total & MASK20
        check_spread([totals[d][p] for d in range(8) for p in range(8)], stats)

        h_term = [add(add(table[2][q], table[3][s1[q]]), table[4][s2[q]]) for q in range(8)]
        new_pm = []
        new_s1 = []
        new_s2 = []
        new_f = []
        for d in range(8):
            winner = 0
            best = totals[d][0]
            for p in range(1, 8):
                if better(totals[d][p], best):
                    best = totals[d][p]
                    winner = p
            new_pm.append(best)
            new_s1.append(winner)
            new_s2.append(s1[winner])
            new_f.append(add(table[1][d], h_term[winner]))

        step_soft = []
        if j >= 1:
            destinations = [TAIL_8PSK] if j == 58 else range(8)
            for position in range(3):
                ones = []
                zeros = []
                for d in destinations:
                    for p in range(8):
                        if symbol_bits(p)[position]:
                            ones.append(totals[d][p])
                        else:
                            zeros.append(totals[d][p])
                value = soft_value(best_of(ones), best_of(zeros))
                result.raw[3 * (j - 1) + position] = value
                step_soft.append((3 * (j - 1) + position, value))
        result.steps.append((j, rho[j], step_soft))
        pm, s1, s2, f_term = new_pm, new_s1, new_s2, new_f

    return result


# soft bits

def soft_quantise(raw, soft_shift):
    return sat(round_shift(raw, soft_shift), 5)


def burst_soft_index(mod, forward, u_bit):
    """Burst soft-bit index of the half's raw value u_bit (u index, times 3 plus bit in 8PSK)."""
    if mod == GMSK:
        return 58 + u_bit if forward else 57 - u_bit
    symbol = u_bit // 3
    position = u_bit % 3
    data = 58 + symbol if forward else 57 - symbol
    return 3 * data + position


def pack_words(soft, mod):
    count = DATA_SYMBOLS if mod == GMSK else 3 * DATA_SYMBOLS
    words = [0] * WORDS_PER_BURST
    for k in range(count):
        words[k // 6] |= (soft[k] & 0x1F) << (5 * (k % 6))
    return words


def unpack_soft(word, slot):
    return signed(word >> (5 * slot), 5)


# one burst

class BurstResult:
    pass


def equalize_burst(samples, tsc, bm_shift, soft_shift):
    res = BurstResult()
    res.stats = new_stats()
    res.derotated = {}
    res.taps = {}
    res.resid = {}
    for mod in (GMSK, PSK8):
        y = derotate_burst(samples, mod)
        res.derotated[mod] = y
        res.taps[mod] = estimate(y, tsc)
        res.resid[mod] = residual(y, res.taps[mod], tsc)
    res.mod = classify(res.resid[GMSK], res.resid[PSK8])
    taps = res.taps[res.mod]
    res.offset = backward_offset(taps) if res.mod == PSK8 else 0
    res.forward_offset = forward_offset(taps) if res.mod == PSK8 else 0

    t_bits = training_bits(tsc)
    y = res.derotated[res.mod]
    res.halves = {}
    res.raw = {}
    for forward in (False, True):
        offset = res.forward_offset if forward else res.offset
        c = half_taps(taps, res.mod, forward, offset)
        if res.mod == GMSK:
            tap_file = tap_file_gmsk(c)
            history = [t_bits[25 - a] for a in range(4)] if forward else t_bits[0:4]
            steps = GMSK_STEPS
        else:
            tap_file = tap_file_8psk(c)
            history = [4 * t_bits[25 - a] for a in range(4)] if forward else [4 * b for b in t_bits[0:4]]
            steps = 59
        indices = [step_sample_index(forward, j, offset) for j in range(steps)]
        rho = [trellis_sample(y[n]) for n in indices]
        if res.mod == GMSK:
            half = run_half_gmsk(rho, tap_file, history, bm_shift, res.stats)
        else:
            half = run_half_8psk(rho, tap_file, history, bm_shift, res.stats)
        half.tap_file = tap_file
        half.indices = indices
        half.soft_index = {u: burst_soft_index(res.mod, forward, u) for u in half.raw}
        for u, value in half.raw.items():
            res.raw[half.soft_index[u]] = value
        res.halves[forward] = half

    count = DATA_SYMBOLS if res.mod == GMSK else 3 * DATA_SYMBOLS
    assert sorted(res.raw) == list(range(count))
    res.soft = [soft_quantise(res.raw[k], soft_shift) for k in range(count)]
    res.words = pack_words(res.soft, res.mod)
    return res


# registers

REG_CTRL = 0x01
REG_TSC = 0x08
REG_USF_LEN = 0x0C
REG_USF_CW = 0x40
REG_USF_POS = (0x80, 0xC0)
CTRL_RESET = 0x00000540
USF_LEN_RESET = 0x0000240C


class Registers:
    def __init__(self):
        self.values = {REG_CTRL: CTRL_RESET, REG_USF_LEN: USF_LEN_RESET}

    def write(self, addr, data):
        self.values[addr] = data

    def read(self, addr):
        return self.values.get(addr, 0)

    @property
    def enable(self):
        return self.read(REG_CTRL) & 1

    @property
    def bm_shift(self):
        return (self.read(REG_CTRL) >> 4) & 0xF

    @property
    def soft_shift(self):
        return (self.read(REG_CTRL) >> 8) & 0xF

    def tsc(self, ts):
        return self.read(REG_TSC + ts) & 0x3FFFFFF

    def usf_len(self, family):
        length = (self.read(REG_USF_LEN) >> (8 * family)) & 0x3F
        return min(length, 36)

    def codeword(self, family, c):
        addr = REG_USF_CW + 16 * family + 2 * c
        return self.read(addr) | ((self.read(addr + 1) & 0xF) << 32)

    def usf_position(self, family, i):
        word = self.read(REG_USF_POS[family] + i)
        return (word >> 9) & 3, word & 0x1FF


# USF correlation

def family_choice(resid_gmsk_list, resid_8psk_list):
    return PSK8 if sum(resid_8psk_list) < sum(resid_gmsk_list) else GMSK


def usf_correlate(buffer, family, mods, regs):
    length = regs.usf_len(family)
    soft = []
    for i in range(length):
        bnum, index = regs.usf_position(family, i)
        if ((mods >> bnum) & 1) != family:
            soft.append(0)
            continue
        addr = WORDS_PER_BURST * bnum + index // 6
        assert addr < BUFFER_WORDS, "USF position outside the block"
        soft.append(unpack_soft(buffer[addr], index % 6))
    scores = []
    for c in range(8):
        codeword = regs.codeword(family, c)
        score = 0
        for i in range(length):
            score += -soft[i] if (codeword >> i) & 1 else soft[i]
        scores.append(score)
    usf = 0
    for c in range(1, 8):
        if scores[c] > scores[usf]:
            usf = c
    ranked = sorted(scores, reverse=True)
    margin = ranked[0] - ranked[1]
    return usf, margin, scores, soft


def usf_result_word(usf, margin, family, mods):
    assert 0 <= margin < 1 << 12
    return usf | (margin << 4) | (family << 16) | (mods << 17) | (1 << 31)


# block bookkeeping

class Equalizer:
    """Bursts in, records out: the per-timeslot block rules and the USF posting."""

    def __init__(self, regs, dump=None):
        self.regs = regs
        self.dump = dump
        self.collecting = [False] * 4
        self.expected = [0] * 4
        self.buffers = [[0] * BUFFER_WORDS for _ in range(4)]
        self.block = [None] * 4
        self.burst_records = []
        self.usf_records = []
        self.events = []
        self.results = []
        self.count = 0

    def burst(self, ts, bnum, samples):
        seq = self.count
        self.count += 1
        if not self.regs.enable:
            self.events.append((seq, ts, bnum, "ignored"))
            self._dump("burst %d ts %d bnum %d ignored" % (seq, ts, bnum))
            return None

        if bnum == 0:
            if self.collecting[ts]:
                self.events.append((seq, ts, bnum, "discard"))
                self._dump("discard ts %d by burst %d" % (ts, seq))
            self.collecting[ts] = True
            self.expected[ts] = 1
            self.block[ts] = []
        elif self.collecting[ts] and bnum == self.expected[ts]:
            self.expected[ts] = bnum + 1
        else:
            if self.collecting[ts]:
                self.events.append((seq, ts, bnum, "discard"))
                self._dump("discard ts %d by burst %d" % (ts, seq))
            self.collecting[ts] = False
            self.events.append((seq, ts, bnum, "rejected"))
            self._dump("burst %d ts %d bnum %d rejected" % (seq, ts, bnum))
            return None

        res = equalize_burst(samples, self.regs.tsc(ts), self.regs.bm_shift, self.regs.soft_shift)
        res.seq = seq
        res.ts = ts
        res.bnum = bnum
        self.results.append(res)
        base = WORDS_PER_BURST * bnum
        self.buffers[ts][base:base + WORDS_PER_BURST] = res.words
        self.block[ts].append(res)

        last_burst = ts | (bnum << 2) | (res.mod << 4) | (res.offset << 5) | (1 << 8)
        record = [(1 << 31) | last_burst, res.resid[GMSK], res.resid[PSK8], 0] + res.words
        self.burst_records.append(record)
        self.events.append((seq, ts, bnum, "equalized"))
        self._dump_burst(res)

        if bnum == 3:
            self.collecting[ts] = False
            self._post_usf(ts)
        return res

    def _post_usf(self, ts):
        bursts = self.block[ts]
        mods = 0
        for res in bursts:
            mods |= res.mod << res.bnum
        family = family_choice([r.resid[GMSK] for r in bursts], [r.resid[PSK8] for r in bursts])
        usf, margin, scores, soft = usf_correlate(self.buffers[ts], family, mods, self.regs)
        word = usf_result_word(usf, margin, family, mods)
        self.usf_records.append([(1 << 31) | ts, word])
        self.events.append((None, ts, 3, "usf"))
        self._dump("usf ts %d family %d mods %x usf %d margin %d result %08X" % (ts, family, mods, usf, margin, word))
        self._dump("usf_scores %s" % " ".join(str(s) for s in scores))
        self._dump("usf_soft %s" % " ".join(str(s) for s in soft))

    def _dump(self, line):
        if self.dump is not None:
            self.dump.write(line + "\n")

    def _dump_burst(self, res):
        if self.dump is None:
            return
        out = self._dump
        out("burst %d ts %d bnum %d equalized" % (res.seq, res.ts, res.bnum))
        for mod in (GMSK, PSK8):
            for n in range(TRAIN_FIRST, TRAIN_FIRST + TRAIN_LEN):
                y = res.derotated[mod][n]
                out("train %s %d %d %d" % (MOD_NAME[mod], n, y[0], y[1]))
        for mod in (GMSK, PSK8):
            for k, h in enumerate(res.taps[mod]):
                out("taps %s %d %d %d" % (MOD_NAME[mod], k, h[0], h[1]))
        for mod in (GMSK, PSK8):
            out("resid %s %d" % (MOD_NAME[mod], res.resid[mod]))
        out("class %s offset %d forward_offset %d" % (MOD_NAME[res.mod], res.offset, res.forward_offset))
        for forward in (False, True):
            half = res.halves[forward]
            name = "fwd" if forward else "bwd"
            for addr, entry in enumerate(half.tap_file):
                out("tapfile %s %d %05X %d %d" % (name, addr, tap_file_word(entry), entry[0], entry[1]))
            for j, rho, step_soft in half.steps:
                out("step %s %d %d %d %d" % (name, j, half.indices[j], rho[0], rho[1]))
                for u, value in step_soft:
                    out("soft %s %d %d %d" % (name, j, half.soft_index[u], value))
        base = WORDS_PER_BURST * res.bnum
        for w, word in enumerate(res.words):
            out("word %d %08X" % (base + w, word))


# vector files

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def read_regs(path):
    writes = []
    for word in read_hex(path):
        if word == 0xFFFFFFFFFF:
            return writes
        writes.append((word >> 32, word & 0xFFFFFFFF))
    raise ValueError("%s: no end marker" % path)


def read_bursts(path):
    words = read_hex(path)
    bursts = []
    pos = 0
    while True:
        header = words[pos]
        if header == 0:
            return bursts
        if not header >> 31:
            raise ValueError("%s: bad burst header %08X at word %d" % (path, header, pos))
        samples = []
        for word in words[pos + 1:pos + 1 + BURST_LEN]:
            samples.append((signed(word, 12), signed(word >> 16, 12)))
        if len(samples) != BURST_LEN:
            raise ValueError("%s: short burst at word %d" % (path, pos))
        bursts.append((header & 3, (header >> 2) & 3, samples))
        pos += 1 + BURST_LEN


def read_records(path, size):
    words = read_hex(path)
    records = []
    pos = 0
    while words[pos] != 0:
        records.append(words[pos:pos + size])
        pos += size
    if pos != len(words) - 1:
        raise ValueError("%s: data after the end marker" % path)
    return records


def run_case(case_dir, dump=None):
    regs = Registers()
    for addr, data in read_regs(os.path.join(case_dir, "regs.hex")):
        regs.write(addr, data)
    eq = Equalizer(regs, dump)
    for ts, bnum, samples in read_bursts(os.path.join(case_dir, "bursts.hex")):
        eq.burst(ts, bnum, samples)
    return eq


def compare(name, got, expected):
    errors = 0
    if len(got) != len(expected):
        print("%s: %d records, expected %d" % (name, len(got), len(expected)))
        errors += 1
    for r, (a, b) in enumerate(zip(got, expected)):
        for w, (x, y) in enumerate(zip(a, b)):
            if x != y:
                if errors < 10:
                    print("%s: record %d word %d is %08X, expected %08X" % (name, r, w, x, y))
                errors += 1
    return errors


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("case_dir")
    parser.add_argument("--dump", metavar="PATH", help="write the debug dump to PATH")
    args = parser.parse_args()

    tests = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests")
    if args.dump and os.path.abspath(args.dump).startswith(tests + os.sep):
        parser.error("the dump must not be written into tests/")
    dump = open(args.dump, "w") if args.dump else None
    eq = run_case(args.case_dir, dump)
    if dump:
        dump.close()

    errors = compare("expect.hex", eq.burst_records, read_records(os.path.join(args.case_dir, "expect.hex"), 62))
    errors += compare("usf.hex", eq.usf_records, read_records(os.path.join(args.case_dir, "usf.hex"), 2))
    print("%s: %d bursts equalized, %d USF results, %d mismatches"
          % (args.case_dir, len(eq.burst_records), len(eq.usf_records), errors))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
