# ---------------------------------------------------------------------------
# setindex.py  Candidate set index functions and their tags
# ---------------------------------------------------------------------------

from dataclasses import dataclass

import numpy as np

BLOCK_BITS = 10
SET_BITS = 8
TAG_BITS = 12
INVALID_BV_HIGH = 3


@dataclass(frozen=True)
class SetFunction:
    """Set bits, high to low.

    Each entry is (axis, bit) or (axis, bit, partner_axis, partner_bit); the
    second form XORs the partner into the set bit. Every primary bit leaves
    the tag and every partner bit stays in it, so the block is recovered
    from set and tag.
    """
    name: str
    formula: str
    bits: tuple

    def primaries(self):
        return {(entry[0], entry[1]) for entry in self.bits}

    def tag_fields(self):
        """Tag bits, high to low, bv above bu."""
        primaries = self.primaries()
        fields = []
        for axis in ("v", "u"):
            for bit in range(BLOCK_BITS - 1, -1, -1):
                if (axis, bit) not in primaries:
                    fields.append((axis, bit))
        return fields

    def set_index(self, bu, bv, level=0):
        coordinate = {"u": bu, "v": bv}
        index = np.zeros_like(bu)
        for entry in self.bits:
            value = (coordinate[entry[0]] >> entry[1]) & 1
            if len(entry) == 4:
                value = value ^ ((coordinate[entry[2]] >> entry[3]) & 1)
            index = (index << 1) | value
        return index

    def tag(self, bu, bv):
        coordinate = {"u": bu, "v": bv}
        value = np.zeros_like(bu)
        for axis, bit in self.tag_fields():
            value = (value << 1) | ((coordinate[axis] >> bit) & 1)
        return value

    def block(self, set_index, tag):
        """Recover (bu, bv) from set and tag."""
        known = {}
        fields = self.tag_fields()
        for position, (axis, bit) in enumerate(fields):
            known[(axis, bit)] = (tag >> (len(fields) - 1 - position)) & 1
        for position, entry in enumerate(reversed(self.bits)):
            value = (set_index >> position) & 1
            if len(entry) == 4:
                value = value ^ known[(entry[2], entry[3])]
            known[(entry[0], entry[1])] = value
        bu = sum(known[("u", bit)] << bit for bit in range(BLOCK_BITS))
        bv = sum(known[("v", bit)] << bit for bit in range(BLOCK_BITS))
        return bu, bv

    def invalid_code_reachable(self):
        """True if a tag can carry bv[9:8] = 3 unambiguously."""
        fields = self.tag_fields()
        return ("v", 9) in fields and ("v", 8) in fields


@dataclass(frozen=True)
class LatticeSetFunction:
    """Set {h[5:4], bv[0], h[3:0], bu[0]} with h = (bu[6:1] + multiplier *
    bv[9:1] + level_step * level) mod 64.

    The sets of the 2x2-block squares (bu >> 1, bv >> 1) repeat on a
    lattice, so a walk in any direction meets a set again only after the
    lattice's shortest vector. bu[6:1] leaves the tag and bv[9:1] stays in
    it, so the level-0 tag is {bv[9:1], bu[9:7]}, again 12 bits.
    """
    name: str
    formula: str
    multiplier: int
    level_step: int = 0

    def hashed(self, bu, bv, level):
        return ((bu >> 1) + self.multiplier * (bv >> 1) + self.level_step * level) & 63

    def set_index(self, bu, bv, level=0):
        hashed = self.hashed(bu, bv, level)
        return ((hashed >> 4) << 6) | ((bv & 1) << 5) | ((hashed & 15) << 1) | (bu & 1)

    def tag(self, bu, bv, level=0):
        """Tag field of a level, {bv[9-L:1], bu[9-L:7]} in 12 - 2L bits,
        which the level code fills with ones from the top."""
        return ((bv >> 1) << (3 - level)) | (bu >> 7)

    def block(self, set_index, tag, level=0):
        """Recover (bu, bv) from set and tag."""
        column_bits = 3 - level
        bv = ((tag >> column_bits) << 1) | ((set_index >> 5) & 1)
        hashed = (((set_index >> 6) & 3) << 4) | ((set_index >> 1) & 15)
        low = (hashed - self.multiplier * (bv >> 1) - self.level_step * level) & 63
        bu = ((tag & ((1 << column_bits) - 1)) << 7) | (low << 1) | (set_index & 1)
        return bu, bv


def field(axis, high, low):
    if high == low:
        return "b%s[%d]" % (axis, high)
    return "b%s[%d:%d]" % (axis, high, low)


def plain(name, v_high, u_high):
    bits = tuple(("v", bit) for bit in range(v_high, -1, -1))
    bits += tuple(("u", bit) for bit in range(u_high, -1, -1))
    formula = "{%s, %s}" % (field("v", v_high, 0), field("u", u_high, 0))
    return SetFunction(name, formula, bits)


def folded(name, v_high, u_high):
    """Plain bits v_high:0 and u_high:0, with bits v_high:1 and u_high:1
    XORed with the next bits of the other coordinate up to bit 6, so that
    any run of 128 blocks along either axis lands in distinct sets."""
    bits = tuple(("v", v_high - k, "u", 6 - k) for k in range(v_high))
    bits += (("v", 0),)
    bits += tuple(("u", u_high - k, "v", 6 - k) for k in range(u_high))
    bits += (("u", 0),)
    formula = "{%s ^ %s, bv[0], %s ^ %s, bu[0]}" % (
        field("v", v_high, 1), field("u", 6, 7 - v_high),
        field("u", u_high, 1), field("v", 6, 7 - u_high))
    return SetFunction(name, formula, bits)


CANDIDATES = (
    plain("v4u4", 3, 3),
    plain("v3u5", 2, 4),
    plain("v5u3", 4, 2),
    plain("v2u6", 1, 5),
    plain("v6u2", 5, 1),
    plain("v1u7", 0, 6),
    folded("x4u4", 3, 3),
    folded("x3u5", 2, 4),
    folded("x5u3", 4, 2),
    folded("x2u6", 1, 5),
    folded("x6u2", 5, 1),
)


LATTICES = (
    LatticeSetFunction("k19", "(bu[6:1] + 19 bv[9:1]) mod 64", 19),
    LatticeSetFunction("k27", "(bu[6:1] + 27 bv[9:1]) mod 64", 27),
    LatticeSetFunction("k37", "(bu[6:1] + 37 bv[9:1]) mod 64", 37),
    LatticeSetFunction("k45", "(bu[6:1] + 45 bv[9:1]) mod 64", 45),
    LatticeSetFunction("k27l21", "(bu[6:1] + 27 bv[9:1] + 21 level) mod 64", 27, 21),
)


def by_name(name):
    for candidate in CANDIDATES + LATTICES:
        if candidate.name == name:
            return candidate
    raise KeyError(name)
