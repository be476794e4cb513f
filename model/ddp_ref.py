# ============================================================================
# ddp_ref.py  Reference model of the deduplication block
# ============================================================================

import re
from dataclasses import dataclass
from pathlib import Path
from typing import Optional

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

NUM_SLICES     = 8
PROFILES       = 8
BEAT_BYTES     = 32
FRAMES         = 32
SETS           = 256
WAYS           = 8
DIGEST_BITS    = 58
TAG_BITS       = 47
TIME_MODULUS   = 1 << 16
MIN_FRAME      = 5
MAX_FRAME      = 16383

CRC32_POLY     = 0xEDB88320
CRC32_RESIDUE  = 0xDEBB20E3
HASH_POLY      = 0xC96C5795D7870F42

WINDOW_RESET   = 0x7FFF
TICK_DIV_RESET = 999

SPINE_UNIT     = 8

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "ddp_pkg.sv"


def package_constant(name, path=PACKAGE):
    text = Path(path).read_text()
    match = re.search(rf"\b{name}\s*=\s*(\d+'h)?([0-9A-Fa-f_]+)\s*;", text)
    if match is None:
        raise LookupError(f"{name} not found in {path}")
    return int(match.group(2).replace("_", ""), 16 if match.group(1) else 10)


# ----------------------------------------------------------------------------
# CRC engines
# ----------------------------------------------------------------------------

def _byte_table(poly):
    table = []
    for byte in range(256):
        crc = byte
        for _ in range(8):
            crc = (crc >> 1) ^ (poly if crc & 1 else 0)
        table.append(crc)
    return table


CRC32_TABLE = _byte_table(CRC32_POLY)
HASH_TABLE  = _byte_table(HASH_POLY)


def crc_register(data, table, init):
    crc = init
    for byte in data:
        crc = (crc >> 8) ^ table[(crc ^ byte) & 0xFF]
    return crc


def crc32(data):
    return crc_register(data, CRC32_TABLE, 0xFFFFFFFF) ^ 0xFFFFFFFF


def crc64_reflected(data):
    return crc_register(data, HASH_TABLE, 0)


def residue_good(frame):
    return crc_register(frame, CRC32_TABLE, 0xFFFFFFFF) == CRC32_RESIDUE


def with_fcs(payload, invert=False):
    fcs = crc32(payload) ^ (0xFFFFFFFF if invert else 0)
    return bytes(payload) + fcs.to_bytes(4, "little")


# ----------------------------------------------------------------------------
# Header hash
# ----------------------------------------------------------------------------

def hash_window(frame, mask, hdr_bytes):
    limit = len(frame) - 4
    return bytes(frame[i] if i < limit and not (mask >> i) & 1 else 0
                 for i in range(hdr_bytes))


def digest_of(frame, mask=0, hdr_bytes=64):
    return crc64_reflected(hash_window(frame, mask, hdr_bytes)) & ((1 << DIGEST_BITS) - 1)


def split_digest(digest):
    shard = digest >> 55
    set_index = (digest >> 47) & 0xFF
    tag = digest & ((1 << TAG_BITS) - 1)
    return shard, set_index, tag


def hash_column(beat, bit, hdr_bytes=64):
    """Digest of a window that holds only bit `bit` (0..255) of beat `beat`."""
    position = BEAT_BYTES * beat + bit // 8
    if position >= hdr_bytes:
        return 0
    window = bytearray(hdr_bytes)
    window[position] = 1 << (bit % 8)
    return crc64_reflected(window) & ((1 << DIGEST_BITS) - 1)


