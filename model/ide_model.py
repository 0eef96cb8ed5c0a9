"""Reference model of ide_rx: GCM framing, TLP checks, release order and credits."""

from dataclasses import dataclass, field

from cryptography.hazmat.primitives.ciphers import Cipher, algorithms, modes

POSTED = 0
NONPOSTED = 1
COMPLETION = 2

PREFIX_TYPE = 0x92
MAC_BYTES = 12
MAX_PAYLOAD_DW = 64
GROUP_LIMIT = 8
DESCRIPTORS = 64
BUFFER_ROWS = 512

ID_VALUE = 0x1DE00001
STATUS_FAIL = 1 << 0
STATUS_OVERFLOW = 1 << 1
STATUS_CREDIT_CONFIG_ERROR = 1 << 2
STATUS_EMPTY = 1 << 3
STATUS_CREDIT_READY = 1 << 4


# AES and GCM

def aes_encrypt_block(key, block):
    encryptor = Cipher(algorithms.AES(key), modes.ECB()).encryptor()
    return encryptor.update(block) + encryptor.finalize()


def xor_bytes(a, b):
    return bytes(x ^ y for x, y in zip(a, b))


# GCM bit order: the first bit of a block is the coefficient of x^0, so the
# block is read as a big-endian integer with x^0 in the top bit.
GCM_R = 0xE1 << 120


def gf_multiply(x, y):
    z = 0
    v = x
    for i in range(127, -1, -1):
        if (y >> i) & 1:
            z ^= v
        if v & 1:
            v = (v >> 1) ^ GCM_R
        else:
            v >>= 1
    return z


def pad16(data):
    if len(data) % 16:
        data = data + bytes(16 - len(data) % 16)
    return data


def blocks_of(data):
    data = pad16(data)
    return [data[i:i + 16] for i in range(0, len(data), 16)]


def ghash(hash_key, blocks):
    h = int.from_bytes(hash_key, "big")
    y = 0
    for block in blocks:
        y = gf_multiply(y ^ int.from_bytes(block, "big"), h)
    return y.to_bytes(16, "big")


def counter_block(iv, count):
    return iv + (count % (1 << 32)).to_bytes(4, "big")


def keystream(key, iv, first_block, length):
    """Keystream for payload bytes of an invocation, starting at payload block first_block."""
    out = b""
    block = first_block
    while len(out) < length:
        out += aes_encrypt_block(key, counter_block(iv, 2 + block))
        block += 1
    return out[:length]


def gcm_invocation(key, iv, members, encrypt=True):
    """One GCM invocation over members [(aad, text)], in order.

    Each member's AAD and text are padded to whole blocks on their own, and
    the payload counter runs on across the members. Returns the list of
    output texts and the full 16-byte tag. For one member this is AES-GCM.
    """
    assert len(key) == 32 and len(iv) == 12
    hash_key = aes_encrypt_block(key, bytes(16))
    hashed = []
    outputs = []
    block = 0
    aad_bytes = 0
    text_bytes = 0
    for aad, text in members:
        stream = keystream(key, iv, block, len(text))
        output = xor_bytes(text, stream)
        cipher = output if encrypt else text
        if aad:
            hashed += blocks_of(aad)
        if cipher:
            hashed += blocks_of(cipher)
        outputs.append(output)
        block += (len(text) + 15) // 16
        aad_bytes += len(aad)
        text_bytes += len(text)
    hashed.append((8 * aad_bytes).to_bytes(8, "big") + (8 * text_bytes).to_bytes(8, "big"))
    tag = xor_bytes(aes_encrypt_block(key, counter_block(iv, 1)), ghash(hash_key, hashed))
    return outputs, tag


# TLP headers

def header_has_data(header):
    return bool(header[0] & 0x40)


def header_dws(header):
    return 4 if header[0] & 0x20 else 3


def header_length(header):
    return ((header[2] & 0x03) << 8) | header[3]


def header_class(header):
    kind = header[0] & 0x1F
    if kind == 0 and header_has_data(header):
        return POSTED
    if kind & 0x18 == 0x10:
        return POSTED
    if kind in (0x0A, 0x0B):
        return COMPLETION
    return NONPOSTED


