#!/usr/bin/env python3
"""Bit-exact reference model of Granite-ATU.

A job is described by a seed and a few masks. The stimulus comes from xorshift32
generators that the testbench runs identically, so only the job descriptors and
the expected results need to be stored. The model quantizes the query, scores
every key twice (direct dot product and the table/bit-plane method), runs the
block softmax with its corrections, normalizes to BF16, and computes the same
attention in double precision for the error bound.
"""

import math
import struct
import sys

import numpy as np

HEADS = 8
HEAD_SIZE = 64
BLOCK = 16
MASK32 = 0xFFFFFFFF
GOLDEN = 0x9E3779B9
LOG2E_Q15 = 47274

STREAM_QUERY = 1
STREAM_KEY = 2
STREAM_VALUE = 3

MODE_RANDOM = 0
MODE_VIRUS = 1

# Random jobs whose token 0 carries another value scale (an attention sink):
# its value-scale exponent field lowered by 5 (to 0 at least), its values and
# value scale all zero, or its exponent field raised by 10 (to 31 at most).
MODE_SINK_LOW = 2
MODE_SINK_ZERO = 3
MODE_SINK_HIGH = 4
SINK_LOW_STEPS = 5
SINK_HIGH_STEPS = 10

# Weakened power-virus jobs (job.control), each missing one duty of the
# stimulus: one value beat repeats the beat before it, the key scales of one
# block stay at the previous block's last, or the key stream pauses (the
# bench alone acts on that one).
VIRUS_REPEAT_BEAT = 90
VIRUS_FLAT_BLOCK = 91
VIRUS_KEY_GAP = 92
VIRUS_REPEAT_AT = 5000
VIRUS_FLAT_FIRST = 1600

FLAG_DONE = 1 << 1
FLAG_VALUE_EARLY = 1 << 2
FLAG_VALUE_LATE = 1 << 3
FLAG_KEY_HALF = 1 << 4

E_TABLE = [math.floor(65536 * 2.0 ** (-n / 64) + 0.5) for n in range(65)]

# Error bound against double precision, per output element of head h:
# |out - ref| <= (BOUND_REL + rho_h) * |ref| + tau_h, with rho_h and tau_h
# computed per job by head_bound() and stored in the expected-result file.
BOUND_REL = 2.0 ** -8 + 2.0 ** -12
KAPPA = LOG2E_Q15 / (32768 * math.log2(math.e)) - 1.0
ETA = max(abs(E_TABLE[xf >> 4] - (((E_TABLE[xf >> 4] - E_TABLE[(xf >> 4) + 1]) * (xf & 15)) >> 4)
              - 65536 * 2.0 ** (-xf / 1024)) / (65536 * 2.0 ** (-xf / 1024)) for xf in range(1024))


# Stimulus generator

class Xorshift32:
    def __init__(self, seed, stream):
        state = (seed ^ (stream * GOLDEN)) & MASK32
        self.state = state if state else 1
        for _ in range(4):
            self.next()

    def next(self):
        x = self.state
        x ^= (x << 13) & MASK32
        x ^= x >> 17
        x ^= (x << 5) & MASK32
        self.state = x
        return x


def replicate_nibble(nibble):
    return int("%x" % (nibble & 15) * 8, 16)


class HeadMasks:
    """Per-head AND/OR masks applied to the generator's words."""

    def __init__(self, q_and=0xFFFF, q_or=0, k_and=15, k_or=0, v_and=15, v_or=0,
                 ks_and=0xFFFF, ks_or=0, vs_and=0xFFFF, vs_or=0):
        self.q_and, self.q_or = q_and, q_or
        self.k_and, self.k_or = k_and, k_or
        self.v_and, self.v_or = v_and, v_or
        self.ks_and, self.ks_or = ks_and, ks_or
        self.vs_and, self.vs_or = vs_and, vs_or


class Job:
    """One job: seed, stream lengths, mode and masks, plus bench-only controls."""

    def __init__(self, seed, key_beats, value_beats, heads, mode=MODE_RANDOM, control=0, scale_check=False):
        assert len(heads) == HEADS
        self.seed = seed & MASK32
        self.key_beats = key_beats
        self.value_beats = value_beats
        self.heads = heads
        self.mode = mode
        self.control = control
        self.scale_check = scale_check


