#!/usr/bin/env python3
"""Test-vector generator for the Khoper-EQ testbench.

Usage:
  python3 model/gen_cases.py                 write every case under tests/cases/
  python3 model/gen_cases.py --case NAME     write one case
  python3 model/gen_cases.py --check        run the model's self-checks
  python3 model/gen_cases.py --out DIR      write the cases under DIR instead

The output is byte-identical on every run: all randomness comes from fixed seeds.
"""

import argparse
import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import khoper_model as km  # noqa: E402

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# GSM training sequences, first character is the training bit of symbol 61
TSC_TEXT = [
    "00100101110000100010010111",
    "00101101110111100010110111",
    "01000011101110100100001110",
    "01000111101101000100011110",
    "00011010111001000001101011",
    "01001110101100000100111010",
    "10100111110110001010011111",
    "11101111000100101110111100",
]


def tsc_value(text):
    return sum(int(ch) << i for i, ch in enumerate(text))


TSC = [tsc_value(text) for text in TSC_TEXT]

# channel energy as the front end's gain control leaves it, in sample units
RMS = 650.0
SAMPLE_MAX = 2047


# USF codeword tables, our own, built from the [7,3] simplex code

def _simplex(info):
    a, b, c = (info >> 2) & 1, (info >> 1) & 1, info & 1
    return [a, b, c, a ^ b, a ^ c, b ^ c, a ^ b ^ c]


def _bits_to_int(bits):
    return sum(bit << i for i, bit in enumerate(bits))


def _codebook_gmsk():
    book = []
    for info in range(8):
        a, b, c = (info >> 2) & 1, (info >> 1) & 1, info & 1
        bits = _simplex(info) + [a, b, c, a ^ b, b ^ c]
        book.append(_bits_to_int(bits) ^ 0x6B5)
    return book


def _codebook_8psk():
    orders = [
        [0, 1, 2, 3, 4, 5, 6],
        [3, 6, 0, 5, 1, 4, 2],
        [5, 2, 4, 0, 6, 3, 1],
        [6, 4, 1, 2, 5, 0, 3],
        [2, 0, 5, 6, 3, 1, 4],
    ]
    book = []
    for info in range(8):
        simplex = _simplex(info)
        bits = []
        for order in orders:
            bits += [simplex[i] for i in order]
        bits.append((info >> 2) & 1)
        book.append(_bits_to_int(bits) ^ 0x9C35A6E1D)
    return book


# Each table is XORed with a constant, which keeps its distances and avoids an all-zero codeword.
CODEBOOK = {km.GMSK: _codebook_gmsk(), km.PSK8: _codebook_8psk()}
CODE_LENGTH = {km.GMSK: 12, km.PSK8: 36}


def min_distance(book):
    return min(bin(a ^ b).count("1") for i, a in enumerate(book) for b in book[i + 1:])


# USF bit i of a family sits in burst i // (length / 4) at these soft-bit indices
USF_INDEX = {
    km.GMSK: [
        [0, 41, 115],
        [17, 57, 58],
        [9, 76, 104],
        [33, 88, 114],
    ],
    km.PSK8: [
        [0, 40, 95, 130, 171, 175, 220, 300, 347],
        [2, 61, 110, 150, 173, 174, 240, 290, 345],
        [5, 33, 77, 160, 172, 200, 251, 310, 346],
        [1, 50, 120, 166, 176, 210, 265, 330, 344],
    ],
}


def usf_positions(family):
    positions = []
    for bnum, indices in enumerate(USF_INDEX[family]):
        for index in indices:
            positions.append((bnum, index))
    return positions


# channels

def gauss(rng):
    u1 = 1.0 - rng.random()
    u2 = rng.random()
    return math.sqrt(-2.0 * math.log(u1)) * math.cos(2.0 * math.pi * u2)


def random_phase(rng):
    return cmath.exp(2j * math.pi * rng.random())


# single paths and a weak echo, at a fixed amplitude and one random phase
PATH_AMPLITUDE = 900.0
PATH_PROFILES = {
    "path0": (1.0, 0.0, 0.0, 0.0, 0.0),
    "echo": (1.0, 0.3, 0.0, 0.0, 0.0),
    "path1": (0.0, 1.0, 0.0, 0.0, 0.0),
    "path2": (0.0, 0.0, 1.0, 0.0, 0.0),
    "path3": (0.0, 0.0, 0.0, 1.0, 0.0),
    "path4": (0.0, 0.0, 0.0, 0.0, 1.0),
}


def make_channel(rng, kind):
    if kind == "tu":
        powers = [1.0, 0.5, 0.25, 0.12, 0.06]
        taps = [math.sqrt(p / 2) * complex(gauss(rng), gauss(rng)) for p in powers]
    elif kind == "even":
        taps = [a * random_phase(rng) for a in (1.0, 0.95, 0.9, 0.85, 0.8)]
    elif kind == "mid":
        taps = [a * random_phase(rng) for a in (0.15, 1.0, 0.85, 0.22, 0.1)]
    elif kind == "flat":
        taps = [1.0, 0.0, 0.0, 0.0, 0.0]
    elif kind == "late":
        taps = [a * random_phase(rng) for a in (0.2, 0.3, 0.5, 0.8, 1.0)]
    elif kind in PATH_PROFILES:
        phase = random_phase(rng)
        return [PATH_AMPLITUDE * a * phase if a else 0j for a in PATH_PROFILES[kind]]
    else:
        raise ValueError(kind)
    scale = RMS / math.sqrt(sum(abs(h) ** 2 for h in taps))
    return [h * scale for h in taps]


# transmitter

# 8PSK bits in transmission order to the symbol parameter l of exp(j 2 pi l / 8),
# as GSM/EDGE Modulation (8PSK modulation, symbol mapping) gives them
PSK8_SYMBOL = {
    (1, 1, 1): 0, (0, 1, 1): 1, (0, 1, 0): 2, (0, 0, 0): 3,
    (0, 0, 1): 4, (1, 0, 1): 5, (1, 0, 0): 6, (1, 1, 0): 7,
}
GMSK_TAIL = [0, 0, 0]
PSK8_TAIL = [1, 1, 1] * 3


