"""Cabourg-CRE reference model tests."""

import random
from pathlib import Path

import pytest

import cre_admission as admission
import cre_model as model
import gen_cases
from cre_model import (Block, Ctu, DepthByte, DepthReturn, LumaCtu, Node, Param, Result,
                       NO_SPLIT, QT, BT_HOR, BT_VER, TT_HOR, TT_VER)

HALF = 16384
LAMBDA_58 = 58 * 256


def depth(qt_depth, width_code, height_code):
    return DepthByte(qt_depth, width_code, height_code)


def single(node, param=None, ctu=None, luma=None, left=None, above=None):
    return model.evaluate_node(node, param or Param(), ctu or Ctu(), luma or LumaCtu(), left, above)


# Bin cost table

def test_bin_cost_table_ends_and_hand_entries():
    print("T[0] = 2048, T[127] = 1, and entries used by the hand cases")
    assert len(model.BIN_COST) == 128
    assert model.BIN_COST[0] == 2048
    assert model.BIN_COST[127] == 1
    assert model.BIN_COST[25] == 596
    assert model.BIN_COST[63] == 259
    assert model.BIN_COST[64] == 253
    assert model.BIN_COST[102] == 82
    assert all(a > b for a, b in zip(model.BIN_COST, model.BIN_COST[1:]))


def test_bin_cost_indexes_the_coded_value():
    print("value 1 reads T[p >> 8], value 0 reads T[127 - (p >> 8)]")
    assert model.bin_cost(26214, 1) == 82
    assert model.bin_cost(26214, 0) == 596
    assert model.bin_cost(0, 1) == 2048
    assert model.bin_cost(0, 0) == 1
    assert model.bin_cost(32767, 1) == 1


# Costly no-split flag of the design review

def test_leaf_pays_split_cu_flag_so_qt_wins():
    print("8x8 node, split_cu_flag p(1) = 0.8, lambda 58: QT at J 10077 beats DM at 10194")
    param = Param(lambda_=LAMBDA_58, log2_min_qt=3, log2_max_bt=6, log2_max_tt=6, max_mtt_depth=3)
    probability = [HALF] * model.NUM_CONTEXTS
    probability[0:9] = [26214] * 9
    node = Node(x4=2, y2=4, width_code=1, height_code=2, qt_depth=2)
    node.distortion = [0] + [1 << 23] * 13
    node.distortion[QT] = 10001
    node.distortion[model.DM_CANDIDATE] = 10000
    result = single(node, param, Ctu(0, 0, probability), left=depth(2, 1, 2), above=depth(2, 1, 2))

    # Every split but TT_VER (w = 8) is legal
    assert result.legal == 0b00011111011111
    assert result.split_rate == [596, 82 + 253, 82 + 259 + 259 + 253, 82 + 259 + 253, 82 + 259 + 259 + 259, 0xFFFF]
    assert result.best == QT
    assert result.best_cost == 10077
    assert result.mode == model.SPLIT_MODE
    assert model.rd_cost(10000, 596 + 259, LAMBDA_58) == 10194

    # Without the no-split flag DM would have won
    assert model.rd_cost(10000, 259, LAMBDA_58) == 10059


# Picture edges

def test_node_crossing_bottom_of_4320_picture_has_no_leaf():
    print("4320 = 33 x 128 + 96: the lower roots of CTU row 33 cross the bottom edge")
    param = Param(lambda_=LAMBDA_58, log2_min_qt=4, log2_max_bt=6, log2_max_tt=6, max_mtt_depth=2,
                  cclm_enable=1, pic_height=4320)
    ctu = Ctu(0, 33, [HALF] * model.NUM_CONTEXTS)
    root = Node(x4=0, y2=16, width_code=3, height_code=4, distortion=[5] * 14)
    assert model.edge_crossings(root, param, 0, 33) == (False, True)
    result = single(root, param, ctu)
    assert result.legal == (1 << QT) | (1 << BT_HOR)
    assert result.split_rate == [0xFFFF, 253, 259, 0xFFFF, 0xFFFF, 0xFFFF]
    assert result.best == QT

    # The upper root of the same CTU ends at 4288 and keeps its leaf
    upper = Node(x4=0, y2=0, width_code=3, height_code=4)
    assert model.edge_crossings(upper, param, 0, 33) == (False, False)
    assert single(upper, param, ctu).legal & 1


