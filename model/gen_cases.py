#!/usr/bin/env python3
# ============================================================================
# gen_cases.py  Writes the tile and node test vectors
# ============================================================================

import argparse
import json
import re
import os
import random
import sys

import stilbite_model as model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LEAD_CYCLES = 8
TRAIL_CYCLES = 8


# ============================================================================
# Random data
# ============================================================================

def random_complex(rng, bits, scale=1.0):
    top = int(((1 << (bits - 1)) - 1) * scale)
    return (rng.randint(-top - 1, top), rng.randint(-top - 1, top))


def random_channel(rng, scale=1.0):
    return [[random_complex(rng, 12, scale) for _ in range(16)] for _ in range(8)]


def random_samples(rng, scale=1.0):
    return [[random_complex(rng, 12, scale) for _ in range(8)] for _ in range(12)]


def random_llr(rng):
    return [[[rng.randint(-16, 15) for _ in range(6)] for _ in range(16)] for _ in range(12)]


def random_codes(rng):
    # Every modulation appears at least once
    codes = [rng.randint(0, 2) for _ in range(16)]
    for code, user in zip((0, 1, 2), rng.sample(range(16), 3)):
        codes[user] = code
    return codes


def random_block(rng, number, codes, scale=1.0):
    return model.Block(number, random_channel(rng, scale), random_samples(rng, scale), random_llr(rng), codes)


def random_chain_values(rng, scale):
    return [random_complex(rng, 20, scale) for _ in range(6)]


def upstream_words(rng, block_numbers, scale=0.5):
    words = []
    for number in block_numbers:
        for position in range(model.CHAIN_WORDS):
            values = random_chain_values(rng, scale) if scale > 0 else [(0, 0)] * 6
            words.append(model.chain_word(model.expected_tag(number, position), values))
    return words


# ============================================================================
# Extreme data
# ============================================================================

def extreme_block(number, sign):
    """Residual saturation in both directions and a matched filter at +2^19.

    Every channel entry is -2048 - 2048j and every soft symbol +-1099 (64-QAM
    at full LLRs), so each tile moves the residual by 2198 + 2198j towards the
    sign of the samples. The sign of the samples alternates from RE to RE.
    """
    h = [[(-2048, -2048)] * 16 for _ in range(8)]
    y = []
    llr = []
    for n in range(12):
        negative = (n % 2 == 0) == (sign > 0)
        y.append([(-2048, -2048) if negative else (2047, 2047)] * 8)
        first = -16 if negative else 15
        llr.append([[first, 0, -16, 0, -16, 0] for _ in range(16)])
    return model.Block(number, h, y, llr, [model.QAM64] * 16)


def fit_variance_sum(rng, u, llr, code, target):
    """Change user u's LLRs so that its 12 variances sum to target."""
    options = {}
    for t0 in range(-16, 16):
        for t1 in range(-16, 16):
            for t2 in range(-16, 16):
                if code == model.QPSK and (t1 or t2):
                    continue
                _, v = model.mapper((t0, t1, t2, t0, t1, t2), code)
                options.setdefault(v, (t0, t1, t2))
    values = sorted(options)
    for _ in range(5000):
        picked = [rng.choice(values) for _ in range(10)]
        rest = target - sum(picked)
        for v in values:
            if rest - v in options:
                picked += [v, rest - v]
                for n, value in enumerate(picked):
                    t0, t1, t2 = options[value]
                    llr[n][u] = [t0, t1, t2, t0, t1, t2]
                return
    raise RuntimeError("no LLR set sums to %d" % target)


def adjust_to_tie(value, half):
    """Offset in [-half, half) that moves value onto an odd multiple of half."""
    offset = (half - value) % (2 * half)
    if offset >= half:
        offset -= 2 * half
    return offset