def payload_dws(header):
    if not header_has_data(header):
        return 0
    length = header_length(header)
    return 1024 if length == 0 else length


def data_credits(header):
    if not header_has_data(header):
        return 0
    return min(16, (payload_dws(header) + 3) // 4)


def make_header(kind, length_dw=0, four_dw=False, tag=0):
    """A header with the fields the engine reads, the rest filled from tag."""
    fmt = (0x40 if length_dw else 0) | (0x20 if four_dw else 0)
    kinds = {"write": 0x00, "read": 0x00, "message": 0x10, "completion": 0x0A,
             "config_read": 0x04, "io_write": 0x02}
    header = bytearray(16 if four_dw else 12)
    header[0] = fmt | kinds[kind]
    header[1] = tag & 0xFF
    length = length_dw % 1024
    header[2] = (length >> 8) & 0x03
    header[3] = length & 0xFF
    for i in range(4, len(header)):
        header[i] = (tag * 37 + i * 11) & 0xFF
    return bytes(header)


# link side

@dataclass
class KeySlot:
    key: bytes = bytes(32)
    iv_fixed: bytes = bytes(4)
    invocation: int = 0
    ready: bool = False

    def iv(self):
        return self.iv_fixed + self.invocation.to_bytes(8, "big")


def slot_number(sub_stream, key_set):
    return 2 * sub_stream + key_set


@dataclass
class Tlp:
    """A TLP as the link partner sends it. Fields past payload force errors."""
    header: bytes
    payload: bytes = b""
    sub_stream: int = POSTED
    key_set: int = 0
    m: bool = True
    stream_id: int = 0
    prefix_type: int = PREFIX_TYPE
    corrupt_mac: bool = False
    extra_dws: int = 0
    prefix: bytes = field(default=b"", init=False)
    ciphertext: bytes = field(default=b"", init=False)
    mac: bytes = field(default=b"", init=False)

    def wire(self):
        data = self.prefix + self.header + self.ciphertext + (self.mac if self.m else b"")
        if self.extra_dws < 0:
            return data[:4 * self.extra_dws]
        return data + bytes(4 * self.extra_dws)


def make_prefix(tlp):
    return bytes([tlp.prefix_type,
                  (0x80 if tlp.m else 0) | (tlp.key_set << 6),
                  tlp.sub_stream & 0x07,
                  tlp.stream_id & 0xFF])


class LinkPartner:
    """The sending side, with its own copy of the key slots.

    Posted TLPs with M = 0 wait for the closing member, and the group is one
    invocation on the closing member's slot. Members of a group that is
    never closed keep their plaintext, which the engine drops anyway.
    """

    def __init__(self):
        self.registers = Registers()
        self.group = []

    def send(self, tlp):
        tlp.prefix = make_prefix(tlp)
        tlp.ciphertext = tlp.payload
        if tlp.sub_stream == POSTED:
            self.group.append(tlp)
            members = self.group
        else:
            members = [tlp]
        if not tlp.m:
            return
        slot = self.registers.slots[slot_number(min(tlp.sub_stream, COMPLETION), tlp.key_set)]
        outputs, tag = gcm_invocation(slot.key, slot.iv(), [(t.header, t.payload) for t in members])
        for member, output in zip(members, outputs):
            member.ciphertext = output
        tlp.mac = tag[:MAC_BYTES]
        if tlp.corrupt_mac:
            tlp.mac = bytes([tlp.mac[0] ^ 0x01]) + tlp.mac[1:]
        slot.invocation += 1
        if tlp.sub_stream == POSTED:
            self.group = []


def link_beats(tlps, gap_dws=None):
    """Pack TLPs into 256-bit link beats, at most two TLPs touching a beat.

    gap_dws gives, for each TLP, idle DWs placed before it. Each beat is a
    dict with the port values (data as an integer, byte k in bits 8k+7:8k).
    """
    beats = []

    def new_beat():
        beats.append({"dws": [bytes(4)] * 8, "starts": [], "ends": [], "tlps": set()})
        return beats[-1]

    beat = new_beat()
    position = 0
    for index, tlp in enumerate(tlps):
        position += gap_dws[index] if gap_dws else 0
        while position >= 8:
            beat = new_beat()
            position -= 8
        if len(beat["tlps"]) >= 2:
            beat = new_beat()
            position = 0
        data = tlp.wire()
        assert len(data) % 4 == 0
        dws = [data[i:i + 4] for i in range(0, len(data), 4)]
        for number, dw in enumerate(dws):
            if position == 8:
                beat = new_beat()
                position = 0
            beat["dws"][position] = dw
            beat["tlps"].add(index)
            if number == 0:
                beat["starts"].append(position)
            if number == len(dws) - 1:
                beat["ends"].append(position)
            position += 1
    result = []
    for beat in beats:
        starts, ends = beat["starts"], beat["ends"]
        result.append({
            "valid": 1,
            "data": int.from_bytes(b"".join(beat["dws"]), "little"),
            "start": (1 if starts else 0) | (2 if len(starts) > 1 else 0),
            "start_dw0": starts[0] if starts else 0,
            "start_dw1": starts[1] if len(starts) > 1 else 0,
            "end": (1 if ends else 0) | (2 if len(ends) > 1 else 0),
            "end_dw0": ends[0] if ends else 0,
            "end_dw1": ends[1] if len(ends) > 1 else 0,
        })
    return result


# fabric side

def fabric_beats(header, payload):
    """Fabric beats of one TLP: (data, sop, eop, defined_bytes)."""
    blocks = blocks_of(payload) if payload else []
    first = pad16(header) + (blocks[0] if blocks else bytes(16))
    beats = [(first, 16 + min(16, len(payload)))]
    rest = blocks[1:]
    left = len(payload) - 16
    for r in range(0, len(rest), 2):
        pair = rest[r] + (rest[r + 1] if r + 1 < len(rest) else bytes(16))
        beats.append((pair, min(32, left)))
        left -= 32
    out = []
    for number, (data, defined_bytes) in enumerate(beats):
        out.append({"data": int.from_bytes(data, "little"), "sop": int(number == 0),
                    "eop": int(number == len(beats) - 1), "defined_bytes": defined_bytes})
    return out


def beat_count(payload_bytes):
    blocks = (payload_bytes + 15) // 16
    return 1 + (max(0, blocks - 1) + 1) // 2


# engine

@dataclass
class Registers:
    control: int = 0
    status: int = STATUS_EMPTY | STATUS_CREDIT_READY
    stream_id: int = 0
    advertised_header: int = 0
    advertised_data: list = field(default_factory=lambda: [0, 0, 0])
    slots: list = field(default_factory=lambda: [KeySlot() for _ in range(6)])

    @property
    def aggregation(self):
        return bool(self.control & 1)

    def credit_config_error(self):
        headers = [(self.advertised_header >> (8 * i)) & 0xFF for i in range(3)]
        data = self.advertised_data
        if sum(headers) > DESCRIPTORS:
            return True
        if 2 * sum(headers) + sum(data) > 2 * BUFFER_ROWS:
            return True
        if self.aggregation and (headers[POSTED] < 8 or data[POSTED] < 128):
            return True
        return False

    def read(self, address):
        if address == 0x00:
            return ID_VALUE
        if address == 0x01:
            return self.control
        if address == 0x02:
            value = self.status & ~STATUS_CREDIT_CONFIG_ERROR
            return value | (STATUS_CREDIT_CONFIG_ERROR if self.credit_config_error() else 0)
        if address == 0x03:
            return self.stream_id
        if address == 0x04:
            return sum(1 << n for n, slot in enumerate(self.slots) if slot.ready)
        if address == 0x05:
            return self.advertised_header
        if 0x06 <= address <= 0x08:
            return self.advertised_data[address - 0x06]
        if 0x40 <= address < 0x40 + 16 * 6:
            slot = self.slots[(address - 0x40) // 16]
            offset = (address - 0x40) % 16
            if offset == 8:
                return int.from_bytes(slot.iv_fixed, "big")
            if offset == 9:
                return slot.invocation & 0xFFFFFFFF
            if offset == 10:
                return slot.invocation >> 32
        return 0

    def write(self, address, value):
        value &= 0xFFFFFFFF
        if address == 0x01:
            self.control = value & 0x3
        elif address == 0x02:
            self.status &= ~(value & (STATUS_FAIL | STATUS_OVERFLOW))
        elif address == 0x03:
            self.stream_id = value & 0xFF
        elif address == 0x04:
            for n, slot in enumerate(self.slots):
                if value >> n & 1:
                    slot.ready = True
        elif address == 0x05:
            self.advertised_header = value & 0xFFFFFF
        elif 0x06 <= address <= 0x08:
            self.advertised_data[address - 0x06] = value & 0xFFF
        elif 0x40 <= address < 0x40 + 16 * 6:
            slot = self.slots[(address - 0x40) // 16]
            offset = (address - 0x40) % 16
            if offset < 8:
                key = bytearray(slot.key)
                key[4 * offset:4 * offset + 4] = value.to_bytes(4, "little")
                slot.key = bytes(key)
            elif offset == 8:
                slot.iv_fixed = value.to_bytes(4, "big")
            elif offset == 9:
                slot.invocation = (slot.invocation & ~0xFFFFFFFF) | value
            elif offset == 10:
                slot.invocation = (slot.invocation & 0xFFFFFFFF) | (value << 32)
            else:
                return
            slot.ready = False


def load_slot_writes(n, key, iv_fixed, invocation):
    """Register writes that load key slot n and mark it ready."""
    base = 0x40 + 16 * n
    writes = [(base + j, int.from_bytes(key[4 * j:4 * j + 4], "little")) for j in range(8)]
    writes += [(base + 8, int.from_bytes(iv_fixed, "big")),
               (base + 9, invocation & 0xFFFFFFFF),
               (base + 10, invocation >> 32),
               (0x04, 1 << n)]
    return writes


def parse_tlp(wire, registers):
    """Split a TLP's wire bytes. Returns (fields, reason) with reason None when well formed."""
    fields = {"prefix": wire[:4]}
    if len(wire) < 16:
        return fields, "too short"
    prefix = wire[:4]
    m = bool(prefix[1] & 0x80)
    key_set = (prefix[1] >> 6) & 1
    sub_stream = prefix[2] & 0x07
    header_size = 4 * header_dws(wire[4:])
    header = wire[4:4 + header_size]
    fields.update(m=m, key_set=key_set, sub_stream=sub_stream, header=header)
    dws = payload_dws(header)
    fields["payload_dws"] = dws
    expected = 4 + header_size + 4 * dws + (MAC_BYTES if m else 0)

    if prefix[0] != PREFIX_TYPE:
        return fields, "prefix type"
    if sub_stream > COMPLETION:
        return fields, "sub-stream"
    if prefix[3] != registers.stream_id:
        return fields, "stream ID"
    if header_class(header) != sub_stream:
        return fields, "sub-stream does not match the header class"
    if header[2] & 0x80:
        return fields, "TD"
    if header_has_data(header) and (header_length(header) == 0 or header_length(header) > MAX_PAYLOAD_DW):
        return fields, "length"
    if not m and (sub_stream != POSTED or not registers.aggregation):
        return fields, "M bit"
    if not registers.slots[slot_number(sub_stream, key_set)].ready:
        return fields, "key set not ready"
    if len(wire) != expected:
        return fields, "DW count"
    fields["ciphertext"] = wire[4 + header_size:4 + header_size + 4 * dws]
    fields["mac"] = wire[4 + header_size + 4 * dws:] if m else b""
    return fields, None


@dataclass
class Outcome:
    index: int
    forwarded: bool
    reason: str
    credit_type: int
    credit_data: int
    fabric: list
    fields: dict = None
    plaintext: bytes = b""


class Engine:
    """Untimed engine. TLPs are taken in arrival order, and every TLP's own
    verdict is taken to be known before a later TLP fails. A TLP that is
    still without a verdict when another fails is dropped by the real
    engine, so a bench that sends a failing TLP right behind others must
    also accept their drop."""

    def __init__(self, registers=None):
        self.registers = registers or Registers()
        self.failed = False
        self.group = []
        self.group_key = None
        self.outcomes = []

    def write(self, address, value):
        if address == 0x02 and value & STATUS_FAIL and self.failed:
            self.failed = False
        self.registers.write(address, value)

    def _fail(self):
        self.failed = True
        self.registers.status |= STATUS_FAIL
        for pending in self.group:
            pending.forwarded = False
            pending.reason = pending.reason or "group failed"
            pending.fabric = []
        self.group = []
        self.group_key = None

    def _outcome(self, index, fields, forwarded, reason, fabric):
        header = fields.get("header", bytes(12))
        outcome = Outcome(index, forwarded, reason, header_class(header), data_credits(header), fabric)
        self.outcomes.append(outcome)
        return outcome

    def receive(self, index, wire):
        fields, reason = parse_tlp(wire, self.registers)
        if self.failed:
            return self._outcome(index, fields, False, "failed state", [])

        # A group that is full without a closing member fails at once,
        # because the link partner may have no credit left to send a ninth.
        in_group = fields.get("sub_stream") == POSTED and bool(self.group)
        if reason is None and in_group and fields["key_set"] != self.group_key:
            reason = "K bit changed inside the group"
        if reason is None and fields.get("sub_stream") == POSTED and not fields["m"]:
            if len(self.group) + 1 >= GROUP_LIMIT:
                reason = "group full without a closing member"
        if reason is not None:
            self._fail()
            return self._outcome(index, fields, False, reason, [])

        slot = self.registers.slots[slot_number(fields["sub_stream"], fields["key_set"])]
        if fields["sub_stream"] == POSTED and (not fields["m"] or in_group):
            outcome = self._outcome(index, fields, False, None, [])
            outcome.fields = fields
            self.group.append(outcome)
            self.group_key = fields["key_set"]
            if not fields["m"]:
                return outcome
            members = self.group
            self.group = []
            self.group_key = None
        else:
            outcome = self._outcome(index, fields, False, None, [])
            outcome.fields = fields
            members = [outcome]

        texts, tag = gcm_invocation(slot.key, slot.iv(),
                                    [(o.fields["header"], o.fields["ciphertext"]) for o in members],
                                    encrypt=False)
        slot.invocation += 1
        if tag[:MAC_BYTES] != fields["mac"]:
            for member in members:
                member.reason = "MAC"
            self.group = members
            self._fail()
            return outcome
        for member, text in zip(members, texts):
            member.forwarded = True
            member.plaintext = text
            member.fabric = fabric_beats(member.fields["header"], text)
        return outcome

    def finish(self):
        """Drop a group that is still open at the end of the run."""
        for pending in self.group:
            pending.reason = "group never closed"
        self.group = []
        return self.outcomes


def run_traffic(tlps, setup, events=None, gap_dws=None, partner_events=None):
    """From TLPs and register writes to link beats and the expected outputs.

    setup is a list of register writes applied to the engine and to the
    link partner before the traffic. events maps a TLP index to writes
    applied to both just before that TLP, and partner_events to the link
    partner only (a partner that loads other keys). Returns the link beats,
    the fabric beats of the forwarded TLPs in order, the credit returns in
    order, the outcome of every TLP and the final STATUS.
    """
    engine = Engine()
    partner = LinkPartner()
    for address, value in setup:
        engine.write(address, value)
        partner.registers.write(address, value)
    events = events or {}
    partner_events = partner_events or {}
    # A group is encrypted only at its closing member, so the partner sends
    # everything before the engine takes the first TLP.
    for index, tlp in enumerate(tlps):
        for address, value in events.get(index, []) + partner_events.get(index, []):
            partner.registers.write(address, value)
        partner.send(tlp)
    for index, tlp in enumerate(tlps):
        for address, value in events.get(index, []):
            engine.write(address, value)
        engine.receive(index, tlp.wire())
    outcomes = sorted(engine.finish(), key=lambda o: o.index)
    fabric = [beat for o in outcomes if o.forwarded for beat in o.fabric]
    credits = [(o.credit_type, o.credit_data) for o in outcomes]
    return {"link": link_beats(tlps, gap_dws), "fabric": fabric, "credits": credits,
            "outcomes": outcomes, "status": engine.registers.read(0x02)}
