# ---------------------------------------------------------------------------
# test_wooler_tlb_model.py
# Reference model against hand-worked examples
# ---------------------------------------------------------------------------

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

import wooler_tlb_model as m  # noqa: E402


# ===========================================================================
# Worked examples
# ===========================================================================

# 64 KB compressible page, read access
VA_64K = 0x0_1234_5678_9ABC
REQ_64K = m.Request(va=VA_64K, context=0x2A, client_tag=0x5A5, access=0b001)
PTE_64K = m.Pte(page_size=0, ppn=0x0ABC_DEF0, kind=0x85, perm=0b011, fault=0, offset=0x0100)
ALLOC_64K = m.AllocEntry(base=0x00_1000, enable=1)

# 2 MB compressible page, write access to a read-only page, line wraps
VA_2M = 0x1_0000_00A5_4321
REQ_2M = m.Request(va=VA_2M, context=0x03, client_tag=0xFFF, access=0b010)
PTE_2M = m.Pte(page_size=1, ppn=0x1234_56E0, kind=0x80, perm=0b001, fault=0, offset=0x0040)
ALLOC_2M = m.AllocEntry(base=0xFF_FFF0, enable=1)


def tables():
    page_table = m.PageTable()
    page_table.map_64k(0x2A, VA_64K, 0x0ABC_DEF0, 0x85, 0b011, offset=0x0100)
    page_table.map_2m(0x03, VA_2M, 0x1234_56E0, 0x80, 0b001, offset=0x0040)
    alloc_table = m.AllocTable()
    alloc_table.write(0x2A, ALLOC_64K.word())
    alloc_table.write(0x03, ALLOC_2M.word())
    return page_table, alloc_table


# ===========================================================================
# Word packing
# ===========================================================================

def test_request_word():
    assert REQ_64K.word() == 0x2B4A54_1234_5678_9ABC
    assert m.Request.from_word(0x2B4A54_1234_5678_9ABC) == REQ_64K


def test_walk_request_word():
    assert m.walk_request_word(REQ_64K, walk_id=7) == 0x7254_1234_5678


def test_pte_word():
    assert PTE_64K.word(walk_id=7) == 0x0200_70A2_AF37_BC07
    assert m.Pte.from_word(0x0200_70A2_AF37_BC07) == (7, PTE_64K)


def test_pte_reserved_bits_ignored():
    word = PTE_64K.word(walk_id=7) | (0x5 << 65) | (1 << 127)
    assert m.Pte.from_word(word) == (7, PTE_64K)


def test_reserved_masks():
    assert m.reserved_mask(m.REQUEST_FIELDS, 72) == 0
    assert m.reserved_mask(m.RESPONSE_FIELDS, 96) == 0
    assert m.reserved_mask(m.WALK_FIELDS, 64) == ((1 << 64) - 1) & ~((1 << 49) - 1)
    assert m.reserved_mask(m.ALLOC_FIELDS, 32) == 0x7F00_0000


def test_field_overflow_rejected():
    with pytest.raises(ValueError):
        m.Request(va=1 << 49, context=0, client_tag=0, access=0).word()


# ===========================================================================
# Translation
# ===========================================================================

def test_64k_response():
    page_table, alloc_table = tables()
    response = m.expected_response(page_table, alloc_table, REQ_64K)
    assert response.pa == 0x0ABC_DEF0_9ABC
    assert response.line == 0x00_1100
    assert response.fault == 0
    assert response.word() == 0x5A5_001100_3_85_0ABC_DEF0_9ABC


def test_2m_response_wraps_line_and_faults_on_write():
    page_table, alloc_table = tables()
    response = m.expected_response(page_table, alloc_table, REQ_2M)
    assert response.pa == 0x1234_56E5_4321
    assert response.line == 0x00_0035
    assert response.fault == 1
    assert response.word() == 0xFFF_000035_9_80_9234_56E5_4321


def test_2m_page_covers_other_granules():
    page_table, alloc_table = tables()
    other = m.Request(va=VA_2M ^ (0x1F << 16), context=0x03, client_tag=1, access=0b001)
    response = m.expected_response(page_table, alloc_table, other)
    assert response.pa == 0x1234_56FA_4321
    assert response.line == (0xFF_FFF0 + 0x40 + 0x1A) % (1 << 24)
    assert response.fault == 0


