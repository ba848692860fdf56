from .h264_encoder import MacroblockPlan

# Random syntax decisions for H.264 macroblocks. Every plan is consistent with the pattern it
# declares, so the encoder's expected coefficients are exactly what it writes.

SMALL = "small"
DENSE = "dense"
DC_ONLY = "dc_only"


class Density:
    def __init__(self, block=0.3, counts=(1, 1, 1, 2, 2, 3), ones=0.75, large=0.03, huge=0.0, chroma=0.3,
                 chroma_ac=0.3, empty_pattern=0.02, qp_delta=0.1, keep=0.6):
        self.block = block              # chance that a 4x4 block has coefficients
        self.counts = counts            # TotalCoeff choices for a coded block
        self.ones = ones                # chance of a level of one
        self.large = large              # chance of a level beyond 8
        self.huge = huge                # chance of a level needing the long escape
        self.chroma = chroma            # chance of chroma DC coefficients
        self.chroma_ac = chroma_ac      # chance of chroma AC coefficients, given DC
        self.empty_pattern = empty_pattern
        self.qp_delta = qp_delta
        self.keep = keep                # chance of keeping the predicted intra mode


def level(rng, density):
    sign = -1 if rng.random() < 0.5 else 1
    draw = rng.random()
    if draw < density.huge:
        return sign * rng.randint(2100, 8000)
    if draw < density.huge + density.large:
        return sign * rng.choice([rng.randint(9, 40), rng.randint(41, 300), rng.randint(301, 2000)])
    if draw < density.huge + density.large + density.ones:
        return sign
    return sign * rng.randint(2, 8)


def block_levels(rng, size, count, density, first=0):
    """Levels of one block with count nonzero values, biased to low frequencies."""
    levels = [0] * size
    count = min(count, size - first)
    weights = [1.0 / (1 + index) for index in range(first, size)]
    positions = set()
    while len(positions) < count:
        positions.add(rng.choices(range(first, size), weights)[0])
    for position in positions:
        levels[position] = level(rng, density)
    return levels


def any_nonzero(blocks):
    return any(value for block in blocks for value in block)


def chroma_content(rng, density, mode):
    if mode == DENSE:
        dc = [[level(rng, density) or 1 for _ in range(4)] for _ in range(2)]
        ac = [[[level(rng, density) or 1 for _ in range(15)] for _ in range(4)] for _ in range(2)]
        return dc, ac
    dc = [[0] * 4 for _ in range(2)]
    ac = [[[0] * 15 for _ in range(4)] for _ in range(2)]
    if mode == DC_ONLY or rng.random() < density.chroma:
        for component in range(2):
            dc[component] = block_levels(rng, 4, rng.randint(1, 4), density)
        if mode != DC_ONLY and rng.random() < density.chroma_ac:
            for component in range(2):
                for block in range(4):
                    if rng.random() < 0.4:
                        ac[component][block] = block_levels(rng, 15, rng.choice(density.counts), density)
    return dc, ac


def chroma_pattern(dc, ac, rng, density):
    if any_nonzero(ac[0] + ac[1]):
        return 2
    if any_nonzero(dc):
        return 2 if rng.random() < density.empty_pattern else 1
    return 0


def luma_pattern(luma, rng, density):
    pattern = 0
    for group in range(4):
        if any_nonzero(luma[4 * group:4 * group + 4]) or rng.random() < density.empty_pattern:
            pattern |= 1 << group
    return pattern


def qp_delta(rng, density):
    if rng.random() < density.qp_delta:
        return rng.choice([rng.randint(-3, 3), rng.randint(-26, 25)])
    return 0


def intra4x4(rng, density, mode=SMALL):
    if mode == DENSE:
        luma = [[level(rng, density) or 1 for _ in range(16)] for _ in range(16)]
    else:
        luma = [block_levels(rng, 16, rng.choice(density.counts), density) if rng.random() < density.block
                else [0] * 16 for _ in range(16)]
    dc, ac = chroma_content(rng, density, mode)
    cbp = luma_pattern(luma, rng, density) | chroma_pattern(dc, ac, rng, density) << 4
    if mode == DENSE:
        cbp = 47
    return MacroblockPlan("I4x4", luma=luma, chroma_dc=dc, chroma_ac=ac, cbp=cbp,
                          qp_delta=qp_delta(rng, density), keep=density.keep)


def intra16x16(rng, density, mode=SMALL, dc_count=None):
    luma = [[0] * 16 for _ in range(16)]
    if dc_count is None:
        dc_count = rng.choice(density.counts)
    dc = block_levels(rng, 16, dc_count, density)
    for block in range(16):
        luma[block][0] = dc[block]
    if mode == SMALL and rng.random() < density.block:
        for block in range(16):
            if rng.random() < density.block:
                luma[block][1:] = block_levels(rng, 15, rng.choice(density.counts), density)
    elif mode == DENSE:
        for block in range(16):
            luma[block] = [level(rng, density) or 1 for _ in range(16)]
    chroma_dc, chroma_ac = chroma_content(rng, density, mode if mode != SMALL else SMALL)
    if mode == DC_ONLY:
        chroma_ac = [[[0] * 15 for _ in range(4)] for _ in range(2)]
    pattern = chroma_pattern(chroma_dc, chroma_ac, rng, density)
    return MacroblockPlan("I16x16", luma=luma, chroma_dc=chroma_dc, chroma_ac=chroma_ac,
                          chroma_pattern=pattern, qp_delta=qp_delta(rng, density))


def inter(rng, density, shape, partitions, mode=SMALL, sub_types=None):
    """partitions holds (reference, target) for each macroblock partition, or for 8x8 and 8x8ref0 a
    reference and a list of targets, one for each sub-macroblock partition of sub_types."""
    plan = intra4x4(rng, density, mode)
    kind = {"16x16": "P16x16", "16x8": "P16x8", "8x16": "P8x16", "8x8": "P8x8", "8x8ref0": "P8x8ref0"}[shape]
    return MacroblockPlan(kind, luma=plan.fields["luma"], chroma_dc=plan.fields["chroma_dc"],
                          chroma_ac=plan.fields["chroma_ac"], cbp=plan.fields["cbp"],
                          qp_delta=plan.fields["qp_delta"], partitions=partitions, sub_types=sub_types)


def pcm(rng, low=0, high=255):
    return MacroblockPlan("PCM", samples=[rng.randint(low, high) for _ in range(384)])


def skip():
    return MacroblockPlan("skip")