def test_right_edge_allows_bt_ver_only():
    print("a root crossing only the right edge may split by QT or BT_VER")
    param = Param(log2_min_qt=4, log2_max_bt=6, max_mtt_depth=1, pic_width=7592)
    root = Node(x4=0, y2=0, width_code=3, height_code=4)
    right, bottom = model.edge_crossings(root, param, 59, 0)
    assert (right, bottom) == (True, False)
    assert model.allowed_splits(root, param, right, bottom) == (False, True, False, True, False, False)


def test_corner_forbids_bt_above_min_qt():
    print("a node crossing both edges may not split by BT while cbWidth > MinQtSizeC")
    param = Param(log2_min_qt=4, log2_max_bt=6, max_mtt_depth=2)
    node = Node(width_code=3, height_code=4)
    assert model.allowed_splits(node, param, True, True) == (False, True, False, False, False, False)
    param.log2_min_qt = 6
    assert model.allowed_splits(node, param, True, True) == (False, False, True, False, False, False)


def test_node_crossing_an_edge_with_no_split_is_all_illegal():
    print("no legal candidate: best 1, J 0xFFFFFFFF, mode 127")
    param = Param(pic_width=7592, pic_height=4320)
    node = Node(x4=2, y2=23, width_code=0, height_code=1, mtt_depth=1)
    result = single(node, param, Ctu(59, 33))
    assert result.legal == 0
    assert (result.best, result.best_cost, result.mode) == (1, 0xFFFFFFFF, 127)
    assert result.split_rate == [0xFFFF] * 6


def test_depth_offset_extends_mtt_depth():
    print("depth_offset is added to MaxMttDepthC")
    param = Param(log2_min_qt=4, log2_max_bt=6, log2_max_tt=6, max_mtt_depth=1)
    node = Node(x4=0, y2=0, width_code=3, height_code=3, mtt_depth=1)
    assert model.allowed_splits(node, param, False, False)[1:] == (False, False, False, False, False)
    node.depth_offset = 1
    assert model.allowed_splits(node, param, False, False)[1:] == (False, True, True, True, True)


# Split legality

def test_parallel_tt_rule():
    print("the middle part of TT_HOR may not split by BT_HOR, that of TT_VER not by BT_VER")
    param = Param(log2_min_qt=3, log2_max_bt=6, log2_max_tt=6, max_mtt_depth=3)
    node = Node(width_code=2, height_code=3, qt_depth=1, mtt_depth=1)
    assert model.allowed_splits(node, param, False, False) == (False, False, True, True, True, True)
    node.tt_part = 1
    assert model.allowed_splits(node, param, False, False) == (False, False, False, True, True, True)
    node.tt_part = 2
    assert model.allowed_splits(node, param, False, False) == (False, False, True, False, True, True)


def test_small_chroma_blocks():
    print("size rules: 4x4 may not split, 8x2 and 4x8 only by BT in one direction")
    param = Param(log2_min_qt=3, log2_max_bt=6, log2_max_tt=6, max_mtt_depth=4)
    assert model.allowed_splits(Node(width_code=0, height_code=1, mtt_depth=1), param, False, False) == (False,) * 6
    assert model.allowed_splits(Node(width_code=1, height_code=0, mtt_depth=1), param, False, False) == (False,) * 6
    assert model.allowed_splits(Node(width_code=0, height_code=2, mtt_depth=1), param, False, False) \
        == (False, False, True, False, False, False)
    assert model.allowed_splits(Node(width_code=1, height_code=2, mtt_depth=1), param, False, False) \
        == (False, False, True, True, True, False)


def test_limits_bound_the_splits():
    print("MinQtSizeC, MaxBtSizeC and MaxTtSizeC in luma samples")
    root = Node(width_code=3, height_code=4)
    param = Param(log2_min_qt=6, log2_max_bt=5, log2_max_tt=5, max_mtt_depth=2)
    assert model.allowed_splits(root, param, False, False) == (False,) * 6
    param = Param(log2_min_qt=5, log2_max_bt=6, log2_max_tt=5, max_mtt_depth=2)
    assert model.allowed_splits(root, param, False, False) == (False, True, True, True, False, False)


# CCLM restriction

