import random
import subprocess
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import tru_model as tm
from tru_model import run_scenario

MODEL_DIR = Path(__file__).resolve().parent


def scenario(*lines):
    return run_scenario("\n".join(lines))


def line_of(outcome, name):
    return next(line for line in outcome.lines if line["name"] == name)


def link_entry(outcome, name):
    for entries in outcome.link.values():
        for entry in entries:
            if entry["name"] == name:
                return entry
    return None


def read_value(outcome, register):
    address = tm.REGISTERS[register]
    return [(read["value"], read["response"]) for read in outcome.register_reads
            if read["address"] & 0xFFC == address]


# BASIC TRAFFIC
def test_reads_return_their_own_data_requester_and_both_halves():
    outcome = scenario(
        "link up", "credit ordered 2", "credit other 1",
        "req A ordered 0x111 0x1000", "req B other 0x222 0x2000",
        "beat B 1 0xB1", "beat A 0 0xA0", "beat B 0 0xB0", "beat A 1 0xA1",
        "rdata_credit 4")
    assert {line["name"]: (line["requester"], line["halves"]) for line in outcome.lines} == {
        "A": (0x111, {0: 0xA0, 1: 0xA1}), "B": (0x222, {0: 0xB0, 1: 0xB1})}
    assert outcome.registers["LINES_RELEASED"] == 2
    assert outcome.error_names() == []


def test_initial_fabric_credits_are_granted_only_when_the_link_is_active():
    idle = scenario("settle")
    assert idle.request_credits == [0, 0, 0] and idle.response_credits == 0
    assert idle.snoop_credits_granted == 0
    active = scenario("link up")
    assert active.request_credits == [32, 64, 32]
    assert active.response_credits == 64
    assert active.snoop_credits_granted == 16 and active.grant_slots == [16]
    assert active.registers["STATUS"] == 0b01


def test_link_stays_down_while_link_enable_is_clear():
    outcome = scenario("write CTRL 0xE", "link up", "read STATUS")
    assert outcome.request_credits == [0, 0, 0]
    assert read_value(outcome, "STATUS") == [(0, tm.OKAY)]


# ORDERED AND UNORDERED RELEASE
def test_ordered_lines_leave_in_request_order_whatever_order_they_complete():
    outcome = scenario(
        "link up", "credit ordered 4", "rdata_credit 16",
        "req O1 ordered 1 0x100", "req O2 ordered 2 0x200", "req O3 ordered 3 0x300",
        "req O4 ordered 4 0x400",
        "beat O4 0 4", "beat O4 1 4", "beat O3 0 3", "beat O3 1 3",
        "beat O2 1 2", "beat O2 0 2", "beat O1 0 1", "beat O1 1 1")
    assert outcome.line_order(ordered=True) == ["O1", "O2", "O3", "O4"]
    assert all(line_of(outcome, name)["cycle"] > line_of(outcome, "O1")["cycle"] for name in ("O2", "O3", "O4"))


def test_incomplete_ordered_head_lets_unordered_lines_go():
    outcome = scenario(
        "link up", "credit ordered 2", "credit other 2", "rdata_credit 16",
        "req O1 ordered 1 0x100", "req O2 ordered 2 0x200", "req U other 3 0x300",
        "beat O2 0 2", "beat O2 1 2", "beat U 0 3", "beat U 1 3")
    assert outcome.line_order() == ["U"]
    assert [entry["name"] for entry in outcome.pending["unreleased"]] == ["O1", "O2"]


def test_unordered_lines_take_the_banks_in_turn():
    names = [f"U{index}" for index in range(8)]
    steps = ["link up", "credit other 8"]
    steps += [f"req {name} other {index} 0x{index + 1:x}00" for index, name in enumerate(names)]
    for name in reversed(names):
        steps += [f"beat {name} 0 1", f"beat {name} 1 2"]
    steps.append("rdata_credit 16")
    outcome = scenario(*steps)
    banks = [line["tag"] >> 6 for line in outcome.lines]
    assert len(banks) == 8
    assert all(banks[index + 1] == (banks[index] + 1) % 4 for index in range(7))


def test_one_line_starts_every_two_cycles_and_takes_two_credits():
    steps = ["link up", "credit other 6"]
    steps += [f"req U{index} other {index} 0x{index + 1:x}0" for index in range(6)]
    steps += [f"beat U{index} {half} 7" for index in range(6) for half in (0, 1)]
    steps.append("rdata_credit 7")
    outcome = scenario(*steps)
    assert len(outcome.lines) == 3
    starts = [line["cycle"] for line in outcome.lines]
    assert all(later - earlier >= 2 for earlier, later in zip(starts, starts[1:]))
    assert all(line["last_cycle"] == line["cycle"] + 1 for line in outcome.lines)


