# -----------------------------------------------------------------------------
# test_model.py : unit tests of the reference model
# -----------------------------------------------------------------------------

import random
from pathlib import Path

import pytest

import floe_model as model
import make_cases


# -----------------------------------------------------------------------------
# Independent CRC routines
# -----------------------------------------------------------------------------
def crc_by_division(value, width):
    """CRC-32/MPEG-2 of a width-bit message as the remainder of M(x) x^32 mod G(x).

    The initial value of all ones is the same as inverting the first 32 message bits.
    """
    assert width >= 32
    message = value ^ (0xFFFF_FFFF << (width - 32))
    remainder = message << 32
    generator = (1 << 32) | model.CRC_POLY
    for bit in range(width + 31, 31, -1):
        if remainder >> bit & 1:
            remainder ^= generator << (bit - 32)
    return remainder


def crc_by_table(message):
    table = []
    for byte in range(256):
        crc = byte << 24
        for _ in range(8):
            crc = ((crc << 1) ^ model.CRC_POLY if crc & 0x8000_0000 else crc << 1) & 0xFFFF_FFFF
        table.append(crc)
    crc = 0xFFFF_FFFF
    for byte in message:
        crc = ((crc << 8) & 0xFFFF_FFFF) ^ table[(crc >> 24) ^ byte]
    return crc


def random_payload(generator, length):
    return [generator.getrandbits(128) for _ in range(length)]


# -----------------------------------------------------------------------------
# CRC
# -----------------------------------------------------------------------------
def test_catalog_check_value():
    assert model.crc32_mpeg2(b"123456789") == 0x0376_E6E7


def test_table_routine_check_value():
    assert crc_by_table(b"123456789") == 0x0376_E6E7


@pytest.mark.parametrize("width", [32, 96, 128, 256, 512])
def test_update_matches_division(width):
    generator = random.Random(width)
    for _ in range(50):
        value = generator.getrandbits(width)
        assert model.crc_update(model.CRC_INIT, value, width) == crc_by_division(value, width)


def test_byte_stream_matches_table():
    generator = random.Random(7)
    for length in range(1, 40):
        message = bytes(generator.getrandbits(8) for _ in range(length))
        assert model.crc32_mpeg2(message) == crc_by_table(message)


def test_flit_order_is_bit_127_first():
    data = 0x0123_4567_89AB_CDEF_FEDC_BA98_7654_3210
    assert model.crc_update(model.CRC_INIT, data, 128) == crc_by_table(data.to_bytes(16, "big"))


# -----------------------------------------------------------------------------
# Packets
# -----------------------------------------------------------------------------
@pytest.mark.parametrize("length", [1, 2, 4, 6])
def test_sealed_packet_checks_to_zero(length):
    generator = random.Random(length)
    flits = model.make_packet(0x5A3, 7, 2, random_payload(generator, length))
    assert model.packet_residue(flits) == 0
    tail = model.flit_data(flits[-1])
    stream = b"".join(model.flit_data(flit).to_bytes(16, "big") for flit in flits)
    assert crc_by_table(stream[:-4]) == tail & 0xFFFF_FFFF


def test_packet_fields():
    flits = model.make_packet(0xABC, 0x3F, 3, [0] * 4, reserved=[5, 0, 0, 7])
    assert [model.flit_kind(flit) for flit in flits] == [1, 0, 0, 2]
    assert all(model.flit_vc(flit) == 3 for flit in flits)
    assert model.head_dest(flits[0]) == 0xABC
    assert model.head_hop(flits[0]) == 0x3F
    assert flits[0] >> 133 == 5 and flits[3] >> 133 == 7
    assert model.flit_kind(model.make_packet(1, 1, 0, [0])[0]) == model.KIND_HEAD_TAIL


def test_corrupt_packet_fails_check():
    flits = model.make_packet(1, 4, 0, [1, 2, 3, 4], corrupt=9)
    checked, failed = model.ingress(flits)
    assert failed and model.flit_poison(checked[-1]) == 1
    assert checked[:-1] == flits[:-1]


