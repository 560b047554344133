# ALF estimator reference model

from dataclasses import dataclass
from operator import add, mul

CTU_SIZE = 64
BORDER = 3
MAX_WIDTH_CTUS = 64
MAX_HEIGHT_CTUS = 34

TERMS = 54
TAPS = 9
RECORD_BITS = 42
GROUP_BITS = 46
NORM_BITS = 32
REGIONS = 16
INTERVALS = REGIONS * (REGIONS + 1) // 2
CHROMA_SHIFT = 2

# Fraction bits of the cost factors f(k) and g(k)
F_FRACTION = 24
G_FRACTION = 16

# Tap pairs as (dy, dx) offsets from the window centre
TAP_OFFSETS = (
    ((-3, 0), (3, 0)),
    ((-2, 0), (2, 0)),
    ((-1, -1), (1, 1)),
    ((-1, 0), (1, 0)),
    ((-1, 1), (1, -1)),
    ((0, -3), (0, 3)),
    ((0, -2), (0, 2)),
    ((0, -1), (0, 1)),
)

TERM_PAIRS = tuple((i, j) for i in range(TAPS) for j in range(i, TAPS))
TERM_OF = {pair: t for t, pair in enumerate(TERM_PAIRS)}

RASTER_TO_INDEX = (0, 1, 4, 5, 15, 2, 3, 6, 14, 11, 10, 7, 13, 12, 9, 8)
INDEX_TO_RASTER = tuple(RASTER_TO_INDEX.index(k) for k in range(REGIONS))


# Assumed behaviour at open points

def pad_position(position, size):
    """Border sample outside the picture: repeat the nearest picture sample."""
    return min(max(position, 0), size - 1)


def filters_for_flags(luma_results, cb_result, cr_result):
    """The header and STATUS flags cover every filter with a beat on flt_:
    the G luma groups and both chroma filters, whether a component is on or
    not."""
    return list(luma_results) + [cb_result, cr_result]


def chroma_beat_coef(result):
    """A chroma coefficient beat carries the solved filter, also when the
    component is off (the identity after a pivot failure)."""
    return result["coef"]


def solves_in_pass(groups):
    """Every interval, both chroma records and the chosen groups are solved
    whatever the enables."""
    return INTERVALS + 2 + len(groups)


# Arithmetic helpers

def rnd(x, s):
    return (x + (1 << (s - 1))) >> s


def saturate(x, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, x))


def sat48(x):
    return saturate(x, 48)


def sat64(x):
    return saturate(x, 64)


def round_coef(x):
    """Q31 solution value to a Q6 tap, half away from zero."""
    q = (abs(x) + (1 << 24)) >> 25
    return q if x >= 0 else -q


def se_bits(v):
    e = 2 * v - 1 if v > 0 else -2 * v
    return 2 * ((e + 1).bit_length() - 1) + 1


def rate_bits(coef):
    return 4 + sum(se_bits(c) for c in coef[:8])


def clip_taps(outer):
    """Clip the 8 outer taps and set the centre for unity gain."""
    clipped = [min(63, max(-64, c)) for c in outer]
    clip_outer = clipped != list(outer)
    centre = 64 - 2 * sum(clipped)
    clip_center = not 0 <= centre <= 127
    centre = min(127, max(0, centre))
    return clipped + [centre], clip_outer, clip_center


IDENTITY = [0] * 8 + [64]


# Window former and terms

def block_terms(rec, org, comp=0):
    """54 sums of one block from its bordered reconstruction and inner
    original."""
    h = len(rec) - 2 * BORDER
    w = len(rec[0]) - 2 * BORDER
    step = 8 if comp == 0 else 4
    assert h > 0 and w > 0 and h % step == 0 and w % step == 0
    assert len(org) == h and all(len(row) == w for row in org)

    taps = [[] for _ in range(TAPS)]
    centre = []
    for y in range(h):
        cy = y + BORDER
        for k, ((dy0, dx0), (dy1, dx1)) in enumerate(TAP_OFFSETS):
            first = rec[cy + dy0][BORDER + dx0:BORDER + dx0 + w]
            second = rec[cy + dy1][BORDER + dx1:BORDER + dx1 + w]
            taps[k].extend(map(add, first, second))
        taps[8].extend(rec[cy][BORDER:BORDER + w])
        centre.extend(org[y])

    terms = [sum(map(mul, taps[i], taps[j])) for i, j in TERM_PAIRS]
    terms += [sum(map(mul, taps[i], centre)) for i in range(TAPS)]
    return terms