def psk8_symbols(bits):
    return [PSK8_SYMBOL[tuple(bits[i:i + 3])] for i in range(0, len(bits), 3)]


def tx_symbols(mod, data_bits, tsc):
    """Complex symbols x[0..155] of a burst, rotation included."""
    t_bits = km.training_bits(tsc)
    x = [0j] * km.BURST_LEN
    if mod == km.GMSK:
        bits = GMSK_TAIL + data_bits[:58] + t_bits + data_bits[58:] + GMSK_TAIL

        # Differential encoding, then a quarter turn a bit. The bit ahead of the burst is
        # taken as 0 and the start phase as -pi/2, so that x[n] = (1 - 2 d[n]) j^n.
        previous = 0
        quarter = 3
        for n, bit in enumerate(bits):
            quarter = (quarter + 1 - 2 * (bit ^ previous)) % 4
            previous = bit
            x[n] = 1j ** quarter
    else:
        symbols = psk8_symbols(PSK8_TAIL + data_bits[:174])
        symbols += [4 * b for b in t_bits]
        symbols += psk8_symbols(data_bits[174:] + PSK8_TAIL)
        for n, m in enumerate(symbols):
            x[n] = cmath.exp(2j * math.pi * m / 8) * cmath.exp(3j * math.pi * n / 8)
    return x


def channel_samples(rng, x, taps, snr_db):
    energy = sum(abs(h) ** 2 for h in taps)
    sigma = 0.0 if snr_db is None else math.sqrt(energy / 10 ** (snr_db / 10) / 2)
    samples = []
    clipped = 0
    for n in range(km.BURST_LEN):
        r = sum(taps[k] * x[n - k] for k in range(5) if n - k >= 0)
        if sigma:
            r += complex(sigma * gauss(rng), sigma * gauss(rng))
        pair = []
        for value in (r.real, r.imag):
            q = int(math.floor(value + 0.5))
            if abs(q) > SAMPLE_MAX:
                clipped += 1
                q = max(-SAMPLE_MAX - 1, min(SAMPLE_MAX, q))
            pair.append(q)
        samples.append(tuple(pair))
    return samples, clipped


class BurstSpec:
    def __init__(self, ts, bnum, mod, channel, snr_db, usf):
        self.ts = ts
        self.bnum = bnum
        self.mod = mod
        self.channel = channel
        self.snr_db = snr_db
        self.usf = usf


def build_burst(spec, tsc, seed):
    rng = random.Random(seed)
    count = 116 if spec.mod == km.GMSK else 348
    data_bits = [rng.getrandbits(1) for _ in range(count)]
    if spec.usf is not None:
        codeword = CODEBOOK[spec.mod][spec.usf]
        for i, (bnum, index) in enumerate(usf_positions(spec.mod)):
            if bnum == spec.bnum:
                data_bits[index] = (codeword >> i) & 1
    taps = make_channel(rng, spec.channel)
    x = tx_symbols(spec.mod, data_bits, tsc)
    samples, clipped = channel_samples(rng, x, taps, spec.snr_db)
    return data_bits, taps, samples, clipped


# registers

def register_writes(bm_shift, soft_shift, tscs):
    writes = []
    for ts in range(4):
        writes.append((km.REG_TSC + ts, tscs[ts]))
    writes.append((km.REG_USF_LEN, CODE_LENGTH[km.GMSK] | (CODE_LENGTH[km.PSK8] << 8)))
    for family in (km.GMSK, km.PSK8):
        for c, codeword in enumerate(CODEBOOK[family]):
            addr = km.REG_USF_CW + 16 * family + 2 * c
            writes.append((addr, codeword & 0xFFFFFFFF))
            writes.append((addr + 1, codeword >> 32))
    for family in (km.GMSK, km.PSK8):
        for i, (bnum, index) in enumerate(usf_positions(family)):
            writes.append((km.REG_USF_POS[family] + i, (bnum << 9) | index))
    writes.append((km.REG_CTRL, 1 | (bm_shift << 4) | (soft_shift << 8)))
    return writes


# cases

def block(ts, mod, usf, channels, snr_db, mods=None):
    mods = mods or [mod] * 4
    return [BurstSpec(ts, b, mods[b], channels[b], snr_db, usf) for b in range(4)]


def interleave(blocks):
    order = []
    for bnum in range(4):
        for blk in blocks:
            order.append(blk[bnum])
    return order


def case_gmsk():
    blocks = [
        block(0, km.GMSK, 5, ["tu"] * 4, 12.0),
        block(1, km.GMSK, 2, ["tu"] * 4, 14.0),
        block(2, km.GMSK, 7, ["tu", "even", "tu", "tu"], 16.0),
        block(3, km.GMSK, 0, ["tu"] * 4, 12.0),
    ]
    return interleave(blocks)


def case_8psk():
    blocks = [
        block(0, km.PSK8, 3, ["tu"] * 4, 22.0),
        block(1, km.PSK8, 6, ["tu"] * 4, 24.0),
        block(2, km.PSK8, 1, ["tu"] * 4, 26.0),
        block(3, km.PSK8, 4, ["tu", "tu", "flat", "tu"], 22.0),
    ]
    return interleave(blocks)


def case_channels():
    blocks = [
        block(0, km.PSK8, 2, ["even", "even", "late", "even"], 26.0),
        block(1, km.PSK8, 5, ["flat", "flat", "mid", "flat"], 26.0),
        block(2, km.PSK8, 6, ["mid", "even", "mid", "late"], 28.0,
              mods=[km.PSK8, km.PSK8, km.GMSK, km.PSK8]),
        block(3, km.GMSK, 1, ["even", "mid", "flat", "late"], 16.0,
              mods=[km.GMSK, km.PSK8, km.GMSK, km.GMSK]),
    ]
    return interleave(blocks)