# -----------------------------------------------------------------------------
# Forwarding
# -----------------------------------------------------------------------------
def test_forwarded_packet_checks_to_zero():
    generator = random.Random(11)
    for length in (1, 2, 4, 5):
        flits = model.make_packet(generator.getrandbits(12), 9, 1, random_payload(generator, length))
        hop = flits
        for expected_hop in (8, 7, 6):
            hop = model.egress(hop)
            assert model.head_hop(hop[0]) == expected_hop
            assert model.packet_residue(hop) == 0
            assert hop[1:-1] == flits[1:-1]


def test_zeroed_field_update_is_not_the_crc():
    """A 128-bit update over a zeroed field gives S x^32 mod G, which fails the next hop."""
    generator = random.Random(3)
    flits = model.egress(model.make_packet(0x10, 5, 0, random_payload(generator, 4)))
    crc = model.CRC_INIT
    for flit in flits[:-1]:
        crc = model.crc_update(crc, model.flit_data(flit), 128)
    wrong = model.crc_update(crc, model.flit_data(model.with_crc(flits[-1], 0)), 128)
    assert wrong != flits[-1] & 0xFFFF_FFFF
    assert model.packet_residue(flits[:-1] + [model.with_crc(flits[-1], wrong)]) != 0


def test_poisoned_packet_forwarded_with_good_crc():
    flits = model.make_packet(0x20, 3, 2, [9, 8, 7], corrupt=40)
    cluster = model.Cluster()
    cluster.table[0x20] = model.make_entry(6)
    outcome = cluster.send(1, flits)
    assert outcome.crc_error and outcome.out_port == 6
    assert model.flit_poison(outcome.out_flits[-1]) == 1
    assert model.packet_residue(outcome.out_flits) == 0
    assert cluster.crc_error[1] == 1


def test_hop_zero_is_dropped_at_the_egress_port():
    cluster = model.Cluster()
    cluster.table[0x30] = model.make_entry(4)
    outcome = cluster.send(2, model.make_packet(0x30, 0, 1, [1, 2]))
    assert outcome.dropped == "hop_drop" and cluster.hop_drop == [0, 0, 0, 0, 1, 0, 0, 0]


def test_route_miss_is_counted_at_the_ingress_port():
    cluster = model.Cluster()
    outcome = cluster.send(5, model.make_packet(0x31, 3, 1, [1, 2]))
    assert outcome.dropped == "route_miss" and cluster.route_miss[5] == 1


# -----------------------------------------------------------------------------
# Route table
# -----------------------------------------------------------------------------
def test_fixed_ids_share_bank_zero():
    for ident in (0x000, 0x005, 0x00A, 0x00F, 0x011, 0x014, 0x01B, 0x01E):
        assert model.bank_of(ident) == 0


@pytest.mark.parametrize("stride", [1, 4, 16])
def test_strided_ids_spread_over_banks(stride):
    banks = [model.bank_of(stride * index) for index in range(8)]
    assert all(banks.count(bank) == 2 for bank in range(4))


def test_bank_word_and_slot_cover_every_id_once():
    places = {(model.bank_of(ident), model.word_of(ident), model.slot_of(ident)) for ident in range(4096)}
    assert len(places) == 4096


def test_alternate_only_with_more_credits():
    levels = [[0] * 4 for _ in range(8)]
    entry = model.make_entry(2, 6)
    levels[2][1], levels[6][1] = 3, 3
    assert model.choose_port(entry, levels, 1) == 2
    levels[6][1] = 4
    assert model.choose_port(entry, levels, 1) == 6
    assert model.choose_port(entry, levels, 0) == 2


# -----------------------------------------------------------------------------
# Registers
# -----------------------------------------------------------------------------
def test_table_access_keeps_sixteen_bits():
    cluster = model.Cluster()
    assert cluster.apb_write(0x0010, 0xDEAD_BEEF) == 0
    assert cluster.apb_read(0x0010) == (0xBEEF, 0)
    assert cluster.table[4] == 0xBEEF


def test_counters_load_and_saturate():
    cluster = model.Cluster()
    cluster.table[7] = model.make_entry(1)
    cluster.apb_write(model.CRC_ERROR_BASE + 4 * 3, 0xFFFF_FFFE)
    for _ in range(3):
        cluster.send(3, model.make_packet(7, 2, 0, [1, 2], corrupt=0))
    assert cluster.apb_read(model.CRC_ERROR_BASE + 12) == (0xFFFF_FFFF, 0)