# WRITEBACK ORDER
def test_read_never_passes_an_older_writeback_to_its_line():
    outcome = scenario(
        "link up", "credit other 2", "credit snoop_response 1",
        "req W writeback 9 0x4000", "req R other 5 0x4000", "req Q other 6 0x5000",
        "srsp S 1 0x21 0x4000",
        "read STATUS",
        "credit writeback 1")
    assert outcome.link_names(tm.KIND_WRITEBACK) == ["W"]
    assert outcome.link_names(tm.KIND_OTHER) == ["R", "Q"]
    assert link_entry(outcome, "R")["cycle"] > link_entry(outcome, "W")["cycle"]
    assert link_entry(outcome, "S")["cycle"] > link_entry(outcome, "W")["cycle"]
    assert link_entry(outcome, "Q")["cycle"] > link_entry(outcome, "W")["cycle"]
    assert ("R", "W") in outcome.link_after and ("S", "W") in outcome.link_after


def test_younger_unsent_writeback_never_holds_a_queued_read():
    outcome = scenario(
        "link up",
        "req R other 5 0x4000",
        "srsp S 1 0x21 0x4000",
        "req W writeback 9 0x4000",
        "credit other 1",
        "credit snoop_response 1",
        "read STATUS",
        "credit writeback 1")
    assert outcome.link_names(tm.KIND_OTHER) == ["R"]
    assert link_entry(outcome, "R")["cycle"] < link_entry(outcome, "W")["cycle"]
    assert link_entry(outcome, "S")["cycle"] < link_entry(outcome, "W")["cycle"]


def test_writeback_and_later_read_to_its_line_never_share_a_flit():
    outcome = scenario(
        "link up", "credit other 1",
        "req W writeback 9 0x4000", "req R other 5 0x4000",
        "& credit writeback 1")
    assert outcome.flits >= 2
    assert link_entry(outcome, "R")["cycle"] > link_entry(outcome, "W")["cycle"]


def test_completion_frees_the_writeback_entry_and_returns_its_fabric_credit():
    outcome = scenario(
        "link up", "credit writeback 1",
        "req W writeback 9 0x4000", "complete W", "complete @3")
    assert outcome.request_credits[tm.WRITEBACK] == 33
    assert outcome.rejected_completions == [3]
    assert outcome.error_names() == ["COMPLETION"]
    assert outcome.pending["writebacks_in_table"] == []


def test_completion_of_an_unsent_writeback_is_an_error():
    outcome = scenario("link up", "req W writeback 9 0x4000", "complete @0")
    assert outcome.rejected_completions == [0]
    assert outcome.pending["writebacks_in_table"] == ["W"]
    assert outcome.request_credits[tm.WRITEBACK] == 32


# TAGS
def test_all_new_tags_come_from_the_one_bank_that_releases():
    steps = ["write TAG_LIMIT 2", "link up", "credit other 7", "credit other 7", "credit other 2",
             "rdata_credit 31"]
    steps += [f"req H{index} other 0x{index:x} 0x{index + 1:x}000" for index in range(8)]
    steps += ["beat @0x80 0 0x80", "beat @0x80 1 0x81", "beat @0x81 0 0x82", "beat @0x81 1 0x83"]
    for index in range(8):
        name = f"N{index}"
        steps += [f"& req {name} other 0x{0x100 + index:x} 0x{index + 1:x}0",
                  f"& beat {name} 0 0x{index:x}00", f"& beat {name} 1 0x{index:x}01"]
    outcome = scenario(*steps)
    new_reads = [entry for entry in outcome.link[tm.KIND_OTHER] if entry["name"].startswith("N")]
    assert [entry["tag"] >> 6 for entry in new_reads] == [2] * 8
    assert all(entry["bank_mask"] == 0b0100 for entry in new_reads)
    for index in range(8):
        line = line_of(outcome, f"N{index}")
        assert line["requester"] == 0x100 + index
        assert line["halves"] == {0: index << 8, 1: index << 8 | 1}
    assert outcome.registers["LINES_RELEASED"] == 10
    assert sorted(entry["name"] for entry in outcome.pending["unreleased"]) == [
        "H0", "H1", "H3", "H4", "H5", "H7"]