@pytest.mark.parametrize("root_split, level2_split, region_split, isp, expected", [
    (NO_SPLIT, NO_SPLIT, NO_SPLIT, 0, True),
    (QT, NO_SPLIT, QT, 0, True),
    (QT, TT_VER, QT, 1, True),
    (BT_HOR, NO_SPLIT, QT, 0, True),
    (BT_HOR, BT_VER, NO_SPLIT, 0, True),
    (BT_HOR, BT_HOR, QT, 0, False),
    (BT_HOR, QT, QT, 0, False),
    (BT_HOR, TT_VER, QT, 0, False),
    (BT_VER, NO_SPLIT, QT, 0, False),
    (TT_HOR, NO_SPLIT, QT, 0, False),
    (TT_VER, NO_SPLIT, QT, 0, False),
    (NO_SPLIT, NO_SPLIT, NO_SPLIT, 1, False),
    (NO_SPLIT, NO_SPLIT, BT_HOR, 0, False),
    (NO_SPLIT, NO_SPLIT, BT_VER, 0, False),
    (NO_SPLIT, NO_SPLIT, TT_HOR, 0, False),
    (NO_SPLIT, NO_SPLIT, TT_VER, 0, False),
])
def test_cclm_rule_table(root_split, level2_split, region_split, isp, expected):
    print(f"CCLM with root {root_split}, level 2 {level2_split}, luma region {region_split} ISP {isp}")
    node = Node(root_split=root_split, level2_split=level2_split)
    assert model.cclm_on(node, 1, region_split, isp) == expected
    assert not model.cclm_on(node, 0, region_split, isp)


def test_cclm_reads_the_region_of_the_node():
    print("region r = 2 (yc >= 32) + (xc >= 32) and the CCLM rates")
    param = Param(lambda_=0, cclm_enable=1)
    luma = LumaCtu(split=[NO_SPLIT, BT_HOR, QT, NO_SPLIT], isp=[0, 0, 0, 1])
    probability = [HALF] * model.NUM_CONTEXTS
    on = [single(Node(x4=x4, y2=y2), param, Ctu(0, 0, probability), luma).legal >> 11 & 1
          for x4, y2 in ((0, 0), (8, 0), (0, 16), (8, 16))]
    assert on == [1, 0, 1, 0]
    result = single(Node(), param, Ctu(0, 0, probability), luma)
    rate = model.candidate_rates(Node(), model.allowed_splits(Node(), param, False, False), True, True,
                                 probability, None, None)
    no_split = rate[NO_SPLIT]
    assert rate[6:14] == [no_split + 259 + 253 + 512] * 4 + [no_split + 259 + 259,
                                                          no_split + 253 + 259,
                                                          no_split + 253 + 253 + 256,
                                                          no_split + 253 + 253 + 256]
    assert result.legal >> 11 == 0b111


# Derived mode

def test_dm_reads_the_centre_block_with_mip_and_mode_66():
    print("DM at luma (2 xc + w, 2 yc + h): word 8 y4L + x4L / 4, byte x4L mod 4")
    luma = LumaCtu()
    node = Node(x4=3, y2=5, width_code=1, height_code=1)
    assert model.centre_block(node) == (8, 6)
    luma.modes[6][8] = model.VERTICAL
    assert luma.encode()[1 + 50] & 0xFF == model.VERTICAL
    result = single(node, luma=luma)
    assert result.dm == model.VERTICAL
    assert model.candidate_modes(result.dm)[6:11] == [0, 66, 18, 1, 50]

    luma.modes[6][8] = 0x80 | 34
    assert single(node, luma=luma).dm == model.PLANAR
    assert model.candidate_modes(model.PLANAR)[6:14] == [66, 50, 18, 1, 0, 81, 82, 83]


def test_mode_field_of_the_result():
    print("mode is 127 for a split and the candidate's own mode otherwise")
    luma = LumaCtu()
    luma.modes[8][8] = model.HORIZONTAL
    node = Node(x4=0, y2=0, width_code=3, height_code=4, distortion=[9] * 14)
    for candidate, mode in ((8, 66), (9, 1), (10, 18)):
        node.distortion = [100] * 14
        node.distortion[candidate] = 0
        assert single(node, Param(lambda_=0), luma=luma).mode == mode


# Contexts

