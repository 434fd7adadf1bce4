# ============================================================================
# stilbite_model.py  Bit-exact reference model of Stilbite-DET
# ============================================================================

USERS = 16
ANTENNAS = 8
BLOCK_RES = 12
CHAIN_WORDS = 80
RING_LAP = 35
RESULT_SLOTS = 3

KIND_CONFIG = 1
KIND_CHAN = 2
KIND_PRIOR = 3
KIND_RESID1 = 4
KIND_RESID2 = 5
KIND_END = 6

QPSK = 0
QAM16 = 1
QAM64 = 2

# Optional event record for coverage of rounding ties and saturation
events = None


def note(name):
    if events is not None:
        events[name] = events.get(name, 0) + 1


# ============================================================================
# Arithmetic
# ============================================================================

def rnd(x, s, point=None):
    if s == 0:
        return x
    half = 1 << (s - 1)
    if point is not None and (abs(x) & ((1 << s) - 1)) == half:
        note(point + (".tie+" if x > 0 else ".tie-"))
    if x >= 0:
        return (x + half) >> s
    return -((-x + half) >> s)


def sat(x, w, point=None):
    top = (1 << (w - 1)) - 1
    bottom = -(1 << (w - 1))
    if x > top:
        if point is not None:
            note(point + ".sat+")
        return top
    if x < bottom:
        if point is not None:
            note(point + ".sat-")
        return bottom
    return x


def crnd(x, s, point=None):
    return (rnd(x[0], s, point), rnd(x[1], s, point))


def csat(x, w, point=None):
    return (sat(x[0], w, point), sat(x[1], w, point))


def cmul(x, y):
    return (x[0] * y[0] - x[1] * y[1], x[0] * y[1] + x[1] * y[0])


def cmul_conj(x, y):
    # conj(x) * y
    return (x[0] * y[0] + x[1] * y[1], x[0] * y[1] - x[1] * y[0])


def cadd(x, y):
    return (x[0] + y[0], x[1] + y[1])


def csub(x, y):
    return (x[0] - y[0], x[1] - y[1])


def cscale(x, k):
    return (x[0] * k, x[1] * k)


# ============================================================================
# Soft-symbol mapper
# ============================================================================

TANH_POSITIVE = [0, 63, 118, 163, 195, 217, 232, 241,
                 247, 250, 253, 254, 255, 255, 255, 255]

NORM = {QPSK: 11585, QAM16: 5181, QAM64: 2528}
VARIANCE_SCALE = {QPSK: 32768, QAM16: 6554, QAM64: 1560}


def TANH(llr):
    if llr < -16 or llr > 15:
        raise ValueError("LLR out of the 5-bit range: %d" % llr)
    if llr == -16:
        return -255
    if llr < 0:
        return -TANH_POSITIVE[-llr]
    return TANH_POSITIVE[llr]


def dimension(t0, t1, t2, code):
    """Mean level a (1.0 = 256) and mean square e (1.0 = 65536) of one dimension."""
    if code == QPSK:
        a = t0
        e = 65536
    elif code == QAM16:
        a = rnd(t0 * (512 - t1), 8, "a16")
        e = 327680 - 1024 * t1
    elif code == QAM64:
        m = rnd(t1 * (512 - t2), 8, "m64")
        a = rnd(t0 * (1024 - m), 8, "a64")
        e = 1376256 - 2048 * m - 1024 * t2
    else:
        raise ValueError("modulation code %d" % code)
    var = e - a * a
    if var < 0:
        note("var.clamp")
        var = 0
    return a, var


def mapper(llrs, code):
    """Six LLRs of one user and RE to the soft symbol xs and variance v."""
    t = [TANH(llr) for llr in llrs]
    a_i, var_i = dimension(t[0], t[2], t[4], code)
    a_q, var_q = dimension(t[1], t[3], t[5], code)
    xs = (rnd(a_i * NORM[code], 12, "xs"), rnd(a_q * NORM[code], 12, "xs"))
    v = rnd((var_i + var_q) * VARIANCE_SCALE[code], 16, "v")
    if v > 65535:
        note("v.clamp")
        v = 65535
    return xs, v


def average_variance(variances):
    total = sum(variances)
    vbar = rnd(total * 2731, 20, "vbar")
    if vbar > 2047:
        note("vbar.clamp")
        vbar = 2047
    return vbar


# ============================================================================
# Tile results
# ============================================================================