def query_beats(job):
    rng = Xorshift32(job.seed, STREAM_QUERY)
    beats = []
    for j in range(64):
        m = job.heads[j // 8]
        elems = [(rng.next() & m.q_and & 0xFFFF) | m.q_or for _ in range(8)]
        beats.append(elems)
    return beats


def stream_beats(job, stream):
    """Data words (8 heads x 4 words of 32 bits) and TUSER halfwords of each beat."""
    is_key = stream == STREAM_KEY
    count = job.key_beats if is_key else job.value_beats
    rng = Xorshift32(job.seed, stream)
    data_and = [replicate_nibble(m.k_and if is_key else m.v_and) for m in job.heads]
    data_or = [replicate_nibble(m.k_or if is_key else m.v_or) for m in job.heads]
    scale_and = [m.ks_and if is_key else m.vs_and for m in job.heads]
    scale_or = [m.ks_or if is_key else m.vs_or for m in job.heads]
    beats = []
    prev_data = None
    prev_user = None
    for g in range(count):
        if job.mode == MODE_VIRUS and g > 0:
            if job.control == VIRUS_REPEAT_BEAT and not is_key and g == VIRUS_REPEAT_AT:
                data = list(prev_data)
            else:
                data = [w ^ MASK32 for w in prev_data]
        else:
            data = [(rng.next() & data_and[h]) | data_or[h] for h in range(HEADS) for _ in range(4)]
        if job.mode == MODE_VIRUS:
            if g % 2 == 0:
                token = g // 2
                if job.control == VIRUS_FLAT_BLOCK and VIRUS_FLAT_FIRST <= token < VIRUS_FLAT_FIRST + BLOCK:
                    token = VIRUS_FLAT_FIRST - 1
                if is_key:
                    user = [(scale_or[h] & 0xFC00) | ((token >> 3) & 0x3FF) for h in range(HEADS)]
                else:
                    user = [scale_or[h] for h in range(HEADS)]
            else:
                user = [u ^ 0xFFFF for u in prev_user]
        else:
            user = [(rng.next() & scale_and[h] & 0xFFFF) | scale_or[h] for h in range(HEADS)]
        if not is_key and g < 2 and job.mode in (MODE_SINK_LOW, MODE_SINK_ZERO, MODE_SINK_HIGH):
            data, user = sink_token(job.mode, g, data, user)
        beats.append((data, user))
        prev_data, prev_user = data, user
    return beats


def sink_token(mode, beat, data, user):
    """Token 0 of a sink job, drawn as usual and then changed."""
    if mode == MODE_SINK_ZERO:
        if beat == 0:
            user = [0] * HEADS
        return [0] * len(data), user
    if beat == 1:
        return data, user
    changed = []
    for u in user:
        exponent = (u >> 10) & 31
        if mode == MODE_SINK_LOW:
            exponent = max(exponent - SINK_LOW_STEPS, 0)
        else:
            exponent = min(exponent + SINK_HIGH_STEPS, 31)
        changed.append((u & 0x83FF) | (exponent << 10))
    return data, changed


def token_elements(beats, tokens):
    """INT4 elements of whole tokens as an array (token, head, element)."""
    if tokens == 0:
        return np.zeros((0, HEADS, HEAD_SIZE), dtype=np.int64)
    words = np.array([beats[g][0] for g in range(2 * tokens)], dtype=np.int64)
    nibbles = (words[:, :, None] >> (4 * np.arange(8))[None, None, :]) & 15
    nibbles = np.where(nibbles & 8, nibbles - 16, nibbles).reshape(2 * tokens, HEADS, 32)
    return np.concatenate([nibbles[0::2], nibbles[1::2]], axis=2)


# Number formats

def decode_fp16(bits):
    sign = (bits >> 15) & 1
    exponent = (bits >> 10) & 31
    fraction = bits & 1023
    if exponent:
        return sign, 1024 + fraction, exponent
    return sign, fraction, 1


def fp16_value(bits):
    sign, mant, eexp = decode_fp16(bits)
    return (-1.0 if sign else 1.0) * mant * 2.0 ** (eexp - 25)


def quantize_head(elems):
    emax = max((e >> 7) & 255 for e in elems)
    q = []
    for e in elems:
        sign = (e >> 15) & 1
        exponent = (e >> 7) & 255
        mant = 128 + (e & 127) if exponent else 0
        sh = emax - exponent + 1
        mag = (mant + (1 << (sh - 1))) >> sh if sh <= 8 else 0
        mag = min(mag, 127)
        q.append(-mag if sign else mag)
    return q, emax


def build_table(q):
    table = []
    for g in range(16):
        entries = []
        for b in range(8):
            t = sum((2 * ((b >> i) & 1) - 1) * q[4 * g + i] for i in range(4))
            assert -508 <= t <= 508
            entries.append(t)
        table.append(entries)
    qsum = sum(q)
    assert -8192 <= qsum < 8192
    return table, qsum


def score_bitplane(table, qsum, keys):
    """Scores of a batch of keys (token, element) by the table and bit-plane method."""
    table = np.array(table, dtype=np.int64)
    groups = np.arange(16)
    x = np.zeros(len(keys), dtype=np.int64)
    for p, weight in enumerate((1, 2, 4, -8)):
        bits = ((keys & 15) >> p) & 1
        u = sum(bits[:, i::4] << i for i in range(4))
        lookup = np.where(u & 8, -table[groups, ~u & 7], table[groups, u & 7])
        plane_sum = lookup[:, 0:8].sum(axis=1) + lookup[:, 8:16].sum(axis=1)
        x += weight * plane_sum
    assert (x >= -(1 << 17)).all() and (x < (1 << 17)).all()
    assert ((x - qsum) % 2 == 0).all()
    return (x - qsum) // 2


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high), (value < low or value > high)