def case_block_rules():
    ts = 2
    specs = []
    for bnum in (1, 2, 3):
        specs.append(BurstSpec(ts, bnum, km.GMSK, "tu", 14.0, None))
    for bnum in (0, 1, 2):
        specs.append(BurstSpec(ts, bnum, km.PSK8, "tu", 24.0, 3))
    for bnum in (1, 2, 3):
        specs.append(BurstSpec(ts, bnum, km.PSK8, "tu", 24.0, 4))
    for bnum in (0, 1, 1, 2, 3):
        specs.append(BurstSpec(ts, bnum, km.GMSK, "tu", 14.0, 6))
    specs.append(BurstSpec(ts, 0, km.GMSK, "tu", 14.0, 7))
    for bnum in (0, 1, 2, 3):
        specs.append(BurstSpec(ts, bnum, km.PSK8, "tu", 24.0, 1))
    return specs


def case_workload():
    first = []
    second = []
    for ts in range(4):
        mod_a = km.GMSK if ts % 2 == 0 else km.PSK8
        mod_b = km.PSK8 if ts % 2 == 0 else km.GMSK
        snr_a = 14.0 if mod_a == km.GMSK else 24.0
        snr_b = 14.0 if mod_b == km.GMSK else 24.0
        first.append(block(ts, mod_a, (3 * ts + 1) % 8, ["tu"] * 4, snr_a))
        second.append(block(ts, mod_b, (5 * ts + 2) % 8, ["tu"] * 4, snr_b))
    return interleave(first) + interleave(second)


def case_mapping():
    blocks = [
        block(0, km.PSK8, 3, ["path0", "echo", "path0", "echo"], None),
        block(2, km.GMSK, 6, ["path0", "echo", "path0", "echo"], None),
    ]
    return interleave(blocks)


def case_late_paths():
    blocks = [
        block(1, km.PSK8, 4, ["path2"] * 4, None),
        block(3, km.PSK8, 1, ["path3"] * 4, None),
        block(0, km.PSK8, 7, ["path0", "path1", "path4", "path0"], None),
    ]
    return interleave(blocks)


# name, builder, BM_SHIFT, SOFT_SHIFT, whether SOFT_SHIFT is chosen from the soft values, description
CASES = [
    ("gmsk", case_gmsk, 4, 11, True, "One GMSK block on each timeslot, bursts interleaved by timeslot."),
    ("8psk", case_8psk, 0, 10, True, "One 8PSK block on each timeslot, bursts interleaved by timeslot."),
    ("channels", case_channels, 2, 11, True,
     "Channels with large taps 1 to 4, a flat channel in 8PSK (offset D of 4), energy in h[1] and h[2], "
     "and blocks with one burst of the other modulation."),
    ("block_rules", case_block_rules, 3, 12, True,
     "Block bookkeeping on timeslot 2: a block starting at burst 1, lost bursts, "
     "a repeated burst number, a repeated burst 0 and a complete block."),
    ("workload", case_workload, 2, 11, True, "Two blocks on every timeslot, modulation alternating by block."),
    ("mapping", case_mapping, 4, 5, False,
     "Noiseless 8PSK block on timeslot 0 and GMSK block on timeslot 2, amplitude 900, channel (1, 0, 0, 0, 0) "
     "for bursts 0 and 2 and (1, 0.3, 0, 0, 0) for bursts 1 and 3, random phase. Every soft bit must have "
     "the sign of its sent bit."),
    ("late_paths", case_late_paths, 4, 5, False,
     "Noiseless 8PSK blocks, amplitude 900, random phase, a single path at h[2] on timeslot 1 (offset F "
     "of 2) and at h[3] on timeslot 3 (F of 3), and h[0], h[1], h[4] and h[0] on timeslot 0. Every soft "
     "bit must have the sign of its sent bit."),
]


# case writer

def choose_soft_shift(raw_values, limit=0.15):
    best_shift = 15
    best_count = -1
    for shift in range(16):
        soft = [km.soft_quantise(v, shift) for v in raw_values]
        saturated = sum(1 for v in soft if v in (-16, 15))
        useful = sum(1 for v in soft if v not in (-16, 0, 15))
        if saturated <= limit * len(soft) and useful > best_count:
            best_shift = shift
            best_count = useful
    return best_shift


def run_model(writes, bursts):
    regs = km.Registers()
    for addr, data in writes:
        regs.write(addr, data)
    eq = km.Equalizer(regs)
    for spec, (_, _, samples, _) in bursts:
        eq.burst(spec.ts, spec.bnum, samples)
    return eq


def hard_errors(res, data_bits):
    errors = 0
    erasures = 0
    for k, soft in enumerate(res.soft):
        if soft == 0:
            erasures += 1
        elif (soft < 0) != bool(data_bits[k]):
            errors += 1
    return errors, erasures


def generate_case(index, name, builder, bm_shift, default_soft_shift, choose_shift, description):
    specs = builder()
    tscs = [TSC[(2 * index + ts) % 8] for ts in range(4)]
    tsc_names = ["TSC%d" % ((2 * index + ts) % 8) for ts in range(4)]
    bursts = []
    for number, spec in enumerate(specs):
        seed = 1000003 * (index + 1) + 7919 * number
        bursts.append((spec, build_burst(spec, tscs[spec.ts], seed)))
        if bursts[-1][1][3]:
            raise RuntimeError("%s: burst %d clips" % (name, number))

    soft_shift = default_soft_shift
    if choose_shift:
        probe = run_model(register_writes(bm_shift, default_soft_shift, tscs), bursts)
        raw_values = [v for res in probe.results for v in res.raw.values()]
        soft_shift = choose_soft_shift(raw_values)
    writes = register_writes(bm_shift, soft_shift, tscs)
    eq = run_model(writes, bursts)
    return specs, tscs, tsc_names, bursts, writes, eq, bm_shift, soft_shift, description


def hex_lines(words, digits):
    return "".join("%0*X\n" % (digits, w) for w in words)


