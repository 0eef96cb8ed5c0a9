"""Checks of the ide_rx reference model."""

import os
import sys
import unittest

from cryptography.hazmat.primitives.ciphers import Cipher, algorithms, modes
from cryptography.hazmat.primitives.ciphers.aead import AESGCM

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ide_model as m  # noqa: E402

KEY = bytes(range(0x20, 0x40))
IV_FIXED = bytes.fromhex("a1b2c3d4")
INVOCATION = 0x0000_0102_0304_05F0


def setup_writes(slots=(0, 2, 4), aggregation=False, stream_id=0x5A):
    writes = [(0x03, stream_id), (0x01, 1 if aggregation else 0)]
    for n in slots:
        writes += m.load_slot_writes(n, bytes((b + n) & 0xFF for b in KEY), IV_FIXED, INVOCATION + n)
    return writes


def payload_bytes(length, seed=1):
    return bytes((seed * 29 + i * 7) & 0xFF for i in range(length))


def write_tlp(length_dw, four_dw=True, seed=1, **options):
    header = m.make_header("write", length_dw, four_dw, tag=seed)
    return m.Tlp(header, payload_bytes(4 * length_dw, seed), stream_id=0x5A, **options)


def read_tlp(seed=1, **options):
    return m.Tlp(m.make_header("read", 0, False, tag=seed), b"", sub_stream=m.NONPOSTED,
                 stream_id=0x5A, **options)


class PublishedVectors(unittest.TestCase):
    """The AES-256 cases of McGrew and Viega, "The Galois/Counter Mode of
    Operation (GCM)", revised submission to NIST, Appendix B, test cases
    13 to 16."""

    K15 = bytes.fromhex("feffe9928665731c6d6a8f9467308308feffe9928665731c6d6a8f9467308308")
    IV15 = bytes.fromhex("cafebabefacedbaddecaf888")
    P15 = bytes.fromhex(
        "d9313225f88406e5a55909c5aff5269a86a7a9531534f7da2e4c303d8a318a72"
        "1c3c0c95956809532fcf0e2449a6b525b16aedf5aa0de657ba637b391aafd255")
    C15 = bytes.fromhex(
        "522dc1f099567d07f47f37a32a84427d643a8cdcbfe5c0c97598a2bd2555d1aa"
        "8cb08e48590dbb3da7b08b1056828838c5f61e6393ba7a0abcc9f662898015ad")
    A16 = bytes.fromhex("feedfacedeadbeeffeedfacedeadbeefabaddad2")

    CASES = {
        13: (bytes(32), bytes(12), b"", b"", b"",
             bytes.fromhex("530f8afbc74536b9a963b4f1c4cb738b")),
        14: (bytes(32), bytes(12), bytes(16), b"",
             bytes.fromhex("cea7403d4d606b6e074ec5d3baf39d18"),
             bytes.fromhex("d0d1c8a799996bf0265b98b5d48ab919")),
        15: (K15, IV15, P15, b"", C15,
             bytes.fromhex("b094dac5d93471bdec1a502270e3cc6c")),
        16: (K15, IV15, P15[:60], A16, C15[:60],
             bytes.fromhex("76fc6ece0f4e1768cddf8853bb2d551b")),
    }

    def test_cases_13_to_16(self):
        for number, (key, iv, plain, aad, cipher, tag) in self.CASES.items():
            with self.subTest(case=number):
                outputs, full_tag = m.gcm_invocation(key, iv, [(aad, plain)])
                self.assertEqual(outputs[0], cipher)
                self.assertEqual(full_tag, tag)
                outputs, full_tag = m.gcm_invocation(key, iv, [(aad, cipher)], encrypt=False)
                self.assertEqual(outputs[0], plain)
                self.assertEqual(full_tag, tag)

    def test_hash_key_of_case_13(self):
        self.assertEqual(m.aes_encrypt_block(bytes(32), bytes(16)),
                         bytes.fromhex("dc95c078a2408989ad48a21492842087"))