def test_line_zero_for_plain_kind_or_disabled_entry():
    entry = m.AllocEntry(base=0x1000, enable=1)
    plain = m.Pte(page_size=0, ppn=1, kind=0x7F, perm=7, fault=0, offset=5)
    assert m.comptag_line(plain, 0, entry) == 0
    assert m.comptag_line(PTE_64K, 0, m.AllocEntry(base=0x1000, enable=0)) == 0


def test_fault_from_each_requests_access():
    read = m.Request(va=VA_64K, context=0x2A, client_tag=1, access=0b001)
    atomic = m.Request(va=VA_64K, context=0x2A, client_tag=2, access=0b100)
    assert m.respond(read, PTE_64K, ALLOC_64K).fault == 0
    assert m.respond(atomic, PTE_64K, ALLOC_64K).fault == 1


def test_unmapped_page_faults():
    page_table, alloc_table = tables()
    request = m.Request(va=0x10000, context=0x2A, client_tag=3, access=0b001)
    assert m.expected_response(page_table, alloc_table, request).fault == 1


def test_address_map():
    assert REQ_64K.bank == 0
    assert REQ_64K.set_index == 0x1E
    assert REQ_64K.granule == (0x2A, 0x1234_5678)


# ===========================================================================
# Registers
# ===========================================================================

def ready_registers():
    registers = m.Registers()
    registers.core_ready_after_zeroing()
    return registers


def test_id_and_status():
    registers = m.Registers()
    assert registers.read(m.REG_ID) == (m.OKAY, 0x574C_0100)
    assert registers.read(m.REG_STATUS) == (m.OKAY, 0)
    registers.core_ready_after_zeroing()
    assert registers.read(m.REG_STATUS) == (m.OKAY, 1)


def test_core_registers_error_before_core_ready():
    registers = m.Registers()
    assert registers.read(m.REG_DROPPED)[0] == m.ERROR
    assert registers.write(m.REG_CMD, m.CMD_INVALIDATE_ALL) == m.ERROR
    assert registers.started == []
    assert registers.write(m.REG_CMD_CTX, 0x12) == m.OKAY


def test_bad_transfers_error_and_change_nothing():
    registers = ready_registers()
    assert registers.write(m.REG_CMD_CTX, 0x12, size=1) == m.ERROR
    assert registers.write(m.REG_CMD_CTX + 1, 0x12) == m.ERROR
    assert registers.write(m.REG_ID, 0) == m.ERROR
    assert registers.write(m.REG_STATUS, 0) == m.ERROR
    assert registers.write(m.REG_DROPPED, 0) == m.ERROR
    assert registers.write(0x020, 0) == m.ERROR
    assert registers.read(m.REG_CMD)[0] == m.ERROR
    assert registers.read(m.REG_CMD_CTX) == (m.OKAY, 0)


def test_argument_registers_keep_defined_bits():
    registers = ready_registers()
    registers.write(m.REG_CMD_CTX, 0xFFFF_FFFF)
    registers.write(m.REG_CMD_VA_HI, 0xFFFF_FFFF)
    registers.write(m.REG_ALLOC_DATA, 0xFFFF_FFFF)
    assert registers.read(m.REG_CMD_CTX) == (m.OKAY, 0xFF)
    assert registers.read(m.REG_CMD_VA_HI) == (m.OKAY, 0x1)
    assert registers.read(m.REG_ALLOC_DATA) == (m.OKAY, 0x80FF_FFFF)


def test_command_busy_and_second_write_errors():
    registers = ready_registers()
    registers.write(m.REG_CMD_CTX, 0x03)
    registers.write(m.REG_CMD_VA_LO, (VA_2M >> 16) & 0xFFFF_FFFF)
    registers.write(m.REG_CMD_VA_HI, VA_2M >> 48)
    assert registers.write(m.REG_CMD, m.CMD_INVALIDATE_PAGE) == m.OKAY
    assert registers.read(m.REG_STATUS) == (m.OKAY, 0b11)
    assert registers.write(m.REG_CMD, m.CMD_INVALIDATE_ALL) == m.ERROR
    assert len(registers.started) == 1
    assert registers.started[0].va == VA_2M & ~0xFFFF
    registers.complete()
    assert registers.read(m.REG_STATUS) == (m.OKAY, 0b01)