def test_tag_limit_restricts_indices_and_a_freed_tag_is_reused_within_six_cycles():
    steps = ["write TAG_LIMIT 1", "link up", "credit other 5", "rdata_credit 2"]
    steps += [f"req R{index} other {index} 0x{index + 1:x}00" for index in range(5)]
    steps += ["beat R2 0 1", "beat R2 1 2"]
    outcome = scenario(*steps)
    tags = {entry["name"]: entry["tag"] for entry in outcome.link[tm.KIND_OTHER]}
    assert sorted(tags[name] for name in ("R0", "R1", "R2", "R3")) == [0x00, 0x40, 0x80, 0xC0]
    assert tags["R4"] == tags["R2"]
    assert link_entry(outcome, "R4")["tag_fixed"]
    gap = link_entry(outcome, "R4")["cycle"] - line_of(outcome, "R2")["last_cycle"]
    assert tm.TAG_RETURN_CYCLES <= gap <= 6


def test_tag_limit_zero_leaves_no_tags_so_reads_wait():
    outcome = scenario("write TAG_LIMIT 0", "link up", "credit other 1", "req R other 1 0x100")
    assert outcome.link[tm.KIND_OTHER] == []
    assert outcome.pending["queued"]["other"] == ["R"]


def test_at_most_one_allocation_per_bank_every_two_cycles():
    steps = ["link up"]
    steps += [f"req O{index} ordered {index} 0x{index + 1:x}0" for index in range(30)]
    steps += [f"req U{index} other {index} 0x{index + 1:x}00" for index in range(30)]
    steps += ["credit ordered 30", "& credit other 30"]
    outcome = scenario(*steps)
    reads = outcome.link[tm.KIND_ORDERED] + outcome.link[tm.KIND_OTHER]
    assert len(reads) == 60
    cycles_by_bank = {}
    for entry in reads:
        cycles_by_bank.setdefault(entry["tag"] >> 6, []).append(entry["allocated"])
    for cycles in cycles_by_bank.values():
        cycles.sort()
        assert all(later - earlier >= 2 for earlier, later in zip(cycles, cycles[1:]))
    assert len(set(entry["tag"] for entry in reads)) == 60


# DESIGN REVIEW CASES
def test_dr01_writebacks_and_snoop_responses_flow_while_reads_wait_for_tags():
    outcome = scenario(
        "write TAG_LIMIT 1", "link up", "credit other 5", "credit writeback 2",
        "credit snoop_response 1",
        *[f"req R{index} other {index} 0x{index + 1:x}00" for index in range(5)],
        "req W1 writeback 1 0x9000", "req W2 writeback 2 0xA000", "srsp S 0 0x5 0x9000")
    assert outcome.link_names(tm.KIND_OTHER) == ["R0", "R1", "R2", "R3"]
    assert outcome.pending["queued"]["other"] == ["R4"]
    assert outcome.link_names(tm.KIND_WRITEBACK) == ["W1", "W2"]
    assert outcome.link_names(tm.KIND_SNOOP_RESPONSE) == ["S"]


def test_dr01_full_order_queue_does_not_block_other_reads():
    steps = ["link up", "credit ordered 32"]
    steps += [f"req O{index} ordered {index} 0x{index + 1:x}0" for index in range(65)]
    steps += ["credit ordered 32", "credit ordered 1", "credit other 2", "rdata_credit 4",
              "req U0 other 1 0x7000", "req U1 other 2 0x8000",
              "beat U0 0 1", "beat U0 1 2", "beat U1 0 3", "beat U1 1 4"]
    outcome = scenario(*steps)
    assert len(outcome.link[tm.KIND_ORDERED]) == 64
    assert outcome.pending["queued"]["ordered"] == ["O64"]
    assert sorted(outcome.line_order()) == ["U0", "U1"]
    assert outcome.remote_credits[tm.ORDERED] == 1


def test_dr02_writeback_pool_of_32_holds_the_33rd_at_the_mesh():
    steps = ["link up"] + [f"req W{index} writeback {index} 0x{index + 1:x}000" for index in range(33)]
    steps += ["read STATUS", "credit writeback 3", "complete W0"]
    outcome = scenario(*steps)
    assert outcome.request_credits[tm.WRITEBACK] == 33
    assert outcome.link_names(tm.KIND_WRITEBACK) == ["W0", "W1", "W2"]
    assert outcome.pending["mesh"] == []
    assert "W32" in outcome.pending["writebacks_in_table"]
    assert len(outcome.pending["writebacks_in_table"]) == 32
    assert outcome.error_names() == []