def test_status_and_holes():
    cluster = model.Cluster()
    assert cluster.apb_write(model.STATUS_ADDR, 1) == 1
    assert cluster.apb_read(0x4064) == (0, 1)
    assert cluster.apb_read(0xFFFC) == (0, 1)
    cluster.bist_run()
    assert cluster.apb_read(model.STATUS_ADDR) == (model.STATUS_BIST_DONE, 0)
    assert cluster.mbist_status() == 1


def test_march_c_minus_length():
    assert model.march_operations() == 2560
    assert model.march_operations() < model.MBIST_LIMIT_CYCLES


# -----------------------------------------------------------------------------
# Test vectors of the specification, section 3.4
# -----------------------------------------------------------------------------
PACKET_A = [(0x07, 0x12305A1B_2C3D4E5F_60718293_5976097B)]
PACKET_A_OUT = [(0x07, 0x12304A1B_2C3D4E5F_60718293_7674E2B3)]
PACKET_B = [(0x09, 0x0A503011_22334455_66778899_AABBCCDD), (0x08, 0x01020304_05060708_090A0B0C_0D0E0F10),
            (0x08, 0xF0E0D0C0_B0A09080_70605040_30201000), (0x0A, 0xDEADBEEF_CAFEF00D_01234567_6668F35F)]
PACKET_B_OUT = [(0x09, 0x0A502011_22334455_66778899_AABBCCDD), (0x08, 0x01020304_05060708_090A0B0C_0D0E0F10),
                (0x08, 0xF0E0D0C0_B0A09080_70605040_30201000), (0x0A, 0xDEADBEEF_CAFEF00D_01234567_BC062683)]
PACKET_B_RUNNING = [0x639CE572, 0x0A5E56F2, 0x6D98A965, 0x00000000]


def flits_of(rows):
    return [control << 128 | data for control, data in rows]


def test_vector_packets_check_to_zero():
    assert model.packet_residue(flits_of(PACKET_A)) == 0
    crc = model.CRC_INIT
    for flit, running in zip(flits_of(PACKET_B), PACKET_B_RUNNING):
        crc = model.crc_update(crc, model.flit_data(flit), 128)
        assert crc == running


def test_vector_packets_after_one_egress():
    assert model.egress(flits_of(PACKET_A)) == flits_of(PACKET_A_OUT)
    assert model.egress(flits_of(PACKET_B)) == flits_of(PACKET_B_OUT)
    assert model.head_dest(flits_of(PACKET_B)[0]) == 0x0A5 and model.head_hop(flits_of(PACKET_B)[0]) == 3


def test_vector_packets_built_by_the_model():
    payload = [data for _, data in PACKET_B]
    assert model.make_packet(0x0A5, 3, 2, payload) == flits_of(PACKET_B)
    assert model.make_packet(0x123, 5, 1, [PACKET_A[0][1]]) == flits_of(PACKET_A)


# -----------------------------------------------------------------------------
# Test cases
# -----------------------------------------------------------------------------
CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def test_interleaved_link_keeps_each_vc_in_order():
    case = make_cases.Case("interleave", 7)
    idents = [0x010, 0x020]
    case.write_routes({ident: model.make_entry(3) for ident in idents})
    case.unmapped = [0x7F0]
    packets = make_cases.mixed_packets(case, 1, 40, idents)
    make_cases.send_interleaved(case, 1, packets, gaps=(0, 2))
    for vc, chosen in packets.items():
        sent = [flit for _, port, _, _, flit in case.rx if model.flit_vc(flit) == vc]
        assert sent == [flit for flits in chosen for flit in flits]
    open_packets = set()
    switches = 0
    last = None
    for _, _, _, _, flit in case.rx:
        vc = model.flit_vc(flit)
        assert model.is_head(flit) == (vc not in open_packets)
        open_packets.add(vc)
        if model.is_tail(flit):
            open_packets.discard(vc)
        switches += last is not None and vc != last and bool(open_packets - {vc})
        last = vc
    assert switches > 0


def test_committed_cases_match_the_generator(tmp_path):
    for name in make_cases.RUNS:
        make_cases.RUNS[name]().write_files(tmp_path)
    for path in sorted(CASES.glob("*.hex")):
        assert (tmp_path / path.name).read_text() == path.read_text(), f"{path.name} differs from the generator"
