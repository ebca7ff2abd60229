"""Bit-exact reference model of herderite_pic and its four pic_partition copies."""

import math
from collections import deque
from dataclasses import dataclass
from itertools import permutations

# numbers
SUBCARRIERS = 1536
USERS = 32
BLOCKS = 48
PARTITIONS = 4
SLOTS = 8
LOCAL_SUBCARRIERS = 384
GROUP_SIZE = 32
POSITIONS = 8
LLR_WORDS = 384
SS_WORDS = 16
TABLE_DEPTH = 256
SLOT_TABLE_WORDS = 96
CODE_TABLE_WORDS = 192
ITERATION_WORDS = BLOCKS * USERS
MASK_ALL = 0xFFFFFFFF

# table and configuration kinds
CHANNEL, WEIGHT, CODE0, CODE1 = 0, 1, 2, 3
CFG_RUN, CFG_REG = 4, 5

# packet kinds
KIND_TABLE, KIND_REG, KIND_RUN = 0, 1, 2

# registers
REG_MASK0, REG_MASK1 = 0x00, 0x01
PARTITION_REG_BASE = 0x80

# position states
FREE, FILLING, COMPLETE = "free", "filling", "complete"

# cycle figures for the schedule estimate
BLOCK_CYCLES = 64
ITERATION_CYCLES = BLOCKS * BLOCK_CYCLES
ITERATION_DRAIN_CYCLES = 110
EXT_WORD_CYCLES = 2
RESET_RELEASE_CYCLES = 5


class ModelError(Exception):
    pass


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


# Soft symbols
#
# The soft bit is tanh(L/2) (Selective Interference Cancellation and Frame Synchronization for
# Packet Radio Communications, section 5.3.2, equation 5.21). Our LLRs are in quarters, so the
# table index a stands for L = a/4 and the entry is 127 tanh(a/8), rounded.

TANH_TABLE = [math.floor(127 * math.tanh(a / 8) + 0.5) for a in range(129)]


def soft_value(llr):
    magnitude = TANH_TABLE[abs(llr)]
    return -magnitude if llr < 0 else magnitude


def llr_pair(word, t):
    return signed(word >> (16 * t), 8), signed(word >> (16 * t + 8), 8)