def test_dr02_writeback_without_credit_is_dropped_and_no_response_passes_a_matching_writeback():
    steps = ["link up"] + [f"req W{index} writeback {index} 0x{index + 1:x}000" for index in range(32)]
    steps += ["req! X writeback 99 0x99000", "credit snoop_response 1", "srsp S 0 1 0x5000",
              "read ERRORS", "credit writeback 7"]
    outcome = scenario(*steps)
    assert outcome.dropped_requests == ["X"]
    assert read_value(outcome, "ERRORS") == [(1 << tm.ERROR_BITS["FAB_REQ"], tm.OKAY)]
    assert link_entry(outcome, "S")["cycle"] > link_entry(outcome, "W4")["cycle"]
    assert ("S", "W4") in outcome.link_after


def test_dr03_credit_returns_beside_beats_are_counted():
    outcome = scenario(
        "link up", "credit other 1", "rdata_credit 4",
        "req A other 1 0x100", "req B other 2 0x200",
        "beat A 0 1", "& credit other 1", "& beat A 1 2", "& beat B 0 3", "& beat B 1 4")
    assert outcome.line_order() == ["A", "B"]
    assert outcome.remote_credits[tm.OTHER] == 0
    assert outcome.error_names() == []


def test_dr04_beats_during_a_release_never_change_the_released_data():
    outcome = scenario(
        "link up", "credit other 1",
        "req A other 1 0x100", "beat A 0 0x10", "beat A 1 0x11",
        "rdata_credit 2", "& beat A 0 0xBAD", "& beat A 1 0xBAD")
    assert line_of(outcome, "A")["halves"] == {0: 0x10, 1: 0x11}
    assert outcome.registers["DROP_DUPLICATE"] + outcome.registers["DROP_UNALLOCATED"] == 2


def test_dr05_notices_into_a_releasing_bank_keep_every_requester():
    steps = ["write TAG_LIMIT 1", "link up", "credit other 7", "credit other 4", "rdata_credit 31"]
    steps += [f"req H{index} other {index} 0x{index + 1:x}000" for index in range(4)]
    steps += ["beat @0x40 0 1", "beat @0x40 1 2"]
    for index in range(6):
        steps += [f"& req N{index} other 0x{0x300 + index:x} 0x{index + 1:x}0",
                  f"& beat N{index} 0 {index}", f"& beat N{index} 1 {index}"]
    outcome = scenario(*steps)
    for index in range(6):
        assert link_entry(outcome, f"N{index}")["tag"] == 0x40
        assert line_of(outcome, f"N{index}")["requester"] == 0x300 + index


def test_dr06_snoop_to_a_completed_unreleased_line_follows_it_and_snoops_keep_their_order():
    outcome = scenario(
        "link up", "credit other 1", "req A other 7 0x1234",
        "beat A 0 1", "beat A 1 2",
        "snoop S1 1 0x31 0x1234 ; S2 2 0x32 0x0777",
        "out_credit 4",
        "read STATUS",
        "rdata_credit 2")
    assert [entry["name"] for entry in outcome.fab_out] == ["S1", "S2"]
    assert outcome.snoop("S1")["must_follow"] == ["A"]
    assert outcome.snoop("S2")["must_follow"] == []
    assert outcome.snoop("S1")["cycle"] > line_of(outcome, "A")["last_cycle"]
    assert outcome.snoop("S1")["header"] == 1 << 62 | 0x31 << 36 | 0x1234


def test_dr06_snoop_is_held_while_its_line_waits_for_fabric_credits():
    outcome = scenario(
        "link up", "credit other 1", "req A other 7 0x1234",
        "beat A 0 1", "beat A 1 2", "snoop S 0 0x31 0x1234", "out_credit 4")
    assert outcome.fab_out == []
    assert outcome.pending["held_snoops"] == ["S"]