def scale_score(score, ks_bits, emax):
    sk, mk, eek = decode_fp16(ks_bits)
    product = score * mk * LOG2E_Q15
    assert -(1 << 43) <= product < (1 << 43)
    if sk:
        product = -product
    sh = emax + eek - 166
    if sh >= 0:
        return sat(product << sh, 22)
    if -sh >= 46:
        return 0, False
    return sat((product + (1 << (-sh - 1))) >> -sh, 22)


def weight_p(ref, s):
    """p of a token, and xi, the integer part of its distance below the reference."""
    x = ref * 1024 - s
    assert x >= 0
    xi = x >> 10
    xf = x & 1023
    i = xf >> 4
    j = xf & 15
    pf = E_TABLE[i] - (((E_TABLE[i] - E_TABLE[i + 1]) * j) >> 4)
    return (0 if xi >= 17 else pf >> xi), xi


def to_bf16(product, exponent):
    if product == 0:
        return 0
    sign = 1 if product < 0 else 0
    mag = -product if sign else product
    top_bit = mag.bit_length() - 1
    if top_bit >= 7:
        shift = top_bit - 7
        mant = mag >> shift
        if shift:
            rem = mag & ((1 << shift) - 1)
            half = 1 << (shift - 1)
            if rem > half or (rem == half and (mant & 1)):
                mant += 1
        if mant == 256:
            mant = 128
            top_bit += 1
    else:
        mant = mag << (7 - top_bit)
    biased = top_bit + exponent + 127
    if biased > 254:
        return (sign << 15) | 0x7F7F
    if biased < 1:
        return sign << 15
    return (sign << 15) | (biased << 7) | (mant & 127)


def bf16_value(bits):
    sign = -1.0 if bits & 0x8000 else 1.0
    exponent = (bits >> 7) & 255
    if exponent == 0:
        return 0.0 * sign
    return sign * (128 + (bits & 127)) * 2.0 ** (exponent - 134)


def fp32_bits(value):
    value = float(value)
    if value != 0.0 and abs(value) < 2.0 ** -126:
        value = 0.0
    return struct.unpack("<I", struct.pack("<f", value))[0]


def normalize(total, exponent_b, acc):
    if total == 0:
        return [0] * HEAD_SIZE
    es = total.bit_length() - 1
    ms = total >> (es - 15) if es >= 15 else total << (15 - es)
    recip = (1 << 31) // ms
    e = exponent_b - 26 - es
    out = []
    for a in acc:
        product = int(a) * recip
        assert -(1 << 48) <= product < (1 << 48)
        out.append(to_bf16(product, e))
    return out


# Job outcome

def job_outcome(job):
    """Token count, tokens whose values are added, flags and error token."""
    n = job.key_beats // 2
    flags = FLAG_DONE
    error_token = None
    if job.key_beats % 2:
        flags |= FLAG_KEY_HALF
        error_token = n
    vb = job.value_beats
    if vb == 2 * n:
        added = n
    elif vb < 2 * n:
        token, beat = divmod(vb - 1, 2)
        added = token + 1 if beat else token
        flags |= FLAG_VALUE_EARLY
        if error_token is None:
            error_token = added
    else:
        added = n
        flags |= FLAG_VALUE_LATE
        if error_token is None:
            error_token = n
    return n, added, flags, error_token