def test_split_cu_context():
    print("split_cu_flag ctxInc from condL, condA and the count of allowed splits")
    node = Node(width_code=2, height_code=3)
    every = (False, True, True, True, True, True)
    assert model.split_cu_context(node, every, depth(0, 2, 2), depth(0, 1, 3)) == 8
    assert model.split_cu_context(node, every, depth(0, 2, 3), depth(0, 2, 3)) == 6
    assert model.split_cu_context(node, every, None, None) == 6
    assert model.split_cu_context(node, (False, False, True, False, False, False), None, depth(0, 0, 0)) == 1
    assert model.split_cu_context(node, (False, True, False, False, False, False), None, None) == 0
    assert model.split_cu_context(node, (False, True, True, False, False, False), None, None) == 3


def test_split_qt_context():
    print("split_qt_flag ctxInc from deeper neighbours and cqtDepth >= 2")
    node = Node(qt_depth=1)
    assert model.split_qt_context(node, depth(2, 0, 0), depth(2, 0, 0)) == 5
    assert model.split_qt_context(node, depth(1, 0, 0), None) == 3
    assert model.split_qt_context(Node(qt_depth=0), depth(1, 0, 0), None) == 1


def test_mtt_vertical_context_integer_division():
    print("mtt_split_cu_vertical_flag: dA = w / wA and dL = h / hL as integer divisions")
    node = Node(width_code=1, height_code=2)
    both = (False, False, True, True, False, False)
    assert model.mtt_vertical_context(node, both, depth(0, 0, 4), depth(0, 2, 0)) == 0
    assert model.mtt_vertical_context(node, both, depth(0, 0, 1), depth(0, 2, 0)) == 1
    assert model.mtt_vertical_context(node, both, depth(0, 0, 4), depth(0, 0, 0)) == 2
    assert model.mtt_vertical_context(node, both, depth(0, 0, 2), depth(0, 1, 0)) == 0
    assert model.mtt_vertical_context(node, both, None, depth(0, 0, 0)) == 0
    assert model.mtt_vertical_context(node, (False, False, True, True, False, True), None, None) == 4
    assert model.mtt_vertical_context(node, (False, False, True, True, True, False), None, None) == 3


def test_mtt_binary_context():
    print("mtt_split_cu_binary_flag ctxInc = 2 vertical + (mttDepth <= 1)")
    assert model.mtt_binary_context(Node(mtt_depth=1), True) == 3
    assert model.mtt_binary_context(Node(mtt_depth=2), False) == 0


# Costs and selection

def test_cost_rounds_at_two_to_the_15():
    print("J = D + floor((lambda R + 2^15) / 2^16)")
    assert model.rd_cost(0, 256, 128) == 1
    assert model.rd_cost(0, 151, 217) == 0
    assert 217 * 151 == (1 << 15) - 1
    assert model.rd_cost(7, 256, 384) == 9
    assert model.rd_cost(100, 8192, (1 << 18) - 1) == 100 + 32768
    assert model.rd_cost((1 << 24) - 1, 8192, (1 << 18) - 1) < 1 << 25


def test_ties_go_to_the_lowest_index():
    print("lowest J wins, the lowest index among equal J, NO_SPLIT never ranks")
    costs = [0, 50, 40, 40, 70, 40, 40, 90, 90, 90, 90, 90, 90, 40]
    assert model.select_best(costs) == 2
    assert model.select_best([0] + [model.ILLEGAL_COST] * 13) == 1
    node = Node(width_code=3, height_code=4)
    node.distortion = [0, 30, 30, 20, 30, 30, 30, 30, 30, 30, 30, 30, 30, 20]
    param = Param(lambda_=0, cclm_enable=1)
    result = single(node, param, luma=LumaCtu(split=[QT] * 4))
    assert (result.best, result.best_cost) == (BT_VER, 20)


# Packet layouts

def random_node(rng):
    return Node(x4=rng.randrange(16), y2=rng.randrange(32), width_code=rng.randrange(4),
                height_code=rng.randrange(8), qt_depth=rng.randrange(4), mtt_depth=rng.randrange(8),
                root_split=rng.randrange(8), level2_split=rng.randrange(8),
                left_depth=rng.randrange(128), above_depth=rng.randrange(128), last=rng.randrange(2),
                tt_part=rng.randrange(4), depth_offset=rng.randrange(4),
                distortion=[rng.randrange(1 << 24) for _ in range(14)])