def test_dr07_stalls_change_no_header_stream():
    body = ["link up", "credit ordered 8", "credit other 8", "credit writeback 4",
            "credit snoop_response 4"]
    body += [f"& req O{index} ordered {index} 0x{index + 1:x}0" for index in range(8)]
    body += [f"& req U{index} other {index} 0x{index + 1:x}00" for index in range(8)]
    body += [f"& req W{index} writeback {index} 0x{index + 1:x}0" for index in range(4)]
    body += [f"& srsp S{index} 1 {index} 0x{index + 1:x}0" for index in range(4)]
    smooth = scenario(*body)
    stalled = scenario("trdy 0x96E1B2C5", *body)
    for kind in smooth.link:
        assert stalled.link_names(kind) == smooth.link_names(kind)
        assert [entry["slot"] & ~(0xFF << 34) for entry in stalled.link[kind]] == [
            entry["slot"] & ~(0xFF << 34) for entry in smooth.link[kind]]
    assert len(smooth.link_names(tm.KIND_WRITEBACK)) == 4
    assert ("S0", "W0") in smooth.link_after and ("S0", "W0") in stalled.link_after
    assert stalled.cycles > smooth.cycles


def test_dr08_core_reset_in_mid_traffic_drops_tags_credits_and_counts():
    outcome = scenario(
        "write TAG_LIMIT 8", "link up", "credit other 2", "rdata_credit 4",
        "req A other 1 0x100", "req B other 2 0x200", "beat A 0 1", "beat A 1 1",
        "req! X 3 0 0", "beat @0x3f 0 0",
        "reset core",
        "read ERRORS", "read STATUS", "read DROP_UNALLOCATED", "read TAG_LIMIT",
        "beat @0x40 0 1",
        "link up",
        "beat B 0 5",
        "credit other 1", "req C other 3 0x300", "beat C 0 1", "beat C 1 2", "rdata_credit 2")
    assert read_value(outcome, "ERRORS") == [(0, tm.OKAY)]
    assert read_value(outcome, "STATUS") == [(0, tm.OKAY)]
    assert read_value(outcome, "DROP_UNALLOCATED") == [(0, tm.OKAY)]
    assert read_value(outcome, "TAG_LIMIT") == [(8, tm.OKAY)]
    assert outcome.registers["DROP_LINK_DOWN"] == 1
    assert outcome.registers["DROP_UNALLOCATED"] == 1
    assert outcome.request_credits == [64, 131, 64]
    assert outcome.response_credits == 128
    assert outcome.snoop_credits_granted == 32
    assert outcome.line_order() == ["A", "C"]
    assert outcome.registers["LINES_RELEASED"] == 1


def test_dr09_configuration_reset_alone_leaves_the_core_copies():
    outcome = scenario(
        "write CREDIT_LIMIT_OTHER 8", "write TAG_LIMIT 2", "link up", "credit other 7",
        "reset cfg",
        "read CREDIT_LIMIT_OTHER", "read TAG_LIMIT",
        "credit other 2",
        *[f"req R{index} other {index} 0x{index + 1:x}0" for index in range(9)])
    assert read_value(outcome, "CREDIT_LIMIT_OTHER") == [(32, tm.OKAY)]
    assert read_value(outcome, "TAG_LIMIT") == [(tm.TAGS_PER_BANK, tm.OKAY)]
    assert outcome.error_names() == ["REMOTE_CREDIT"]
    assert outcome.link_names(tm.KIND_OTHER) == [f"R{index}" for index in range(8)]
    assert outcome.pending["queued"]["other"] == ["R8"]
    assert sorted(entry["tag"] & 0x3F for entry in outcome.link[tm.KIND_OTHER]) == [0] * 4 + [1] * 4


def test_dr11_freed_tag_is_allocatable_at_most_six_cycles_after_the_last_beat():
    steps = ["write TAG_LIMIT 1", "link up", "credit ordered 5", "rdata_credit 2"]
    steps += [f"req R{index} ordered {index} 0x{index + 1:x}0" for index in range(5)]
    steps += ["beat R0 0 1", "beat R0 1 2"]
    outcome = scenario(*steps)
    assert link_entry(outcome, "R4")["tag"] == link_entry(outcome, "R0")["tag"]
    assert link_entry(outcome, "R4")["cycle"] - line_of(outcome, "R0")["last_cycle"] <= 6


def test_dr13_snoop_right_behind_the_completing_beat_follows_the_line():
    outcome = scenario(
        "link up", "credit other 1", "out_credit 2", "rdata_credit 2",
        "req A other 7 0x1234", "beat A 0 1", "beat A 1 2", "& snoop S 0 0x31 0x1234")
    assert outcome.snoop("S")["must_follow"] == ["A"]
    assert outcome.snoop("S")["cycle"] > line_of(outcome, "A")["last_cycle"]