@pytest.mark.parametrize("code", [0, 5, 6, 7])
def test_reserved_opcodes_start_nothing(code):
    registers = ready_registers()
    assert registers.write(m.REG_CMD, code) == m.OKAY
    assert registers.started == []
    assert not registers.busy


def test_dropped_count_wraps():
    registers = ready_registers()
    for _ in range(257):
        registers.drop_pte()
    assert registers.read(m.REG_DROPPED) == (m.OKAY, 1)


def test_resets():
    registers = ready_registers()
    registers.write(m.REG_CMD_CTX, 0x44)
    registers.write(m.REG_CMD, m.CMD_INVALIDATE_CONTEXT)
    registers.core_reset()
    assert registers.read(m.REG_STATUS) == (m.OKAY, 0)
    assert registers.read(m.REG_CMD_CTX) == (m.OKAY, 0x44)
    registers.core_ready_after_zeroing()
    registers.fabric_reset()
    assert registers.read(m.REG_CMD_CTX) == (m.OKAY, 0)
    assert registers.read(m.REG_ID) == (m.OKAY, 0x574C_0100)


# ===========================================================================
# Collisions and order
# ===========================================================================

def test_invalidate_page_names():
    command = m.Command(m.CMD_INVALIDATE_PAGE, 0x03, VA_2M & ~0xFFFF, 0)
    assert command.names_entry(0x03, VA_2M ^ (0x1F << 16), m.PAGE_2M)
    assert not command.names_entry(0x04, VA_2M, m.PAGE_2M)
    same_set_other_context = VA_2M ^ (1 << 30)
    assert command.names_entry(0x09, same_set_other_context, m.PAGE_64K)
    assert not command.names_entry(0x03, VA_2M ^ (1 << 16), m.PAGE_64K)


def test_request_meeting_invalidate():
    old_table, alloc_table = tables()
    new_table = m.PageTable()
    new_table.map_64k(0x2A, VA_64K, 0x0000_0001, 0x85, 0b011, offset=0x0100)
    before = m.allowed_after_invalidate(REQ_64K, old_table, new_table, alloc_table, False)
    after = m.allowed_after_invalidate(REQ_64K, old_table, new_table, alloc_table, True)
    assert len(before) == 2
    assert after == {m.expected_response(new_table, alloc_table, REQ_64K)}
    assert m.Response.from_word(0x5A5_001100_3_85_0ABC_DEF0_9ABC) in before
    assert m.Response.from_word(0x5A5_001100_3_85_0ABC_DEF0_9ABC) not in after


def test_request_meeting_allocator_write():
    page_table, old_alloc = tables()
    new_alloc = m.AllocTable()
    new_alloc.write(0x2A, m.AllocEntry(base=0x20_0000, enable=1).word())
    allowed = m.allowed_around_allocator_write(REQ_64K, page_table, old_alloc, new_alloc, False)
    assert {response.line for response in allowed} == {0x00_1100, 0x20_0100}
    mixed = m.Response.from_word(0x5A5_001100_3_85_0ABC_DEF0_9ABC)
    assert mixed in allowed
    assert mixed not in m.allowed_around_allocator_write(REQ_64K, page_table, old_alloc, new_alloc, True)


def test_refill_replacing_hit_entry():
    page_table, alloc_table = tables()
    old_pte = m.Pte(page_size=0, ppn=0x7777, kind=0, perm=7, fault=0, offset=0)
    allowed = m.allowed_when_refill_replaces_hit(REQ_64K, page_table, alloc_table, old_pte)
    assert m.expected_response(page_table, alloc_table, REQ_64K) in allowed
    assert len(allowed) == 2


def test_step_and_refill_on_one_entry_leave_it_invalid():
    assert m.entry_after_step_and_refill(step_clears=True, refill_writes=True) is False
    assert m.entry_after_step_and_refill(step_clears=False, refill_writes=True) is True


def test_one_walk_per_granule_unless_poisoned():
    assert m.walks_allowed([False])
    assert m.walks_allowed([True, False])
    assert not m.walks_allowed([False, False])


def test_port_order_and_reply_bound():
    assert m.port_order_allowed({10: [3], 11: [1]})
    assert not m.port_order_allowed({10: [3, 1]})
    assert m.reply_deadline(100, older_replies=2) == 140
