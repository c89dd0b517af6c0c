#!/usr/bin/env python3
"""Writes the testbench's expected-result files, one per bench run, into tests/cases.

Usage: python3 model/atu_cases.py [--out tests/cases] [RUN ...]
       python3 model/atu_cases.py --weaken {repeat_beat,flat_block,key_gap} --out DIR
"""

import argparse
import os
import random
import sys
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import atu_model as m  # noqa: E402

GENERATOR = "model/atu_cases.py"

# Scenario codes that the testbench acts on (job.control)
ABORT_CORE_KEY = 1
ABORT_CORE_QUERY = 2
ABORT_CORE_CTX = 3
ABORT_CORE_READOUT = 4
AXIL_RESET_STREAM = 5
AXIL_RESET_WRITE = 6
AXIL_RESET_JOB_END = 7
ABORT_BOTH_KEY = 8
ABORT_BOTH_VALUE = 9
CORE_RESET_AFTER_CTRL = 16
CORE_RESET_AFTER_CLEAR = 24
AXIL_RESET_AFTER_DONE = 32
CLEAR_AT_EVENT = 48
END_PHASE = 64
ENABLE_OFF = 66
STATUS_STREAM = 68
STATUS_STREAM_FREE = 72
LONG_VALUE_STALL = 80
CTX_BACKPRESSURE = 81
KEY_END_LATE = 82
SCAN_SHIFT = 84
OTHER_PHASE = 128

# Largest error of a head under the full-scale check, as a fraction of its
# weighted full scale (the bench holds the same figure)
SCALE_LIMIT = 0.01


def realistic_heads(gen):
    return [m.random_head(gen) for _ in range(m.HEADS)]


def plain_job(gen, tokens, control=0):
    return m.Job(gen.getrandbits(32), 2 * tokens, 2 * tokens, realistic_heads(gen), control=control)