def test_dr13_snoop_during_the_release_follows_the_line():
    outcome = scenario(
        "link up", "credit other 1", "out_credit 2",
        "req A other 7 0x1234", "beat A 0 1", "beat A 1 2",
        "rdata_credit 2", "& settle", "& snoop S 0 0x31 0x1234")
    line = line_of(outcome, "A")
    snoop = outcome.snoop("S")
    assert snoop["must_follow"] == ["A"]
    assert snoop["cycle"] > line["last_cycle"]


# SNOOPS
def test_snoop_matching_lines_in_two_banks_is_forwarded_once_after_both():
    outcome = scenario(
        "link up", "credit other 2", "out_credit 4",
        "req A other 1 0x10234", "req B other 2 0x20234",
        "beat A 0 1", "beat A 1 2", "beat B 0 3", "beat B 1 4",
        "snoop S 3 0x44 0x30234",
        "rdata_credit 2", "read STATUS", "rdata_credit 2")
    assert link_entry(outcome, "A")["tag"] >> 6 != link_entry(outcome, "B")["tag"] >> 6
    assert [entry["name"] for entry in outcome.fab_out] == ["S"]
    assert sorted(outcome.snoop("S")["must_follow"]) == ["A", "B"]
    assert outcome.snoop("S")["cycle"] > max(line_of(outcome, name)["last_cycle"] for name in "AB")
    assert outcome.snoop_credits_granted == 17


def test_ordered_read_behind_an_alias_with_a_snoop_deadlocks_outside_the_contract():
    outcome = scenario(
        "link up", "credit ordered 2", "out_credit 4",
        "req B ordered 1 0x7000", "req A ordered 2 0x1234",
        "beat A 0 1", "beat A 1 2",
        "snoop S 0 0x50 0x5234", "rdata_credit 8",
        "await snoop S",
        "beat B 0 3", "beat B 1 4")
    assert outcome.fab_out == []
    assert outcome.deadlocks and "snoop S never came" in outcome.deadlocks[0]
    assert outcome.pending["held_snoops"] == ["S"]
    assert outcome.pending["unreleased"] == [{"name": "B", "complete": False}, {"name": "A", "complete": True}]


def test_same_alias_behind_an_unordered_read_clears_without_the_snoop_response():
    outcome = scenario(
        "link up", "credit ordered 1", "credit other 1", "out_credit 4",
        "req B ordered 1 0x7000", "req A other 2 0x1234",
        "beat A 0 1", "beat A 1 2",
        "snoop S 0 0x50 0x5234", "rdata_credit 8",
        "await snoop S",
        "beat B 0 3", "beat B 1 4")
    assert outcome.deadlocks == []
    assert outcome.snoop("S")["must_follow"] == ["A"]
    assert outcome.line_order() == ["A", "B"]


def test_snoop_queue_overflow_and_snoop_credit_return():
    snoops = [f"snoop N{index} 0 {index} 0x{index:x}0" for index in range(17)]
    outcome = scenario("link up", *snoops, "read ERRORS", "out_credit 20")
    assert outcome.dropped_snoops == ["N16"]
    assert outcome.snoops_without_credit == ["N16"]
    assert [entry["name"] for entry in outcome.fab_out] == [f"N{index}" for index in range(16)]
    assert read_value(outcome, "ERRORS") == [(1 << tm.ERROR_BITS["SNOOP_OVERFLOW"], tm.OKAY)]
    assert outcome.snoop_credits_granted == 32


def test_header_slots_of_other_kinds_are_dropped_as_bad_headers():
    slot = tm.snoop_slot(1, 5, 0x100)
    outcome = scenario("link up", "out_credit 1", f"flit 0x{1 << 61:x} 0 0x{slot:x} 0x{5 << 61:x}")
    assert outcome.dropped_slots == 2
    assert len(outcome.fab_out) == 1 and outcome.fab_out[0]["header"] == 1 << 62 | 5 << 36 | 0x100
    assert outcome.error_names() == ["BAD_HEADER"]


