"""Self-checks of the reference model against values worked out by hand."""

import random

import pytest

import pic_model as pm

CACHE = {}


# stimulus helpers

def table_packet(select, table, address, words):
    header = pm.KIND_TABLE << 60 | select << 56 | table << 52 | address << 40 | (len(words) - 1) << 32
    return [(1, header)] + [(0, word) for word in words]


def slot_tables(channel, weight, code, slot=0):
    """TABLE packets for one frame slot from per-partition word lists."""
    coef = []
    for p in range(pm.PARTITIONS):
        coef += table_packet(1 << p, pm.CHANNEL, pm.SLOT_TABLE_WORDS * slot, channel[p])
        coef += table_packet(1 << p, pm.WEIGHT, pm.SLOT_TABLE_WORDS * slot, weight[p])
        coef += table_packet(1 << p, pm.CODE0 + slot, 0, code[p])
    return coef


def reg(address, value):
    return [(1, pm.KIND_REG << 60 | address << 40 | value)]


def run(position, first=False, last=False, f=0):
    return [(1, pm.run_header(position, first, last, f))]


def symbol(position, words):
    return [(int(k == 0), position, word) for k, word in enumerate(words)]


def decoder(position, words, gate):
    return [(gate, int(j == 0), position, word) for j, word in enumerate(words)]


def zero_tables():
    return [[0] * pm.SLOT_TABLE_WORDS for _ in range(4)], [[0] * pm.SLOT_TABLE_WORDS for _ in range(4)]


def random_world(seed):
    rng = random.Random(seed)
    channel = [[rng.getrandbits(64) for _ in range(96)] for _ in range(4)]
    weight = [[pm.pack_user_word([(rng.randint(-40, 40), rng.randint(-40, 40)) for _ in range(4)])
               for _ in range(96)] for _ in range(4)]
    code = [[rng.getrandbits(64) for _ in range(192)] for _ in range(4)]
    samples = [rng.getrandbits(32) & 0x0FFF0FFF for _ in range(pm.SUBCARRIERS)]
    llr = [rng.getrandbits(64) for _ in range(pm.LLR_WORDS)]
    return slot_tables(channel, weight, code), samples, llr


def user_results(ext):
    """Per iteration, the (b, u) -> (LLR I, LLR Q) map of the extrinsic words."""
    iterations = []
    for start in range(0, len(ext), pm.ITERATION_WORDS):
        values = {}
        for flag, word in ext[start:start + pm.ITERATION_WORDS]:
            values[(word >> 21 & 63, word >> 16 & 31)] = pm.llr_pair(word, 0)
        iterations.append(values)
    return iterations


# soft symbols

SPEC_TANH = {0: 0, 1: 16, 2: 31, 3: 46, 4: 59, 5: 70, 6: 81, 7: 89, 8: 97, 9: 103, 10: 108, 11: 112,
             12: 115, 13: 118, 14: 120, 15: 121, 16: 122, 17: 123, 18: 124, 19: 125, 20: 125, 21: 126,
             22: 126, 23: 126, 24: 126}


def test_tanh_table_matches_the_specification():
    for a in range(129):
        assert pm.TANH_TABLE[a] == SPEC_TANH.get(a, 127), a
    assert pm.soft_value(-1) == -16
    assert pm.soft_value(-128) == -127
    assert pm.soft_value(127) == 127


# one subcarrier

def test_one_subcarrier_by_hand():
    channel = [(0, 0)] * pm.USERS
    soft = [(0, 0)] * pm.USERS
    chips = [0] * pm.USERS
    channel[0], soft[0] = (20, -10), (59, -97)
    channel[1], soft[1], chips[1] = (-7, 33), (-108, 16), 1

    # p0 = (210, -2530), p1 = -(228, -3676), r = (-18, 1146)
    assert pm.regenerate(chips, channel, soft) == (-18, 1146)

    # y = (1000, -2000); r >>> 7 = (-1, 8); with n = 6, (6 r) >>> 10 = (-1, 6)
    sample = (1000 & 0xFFFF) | ((-2000) & 0xFFFF) << 16
    assert pm.residual(sample, (-18, 1146), 8) == (1001, -2008)
    assert pm.residual(sample, (-18, 1146), 6) == (1001, -2006)

    # w = (50, -20): P = (90210, -80380), times chip -1, >>> 3 = (-11277, 10047)
    assert pm.despread(1, (50, -20), (1001, -2008)) == (-11277, 10047)
    assert pm.despread(0, (50, -20), (1001, -2008)) == (11276, -10048)

    # (50 * -7 + -20 * 33) >>> 3 = -1010 >>> 3 = -127
    assert pm.bias((50, -20), (-7, 33)) == -127


