"""Bit-exact reference model of the Bukhara-NBU layer-normalization backward unit."""

CANONICAL_NAN = 0x7FC00000
SIGN = 0x80000000
INFINITY = 0x7F800000
ONE = 0x3F800000
INV_N = 0x39800000
ROW_LENGTH = 4096
ROW_BEATS = 1024
CONTEXTS = 32
HISTORY_DEPTH = 16

E4M3 = 0
E5M2 = 1

# format: mantissa bits, bias, largest finite code, nan code, emax
FP8_FORMATS = {
    E4M3: (3, 7, 0x7E, 0x7F, 8),
    E5M2: (2, 15, 0x7B, 0x7E, 15),
}

BEAT_DATA = 0
BEAT_GAMMA = 1
BEAT_HEADER = 2

ID_VALUE = 0x4E425500
ADDR_ID = 0x000
ADDR_STATUS = 0x004
ADDR_IRQ_ENABLE = 0x008
ADDR_LAST_CONTEXT = 0x00C
ADDR_LAST_SCALE = 0x010
ADDR_CTX_BASE = 0x100

STATUS_TILE_DONE = 1
STATUS_SATURATED = 2
STATUS_NONFINITE = 4


def _round_pack(negative, magnitude, exponent):
    # value is magnitude * 2**exponent, magnitude > 0
    width = magnitude.bit_length()
    if width > 24:
        shift = width - 24
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
            if kept >> 24:
                kept >>= 1
                shift += 1
        exponent += shift
    else:
        kept = magnitude << (24 - width)
        exponent -= 24 - width
    sign = SIGN if negative else 0

    # tininess after rounding, unbounded exponent
    biased = exponent + 150
    if biased < 1:
        return sign
    if biased > 254:
        return sign | INFINITY
    return sign | (biased << 23) | (kept & 0x7FFFFF)


def is_nan(word):
    return (word & 0x7F800000) == INFINITY and (word & 0x7FFFFF) != 0


def is_finite(word):
    return (word & 0x7F800000) != INFINITY


def add(a, b):
    exp_a = (a >> 23) & 0xFF
    exp_b = (b >> 23) & 0xFF

    # specials
    if exp_a == 255 or exp_b == 255:
        if (exp_a == 255 and a & 0x7FFFFF) or (exp_b == 255 and b & 0x7FFFFF):
            return CANONICAL_NAN
        if exp_a == 255 and exp_b == 255:
            return a if (a ^ b) & SIGN == 0 else CANONICAL_NAN
        return a if exp_a == 255 else b

    # flushed operands
    if exp_a == 0:
        if exp_b == 0:
            return a & b & SIGN
        return b
    if exp_b == 0:
        return a

    mant_a = (a & 0x7FFFFF) | 0x800000
    mant_b = (b & 0x7FFFFF) | 0x800000
    if a & SIGN:
        mant_a = -mant_a
    if b & SIGN:
        mant_b = -mant_b
    if exp_a >= exp_b:
        total = (mant_a << (exp_a - exp_b)) + mant_b
        exponent = exp_b - 150
    else:
        total = mant_a + (mant_b << (exp_b - exp_a))
        exponent = exp_a - 150
    if total == 0:
        return 0
    if total < 0:
        return _round_pack(True, -total, exponent)
    return _round_pack(False, total, exponent)


def sub(a, b):
    return add(a, b ^ SIGN)


def mul(a, b):
    sign = (a ^ b) & SIGN
    exp_a = (a >> 23) & 0xFF
    exp_b = (b >> 23) & 0xFF

    # specials
    if (exp_a == 255 and a & 0x7FFFFF) or (exp_b == 255 and b & 0x7FFFFF):
        return CANONICAL_NAN
    if exp_a == 255 or exp_b == 255:
        if exp_a == 0 or exp_b == 0:
            return CANONICAL_NAN
        return sign | INFINITY
    if exp_a == 0 or exp_b == 0:
        return sign

    mant_a = (a & 0x7FFFFF) | 0x800000
    mant_b = (b & 0x7FFFFF) | 0x800000
    return _round_pack(sign != 0, mant_a * mant_b, exp_a + exp_b - 300)


def _exact_fp32(negative, magnitude, exponent):
    if magnitude == 0:
        return SIGN if negative else 0
    return _round_pack(negative, magnitude, exponent)