class SingleTlpAgainstAesGcm(unittest.TestCase):
    """A single TLP is AES-GCM with the header as AAD and a 96-bit tag."""

    def check(self, tlp, slot):
        result = m.run_traffic([tlp], setup_writes())
        outcome = result["outcomes"][0]
        self.assertTrue(outcome.forwarded, outcome.reason)
        key = bytes((b + slot) & 0xFF for b in KEY)
        iv = IV_FIXED + (INVOCATION + slot).to_bytes(8, "big")
        sealed = AESGCM(key).encrypt(iv, tlp.payload, tlp.header)
        self.assertEqual(tlp.ciphertext, sealed[:-16])
        self.assertEqual(tlp.mac, sealed[-16:-4])
        self.assertEqual(outcome.plaintext, tlp.payload)

    def test_writes(self):
        for length_dw in (1, 3, 4, 9, 17, 64):
            for four_dw in (False, True):
                with self.subTest(length_dw=length_dw, four_dw=four_dw):
                    self.check(write_tlp(length_dw, four_dw, seed=length_dw), 0)

    def test_read_and_completion(self):
        self.check(read_tlp(seed=3), 2)
        header = m.make_header("completion", 1, False, tag=4)
        self.check(m.Tlp(header, payload_bytes(4, 4), sub_stream=m.COMPLETION, stream_id=0x5A), 4)

    def test_invocation_counter_steps(self):
        tlps = [write_tlp(2, seed=s) for s in range(3)]
        result = m.run_traffic(tlps, setup_writes())
        self.assertTrue(all(o.forwarded for o in result["outcomes"]))
        key = bytes((b + 0) & 0xFF for b in KEY)
        for step, tlp in enumerate(tlps):
            iv = IV_FIXED + (INVOCATION + step).to_bytes(8, "big")
            self.assertEqual(tlp.mac, AESGCM(key).encrypt(iv, tlp.payload, tlp.header)[-16:-4])


class Aggregation(unittest.TestCase):

    def group(self, lengths, closing_length=1):
        tlps = [write_tlp(n, seed=10 + i, m=False) for i, n in enumerate(lengths)]
        tlps.append(write_tlp(closing_length, seed=30))
        return tlps

    def test_group_passes_and_counter_runs_on(self):
        tlps = self.group([5, 4, 1])
        result = m.run_traffic(tlps, setup_writes(aggregation=True))
        self.assertTrue(all(o.forwarded for o in result["outcomes"]))

        # payload counter across members, checked with AES-CTR of the library
        key = KEY
        iv = IV_FIXED + INVOCATION.to_bytes(8, "big")
        block = 0
        for tlp in tlps:
            counter = iv + (2 + block).to_bytes(4, "big")
            encryptor = Cipher(algorithms.AES(key), modes.CTR(counter)).encryptor()
            self.assertEqual(tlp.ciphertext, encryptor.update(tlp.payload))
            block += (len(tlp.payload) + 15) // 16

    def test_ghash_block_order(self):
        tlps = self.group([2])
        m.run_traffic(tlps, setup_writes(aggregation=True))
        key = KEY
        iv = IV_FIXED + INVOCATION.to_bytes(8, "big")
        blocks = []
        for tlp in tlps:
            blocks += m.blocks_of(tlp.header) + m.blocks_of(tlp.ciphertext)
        total_header = sum(len(t.header) for t in tlps)
        total_payload = sum(len(t.payload) for t in tlps)
        blocks.append((8 * total_header).to_bytes(8, "big") + (8 * total_payload).to_bytes(8, "big"))
        hash_key = m.aes_encrypt_block(key, bytes(16))
        tag = m.xor_bytes(m.aes_encrypt_block(key, iv + (1).to_bytes(4, "big")), m.ghash(hash_key, blocks))
        self.assertEqual(tlps[-1].mac, tag[:12])

    def test_group_with_bad_mac_is_dropped_whole(self):
        tlps = self.group([3, 3])
        tlps[-1].corrupt_mac = True
        tlps.append(write_tlp(1, seed=40))
        result = m.run_traffic(tlps, setup_writes(aggregation=True))
        self.assertEqual([o.forwarded for o in result["outcomes"]], [False] * 4)
        self.assertTrue(result["status"] & m.STATUS_FAIL)
        self.assertEqual(len(result["credits"]), 4)
        self.assertEqual(result["fabric"], [])

    def test_non_posted_between_members(self):
        tlps = self.group([2])
        tlps.insert(1, read_tlp(seed=7))
        result = m.run_traffic(tlps, setup_writes(aggregation=True))
        self.assertTrue(all(o.forwarded for o in result["outcomes"]))
        sops = [beat for beat in result["fabric"] if beat["sop"]]
        self.assertEqual(len(sops), 3)

    def test_k_change_fails_group(self):
        tlps = self.group([2])
        tlps[-1].key_set = 1
        result = m.run_traffic(tlps, setup_writes(slots=(0, 1, 2, 4), aggregation=True))
        self.assertEqual(result["outcomes"][-1].reason, "K bit changed inside the group")
        self.assertFalse(any(o.forwarded for o in result["outcomes"]))

    def test_full_group_without_closing_member_fails(self):
        tlps = [write_tlp(1, seed=i, m=False) for i in range(8)]
        result = m.run_traffic(tlps, setup_writes(aggregation=True))
        self.assertEqual(result["outcomes"][7].reason, "group full without a closing member")
        self.assertFalse(any(o.forwarded for o in result["outcomes"]))

    def test_eight_members_pass(self):
        tlps = self.group([1] * 7)
        result = m.run_traffic(tlps, setup_writes(aggregation=True))
        self.assertTrue(all(o.forwarded for o in result["outcomes"]))