def tie_block(rng, number, u, codes):
    """Rounding ties of the Gram row, the weighting and the matched filter for tile u.

    h(7, u) is 1, so the Gram value G(k) moves one for one with h(7, k) and the
    matched filter Z(n) with y(7, n). The own average variance is 1536, which
    makes W(k) a tie wherever G20(k) is 2 modulo 4.
    """
    codes = list(codes)
    codes[u] = model.QPSK
    block = model.Block(number, random_channel(rng, 0.5), random_samples(rng, 0.5), random_llr(rng), codes)
    block.h[7][u] = (1, 0)
    fit_variance_sum(rng, u, block.llr, model.QPSK, 589824)

    gram_row = model.gram(block.h, u)
    for k in range(16):
        if k == u or abs(gram_row[k][0]) < 300 or abs(gram_row[k][1]) < 300:
            continue
        re = block.h[7][k][0] + adjust_to_tie(gram_row[k][0], 128)
        im = block.h[7][k][1] + adjust_to_tie(gram_row[k][1], 128)
        if -2048 <= re <= 2047 and -2048 <= im <= 2047:
            block.h[7][k] = (re, im)

    result = model.compute_block(block)
    for n in range(12):
        raw = (0, 0)
        for a in range(8):
            raw = model.cadd(raw, model.cmul_conj(block.h[a][u], result.stages[16][n][a]))
        if min(abs(raw[0]), abs(raw[1])) < 1024:
            continue
        re = block.y[n][7][0] + adjust_to_tie(raw[0], 512)
        im = block.y[n][7][1] + adjust_to_tie(raw[1], 512)
        if -2048 <= re <= 2047 and -2048 <= im <= 2047:
            block.y[n][7] = (re, im)
    return block


# LLR triples (L0, L2, L4) that give a rounding tie in 64-QAM
A64_TIE_PLUS = (2, -16, -4)
A64_TIE_MINUS = (-11, -16, -4)
XS_TIE_PLUS = (1, -11, 6)
XS_TIE_MINUS = (-16, -4, 10)


def mapper_block(rng, number, u, codes):
    codes = list(codes)
    codes[u] = model.QAM64
    block = random_block(rng, number, codes)

    # Shares of an odd soft symbol with h = 512 are ties
    block.h[5][u] = (512, 0)
    block.h[6][u] = (-512, 0)
    for n, (in_phase, quadrature) in enumerate(((A64_TIE_PLUS, XS_TIE_MINUS), (A64_TIE_MINUS, XS_TIE_PLUS))):
        block.llr[n][u] = [in_phase[0], quadrature[0], in_phase[1], quadrature[1], in_phase[2], quadrature[2]]
    return block


def clamp_block(rng, number, u, codes):
    """Zero LLRs in QPSK give v = 65536 and a sum over the 12 REs above 2047.5."""
    codes = list(codes)
    codes[u] = model.QPSK
    block = random_block(rng, number, codes)
    for n in range(12):
        block.llr[n][u] = [0] * 6
    return block


def vbar_tie_block(rng, number, u, codes):
    codes = list(codes)
    codes[u] = model.QPSK
    block = random_block(rng, number, codes)
    fit_variance_sum(rng, u, block.llr, model.QPSK, 1 << 19)
    return block


def crafted_block(rng, number, codes):
    values = (-2048, 2047, -2047, 2046, -512, 512, -128, 128, -1, 1, 0)
    h = [[(rng.choice(values), rng.choice(values)) for _ in range(16)] for _ in range(8)]
    y = [[(rng.choice(values), rng.choice(values)) for _ in range(8)] for _ in range(12)]
    return model.Block(number, h, y, random_llr(rng), codes)


# ============================================================================
# Event coverage of one tile
# ============================================================================

def tile_events(block, result, u, chain_words):
    model.events = {}
    for n in range(12):
        model.mapper(block.llr[n][u], block.codes[u])
    model.average_variance(result.variance[u])
    model.weight(model.gram(block.h, u), result.vbar[u])
    model.shares(block.h, u, result.soft[u])
    model.residual(result.stages[u], [result.shares[u]])
    model.matched_filter(block.h, u, result.stages[16])
    for position, word in enumerate(chain_words):
        model.tile_chain_stage(word, u, position, block.number, result)
    found = model.events
    model.events = None
    return found


REACHABLE = ["a64.tie+", "a64.tie-", "xs.tie+", "xs.tie-", "v.tie+", "vbar.tie+",
             "v.clamp", "vbar.clamp", "g20.tie+", "g20.tie-",
             "w.tie+", "w.tie-", "s.tie+", "s.tie-", "r.sat+", "r.sat-",
             "z.tie+", "z.tie-", "z.sat+", "chain.sat+", "chain.sat-"]


# ============================================================================
# File writing
# ============================================================================

def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def case_dir(name):
    path = os.path.join(ROOT, "tests", "cases", name)
    os.makedirs(path, exist_ok=True)
    return path


# ============================================================================
# Tile cases
# ============================================================================