def _widen_code(code, fmt):
    mant_bits, bias, _, _, _ = FP8_FORMATS[fmt]
    negative = bool(code & 0x80)
    exp_field = (code >> mant_bits) & ((1 << (7 - mant_bits)) - 1)
    frac = code & ((1 << mant_bits) - 1)
    top = (1 << (7 - mant_bits)) - 1
    if fmt == E4M3 and exp_field == top and frac == (1 << mant_bits) - 1:
        return CANONICAL_NAN
    if fmt == E5M2 and exp_field == top:
        if frac:
            return CANONICAL_NAN
        return (SIGN if negative else 0) | INFINITY
    if exp_field == 0:
        return _exact_fp32(negative, frac, 1 - bias - mant_bits)
    return _exact_fp32(negative, frac | (1 << mant_bits), exp_field - bias - mant_bits)


WIDEN_TABLE = {fmt: tuple(_widen_code(code, fmt) for code in range(256)) for fmt in FP8_FORMATS}


def widen_fp8(code, fmt):
    return WIDEN_TABLE[fmt][code & 0xFF]


def widen_bf16(half):
    word = (half & 0xFFFF) << 16
    if word & 0x7F800000 == 0:
        return word & SIGN
    return word


def _shift_round_even(value, shift):
    if shift <= 0:
        return value << -shift
    if shift > value.bit_length() + 1:
        return 0
    kept = value >> shift
    rest = value & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if rest > half or (rest == half and kept & 1):
        kept += 1
    return kept


def quantize(v, fmt):
    """FP32 word to FP8 code; returns (code, saturated)."""
    mant_bits, bias, max_code, nan_code, _ = FP8_FORMATS[fmt]
    sign = (v >> 24) & 0x80
    exp_field = (v >> 23) & 0xFF
    if exp_field == 255:
        if v & 0x7FFFFF:
            return nan_code, False
        return sign | max_code, True
    if exp_field == 0:
        return sign, False

    # grid step below the smallest normal exponent is the subnormal step
    exponent = exp_field - 127
    min_exponent = 1 - bias
    step = max(exponent, min_exponent) - mant_bits
    steps = _shift_round_even((v & 0x7FFFFF) | 0x800000, step - (exponent - 23))
    if steps == 0:
        return sign, False
    if steps >> (mant_bits + 1):
        steps >>= 1
        step += 1
    if steps >> mant_bits == 0:
        return sign | steps, False
    biased = step + mant_bits + bias
    magnitude = (biased << mant_bits) | (steps - (1 << mant_bits))
    if magnitude > max_code:
        return sign | max_code, True
    return sign | magnitude, False


def scale_from_exponent(exponent):
    return (exponent + 127) << 23


def scale_register(value):
    exp_field = (value >> 23) & 0xFF
    exp_field = min(max(exp_field, 1), 254)
    return exp_field << 23


def next_scale(history_max, fmt, current):
    if history_max & 0x7FFFFFFF == 0:
        return current
    emax = FP8_FORMATS[fmt][4]
    exponent = emax - (((history_max >> 23) & 0xFF) - 127)
    if history_max & 0x7FFFFF > 0x600000:
        exponent -= 1
    exponent = min(max(exponent, -126), 127)
    return scale_from_exponent(exponent)


def lane_sum(values):
    if len(values) == 1:
        return values[0]
    if len(values) == 2:
        return add(values[0], values[1])
    return add(add(values[0], values[1]), add(values[2], values[3]))


def combine_lane_sums(lane_sums):
    partials = [None, None]
    for step, value in enumerate(lane_sums):
        parity = step & 1
        if partials[parity] is None:
            partials[parity] = value
        else:
            partials[parity] = add(partials[parity], value)
    return add(partials[0], partials[1])


def row_sum(values, lanes):
    lane_sums = [lane_sum(values[start:start + lanes]) for start in range(0, len(values), lanes)]
    return combine_lane_sums(lane_sums)


def pass_one_element(x_code, dy_code, gamma_half, mean, rstd, fmt_x, fmt_dy):
    xf = widen_fp8(x_code, fmt_x)
    df = widen_fp8(dy_code, fmt_dy)
    gm = widen_bf16(gamma_half)
    d = sub(xf, mean)
    xhat = mul(d, rstd)
    g = mul(df, gm)
    gx = mul(g, xhat)
    pw = mul(df, xhat)
    return xhat, g, gx, pw, df


def coefficients(s1, s2, rstd):
    c1 = mul(rstd, mul(s1, INV_N))
    c2 = mul(rstd, mul(s2, INV_N))
    return c1, c2


def pass_two_element(xhat, g, rstd, c1, c2):
    t1 = mul(rstd, g)
    t2 = mul(xhat, c2)
    t3 = add(t2, c1)
    return sub(t1, t3)