class Failures(unittest.TestCase):

    def test_malformed_rules(self):
        cases = {
            "prefix type": dict(prefix_type=0x91),
            "stream ID": dict(stream_id=0x11),
            "sub-stream does not match the header class": dict(sub_stream=m.NONPOSTED),
            "M bit": dict(m=False),
            "key set not ready": dict(key_set=1),
            "DW count": dict(extra_dws=1),
        }
        for reason, options in cases.items():
            with self.subTest(reason=reason):
                stream_id = options.pop("stream_id", 0x5A)
                header = m.make_header("write", 2, True, tag=1)
                tlp = m.Tlp(header, payload_bytes(8), stream_id=stream_id, **options)
                result = m.run_traffic([tlp, write_tlp(1, seed=2)], setup_writes())
                self.assertEqual(result["outcomes"][0].reason, reason)
                self.assertEqual(result["outcomes"][1].reason, "failed state")
                self.assertEqual(result["fabric"], [])

    def test_length_and_td(self):
        header = bytearray(m.make_header("write", 65, True))
        tlp = m.Tlp(bytes(header), payload_bytes(260), stream_id=0x5A)
        self.assertEqual(m.run_traffic([tlp], setup_writes())["outcomes"][0].reason, "length")
        header = bytearray(m.make_header("write", 1, True))
        header[2] |= 0x80
        tlp = m.Tlp(bytes(header), payload_bytes(4), stream_id=0x5A)
        self.assertEqual(m.run_traffic([tlp], setup_writes())["outcomes"][0].reason, "TD")

    def test_passed_tlps_still_forwarded_and_recovery(self):
        tlps = [write_tlp(2, seed=1), write_tlp(2, seed=2, corrupt_mac=True),
                read_tlp(seed=3), write_tlp(1, seed=4)]
        writes = setup_writes()
        reload = m.load_slot_writes(0, KEY, IV_FIXED, 0x77) + m.load_slot_writes(2, bytes(
            (b + 2) & 0xFF for b in KEY), IV_FIXED, 0x99) + [(0x02, m.STATUS_FAIL)]
        result = m.run_traffic(tlps, writes, events={3: reload})
        self.assertEqual([o.forwarded for o in result["outcomes"]], [True, False, False, True])
        self.assertEqual(result["outcomes"][1].reason, "MAC")
        self.assertEqual(result["credits"], [(0, 1), (0, 1), (1, 0), (0, 1)])


