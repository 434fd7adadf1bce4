#!/usr/bin/env python3
# ============================================================================
# test_model.py  Self-checks of the reference model
# ============================================================================

import sys

import stilbite_model as model

failures = []


def check(name, actual, expected):
    if actual != expected:
        failures.append(name)
        print("FAIL %-28s actual %s expected %s" % (name, actual, expected))
    else:
        print("ok   %s" % name)


# ----------------------------------------------------------------------------
# Rounding and saturation
# ----------------------------------------------------------------------------

def test_rnd_sat():
    check("rnd s=0", model.rnd(-7, 0), -7)
    check("rnd 5/2", model.rnd(5, 1), 3)
    check("rnd -5/2", model.rnd(-5, 1), -3)
    check("rnd 4/2", model.rnd(4, 1), 2)
    check("rnd -2/4", model.rnd(-2, 2), -1)
    check("rnd 1/4", model.rnd(1, 2), 0)
    check("rnd -1/4", model.rnd(-1, 2), 0)
    check("rnd -3/4", model.rnd(-3, 2), -1)
    check("rnd 384/256", model.rnd(384, 8), 2)
    check("rnd -383/256", model.rnd(-383, 8), -1)
    check("sat 20 high", model.sat(600000, 20), 524287)
    check("sat 20 low", model.sat(-600000, 20), -524288)
    check("sat 20 edge", model.sat(-524288, 20), -524288)
    check("sat 15 high", model.sat(16384, 15), 16383)
    check("sat 15 low", model.sat(-16385, 15), -16384)


# ----------------------------------------------------------------------------
# Mapper worked by hand
# ----------------------------------------------------------------------------

# QPSK, L = (4, -2, ...): tI = 195, tQ = -118.
#   xsI = rnd(195 * 11585, 12) = rnd(2259075 / 4096 = 551.53) = 552
#   xsQ = rnd(-118 * 11585, 12) = rnd(-1367030 / 4096 = -333.75) = -334
#   varI = 65536 - 38025 = 27511, varQ = 65536 - 13924 = 51612
#   v = rnd(79123 * 32768, 16) = rnd(39561.5) = 39562 (a tie)
# 16-QAM, L = (3, -1, -5, 0, 7, -7):
#   I: t0 = 163, t1 = -217, a = rnd(163 * 729 / 256 = 464.17) = 464,
#      e = 327680 + 222208 = 549888, var = 549888 - 215296 = 334592
#   Q: t0 = -63, t1 = 0, a = -126, e = 327680, var = 311804
#   xsI = rnd(464 * 5181 / 4096 = 586.91) = 587
#   xsQ = rnd(-126 * 5181 / 4096 = -159.38) = -159
#   v = rnd(646396 * 6554 / 65536 = 64643.55) = 64644
# 64-QAM, L = (6, -16, 2, 15, -3, 1):
#   I: t = (232, 118, -163), m = rnd(118 * 675 / 256 = 311.13) = 311,
#      a = rnd(232 * 713 / 256 = 646.16) = 646,
#      e = 1376256 - 636928 + 166912 = 906240, var = 906240 - 417316 = 488924
#   Q: t = (-255, 255, 63), m = rnd(255 * 449 / 256 = 447.25) = 447,
#      a = rnd(-255 * 577 / 256 = -574.75) = -575,
#      e = 1376256 - 915456 - 64512 = 396288, var = 396288 - 330625 = 65663
#   xsI = rnd(646 * 2528 / 4096 = 398.70) = 399
#   xsQ = rnd(-575 * 2528 / 4096 = -354.88) = -355
#   v = rnd(554587 * 1560 / 65536 = 13201.23) = 13201
# vbar of 12 REs of v = 39562: rnd(474744 * 2731 / 2^20 = 1236.46) = 1236,
# and of 12 REs of 65535: rnd(2048.2) = 2048, clamped to 2047.

HAND_MAPPER = [
    ("mapper QPSK", (4, -2, 0, 0, 0, 0), model.QPSK, ((552, -334), 39562)),
    ("mapper 16-QAM", (3, -1, -5, 0, 7, -7), model.QAM16, ((587, -159), 64644)),
    ("mapper 64-QAM", (6, -16, 2, 15, -3, 1), model.QAM64, ((399, -355), 13201)),
]