def early_row_template(mac_units):
    """Even rows from row 2 on come half a Gram job early.

    Row a + 1 then fills the free row buffer while the Gram job of row a is
    still reading the other one, which the block template never does.
    """
    template = model.Template(mac_units)
    lead = template.g // 2
    for a in range(2, model.ANTENNAS, 2):
        for half in range(2):
            word = template.fixed.pop(1 + template.g * a + half)
            template.fixed[1 + template.g * a + half - lead] = word
    return template


def write_tile_case(name, mac_units, u, blocks, chain_in, gaps=None, template=None):
    if template is None:
        template = model.Template(mac_units)
    results = [model.compute_block(block) for block in blocks]
    slots = [index % model.RESULT_SLOTS for index in range(len(blocks))]
    starts = [LEAD_CYCLES]
    for index in range(1, len(blocks)):
        gap = template.P if gaps is None else gaps[index - 1]
        starts.append(starts[-1] + gap)
    cycles = starts[-1] + template.TE + 1 + TRAIL_CYCLES
    ring_in, ring_out = model.tile_ring_streams(template, blocks, results, slots, starts, u, cycles)
    chain_out = model.tile_chain_output(chain_in, u, blocks, results)

    path = case_dir(name)
    write_hex(os.path.join(path, "params.hex"), [u, mac_units, cycles, len(chain_in)], 8)
    write_hex(os.path.join(path, "ring_in.hex"), ring_in, 65)
    write_hex(os.path.join(path, "ring_out.hex"), ring_out, 65)
    write_hex(os.path.join(path, "chain_in.hex"), chain_in, 64)
    write_hex(os.path.join(path, "chain_out.hex"), chain_out, 64)

    changed = sum(1 for a, b in zip(chain_in, chain_out) if a != b)
    events = {}
    for index, block in enumerate(blocks):
        words = chain_in[index * 80:(index + 1) * 80]
        for key, count in tile_events(block, results[index], u, words).items():
            events[key] = events.get(key, 0) + count
    return cycles, changed, events


def tile_cases(mac_units, suffix, selected):
    summary = {}

    def run(name, seed, u, build, template=None):
        if selected and name not in selected:
            return
        rng = random.Random(seed)
        blocks, chain_in, gaps = build(rng, u)
        summary[name + suffix] = write_tile_case("tile_" + name + suffix, mac_units, u, blocks, chain_in, gaps,
                                                 template)

    def two_blocks(rng, u):
        codes = random_codes(rng)
        blocks = [random_block(rng, 0, codes), random_block(rng, 1, codes)]
        return blocks, upstream_words(rng, [0, 1]), None

    run("basic", 101, 5, two_blocks)
    run("user0", 102, 0, two_blocks)
    run("user15", 103, 15, two_blocks)

    def saturation(rng, u):
        codes = random_codes(rng)
        blocks = [extreme_block(0, 1), extreme_block(1, -1), tie_block(rng, 2, u, codes),
                  mapper_block(rng, 3, u, codes), clamp_block(rng, 4, u, codes), vbar_tie_block(rng, 5, u, codes)]

        # Upstream values at both limits for the own user's words
        words = []
        for block in blocks:
            for position in range(80):
                values = random_chain_values(rng, 1.0)
                if position // 5 == u:
                    values = [(524287, -524288), (-524288, 524287), (524287, 524287),
                              (-524288, -524288), (1, -1), (-524288, 524287)]
                words.append(model.chain_word(model.expected_tag(block.number, position), values))
        return blocks, words, None

    run("saturation", 104, 9, saturation)

    def stream(rng, u):
        codes = random_codes(rng)
        frame = [random_block(rng, b, codes) for b in range(3)]
        blocks = []
        for iteration in range(2):
            for b in range(3):
                blocks.append(model.Block(b, frame[b].h, frame[b].y, random_llr(rng), codes))
        return blocks, upstream_words(rng, [block.number for block in blocks]), None

    run("stream", 105, 10, stream)

    def marked(rng, u):
        codes = random_codes(rng)
        blocks = [random_block(rng, 0, codes), random_block(rng, 1, codes)]
        words = upstream_words(rng, [0, 1])
        for index in (5 * u, 5 * u + 3, 80 + 5 * u + 4, 7, 80 + 79):
            words[index] |= model.MARK
        return blocks, words, None

    run("marked", 106, 3, marked)

    def bad_tag(rng, u):
        codes = random_codes(rng)
        blocks = [random_block(rng, 6, codes), random_block(rng, 7, codes)]
        words = upstream_words(rng, [6, 7])
        values = model.chain_values(words[5 * u + 1])
        words[5 * u + 1] = model.chain_word(model.chain_tag(13, u, 1), values)
        values = model.chain_values(words[80 + 5 * u + 2])
        words[80 + 5 * u + 2] = model.chain_word(model.chain_tag(6, u, 2), values)
        values = model.chain_values(words[80 + 5 * u + 3])
        words[80 + 5 * u + 3] = model.chain_word(model.chain_tag(7, u, 4), values)
        # Own user and block at another user's position: the tile compares
        # user, block and segment only, so this word gets its values added
        values = model.chain_values(words[80 + 5 * (u + 1)])
        words[80 + 5 * (u + 1)] = model.chain_word(model.chain_tag(7, u, 0), values)
        return blocks, words, None

    run("bad_tag", 107, 12, bad_tag)

    def gapped(rng, u):
        codes = random_codes(rng)
        blocks = [random_block(rng, b, codes) for b in range(3)]
        template = model.Template(mac_units)
        return blocks, upstream_words(rng, [0, 1, 2]), [template.TE + 1, template.TE + 9]

    run("gaps", 108, 8, gapped, early_row_template(mac_units))
    return summary