# LINK STATE
def test_link_drop_without_core_reset_sets_the_error_and_stops_transfers():
    outcome = scenario(
        "link up", "credit other 2", "out_credit 2",
        "req A other 1 0x100", "beat A 0 1", "beat A 1 2",
        "link down",
        "rdata_credit 4", "credit other 1", "req B other 2 0x200",
        "beat @0x00 0 1", "snoop S 0 1 0x999", "complete @0",
        "link up", "read STATUS")
    assert outcome.error_names() == ["LINK_DROP"]
    assert read_value(outcome, "STATUS") == [(0b10, tm.OKAY)]
    assert outcome.lines == [] and outcome.fab_out == []
    assert outcome.link_names(tm.KIND_OTHER) == ["A"]
    assert outcome.pending["queued"]["other"] == ["B"]
    assert outcome.registers["DROP_LINK_DOWN"] == 2
    assert outcome.request_credits[tm.OTHER] == 65
    assert outcome.remote_credits[tm.OTHER] == 1


def test_core_reset_after_a_link_drop_brings_the_link_back():
    outcome = scenario("link up", "link down", "reset core", "link up", "read STATUS", "read ERRORS")
    assert read_value(outcome, "STATUS") == [(0b01, tm.OKAY)]
    assert read_value(outcome, "ERRORS") == [(0, tm.OKAY)]


def test_flits_before_the_link_is_active_are_counted_not_taken():
    outcome = scenario("beat @0x00 0 1", f"flit 0x{tm.snoop_slot(0, 1, 2):x}", "credit other 3", "link up")
    assert outcome.registers["DROP_LINK_DOWN"] == 2
    assert outcome.registers["DROP_UNALLOCATED"] == 0
    assert outcome.remote_credits == [0, 0, 0, 0]


def test_settings_change_nothing_while_the_link_is_active():
    outcome = scenario(
        "link up", "write CTRL 0x1", "write TAG_LIMIT 0", "credit ordered 1",
        "req A ordered 1 0x100")
    assert outcome.link_names(tm.KIND_ORDERED) == ["A"]


def test_disabled_class_stays_queued_while_others_go():
    outcome = scenario(
        "write CTRL 0xD", "link up", "credit ordered 1", "credit other 1",
        "req A ordered 1 0x100", "req B other 2 0x200")
    assert outcome.link_names(tm.KIND_ORDERED) == []
    assert outcome.link_names(tm.KIND_OTHER) == ["B"]
    assert outcome.pending["queued"]["ordered"] == ["A"]


# DROPS, ERRORS AND CREDITS
def test_beat_drops_are_counted_by_cause_and_never_replace_data():
    outcome = scenario(
        "write TAG_LIMIT 4", "link up", "credit other 1", "req A other 1 0x100",
        "beat A 0 0x10", "beat A 0 0x20", "beat A 0 0x30",
        "beat @0x05 0 1", "beat @0x7f 1 1",
        "beat A 1 0x11", "rdata_credit 2")
    assert line_of(outcome, "A")["halves"] == {0: 0x10, 1: 0x11}
    assert outcome.registers["DROP_DUPLICATE"] == 2
    assert outcome.registers["DROP_UNALLOCATED"] == 2


def test_drop_counters_saturate():
    unit = tm.Unit()
    unit.status_input = 1
    unit.tick()
    unit.tick()
    for _ in range(tm.COUNTER_MAX + 5):
        unit.receive_beat(0x3F, 0, 0)
    assert unit.register_value(tm.REGISTERS["DROP_UNALLOCATED"]) == 0xFFFF


def test_fabric_request_errors():
    outcome = scenario(
        "link up", "req! X 3 1 0x100",
        *[f"req! O{index} ordered {index} 0x{index:x}0" for index in range(33)],
        *[f"srsp! S{index} 0 {index} 0x{index:x}0" for index in range(65)])
    assert outcome.dropped_requests == ["X", "O32", "S64"]
    assert outcome.error_names() == ["FAB_REQ", "FAB_SRSP"]


def test_fabric_credit_grants_beyond_31_are_ignored():
    good = scenario("rdata_credit 31", "out_credit 31")
    assert good.error_names() == []
    bad = scenario("rdata_credit 32", "link up", "credit other 1", "req A other 1 0x10",
                   "beat A 0 1", "beat A 1 2")
    assert bad.error_names() == ["FAB_CREDIT"]
    assert bad.line_order() == ["A"]


def test_remote_credit_saturates_at_its_limit():
    outcome = scenario(
        "write CREDIT_LIMIT_ORDERED 5", "link up", "credit ordered 7",
        *[f"req O{index} ordered {index} 0x{index + 1:x}0" for index in range(6)])
    assert outcome.error_names() == ["REMOTE_CREDIT"]
    assert len(outcome.link[tm.KIND_ORDERED]) == 5
    assert outcome.remote_credits[tm.ORDERED] == 0