def write_case(out_dir, name, generated):
    specs, tscs, tsc_names, bursts, writes, eq, bm_shift, soft_shift, description = generated
    folder = os.path.join(out_dir, name)
    os.makedirs(folder, exist_ok=True)

    reg_words = [(addr << 32) | data for addr, data in writes] + [0xFFFFFFFFFF]
    with open(os.path.join(folder, "regs.hex"), "w") as handle:
        handle.write(hex_lines(reg_words, 10))

    burst_words = []
    for spec, (_, _, samples, _) in bursts:
        burst_words.append((1 << 31) | (spec.bnum << 2) | spec.ts)
        for s_i, s_q in samples:
            burst_words.append(((s_q & 0xFFF) << 16) | (s_i & 0xFFF))
    burst_words.append(0)
    with open(os.path.join(folder, "bursts.hex"), "w") as handle:
        handle.write(hex_lines(burst_words, 8))

    with open(os.path.join(folder, "expect.hex"), "w") as handle:
        handle.write(hex_lines([w for rec in eq.burst_records for w in rec] + [0], 8))
    with open(os.path.join(folder, "usf.hex"), "w") as handle:
        handle.write(hex_lines([w for rec in eq.usf_records for w in rec] + [0], 8))
    with open(os.path.join(folder, "sent.hex"), "w") as handle:
        handle.write(hex_lines(sent_words(bursts, eq), 8))

    with open(os.path.join(folder, "info.txt"), "w") as handle:
        handle.write(info_text(name, generated))
    return folder


def sent_words(bursts, eq):
    """Per equalized burst its expect.hex header and its sent bits packed as its soft bits."""
    words = []
    for res, record in zip(eq.results, eq.burst_records):
        spec, (data_bits, _, _, _) = bursts[res.seq]
        words.append(record[0])
        words += km.pack_words(data_bits, spec.mod)
    return words + [0]