def test_round_trip_node_packet():
    print("NODE beats 0 and 1")
    rng = random.Random(1)
    for _ in range(200):
        node = random_node(rng)
        beats = node.encode()
        assert model.packet_type(beats[0]) == model.NODE
        assert Node.decode(beats) == node
    node = Node(x4=15, last=1, distortion=[0] * 13 + [0xABCDEF])
    beat0, beat1 = node.encode()
    assert model.bits(beat0, 189, 186) == 15 and model.bits(beat0, 148, 148) == 1
    assert beat1 >> 168 == 0xABCDEF


def test_round_trip_param_packet():
    print("PARAM beat")
    rng = random.Random(2)
    for _ in range(200):
        param = Param(rng.randrange(1 << 18), rng.randrange(8), rng.randrange(8), rng.randrange(8),
                      rng.randrange(8), rng.randrange(2), rng.randrange(1 << 16), rng.randrange(1 << 16),
                      rng.randrange(64), rng.randrange(64), rng.randrange(64))
        beats = param.encode()
        assert len(beats) == 1 and model.packet_type(beats[0]) == model.PARAM
        assert Param.decode(beats) == param
    assert Param(pic_height=4320, tile_y0=33).encode()[0] >> 48 & 0xFFFF == 4320
    assert model.bits(Param(tile_y0=33).encode()[0], 81, 76) == 33


def test_round_trip_ctu_packet():
    print("CTU beats 0 to 2 with 27 probabilities")
    rng = random.Random(3)
    for _ in range(100):
        ctu = Ctu(rng.randrange(64), rng.randrange(64), [rng.randrange(1 << 15) for _ in range(27)])
        beats = ctu.encode()
        assert model.packet_type(beats[0]) == model.CTU
        assert beats[1] >> 135 == 0 and beats[2] >> 135 == 0
        assert Ctu.decode(beats) == ctu
    probability = [0] * 27
    probability[17] = 0x7FFF
    assert Ctu(0, 0, probability).encode()[1] == 0x7FFF << 120


def test_round_trip_luma_ctu():
    print("luma region beat and 256 mode beats")
    rng = random.Random(4)
    luma = LumaCtu([rng.randrange(6) for _ in range(4)], [rng.randrange(2) for _ in range(4)],
                   [[rng.randrange(256) for _ in range(32)] for _ in range(32)])
    beats = luma.encode()
    assert len(beats) == model.LUMA_BEATS
    assert LumaCtu.decode(beats) == luma
    region = LumaCtu(split=[1, 2, 3, 5], isp=[0, 1, 0, 1]).region_beat()
    assert region == 0xD3A1
    modes = LumaCtu()
    modes.modes[1][4:8] = [0x11, 0x22, 0x33, 0x84]
    assert modes.encode()[1 + 9] == 0x84332211


def test_round_trip_depth_return():
    print("depth return beats: bottom row in beats 0 and 1, right column in beats 2 to 5")
    rng = random.Random(5)
    depth_return = DepthReturn([rng.randrange(128) for _ in range(16)], [rng.randrange(128) for _ in range(32)])
    beats = depth_return.encode()
    assert len(beats) == model.DEPTH_BEATS
    assert DepthReturn.decode(beats) == depth_return
    assert beats[2] & 0xFF == depth_return.right[0]
    assert beats[5] >> 56 == depth_return.right[31]
    for byte in range(128):
        assert DepthByte.decode(byte).encode() == byte


def test_round_trip_result_beat():
    print("result beat bit for bit")
    rng = random.Random(6)
    for _ in range(200):
        result = Result(rng.randrange(16), rng.randrange(1 << 32), [rng.randrange(1 << 16) for _ in range(6)],
                        rng.randrange(16), rng.randrange(32), rng.randrange(4), rng.randrange(8),
                        rng.randrange(128), rng.randrange(1 << 14), rng.randrange(2), rng.randrange(128))
        word = result.encode()
        assert word >> 175 == 0
        assert Result.decode(word) == result
    word = Result(best=13, best_cost=0xFFFFFFFF, split_rate=[0] * 5 + [0xFFFF], legal=1, mode=127).encode()
    assert word & 0xF == 13 and (word >> 4) & 0xFFFFFFFF == 0xFFFFFFFF
    assert (word >> 116) & 0xFFFF == 0xFFFF and (word >> 153) & 0x3FFF == 1 and (word >> 168) == 127


# Block streams

def stream(items):
    beats = []
    for item in items:
        beats += item.encode()
    return beats


def distinct_probabilities():
    return [1000 + 1200 * context for context in range(model.NUM_CONTEXTS)]


