# ============================================================================
# test_ddp_ref.py  Unit tests of the reference model
# ============================================================================

import random
import unittest

from model import ddp_ref
from model.ddp_ref import (Block, Flit, Shard, beats, crc32, crc64_reflected, crc_register,
                           digest_of, egress_frame, hash_column, hash_window, lowest_way,
                           residue_good, split_digest, steer, with_fcs)

# Bytes hidden by the test profile (IPv4 TTL and header checksum)
TTL_BYTE      = 22
CHECKSUM_BYTE = 24
TEST_MASK     = (1 << TTL_BYTE) | (0b11 << CHECKSUM_BYTE)
TEST_PROFILE  = 3


def random_payload(length, seed):
    """Frame bytes without the FCS, for a frame of `length` bytes."""
    generator = random.Random(seed)
    return bytes(generator.randrange(256) for _ in range(length - 4))


def tap_copy(payload, seed):
    """Same payload with new TTL and checksum bytes."""
    generator = random.Random(seed)
    copy = bytearray(payload)
    for position in (TTL_BYTE, CHECKSUM_BYTE, CHECKSUM_BYTE + 1):
        if position < len(copy):
            copy[position] ^= generator.randrange(1, 256)
    return bytes(copy)


def serial_crc64_reflected(data):
    crc = 0
    for byte in data:
        for bit in range(8):
            feedback = (crc ^ (byte >> bit)) & 1
            crc >>= 1
            if feedback:
                crc ^= 0xC96C5795D7870F42
    return crc


def serial_crc64_msb_first(data):
    crc = 0
    for byte in data:
        for bit in range(7, -1, -1):
            feedback = ((crc >> 63) ^ (byte >> bit)) & 1
            crc = (crc << 1) & ((1 << 64) - 1)
            if feedback:
                crc ^= 0x42F0E1EBA9EA3693
    return crc


def reverse_bits(value, width):
    return int(format(value, f"0{width}b")[::-1], 2)


# ----------------------------------------------------------------------------
# CRC engines
# ----------------------------------------------------------------------------