def soft_symbols(llr_words, mask, first):
    symbols = []
    for b in range(BLOCKS):
        block = []
        for u in range(USERS):
            if first or not (mask >> u) & 1:
                block.append((0, 0))
                continue
            llr_i, llr_q = llr_pair(llr_words[8 * b + u // 4], u % 4)
            block.append((soft_value(llr_i), soft_value(llr_q)))
        symbols.append(block)
    return symbols


def soft_symbol_words(block):
    words = []
    for j in range(SS_WORDS):
        word = 0
        for half in range(2):
            s_i, s_q = block[2 * j + half]
            word |= (unsigned(s_i, 8) | unsigned(s_q, 8) << 8) << (16 * half)
        words.append(word)
    return words


def unpack_soft_symbol_words(words):
    block = []
    for word in words:
        for half in range(2):
            pair = word >> (16 * half)
            block.append((signed(pair, 8), signed(pair >> 8, 8)))
    return block


# Table words

def unpack_user_word(word):
    return [llr_pair(word, t) for t in range(4)]


def pack_user_word(pairs):
    word = 0
    for t, (part_i, part_q) in enumerate(pairs):
        word |= (unsigned(part_i, 8) | unsigned(part_q, 8) << 8) << (16 * t)
    return word


def chip_bit(code_word, u, i):
    return (code_word >> (32 * (i % 2) + u)) & 1


def cancellation_factor(f):
    return 8 - min(f, 4)


# Partition arithmetic
#
# Regeneration, subtraction and despreading follow the parallel interference canceller of
# Selective Interference Cancellation and Frame Synchronization for Packet Radio Communications,
# section 3.2.7, with the MC-CDMA spreading over subcarriers of Design and Implementation of
# MC-CDMA Systems for Future Wireless Networks, section 2.1. The factor n/8 on the regenerated
# sum is the partial cancellation of the first document, section 5.3.1.

def regenerate(chips, channel, soft):
    r_i = 0
    r_q = 0
    for u in range(USERS):
        h_i, h_q = channel[u]
        s_i, s_q = soft[u]
        p_i = h_i * s_i - h_q * s_q
        p_q = h_i * s_q + h_q * s_i
        if chips[u]:
            p_i = -p_i
            p_q = -p_q
        r_i += p_i
        r_q += p_q
    return r_i, r_q


def residual(sample, regenerated, n):
    # The sum is scaled as r >>> 7 first and then by n/8, so n = 8 gives the frozen r >>> 7.
    y_i = signed(sample, 16)
    y_q = signed(sample >> 16, 16)
    r_i, r_q = regenerated
    return sat(y_i - ((n * (r_i >> 7)) >> 3), 16), sat(y_q - ((n * (r_q >> 7)) >> 3), 16)


def despread(chip, weight, error):
    w_i, w_q = weight
    e_i, e_q = error
    p_i = w_i * e_i + w_q * e_q
    p_q = w_i * e_q - w_q * e_i
    if chip:
        p_i = -p_i
        p_q = -p_q
    return sat(p_i >> 3, 19), sat(p_q >> 3, 19)


def bias(weight, channel):
    w_i, w_q = weight
    h_i, h_q = channel
    return (w_i * h_i + w_q * h_q) >> 3


@dataclass
class TableView:
    channel: list
    weight: list
    chips: list


class Partition:
    def __init__(self, index, eco=False):
        self.index = index
        self.eco = eco
        self.tables = [[None] * TABLE_DEPTH for _ in range(4)]
        self.fresh = [[False] * TABLE_DEPTH for _ in range(4)]
        self.samples = [[None] * LOCAL_SUBCARRIERS for _ in range(POSITIONS)]
        self.run_header = None

    def reset(self):
        for table in self.fresh:
            table[:] = [False] * TABLE_DEPTH
        self.run_header = None

    def configure(self, kind, address, data):
        if kind <= CODE1:
            self.tables[kind][address] = data
            self.fresh[kind][address] = True
        elif kind == CFG_RUN:
            self.run_header = data

    def write_sample(self, position, local, data):
        self.samples[position][local] = data

    def clear_position(self, position):
        self.samples[position] = [None] * LOCAL_SUBCARRIERS

    def read_addresses(self, slot):
        channel_range = range(SLOT_TABLE_WORDS * slot, SLOT_TABLE_WORDS * (slot + 1))
        code_table = CODE0 + slot
        reads = [(CHANNEL, a) for a in channel_range]
        reads += [(WEIGHT, a) for a in channel_range]
        reads += [(code_table, a) for a in range(CODE_TABLE_WORDS)]
        return reads

    def table_key(self, slot):
        return tuple(self.tables[kind][a] for kind, a in self.read_addresses(slot))

    def check_tables(self, slot, strict):
        for kind, address in self.read_addresses(slot):
            if self.tables[kind][address] is None:
                raise ModelError(f"partition {self.index} table {kind} address {address} never written")
            if strict and not self.fresh[kind][address]:
                raise ModelError(f"partition {self.index} table {kind} address {address} not written since reset")

    def view(self, slot):
        base = SLOT_TABLE_WORDS * slot
        channel = []
        weight = []
        for gl in range(LOCAL_SUBCARRIERS // GROUP_SIZE):
            channel_users = []
            weight_users = []
            for m in range(USERS // 4):
                channel_users += unpack_user_word(self.tables[CHANNEL][base + 8 * gl + m])
                weight_users += unpack_user_word(self.tables[WEIGHT][base + 8 * gl + m])
            channel.append(channel_users)
            weight.append(weight_users)
        code = self.tables[CODE0 + slot]
        chips = []
        for b in range(BLOCKS):
            chips.append([[chip_bit(code[4 * b + i // 2], u, i) for u in range(USERS)] for i in range(SLOTS)])
        return TableView(channel, weight, chips)

    def residual_factor(self):
        # The frozen partition ignores f and always subtracts the whole regenerated sum.
        f = self.run_header >> 5 & 7
        return cancellation_factor(f) if self.eco else 8

    def block(self, view, b, ss_words):
        position = self.run_header & 7
        n = self.residual_factor()
        soft = unpack_soft_symbol_words(ss_words)
        regeneration_needed = any(s_i or s_q for s_i, s_q in soft)
        despread_i = [0] * USERS
        despread_q = [0] * USERS
        bias_sum = [0] * USERS

        for i in range(SLOTS):
            local = 48 * i + b
            gl = local // GROUP_SIZE
            chips = view.chips[b][i]
            channel = view.channel[gl]
            weight = view.weight[gl]

            # regeneration and residual
            regenerated = regenerate(chips, channel, soft) if regeneration_needed else (0, 0)
            error = residual(self.samples[position][local], regenerated, n)

            # despreading and bias
            for u in range(USERS):
                t_i, t_q = despread(chips[u], weight[u], error)
                despread_i[u] += t_i
                despread_q[u] += t_q
                bias_sum[u] += bias(weight[u], channel[u])

        # partial-sum words, bias word first
        words = []
        for u in range(USERS):
            words.append(unsigned(bias_sum[u], 18))
            words.append(unsigned(sat(despread_i[u], 18), 18) | unsigned(sat(despread_q[u], 18), 18) << 18)
        return words


# Top arithmetic
#
# The reciprocal turns the biased MMSE estimate into the unbiased one before it is scaled to an
# LLR (Design and Implementation of MC-CDMA Systems for Future Wireless Networks, section 3, for
# the MMSE detector).

def reciprocal(index):
    return (2 * 65536 + index) // (2 * index)


def reciprocal_index(bias_total):
    clamped = min(max(bias_total, 0), 31744)
    return (32768 - clamped) >> 10


def own_term(n, bias_total, soft):
    return (n * bias_total * soft) >> 10


def scale_llr(z, bias_total):
    return sat((z * reciprocal(reciprocal_index(bias_total))) >> 22, 8)


@dataclass
class UserResult:
    u: int
    bias: int
    despread: tuple
    z: tuple
    llr: tuple


def top_block(partial_sums, soft, n):
    results = []
    for u in range(USERS):
        bias_total = sum(signed(words[2 * u], 18) for words in partial_sums)
        z_i = sum(signed(words[2 * u + 1], 18) for words in partial_sums)
        z_q = sum(signed(words[2 * u + 1] >> 18, 18) for words in partial_sums)
        despread_sum = (z_i, z_q)
        s_i, s_q = soft[u]
        z_i += own_term(n, bias_total, s_i)
        z_q += own_term(n, bias_total, s_q)
        llr = (scale_llr(z_i, bias_total), scale_llr(z_q, bias_total))
        results.append(UserResult(u, bias_total, despread_sum, (z_i, z_q), llr))
    return results


def ext_word(position, b, result):
    word = unsigned(result.llr[0], 8) | unsigned(result.llr[1], 8) << 8
    word |= result.u << 16 | b << 21 | position << 27
    if b == 0 and result.u == 0:
        word |= 1 << 30
    return (int(result.u == 0), word)


def run_header(position, first=False, last=False, f=0):
    return KIND_RUN << 60 | (f & 7) << 5 | int(last) << 4 | int(first) << 3 | position


def decode_run(header):
    return header & 7, bool(header >> 3 & 1), bool(header >> 4 & 1), header >> 5 & 7


def evaluate_iteration(partitions, llr_words, mask, header):
    """Returns the per-block user results of the iteration that the RUN header starts."""
    position, first, _, f = decode_run(header)
    slot = position // 4
    n_own = cancellation_factor(f)
    soft = soft_symbols(llr_words, mask, first)

    for partition in partitions:
        partition.configure(CFG_RUN, 0, header)
    views = [partition.view(slot) for partition in partitions]

    blocks = []
    for b in range(BLOCKS):
        ss_words = soft_symbol_words(soft[b])
        partial_sums = [partition.block(view, b, ss_words) for partition, view in zip(partitions, views)]
        blocks.append(top_block(partial_sums, soft[b], n_own))
    return blocks


def iteration_words(position, blocks):
    return [ext_word(position, b, result) for b, results in enumerate(blocks) for result in results]


@dataclass
class Iteration:
    position: int
    first: bool
    last: bool
    f: int
    words: tuple


class PicModel:
    """The block at the level of stream words, for one reset domain.

    Each of the three input streams is taken strictly in order. offer_coef, offer_smp and
    offer_llr either take the word at the head of their stream and return True (the word may be
    dropped), or leave it waiting and return False. An iteration starts when its RUN is taken and
    ends when end_iteration is called, which the caller may do at any time after the start.
    Iterations end in the order in which they started, and their extrinsic words are appended to
    ext when they end. Between these calls any interleaving is allowed, and a stimulus is well
    formed when every interleaving gives the same extrinsic words. run_streams checks this over a
    set of schedules.

    We fix the whole output of an iteration when its RUN starts, because nothing that it reads can
    change while it is in flight. Its samples stay until it ends, since a sample marker for its
    position waits for the release. Decoder words for its position wait until it ends. A TABLE
    packet waits until no iteration is in flight, and the iteration keeps its own copy of the
    mask. The waits of the block therefore only delay results, and in terms of stream order:

    1. A RUN on q uses the symbol whose words 0 to 1535 were written into q after the previous
       release of q or reset, which is the only complete symbol that q can hold.
    2. A RUN without the first-iteration flag uses the 384 decoder words written into q after
       both the last marker for q and the start of the last RUN on q. The bench's gate field
       offers the words of q's next iteration only after the previous output of q has been
       received, so these are the words meant for this iteration.
    3. A mask or table write takes effect for the RUNs after it in the coefficient stream and
       never for one before it.
    4. Extrinsic words come out in the order in which the RUNs started, 1536 per iteration. A
       dropped RUN gives none.

    The interface specification (section RUN header) settles three points as follows.

    A. A RUN on q first waits until no iteration on q is in flight. Without this rule, a RUN that
       follows a last-iteration RUN on q could start on the old samples just before the release
       or wait for a new symbol after it, depending on timing.
    B. The drop rule is checked next, before the sample and decoder-word conditions, so a dropped
       RUN waits for nothing else.
    C. A dropped RUN changes nothing. It does not clear the decoder-word count of its position.

    A RUN that meets an iteration on its position still in flight is noted in hazards when the
    outcome would depend on rule A, which is when that iteration has the last-iteration flag or
    the new RUN has the first-iteration flag.
    """

    def __init__(self, eco=False, strict=True, cache=None):
        self.eco = eco
        self.strict = strict
        self.cache = {} if cache is None else cache
        self.partitions = [Partition(p, eco) for p in range(PARTITIONS)]
        self.llr_buffer = [[None] * LLR_WORDS for _ in range(POSITIONS)]
        self.ext = []
        self.hazards = []
        self.started = []
        self.reset()

    def reset(self):
        for partition in self.partitions:
            partition.reset()
        self.masks = [MASK_ALL, MASK_ALL]
        self.position_state = [FREE] * POSITIONS
        self.has_first = [False] * POSITIONS
        self.llr_count = [0] * POSITIONS
        self.in_flight = deque()
        self.coef_table = None
        self.smp_position = None
        self.smp_index = 0
        self.llr_position = None
        self.llr_index = 0
        self.hazard_noted = False

    # coefficient stream

    def offer_coef(self, first, data):
        if first:
            taken = self._header(data)
            if taken:
                self.hazard_noted = False
            return taken
        packet = self.coef_table
        if packet is not None:
            address = (packet["address"] + packet["written"]) % TABLE_DEPTH
            for partition in self._selected(packet["select"]):
                partition.configure(packet["table"], address, data)
            packet["written"] += 1
            if packet["written"] == packet["length"]:
                self.coef_table = None
        return True

    def _selected(self, select):
        return [partition for p, partition in enumerate(self.partitions) if (select >> p) & 1]

    def _header(self, data):
        kind = data >> 60
        if kind == KIND_TABLE and self.in_flight:
            return False
        if kind == KIND_RUN and not self._run(data):
            return False

        self.coef_table = None
        if kind == KIND_TABLE:
            self.coef_table = {
                "select": data >> 56 & 0xF,
                "table": data >> 52 & 3,
                "address": data >> 40 & 0xFF,
                "length": (data >> 32 & 0xFF) + 1,
                "written": 0,
            }
        elif kind == KIND_REG:
            self._register(data)
        return True

    def _register(self, data):
        address = data >> 40 & 0xFF
        value = data & MASK_ALL
        if address == REG_MASK0:
            self.masks[0] = value
        elif address == REG_MASK1:
            self.masks[1] = value
        elif address >= PARTITION_REG_BASE:
            for partition in self._selected(data >> 56 & 0xF):
                partition.configure(CFG_REG, address, data)

    def _run(self, header):
        position, first, last, f = decode_run(header)
        busy = [iteration for iteration in self.in_flight if iteration.position == position]
        if busy:
            if (busy[-1].last or first) and not self.hazard_noted:
                self.hazards.append(f"RUN {header:#x} met an iteration on position {position} in flight")
                self.hazard_noted = True
            return False
        if not first and not self.has_first[position]:
            return True
        if self.position_state[position] != COMPLETE:
            return False
        if not first and self.llr_count[position] < LLR_WORDS:
            return False
        self._start(header)
        return True

    def _start(self, header):
        position, first, last, f = decode_run(header)
        slot = position // 4
        mask = self.masks[slot]
        llr_words = None if first else tuple(self.llr_buffer[position])
        if llr_words is not None and None in llr_words:
            raise ModelError(f"decoder words of position {position} read before they were written")
        for partition in self.partitions:
            partition.check_tables(slot, self.strict)

        key = (self.eco, header & 0xFF, None if first else mask, llr_words,
               tuple(tuple(p.samples[position]) for p in self.partitions),
               tuple(p.table_key(slot) for p in self.partitions))
        words = self.cache.get(key)
        if words is None:
            blocks = evaluate_iteration(self.partitions, llr_words, mask, header)
            words = tuple(iteration_words(position, blocks))
            self.cache[key] = words

        if first:
            self.has_first[position] = True
        self.llr_count[position] = 0
        iteration = Iteration(position, first, last, f, words)
        self.in_flight.append(iteration)
        self.started.append(iteration)

    def end_iteration(self):
        iteration = self.in_flight.popleft()
        self.ext.extend(iteration.words)
        if iteration.last:
            self.position_state[iteration.position] = FREE
            self.has_first[iteration.position] = False
            for partition in self.partitions:
                partition.clear_position(iteration.position)

    # sample stream

    def offer_smp(self, first, position, data):
        if first:
            if self.smp_position is not None:
                self.position_state[self.smp_position] = FREE
                for partition in self.partitions:
                    partition.clear_position(self.smp_position)
                self.smp_position = None
            if self.position_state[position] != FREE:
                return False
            self.position_state[position] = FILLING
            self.smp_position = position
            self.smp_index = 0
        if self.smp_position is None:
            return True

        k = self.smp_index
        self.partitions[k // LOCAL_SUBCARRIERS].write_sample(self.smp_position, k % LOCAL_SUBCARRIERS, data)
        self.smp_index += 1
        if self.smp_index == SUBCARRIERS:
            self.position_state[self.smp_position] = COMPLETE
            self.smp_position = None
        return True

    # decoder stream

    def offer_llr(self, first, position, data):
        if first:
            if self._running(position):
                return False
            self.llr_position = position
            self.llr_index = 0
            self.llr_count[position] = 0
        if self.llr_position is None:
            return True
        if self._running(self.llr_position):
            return False

        self.llr_buffer[self.llr_position][self.llr_index] = data
        self.llr_count[self.llr_position] += 1
        self.llr_index += 1
        if self.llr_index == LLR_WORDS:
            self.llr_position = None
        return True

    def _running(self, position):
        return any(iteration.position == position for iteration in self.in_flight)


# Schedules

def policies():
    """The schedules that run_streams compares, the timed one first."""
    orders = list(permutations(("coef", "smp", "llr")))
    result = [("timed",)]
    for ends in ("eager", "lazy"):
        result.append(("roundrobin", ends))
        result += [("greedy", ends, order) for order in orders]
    return result


@dataclass
class StreamResult:
    ext: list
    taken: dict
    hazards: list
    iterations: list
    cycles: int = 0
    received: int = 0


class _Runner:
    def __init__(self, model, streams):
        self.model = model
        self.streams = streams
        self.taken = {name: 0 for name in streams}
        self.received = lambda: len(model.ext)

    def head(self, name):
        index = self.taken[name]
        words = self.streams[name]
        return words[index] if index < len(words) else None

    def step(self, name):
        word = self.head(name)
        if word is None:
            return False
        model = self.model
        if name == "coef":
            taken = model.offer_coef(*word)
        elif name == "smp":
            taken = model.offer_smp(*word)
        else:
            gate, first, position, data = word
            if gate > self.received():
                return False
            taken = model.offer_llr(first, position, data)
        if taken:
            self.taken[name] += 1
        return taken


def run_streams(coef, smp, llr, policy=("timed",), eco=False, model=None, stop=None, cache=None):
    """Drives one phase of stimulus through a model.

    coef holds (first, data), smp (first, position, data) and llr (gate, first, position, data).
    stop is an optional (stream, index): the run ends right after that word has been taken.
    """
    if model is None:
        model = PicModel(eco=eco, cache=cache)
    runner = _Runner(model, {"coef": coef, "smp": smp, "llr": llr})
    kind = policy[0]
    if kind == "timed":
        cycles = _run_timed(runner, stop)
    else:
        _run_untimed(runner, kind, policy[1], policy[2] if kind == "greedy" else ("coef", "smp", "llr"), stop)
        cycles = 0
    return StreamResult(list(model.ext), dict(runner.taken), list(model.hazards),
                        [(it.position, it.first, it.last, it.f) for it in model.started],
                        cycles, getattr(runner, "received_at_stop", len(model.ext)))


def _stopped(runner, stop):
    return stop is not None and runner.taken[stop[0]] > stop[1]


def _run_untimed(runner, kind, ends, order, stop):
    model = runner.model
    while not _stopped(runner, stop):
        moved = False
        for name in order:
            while runner.step(name):
                moved = True
                if ends == "eager":
                    while model.in_flight:
                        model.end_iteration()
                if _stopped(runner, stop) or kind == "roundrobin":
                    break
            if moved and kind == "greedy":
                break
        if not moved:
            if not model.in_flight:
                return
            model.end_iteration()


def _run_timed(runner, stop):
    """One word per stream and cycle, iterations back to back, for a cycle estimate.

    The bench receives extrinsic words as they come out, one every other cycle, so decoder
    words whose gate falls inside an iteration are offered before it ends.
    """
    model = runner.model
    cycle = RESET_RELEASE_CYCLES
    next_start = 0
    starts = []
    ends = deque()

    def received():
        return sum(min(ITERATION_WORDS, max(0, (cycle - start - ITERATION_DRAIN_CYCLES) // EXT_WORD_CYCLES))
                   for start in starts)

    runner.received = received
    while not _stopped(runner, stop):
        while ends and ends[0] <= cycle:
            ends.popleft()
            model.end_iteration()

        moved = False
        for name in ("coef", "smp", "llr"):
            word = runner.head(name)
            if name == "coef" and word is not None and word[0] and word[1] >> 60 == KIND_RUN and cycle < next_start:
                continue
            started = len(model.started)
            if runner.step(name):
                moved = True
                if len(model.started) > started:
                    starts.append(cycle)
                    next_start = cycle + ITERATION_CYCLES
                    ends.append(cycle + ITERATION_CYCLES + ITERATION_DRAIN_CYCLES)
                if _stopped(runner, stop):
                    runner.received_at_stop = received()
                    return cycle

        if not moved and not ends:
            return cycle
        cycle += 1
    return cycle


def check_schedules(coef, smp, llr, eco=False, cache=None):
    """Runs every schedule of policies() and returns the timed result when all of them agree."""
    cache = {} if cache is None else cache
    reference = None
    for policy in policies():
        result = run_streams(coef, smp, llr, policy, eco=eco, cache=cache)
        if result.hazards:
            raise ModelError(f"schedule {policy}: {result.hazards[0]}")
        if reference is None:
            reference = result
        elif result.taken != reference.taken:
            raise ModelError(f"schedule {policy} takes {result.taken}, the timed one {reference.taken}")
        elif result.ext != reference.ext:
            raise ModelError(f"schedule {policy} gives other extrinsic words than the timed one")
    return reference
