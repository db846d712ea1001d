"""Cabourg-CRE reference model."""

import math
from dataclasses import dataclass, field

# Packet types
NODE = 0
PARAM = 1
CTU = 2
RESERVED = 3
PACKET_BEATS = {NODE: 2, PARAM: 1, CTU: 3, RESERVED: 1}

# Split codes, also candidate indices 0 to 5
NO_SPLIT = 0
QT = 1
BT_HOR = 2
BT_VER = 3
TT_HOR = 4
TT_VER = 5
SPLITS = (QT, BT_HOR, BT_VER, TT_HOR, TT_VER)
MTT_SPLITS = (BT_HOR, BT_VER, TT_HOR, TT_VER)

# Chroma mode candidates
PLANAR_CANDIDATE = 6
DM_CANDIDATE = 10
LM_CANDIDATE = 11
NUM_CANDIDATES = 14

# Intra mode numbers
PLANAR = 0
DC = 1
HORIZONTAL = 18
VERTICAL = 50
SUBSTITUTE_MODE = 66
LM = 81
MDLM_L = 82
MDLM_T = 83
SPLIT_MODE = 127
FIXED_MODES = (PLANAR, VERTICAL, HORIZONTAL, DC)

# Saturated values
ILLEGAL_RATE = 0xFFFF
ILLEGAL_COST = 0xFFFFFFFF
BYPASS_COST = 256

# Context numbers
CTX_SPLIT_CU = 0
CTX_SPLIT_QT = 9
CTX_MTT_VERTICAL = 15
CTX_MTT_BINARY = 20
CTX_CCLM_FLAG = 24
CTX_CCLM_IDX = 25
CTX_CHROMA_MODE = 26
NUM_CONTEXTS = 27

# Stream sizes
MODE_BEATS = 256
LUMA_BEATS = MODE_BEATS + 1
DEPTH_BEATS = 6
DEPTH_LINE_BYTES = 1024
LEFT_COLUMN_ENTRIES = 32