def test_mapper(cases):
    for name, llrs, code, expected in cases:
        check(name, model.mapper(llrs, code), expected)
    check("TANH -16", model.TANH(-16), -255)
    check("TANH -9", model.TANH(-9), -250)
    check("vbar", model.average_variance([39562] * 12), 1236)
    check("vbar clamp", model.average_variance([65535] * 12), 2047)


# ----------------------------------------------------------------------------
# Tile arithmetic
# ----------------------------------------------------------------------------

def test_tile():
    # A share with a rounding tie: (512 + 0j) * (3 - 5j) / 1024 = 1.5 - 2.5j
    h = [[(0, 0)] * 16 for _ in range(8)]
    h[2][4] = (512, 0)
    soft = [(3, -5)] * 12
    check("share tie", model.shares(h, 4, soft)[0][2], (2, -3))

    # Residual saturates at the 15-bit limit in ring order
    y = [[(2047, -2048)] * 8 for _ in range(12)]
    big = [[(-4396, 4396)] * 8 for _ in range(12)]
    stages = model.residual(y, [big] * 16)
    check("residual after 3", stages[3][0][0], (2047 + 3 * 4396, -2048 - 3 * 4396))
    check("residual final", stages[16][0][0], (16383, -16384))

    # Matched filter at +2^19 saturates, -2^19 fits
    h = [[(-2048, -2048)] * 16 for _ in range(8)]
    r = [[(-16384, -16384)] * 8 for _ in range(12)]
    check("matched filter sat", model.matched_filter(h, 0, r)[0], (524287, 0))

    # Chain addition
    word = model.chain_word(model.chain_tag(3, 1, 0), [(524287, -524288), (5, -5)] + [(0, 0)] * 4)
    total = model.chain_add(word, [(1, -1), (-10, 10)] + [(0, 0)] * 4)
    check("chain add", model.chain_values(total)[:2], [(524287, -524288), (-5, 5)])
    check("chain tag kept", total & 0xFFFF, word & 0xFFFF)


# ----------------------------------------------------------------------------
# Template
# ----------------------------------------------------------------------------

def job_schedule(template, half, follows):
    """Slowest job order that the timing rules allow, against the template."""
    place = {word: offset for offset, word in template.layout(follows).items()}
    end = 0
    for a in range(8):
        end = max(place[("CHAN", a, 1)] + 1, end) + template.g
    share_margin = []
    for n in range(12):
        end = max(place[("PRIOR", n, half)] + 8, end) + template.c
        share_margin.append(place[("RESID1", n)] - (end - 1))
    last_prior = max(offset for word, offset in place.items() if word[0] == "PRIOR")
    end = max(last_prior + 10, end) + template.g
    for n in range(12):
        end = max(place[("RESID2", n)] + 1, end) + template.c
    return min(share_margin), end - 1 + 6, template.P + place[("CHAN", 0, 1)] + 1, end


def test_template():
    for units in (2, 3, 4):
        template = model.Template(units)
        check("template M=%d" % units, template.table(), model.SPEC_TABLE[units])
        for half in (0, 1):
            for follows in (False, True):
                margin, written, next_row, jobs_end = job_schedule(template, half, follows)
                name = "timing M=%d half %d%s" % (units, half, " after a block" if follows else "")
                check(name, (margin >= 4, written <= template.TE, next_row >= jobs_end), (True, True, True))