# ============================================================================
# Node cases
# ============================================================================

def write_node_case(name, mac_units, frames, chain_in):
    load = []
    prior = []
    for frame in frames:
        load += model.config_packet(len(frame.blocks), frame.iterations, frame.head, frame.codes)
        for b, block in enumerate(frame.blocks):
            load += model.channel_packet(b, block.h)
        for b, block in enumerate(frame.blocks):
            load += model.samples_packet(b, block.y)
        for iteration, b in model.frame_order(frame):
            prior += model.prior_beats(frame.priors[iteration][b])
    chain_out, marked = model.node_chain_out(frames, chain_in)

    path = case_dir(name)
    first = frames[0]
    params = [len(first.blocks), first.iterations, first.head, mac_units,
              len(load), len(prior), len(chain_in), len(chain_out)]
    write_hex(os.path.join(path, "params.hex"), params, 8)
    write_hex(os.path.join(path, "load.hex"), [model.beat_value(beat) for beat in load], 33)
    write_hex(os.path.join(path, "prior.hex"), [model.beat_value(beat) for beat in prior], 33)
    write_hex(os.path.join(path, "chain_in.hex"), chain_in if chain_in else [0], 64)
    write_hex(os.path.join(path, "chain_out.hex"), chain_out, 64)
    return len(load), len(prior), len(chain_in), len(chain_out), marked


def random_frame(rng, blocks, iterations, head, scale=1.0):
    codes = random_codes(rng)
    data = [model.Block(b, random_channel(rng, scale), random_samples(rng, scale), None, codes)
            for b in range(blocks)]
    priors = [[random_llr(rng) for _ in range(blocks)] for _ in range(iterations)]
    return model.Frame(data, iterations, head, codes, priors)


def frame_upstream(rng, frame, scale=0.5):
    if frame.head:
        return []
    return upstream_words(rng, [b for _, b in model.frame_order(frame)], scale)