def test_saturation_by_hand():
    sample = 32767 | (0x8000 << 16)
    assert pm.residual(sample, (-12800, 12800), 8) == (32767, -32768)
    assert pm.despread(0, (-128, -128), (-32768, -32768)) == (262143, 0)


def test_one_subcarrier_through_the_block():
    # only k = 700 carries a sample: block 28, partition 1, slot 6, local group 9
    channel, weight = zero_tables()
    weight[1][8 * 9 + 1] = pm.pack_user_word([(0, 0), (127, 0), (0, 0), (0, 0)])
    code = [[0] * 192 for _ in range(4)]
    samples = [0] * pm.SUBCARRIERS
    samples[700] = 30000
    coef = slot_tables(channel, weight, code) + run(3, first=True)
    result = pm.run_streams(coef, symbol(3, samples), [], cache=CACHE)

    # P_I = 127 * 30000, >>> 3 = 476250, sat19 = 262143, sat18 = 131071; B = 0 so R = 2048
    expected = 63 | 5 << 16 | 28 << 21 | 3 << 27
    words = [word for flag, word in result.ext]
    assert len(words) == pm.ITERATION_WORDS
    assert words[28 * 32 + 5] == expected
    assert words[0] == 1 << 30 | 3 << 27
    assert all(word & 0xFFFF == 0 for index, word in enumerate(words) if index != 28 * 32 + 5)


# top arithmetic

def test_reciprocal_table():
    assert [pm.reciprocal(i) for i in (1, 2, 3, 9, 17, 31, 32)] == [65536, 32768, 21845, 7282, 3855, 2114, 2048]
    assert [pm.reciprocal_index(b) for b in (-500, 0, 1023, 16384, 31744, 50000)] == [32, 32, 31, 16, 1, 1]
    assert pm.scale_llr(40000, 16384) == 39
    assert pm.scale_llr(-40000, 16384) == -40
    assert pm.scale_llr(10 ** 6, 16384) == 127


# partial cancellation, one user with a perfect prior and no noise