def info_text(name, generated):
    specs, tscs, tsc_names, bursts, writes, eq, bm_shift, soft_shift, description = generated
    lines = []
    out = lines.append
    out("Case %s" % name)
    out("")
    out(description)
    out("")
    ctrl = [d for a, d in writes if a == km.REG_CTRL][0]
    out("CTRL 0x%08X (ENABLE 1, BM_SHIFT %d, SOFT_SHIFT %d)" % (ctrl, bm_shift, soft_shift))
    out("Training sequences: %s" % ", ".join("ts%d %s" % (ts, tsc_names[ts]) for ts in range(4)))
    out("USF codewords: GMSK family 12 bits (minimum distance %d), 8PSK family 36 bits (minimum distance %d)"
        % (min_distance(CODEBOOK[km.GMSK]), min_distance(CODEBOOK[km.PSK8])))
    out("")
    out("Bursts in file order (SNR is Es/N0 over the channel's energy, taps in sample units):")
    out("%4s %2s %4s %4s %-7s %5s %-5s %-4s %1s %1s %10s %10s %6s %s"
        % ("seq", "ts", "bnum", "sent", "channel", "snr", "state", "got", "D", "F", "resid_gmsk", "resid_8psk",
           "errors", "taps"))
    results = {res.seq: res for res in eq.results}
    events = {}
    for seq, ts, bnum, what in eq.events:
        if seq is not None and what in ("equalized", "rejected"):
            events[seq] = what
    total_clipped = 0
    for seq, (spec, (data_bits, taps, samples, clipped)) in enumerate(bursts):
        total_clipped += clipped
        tap_text = " ".join("%+.0f%+.0fj" % (h.real, h.imag) for h in taps)
        snr = "inf" if spec.snr_db is None else "%.0f" % spec.snr_db
        res = results.get(seq)
        if res is None:
            out("%4d %2d %4d %4s %-7s %5s %-5s %-4s %1s %1s %10s %10s %6s %s"
                % (seq, spec.ts, spec.bnum, km.MOD_NAME[spec.mod], spec.channel, snr, events[seq][:5],
                   "-", "-", "-", "-", "-", "-", tap_text))
            continue
        if res.mod == spec.mod:
            errors, erasures = hard_errors(res, data_bits)
            error_text = "%d/%d" % (errors, erasures)
        else:
            error_text = "n/a"
        out("%4d %2d %4d %4s %-7s %5s %-5s %-4s %1d %1d %10d %10d %6s %s"
            % (seq, spec.ts, spec.bnum, km.MOD_NAME[spec.mod], spec.channel, snr, "eq", km.MOD_NAME[res.mod],
               res.offset, res.forward_offset, res.resid[km.GMSK], res.resid[km.PSK8], error_text, tap_text))
    out("")
    out("The errors column gives hard-decision bit errors and zero soft bits (erasures) against the sent bits.")
    out("Samples clipped to 12 bits: %d" % total_clipped)
    out("")

    out("USF results in posting order:")
    sent = [specs[res.seq].usf for res in eq.results if res.bnum == 3]
    for usf, (ts_word, result) in zip(sent, eq.usf_records):
        family = (result >> 16) & 1
        out("  ts %d: USF_RESULT 0x%08X, family %s, MODS %X, USF %d (sent %d), margin %d"
            % (ts_word & 3, result, km.MOD_NAME[family], (result >> 17) & 0xF, result & 7, usf,
               (result >> 4) & 0xFFF))
    if not eq.usf_records:
        out("  none")
    out("")

    soft = [s for res in eq.results for s in res.soft]
    out("Soft-bit histogram over %d soft bits of all equalized bursts:" % len(soft))
    for value in range(-16, 16):
        count = soft.count(value)
        out("  %3d %5d %s" % (value, count, "#" * ((count * 60 + len(soft) - 1) // len(soft))))
    saturated = soft.count(-16) + soft.count(15)
    out("Saturated: %d of %d (%.1f%%)" % (saturated, len(soft), 100.0 * saturated / len(soft)))
    out("")
    stats = km.new_stats()
    for res in eq.results:
        for key in ("wraps", "bm_saturated", "branches"):
            stats[key] += res.stats[key]
        stats["max_spread"] = max(stats["max_spread"], res.stats["max_spread"])
    out("Branch metrics saturated at 65535: %d of %d" % (stats["bm_saturated"], stats["branches"]))
    out("Branch totals that wrapped past 2^20: %d" % stats["wraps"])
    out("Largest spread of a step's branch totals: %d (limit 524288)" % stats["max_spread"])
    return "\n".join(lines) + "\n"


README = """\
Test vectors
============

The files below this folder are generated by ``model/gen_cases.py`` from the
reference model, with fixed seeds, so a rerun gives the same bytes. They must
not be edited by hand. From the repository root, this command regenerates
them::

    python3 model/gen_cases.py

and ``python3 model/gen_cases.py --check`` runs the model's self-checks, which
include a comparison of these files with a fresh run.

Each case folder holds five ``$readmemh`` files with one hex word a line, and
an ``info.txt`` that lists the bursts, channels, noise levels, classifications,
offsets, bit errors, posted USFs and a histogram of the soft bits.

=========== =================================================================
file        content
=========== =================================================================
regs.hex    40-bit words {addr[7:0], data[31:0]}, the register writes made
            after reset and before the first burst, ended by FFFFFFFFFF
bursts.hex  per burst a header {1, 27'b0, bnum[1:0], ts[1:0]} and 156
            samples {4'b0, Q[11:0], 4'b0, I[11:0]}, in sending order,
            ended by 00000000
expect.hex  per equalized burst, in the order of its st_burst_done, 62
            words: {1, 22'b0, LAST_BURST[8:0]}, RESID_GMSK, RESID_8PSK, 0,
            and the burst's 58 soft-bit words, ended by 00000000
usf.hex     per completed block, in posting order, {1, 29'b0, ts[1:0]} and
            the USF_RESULT value, ended by 00000000
sent.hex    per equalized burst, in the order of expect.hex, 59 words: the
            same header as expect.hex and the burst's sent data bits in 58
            words packed as its soft bits, so that word w, slot s holds
            5'b00000 for a sent 0 and 5'b00001 for a sent 1, ended by
            00000000
=========== =================================================================

Bursts that the block rules reject have no record in expect.hex or sent.hex.
In a GMSK burst only the first 116 slots (words 0 to 19) hold sent bits, as
for its soft bits, and the other slots are zero. Bit 4 of the header (the
modulation in LAST_BURST) tells the two apart.

=========== =================================================================
case        content
=========== =================================================================
"""


def write_readme(out_dir):
    text = README
    for name, _, _, _, _, description in CASES:
        words = description.split()
        line = ""
        first = True
        for word in words:
            if len(line) + len(word) + 1 > 65:
                text += "%-11s %s\n" % (name if first else "", line)
                first = False
                line = word
            else:
                line = word if not line else line + " " + word
        text += "%-11s %s\n" % (name if first else "", line)
    text += "=" * 11 + " " + "=" * 65 + "\n"
    with open(os.path.join(out_dir, "README.rst"), "w") as handle:
        handle.write(text)


# self-checks

_case_runs = {}


def case_run(folder):
    if folder not in _case_runs:
        _case_runs[folder] = km.run_case(folder)
    return _case_runs[folder]


def single_bank_gmsk(rho, tap_file, history, bm_shift):
    """GMSK half whose path metrics are updated in place, destination by destination."""
    known = sum(bit << age for age, bit in enumerate(history))
    pm = [km.PM_START] * 16
    pm[known] = 0
    raw = {}
    for j in range(km.GMSK_STEPS):
        totals = [0] * 32
        for d in range(16):
            for b in (d, d + 16):
                totals[b] = (pm[b >> 1] + km.branch_metric(rho[j], tap_file[b], bm_shift)) & km.MASK20
            pm[d] = totals[d + 16] if km.better(totals[d + 16], totals[d]) else totals[d]
        if j >= 4:
            tail_mask = km.gmsk_tail_mask(j)
            counted = [b for b in range(32) if b & tail_mask == 0]
            m1 = km.best_of(totals[b] for b in counted if b & 16)
            m0 = km.best_of(totals[b] for b in counted if not b & 16)
            raw[j - 4] = km.soft_value(m1, m0)
    return raw


def single_bank_8psk(rho, tap_file, history, bm_shift):
    """8PSK half whose path metrics, survivors and F terms are updated in place."""
    table = km.psk_table(tap_file)

    def add(*terms):
        return sum(t[0] for t in terms), sum(t[1] for t in terms)

    pm = [km.PM_START] * 8
    pm[history[0]] = 0
    s1 = [history[1]] * 8
    s2 = [history[2]] * 8
    f_term = [add(table[1][p], table[2][history[1]], table[3][history[2]], table[4][history[3]])
              for p in range(8)]
    raw = {}
    for j in range(59):
        totals = [[0] * 8 for _ in range(8)]
        for d in range(8):
            for p in range(8):
                bm = km.branch_metric(rho[j], add(table[0][d], f_term[p]), bm_shift)
                totals[d][p] = (pm[p] + bm) & km.MASK20
            winner = 0
            for p in range(1, 8):
                if km.better(totals[d][p], totals[d][winner]):
                    winner = p
            h_term = add(table[2][winner], table[3][s1[winner]], table[4][s2[winner]])
            pm[d] = totals[d][winner]
            s2[d] = s1[winner]
            s1[d] = winner
            f_term[d] = add(table[1][d], h_term)
        if j >= 1:
            destinations = [km.TAIL_8PSK] if j == 58 else range(8)
            for position in range(3):
                ones = [totals[d][p] for d in destinations for p in range(8) if km.symbol_bits(p)[position]]
                zeros = [totals[d][p] for d in destinations for p in range(8) if not km.symbol_bits(p)[position]]
                raw[3 * (j - 1) + position] = km.soft_value(km.best_of(ones), km.best_of(zeros))
    return raw


def check_bank_hazard(out_dir, variants):
    """A trellis with one bank instead of two changes soft bits of both modulations in the channels case."""
    folder = os.path.join(out_dir, "channels")
    if not os.path.isdir(folder):
        return ["channels: not generated"]
    eq = case_run(folder)
    regs = eq.regs
    changed = {km.GMSK: 0, km.PSK8: 0}
    for res in eq.results:
        for forward in (False, True):
            half = res.halves[forward]
            t_bits = km.training_bits(regs.tsc(res.ts))
            history = [t_bits[25 - a] for a in range(4)] if forward else t_bits[0:4]
            if res.mod == km.PSK8:
                history = [4 * b for b in history]
            rho = [half.steps[j][1] for j in range(len(half.steps))]
            raw = variants[res.mod](rho, half.tap_file, history, regs.bm_shift)
            if any(km.soft_quantise(raw[u], regs.soft_shift) != km.soft_quantise(half.raw[u], regs.soft_shift)
                   for u in half.raw):
                changed[res.mod] += 1
                break
    failures = []
    for mod in (km.GMSK, km.PSK8):
        if not changed[mod]:
            failures.append("no %s burst of the channels case tells one bank from two" % km.MOD_NAME[mod])
    return failures


def two_bank_gmsk(rho, tap_file, history, bm_shift):
    return km.run_half_gmsk(rho, tap_file, history, bm_shift, km.new_stats()).raw


def two_bank_8psk(rho, tap_file, history, bm_shift):
    return km.run_half_8psk(rho, tap_file, history, bm_shift, km.new_stats()).raw


CHECK_CHANNELS = {
    km.GMSK: [("tu", 11), ("tu", 12), ("tu", 13), ("tu", 14), ("even", 15), ("mid", 16), ("late", 17)],
    km.PSK8: [("tu", 21), ("tu", 22), ("tu", 23), ("tu", 24), ("even", 25), ("mid", 26), ("late", 27)],
}


def decode_clean(mod, kind, seed, tsc):
    spec = BurstSpec(0, 0, mod, kind, None, None)
    data_bits, taps, samples, clipped = build_burst(spec, tsc, seed)
    res = km.equalize_burst(samples, tsc, 4, 0)
    wrong = [k for k in sorted(res.raw) if res.raw[k] == 0 or (res.raw[k] < 0) != bool(data_bits[k])]
    return res, wrong, clipped


def check_clean_decode(mod, channels):
    """Noiseless bursts: the hard decision of every raw soft value is the sent bit."""
    failures = []
    for kind, seed in channels:
        for tsc_index in (seed % 8, (seed + 3) % 8):
            res, wrong, clipped = decode_clean(mod, kind, 100 * seed + tsc_index, TSC[tsc_index])
            if res.mod != mod:
                failures.append("%s TSC%d seed %d: classified %s" % (kind, tsc_index, seed, km.MOD_NAME[res.mod]))
            elif wrong or clipped:
                backward = sum(1 for k in wrong if k < len(res.soft) // 2)
                failures.append("%s TSC%d seed %d (D %d, F %d): %d wrong soft bits (%d backward, %d forward) %s, "
                                "clipped %d" % (kind, tsc_index, seed, res.offset, res.forward_offset, len(wrong),
                                                backward, len(wrong) - backward, wrong[:6], clipped))
    return failures


def check_outer_gmsk(channels):
    """GMSK data symbols 0 and 115 (last steps of each half) carry the sent bit."""
    failures = []
    for kind, seed in channels:
        res, wrong, _ = decode_clean(km.GMSK, kind, 100 * seed, TSC[seed % 8])
        for k in (0, 115):
            if k in wrong:
                failures.append("%s seed %d: soft bit %d has raw value %d" % (kind, seed, k, res.raw[k]))
    return failures


def check_flat_8psk():
    """Flat channel in 8PSK: offset D of 4 and an error-free decode."""
    failures = []
    for tsc_index in range(8):
        res, wrong, _ = decode_clean(km.PSK8, "flat", 900 + tsc_index, TSC[tsc_index])
        if res.offset != 4 or wrong:
            failures.append("TSC%d: D %d, %d wrong soft bits" % (tsc_index, res.offset, len(wrong)))
    return failures


def check_late_paths():
    """Noiseless 8PSK bursts on one path at h[k]: offsets D of 4 - k and F of k, and an error-free decode."""
    failures = []
    for k in range(5):
        for tsc_index in range(8):
            res, wrong, _ = decode_clean(km.PSK8, "path%d" % k, 950 + 10 * k + tsc_index, TSC[tsc_index])
            if res.offset != 4 - k or res.forward_offset != k or wrong:
                failures.append("h[%d] TSC%d: D %d, F %d, %d wrong soft bits"
                                % (k, tsc_index, res.offset, res.forward_offset, len(wrong)))
    return failures


def check_clean_usf():
    """Noiseless blocks: the posted USF is the one sent, for every codeword of both families."""
    failures = []
    for mod, kind in ((km.GMSK, "tu"), (km.PSK8, "even")):
        for usf in range(8):
            specs = block(usf % 4, mod, usf, [kind] * 4, None)
            tscs = [TSC[(usf + ts) % 8] for ts in range(4)]
            bursts = [(spec, build_burst(spec, tscs[spec.ts], 300 + 10 * usf + spec.bnum)) for spec in specs]
            eq = run_model(register_writes(4, 9, tscs), bursts)
            result = eq.usf_records[0][1] if len(eq.usf_records) == 1 else None
            if result is None or result & 7 != usf or (result >> 16) & 1 != mod:
                failures.append("%s USF %d: result %s" % (km.MOD_NAME[mod], usf,
                                                          "none" if result is None else "%08X" % result))
    return failures


def check_codebooks(books):
    failures = []
    for family, wanted in ((km.GMSK, 6), (km.PSK8, 20)):
        book = books[family]
        if len(set(book)) != 8 or min_distance(book) < wanted:
            failures.append("%s family: minimum distance %d, wanted %d"
                            % (km.MOD_NAME[family], min_distance(book), wanted))
        if any(cw >> CODE_LENGTH[family] for cw in book):
            failures.append("%s family: codeword longer than %d bits" % (km.MOD_NAME[family], CODE_LENGTH[family]))
    return failures


def check_training(tscs):
    """The estimator needs zero correlation of the middle 16 symbols at lags -4 to 4."""
    failures = []
    for number, tsc in enumerate(tscs):
        t = km.training_symbols(tsc)
        for lag in range(-4, 5):
            value = sum(t[5 + m] * t[5 + m + lag] for m in range(16))
            if value != (16 if lag == 0 else 0):
                failures.append("sequence %d: correlation %d at lag %d" % (number, value, lag))
    return failures


def check_vectors(out_dir, corrupt=False):
    """Rerun the model on the written cases and compare with their expect.hex and usf.hex."""
    failures = []
    for name, _, _, _, _, _ in CASES:
        folder = os.path.join(out_dir, name)
        if not os.path.isdir(folder):
            failures.append("%s: not generated" % name)
            continue
        eq = case_run(folder)
        expect = km.read_records(os.path.join(folder, "expect.hex"), 62)
        usf = km.read_records(os.path.join(folder, "usf.hex"), 2)
        if corrupt:
            expect[0][10] ^= 1 << 7
        if eq.burst_records != expect or eq.usf_records != usf:
            failures.append("%s: model and vector files differ" % name)
    return failures


def check_case_usf(out_dir, offset=0):
    """In the written cases every completed block posts the USF that was sent."""
    failures = []
    for index, (name, builder, _, _, _, _) in enumerate(CASES):
        specs = builder()
        folder = os.path.join(out_dir, name)
        if not os.path.isdir(folder):
            failures.append("%s: not generated" % name)
            continue
        eq = case_run(folder)
        sent = [(specs[res.seq].usf + offset) % 8 for res in eq.results if res.bnum == 3]
        posted = km.read_records(os.path.join(folder, "usf.hex"), 2)
        if len(sent) != len(posted):
            failures.append("%s: %d blocks complete, %d USF records" % (name, len(sent), len(posted)))
        for usf, (_, result) in zip(sent, posted):
            if result & 7 != usf:
                failures.append("%s: USF %d posted, %d sent" % (name, result & 7, usf))
    return failures


SIGN_CASES = ["mapping", "late_paths"]


def check_case_signs(out_dir, names, records_of=None):
    """Noiseless cases: every soft bit is positive for a sent 0 and negative for a sent 1."""
    failures = []
    for name in names:
        folder = os.path.join(out_dir, name)
        if not os.path.isdir(folder):
            failures.append("%s: not generated" % name)
            continue
        if records_of is None:
            records = km.read_records(os.path.join(folder, "expect.hex"), 62)
        else:
            records = records_of(folder)
        sent = km.read_records(os.path.join(folder, "sent.hex"), 59)
        if len(sent) != len(records):
            failures.append("%s: %d sent records, %d burst records" % (name, len(sent), len(records)))
            continue
        wrong = 0
        total = 0
        for record, bits in zip(records, sent):
            if record[0] != bits[0]:
                failures.append("%s: header %08X in sent.hex, %08X expected" % (name, bits[0], record[0]))
            count = 3 * km.DATA_SYMBOLS if (record[0] >> 4) & 1 else km.DATA_SYMBOLS
            for k in range(count):
                soft = km.unpack_soft(record[4 + k // 6], k % 6)
                bit = km.unpack_soft(bits[1 + k // 6], k % 6)
                if bit not in (0, 1):
                    failures.append("%s: sent bit %d is %d" % (name, k, bit))
                total += 1
                if soft == 0 or (soft < 0) != bool(bit):
                    wrong += 1
        if wrong:
            failures.append("%s: %d of %d soft bits wrong or zero" % (name, wrong, total))
    return failures


def old_label_records(folder):
    """Burst records of the model with the former Gray labels and tail symbol 5."""
    saved = km.symbol_label, km.TAIL_8PSK
    km.symbol_label = km.gray
    km.TAIL_8PSK = 5
    try:
        return km.run_case(folder).burst_records
    finally:
        km.symbol_label, km.TAIL_8PSK = saved


def check_case_outer(out_dir):
    """Expected words of every GMSK burst in the written cases: soft bits 0 and 115 are not zero."""
    failures = []
    for name, _, _, _, _, _ in CASES:
        folder = os.path.join(out_dir, name)
        if not os.path.isdir(folder):
            failures.append("%s: not generated" % name)
            continue
        for number, record in enumerate(km.read_records(os.path.join(folder, "expect.hex"), 62)):
            if (record[0] >> 4) & 1:
                continue
            words = record[4:]
            first = km.unpack_soft(words[0], 0)
            last = km.unpack_soft(words[115 // 6], 115 % 6)
            if first == 0 or last == 0:
                failures.append("%s record %d: soft bit 0 is %d, soft bit 115 is %d" % (name, number, first, last))
    return failures


def check_coverage(out_dir, names):
    """The cases together reach every offset D and F, both families, mixed blocks and the number-format limits."""
    seen = {"offsets": set(), "forward_offsets": set(), "families": set(), "mixed": 0, "wraps": 0, "bm_saturated": 0,
            "soft_saturated": 0, "rejected": 0, "discards": 0}
    for name in names:
        folder = os.path.join(out_dir, name)
        if not os.path.isdir(folder):
            return ["%s: not generated" % name]
        eq = case_run(folder)
        for res in eq.results:
            if res.mod == km.PSK8:
                seen["offsets"].add(res.offset)
                seen["forward_offsets"].add(res.forward_offset)
            seen["wraps"] += res.stats["wraps"]
            seen["bm_saturated"] += res.stats["bm_saturated"]
            seen["soft_saturated"] += sum(1 for v in res.soft if v in (-16, 15))
        for _, result in eq.usf_records:
            mods = (result >> 17) & 0xF
            seen["families"].add((result >> 16) & 1)
            seen["mixed"] += mods not in (0, 0xF)
        seen["rejected"] += sum(1 for event in eq.events if event[3] == "rejected")
        seen["discards"] += sum(1 for event in eq.events if event[3] == "discard")
    failures = []
    if seen["offsets"] != {0, 1, 2, 3, 4}:
        failures.append("offsets D reached: %s" % sorted(seen["offsets"]))
    if seen["forward_offsets"] != {0, 1, 2, 3, 4}:
        failures.append("offsets F reached: %s" % sorted(seen["forward_offsets"]))
    if seen["families"] != {0, 1}:
        failures.append("USF families reached: %s" % sorted(seen["families"]))
    for key in ("mixed", "wraps", "bm_saturated", "soft_saturated", "rejected", "discards"):
        if not seen[key]:
            failures.append("no %s" % key.replace("_", " "))
    return failures


def check_fresh(out_dir):
    """The files on disk are what the generator writes now."""
    import tempfile
    failures = []
    with tempfile.TemporaryDirectory() as scratch:
        write_all(scratch, None, quiet=True)
        for name in sorted(os.listdir(scratch)):
            paths = [name] if name.endswith(".rst") else [os.path.join(name, f) for f in os.listdir(
                os.path.join(scratch, name))]
            for path in paths:
                fresh = open(os.path.join(scratch, path), "rb").read()
                target = os.path.join(out_dir, path)
                if not os.path.isfile(target) or open(target, "rb").read() != fresh:
                    failures.append("%s differs from a fresh run" % path)
    return failures


def run_checks(out_dir):
    results = []

    def record(name, failures, expect_fail=False):
        passed = not failures
        status = "PASS" if passed != expect_fail else "FAIL"
        if expect_fail:
            name += " (negative control, must find a fault)"
        results.append((name, status))
        print("%s %s" % (status, name))
        for line in failures[:12]:
            print("     %s" % line)

    record("training sequences", check_training(TSC))
    record("codeword tables", check_codebooks(CODEBOOK))
    record("clean GMSK decode", check_clean_decode(km.GMSK, CHECK_CHANNELS[km.GMSK]))
    record("clean GMSK decode, flat channel", check_clean_decode(km.GMSK, [("flat", 31)]))
    record("clean GMSK outermost soft bits", check_outer_gmsk(CHECK_CHANNELS[km.GMSK] + [("flat", 32)]))
    record("clean 8PSK decode", check_clean_decode(km.PSK8, CHECK_CHANNELS[km.PSK8]))
    record("clean 8PSK decode, flat channel", check_flat_8psk())
    record("clean 8PSK decode, single late path", check_late_paths())
    record("clean USF detection", check_clean_usf())
    record("vector files match the model", check_vectors(out_dir))
    record("USF of the cases", check_case_usf(out_dir))
    record("GMSK outermost soft bits of the cases", check_case_outer(out_dir))
    record("soft-bit signs of the noiseless cases", check_case_signs(out_dir, SIGN_CASES))
    record("coverage of the cases", check_coverage(out_dir, [case[0] for case in CASES]))
    record("bank hazards of the channels case",
           check_bank_hazard(out_dir, {km.GMSK: single_bank_gmsk, km.PSK8: single_bank_8psk}))
    record("vector files are up to date", check_fresh(out_dir))

    record("training sequences", check_training(TSC[:7] + [tsc_value("0" * 26)]), expect_fail=True)
    record("codeword tables", check_codebooks({km.GMSK: CODEBOOK[km.GMSK][:7] + [CODEBOOK[km.GMSK][0] ^ 3],
                                               km.PSK8: CODEBOOK[km.PSK8]}), expect_fail=True)
    saved = km.half_taps
    km.half_taps = lambda taps, mod, forward, offset: list(taps)
    record("clean GMSK decode", check_clean_decode(km.GMSK, CHECK_CHANNELS[km.GMSK][:1]), expect_fail=True)
    record("clean 8PSK decode", check_clean_decode(km.PSK8, CHECK_CHANNELS[km.PSK8][4:5]), expect_fail=True)
    km.half_taps = saved
    saved = km.backward_offset
    km.backward_offset = lambda taps: 0
    record("clean 8PSK decode, flat channel", check_flat_8psk(), expect_fail=True)
    km.backward_offset = saved
    saved = km.forward_offset
    km.forward_offset = lambda taps: 0
    record("clean 8PSK decode, single late path", check_late_paths(), expect_fail=True)
    record("soft-bit signs of the noiseless cases", check_case_signs(out_dir, ["late_paths"], lambda folder: km.run_case(
        folder).burst_records), expect_fail=True)
    km.forward_offset = saved
    record("soft-bit signs of the noiseless cases", check_case_signs(out_dir, ["mapping"], old_label_records),
           expect_fail=True)
    saved = km.family_choice
    km.family_choice = lambda resid_gmsk, resid_8psk: km.GMSK
    record("clean USF detection", check_clean_usf(), expect_fail=True)
    km.family_choice = saved
    record("vector files match the model", check_vectors(out_dir, corrupt=True), expect_fail=True)
    record("USF of the cases", check_case_usf(out_dir, offset=1), expect_fail=True)
    record("coverage of the cases", check_coverage(out_dir, ["gmsk"]), expect_fail=True)
    record("bank hazards of the channels case",
           check_bank_hazard(out_dir, {km.GMSK: two_bank_gmsk, km.PSK8: two_bank_8psk}), expect_fail=True)

    failed = [name for name, status in results if status == "FAIL"]
    print("%d checks, %d failed" % (len(results), len(failed)))
    return 1 if failed else 0


def write_all(out_dir, only, quiet=False):
    os.makedirs(out_dir, exist_ok=True)
    for index, (name, builder, bm_shift, soft_shift, choose_shift, description) in enumerate(CASES):
        if only and name not in only:
            continue
        generated = generate_case(index, name, builder, bm_shift, soft_shift, choose_shift, description)
        folder = write_case(out_dir, name, generated)
        eq = generated[5]
        if not quiet:
            print("%s: %d bursts, %d equalized, %d USF results, SOFT_SHIFT %d"
                  % (folder, len(generated[3]), len(eq.burst_records), len(eq.usf_records), generated[7]))
    write_readme(out_dir)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--case", action="append", help="generate only this case (repeatable)")
    parser.add_argument("--out", default=os.path.join(REPO, "tests", "cases"), help="output folder")
    parser.add_argument("--check", action="store_true", help="run the self-checks and exit")
    args = parser.parse_args()

    if args.check:
        return run_checks(args.out)

    write_all(args.out, args.case)
    return 0


if __name__ == "__main__":
    sys.exit(main())