class Formats(unittest.TestCase):

    def test_fabric_beats(self):
        self.assertEqual(m.beat_count(256), 9)
        self.assertEqual(m.beat_count(0), 1)
        tlp = write_tlp(64)
        result = m.run_traffic([tlp], setup_writes())
        beats = result["fabric"]
        self.assertEqual(len(beats), 9)
        self.assertEqual((beats[0]["sop"], beats[-1]["eop"]), (1, 1))
        first = beats[0]["data"].to_bytes(32, "little")
        self.assertEqual(first[:16], tlp.header)
        self.assertEqual(first[16:], tlp.payload[:16])
        last = beats[-1]["data"].to_bytes(32, "little")
        self.assertEqual(last[:16], tlp.payload[240:256])
        self.assertEqual(beats[-1]["defined_bytes"], 16)

    def test_three_dw_header_padding(self):
        tlp = write_tlp(1, four_dw=False)
        beat = m.run_traffic([tlp], setup_writes())["fabric"][0]
        data = beat["data"].to_bytes(32, "little")
        self.assertEqual(data[:12], tlp.header)
        self.assertEqual(data[12:16], bytes(4))
        self.assertEqual(beat["defined_bytes"], 20)

    def test_credit_data(self):
        for length_dw, credits in ((1, 1), (4, 1), (5, 2), (64, 16)):
            self.assertEqual(m.data_credits(m.make_header("write", length_dw, True)), credits)
        self.assertEqual(m.data_credits(m.make_header("read", 0, False)), 0)
        header = bytearray(m.make_header("write", 1, True))
        header[2] &= 0xFC
        header[3] = 0
        self.assertEqual(m.data_credits(bytes(header)), 16)

    def test_link_beats_seven_dw_reads(self):
        tlps = [read_tlp(seed=s) for s in range(8)]
        result = m.run_traffic(tlps, setup_writes())
        starts = []
        for number, beat in enumerate(result["link"]):
            if beat["start"] & 1:
                starts.append(8 * number + beat["start_dw0"])
            if beat["start"] & 2:
                starts.append(8 * number + beat["start_dw1"])
                self.assertLess(beat["start_dw0"], beat["start_dw1"])
        self.assertEqual(starts, [0, 7, 14, 21, 28, 35, 42, 49])
        self.assertTrue(all(o.forwarded for o in result["outcomes"]))

    def test_never_three_tlps_in_a_beat(self):
        tlps = [write_tlp(1, four_dw=False, seed=s, m=False) for s in range(3)] + [write_tlp(1, seed=9)]
        beats = m.run_traffic(tlps, setup_writes(aggregation=True))["link"]
        for beat in beats:
            touching = bin(beat["start"]).count("1") + bin(beat["end"]).count("1")
            self.assertLessEqual(bin(beat["start"]).count("1"), 2)
            self.assertLessEqual(bin(beat["end"]).count("1"), 2)
            self.assertLessEqual(touching, 4)
        dws = 0
        for beat in beats:
            dws += 8
        self.assertGreaterEqual(dws, sum(len(t.wire()) // 4 for t in tlps))

    def test_registers(self):
        registers = m.Registers()
        self.assertEqual(registers.read(0x00), 0x1DE00001)
        self.assertEqual(registers.read(0x02), 0x18)
        registers.write(0x01, 1)
        self.assertTrue(registers.read(0x02) & m.STATUS_CREDIT_CONFIG_ERROR)
        registers.write(0x05, 8 | (20 << 8) | (20 << 16))
        registers.write(0x06, 128)
        self.assertFalse(registers.read(0x02) & m.STATUS_CREDIT_CONFIG_ERROR)
        registers.write(0x05, 30 | (20 << 8) | (20 << 16))
        self.assertTrue(registers.read(0x02) & m.STATUS_CREDIT_CONFIG_ERROR)
        for write in m.load_slot_writes(3, KEY, IV_FIXED, 5):
            registers.write(*write)
        self.assertEqual(registers.read(0x04), 1 << 3)
        self.assertEqual(registers.read(0x40 + 48 + 8), 0xA1B2C3D4)
        self.assertEqual(registers.read(0x40 + 48 + 0), 0)
        registers.write(0x40 + 48 + 9, 6)
        self.assertEqual(registers.read(0x04), 0)


class Vectors(unittest.TestCase):

    def test_vector_file_is_current(self):
        import make_cases
        with open(make_cases.OUTPUT) as handle:
            self.assertEqual(handle.read(), make_cases.render())

    def test_single_cases_read_back(self):
        import make_cases
        with open(make_cases.OUTPUT) as handle:
            words = [line.split("//")[0].strip() for line in handle]
        blocks = [bytes.fromhex(w)[::-1] for w in words if w]
        position = 0
        singles = 0
        while blocks[position][0]:
            count = blocks[position][0]
            key = blocks[position + 1] + blocks[position + 2]
            iv = blocks[position + 3][:12]
            position += 4
            members = []
            for _ in range(count):
                header_dws, payload_dws = blocks[position][0], blocks[position][1]
                header = blocks[position + 1][:4 * header_dws]
                size = (4 * payload_dws + 15) // 16
                plain = b"".join(blocks[position + 2:position + 2 + size])[:4 * payload_dws]
                cipher = b"".join(blocks[position + 2 + size:position + 2 + 2 * size])[:4 * payload_dws]
                members.append((header, plain, cipher))
                position += 2 + 2 * size
            mac = blocks[position][:12]
            position += 1
            if count == 1:
                header, plain, cipher = members[0]
                sealed = AESGCM(key).encrypt(iv, plain, header)
                self.assertEqual(cipher + mac, sealed[:-4])
                singles += 1
        self.assertEqual(singles, 4)


def main():
    suite = unittest.defaultTestLoader.loadTestsFromModule(sys.modules[__name__])
    result = unittest.TextTestRunner(verbosity=1).run(suite)
    if result.wasSuccessful():
        print(f"PASS test_model: {result.testsRun} tests")
        return 0
    print(f"FAIL test_model: {len(result.failures) + len(result.errors)} of {result.testsRun} tests")
    return 1


if __name__ == "__main__":
    sys.exit(main())