def test_ring_passage():
    # ring_out of tile u is ring_in of tile u + 1, and RESID2 is the RESID1 leaving tile 15
    import random
    rng = random.Random(5)
    codes = [rng.randint(0, 2) for _ in range(16)]
    h = [[(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(16)] for _ in range(8)]
    y = [[(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(8)] for _ in range(12)]
    llr = [[[rng.randint(-16, 15) for _ in range(6)] for _ in range(16)] for _ in range(12)]
    block = model.Block(4, h, y, llr, codes)
    result = model.compute_block(block)
    template = model.Template(3)
    streams = [model.tile_ring_streams(template, [block], [result], [1], [0], u, template.TE + 1)
               for u in range(16)]
    check("ring passage", all(streams[u][1] == streams[u + 1][0] for u in range(15)), True)
    resid1_out = [value for value in streams[15][1] if (value >> 13) & 7 == model.KIND_RESID1]
    resid2_in = [value for value in streams[0][0] if (value >> 13) & 7 == model.KIND_RESID2]
    relabelled = [value ^ ((model.KIND_RESID1 ^ model.KIND_RESID2) << 13) for value in resid1_out]
    check("RESID2 is the returning RESID1", relabelled, resid2_in)


# ----------------------------------------------------------------------------
# Link aborts
# ----------------------------------------------------------------------------

def test_link_abort():
    nodes = 16
    cycles = 400
    settle = 3 * nodes + model.ABORT_CYCLES + 2
    for reset_node in (0, 5, 15):
        resets = {reset_node: set(range(100, 120))}
        aborts, ends = model.link_levels(nodes, resets, cycles)
        others = [len(aborts[i]) for i in range(nodes) if i != reset_node]
        check("abort once, reset of node %d" % reset_node, others, [1] * (nodes - 1))
        check("both ends fall, reset of node %d" % reset_node,
              (0 in [end[0] for end in ends[100:]], 0 in [end[1] for end in ends[100:]]), (True, True))
        check("levels settle, reset of node %d" % reset_node,
              all(end == (1, 1) for end in ends[120 + settle:]), True)

    # Node 0 reset while the chain issues word 40 of block 5
    aborted = model.aborted_nodes(nodes, {0: set(range(100, 120))}, cycles)
    stop = 5 * model.CHAIN_WORDS + 40
    configs = [("frame", 21, 2), ("restart", 21, 2)]
    output = model.chain_frames(nodes, configs, {"frame": [stop if hit else None for hit in aborted]})
    check("every node aborts", aborted, [True] * nodes)
    check("every node leaves the same words", all(words == output[0] for words in output), True)
    check("block 5 abandoned", [("frame", 0, 5, 79) in words for words in output], [False] * nodes)


def test_resend():
    nodes = 16
    cycles = 600
    late = []
    for reset_node in range(nodes):
        for length in (1, 4, 20, 60):
            aborts, ends = model.link_levels(nodes, {reset_node: set(range(100, 100 + length))}, cycles)
            resend = model.resend_cycle(nodes, ends)
            last_abort = max(start for starts in aborts for start in starts)
            fall_after = any(end != (1, 1) for end in ends[resend or 0:])
            if resend is None or resend < last_abort + 2 + model.ABORT_CYCLES or fall_after:
                late.append((reset_node, length, resend))
    check("resend after every fall", late, [])

    # Resending once both levels are high again misses the far end's fall
    aborts, ends = model.link_levels(nodes, {1: set(range(100, 120))}, cycles)
    early = model.resend_cycle(nodes, ends, quiet=1)
    check("one-cycle wait resends too early", early < aborts[nodes - 1][0], True)

    # Node 4 reset while nodes 3 and 5 are held in reset
    resets = {3: set(range(100, 400)), 4: set(range(250, 260)), 5: set(range(100, 400))}
    aborts, ends = model.link_levels(nodes, resets, cycles)
    check("absorbed fall reaches no end", all(end == (1, 1) for end in ends[200:]), True)
    check("absorbed fall aborts no node", [start for starts in aborts for start in starts if start >= 200], [])


def main():
    cases = list(HAND_MAPPER)
    if "--wrong" in sys.argv:
        # Truncation in place of rounding, to see the check fail
        name, llrs, code, _ = cases[0]
        cases[0] = (name + " (wrong)", llrs, code, ((551, -333), 39561))
    test_rnd_sat()
    test_mapper(cases)
    test_tile()
    test_template()
    test_ring_passage()
    test_link_abort()
    test_resend()
    if failures:
        print("MODEL CHECK FAIL (%d)" % len(failures))
        return 1
    print("MODEL CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