def block_beats(rec_bordered, org_inner, comp, frame_first=False, frame_last=False):
    """48-bit sample beats of one bordered block."""
    rows = len(rec_bordered)
    cols = len(rec_bordered[0])
    assert cols % 2 == 0
    beats = []
    for r in range(rows):
        line = rec_bordered[r]
        for c in range(0, cols, 2):
            org0 = org1 = 0
            if r >= 2 * BORDER and c >= 2 * BORDER:
                org0 = org_inner[r - 6][c - 6]
                org1 = org_inner[r - 6][c - 5]
            row_last = c == cols - 2
            block_last = row_last and r == rows - 1
            beat = line[c] | line[c + 1] << 10 | org0 << 20 | org1 << 30
            beat |= row_last << 40 | block_last << 41
            beat |= (frame_first and r == 0 and c == 0) << 42
            beat |= (frame_last and block_last) << 43
            beat |= comp << 44
            beats.append(beat)
    return beats


def parse_beat(beat):
    return {
        "rec0": beat & 0x3FF,
        "rec1": beat >> 10 & 0x3FF,
        "org0": beat >> 20 & 0x3FF,
        "org1": beat >> 30 & 0x3FF,
        "row_last": beat >> 40 & 1,
        "block_last": beat >> 41 & 1,
        "frame_first": beat >> 42 & 1,
        "frame_last": beat >> 43 & 1,
        "comp": beat >> 44 & 3,
    }


# Pictures