class Result:
    pass


def run_job(job):
    n, added, flags, error_token = job_outcome(job)
    qbeats = query_beats(job)
    kbeats = stream_beats(job, STREAM_KEY)
    vbeats = stream_beats(job, STREAM_VALUE)
    keys = token_elements(kbeats, n)
    values = token_elements(vbeats, added)

    res = Result()
    res.n, res.added, res.flags, res.error_token = n, added, flags, error_token
    res.out = []
    res.ref = []
    res.rho = []
    res.tau = []
    res.full_scale = []
    res.saturated = False
    res.head_bound = 0
    res.refs = []

    for h in range(HEADS):
        elems = [qbeats[8 * h + e // 8][e % 8] for e in range(HEAD_SIZE)]
        q, emax = quantize_head(elems)
        table, qsum = build_table(q)
        qvec = np.array(q, dtype=np.int64)

        # Scores of every token of the key stream
        direct = keys[:, h, :] @ qvec
        assert (np.abs(direct) < (1 << 16)).all()
        planes = score_bitplane(table, qsum, keys[:, h, :])
        assert (planes == direct).all(), (h, np.nonzero(planes != direct))
        exact = [int(v) for v in direct]
        key_scale = [kbeats[2 * t][1][h] for t in range(n)]
        scores = []
        head_saturated = False
        for t in range(n):
            s, clamped = scale_score(exact[t], key_scale[t], emax)
            head_saturated |= clamped
            scores.append(s)

        # References at each block end
        refs = []
        running = None
        for t in range(n):
            running = scores[t] if running is None else max(running, scores[t])
            if t % BLOCK == BLOCK - 1 or t == n - 1:
                refs.append((running + 1023) >> 10)

        # Value accumulation
        total = 0
        acc = np.zeros(HEAD_SIZE, dtype=np.int64)
        exponent_b = 1
        token_b = []
        for t in range(added):
            b = t // BLOCK
            d = 0
            if t == BLOCK * b and b >= 1:
                d = refs[b] - refs[b - 1]
                assert d >= 0
                head_saturated |= d > 63
                d = min(d, 63)
            p, xi = weight_p(refs[b], scores[t])
            sv, mv, eev = decode_fp16(vbeats[2 * t][1][h])
            raise_b = 0
            if xi < 17 and eev - xi > exponent_b:
                raise_b = eev - xi - exponent_b
                exponent_b = eev - xi
            token_b.append(exponent_b)
            k = exponent_b - eev + 15
            if k >= 1:
                w = (p * mv + (1 << (k - 1))) >> k
            else:
                w = (p * mv) << -k
            assert w <= 4094
            if sv:
                w = -w

            # The hardware caps the shift at 31, which equals any longer
            # arithmetic shift of a 32-bit accumulator.
            total = (total >> d) + p
            acc = (acc >> min(d + raise_b, 31)) + w * values[t, h]
            over = (acc > MASK32 >> 1) | (acc < -(1 << 31))
            if over.any():
                head_saturated = True
                acc = np.clip(acc, -(1 << 31), (1 << 31) - 1)
            assert total < (1 << 34)
        out = normalize(total, exponent_b, acc)
        res.out.append(out)

        # Double precision on the same quantized inputs
        if added:
            qs = 2.0 ** (emax - 133)
            sigma = np.array([exact[t] * qs * fp16_value(key_scale[t]) / 8.0 for t in range(added)])
            pi = np.exp(sigma - sigma.max())
            pi /= pi.sum()
            vals = values[:, h, :].astype(np.float64)
            vs = np.array([fp16_value(vbeats[2 * t][1][h]) for t in range(added)])
            y = vals * vs[:, None]
            ref = pi @ y
            full_scale = 8.0 * float(pi @ np.abs(vs))
            final_ref = refs[(added - 1) // BLOCK]
            shifts = np.array([final_ref - refs[t // BLOCK] for t in range(added)], dtype=np.float64)
            raises = np.array([exponent_b - token_b[t] for t in range(added)], dtype=np.float64)
            rho, tau = head_bound(sigma * math.log2(math.e), pi, vals, y, shifts, raises, exponent_b, total)
        else:
            ref = np.zeros(HEAD_SIZE)
            full_scale = 0.0
            rho, tau = 0.0, 0.0
        if rho is None or head_saturated:
            res.saturated = True
            rho, tau = 0.0, 0.0
        else:
            res.head_bound |= 1 << h
        res.ref.append([float(r) for r in ref])
        res.rho.append(rho)
        res.tau.append(tau)
        res.full_scale.append(full_scale)
        res.refs.append(refs)
    return res


def head_bound(sigma2, pi, vals, y, shifts, raises, exponent_b, total):
    """Relative and absolute terms of one head's bound, or None when it does not apply.

    sigma2 holds the exact scores in base-2 units, shifts the corrections that
    each token's terms see after it is added, and raises the rise of B after
    it. The derivation is in the test plan.
    """
    if total <= 0:
        return None, None
    lam = 2.0 ** np.minimum(abs(KAPPA) * np.abs(sigma2 - sigma2.max()) + 2.0 ** -11, 64.0) * (1.0 + ETA) - 1.0
    scale = 2.0 ** -shifts
    acc_scale = 2.0 ** -(shifts + raises)
    big_lambda = float(pi @ lam)
    v_term = float(scale.sum()) + 2.0
    denominator = 1.0 - big_lambda - v_term / total
    if denominator < 0.5:
        return None, None
    zeta = (1.0 + v_term / total) / (1.0 - big_lambda)
    h_term = (pi * lam) @ np.abs(y)
    u_term = scale @ np.abs(y) + 2.0 ** (exponent_b - 10) * (0.5 * (acc_scale @ np.abs(vals)) + 2.0)
    tau = float((zeta * h_term + u_term / total).max())
    rho = zeta * big_lambda + v_term / total
    return 1.01 * rho, 1.01 * tau


def bound_error(res):
    """Largest ratio of |out - ref| to the bound over the heads where it applies."""
    worst = 0.0
    for h in range(HEADS):
        if not res.head_bound >> h & 1:
            continue
        relative = BOUND_REL + float(np.float32(res.rho[h]))
        for e in range(HEAD_SIZE):
            ref = float(np.float32(res.ref[h][e]))
            err = abs(bf16_value(res.out[h][e]) - ref)
            bound = relative * abs(ref) + float(np.float32(res.tau[h]))
            if err > 0:
                worst = max(worst, err / bound if bound > 0 else math.inf)
    return worst


def scale_error(res, h):
    """Largest |out - ref| of head h as a fraction of its weighted full scale."""
    err = max(abs(bf16_value(o) - r) for o, r in zip(res.out[h], res.ref[h]))
    return err / res.full_scale[h] if res.full_scale[h] > 0.0 else (math.inf if err > 0.0 else 0.0)


# Expected-result files

DESCRIPTOR_WORDS = 44
WORDS_PER_JOB = DESCRIPTOR_WORDS + HEADS * HEAD_SIZE


def job_words(job, res):
    words = []
    error_token = res.error_token if res.error_token is not None else 0
    words.append((0xA7E5 << 32) | job.seed)
    words.append((job.key_beats << 24) | job.value_beats)
    words.append((job.mode << 40) | (res.flags << 32) | (res.head_bound << 24) | res.n)
    words.append((job.control << 40) | (error_token << 20) | res.added)
    for m in job.heads:
        words.append((m.q_and << 32) | (m.q_or << 16) | (m.k_and << 12) | (m.k_or << 8) | (m.v_and << 4) | m.v_or)
    for m in job.heads:
        words.append((m.ks_and << 32) | (m.ks_or << 16) | m.vs_and)
    for h, m in enumerate(job.heads):
        words.append((m.vs_or << 32) | fp32_bits(res.tau[h]))
    for h in range(HEADS):
        words.append(fp32_bits(res.rho[h]))
    for h in range(HEADS):
        words.append((int(job.scale_check) << 32) | fp32_bits(res.full_scale[h]))
    for h in range(HEADS):
        for e in range(HEAD_SIZE):
            words.append((res.out[h][e] << 32) | fp32_bits(res.ref[h][e]))
    assert len(words) == WORDS_PER_JOB
    for w in words:
        assert 0 <= w < (1 << 48)
    return words


def write_case_file(path, name, jobs, results, generator):
    lines = [
        "// Expected results of bench run %s, one descriptor and 512 outputs a job." % name,
        "// Generated by %s; do not edit." % generator,
        "%012x" % ((len(jobs) << 24) | WORDS_PER_JOB),
    ]
    for index, (job, res) in enumerate(zip(jobs, results)):
        lines.append("// job %d: N %d, added %d, flags %02x" % (index, res.n, res.added, res.flags))
        lines.extend("%012x" % w for w in job_words(job, res))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


MEASURE_MODES = {
    "random": MODE_RANDOM,
    "sink_low": MODE_SINK_LOW,
    "sink_zero": MODE_SINK_ZERO,
    "sink_high": MODE_SINK_HIGH,
}


def main(argv):
    import argparse
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--measure", type=int, metavar="JOBS",
                        help="run random jobs and print the worst error against double precision")
    parser.add_argument("--tokens", type=int, default=256)
    parser.add_argument("--fixed", action="store_true", help="every job has exactly --tokens tokens")
    parser.add_argument("--heads", choices=("random", "value_scale"), default="random",
                        help="random_head() masks, or the value-scale run's heads")
    parser.add_argument("--mode", choices=sorted(MEASURE_MODES), default="random")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args(argv)
    if args.measure:
        import random
        gen = random.Random(args.seed)
        worst = 0.0
        heads_checked = 0
        heads_total = 0
        error_to_max = []
        tau_to_max = []
        error_to_scale = []
        tau_to_scale = []
        for index in range(args.measure):
            if args.heads == "random":
                heads = [random_head(gen) for _ in range(HEADS)]
            else:
                heads = [value_scale_head() for _ in range(HEADS)]
            n = args.tokens if args.fixed else gen.randint(1, args.tokens)
            job = Job(gen.getrandbits(32), 2 * n, 2 * n, heads, mode=MEASURE_MODES[args.mode])
            res = run_job(job)
            worst = max(worst, bound_error(res))
            for h in range(HEADS):
                heads_total += 1
                peak = max(abs(r) for r in res.ref[h])
                err = max(abs(bf16_value(o) - r) for o, r in zip(res.out[h], res.ref[h]))
                if res.full_scale[h] > 0.0:
                    error_to_scale.append(err / res.full_scale[h])
                    if res.head_bound >> h & 1:
                        tau_to_scale.append(res.tau[h] / res.full_scale[h])
                if not res.head_bound >> h & 1 or peak == 0.0:
                    continue
                heads_checked += 1
                error_to_max.append(err / peak)
                tau_to_max.append(res.tau[h] / peak)
        for values in (error_to_max, tau_to_max, error_to_scale, tau_to_scale):
            values.sort()

        def quantile(values, q):
            return values[min(len(values) - 1, int(q * len(values)))] if values else math.nan

        print("jobs %d, heads %d, heads under the bound %d" % (args.measure, heads_total, heads_checked))
        print("worst error / bound %.4f" % worst)
        print("error / head max |ref|: median %.2e, 99%% %.2e, worst %.2e"
              % (quantile(error_to_max, 0.5), quantile(error_to_max, 0.99), quantile(error_to_max, 1.0)))
        print("tau / head max |ref|: median %.2e, 90%% %.2e, worst %.2e"
              % (quantile(tau_to_max, 0.5), quantile(tau_to_max, 0.9), quantile(tau_to_max, 1.0)))
        print("error / weighted full scale: least %.2e, median %.2e, worst %.2e"
              % (quantile(error_to_scale, 0.0), quantile(error_to_scale, 0.5), quantile(error_to_scale, 1.0)))
        print("tau / weighted full scale: least %.2e, median %.2e, worst %.2e"
              % (quantile(tau_to_scale, 0.0), quantile(tau_to_scale, 0.5), quantile(tau_to_scale, 1.0)))
        return 0
    parser.print_help()
    return 0


def random_head(gen):
    """Masks for a head with realistic magnitudes, used by the accuracy sweep."""
    q_base = gen.randint(14, 16) * 8
    ks_base = gen.randint(134, 142) - (q_base + 7)
    vs_exp = gen.randint(2, 28)
    return HeadMasks(q_and=0x807F | (0x7 << 7), q_or=q_base << 7,
                     ks_and=0x83FF | (0x1 << 10), ks_or=(ks_base & 0x1E) << 10,
                     vs_and=0x83FF, vs_or=vs_exp << 10)


def value_scale_head():
    """Masks for a head of the value-scale jobs: query elements in [1/8, 2) of
    either sign, key scales in [1/8, 1/2) and value scales in [1/32, 1/16),
    each with a random mantissa, and INT4 keys and values over their range."""
    return HeadMasks(q_and=0x807F | (0x3 << 7), q_or=124 << 7,
                     ks_and=0x03FF | (0x1 << 10), ks_or=12 << 10,
                     vs_and=0x03FF, vs_or=10 << 10)


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