def test_left_column_register_is_read_after_the_tile_origin():
    print("left neighbour at x4 = 0 from the previous CTU's right column, only when ctu_x > tile_x0")
    probability = distinct_probabilities()
    first = Node(x4=0, y2=0, last=1)
    border = Node(x4=0, y2=6, width_code=2, height_code=3, qt_depth=1, last=1, above_depth=depth(1, 2, 3).encode())
    border.distortion = [500] * 14
    returned = DepthReturn(right=[depth(1, 0, 0).encode()] * 32)
    for tile_x0, left in ((0, depth(1, 0, 0)), (1, None)):
        param = Param(lambda_=LAMBDA_58, tile_x0=tile_x0, tile_x1=1)
        node_beats = stream([param, Ctu(0, 0, probability), first, Ctu(1, 0, probability), border])
        luma = LumaCtu().encode() * 2
        words = Block().run(node_beats, luma, returned.encode() * 2)
        expected = single(border, param, Ctu(1, 0, probability), LumaCtu(), left, depth(1, 2, 3))
        assert words[1] == expected.encode()
    assert single(border, param, Ctu(1, 0, probability), LumaCtu(), depth(1, 0, 0), depth(1, 2, 3)) \
        != expected


def test_depth_line_is_read_below_the_first_tile_row():
    print("above neighbour at y2 = 0 from byte 16 ctu_x + x4 of the depth line, only when ctu_y > tile_y0")
    probability = distinct_probabilities()
    param = Param(lambda_=LAMBDA_58, tile_x0=5, tile_x1=5, tile_y0=0)
    first = Node(x4=0, y2=0, last=1)
    border = Node(x4=3, y2=0, width_code=0, height_code=2, qt_depth=2, last=1, left_depth=depth(2, 0, 2).encode())
    bottom = [0] * 16
    bottom[3] = depth(3, 0, 0).encode()
    node_beats = stream([param, Ctu(5, 0, probability), first, Ctu(5, 1, probability), border])
    words = Block().run(node_beats, LumaCtu().encode() * 2, DepthReturn(bottom=bottom).encode() * 2)
    expected = single(border, param, Ctu(5, 1, probability), LumaCtu(), depth(2, 0, 2), depth(3, 0, 0))
    assert words[1] == expected.encode()


def test_param_applies_to_the_nodes_behind_it_and_reserved_gives_no_result():
    print("a PARAM between two nodes changes lambda for the second only; a reserved packet is dropped")
    node = Node(width_code=3, height_code=4, distortion=[1000] * 14)
    reserved = gen_cases.Reserved(12345)
    node_beats = stream([Param(lambda_=0), Ctu(), node, reserved, Param(lambda_=1 << 17), node])
    words = Block().run(node_beats, LumaCtu().encode(), DepthReturn().encode())
    assert len(words) == 2
    assert Result.decode(words[0]).best_cost == 1000
    assert Result.decode(words[1]).best_cost > 1000


def test_luma_banks_follow_the_ctu_order():
    print("CTU k reads the k-th luma CTU of the stream")
    lumas = []
    for mode in (10, 20, 30):
        luma = LumaCtu()
        luma.modes = [[mode] * 32 for _ in range(32)]
        lumas.append(luma)
    items = [Param(tile_x0=0, tile_x1=2)]
    for ctu_x in range(3):
        items += [Ctu(ctu_x, 0), Node(last=1)]
    words = Block().run(stream(items), sum((luma.encode() for luma in lumas), []),
                        DepthReturn().encode() * 3)
    assert [Result.decode(word).dm for word in words] == [10, 20, 30]


# Admission

def one_ctu_stream(nodes, ctu_x=0, ctu_y=0, param=None):
    items = [param] if param else []
    items.append(Ctu(ctu_x, ctu_y))
    items += [Node(last=int(k == nodes - 1)) for k in range(nodes)]
    return stream(items)