def gram(h, u):
    """G(k) for every user k, h[a][k] the channel of the block."""
    row = []
    for k in range(USERS):
        total = (0, 0)
        for a in range(ANTENNAS):
            total = cadd(total, cmul_conj(h[a][u], h[a][k]))
        row.append(total)
    return row


def weight(gram_row, vbar):
    weighted = []
    for value in gram_row:
        g20 = csat(crnd(value, 8, "g20"), 20, "g20")
        weighted.append(csat(crnd(cscale(g20, vbar), 11, "w"), 20, "w"))
    return weighted


def shares(h, u, soft):
    """s[n][a] of tile u for the soft symbols soft[n] of its own user."""
    return [[csat(crnd(cmul(h[a][u], soft[n]), 10, "s"), 15, "s")
             for a in range(ANTENNAS)] for n in range(BLOCK_RES)]


def residual(y, share_list):
    """Residual after each tile in ring order.

    Returns stages[t][n][a], the residual after tiles 0 .. t-1 (stage 0 is the
    samples and stage 16 the final residual).
    """
    current = [[tuple(y[n][a]) for a in range(ANTENNAS)] for n in range(BLOCK_RES)]
    stages = [current]
    for tile_shares in share_list:
        current = [[csat(csub(current[n][a], tile_shares[n][a]), 15, "r")
                     for a in range(ANTENNAS)] for n in range(BLOCK_RES)]
        stages.append(current)
    return stages


def matched_filter(h, u, r_final):
    result = []
    for n in range(BLOCK_RES):
        total = (0, 0)
        for a in range(ANTENNAS):
            total = cadd(total, cmul_conj(h[a][u], r_final[n][a]))
        result.append(csat(crnd(total, 10, "z"), 20, "z"))
    return result


class Block:
    """Inputs of one block: h[a][k], y[n][a], llr[n][k][6] and codes[k]."""

    def __init__(self, number, h, y, llr, codes):
        self.number = number
        self.h = h
        self.y = y
        self.llr = llr
        self.codes = codes


class BlockResult:
    pass


def compute_block(block):
    """Every tile's W, Z, shares and the residual stages of one block."""
    result = BlockResult()
    result.soft = []
    result.variance = []
    result.vbar = []
    result.W = []
    result.Z = []
    result.shares = []
    for u in range(USERS):
        soft = []
        variances = []
        for n in range(BLOCK_RES):
            xs, v = mapper(block.llr[n][u], block.codes[u])
            soft.append(xs)
            variances.append(v)
        vbar = average_variance(variances)
        result.soft.append(soft)
        result.variance.append(variances)
        result.vbar.append(vbar)
        result.W.append(weight(gram(block.h, u), vbar))
        result.shares.append(shares(block.h, u, soft))
    result.stages = residual(block.y, result.shares)
    for u in range(USERS):
        result.Z.append(matched_filter(block.h, u, result.stages[USERS]))
    return result


def segment_values(result, u, segment):
    W = result.W[u]
    Z = result.Z[u]
    if segment == 0:
        return W[0:6]
    if segment == 1:
        return W[6:12]
    if segment == 2:
        return W[12:16] + [(0, 0), (0, 0)]
    if segment == 3:
        return Z[0:6]
    return Z[6:12]


# ============================================================================
# Field packing
# ============================================================================

def to_field(value, bits):
    if value < -(1 << (bits - 1)) or value >= (1 << (bits - 1)):
        raise ValueError("%d does not fit %d bits" % (value, bits))
    return value & ((1 << bits) - 1)


def from_field(field, bits):
    field &= (1 << bits) - 1
    if field >> (bits - 1):
        return field - (1 << bits)
    return field


def pack_complex(value, bits):
    return to_field(value[0], bits) | (to_field(value[1], bits) << bits)


def unpack_complex(field, bits):
    return (from_field(field, bits), from_field(field >> bits, bits))


# ============================================================================
# Ring words
# ============================================================================

def ring_header(kind, block=0, index=0, half=0, slot=0):
    return (kind << 13) | (block << 8) | (index << 4) | (half << 3) | slot


def ring_kind(word):
    return (word >> 13) & 7


def config_word(block, slot, codes):
    payload = 0
    for k in range(USERS):
        payload |= codes[k] << (2 * k)
    return ring_header(KIND_CONFIG, block, slot=slot) | (payload << 16)


def chan_word(block, a, half, h):
    payload = 0
    for j in range(8):
        payload |= pack_complex(h[a][8 * half + j], 12) << (24 * j)
    return ring_header(KIND_CHAN, block, a, half) | (payload << 16)