def steer(payload, shard, set_index=None, hdr_bytes=64, mask=0, positions=None):
    """Change a few unmasked payload bytes so that the digest lands in shard (and set)."""
    if positions is None:
        last = min(hdr_bytes, len(payload))
        positions = range(last - 8, last)
    if any(position >= min(hdr_bytes, len(payload)) or mask >> position & 1 for position in positions):
        raise ValueError("steering bytes must be hashed and unmasked")
    width = 3 if set_index is None else 11
    target = shard if set_index is None else (shard << 8) | set_index
    current = digest_of(with_fcs(payload), mask, hdr_bytes) >> (DIGEST_BITS - width)
    need = current ^ target

    # Gaussian elimination over the top digest bits
    pivots = []
    for position in positions:
        for bit in range(8):
            column = hash_column(position // BEAT_BYTES, 8 * (position % BEAT_BYTES) + bit, hdr_bytes)
            row = (column >> (DIGEST_BITS - width), {(position, bit)})
            for pivot_bits, pivot_flips in pivots:
                if row[0] ^ pivot_bits < row[0]:
                    row = (row[0] ^ pivot_bits, row[1] ^ pivot_flips)
            if row[0]:
                pivots.append(row)
                pivots.sort(key=lambda item: -item[0])
    flips = set()
    for pivot_bits, pivot_flips in pivots:
        if need ^ pivot_bits < need:
            need ^= pivot_bits
            flips ^= pivot_flips
    if need:
        raise ValueError("positions cannot reach the requested digest bits")

    result = bytearray(payload)
    for position, bit in flips:
        result[position] ^= 1 << bit
    return bytes(result)


def egress_frame(frame, slice_len, bad):
    """Survivor on the wire: cut data and a new FCS, inverted when bad."""
    keep = len(frame) - 4
    if slice_len:
        keep = min(slice_len, keep)
    return with_fcs(frame[:keep], invert=bad)


def beats(frame):
    """Split frame bytes into (data, bytes, sop, eop) beats, byte 0 in data[7:0]."""
    result = []
    for start in range(0, len(frame), BEAT_BYTES):
        chunk = frame[start:start + BEAT_BYTES]
        sop = start == 0
        eop = start + BEAT_BYTES >= len(frame)
        result.append((int.from_bytes(chunk, "little"), len(chunk), sop, eop))
    return result


# ----------------------------------------------------------------------------
# Table shard
# ----------------------------------------------------------------------------

def lowest_way(set_index, ways):
    return ways[0]


class Shard:
    # tie_break(set_index, ways) picks one of two or more equally old live
    # ways. The choice is free, and the design's depends on its sweep.
    def __init__(self, tie_break=lowest_way):
        self.tie_break = tie_break
        self.clear()

    def clear(self):
        self.entries = [[None] * WAYS for _ in range(SETS)]

    def word(self, set_index, way):
        entry = self.entries[set_index][way]
        if entry is None:
            return 0
        tag, stamp = entry
        return (1 << 63) | (tag << 16) | (stamp % TIME_MODULUS)

    def lookup(self, set_index, tag, time, window):
        # Stamps and ages are kept in whole ticks, not modulo 2**16. The
        # sweep clears an expired entry before its 16-bit age wraps, so an
        # entry never turns live again.
        ways = self.entries[set_index]
        ages = [None if entry is None else time - entry[1] for entry in ways]
        live = [age is not None and age < window for age in ages]

        if any(live[way] and ways[way][0] == tag for way in range(WAYS)):
            return True, None

        free = [way for way in range(WAYS) if not live[way]]
        if free:
            chosen = free[0]
        else:
            oldest = [way for way in range(WAYS) if ages[way] == max(ages)]
            chosen = oldest[0] if len(oldest) == 1 else self.tie_break(set_index, oldest)
            if chosen not in oldest:
                raise ValueError(f"set {set_index} way {chosen} is not among the oldest {oldest}")
        ways[chosen] = (tag, time)
        return False, chosen


# ----------------------------------------------------------------------------
# Frames and lookups
# ----------------------------------------------------------------------------

@dataclass(eq=False)
class Lookup:
    source: int
    frame: int
    digest: int
    data: bytes
    profile: int
    bad: bool
    dup: Optional[bool] = None
    way: Optional[int] = None

    @property
    def shard(self):
        return split_digest(self.digest)[0]

    @property
    def set_index(self):
        return split_digest(self.digest)[1]

    @property
    def tag(self):
        return split_digest(self.digest)[2]


@dataclass
class TxFrame:
    data: bytes
    err: bool


# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------

class Slice:
    def __init__(self, port, hdr_bytes, tie_break=lowest_way):
        self.port = port
        self.hdr_bytes = hdr_bytes
        self.hdr_beats = (hdr_bytes + BEAT_BYTES - 1) // BEAT_BYTES
        self.shard = Shard(tie_break)
        self.reset()

    def reset(self):
        self.window = WINDOW_RESET
        self.slice_len = [0] * PROFILES
        self.mask = [0] * PROFILES
        self.rx_frames = 0
        self.dup_frames = 0
        self.bad_frames = 0
        self.next_frame = 0
        self.queue = []
        self.tx = []
        self.st = []
        self.shard.clear()

    # Registers
    def read(self, address):
        counters = {0x02: self.rx_frames, 0x03: self.dup_frames, 0x04: self.bad_frames}
        if address == 0x00:
            return self.window
        # The table clear after a reset takes no time here, so TABLE_READY reads 1.
        if address == 0x01:
            return 1
        if address in counters:
            return counters[address]
        if 0x08 <= address < 0x10:
            return self.slice_len[address - 0x08]
        if 0x10 <= address < 0x30:
            profile, word = divmod(address - 0x10, 4)
            return (self.mask[profile] >> (32 * word)) & 0xFFFFFFFF
        return 0

    def write(self, address, value):
        if address == 0x00:
            self.window = value & 0x7FFF
        elif 0x08 <= address < 0x10:
            self.slice_len[address - 0x08] = value & 0x3FFF
        elif 0x10 <= address < 0x30:
            profile, word = divmod(address - 0x10, 4)
            kept = self.mask[profile] & ~(0xFFFFFFFF << (32 * word))
            merged = kept | ((value & 0xFFFFFFFF) << (32 * word))
            self.mask[profile] = merged & ((1 << self.hdr_bytes) - 1)

    # Ingress
    def accept(self, data, profile, rx_err):
        if not MIN_FRAME <= len(data) <= MAX_FRAME:
            raise ValueError(f"frame length {len(data)} outside {MIN_FRAME}..{MAX_FRAME}")
        if len(self.queue) == FRAMES:
            raise RuntimeError("no free frame number, rx_ready is low")
        lookup = Lookup(source=self.port, frame=self.next_frame,
                        digest=digest_of(data, self.mask[profile], self.hdr_bytes),
                        data=bytes(data), profile=profile,
                        bad=rx_err or not residue_good(data))
        self.next_frame = (self.next_frame + 1) % FRAMES
        self.rx_frames = (self.rx_frames + 1) & 0xFFFFFFFF
        self.queue.append(lookup)
        return lookup

    # Egress and verdict reports
    def drain(self):
        while self.queue and self.queue[0].dup is not None:
            head = self.queue.pop(0)
            self.st.append(head.dup)
            if head.dup:
                self.dup_frames = (self.dup_frames + 1) & 0xFFFFFFFF
                continue
            length = self.slice_len[head.profile]
            self.tx.append(TxFrame(egress_frame(head.data, length, head.bad), head.bad))
            if head.bad:
                self.bad_frames = (self.bad_frames + 1) & 0xFFFFFFFF


# ----------------------------------------------------------------------------
# Ring flits
# ----------------------------------------------------------------------------

FLIT_READ     = 0
FLIT_WRITE    = 1
FLIT_RESPONSE = 2

STATUS_OK       = 0
STATUS_IN_RESET = 1
STATUS_NO_UNIT  = 2


@dataclass
class Flit:
    dest: int
    kind: int
    source: int
    status: int
    address: int
    data: int

    def pack(self):
        return ((self.dest << 58) | (self.kind << 56) | (self.source << 50)
                | (self.status << 48) | (self.address << 32) | self.data)

    @classmethod
    def unpack(cls, word):
        return cls(dest=(word >> 58) & 0x3F, kind=(word >> 56) & 0x3,
                   source=(word >> 50) & 0x3F, status=(word >> 48) & 0x3,
                   address=(word >> 32) & 0xFFFF, data=word & 0xFFFFFFFF)


# ----------------------------------------------------------------------------
# Block
# ----------------------------------------------------------------------------

class Block:
    def __init__(self, hdr_bytes=None, ring_id=0, tie_break=lowest_way):
        self.hdr_bytes = package_constant("HDR_BYTES") if hdr_bytes is None else hdr_bytes
        self.ring_id = ring_id
        self.slices = [Slice(port, self.hdr_bytes, tie_break) for port in range(NUM_SLICES)]
        self.in_reset = False
        self.core_reset()

    # Core reset
    def set_core_reset(self, asserted):
        if asserted:
            for block_slice in self.slices:
                block_slice.reset()
            self.time = 0
            self.tick_div = TICK_DIV_RESET
            self.pending = []
        self.in_reset = asserted

    def core_reset(self):
        self.set_core_reset(True)
        self.set_core_reset(False)

    # Time base
    def tick(self, count=1):
        if not self.in_reset:
            self.time += count

    @property
    def now(self):
        return self.time % TIME_MODULUS

    # Configuration bus
    def _check_access(self, unit):
        if self.in_reset:
            raise RuntimeError("configuration access during core reset")
        if not 0 <= unit <= SPINE_UNIT:
            raise ValueError(f"no unit {unit}")

    def read(self, unit, address):
        self._check_access(unit)
        address &= 0x3F
        if unit < SPINE_UNIT:
            return self.slices[unit].read(address)
        if address == 0x00:
            return self.tick_div
        if address == 0x01:
            return self.now
        return 0

    def write(self, unit, address, value):
        self._check_access(unit)
        address &= 0x3F
        if unit < SPINE_UNIT:
            self.slices[unit].write(address, value)
        elif address == 0x00:
            self.tick_div = value & 0xFFFF

    def ring(self, word):
        """Flit leaving on ring_out for one flit arriving on ring_in."""
        flit = Flit.unpack(word)
        if flit.kind not in (FLIT_READ, FLIT_WRITE) or flit.dest != self.ring_id:
            return word

        unit = (flit.address >> 8) & 0xF
        status, data = STATUS_OK, 0
        if unit > SPINE_UNIT:
            status = STATUS_NO_UNIT
        elif self.in_reset:
            status = STATUS_IN_RESET
        elif flit.kind == FLIT_WRITE:
            self.write(unit, flit.address, flit.data)
            data = flit.data
        else:
            data = self.read(unit, flit.address)
        return Flit(flit.source, FLIT_RESPONSE, self.ring_id, status, flit.address, data).pack()

    # Frames
    def present(self, port, data, profile=0, rx_err=False):
        if self.in_reset:
            raise RuntimeError("rx_ready is low during core reset")
        lookup = self.slices[port].accept(data, profile, rx_err)
        self.pending.append(lookup)
        return lookup

    def resolve(self, order=None):
        """Resolve lookups in shard arrival order (default: order presented).

        Every lookup reads the table at the current tick count.
        """
        order = list(self.pending) if order is None else list(order)
        for lookup in order:
            if lookup not in self.pending:
                raise ValueError(f"lookup {lookup.source}/{lookup.frame} is not pending")

            # Lookups from one source reach a shard in their own order
            earlier = next(item for item in self.pending
                           if item.source == lookup.source and item.shard == lookup.shard)
            if earlier is not lookup:
                raise ValueError(f"lookup {lookup.source}/{lookup.frame} overtakes frame {earlier.frame}")

            self.pending.remove(lookup)
            owner = self.slices[lookup.shard]
            lookup.dup, lookup.way = owner.shard.lookup(lookup.set_index, lookup.tag,
                                                        self.time, owner.window)
            self.slices[lookup.source].drain()
        return [lookup.dup for lookup in order]

    def tx_frames(self, port):
        return list(self.slices[port].tx)

    def st_reports(self, port):
        return list(self.slices[port].st)