class RowResult:
    def __init__(self, dx, codes, saturated, amax, finite_amax, nonfinite, pw, df, s1, s2, c1, c2):
        self.dx = dx
        self.codes = codes
        self.saturated = saturated
        self.amax = amax
        self.finite_amax = finite_amax
        self.nonfinite = nonfinite
        self.pw = pw
        self.df = df
        self.s1 = s1
        self.s2 = s2
        self.c1 = c1
        self.c2 = c2


def compute_row(x_codes, dy_codes, gamma, mean, rstd, formats, scale, lanes=2):
    """One row through both passes; formats is (x, dy, dx)."""
    fmt_x, fmt_dy, fmt_dx = formats
    xhats = []
    gs = []
    gxs = []
    pws = []
    dfs = []
    for column in range(len(x_codes)):
        xhat, g, gx, pw, df = pass_one_element(x_codes[column], dy_codes[column], gamma[column],
                                               mean, rstd, fmt_x, fmt_dy)
        xhats.append(xhat)
        gs.append(g)
        gxs.append(gx)
        pws.append(pw)
        dfs.append(df)
    s1 = row_sum(gs, lanes)
    s2 = row_sum(gxs, lanes)
    c1, c2 = coefficients(s1, s2, rstd)

    # pass two forms xhat and g again from the same operands, so pass one's values are reused
    dx = []
    codes = []
    saturated = False
    amax = 0
    finite_amax = 0
    nonfinite = False
    for column in range(len(x_codes)):
        value = pass_two_element(xhats[column], gs[column], rstd, c1, c2)
        code, clipped = quantize(mul(value, scale), fmt_dx)
        saturated |= clipped
        amax = max(amax, value & 0x7FFFFFFF)
        if is_finite(value):
            finite_amax = max(finite_amax, value & 0x7FFFFFFF)
        else:
            nonfinite = True
        dx.append(value)
        codes.append(code)
    return RowResult(dx, codes, saturated, amax, finite_amax, nonfinite, pws, dfs, s1, s2, c1, c2)


def formats_of(value):
    return (value & 1, (value >> 1) & 1, (value >> 2) & 1)


class TileRecord:
    def __init__(self, context, saturated, applied_scale, next_scale_word, amax, nonfinite=False):
        self.context = context
        self.saturated = saturated
        self.applied_scale = applied_scale
        self.next_scale = next_scale_word
        self.amax = amax
        self.nonfinite = nonfinite

    @property
    def flags(self):
        return (1 if self.saturated else 0) | (2 if self.nonfinite else 0)


class _Tile:
    def __init__(self, context):
        self.context = context
        self.formats = None
        self.scale = None
        self.rows = 0
        self.saturated = False
        self.amax = 0
        self.nonfinite = False