def virus_job(gen, tokens):
    """Constant key pattern with key scales ramped so every block raises the maximum."""
    while True:
        heads = [m.HeadMasks(q_and=0x83FF, q_or=0x3C00, ks_and=0, ks_or=0, vs_and=0,
                             vs_or=(gen.randint(12, 18) << 10) | gen.getrandbits(10)) for _ in range(m.HEADS)]
        job = m.Job(gen.getrandbits(32), 2 * tokens, 2 * tokens, heads, mode=m.MODE_VIRUS)
        probe = m.Job(job.seed, 2, 2, heads, mode=m.MODE_VIRUS)
        qbeats = m.query_beats(probe)
        keys = m.token_elements(m.stream_beats(probe, m.STREAM_KEY), 1)[0]
        chosen = True
        for h in range(m.HEADS):
            elems = [qbeats[8 * h + e // 8][e % 8] for e in range(m.HEAD_SIZE)]
            q, emax = m.quantize_head(elems)
            score = int(sum(a * b for a, b in zip(q, keys[h])))
            sign = 0x8000 if score < 0 else 0
            pick = None
            for exponent in range(1, 31):
                s, clamped = m.scale_score(score, sign | (exponent << 10), emax)
                if 512 * 1024 < s <= 1024 * 1024 and not clamped:
                    pick = exponent
            if score == 0 or pick is None:
                chosen = False
                break
            heads[h].ks_or = sign | (pick << 10)
        if chosen:
            return job


def extreme_heads(gen):
    """Eight distinct heads at the edges of the number formats."""
    heads = realistic_heads(gen)
    heads[0].q_and, heads[0].q_or = 0x0000, 0x0000
    heads[1].q_and, heads[1].q_or = 0x8000, 0x7F7F
    heads[1].k_and, heads[1].k_or = 0x0, 0x8
    heads[1].ks_and, heads[1].ks_or = 0x83FF, 0x7C00
    heads[2].ks_and, heads[2].ks_or = 0x83FF, 0x0000
    heads[3].ks_and, heads[3].ks_or = 0x03FF, 0x7C00
    heads[4].ks_or |= 0x8000
    heads[4].vs_or |= 0x8000
    heads[5].ks_and, heads[5].ks_or = 0x0000, 0x0000
    heads[5].v_and, heads[5].v_or = 0x0, 0x0
    heads[6].v_and, heads[6].v_or = 0x0, 0x8
    heads[6].vs_and, heads[6].vs_or = 0x8000, 0x7FFF
    heads[7].q_and, heads[7].q_or = 0x807F, 0x0000
    heads[7].vs_and, heads[7].vs_or = 0x83FF, 0x0000
    return heads


def rising_exponent_job(gen, tokens):
    """Heads 0 and 1 start at value exponent 1 and then see odd exponents up
    to 31, so B is raised in several steps, and their values are all -8 or
    all 7."""
    while True:
        heads = realistic_heads(gen)
        for h in (0, 1):
            heads[h].ks_and, heads[h].ks_or = 0, 0
            heads[h].v_and, heads[h].v_or = 0x0, 0x8 if h == 0 else 0x7
            heads[h].vs_and, heads[h].vs_or = 0x7BFF, 0x0400
        job = m.Job(gen.getrandbits(32), 2 * tokens, 2 * tokens, heads)
        first = m.stream_beats(m.Job(job.seed, 0, 1, heads), m.STREAM_VALUE)[0][1]
        if all(m.decode_fp16(first[h])[2] == 1 for h in (0, 1)):
            return job


def full_range_heads(gen):
    heads = realistic_heads(gen)
    for head in heads:
        head.q_and, head.q_or = 0xFFFF, 0
        head.ks_and, head.ks_or = 0xFFFF, 0
        head.vs_and, head.vs_or = 0x7FFF, 0
    return heads


def run_sustained(gen):
    return [plain_job(gen, 2048)]


def run_power_virus(gen):
    return [virus_job(gen, 4096)]


def run_reset_core(gen):
    jobs = []
    for code in (ABORT_CORE_KEY, ABORT_CORE_QUERY, ABORT_CORE_CTX, ABORT_CORE_READOUT,
                 ABORT_CORE_KEY | OTHER_PHASE, ABORT_CORE_CTX | OTHER_PHASE):
        jobs.append(plain_job(gen, gen.randint(40, 120), code))
        jobs.append(plain_job(gen, gen.randint(17, 40)))
    return jobs


def run_reset_axil(gen):
    jobs = []
    for code in (AXIL_RESET_STREAM, AXIL_RESET_WRITE, AXIL_RESET_JOB_END,
                 AXIL_RESET_STREAM | OTHER_PHASE, AXIL_RESET_JOB_END | OTHER_PHASE):
        jobs.append(plain_job(gen, gen.randint(40, 100), code))
    for k in range(4):
        jobs.append(plain_job(gen, 20, AXIL_RESET_AFTER_DONE + k))
    jobs.append(plain_job(gen, 30))
    return jobs


def run_reset_both(gen):
    jobs = []
    for code in (ABORT_BOTH_KEY, ABORT_BOTH_VALUE, ABORT_BOTH_KEY | OTHER_PHASE):
        jobs.append(plain_job(gen, gen.randint(40, 100), code))
        jobs.append(plain_job(gen, gen.randint(17, 30)))
    for k in range(6):
        jobs.append(plain_job(gen, 18, CORE_RESET_AFTER_CTRL + k))
    for k in range(6):
        jobs.append(plain_job(gen, 18, CORE_RESET_AFTER_CLEAR + k))
    jobs.append(plain_job(gen, 20, SCAN_SHIFT))
    return jobs


def run_stream_errors(gen):
    errors = [
        (1000, 200),   # value TLAST on beat 1 of token 99, 900 keys left
        (64, 81),      # value TLAST on beat 0 of token 40
        (50, 106),     # three tokens of values too many
        (30, 61),      # one value beat too many, its TLAST on beat 0
        (40, 32),      # value TLAST at the end of block 0
        (20, 1),       # value TLAST on beat 0 of token 0
    ]
    jobs = []
    for tokens, value_beats in errors:
        job = plain_job(gen, tokens)
        job.value_beats = value_beats
        jobs.append(job)
        jobs.append(plain_job(gen, gen.randint(17, 50)))
    for key_beats, value_beats in ((75, 74), (33, 34), (1, 0)):
        job = plain_job(gen, 1)
        job.key_beats, job.value_beats = key_beats, value_beats
        jobs.append(job)
        jobs.append(plain_job(gen, gen.randint(17, 50)))
    return jobs


def run_stalls(gen):
    jobs = [plain_job(gen, n) for n in (1, 16, 17, 100)]
    jobs.append(plain_job(gen, 400, LONG_VALUE_STALL))
    jobs.append(plain_job(gen, 60, CTX_BACKPRESSURE))
    jobs.append(plain_job(gen, 250))
    return jobs


def run_key_end_late(gen):
    # (tokens, value beats): the key TLAST comes on beat 0 of token N after
    # the values of every full block have been taken
    cases = [
        (16, 34),   # one value token too many
        (32, 65),   # one value beat too many, its TLAST on beat 0
        (16, 32),   # values end on token N-1
        (20, 40),   # values of the short block wait for the key end
    ]
    jobs = []
    for tokens, value_beats in cases:
        job = plain_job(gen, tokens, KEY_END_LATE)
        job.key_beats, job.value_beats = 2 * tokens + 1, value_beats
        jobs.append(job)
        jobs.append(plain_job(gen, gen.randint(17, 50)))
    return jobs


def run_axil(gen):
    jobs = [plain_job(gen, 24, END_PHASE), plain_job(gen, 24, END_PHASE | OTHER_PHASE)]
    for k in range(11):
        jobs.append(plain_job(gen, 18, CLEAR_AT_EVENT + k))
    jobs.append(plain_job(gen, 40, ENABLE_OFF))
    jobs.append(plain_job(gen, 20))
    # STATUS read back to back through the job: the query presented 0 to 3
    # clk edges after a read address, the last context beat taken 2 to 5 clk
    # edges after one, then two jobs that start and end where they fall
    jobs += [plain_job(gen, 20, STATUS_STREAM + k) for k in range(4)]
    jobs += [plain_job(gen, 21, STATUS_STREAM_FREE), plain_job(gen, 22, STATUS_STREAM_FREE)]
    return jobs


def run_random(gen):
    jobs = [m.Job(gen.getrandbits(32), 2 * n, 2 * n, realistic_heads(gen)) for n in (333, 47)]
    jobs += [m.Job(gen.getrandbits(32), 2 * n, 2 * n, extreme_heads(gen)) for n in (130, 2, 65)]
    jobs += [m.Job(gen.getrandbits(32), 2 * n, 2 * n, full_range_heads(gen)) for n in (90, 31)]
    zeros = realistic_heads(gen)
    for head in zeros:
        head.q_and = 0
        head.v_and = 0
    jobs.append(m.Job(gen.getrandbits(32), 80, 80, zeros))
    jobs.append(rising_exponent_job(gen, 9000))
    return jobs


def run_value_scale(gen):
    """Jobs of 64 tokens whose token 0 has another value scale than the rest,
    each head held to 1% of its weighted full scale, and one job with a
    token 0 at 1,024 times the others' scale, which is not."""
    jobs = []
    for mode in (m.MODE_SINK_LOW, m.MODE_SINK_LOW, m.MODE_SINK_LOW,
                 m.MODE_SINK_ZERO, m.MODE_SINK_ZERO, m.MODE_SINK_ZERO, m.MODE_RANDOM):
        heads = [m.value_scale_head() for _ in range(m.HEADS)]
        jobs.append(m.Job(gen.getrandbits(32), 128, 128, heads, mode=mode, scale_check=True))
    heads = [m.value_scale_head() for _ in range(m.HEADS)]
    jobs.append(m.Job(gen.getrandbits(32), 128, 128, heads, mode=m.MODE_SINK_HIGH))
    return jobs


RUNS = {
    "sustained": run_sustained,
    "power_virus": run_power_virus,
    "reset_core": run_reset_core,
    "reset_axil": run_reset_axil,
    "reset_both": run_reset_both,
    "stream_errors": run_stream_errors,
    "stalls": run_stalls,
    "key_end_late": run_key_end_late,
    "axil": run_axil,
    "random": run_random,
    "value_scale": run_value_scale,
}


WEAKENED = {
    "repeat_beat": m.VIRUS_REPEAT_BEAT,
    "flat_block": m.VIRUS_FLAT_BLOCK,
    "key_gap": m.VIRUS_KEY_GAP,
}


def write_weakened(out, weakness):
    """The power-virus job with one duty missing, as power_virus_WEAKNESS.hex."""
    gen = random.Random(zlib.crc32(b"power_virus"))
    job = run_power_virus(gen)[0]
    job.control = WEAKENED[weakness]
    result = m.run_job(job)
    path = os.path.join(out, "power_virus_%s.hex" % weakness)
    m.write_case_file(path, "power_virus (weakened: %s)" % weakness, [job], [result], GENERATOR)
    print("power_virus, weakened by %s: %s" % (weakness, path))


def main(argv):
    parser = argparse.ArgumentParser(description="Write the bench's expected-result files.")
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--weaken", choices=sorted(WEAKENED),
                        help="write only a copy of the power-virus job with this duty missing")
    parser.add_argument("runs", nargs="*", default=sorted(RUNS))
    args = parser.parse_args(argv)
    os.makedirs(args.out, exist_ok=True)
    if args.weaken:
        write_weakened(args.out, args.weaken)
        return 0
    for name in args.runs:
        gen = random.Random(zlib.crc32(name.encode()))
        jobs = RUNS[name](gen)
        results = [m.run_job(job) for job in jobs]
        if name == "power_virus":
            for h, refs in enumerate(results[0].refs):
                steps = [b - a for a, b in zip(refs, refs[1:])]
                assert min(steps) >= 1, (h, min(steps))
        path = os.path.join(args.out, name + ".hex")
        m.write_case_file(path, name, jobs, results, GENERATOR)
        skipped = sum(8 - bin(r.head_bound).count("1") for r in results)
        checked = [m.scale_error(r, h) for j, r in zip(jobs, results) if j.scale_check for h in range(m.HEADS)]
        scale = ", worst head %.2f%% of its weighted full scale" % (100 * max(checked)) if checked else ""
        print("%s: %d jobs, %d heads without the double-precision bound%s, %s"
              % (name, len(jobs), skipped, scale, path))
        if checked:
            assert max(checked) <= SCALE_LIMIT, "a head of %s is over its full-scale limit" % name
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