def bits(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def place(value, high, low):
    width = high - low + 1
    if not 0 <= value < (1 << width):
        raise ValueError(f"value {value} does not fit in [{high}:{low}]")
    return value << low


def packet_type(beat):
    return bits(beat, 191, 190)


# Depth byte

@dataclass
class DepthByte:
    qt_depth: int = 0
    width_code: int = 0
    height_code: int = 0

    @property
    def width(self):
        return 4 << self.width_code

    @property
    def height(self):
        return 2 << self.height_code

    def encode(self):
        return (place(self.qt_depth, 6, 5)
                | place(self.width_code, 4, 3)
                | place(self.height_code, 2, 0))

    @classmethod
    def decode(cls, byte):
        return cls(bits(byte, 6, 5), bits(byte, 4, 3), bits(byte, 2, 0))


# NODE packet

@dataclass
class Node:
    x4: int = 0
    y2: int = 0
    width_code: int = 3
    height_code: int = 4
    qt_depth: int = 0
    mtt_depth: int = 0
    root_split: int = 0
    level2_split: int = 0
    left_depth: int = 0
    above_depth: int = 0
    last: int = 0
    tt_part: int = 0
    depth_offset: int = 0
    distortion: list = field(default_factory=lambda: [0] * NUM_CANDIDATES)

    @property
    def width(self):
        return 4 << self.width_code

    @property
    def height(self):
        return 2 << self.height_code

    @property
    def xc(self):
        return 4 * self.x4

    @property
    def yc(self):
        return 2 * self.y2

    def encode(self):
        beat0 = (place(NODE, 191, 190)
                 | place(self.x4, 189, 186)
                 | place(self.y2, 185, 181)
                 | place(self.width_code, 180, 179)
                 | place(self.height_code, 178, 176)
                 | place(self.qt_depth, 175, 174)
                 | place(self.mtt_depth, 173, 171)
                 | place(self.root_split, 170, 168)
                 | place(self.level2_split, 167, 165)
                 | place(self.left_depth, 164, 157)
                 | place(self.above_depth, 156, 149)
                 | place(self.last, 148, 148)
                 | place(self.tt_part, 147, 146)
                 | place(self.depth_offset, 145, 144))
        beat1 = 0
        for k in range(6):
            beat0 |= place(self.distortion[k], 24 * k + 23, 24 * k)
        for k in range(8):
            beat1 |= place(self.distortion[6 + k], 24 * k + 23, 24 * k)
        return [beat0, beat1]

    @classmethod
    def decode(cls, beats):
        beat0, beat1 = beats
        distortion = [bits(beat0, 24 * k + 23, 24 * k) for k in range(6)]
        distortion += [bits(beat1, 24 * k + 23, 24 * k) for k in range(8)]
        return cls(x4=bits(beat0, 189, 186),
                   y2=bits(beat0, 185, 181),
                   width_code=bits(beat0, 180, 179),
                   height_code=bits(beat0, 178, 176),
                   qt_depth=bits(beat0, 175, 174),
                   mtt_depth=bits(beat0, 173, 171),
                   root_split=bits(beat0, 170, 168),
                   level2_split=bits(beat0, 167, 165),
                   left_depth=bits(beat0, 164, 157),
                   above_depth=bits(beat0, 156, 149),
                   last=bits(beat0, 148, 148),
                   tt_part=bits(beat0, 147, 146),
                   depth_offset=bits(beat0, 145, 144),
                   distortion=distortion)


# PARAM packet

@dataclass
class Param:
    lambda_: int = 0
    log2_min_qt: int = 4
    log2_max_bt: int = 6
    log2_max_tt: int = 6
    max_mtt_depth: int = 2
    cclm_enable: int = 0
    pic_width: int = 7680
    pic_height: int = 4320
    tile_x0: int = 0
    tile_x1: int = 0
    tile_y0: int = 0

    @property
    def min_qt_size(self):
        return 1 << self.log2_min_qt

    @property
    def max_bt_size(self):
        return 1 << self.log2_max_bt

    @property
    def max_tt_size(self):
        return 1 << self.log2_max_tt

    def encode(self):
        return [place(PARAM, 191, 190)
                | place(self.lambda_, 17, 0)
                | place(self.log2_min_qt, 20, 18)
                | place(self.log2_max_bt, 23, 21)
                | place(self.log2_max_tt, 26, 24)
                | place(self.max_mtt_depth, 29, 27)
                | place(self.cclm_enable, 30, 30)
                | place(self.pic_width, 47, 32)
                | place(self.pic_height, 63, 48)
                | place(self.tile_x0, 69, 64)
                | place(self.tile_x1, 75, 70)
                | place(self.tile_y0, 81, 76)]

    @classmethod
    def decode(cls, beats):
        beat = beats[0]
        return cls(lambda_=bits(beat, 17, 0),
                   log2_min_qt=bits(beat, 20, 18),
                   log2_max_bt=bits(beat, 23, 21),
                   log2_max_tt=bits(beat, 26, 24),
                   max_mtt_depth=bits(beat, 29, 27),
                   cclm_enable=bits(beat, 30, 30),
                   pic_width=bits(beat, 47, 32),
                   pic_height=bits(beat, 63, 48),
                   tile_x0=bits(beat, 69, 64),
                   tile_x1=bits(beat, 75, 70),
                   tile_y0=bits(beat, 81, 76))


# CTU packet

@dataclass
class Ctu:
    ctu_x: int = 0
    ctu_y: int = 0
    probability: list = field(default_factory=lambda: [16384] * NUM_CONTEXTS)

    def encode(self):
        beats = [0, 0, 0]
        for context, probability in enumerate(self.probability):
            beat, slot = divmod(context, 9)
            beats[beat] |= place(probability, 15 * slot + 14, 15 * slot)
        beats[0] |= (place(CTU, 191, 190)
                     | place(self.ctu_x, 140, 135)
                     | place(self.ctu_y, 146, 141))
        return beats

    @classmethod
    def decode(cls, beats):
        probability = [bits(beats[context // 9], 15 * (context % 9) + 14, 15 * (context % 9))
                       for context in range(NUM_CONTEXTS)]
        return cls(ctu_x=bits(beats[0], 140, 135),
                   ctu_y=bits(beats[0], 146, 141),
                   probability=probability)


# Luma CTU: region beat and mode beats

@dataclass
class LumaCtu:
    split: list = field(default_factory=lambda: [NO_SPLIT] * 4)
    isp: list = field(default_factory=lambda: [0] * 4)
    modes: list = field(default_factory=lambda: [[PLANAR] * 32 for _ in range(32)])

    def region_beat(self):
        word = 0
        for region in range(4):
            word |= place(self.split[region], 4 * region + 2, 4 * region)
            word |= place(self.isp[region], 4 * region + 3, 4 * region + 3)
        return word

    def mode_beat(self, index):
        row, column = index // 8, 4 * (index % 8)
        word = 0
        for k in range(4):
            word |= place(self.modes[row][column + k], 8 * k + 7, 8 * k)
        return word

    def encode(self):
        return [self.region_beat()] + [self.mode_beat(m) for m in range(MODE_BEATS)]

    @classmethod
    def decode(cls, beats):
        region = beats[0]
        split = [bits(region, 4 * r + 2, 4 * r) for r in range(4)]
        isp = [bits(region, 4 * r + 3, 4 * r + 3) for r in range(4)]
        modes = [[0] * 32 for _ in range(32)]
        for index in range(MODE_BEATS):
            row, column = index // 8, 4 * (index % 8)
            for k in range(4):
                modes[row][column + k] = bits(beats[1 + index], 8 * k + 7, 8 * k)
        return cls(split, isp, modes)


# Depth return

@dataclass
class DepthReturn:
    bottom: list = field(default_factory=lambda: [0] * 16)
    right: list = field(default_factory=lambda: [0] * 32)

    def encode(self):
        entries = self.bottom + self.right
        beats = []
        for beat in range(DEPTH_BEATS):
            word = 0
            for k in range(8):
                word |= place(entries[8 * beat + k], 8 * k + 7, 8 * k)
            beats.append(word)
        return beats

    @classmethod
    def decode(cls, beats):
        entries = [bits(beats[n // 8], 8 * (n % 8) + 7, 8 * (n % 8)) for n in range(48)]
        return cls(entries[:16], entries[16:])


# Result beat

@dataclass
class Result:
    best: int = 1
    best_cost: int = ILLEGAL_COST
    split_rate: list = field(default_factory=lambda: [ILLEGAL_RATE] * 6)
    x4: int = 0
    y2: int = 0
    width_code: int = 0
    height_code: int = 0
    dm: int = 0
    legal: int = 0
    last: int = 0
    mode: int = SPLIT_MODE

    def encode(self):
        word = (place(self.best, 3, 0)
                | place(self.best_cost, 35, 4)
                | place(self.x4, 135, 132)
                | place(self.y2, 140, 136)
                | place(self.width_code, 142, 141)
                | place(self.height_code, 145, 143)
                | place(self.dm, 152, 146)
                | place(self.legal, 166, 153)
                | place(self.last, 167, 167)
                | place(self.mode, 174, 168))
        for k in range(6):
            word |= place(self.split_rate[k], 16 * k + 51, 16 * k + 36)
        return word

    @classmethod
    def decode(cls, word):
        if bits(word, 191, 175):
            raise ValueError("result bits [191:175] are not 0")
        return cls(best=bits(word, 3, 0),
                   best_cost=bits(word, 35, 4),
                   split_rate=[bits(word, 16 * k + 51, 16 * k + 36) for k in range(6)],
                   x4=bits(word, 135, 132),
                   y2=bits(word, 140, 136),
                   width_code=bits(word, 142, 141),
                   height_code=bits(word, 145, 143),
                   dm=bits(word, 152, 146),
                   legal=bits(word, 166, 153),
                   last=bits(word, 167, 167),
                   mode=bits(word, 174, 168))


# Bin cost table

def bin_cost_table():
    return [math.floor(0.5 - 256 * math.log2((2 * i + 1) / 256)) for i in range(128)]


BIN_COST = bin_cost_table()


def bin_cost(probability, value):
    index = probability >> 8
    return BIN_COST[index] if value else BIN_COST[127 - index]


# Picture edges

def edge_crossings(node, param, ctu_x, ctu_y):
    x0 = 128 * ctu_x + 2 * node.xc
    y0 = 128 * ctu_y + 2 * node.yc
    right = x0 + 2 * node.width > param.pic_width
    bottom = y0 + 2 * node.height > param.pic_height
    return right, bottom


# Split legality

def allowed_splits(node, param, right, bottom):
    w, h = node.width, node.height
    cb_width, cb_height = 2 * w, 2 * h
    min_qt = param.min_qt_size
    max_bt = param.max_bt_size
    max_tt = min(64, param.max_tt_size)
    depth_full = node.mtt_depth >= param.max_mtt_depth + node.depth_offset
    corner_blocked = right and bottom and cb_width > min_qt

    qt = not (node.mtt_depth != 0
              or cb_width <= min_qt
              or w <= 4)
    bt_hor = not (cb_height <= 4
                  or cb_width > max_bt or cb_height > max_bt
                  or depth_full
                  or w * h <= 16
                  or (right and not bottom)
                  or corner_blocked
                  or node.tt_part == 1)
    bt_ver = not (cb_width <= 4
                  or cb_width > max_bt or cb_height > max_bt
                  or depth_full
                  or w * h <= 16
                  or w == 4
                  or bottom
                  or corner_blocked
                  or node.tt_part == 2)
    tt_hor = not (cb_height <= 8
                  or cb_width > max_tt or cb_height > max_tt
                  or depth_full
                  or right or bottom
                  or w * h <= 32)
    tt_ver = not (cb_width <= 8
                  or cb_width > max_tt or cb_height > max_tt
                  or depth_full
                  or right or bottom
                  or w * h <= 32
                  or w == 8)
    return (False, qt, bt_hor, bt_ver, tt_hor, tt_ver)


# Derived mode

def centre_block(node):
    return (2 * node.xc + node.width) // 4, (2 * node.yc + node.height) // 4


def derived_mode(node, luma):
    x4l, y4l = centre_block(node)
    byte = luma.modes[y4l][x4l]
    return PLANAR if byte & 0x80 else byte & 0x7F


def candidate_modes(dm):
    fixed = [SUBSTITUTE_MODE if mode == dm else mode for mode in FIXED_MODES]
    return [SPLIT_MODE] * 6 + fixed + [dm, LM, MDLM_L, MDLM_T]


# CCLM restriction

def luma_region(node):
    return 2 * (node.yc >= 32) + (node.xc >= 32)


def cclm_on(node, cclm_enable, region_split, region_isp):
    if not cclm_enable:
        return False
    chroma_side = (node.root_split in (NO_SPLIT, QT)
                   or (node.root_split == BT_HOR and node.level2_split in (NO_SPLIT, BT_VER)))
    luma_side = region_split == QT or (region_split == NO_SPLIT and not region_isp)
    return chroma_side and luma_side


# Context increments

def split_cu_context(node, allowed, left, above):
    count = 2 * allowed[QT] + sum(allowed[s] for s in MTT_SPLITS)
    condition_left = left is not None and left.height < node.height
    condition_above = above is not None and above.width < node.width
    return condition_left + condition_above + 3 * ((count - 1) // 2)


def split_qt_context(node, left, above):
    deeper_left = left is not None and left.qt_depth > node.qt_depth
    deeper_above = above is not None and above.qt_depth > node.qt_depth
    return deeper_left + deeper_above + 3 * (node.qt_depth >= 1)


def mtt_vertical_context(node, allowed, left, above):
    vertical = allowed[BT_VER] + allowed[TT_VER]
    horizontal = allowed[BT_HOR] + allowed[TT_HOR]
    if vertical > horizontal:
        return 4
    if vertical < horizontal:
        return 3
    if left is None or above is None:
        return 0
    ratio_above = node.width // above.width
    ratio_left = node.height // left.height
    if ratio_above == ratio_left:
        return 0
    return 1 if ratio_above < ratio_left else 2


def mtt_binary_context(node, vertical):
    return 2 * vertical + (node.mtt_depth <= 1)


# Rates

def candidate_rates(node, allowed, inside, cclm, probability, left, above):
    def cost(context, value):
        return bin_cost(probability[context], value)

    rate = [ILLEGAL_RATE] * NUM_CANDIDATES
    split_cu_coded = inside and any(allowed[s] for s in SPLITS)
    split_qt_coded = allowed[QT] and any(allowed[s] for s in MTT_SPLITS)
    vertical_coded = (allowed[BT_HOR] or allowed[TT_HOR]) and (allowed[BT_VER] or allowed[TT_VER])

    # Split flag contexts
    split_cu = CTX_SPLIT_CU + split_cu_context(node, allowed, left, above) if split_cu_coded else None
    split_qt = CTX_SPLIT_QT + split_qt_context(node, left, above)
    mtt_vertical = CTX_MTT_VERTICAL + mtt_vertical_context(node, allowed, left, above)

    # NO_SPLIT
    no_split = cost(split_cu, 0) if split_cu_coded else 0
    if inside:
        rate[NO_SPLIT] = no_split

    # Splits
    for split in SPLITS:
        if not allowed[split]:
            continue
        total = cost(split_cu, 1) if split_cu_coded else 0
        if split_qt_coded:
            total += cost(split_qt, split == QT)
        if split != QT:
            vertical = split in (BT_VER, TT_VER)
            binary = split in (BT_HOR, BT_VER)
            if vertical_coded:
                total += cost(mtt_vertical, vertical)
            if vertical:
                binary_coded = allowed[BT_VER] and allowed[TT_VER]
            else:
                binary_coded = allowed[BT_HOR] and allowed[TT_HOR]
            if binary_coded:
                total += cost(CTX_MTT_BINARY + mtt_binary_context(node, vertical), binary)
        rate[split] = total

    # Chroma modes, each a leaf that also pays the NO_SPLIT rate
    if inside:
        cclm_off_flag = cost(CTX_CCLM_FLAG, 0) if cclm else 0
        for candidate in range(PLANAR_CANDIDATE, DM_CANDIDATE):
            rate[candidate] = no_split + cclm_off_flag + cost(CTX_CHROMA_MODE, 1) + 2 * BYPASS_COST
        rate[DM_CANDIDATE] = no_split + cclm_off_flag + cost(CTX_CHROMA_MODE, 0)
        if cclm:
            cclm_flag = no_split + cost(CTX_CCLM_FLAG, 1)
            rate[LM_CANDIDATE] = cclm_flag + cost(CTX_CCLM_IDX, 0)
            rate[LM_CANDIDATE + 1] = cclm_flag + cost(CTX_CCLM_IDX, 1) + BYPASS_COST
            rate[LM_CANDIDATE + 2] = rate[LM_CANDIDATE + 1]
    return rate


# Costs and selection

def rd_cost(distortion, rate, lambda_):
    return min(distortion + ((lambda_ * rate + (1 << 15)) >> 16), ILLEGAL_COST)


def select_best(costs):
    best = 1
    for candidate in range(2, NUM_CANDIDATES):
        if costs[candidate] < costs[best]:
            best = candidate
    return best


# One node

def evaluate_node(node, param, ctu, luma, left=None, above=None):
    right, bottom = edge_crossings(node, param, ctu.ctu_x, ctu.ctu_y)
    inside = not (right or bottom)
    allowed = allowed_splits(node, param, right, bottom)
    region = luma_region(node)
    cclm = inside and cclm_on(node, param.cclm_enable, luma.split[region], luma.isp[region])

    legal = [inside] + list(allowed[1:]) + [inside] * 5 + [cclm] * 3
    rate = candidate_rates(node, allowed, inside, cclm, ctu.probability, left, above)
    costs = [rd_cost(node.distortion[k], rate[k], param.lambda_) if legal[k] else ILLEGAL_COST
             for k in range(NUM_CANDIDATES)]
    best = select_best(costs)
    dm = derived_mode(node, luma)

    return Result(best=best,
                  best_cost=costs[best],
                  split_rate=rate[:6],
                  x4=node.x4,
                  y2=node.y2,
                  width_code=node.width_code,
                  height_code=node.height_code,
                  dm=dm,
                  legal=sum(1 << k for k in range(NUM_CANDIDATES) if legal[k]),
                  last=node.last,
                  mode=candidate_modes(dm)[best])


# Whole block

class Block:
    # Apply the return of every earlier CTU when a CTU opens. The block may take
    # the return of the previous CTU later for a row-start CTU, but that CTU reads
    # neither the left-column register nor the columns that the return writes.

    def __init__(self):
        self.param = Param()
        self.ctu = None
        self.depth_line = [0] * DEPTH_LINE_BYTES
        self.left_column = [0] * LEFT_COLUMN_ENTRIES
        self.reset()

    def reset(self):
        self.banks = [None, None]
        self.ctu = None
        self.ctu_count = 0
        self.returns_applied = 0
        self.results = []

    def neighbours(self, node):
        ctu = self.ctu
        if node.x4 != 0:
            left = DepthByte.decode(node.left_depth)
        elif ctu.ctu_x > self.param.tile_x0:
            left = DepthByte.decode(self.left_column[node.y2])
        else:
            left = None
        if node.y2 != 0:
            above = DepthByte.decode(node.above_depth)
        elif ctu.ctu_y > self.param.tile_y0:
            above = DepthByte.decode(self.depth_line[16 * ctu.ctu_x + node.x4])
        else:
            above = None
        return left, above

    def apply_return(self, depth_return, ctu_x):
        for column, byte in enumerate(depth_return.bottom):
            self.depth_line[16 * ctu_x + column] = byte
        self.left_column = list(depth_return.right)

    def run(self, node_beats, luma_beats, depth_beats):
        luma_ctus = [luma_beats[i:i + LUMA_BEATS] for i in range(0, len(luma_beats), LUMA_BEATS)]
        returns = [depth_beats[i:i + DEPTH_BEATS] for i in range(0, len(depth_beats), DEPTH_BEATS)]
        ctu_columns = []
        words = []
        index = 0
        while index < len(node_beats):
            kind = packet_type(node_beats[index])
            beats = node_beats[index:index + PACKET_BEATS[kind]]
            if len(beats) < PACKET_BEATS[kind]:
                raise ValueError(f"node stream ends inside a packet at beat {index}")
            index += len(beats)

            if kind == PARAM:
                self.param = Param.decode(beats)

            elif kind == CTU:
                # Apply the returns of the earlier CTUs, then load the bank
                while self.returns_applied < self.ctu_count:
                    if self.returns_applied >= len(returns):
                        raise ValueError(f"no depth return for CTU {self.returns_applied}")
                    depth_return = DepthReturn.decode(returns[self.returns_applied])
                    self.apply_return(depth_return, ctu_columns[self.returns_applied])
                    self.returns_applied += 1
                if self.ctu_count >= len(luma_ctus) or len(luma_ctus[self.ctu_count]) < LUMA_BEATS:
                    raise ValueError(f"no luma CTU for CTU {self.ctu_count}")
                self.ctu = Ctu.decode(beats)
                self.banks[self.ctu_count % 2] = LumaCtu.decode(luma_ctus[self.ctu_count])
                ctu_columns.append(self.ctu.ctu_x)
                self.ctu_count += 1

            elif kind == NODE:
                if self.ctu is None:
                    raise ValueError("NODE packet before the first CTU packet")
                node = Node.decode(beats)
                left, above = self.neighbours(node)
                luma = self.banks[(self.ctu_count - 1) % 2]
                result = evaluate_node(node, self.param, self.ctu, luma, left, above)
                self.results.append(result)
                words.append(result.encode())
        return words