@dataclass
class Picture:
    """Reconstructed and original planes of one 4:2:0 frame, 10-bit samples,
    each plane a list of rows (luma, Cb, Cr)."""
    width: int
    height: int
    rec: list
    org: list

    @property
    def width_ctus(self):
        return -(-self.width // CTU_SIZE)

    @property
    def height_ctus(self):
        return -(-self.height // CTU_SIZE)

    @property
    def picture_reg(self):
        return self.width_ctus | self.height_ctus << 8

    def block(self, ctu_x, ctu_y, comp):
        """Bordered reconstruction and inner original of one block."""
        size = CTU_SIZE if comp == 0 else CTU_SIZE // 2
        plane_width = self.width if comp == 0 else self.width // 2
        plane_height = self.height if comp == 0 else self.height // 2
        x0 = ctu_x * size
        y0 = ctu_y * size
        w = min(size, plane_width - x0)
        h = min(size, plane_height - y0)
        rec = self.rec[comp]
        org = self.org[comp]
        columns = [pad_position(x, plane_width) for x in range(x0 - BORDER, x0 + w + BORDER)]
        bordered = []
        for y in range(y0 - BORDER, y0 + h + BORDER):
            line = rec[pad_position(y, plane_height)]
            bordered.append([line[x] for x in columns])
        inner = [org[y][x0:x0 + w] for y in range(y0, y0 + h)]
        return bordered, inner

    def ctus(self):
        for ctu_y in range(self.height_ctus):
            for ctu_x in range(self.width_ctus):
                yield ctu_x, ctu_y


def check_picture(picture):
    assert picture.width % 8 == 0 and picture.height % 8 == 0
    assert 1 <= picture.width_ctus <= MAX_WIDTH_CTUS
    assert 1 <= picture.height_ctus <= MAX_HEIGHT_CTUS
    sizes = [(picture.width, picture.height)] + [(picture.width // 2, picture.height // 2)] * 2
    for comp, (w, h) in enumerate(sizes):
        for plane in (picture.rec[comp], picture.org[comp]):
            assert len(plane) == h and all(len(row) == w for row in plane)
            assert all(0 <= v < 1024 for row in plane for v in row)


def frame_beats(picture):
    """Every sample beat of a frame, CTUs in raster order, luma, Cb, Cr."""
    beats = []
    order = list(picture.ctus())
    for n, (ctu_x, ctu_y) in enumerate(order):
        for comp in range(3):
            rec, org = picture.block(ctu_x, ctu_y, comp)
            first = n == 0 and comp == 0
            last = n == len(order) - 1 and comp == 2
            beats += block_beats(rec, org, comp, first, last)
    return beats


# Regions

def region_of(ctu_x, ctu_y, width_ctus, height_ctus):
    """Raster region (0 to 15) of a CTU."""
    column_ctus = (width_ctus + 1) // 4
    row_ctus = (height_ctus + 1) // 4
    column = 3 if column_ctus == 0 else min(ctu_x // column_ctus, 3)
    row = 3 if row_ctus == 0 else min(ctu_y // row_ctus, 3)
    return 4 * row + column


def add_record(record, terms, shift=0):
    for t in range(TERMS):
        record[t] += terms[t] >> shift
        assert record[t] < 1 << RECORD_BITS


def group_sums(records, first, last):
    """Sums of the luma regions with indices first to last."""
    sums = [0] * TERMS
    for k in range(first, last + 1):
        record = records[INDEX_TO_RASTER[k]]
        for t in range(TERMS):
            sums[t] += record[t]
    assert max(sums) < 1 << GROUP_BITS
    return sums


# Solver

def normalize(sums):
    shift = max(0, max(sums).bit_length() - NORM_BITS)
    return shift, [s >> shift for s in sums]


def solve_trace(sums, lam):
    """Every intermediate raw value of one group solve."""
    assert len(sums) == TERMS and all(0 <= s < 1 << GROUP_BITS for s in sums)
    assert 0 <= lam < 1 << 16
    shift, norm = normalize(sums)
    A = [[0] * TAPS for _ in range(TAPS)]
    for t, (i, j) in enumerate(TERM_PAIRS):
        A[i][j] = A[j][i] = norm[t]
    Ay = norm[45:]
    a = [[A[i][j] << 15 for j in range(TAPS)] for i in range(TAPS)]

    one = 1 << 31
    l = [[one if i == j else 0 for j in range(TAPS)] for i in range(TAPS)]
    d = [0] * TAPS
    n = [0] * TAPS
    m = [0] * TAPS
    v = [[0] * TAPS for _ in range(TAPS)]
    w = [[0] * TAPS for _ in range(TAPS)]
    pivot = None

    # Factorize column by column
    for j in range(TAPS):
        for k in range(j):
            v[j][k] = sat48(rnd(l[j][k] * d[k], 31))
        for i in range(j, TAPS):
            acc = a[i][j] - sum(rnd(l[i][k] * v[j][k], 31) for k in range(j))
            w[j][i] = sat48(acc)
        d[j] = w[j][j]
        if d[j] <= 0 or d[j] < a[j][j] >> 24:
            pivot = j
            break
        n[j] = d[j].bit_length()
        m[j] = (1 << (45 + n[j])) // d[j]
        for i in range(j + 1, TAPS):
            l[i][j] = sat48(rnd(w[j][i] * m[j], n[j] + 14))

    D_id = (4096 * A[8][8] - 8192 * Ay[8]) << shift
    J_id = sat64(D_id + ((lam * 12) << 8))
    trace = {
        "shift": shift, "A": A, "Ay": Ay, "a": a, "v": v, "w": w,
        "d": d, "n": n, "m": m, "l": l, "pivot": pivot,
        "D_id": D_id, "J_id": J_id,
    }
    if pivot is not None:
        trace.update(coef=list(IDENTITY), clip_outer=False, clip_center=False,
                     pivot_fail=True, R=12, J=J_id)
        trace.update(dict.fromkeys(("z", "u", "x", "f", "g", "q", "p", "D")))
        return trace

    # Substitute forward, scale, substitute backward
    z = [0] * TAPS
    for i in range(TAPS):
        z[i] = sat48((Ay[i] << 15) - sum(rnd(l[i][k] * z[k], 31) for k in range(i)))
    u = [sat48(rnd(z[i] * m[i], n[i] + 14)) for i in range(TAPS)]
    x = [0] * TAPS
    for i in reversed(range(TAPS)):
        x[i] = sat48(u[i] - sum(rnd(l[k][i] * x[k], 31) for k in range(i + 1, TAPS)))

    # Round and clip
    coef, clip_outer, clip_center = clip_taps([round_coef(x[k]) for k in range(8)])

    # Cost from the factors
    f = [0] * TAPS
    g = [0] * TAPS
    for k in range(TAPS):
        products = sum(rnd(l[i][k] * coef[i], 31 - F_FRACTION) for i in range(k + 1, TAPS))
        f[k] = sat48((coef[k] << F_FRACTION) + products)
        g[k] = sat48(rnd(f[k] * f[k], 2 * F_FRACTION - G_FRACTION))
    q = sum(rnd(d[k] * g[k], 15 + G_FRACTION) for k in range(TAPS))
    p = sum(coef[k] * Ay[k] for k in range(TAPS))
    D = (q - 128 * p) << shift
    R = rate_bits(coef)
    J = sat64(D + ((lam * R) << 8))
    trace.update(z=z, u=u, x=x, coef=coef, clip_outer=clip_outer,
                 clip_center=clip_center, pivot_fail=False,
                 f=f, g=g, q=q, p=p, D=D, R=R, J=J)
    return trace


def coef_beat(coef):
    beat = 0
    for k in range(8):
        beat |= (coef[k] & 0x7F) << (7 * k)
    return beat | coef[8] << 56


def solve_group(sums, lam):
    trace = solve_trace(sums, lam)
    return {
        "shift": trace["shift"],
        "coef": trace["coef"],
        "cost": trace["J"],
        "id_cost": trace["J_id"],
        "clip_outer": trace["clip_outer"],
        "clip_center": trace["clip_center"],
        "pivot_fail": trace["pivot_fail"],
        "beat": coef_beat(trace["coef"]),
    }


# Merge search

def merge_search(costs):
    """Groups (first, last) of least total cost from a 256-entry cost table
    addressed 16 i + j."""
    best = [0] + [None] * REGIONS
    start = [0] * (REGIONS + 1)
    for j in range(REGIONS):
        for i in range(j + 1):
            total = sat64(best[i] + costs[16 * i + j])
            if best[j + 1] is None or total < best[j + 1]:
                best[j + 1] = total
                start[j + 1] = i
    groups = []
    end = REGIONS
    while end > 0:
        groups.append((start[end], end - 1))
        end = start[end]
    return list(reversed(groups)), best


# CTU decision

def ctu_gain(terms, coef):
    """Filtered minus unfiltered cost of one CTU from its own sums."""
    quad = 0
    for t, (i, j) in enumerate(TERM_PAIRS):
        product = coef[i] * coef[j] * terms[t]
        quad += product if i == j else 2 * product
    cross = sum(coef[i] * terms[45 + i] for i in range(TAPS))
    return quad - 128 * cross - (4096 * terms[TERM_OF[(8, 8)]] - 8192 * terms[53])


# Statistics stream

def sto_beats(terms):
    beats = []
    for word in range(TERMS // 3):
        low, middle, high = terms[3 * word:3 * word + 3]
        assert max(low, middle, high) < 1 << RECORD_BITS
        beats.append(low | middle << 42 | high << 84)
    return beats


# Frames

def decide_frame(records, ctu_terms, ctu_regions, config, frame_number):
    ctrl = config["ctrl"]
    lam = config["lam"]
    width_ctus = config["picture_reg"] & 0xFF
    height_ctus = config["picture_reg"] >> 8 & 0xFF
    luma_en = bool(ctrl & 1)
    cb_en = bool(ctrl & 2)
    cr_en = bool(ctrl & 4)

    # Cost every interval, then Cb and Cr
    costs = [0] * 256
    for i in range(REGIONS):
        for j in range(i, REGIONS):
            costs[16 * i + j] = solve_group(group_sums(records, i, j), lam)["cost"]
    cb = solve_group(records[16], lam)
    cr = solve_group(records[17], lam)

    # Choose groups and solve them again
    groups, best = merge_search(costs)
    luma = [solve_group(group_sums(records, i, j), lam) for i, j in groups]
    group_of_index = [0] * REGIONS
    for number, (i, j) in enumerate(groups):
        for k in range(i, j + 1):
            group_of_index[k] = number
    region_map = [group_of_index[RASTER_TO_INDEX[r]] for r in range(REGIONS)]

    # Decide the CTU flags
    gains = []
    flags = []
    for terms, region in zip(ctu_terms, ctu_regions):
        gain = ctu_gain(terms, luma[region_map[region]]["coef"])
        gains.append(gain)
        flags.append(luma_en and gain < 0)

    cb_on = cb_en and cb["cost"] < cb["id_cost"]
    cr_on = cr_en and cr["cost"] < cr["id_cost"]
    sent = filters_for_flags(luma, cb, cr)
    clip_outer = any(r["clip_outer"] for r in sent)
    clip_center = any(r["clip_center"] for r in sent)
    pivot_fail = any(r["pivot_fail"] for r in sent)
    count = len(groups)

    # Build the filter stream
    header = frame_number & 0xFF
    header |= luma_en << 8 | cb_on << 9 | cr_on << 10 | count << 11
    header |= width_ctus << 16 | height_ctus << 24
    header |= clip_outer << 32 | clip_center << 33 | pivot_fail << 34
    map_beat = 0
    for r, number in enumerate(region_map):
        map_beat |= number << (4 * r)
    data = [header, map_beat] + [r["beat"] for r in luma]
    data += [coef_beat(chroma_beat_coef(cb)), coef_beat(chroma_beat_coef(cr))]
    for base in range(0, len(flags), 64):
        word = 0
        for bit, flag in enumerate(flags[base:base + 64]):
            word |= flag << bit
        data.append(word)
    flt = [(int(k == len(data) - 1), word) for k, word in enumerate(data)]

    status = clip_outer << 8 | clip_center << 9 | pivot_fail << 10
    status |= luma_en << 12 | cb_on << 13 | cr_on << 14 | count << 15
    return {
        "flt": flt,
        "status": status,
        "solves": solves_in_pass(groups),
        "costs": costs,
        "best": best,
        "groups": groups,
        "region_map": region_map,
        "luma": luma,
        "cb": cb,
        "cr": cr,
        "gains": gains,
        "flags": flags,
    }


def run_frames(frames):
    """Expected outputs of a sequence of (picture, config) frames after a
    core reset."""
    result = {"sto": [], "flt": [], "status": [], "frames": []}
    for frame_number, (picture, config) in enumerate(frames):
        check_picture(picture)
        assert config["picture_reg"] == picture.picture_reg
        width_ctus = picture.width_ctus
        height_ctus = picture.height_ctus

        # Accumulate the records
        records = [[0] * TERMS for _ in range(REGIONS + 2)]
        ctu_terms = []
        ctu_regions = []
        for ctu_x, ctu_y in picture.ctus():
            region = region_of(ctu_x, ctu_y, width_ctus, height_ctus)
            for comp in range(3):
                terms = block_terms(*picture.block(ctu_x, ctu_y, comp), comp)
                if comp == 0:
                    add_record(records[region], terms)
                    result["sto"] += sto_beats(terms)
                    ctu_terms.append(terms)
                    ctu_regions.append(region)
                else:
                    add_record(records[REGIONS + comp - 1], terms, CHROMA_SHIFT)

        decision = decide_frame(records, ctu_terms, ctu_regions, config, frame_number)
        decision["records"] = records
        result["flt"] += decision["flt"]
        result["status"].append((decision["status"], decision["solves"]))
        result["frames"].append(decision)
    return result