def test_admission_latency_and_spacing_at_eight_lanes():
    print("every result 13 cycles after its beat 0, nodes every 2 cycles at eight lanes")
    timing = admission.Timing()
    beats = one_ctu_stream(8, param=Param())
    plan = admission.schedule(beats, [0] * len(beats), [0] * 257, [0] * 6, timing)
    starts = [plan.node[i] for i in range(4, len(beats), 2)]
    assert timing.latency == 13
    ctu_start = timing.param_apply_cycles
    assert plan.node[1:4] == [ctu_start, ctu_start + 1, ctu_start + 2]
    assert starts[0] == 256 + timing.luma_fill_cycles
    assert [b - a for a, b in zip(starts, starts[1:])] == [2] * 7
    assert plan.result == [start + 13 for start in starts]
    assert plan.depth[0] == starts[-1] + timing.neighbour_read_offset + timing.depth_ready_cycles


def test_admission_spacing_at_five_lanes():
    print("three passes at five lanes: beat 0 every 3 cycles, latency 14")
    timing = admission.Timing(num_lanes=5)
    beats = one_ctu_stream(6, param=Param())
    plan = admission.schedule(beats, [0] * len(beats), [0] * 257, [0] * 6, timing)
    starts = [plan.node[i] for i in range(4, len(beats), 2)]
    assert [b - a for a, b in zip(starts, starts[1:])] == [3] * 5
    assert all(plan.node[i + 1] == plan.node[i] + 1 for i in range(4, len(beats), 2))
    assert plan.result == [start + 14 for start in starts]


def test_admission_waits_for_the_previous_return():
    print("a CTU that is not a row start waits for the return of the CTU before it")
    timing = admission.Timing()
    for tile_x1, waits in ((0, True), (1, False)):
        param = Param(tile_x0=0, tile_x1=tile_x1)
        beats = one_ctu_stream(2, 0, 0, param) + one_ctu_stream(2, 0, 1)
        late = 2000
        plan = admission.schedule(beats, [0] * len(beats), [0] * 514, [late] * 6 + [0] * 6, timing)
        second = plan.node[len(one_ctu_stream(2, 0, 0, param)) + 3]
        assert plan.depth[5] >= late
        assert (second == plan.depth[5] + timing.depth_return_cycles) == waits
        assert (second < late) == (not waits)


def test_admission_third_luma_ctu_waits_for_bank_release():
    print("the third luma CTU waits until the last node of the first CTU has read bank 0")
    timing = admission.Timing()
    param = Param(tile_x0=0, tile_x1=3)
    beats = one_ctu_stream(3, 0, 0, param) + one_ctu_stream(3, 1, 0) + one_ctu_stream(3, 2, 0)
    offers = [0] * len(beats)
    offers[1:] = [3000] * (len(beats) - 1)
    plan = admission.schedule(beats, offers, [0] * 771, [0] * 18, timing)
    last_of_first = plan.node[1 + 3 + 4]
    assert plan.luma[513] < 3000
    assert plan.luma[514] == last_of_first + timing.neighbour_read_offset + timing.bank_release_cycles


def test_admission_rejects_a_gap_inside_a_packet():
    print("the sender must send the beats of a packet in consecutive cycles")
    beats = one_ctu_stream(1, param=Param())
    offers = [0] * len(beats)
    offers[-1] = 5000
    with pytest.raises(ValueError):
        admission.schedule(beats, offers, [0] * 257, [0] * 6)


# Generated vectors

def test_generated_cases_are_current(tmp_path):
    print("tests/cases matches a fresh run of the generator")
    gen_cases.main(["gen_cases.py", str(tmp_path)])
    committed = Path(__file__).resolve().parent.parent / "tests" / "cases"
    fresh = sorted(path.name for path in tmp_path.iterdir())
    assert sorted(path.name for path in committed.iterdir()) == fresh
    for name in fresh:
        assert (committed / name).read_text() == (tmp_path / name).read_text(), name
    assert sum(path.stat().st_size for path in tmp_path.iterdir()) < 1 << 20


def test_generated_files_are_consistent(tmp_path):
    print("count files match the line counts and every word has its width")
    gen_cases.main(["gen_cases.py", str(tmp_path)])
    for count_file in tmp_path.glob("*.count.hex"):
        name = count_file.name[:-len(".count.hex")]
        counts = [int(line, 16) for line in count_file.read_text().splitlines()[1:]]
        for suffix, digits, count in zip(("node", "luma", "depth", "result"), (48, 8, 16, 48), counts):
            lines = (tmp_path / f"{name}.{suffix}.hex").read_text().splitlines()
            assert lines[0] == gen_cases.HEADER
            assert len(lines) - 1 == count
            assert all(len(line) == digits for line in lines[1:])
        assert counts[1] == 257 * counts[2] // 6