class CrcTest(unittest.TestCase):

    def test_crc32_check_value(self):
        self.assertEqual(crc32(b"123456789"), 0xCBF43926)

    def test_residue_of_published_check_frame(self):
        frame = b"123456789" + bytes([0x26, 0x39, 0xF4, 0xCB])
        register = crc_register(frame, ddp_ref.CRC32_TABLE, 0xFFFFFFFF)
        self.assertEqual(register, 0xDEBB20E3)
        self.assertTrue(residue_good(frame))

    def test_residue_fails_on_any_flipped_bit(self):
        frame = with_fcs(random_payload(70, 1))
        self.assertTrue(residue_good(frame))
        for bit in range(0, 8 * len(frame), 37):
            broken = bytearray(frame)
            broken[bit // 8] ^= 1 << (bit % 8)
            self.assertFalse(residue_good(bytes(broken)), bit)

    def test_crc64_reflected_check_value(self):
        # Reflected form, initial value 0, no final XOR
        self.assertEqual(crc64_reflected(b"123456789"), 0x2B9C7EE4E2780C8A)
        self.assertEqual(serial_crc64_reflected(b"123456789"), 0x2B9C7EE4E2780C8A)

    def test_crc64_against_ecma_182(self):
        message = b"123456789"
        self.assertEqual(serial_crc64_msb_first(message), 0x6C40DF5F0B497347)
        mirrored = bytes(reverse_bits(byte, 8) for byte in message)
        expected = reverse_bits(serial_crc64_msb_first(mirrored), 64)
        self.assertEqual(crc64_reflected(message), expected)

    def test_crc64_xz_check_value(self):
        ones = (1 << 64) - 1
        value = crc_register(b"123456789", ddp_ref.HASH_TABLE, ones) ^ ones
        self.assertEqual(value, 0x995DC9BBDF1939FA)

    def test_random_messages_match_serial_form(self):
        generator = random.Random(2)
        for length in range(0, 100, 7):
            message = bytes(generator.randrange(256) for _ in range(length))
            self.assertEqual(crc64_reflected(message), serial_crc64_reflected(message))

    def test_constants_match_package(self):
        self.assertEqual(ddp_ref.package_constant("CRC32_POLY"), ddp_ref.CRC32_POLY)
        self.assertEqual(ddp_ref.package_constant("CRC32_RESIDUE"), ddp_ref.CRC32_RESIDUE)
        self.assertEqual(ddp_ref.package_constant("HASH_POLY"), ddp_ref.HASH_POLY)
        self.assertIn(ddp_ref.package_constant("HDR_BYTES"), range(48, 97, 8))
        with self.assertRaises(LookupError):
            ddp_ref.package_constant("NO_SUCH_NAME")


# ----------------------------------------------------------------------------
# Header hash
# ----------------------------------------------------------------------------

class HashTest(unittest.TestCase):

    def test_window_zeroes_mask_fcs_and_beyond(self):
        frame = with_fcs(bytes(range(1, 61)))
        window = hash_window(frame, 1 << 5, 72)
        self.assertEqual(len(window), 72)
        self.assertEqual(window[5], 0)
        self.assertEqual(window[:5], frame[:5])
        self.assertEqual(window[6:60], frame[6:60])
        self.assertEqual(window[60:], bytes(12))

    def test_digest_fields(self):
        digest = (5 << 55) | (0xA7 << 47) | 0x123456789AB
        self.assertEqual(split_digest(digest), (5, 0xA7, 0x123456789AB))

    def test_specification_examples(self):
        self.assertEqual(digest_of(bytes(range(64)) + bytes(4), 0, 48), 0x2E9B732C22A14DE)
        self.assertEqual(digest_of(with_fcs(bytes(range(45))), 0, 48), 0x36540FE29F08E36)

    def test_matrix_columns_sum_to_digest(self):
        for hdr_bytes in (48, 64, 72, 96):
            beat_count = (hdr_bytes + 31) // 32
            frame = with_fcs(random_payload(140, hdr_bytes))
            window = hash_window(frame, TEST_MASK, hdr_bytes).ljust(32 * beat_count, b"\0")
            total = 0
            for beat in range(beat_count):
                value = int.from_bytes(window[32 * beat:32 * beat + 32], "little")
                for bit in range(256):
                    if value >> bit & 1:
                        total ^= hash_column(beat, bit, hdr_bytes)
            self.assertEqual(total, digest_of(frame, TEST_MASK, hdr_bytes), hdr_bytes)

    def test_columns_beyond_window_are_zero(self):
        self.assertEqual(hash_column(1, 255, 56), 0)
        self.assertEqual(hash_column(1, 8 * 24, 56), 0)
        self.assertNotEqual(hash_column(1, 8 * 24 - 1, 56), 0)
        self.assertNotEqual(hash_column(0, 0, 56), 0)

    def test_masked_copies_get_equal_digests(self):
        for hdr_bytes in range(48, 97, 8):
            for length in range(60, 104):
                original = random_payload(length, length)
                copy = tap_copy(original, length + 1)
                first = with_fcs(original)
                second = with_fcs(copy)
                self.assertNotEqual(first[-4:], second[-4:])
                self.assertEqual(digest_of(first, TEST_MASK, hdr_bytes),
                                 digest_of(second, TEST_MASK, hdr_bytes), (hdr_bytes, length))

                # Without the FCS rule the copies would differ
                if length < hdr_bytes + 4:
                    self.assertNotEqual(crc64_reflected(first[:hdr_bytes]),
                                        crc64_reflected(second[:hdr_bytes]))

    def test_masked_copies_on_two_ports(self):
        block = Block(hdr_bytes=64)
        for port in (0, 5):
            block.write(port, 0x10 + 4 * TEST_PROFILE, TEST_MASK)
        for length in range(64, 100):
            original = random_payload(length, 1000 + length)
            block.present(0, with_fcs(original), TEST_PROFILE)
            block.present(5, with_fcs(tap_copy(original, length)), TEST_PROFILE)
            block.resolve()
        self.assertEqual(block.st_reports(0), [False] * 36)
        self.assertEqual(block.st_reports(5), [True] * 36)
        self.assertEqual(block.read(5, 0x03), 36)

    def test_unmasked_copies_are_kept(self):
        block = Block(hdr_bytes=64)
        original = random_payload(80, 7)
        block.present(0, with_fcs(original))
        block.present(1, with_fcs(tap_copy(original, 8)))
        self.assertEqual(block.resolve(), [False, False])

    def test_steer_reaches_shard_and_set(self):
        payload = random_payload(90, 3)
        for shard, set_index in ((0, 0), (7, 255), (3, 0x5A)):
            steered = steer(payload, shard, set_index, 64, TEST_MASK)
            digest = digest_of(with_fcs(steered), TEST_MASK, 64)
            self.assertEqual(split_digest(digest)[:2], (shard, set_index))
            self.assertEqual(steered[:56], payload[:56])
        with self.assertRaises(ValueError):
            steer(payload, 1, None, 64, TEST_MASK, positions=[TTL_BYTE])


# ----------------------------------------------------------------------------
# Table shard
# ----------------------------------------------------------------------------

class ShardTest(unittest.TestCase):

    def test_age_limit(self):
        shard = Shard()
        self.assertEqual(shard.lookup(9, 0xABC, 0, 10), (False, 0))
        self.assertEqual(shard.lookup(9, 0xABC, 9, 10), (True, None))
        self.assertEqual(shard.lookup(9, 0xABC, 10, 10), (False, 0))
        self.assertEqual(shard.lookup(9, 0xABC, 19, 10), (True, None))

    def test_hit_writes_nothing(self):
        shard = Shard()
        shard.lookup(1, 0x55, 100, 50)
        shard.lookup(1, 0x55, 140, 50)
        self.assertEqual(shard.word(1, 0) & 0xFFFF, 100)
        self.assertEqual(shard.lookup(1, 0x55, 150, 50), (False, 0))

    def test_zero_window_keeps_everything(self):
        shard = Shard()
        self.assertEqual(shard.lookup(0, 1, 5, 0), (False, 0))
        self.assertEqual(shard.lookup(0, 1, 5, 0), (False, 0))

    def test_timestamp_wrap(self):
        shard = Shard()
        shard.lookup(4, 77, 65530, 10)
        self.assertEqual(shard.word(4, 0), (1 << 63) | (77 << 16) | 65530)
        self.assertEqual(shard.lookup(4, 77, 65539, 10), (True, None))
        self.assertEqual(shard.lookup(4, 77, 65540, 10), (False, 0))
        self.assertEqual(shard.word(4, 0) & 0xFFFF, 4)

    def test_expired_entry_never_live_again(self):
        shard = Shard()
        shard.lookup(2, 9, 0, 0x7FFF)
        self.assertEqual(shard.lookup(2, 99, 1, 0x7FFF), (False, 1))
        self.assertEqual(shard.lookup(2, 9, 0x7FFE, 0x7FFF), (True, None))
        self.assertEqual(shard.lookup(2, 9, 65536, 0x7FFF), (False, 0))
        self.assertEqual(shard.lookup(2, 99, 65537, 0x7FFF), (False, 1))
        self.assertEqual(shard.lookup(2, 9, 65536 + 0x7FFE, 0x7FFF), (True, None))

    def test_lowest_free_way(self):
        shard = Shard()
        for tag in range(8):
            shard.lookup(0, tag, tag, 20)
        self.assertEqual(shard.lookup(0, 100, 22, 20), (False, 0))
        self.assertEqual(shard.lookup(0, 101, 22, 20), (False, 1))
        self.assertEqual(shard.lookup(0, 102, 22, 20), (False, 2))
        self.assertEqual(shard.lookup(0, 3, 22, 20), (True, None))

    def test_eviction_by_largest_age(self):
        shard = Shard()
        stamps = [5, 0, 3, 0, 6, 7, 2, 4]
        for way, stamp in enumerate(stamps):
            shard.entries[0][way] = (way, stamp)
        self.assertEqual(shard.lookup(0, 50, 10, 100), (False, 1))
        self.assertEqual(shard.lookup(0, 51, 10, 100), (False, 3))
        self.assertEqual(shard.lookup(0, 52, 10, 100), (False, 6))
        self.assertEqual(shard.lookup(0, 1, 10, 100), (False, 2))
        self.assertEqual(shard.lookup(0, 5, 10, 100), (True, None))

    def test_eviction_in_insert_order(self):
        shard = Shard()
        for tag in range(8):
            self.assertEqual(shard.lookup(7, tag, 0, 1000), (False, tag))
        for tag in range(8, 16):
            self.assertEqual(shard.lookup(7, tag, 1, 1000), (False, tag - 8))
        self.assertEqual(shard.lookup(7, 0, 2, 1000), (False, 0))
        self.assertEqual(shard.lookup(7, 9, 2, 1000), (True, None))

    def test_eviction_tie_is_free(self):
        def highest_way(set_index, ways):
            return ways[-1]

        outcomes = {}
        for tie_break in (lowest_way, highest_way):
            shard = Shard(tie_break)
            for tag in range(8):
                shard.lookup(3, tag, 0, 1000)
            dup, way = shard.lookup(3, 100, 1, 1000)
            copies = [shard.lookup(3, tag, 2, 1000)[0] for tag in (0, 7)]
            outcomes[tie_break] = (dup, way, copies)
        self.assertEqual(outcomes[lowest_way], (False, 0, [False, True]))
        self.assertEqual(outcomes[highest_way], (False, 7, [True, False]))

    def test_tie_break_only_among_oldest(self):
        shard = Shard(lambda set_index, ways: 5)
        for tag in range(8):
            shard.lookup(0, tag, 0 if tag < 2 else 1, 1000)
        with self.assertRaises(ValueError):
            shard.lookup(0, 100, 2, 1000)

    def test_copy_verdict_follows_replaced_entry(self):
        # A and B written in one tick, six more a tick later, then C replaces
        # A or B. A later copy of A is kept only when A was replaced.
        payloads = [steer(random_payload(70, 40 + index), 1, 0x3C, 48) for index in range(9)]
        frames = [with_fcs(payload) for payload in payloads]
        verdicts = {}
        for replaced in (0, 1):
            block = Block(hdr_bytes=48, tie_break=lambda set_index, ways, way=replaced: ways[way])
            for index, frame in enumerate(frames):
                block.tick(1 if index in (2, 8) else 0)
                block.resolve([block.present(0, frame)])
            block.resolve([block.present(0, frames[0])])
            verdicts[replaced] = block.st_reports(0)
        self.assertEqual({split_digest(digest_of(frame, 0, 48))[:2] for frame in frames}, {(1, 0x3C)})
        self.assertEqual(verdicts[0], [False] * 9 + [False])
        self.assertEqual(verdicts[1], [False] * 9 + [True])

    def test_window_of_owner_slice(self):
        block = Block(hdr_bytes=64)
        frame = with_fcs(steer(random_payload(70, 4), 6))
        block.write(6, 0x00, 3)
        block.write(2, 0x00, 1000)
        for delay in (0, 2, 1, 2, 0, 3):
            block.tick(delay)
            block.resolve([block.present(2, frame)])
        self.assertEqual(block.st_reports(2), [False, True, False, True, True, False])


# ----------------------------------------------------------------------------
# Egress
# ----------------------------------------------------------------------------

class EgressTest(unittest.TestCase):

    def test_slicing_at_every_offset(self):
        block = Block(hdr_bytes=64)
        payload = random_payload(100, 5)
        for limit in range(0, 102):
            block.core_reset()
            block.write(0, 0x08 + 2, limit)
            block.present(0, with_fcs(payload), 2)
            block.resolve()
            sent = block.tx_frames(0)[0]
            kept = payload[:limit] if limit else payload
            self.assertEqual(sent.data, with_fcs(kept), limit)
            self.assertFalse(sent.err)
            self.assertTrue(residue_good(sent.data))

    def test_slice_length_limits(self):
        payload = random_payload(40, 6)
        self.assertEqual(egress_frame(with_fcs(payload), 16383, False), with_fcs(payload))
        self.assertEqual(egress_frame(with_fcs(payload), 1, False), with_fcs(payload[:1]))
        shortest = with_fcs(b"\x42")
        self.assertEqual(egress_frame(shortest, 0, False), shortest)

    def test_bad_frames_get_inverted_fcs(self):
        block = Block(hdr_bytes=64)
        payload = random_payload(120, 8)
        broken = bytearray(with_fcs(payload))
        broken[100] ^= 0x10
        block.write(0, 0x08, 50)
        block.present(0, bytes(broken))
        block.present(0, with_fcs(random_payload(90, 9)), rx_err=True)
        block.present(0, with_fcs(random_payload(90, 10)))
        block.resolve()
        sent = block.tx_frames(0)
        self.assertEqual([frame.err for frame in sent], [True, True, False])
        self.assertEqual(sent[0].data, with_fcs(bytes(broken[:50]), invert=True))
        fcs = int.from_bytes(sent[0].data[-4:], "little")
        self.assertEqual(fcs, crc32(broken[:50]) ^ 0xFFFFFFFF)
        self.assertEqual(block.read(0, 0x04), 2)

    def test_bad_duplicate_is_dropped(self):
        block = Block(hdr_bytes=64)
        frame = with_fcs(random_payload(80, 11))
        block.present(0, frame)
        block.present(0, frame, rx_err=True)
        block.resolve()
        self.assertEqual(block.st_reports(0), [False, True])
        self.assertEqual(len(block.tx_frames(0)), 1)
        self.assertEqual([block.read(0, address) for address in (2, 3, 4)], [2, 1, 0])

    def test_beats(self):
        frame = bytes(range(70))
        split = beats(frame)
        self.assertEqual([item[1:] for item in split],
                         [(32, True, False), (32, False, False), (6, False, True)])
        self.assertEqual(split[0][0] & 0xFF, 0)
        self.assertEqual(split[2][0], int.from_bytes(bytes(range(64, 70)), "little"))
        self.assertEqual(beats(bytes(5)), [(0, 5, True, True)])

    def test_frame_length_limits(self):
        block = Block(hdr_bytes=64)
        with self.assertRaises(ValueError):
            block.present(0, bytes(4))
        with self.assertRaises(ValueError):
            block.present(0, bytes(16384))
        block.present(0, with_fcs(bytes(16379)))
        block.resolve()
        self.assertEqual(len(block.tx_frames(0)[0].data), 16383)


# ----------------------------------------------------------------------------
# Verdict order and frame numbers
# ----------------------------------------------------------------------------

class OrderTest(unittest.TestCase):

    def test_reports_in_frame_order(self):
        block = Block(hdr_bytes=64)
        first = block.present(1, with_fcs(steer(random_payload(66, 12), 3)))
        second = block.present(1, with_fcs(steer(random_payload(66, 13), 4)))
        third = block.present(1, with_fcs(steer(random_payload(66, 14), 5)))
        block.resolve([third, second])
        self.assertEqual(block.st_reports(1), [])
        self.assertEqual(block.tx_frames(1), [])
        block.resolve([first])
        self.assertEqual(block.st_reports(1), [False, False, False])
        self.assertEqual([frame.data for frame in block.tx_frames(1)],
                         [first.data, second.data, third.data])

    def test_source_order_is_enforced(self):
        block = Block(hdr_bytes=64)
        payload = steer(random_payload(66, 15), 2)
        first = block.present(0, with_fcs(payload))
        second = block.present(0, with_fcs(tap_copy(payload, 1)))
        self.assertEqual(first.shard, second.shard)
        with self.assertRaises(ValueError):
            block.resolve([second])
        block.resolve([first, second])
        with self.assertRaises(ValueError):
            block.resolve([first])

    def test_arrival_order_picks_survivor(self):
        frame = with_fcs(random_payload(65, 16))
        for order in ((0, 1), (1, 0)):
            block = Block(hdr_bytes=64)
            lookups = [block.present(port, frame) for port in (2, 6)]
            block.resolve([lookups[index] for index in order])
            self.assertEqual(block.st_reports(2 if order[0] == 0 else 6), [False])
            self.assertEqual(block.st_reports(6 if order[0] == 0 else 2), [True])

    def test_copies_on_one_port(self):
        block = Block(hdr_bytes=64)
        frame = with_fcs(random_payload(65, 17))
        for _ in range(3):
            block.present(4, frame)
        block.resolve()
        self.assertEqual(block.st_reports(4), [False, True, True])

    def test_frame_numbers(self):
        block = Block(hdr_bytes=64)
        lookups = [block.present(0, with_fcs(random_payload(64, seed))) for seed in range(32)]
        self.assertEqual([lookup.frame for lookup in lookups], list(range(32)))
        with self.assertRaises(RuntimeError):
            block.present(0, with_fcs(random_payload(64, 99)))
        block.resolve(lookups[:1])
        self.assertEqual(block.present(0, with_fcs(random_payload(64, 99))).frame, 0)


# ----------------------------------------------------------------------------
# Registers and ring
# ----------------------------------------------------------------------------

class RegisterTest(unittest.TestCase):

    def test_reset_values(self):
        block = Block(hdr_bytes=64)
        expected = {0x00: 0x7FFF, 0x01: 1, 0x02: 0, 0x03: 0, 0x04: 0}
        for address in range(64):
            self.assertEqual(block.read(3, address), expected.get(address, 0), address)
        self.assertEqual(block.read(8, 0x00), 999)
        self.assertEqual(block.read(8, 0x01), 0)

    def test_field_widths(self):
        block = Block(hdr_bytes=64)
        block.write(0, 0x00, 0xFFFFFFFF)
        block.write(0, 0x0F, 0xFFFFFFFF)
        block.write(8, 0x00, 0x12345)
        self.assertEqual(block.read(0, 0x00), 0x7FFF)
        self.assertEqual(block.read(0, 0x0F), 0x3FFF)
        self.assertEqual(block.read(8, 0x00), 0x2345)

    def test_read_only_and_unmapped(self):
        block = Block(hdr_bytes=64)
        for address in (0x01, 0x02, 0x03, 0x04, 0x05, 0x07, 0x30, 0x3F):
            block.write(1, address, 0xFFFFFFFF)
            self.assertEqual(block.read(1, address), 1 if address == 1 else 0, address)
        block.write(8, 0x01, 0xFFFF)
        self.assertEqual(block.read(8, 0x01), 0)
        with self.assertRaises(ValueError):
            block.read(9, 0)

    def test_mask_words(self):
        for hdr_bytes, words in ((64, [0xFFFFFFFF, 0xFFFFFFFF, 0, 0]),
                                 (72, [0xFFFFFFFF, 0xFFFFFFFF, 0xFF, 0]),
                                 (48, [0xFFFFFFFF, 0xFFFF, 0, 0])):
            block = Block(hdr_bytes=hdr_bytes)
            for word in range(4):
                block.write(2, 0x10 + 4 * 7 + word, 0xFFFFFFFF)
            self.assertEqual([block.read(2, 0x10 + 4 * 7 + word) for word in range(4)], words)
            self.assertEqual(block.read(2, 0x10 + 4 * 6), 0)

    def test_time_now_wraps(self):
        block = Block(hdr_bytes=64)
        block.tick(65535)
        self.assertEqual(block.read(8, 0x01), 0xFFFF)
        block.tick(3)
        self.assertEqual(block.read(8, 0x01), 2)

    def test_ring_read_and_write(self):
        block = Block(hdr_bytes=64, ring_id=5)
        request = Flit(dest=5, kind=1, source=17, status=0, address=0xF3C8, data=0xDEADBEEF)
        response = Flit.unpack(block.ring(request.pack()))
        self.assertEqual(response, Flit(17, 2, 5, 0, 0xF3C8, 0xDEADBEEF))
        self.assertEqual(block.read(3, 0x08), 0x3EEF)

        request = Flit(dest=5, kind=0, source=2, status=0, address=0x0300 | 0x08, data=0)
        self.assertEqual(Flit.unpack(block.ring(request.pack())), Flit(2, 2, 5, 0, 0x0308, 0x3EEF))

    def test_ring_no_unit_and_pass_through(self):
        block = Block(hdr_bytes=64, ring_id=5)
        for unit in range(9, 16):
            request = Flit(5, 1, 1, 0, unit << 8, 7).pack()
            self.assertEqual(Flit.unpack(block.ring(request)), Flit(1, 2, 5, 2, unit << 8, 0))
        for flit in (Flit(6, 0, 1, 0, 0, 0), Flit(5, 2, 1, 0, 0, 9), Flit(5, 3, 1, 3, 0x100, 1)):
            self.assertEqual(block.ring(flit.pack()), flit.pack())


# ----------------------------------------------------------------------------
# Core reset
# ----------------------------------------------------------------------------

class ResetTest(unittest.TestCase):

    def test_core_reset_restores_everything(self):
        block = Block(hdr_bytes=64)
        frame = with_fcs(random_payload(65, 18))
        block.write(4, 0x00, 100)
        block.write(4, 0x0C, 20)
        block.write(4, 0x14, 0xFFFF)
        block.write(8, 0x00, 9)
        block.tick(40)
        kept = block.present(4, frame)
        block.resolve()
        stale = block.present(4, frame)

        block.core_reset()
        self.assertEqual([block.read(4, address) for address in (0x00, 0x02, 0x0C, 0x14)],
                         [0x7FFF, 0, 0, 0])
        self.assertEqual([block.read(8, address) for address in (0x00, 0x01)], [999, 0])
        with self.assertRaises(ValueError):
            block.resolve([stale])

        again = block.present(4, frame)
        self.assertEqual((again.frame, again.digest), (0, kept.digest))
        block.resolve()
        self.assertEqual(block.st_reports(4), [False])

    def test_held_reset(self):
        block = Block(hdr_bytes=64, ring_id=1)
        block.set_core_reset(True)
        block.tick(10)
        with self.assertRaises(RuntimeError):
            block.present(0, with_fcs(bytes(60)))
        with self.assertRaises(RuntimeError):
            block.read(0, 0)
        request = Flit(1, 1, 3, 0, 0x0000, 5).pack()
        self.assertEqual(Flit.unpack(block.ring(request)), Flit(3, 2, 1, 1, 0, 0))
        request = Flit(1, 0, 3, 0, 0x0A00, 0).pack()
        self.assertEqual(Flit.unpack(block.ring(request)).status, 2)

        block.set_core_reset(False)
        self.assertEqual(block.read(0, 0), 0x7FFF)
        self.assertEqual(block.read(8, 1), 0)


if __name__ == "__main__":
    unittest.main()