def prior_word(block, n, half, llr):
    payload = 0
    for j in range(8):
        field = 0
        for i in range(6):
            field |= to_field(llr[n][8 * half + j][i], 5) << (5 * i)
        payload |= field << (30 * j)
    return ring_header(KIND_PRIOR, block, n, half) | (payload << 16)


def resid_word(kind, block, n, r):
    payload = 0
    for a in range(ANTENNAS):
        payload |= pack_complex(r[a], 15) << (30 * a)
    return ring_header(kind, block, n) | (payload << 16)


def end_word(block):
    return ring_header(KIND_END, block)


# ============================================================================
# Chain words
# ============================================================================

MARK = 1 << 15
TAG_MASK = (1 << 12) - 1


def chain_tag(block, user, segment, mark=0):
    return (mark << 15) | (block << 7) | (user << 3) | segment


def tag_fields(word):
    return ((word >> 15) & 1, (word >> 7) & 31, (word >> 3) & 15, word & 7)


def chain_word(tag, values):
    payload = 0
    for j, value in enumerate(values):
        payload |= pack_complex(value, 20) << (40 * j)
    return tag | (payload << 16)


def chain_values(word):
    return [unpack_complex(word >> (16 + 40 * j), 20) for j in range(6)]


def chain_add(word, local):
    values = chain_values(word)
    summed = [csat(cadd(values[j], local[j]), 20, "chain") for j in range(6)]
    return chain_word(word & 0xFFFF, summed)


def tile_chain_stage(word, u, position, slot_block, result):
    """One tile's chain stage for the word at position (0 to 79) of a block."""
    mark, block, user, segment = tag_fields(word)
    if mark or user != u or block != slot_block or segment != position % 5:
        return word
    return chain_add(word, segment_values(result, u, segment))