def test_sideband_returns_are_dropped_while_the_link_is_down():
    outcome = scenario("credit other 3", "complete @2", "link up")
    assert outcome.remote_credits == [0, 0, 0, 0]
    assert outcome.error_names() == []


# REGISTERS
def test_register_map_reset_values_and_access_rules():
    outcome = scenario(
        "read INFO", "read CTRL", "read TAG_LIMIT", "read CREDIT_LIMIT_SNOOP_RESPONSE",
        "read 0x00C", "read 0x028", "read 0x040",
        "write 0x00C 0xFFFFFFFF",
        "write 0x011 0xFFFFFFFF",
        "write TAG_LIMIT 0x1234 0x2",
        "write INFO 0x7",
        "read 0x013", "read TAG_LIMIT", "read INFO")
    reads = [(read["value"], read["response"]) for read in outcome.register_reads]
    assert reads == [
        (tm.TAGS_PER_BANK, tm.OKAY), (0xF, tm.OKAY), (tm.TAGS_PER_BANK, tm.OKAY), (32, tm.OKAY),
        (0, tm.SLVERR), (0, tm.SLVERR), (0, tm.SLVERR),
        (0x3F, tm.OKAY), (tm.TAGS_PER_BANK, tm.OKAY), (tm.TAGS_PER_BANK, tm.OKAY)]
    assert [write["response"] for write in outcome.register_writes] == [tm.SLVERR, tm.OKAY, tm.OKAY, tm.OKAY]


def test_errors_are_sticky_and_cleared_by_writing_ones():
    outcome = scenario(
        "link up", "req! X 3 1 0x100", "flit 0x2000000000000000",
        "read ERRORS", "write ERRORS 0x4", "read ERRORS", "write ERRORS 0xFF 0x0", "read ERRORS")
    values = [value for value, _ in read_value(outcome, "ERRORS")]
    assert values == [0x24, 0x20, 0x20]


# TRANSFER RULE
@pytest.mark.parametrize("seed", range(20))
def test_transmit_port_never_loses_or_repeats_a_flit(seed):
    generator = random.Random(seed)
    port = tm.TransmitPort()
    pushed = []
    taken = []
    previous = None
    for cycle in range(2000):
        if port.room() and generator.random() < 0.7:
            flit = len(pushed)
            port.push(flit)
            pushed.append(flit)
        offered = port.offered()
        if previous is not None:
            assert offered == previous
        trdy = generator.random() < (0.1 if (cycle // 50) % 2 else 0.8)
        flit = port.clock(trdy)
        if flit is not None:
            assert flit == offered
            taken.append(flit)
        previous = offered if offered is not None and not trdy else None
    taken.extend(port.entries)
    assert taken == pushed


def test_transmit_port_refuses_a_fifth_flit():
    port = tm.TransmitPort()
    for flit in range(4):
        port.push(flit)
    with pytest.raises(OverflowError):
        port.push(4)


# SCENARIO FORMAT AND TOOLS
def test_scenario_errors_are_reported():
    with pytest.raises(tm.ScenarioError, match="no read named"):
        scenario("link up", "beat Z 0 1")
    with pytest.raises(tm.ScenarioError, match="used twice"):
        scenario("req A other 1 1", "req A other 1 2")
    with pytest.raises(tm.ScenarioError, match="unknown step"):
        scenario("jump 3")


def test_command_line_prints_the_outcome(tmp_path):
    path = tmp_path / "case.scn"
    path.write_text("link up\ncredit other 1\nreq A other 0x5 0x100\nbeat A 0 1\nbeat A 1 2\nrdata_credit 2\n")
    result = subprocess.run([sys.executable, str(MODEL_DIR / "tru_model.py"), str(path)],
                            capture_output=True, text=True, check=True)
    assert "rdata other A requester=0x5 half0=0x00000001 half1=0x00000002" in result.stdout
    assert "register LINES_RELEASED 0x1" in result.stdout


def test_generated_cases_are_current(tmp_path):
    subprocess.run([sys.executable, str(MODEL_DIR / "make_cases.py"), "--out", str(tmp_path)],
                   check=True, capture_output=True)
    committed = MODEL_DIR.parent / "tests" / "cases"
    generated = sorted(path.name for path in tmp_path.iterdir())
    assert generated
    assert generated == sorted(path.name for path in committed.iterdir())
    for name in generated:
        assert (tmp_path / name).read_text() == (committed / name).read_text(), name