def node_cases(mac_units, folder=""):
    summary = {}

    def run(name, seed, build):
        rng = random.Random(seed)
        frames, chain_in = build(rng)
        summary[name] = write_node_case(os.path.join(folder, "node_" + name), mac_units, frames, chain_in)

    def workload(rng):
        frame = random_frame(rng, 6, 2, 0)
        return [frame], frame_upstream(rng, frame)

    def head(rng):
        frame = random_frame(rng, 2, 1, 1)
        return [frame], []

    def late_load(rng):
        frame = random_frame(rng, 3, 1, 0)
        return [frame], frame_upstream(rng, frame)

    def next_frame(rng):
        first = random_frame(rng, 2, 2, 0)
        second = random_frame(rng, 2, 1, 0)
        return [first, second], frame_upstream(rng, first) + frame_upstream(rng, second)

    def bad_tag(rng):
        frame = random_frame(rng, 3, 1, 0)
        words = frame_upstream(rng, frame)
        # Words 1, 40 and 80 of blocks 0, 1 and 2: wrong segment, block, user
        words[0] = (words[0] & ~model.TAG_MASK) | model.chain_tag(0, 0, 3)
        words[80 + 39] = (words[80 + 39] & ~model.TAG_MASK) | model.chain_tag(13, 7, 4)
        words[160 + 79] = (words[160 + 79] & ~model.TAG_MASK) | model.chain_tag(2, 3, 4)
        return [frame], words

    def saturation(rng):
        codes = [model.QAM64] * 16
        first = extreme_block(0, 1)
        second = extreme_block(1, -1)
        third = crafted_block(rng, 2, codes)
        blocks = [first, second, third]
        priors = [[first.llr, second.llr, random_llr(rng)]]
        frame = model.Frame(blocks, 1, 0, codes, priors)
        words = []
        for b in range(3):
            for position in range(80):
                limit = 524287 if (position + b) % 2 else -524288
                values = [(limit, -limit - 1)] * 3 + [random_complex(rng, 20) for _ in range(3)]
                words.append(model.chain_word(model.expected_tag(b, position), values))
        return [frame], words

    def small(rng):
        frame = random_frame(rng, 1, 1, 0)
        return [frame], frame_upstream(rng, frame)

    # Thirteen blocks, so that block 12's priors are taken again in the second iteration
    def long_frame(rng):
        frame = random_frame(rng, 13, 2, 0)
        return [frame], frame_upstream(rng, frame)

    run("workload", 201, workload)
    run("head", 202, head)
    run("late_load", 203, late_load)
    run("next_frame", 204, next_frame)
    run("bad_tag", 205, bad_tag)
    run("saturation", 206, saturation)
    run("small", 207, small)
    run("long_frame", 208, long_frame)
    return summary


# ============================================================================
# Main
# ============================================================================

def design_mac_units(design_path):
    """MAC_UNITS of the units package that the design's file list names."""
    with open(os.path.join(ROOT, design_path)) as design_file:
        files = json.load(design_file)["files"]
    packages = [name for name in files if name.endswith("stilbite_units_pkg.sv")]
    if len(packages) != 1:
        raise SystemExit("%s names %d units packages, not one" % (design_path, len(packages)))
    with open(os.path.join(ROOT, packages[0])) as package:
        found = re.search(r"parameter\s+int\s+MAC_UNITS\s*=\s*(\d+)", package.read())
    if not found:
        raise SystemExit("%s sets no MAC_UNITS" % packages[0])
    return int(found.group(1))


def design_variant(design_path):
    """The part of the level's name after tile or node, such as m3."""
    level = os.path.splitext(os.path.basename(design_path))[0]
    return level.partition("_")[2]


def main():
    parser = argparse.ArgumentParser(description="Write the Stilbite-DET test vectors")
    parser.add_argument("--design", default="designs/node.json",
                        help="design whose units package gives MAC_UNITS")
    parser.add_argument("--mac-units", type=int, choices=(2, 3, 4),
                        help="tile cases for another unit count, named tile_<case>_m<N>")
    parser.add_argument("--tile-only", action="store_true")
    parser.add_argument("--node-only", action="store_true")
    parser.add_argument("--cases", default="", help="comma-separated tile cases (default all)")
    parser.add_argument("--quiet", action="store_true")
    args = parser.parse_args()

    design_units = design_mac_units(args.design)
    variant = design_variant(args.design)
    mac_units = design_units if args.mac_units is None else args.mac_units
    if mac_units != design_units:
        suffix = "_m%d" % mac_units
    else:
        suffix = "_" + variant if variant else ""
    node_folder = variant if mac_units == design_units else None

    if not args.node_only:
        for name, (cycles, changed, events) in tile_cases(mac_units, suffix, [name for name in args.cases.split(",") if name]).items():
            if args.quiet:
                continue
            print("tile_%-16s %5d ring cycles, %3d chain words changed" % (name, cycles, changed))
            if name.startswith("saturation"):
                missing = [key for key in REACHABLE if key not in events]
                print("    events: %s" % " ".join("%s=%d" % item for item in sorted(events.items())))
                print("    not hit: %s" % (" ".join(missing) if missing else "none"))
    if not args.tile_only and node_folder is not None:
        for name, (load, prior, chain_in, chain_out, marked) in node_cases(mac_units, node_folder).items():
            if not args.quiet:
                print("node_%-16s load %4d, prior %4d, chain_in %4d, chain_out %4d, marked %s"
                      % (name, load, prior, chain_in, chain_out, marked))
    return 0


if __name__ == "__main__":
    sys.exit(main())