def expected_tag(block, position):
    return chain_tag(block, position // 5, position % 5)


def head_word(block, position):
    return chain_word(expected_tag(block, position), [(0, 0)] * 6)


def issue_check(word, block, position):
    """Issue stage of the node: mark a word whose tag differs from its position."""
    if (word & TAG_MASK) != expected_tag(block, position):
        return word | MARK, True
    return word, False


# ============================================================================
# Ring template
# ============================================================================

class Template:
    def __init__(self, mac_units):
        M = mac_units
        self.M = M
        self.g = (USERS + M - 1) // M
        self.c = (ANTENNAS + M - 1) // M
        self.P = 16 + 336 // M
        g = self.g
        c = self.c
        self.T1 = 3 + 8 * g + max(3 + c, 12 * c + g - 36)
        self.fixed = {0: ("CONFIG",)}
        for a in range(ANTENNAS):
            for half in range(2):
                self.fixed[1 + g * a + half] = ("CHAN", a, half)
        for n in range(BLOCK_RES):
            self.fixed[self.T1 + c * n] = ("RESID1", n)
            self.fixed[self.T1 + RING_LAP + c * n] = ("RESID2", n)

        # The END word keeps clear of the CONFIG and CHAN words of a block
        # that follows at P, and that block's PRIOR words skip the END word
        head = {offset for offset, word in self.fixed.items() if word[0] in ("CONFIG", "CHAN")}
        cycle = self.T1 + RING_LAP + 12 * c + 6
        while cycle in self.fixed or cycle - self.P in head:
            cycle += 1
        self.TE = cycle
        self.tail = [self.TE - self.P] if self.TE >= self.P else []

    def layout(self, follows_at_period):
        """Offset of every word of a block, PRIOR words placed around the tail."""
        taken = set(self.fixed.keys()) | {self.TE}
        if follows_at_period:
            taken |= set(self.tail)
        words = dict(self.fixed)
        words[self.TE] = ("END",)
        cycle = 3
        for n in range(BLOCK_RES):
            for half in range(2):
                while cycle in taken:
                    cycle += 1
                words[cycle] = ("PRIOR", n, half)
                taken.add(cycle)
                cycle += 1
        return words

    def table(self):
        resid2 = (self.T1 + RING_LAP, self.T1 + RING_LAP + 11 * self.c)
        return (self.M, self.P, self.g, self.c, self.T1, resid2, self.TE)


SPEC_TABLE = {
    2: (2, 184, 8, 4, 87, (122, 166), 176),
    3: (3, 128, 6, 3, 57, (92, 125), 134),
    4: (4, 100, 4, 2, 40, (75, 97), 107),
}


def ring_schedule(template, starts):
    """Word offsets of each block at the injector: list of (cycle, block index, word)."""
    schedule = []
    for index, start in enumerate(starts):
        follows = index > 0 and start - starts[index - 1] == template.P
        if index > 0 and not follows and start <= starts[index - 1] + template.TE:
            raise ValueError("block %d starts before the END word of the previous block" % index)
        for offset, word in template.layout(follows).items():
            schedule.append((start + offset, index, word))
    schedule.sort()
    for first, second in zip(schedule, schedule[1:]):
        if first[0] == second[0]:
            raise ValueError("ring collision at cycle %d: %s and %s" % (first[0], first, second))
    return schedule


def ring_word_at_tile(word, block, result, slot, u, after_tile):
    """Ring word of a block entry as it enters tile u (after_tile False) or leaves it."""
    kind = word[0]
    if kind == "CONFIG":
        return config_word(block.number, slot, block.codes)
    if kind == "CHAN":
        return chan_word(block.number, word[1], word[2], block.h)
    if kind == "PRIOR":
        return prior_word(block.number, word[1], word[2], block.llr)
    if kind == "RESID1":
        stage = u + 1 if after_tile else u
        return resid_word(KIND_RESID1, block.number, word[1], result.stages[stage][word[1]])
    if kind == "RESID2":
        return resid_word(KIND_RESID2, block.number, word[1], result.stages[USERS][word[1]])
    return end_word(block.number)


def tile_ring_streams(template, blocks, results, slots, starts, u, cycles):
    """ring_in and expected ring_out (same index) of tile u, 257-bit values."""
    ring_in = [0] * cycles
    ring_out = [0] * cycles
    valid = 1 << 256
    for cycle, index, word in ring_schedule(template, starts):
        ring_in[cycle] = valid | ring_word_at_tile(word, blocks[index], results[index], slots[index], u, False)
        ring_out[cycle] = valid | ring_word_at_tile(word, blocks[index], results[index], slots[index], u, True)
    return ring_in, ring_out


# ============================================================================
# Tile chain passage
# ============================================================================

def tile_chain_output(words, u, blocks, results):
    """Expected chain_out of tile u for chain_in words of consecutive blocks."""
    output = []
    for index, word in enumerate(words):
        sequence = index // CHAIN_WORDS
        position = index % CHAIN_WORDS
        output.append(tile_chain_stage(word, u, position, blocks[sequence].number, results[sequence]))
    return output


# ============================================================================
# Node
# ============================================================================

class Frame:
    """One frame: blocks[b] holds h and y, priors[i][b][n][k] the LLRs of iteration i."""

    def __init__(self, blocks, iterations, head, codes, priors):
        self.blocks = blocks
        self.iterations = iterations
        self.head = head
        self.codes = codes
        self.priors = priors


def frame_order(frame):
    for iteration in range(frame.iterations):
        for b in range(len(frame.blocks)):
            yield iteration, b


def node_chain_out(frames, chain_in):
    """Expected chain_out words of a node, and the positions that were marked."""
    output = []
    marked = []
    upstream = 0
    for frame in frames:
        for iteration, b in frame_order(frame):
            base = frame.blocks[b]
            block = Block(b, base.h, base.y, frame.priors[iteration][b], frame.codes)
            result = compute_block(block)
            for position in range(CHAIN_WORDS):
                if frame.head:
                    word = head_word(b, position)
                else:
                    word, bad = issue_check(chain_in[upstream], b, position)
                    upstream += 1
                    if bad:
                        marked.append(len(output))
                for u in range(USERS):
                    word = tile_chain_stage(word, u, position, b, result)
                output.append(word)
    return output, marked


# ============================================================================
# Link aborts
# ============================================================================

ABORT_CYCLES = 4


def link_levels(nodes, resets, cycles):
    """Levels of a chain, cycle by cycle.

    resets[i] is a set of cycles in which node i is in core reset. The chain's
    controller holds the first node's chain_in_sender_up and the last node's
    chain_out_receiver_up high. Returns, for each node, the cycles in which it
    starts an abort, and for each cycle the end levels (chain_in_receiver_up
    of the first node, chain_out_sender_up of the last).
    """
    in_up = [0] * nodes
    out_up = [0] * nodes
    in_was_up = [0] * nodes
    out_was_up = [0] * nodes
    forward = [0] * nodes
    backward = [0] * nodes
    sender_up = [0] * nodes
    receiver_up = [0] * nodes
    aborts = [[] for _ in range(nodes)]
    ends = []
    for cycle in range(cycles):
        ends.append((receiver_up[0], sender_up[nodes - 1]))
        arriving_in = [1] + sender_up[:-1]
        arriving_out = receiver_up[1:] + [1]
        for i in range(nodes):
            if cycle in resets.get(i, ()):
                in_up[i] = out_up[i] = in_was_up[i] = out_was_up[i] = 0
                forward[i] = backward[i] = sender_up[i] = receiver_up[i] = 0
                continue
            upstream_left = in_was_up[i] and not in_up[i]
            downstream_left = out_was_up[i] and not out_up[i]
            if upstream_left or downstream_left:
                aborts[i].append(cycle)
            sender_up[i] = int(forward[i] == 0)
            receiver_up[i] = int(backward[i] == 0)
            forward[i] = ABORT_CYCLES if upstream_left else max(forward[i] - 1, 0)
            backward[i] = ABORT_CYCLES if downstream_left else max(backward[i] - 1, 0)
            in_was_up[i] = in_up[i]
            out_was_up[i] = out_up[i]
            in_up[i] = arriving_in[i]
            out_up[i] = arriving_out[i]
    return aborts, ends


def chain_frames(nodes, configs, stops):
    """Chain words that leave each node, as (config, iteration, block, position).

    configs lists the CONFIG packets (name, blocks, iterations) in the order
    in which every node applies them. stops maps a config name to the words of
    its frame that each node sends before an abort reaches it, or to None for
    a node that the abort did not reach. A frame that is stopped is abandoned
    and the next CONFIG opens its frame at block 0, word 0.
    """
    output = [[] for _ in range(nodes)]
    for name, blocks, iterations in configs:
        frame = [(name, iteration, b, position)
                 for iteration in range(iterations)
                 for b in range(blocks)
                 for position in range(CHAIN_WORDS)]
        for i in range(nodes):
            limit = stops.get(name, [None] * nodes)[i]
            output[i].extend(frame if limit is None else frame[:limit])
    return output


def aborted_nodes(nodes, resets, cycles):
    """Nodes that abort or are reset, from the level model."""
    aborts, _ = link_levels(nodes, resets, cycles)
    return [bool(aborts[i]) or i in resets for i in range(nodes)]


def resend_cycle(nodes, ends, quiet=None):
    """First cycle in which the controller may send CONFIG after a fall.

    ends comes from link_levels. A fall of either end level starts the wait,
    and the controller sends once both levels have been high for quiet
    consecutive cycles, 3 (nodes - 1) unless given. Returns None when no fall
    was seen or the wait has not ended within ends.
    """
    if quiet is None:
        quiet = 3 * (nodes - 1)
    fallen = False
    high = 0
    for cycle in range(1, len(ends)):
        before = ends[cycle - 1]
        now = ends[cycle]
        if (before[0] and not now[0]) or (before[1] and not now[1]):
            fallen = True
        high = high + 1 if now == (1, 1) else 0
        if fallen and high == quiet:
            return cycle + 1
    return None


# ============================================================================
# Node load and prior streams
# ============================================================================

def config_packet(blocks, iterations, head, codes):
    header = 1 | (blocks << 4) | (iterations << 9) | (head << 13)
    for k in range(USERS):
        header |= codes[k] << (2 * k + 16)
    return [(header, 1)]


def channel_packet(b, h):
    beats = [(2 | (b << 4), 0)]
    for a in range(ANTENNAS):
        row = 0
        for k in range(USERS):
            row |= pack_complex(h[a][k], 12) << (24 * k)
        for m in range(3):
            beats.append(((row >> (128 * m)) & ((1 << 128) - 1), 0))
    beats[-1] = (beats[-1][0], 1)
    return beats


def samples_packet(b, y):
    stream = 0
    for n in range(BLOCK_RES):
        field = 0
        for a in range(ANTENNAS):
            field |= pack_complex(y[n][a], 12) << (24 * a)
        stream |= field << (192 * n)
    beats = [(3 | (b << 4), 0)]
    for i in range(18):
        beats.append(((stream >> (128 * i)) & ((1 << 128) - 1), 0))
    beats[-1] = (beats[-1][0], 1)
    return beats


def prior_beats(llr):
    """48 beats of one block, llr[n][k][6]."""
    beats = []
    for n in range(BLOCK_RES):
        for q in range(4):
            data = 0
            for i in range(4):
                field = 0
                for j in range(6):
                    field |= to_field(llr[n][4 * q + i][j], 5) << (5 * j)
                data |= field << (32 * i)
            beats.append((data, 0))
    beats[-1] = (beats[-1][0], 1)
    return beats


def beat_value(beat):
    return (beat[1] << 128) | beat[0]