def one_user_extrinsic(eco, f):
    rng = random.Random(7)
    channel, weight = zero_tables()
    for p in range(4):
        for gl in range(12):
            channel[p][8 * gl] = pm.pack_user_word([(64, 0), (0, 0), (0, 0), (0, 0)])
            weight[p][8 * gl] = pm.pack_user_word([(64, 0), (0, 0), (0, 0), (0, 0)])
    code = [[rng.getrandbits(64) for _ in range(192)] for _ in range(4)]

    # y = c h s >>> 7 for s = 127 + 127j, the soft symbol of an LLR of 127
    samples = []
    for k in range(pm.SUBCARRIERS):
        p, local = divmod(k, pm.LOCAL_SUBCARRIERS)
        i, b = divmod(local, pm.BLOCKS)
        part = 64 * 127
        if pm.chip_bit(code[p][4 * b + i // 2], 0, i):
            part = -part
        y = part >> 7
        samples.append((y & 0xFFFF) | (y & 0xFFFF) << 16)
    llr = [pm.pack_user_word([(127, 127), (0, 0), (0, 0), (0, 0)]) if j % 8 == 0 else 0 for j in range(384)]

    model = pm.PicModel(eco=eco, cache=CACHE)
    pm.run_streams(slot_tables(channel, weight, code), symbol(0, samples), [], model=model)
    blocks = pm.evaluate_iteration(model.partitions, llr, pm.MASK_ALL, pm.run_header(0, f=f))
    return [results[0] for results in blocks]


def test_partial_cancellation_design_review_case():
    bias_total = 32 * ((64 * 64) >> 3)
    full = bias_total * 127 // 128
    for user in one_user_extrinsic(eco=True, f=4):
        assert user.bias == bias_total
        assert abs(user.z[0] - full) <= 32 * 64 // 8
        assert abs(user.z[1] - full) <= 32 * 64 // 8
    for user in one_user_extrinsic(eco=False, f=4):
        assert user.z == (full // 2, full // 2)
    for user in one_user_extrinsic(eco=False, f=0):
        assert user.z == (full, full)


def test_residual_factor_by_hand():
    # r = (511, -1000), y = 0: r >>> 7 = (3, -8), then (n x) >>> 3. With n = 5, 15 >>> 3 = 1 where
    # (5 r) >>> 10 would give 2.
    expected = {8: (-3, 8), 7: (-2, 7), 6: (-2, 6), 5: (-1, 5), 4: (-1, 4)}
    for n, error in expected.items():
        assert pm.residual(0, (511, -1000), n) == error

    # the ECO partition takes n = 8 - min(f, 4) from the RUN, the frozen one always 8
    for f in range(8):
        for eco, n in ((True, 8 - min(f, 4)), (False, 8)):
            partition = pm.Partition(0, eco)
            partition.configure(pm.CFG_RUN, 0, pm.run_header(3, f=f))
            assert partition.residual_factor() == n


# conflict rules

def test_non_first_run_without_first_iteration_is_dropped():
    tables, samples, llr = random_world(11)
    other = [word ^ 0x00010001 for word in samples]
    coef = tables + run(2) + run(2, first=True, last=True)
    coef += table_packet(1, pm.CHANNEL, 200, [0]) + run(2) + run(2, first=True)
    smp = symbol(2, samples) + symbol(2, other)
    result = pm.check_schedules(coef, smp, decoder(2, llr, pm.ITERATION_WORDS), cache=CACHE)
    assert result.iterations == [(2, True, True, 0), (2, True, False, 0)]
    assert len(result.ext) == 2 * pm.ITERATION_WORDS
    assert result.taken == {"coef": len(coef), "smp": len(smp), "llr": pm.LLR_WORDS}


def mask_case(mask_before, mask_after):
    tables, samples, llr = random_world(12)
    coef = tables + run(1, first=True)
    coef += reg(pm.REG_MASK0, 0x0000FFFF) if mask_before else []
    coef += run(1)
    coef += reg(pm.REG_MASK0, 0x0000FFFF) if mask_after else []
    result = pm.check_schedules(coef, symbol(1, samples), decoder(1, llr, pm.ITERATION_WORDS), cache=CACHE)
    assert len(result.ext) == 2 * pm.ITERATION_WORDS
    return result.ext[pm.ITERATION_WORDS:]


def test_mask_is_captured_when_the_run_starts():
    untouched = mask_case(False, False)
    assert mask_case(False, True) == untouched
    assert mask_case(True, False) != untouched


def test_decoder_count_and_interrupted_position():
    # the decoder buffer holds an older position first, so a RUN that starts too early reads it
    tables, samples, llr = random_world(13)
    older = decoder(3, [word ^ 0x0101 for word in llr], 0)
    coef = tables + run(3, first=True) + run(3)
    cut = decoder(3, llr[:100], pm.ITERATION_WORDS)
    decoder_first = ("greedy", "lazy", ("llr", "smp", "coef"))
    result = pm.run_streams(coef, symbol(3, samples), older + cut, decoder_first, cache=CACHE)
    assert len(result.ext) == pm.ITERATION_WORDS
    assert result.taken["coef"] == len(coef) - 1

    whole = older + cut + decoder(3, llr, pm.ITERATION_WORDS)
    result = pm.run_streams(coef, symbol(3, samples), whole, decoder_first, cache=CACHE)
    assert len(result.ext) == 2 * pm.ITERATION_WORDS
    assert result.taken["llr"] == len(whole)


def test_stream_parsing():
    model = pm.PicModel()
    header = pm.KIND_TABLE << 60 | 0b0110 << 56 | pm.WEIGHT << 52 | 250 << 40 | 9 << 32
    words = [(0, 77)] + [(1, header)] + [(0, n) for n in range(8)] + [(1, 5 << 60), (0, 99)]
    words += reg(0x05, 0x1234) + [(0, 98)] + reg(pm.REG_MASK1, 0xABCD)
    for first, data in words:
        assert model.offer_coef(first, data)
    for p in (1, 2):
        table = model.partitions[p].tables[pm.WEIGHT]
        assert table[250:256] + table[0:2] == list(range(8))
        assert table[2] is None
    assert model.partitions[0].tables[pm.WEIGHT][250] is None
    assert model.masks == [pm.MASK_ALL, 0xABCD]

    assert model.offer_smp(0, 0, 1)
    assert model.position_state == [pm.FREE] * 8
    assert model.offer_smp(1, 4, 1)
    assert model.offer_smp(1, 6, 1)
    assert model.position_state[4] == pm.FREE
    assert model.position_state[6] == pm.FILLING


def test_schedule_check_finds_races():
    tables, samples, llr = random_world(14)

    # a RUN right behind a last-iteration RUN on its position
    coef = tables + run(0, first=True, last=True) + run(0, first=True)
    with pytest.raises(pm.ModelError):
        pm.check_schedules(coef, symbol(0, samples) * 2, [], cache=CACHE)

    # decoder words that may land before or after the RUN that clears their count
    coef = tables + run(0, first=True) + run(0)
    with pytest.raises(pm.ModelError):
        pm.check_schedules(coef, symbol(0, samples), decoder(0, llr, 0), cache=CACHE)