class NbuModel:
    """Block-level model: row-stream beats and control accesses in, dx and dw beats out.

    Outputs are appended to dx_beats and dw_beats as (tdata, tlast), each row's FP32 dx
    to row_dx, and tile records to tiles. The model has no notion of cycles: a row is computed when its last data
    beat is consumed, and its tile ends there if the header marked the last row.
    With b1 set it is the B1 stepping: the amax leaves NaN and infinite dx out, and
    STATUS bit 2 (NONFINITE) records them.
    """

    def __init__(self, lanes=2, b1=False):
        if lanes not in (1, 2, 4):
            raise ValueError("LANES must be 1, 2 or 4")
        self.lanes = lanes
        self.b1 = b1
        self.status_mask = 7 if b1 else 3
        self.gamma = [None] * ROW_LENGTH
        self.irq_enable = 0
        self.dx_beats = []
        self.dw_beats = []
        self.row_dx = []
        self.tiles = []
        self.reset()

    # core reset
    def reset(self):
        self.ctx_format = [0] * CONTEXTS
        self.ctx_scale = [ONE] * CONTEXTS
        self.history = [[0] * HISTORY_DEPTH for _ in range(CONTEXTS)]
        self.pointer = [0] * CONTEXTS
        self.status = 0
        self.last_context = 0
        self.last_scale = ONE
        self.gamma_pointer = 0
        self.header = None
        self.row_data = []
        self.tile = None
        self.dgamma = [0] * ROW_LENGTH
        self.dbeta = [0] * ROW_LENGTH

    def control_reset(self):
        self.irq_enable = 0

    @property
    def irq(self):
        if self.status & STATUS_NONFINITE and self.irq_enable & 2:
            return True
        return (self.status & self.irq_enable & 3) != 0

    # control registers
    def write(self, address, value):
        address &= 0xFFC
        value &= 0xFFFFFFFF
        if address == ADDR_STATUS:
            self.status &= ~value & self.status_mask
        elif address == ADDR_IRQ_ENABLE:
            self.irq_enable = value & 3
        elif ADDR_CTX_BASE <= address < ADDR_CTX_BASE + 8 * CONTEXTS:
            context = (address - ADDR_CTX_BASE) >> 3
            if address & 4:
                self.ctx_scale[context] = scale_register(value)
            else:
                self.ctx_format[context] = value & 7

    def read(self, address):
        address &= 0xFFC
        if address == ADDR_ID:
            return ID_VALUE | self.lanes
        if address == ADDR_STATUS:
            return self.status
        if address == ADDR_IRQ_ENABLE:
            return self.irq_enable
        if address == ADDR_LAST_CONTEXT:
            return self.last_context
        if address == ADDR_LAST_SCALE:
            return self.last_scale
        if ADDR_CTX_BASE <= address < ADDR_CTX_BASE + 8 * CONTEXTS:
            context = (address - ADDR_CTX_BASE) >> 3
            if address & 4:
                return self.ctx_scale[context]
            return self.ctx_format[context]
        return 0

    # row stream
    def beat(self, tdata, tuser, tlast=0):
        kind = tuser & 3
        in_row = self.header is not None
        if kind == BEAT_DATA:
            if in_row:
                self._data_beat(tdata)
        elif kind == BEAT_GAMMA:
            if not in_row:
                for k in range(4):
                    self.gamma[4 * self.gamma_pointer + k] = (tdata >> (16 * k)) & 0xFFFF
                self.gamma_pointer = (self.gamma_pointer + 1) % ROW_BEATS
        elif kind == BEAT_HEADER:
            if not in_row:
                self.header = (tdata & 0xFFFFFFFF, tdata >> 32, bool(tuser & 4), (tuser >> 3) & 31)
                if self.tile is None:
                    self.tile = _Tile(self.header[3])

    def _data_beat(self, tdata):
        tile = self.tile
        if not self.row_data and tile.rows == 0:
            tile.formats = formats_of(self.ctx_format[tile.context])
        self.row_data.append(tdata)
        if len(self.row_data) < ROW_BEATS:
            return
        if tile.rows == 0:
            tile.scale = self.ctx_scale[tile.context]
        self._finish_row()

    def _finish_row(self):
        tile = self.tile
        mean, rstd, last, _ = self.header
        x_codes = []
        dy_codes = []
        for word in self.row_data:
            for k in range(4):
                x_codes.append((word >> (16 * k)) & 0xFF)
                dy_codes.append((word >> (16 * k + 8)) & 0xFF)
        if None in self.gamma:
            raise RuntimeError("row started before the gamma store was loaded")
        result = compute_row(x_codes, dy_codes, self.gamma, mean, rstd, tile.formats, tile.scale,
                             self.lanes)

        # accumulators
        if tile.rows == 0:
            self.dgamma = list(result.pw)
            self.dbeta = list(result.df)
        else:
            self.dgamma = [add(old, new) for old, new in zip(self.dgamma, result.pw)]
            self.dbeta = [add(old, new) for old, new in zip(self.dbeta, result.df)]

        # dx beats
        self.row_dx.append(result.dx)
        codes = result.codes
        for b in range(ROW_BEATS):
            word = codes[4 * b] | codes[4 * b + 1] << 8 | codes[4 * b + 2] << 16 | codes[4 * b + 3] << 24
            self.dx_beats.append((word, 1 if b == ROW_BEATS - 1 else 0))
        tile.rows += 1
        tile.saturated |= result.saturated
        if result.saturated:
            self.status |= STATUS_SATURATED
        if self.b1:
            tile.amax = max(tile.amax, result.finite_amax)
            tile.nonfinite |= result.nonfinite
            if result.nonfinite:
                self.status |= STATUS_NONFINITE
        else:
            tile.amax = max(tile.amax, result.amax)
        self.header = None
        self.row_data = []
        if last:
            self._finish_tile()

    def _finish_tile(self):
        tile = self.tile
        context = tile.context

        # scaling unit
        self.history[context][self.pointer[context]] = tile.amax
        self.pointer[context] = (self.pointer[context] + 1) % HISTORY_DEPTH
        history_max = max(self.history[context])
        self.ctx_scale[context] = next_scale(history_max, tile.formats[2], self.ctx_scale[context])
        self.last_context = context
        self.last_scale = tile.scale
        self.status |= STATUS_TILE_DONE
        self.tiles.append(TileRecord(context, tile.saturated, tile.scale, self.ctx_scale[context], tile.amax,
                                     tile.nonfinite))

        # drain
        for column in range(ROW_LENGTH):
            word = self.dgamma[column] | self.dbeta[column] << 32
            self.dw_beats.append((word, 1 if column == ROW_LENGTH - 1 else 0))
        self.tile = None
