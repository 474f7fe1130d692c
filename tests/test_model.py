# Directed tests of the reference model and the trace checker

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
CHECKER = ROOT / "model" / "check_trace.py"
sys.path.insert(0, str(ROOT / "model"))

import rxv_model as model  # noqa: E402

MOD = 1 << 24


def header(qpn, psn, first=False, last=False, ack_req=False, address=0, length=0x40):
    return model.Header(address=address, length=length, qpn=qpn, psn=psn % MOD,
                        first=first, last=last, ack_req=ack_req)


def receiver_with(qpn, psn, window=model.DEFAULT_WINDOW):
    receiver = model.Receiver(window)
    receiver.setup(qpn, psn)
    return receiver


# Formats

def test_header_layout():
    fields = header(5, 0x100, first=True, last=True, ack_req=True, address=0x1000)
    word = 0x000700010000a0400000000000001000
    assert fields.encode() == word
    assert model.Header.decode(word) == fields


def test_header_widest_fields():
    fields = header(2047, 0xffffff, first=True, last=True, ack_req=True,
                    address=0xfedcba9876543210, length=0x1fff)
    assert fields.encode() == 0x0007fffffffffffffedcba9876543210


def test_header_reserved_bits_are_ignored():
    word = 0x000700010000a0400000000000001000
    assert model.Header.decode(word | (0xfff << 116)) == model.Header.decode(word)


def test_setup_entry_sets_command_bit():
    assert model.setup_entry(5, 0x100) == 0x000800010000a0000000000000000000


def test_placement_drops_command_and_reserved_bits():
    word = 0x000700010000a0400000000000001000
    results = receiver_with(5, 0x100).process_header(word | (1 << 115) | (0xabc << 116))
    assert results.dma_word == word


def test_ack_layout_one_range():
    request = model.AckRequest(qpn=5, cumulative=0x101, ranges=((1, 2),), highest=3)
    assert request.encode() == 0x00000c00000000000008048000080805


def test_ack_layout_four_ranges():
    request = model.AckRequest(qpn=9, cumulative=0x123456,
                               ranges=((1, 1), (3, 4), (6, 6), (250, 255)), highest=256)
    word = 0x000403ffe81818100c04060091a2b009
    assert request.encode() == word
    assert model.AckRequest.decode(word) == request


def test_ack_layout_kind_and_syndrome():
    request = model.AckRequest(qpn=1000, cumulative=0xabcdef, kind=model.NAK,
                               syndrome=model.SYNDROME_RESOURCE, ranges=((2, 3),), highest=4)
    assert request.encode() == 0x0000100000000000000c08cd5e6f7be8


def test_ack_decode_rejects_unused_range_bits():
    word = model.AckRequest(qpn=1, cumulative=0).encode() | (1 << 42)
    with pytest.raises(ValueError):
        model.AckRequest.decode(word)


def test_ack_decode_rejects_reserved_bits():
    with pytest.raises(ValueError):
        model.AckRequest.decode(1 << 120)


def test_completion_layout():
    completion = model.Completion(qpn=2047, count=5, last_psn=0xabcdef)
    assert completion.encode() == 0x000000abcdef2fff
    assert model.Completion.decode(0x000000abcdef2fff) == completion


def test_completion_reserved_bits():
    with pytest.raises(ValueError):
        model.Completion.decode(0xfc00000001030805)


def test_completion_decode_rejects_reserved_bits():
    with pytest.raises(ValueError):
        model.Completion.decode(1 << 40)


def test_ring_frame_layout():
    frame = model.RingFrame(valid=True, write=True, hop=2, address=0x021, data=5)
    assert frame.encode() == 0xa82100000005
    assert model.RingFrame.decode(0xa82100000005) == frame


def test_ring_frame_response():
    frame = model.RingFrame(valid=True, response=True, hop=0, address=0x000, data=0x52585602)
    assert frame.encode() == 0xc00052585602


def test_encode_rejects_fields_that_do_not_fit():
    with pytest.raises(ValueError):
        header(2048, 0).encode()
    with pytest.raises(ValueError):
        model.AckRequest(qpn=1, cumulative=0, ranges=((1, 1),) * 5).encode()
    with pytest.raises(ValueError):
        model.RingFrame(hop=8).encode()


# Setup and reset

def test_setup_places_highest_just_behind():
    receiver = receiver_with(7, 0)
    queue_pair = receiver.queue_pairs[7]
    assert queue_pair.expected == 0
    assert queue_pair.highest == 0xffffff
    assert queue_pair.highest_field() == 0


def test_window_must_be_a_planned_size():
    with pytest.raises(ValueError):
        model.Receiver(window=100)
    with pytest.raises(ValueError):
        model.Receiver(window=512)


def test_invalid_qp_gets_nak_with_zero_state():
    results = model.Receiver().process_header(header(6, 0x10, first=True, last=True))
    assert results.classification == model.INVALID_QP
    assert results.placement is None and results.completion is None
    assert results.ack_word == 0x00000000000000000000006800000006


def test_reset_invalidates_every_qp():
    receiver = receiver_with(3, 0x20)
    assert receiver.process_header(header(3, 0x20)).placement is not None
    receiver.reset()
    results = receiver.process_header(header(3, 0x21))
    assert results.classification == model.INVALID_QP


def test_setup_of_qp_in_use_drops_pending_messages():
    receiver = receiver_with(1, 0x10)
    receiver.process_header(header(1, 0x12, last=True))
    receiver.setup(1, 0x10)
    first = receiver.process_header(header(1, 0x10))
    second = receiver.process_header(header(1, 0x11))
    third = receiver.process_header(header(1, 0x12))
    assert first.completion is None and second.completion is None and third.completion is None
    assert receiver.queue_pairs[1].expected == 0x13


def test_command_entry_is_a_setup():
    receiver = model.Receiver()
    assert receiver.process_entry(model.setup_entry(9, 0x500)) is None
    assert receiver.queue_pairs[9].valid
    assert receiver.queue_pairs[9].expected == 0x500


# Classification

def test_in_order_acknowledged_only_on_request():
    receiver = receiver_with(5, 0x100)
    quiet = receiver.process_header(header(5, 0x100))
    asked = receiver.process_header(header(5, 0x101, ack_req=True))
    assert quiet.classification == model.IN_ORDER
    assert quiet.placement is not None and quiet.ack is None
    assert asked.ack == model.AckRequest(qpn=5, cumulative=0x102)


def test_in_order_acknowledged_while_ranges_remain():
    receiver = receiver_with(5, 0x100)
    receiver.process_header(header(5, 0x103))
    results = receiver.process_header(header(5, 0x100))
    assert results.ack == model.AckRequest(qpn=5, cumulative=0x101, ranges=((2, 2),), highest=3)


def test_out_of_order_reports_ranges_and_highest():
    receiver = receiver_with(4, 0)
    receiver.process_header(header(4, 2))
    receiver.process_header(header(4, 3))
    results = receiver.process_header(header(4, 5))
    assert results.classification == model.OUT_OF_ORDER
    assert results.placement is not None
    assert results.ack == model.AckRequest(qpn=4, cumulative=0, ranges=((2, 3), (5, 5)),
                                           highest=6)


def test_only_first_four_runs_are_reported():
    receiver = receiver_with(4, 0)
    for psn in (2, 4, 6, 8):
        receiver.process_header(header(4, psn))
    results = receiver.process_header(header(4, 10))
    assert results.ack.ranges == ((2, 2), (4, 4), (6, 6), (8, 8))
    assert results.ack.highest == 11


def test_highest_does_not_move_back():
    receiver = receiver_with(4, 0)
    receiver.process_header(header(4, 10))
    results = receiver.process_header(header(4, 5))
    assert results.ack.highest == 11


def test_highest_reaches_window():
    receiver = receiver_with(4, 0)
    results = receiver.process_header(header(4, 255))
    assert results.ack.highest == 256
    assert results.ack.ranges == ((255, 255),)


def test_duplicate_in_window():
    receiver = receiver_with(4, 0)
    receiver.process_header(header(4, 3))
    results = receiver.process_header(header(4, 3))
    assert results.classification == model.DUPLICATE_IN_WINDOW
    assert results.placement is None and results.completion is None
    assert results.ack == model.AckRequest(qpn=4, cumulative=0, kind=model.DUPLICATE,
                                           ranges=((3, 3),), highest=4)


def test_duplicate_behind_window_carries_state():
    receiver = receiver_with(4, 0x10)
    receiver.process_header(header(4, 0x10))
    receiver.process_header(header(4, 0x13))
    results = receiver.process_header(header(4, 0x10))
    assert results.classification == model.DUPLICATE_BEHIND
    assert results.ack == model.AckRequest(qpn=4, cumulative=0x11, kind=model.DUPLICATE,
                                           ranges=((2, 2),), highest=3)


def test_beyond_window_nak_carries_state():
    receiver = receiver_with(4, 0)
    receiver.process_header(header(4, 1))
    results = receiver.process_header(header(4, 256))
    assert results.classification == model.BEYOND_WINDOW
    assert results.placement is None
    assert results.ack == model.AckRequest(qpn=4, cumulative=0, kind=model.NAK,
                                           syndrome=model.SYNDROME_SEQUENCE,
                                           ranges=((1, 1),), highest=2)


@pytest.mark.parametrize("offset, classification", [
    (255, model.OUT_OF_ORDER),
    (256, model.BEYOND_WINDOW),
    ((1 << 23) - 1, model.BEYOND_WINDOW),
    (1 << 23, model.DUPLICATE_BEHIND),
    (MOD - 1, model.DUPLICATE_BEHIND),
])
def test_classification_boundaries(offset, classification):
    receiver = receiver_with(8, 0x800000)
    results = receiver.process_header(header(8, 0x800000 + offset))
    assert results.classification == classification


@pytest.mark.parametrize("offset, classification", [
    (63, model.OUT_OF_ORDER),
    (64, model.BEYOND_WINDOW),
])
def test_smallest_window(offset, classification):
    receiver = receiver_with(8, 0, window=64)
    assert receiver.process_header(header(8, offset)).classification == classification


def test_psn_wraps_at_two_to_the_24():
    receiver = receiver_with(2, 0xfffffe)
    receiver.process_header(header(2, 0xfffffe))
    receiver.process_header(header(2, 0x000000, last=True))
    results = receiver.process_header(header(2, 0xffffff, ack_req=True))
    assert results.ack == model.AckRequest(qpn=2, cumulative=0x000001)
    assert results.completion == model.Completion(qpn=2, count=1, last_psn=0x000000)


# Messages and completions

def test_in_order_last_completes_without_record():
    receiver = receiver_with(5, 0x100)
    results = receiver.process_header(header(5, 0x100, first=True, last=True))
    assert results.completion == model.Completion(qpn=5, count=1, last_psn=0x100)
    assert receiver.queue_pairs[5].records == []


def test_in_order_without_message_end_completes_nothing():
    results = receiver_with(5, 0x100).process_header(header(5, 0x100, first=True))
    assert results.completion is None


def test_fifth_message_end_is_refused():
    receiver = receiver_with(4, 0)
    for psn in (2, 4, 6, 8):
        assert receiver.process_header(header(4, psn, last=True)).placement is not None
    refused = receiver.process_header(header(4, 10, last=True))
    assert refused.classification == model.REFUSED
    assert refused.placement is None and refused.completion is None
    assert refused.ack == model.AckRequest(qpn=4, cumulative=0, kind=model.NAK,
                                           syndrome=model.SYNDROME_RESOURCE,
                                           ranges=((2, 2), (4, 4), (6, 6), (8, 8)), highest=9)
    assert not receiver.queue_pairs[4].received(10)


def test_refused_end_is_taken_once_a_record_frees():
    receiver = receiver_with(4, 0)
    for psn in (2, 4, 6, 8):
        receiver.process_header(header(4, psn, last=True))
    receiver.process_header(header(4, 10, last=True))
    receiver.process_header(header(4, 1))
    freed = receiver.process_header(header(4, 0))
    assert freed.completion == model.Completion(qpn=4, count=1, last_psn=2)
    retried = receiver.process_header(header(4, 10, last=True))
    assert retried.classification == model.OUT_OF_ORDER


def test_out_of_order_without_end_is_never_refused():
    receiver = receiver_with(4, 0)
    for psn in (2, 4, 6, 8):
        receiver.process_header(header(4, psn, last=True))
    assert receiver.process_header(header(4, 11)).classification == model.OUT_OF_ORDER


def test_in_order_completes_five_messages():
    receiver = receiver_with(4, 0x40)
    for psn in (0x41, 0x42, 0x43, 0x44):
        receiver.process_header(header(4, psn, first=True, last=True))
    results = receiver.process_header(header(4, 0x40, first=True, last=True))
    assert results.completion == model.Completion(qpn=4, count=5, last_psn=0x44)
    assert results.completion.encode() == 0x0000000000442804


def test_records_below_the_step_complete_and_others_fall():
    receiver = receiver_with(4, 0)
    receiver.process_header(header(4, 1, last=True))
    receiver.process_header(header(4, 5, last=True))
    first = receiver.process_header(header(4, 0))
    assert first.completion == model.Completion(qpn=4, count=1, last_psn=1)
    assert receiver.queue_pairs[4].records == [3]
    receiver.process_header(header(4, 3))
    receiver.process_header(header(4, 4))
    second = receiver.process_header(header(4, 2))
    assert second.completion == model.Completion(qpn=4, count=1, last_psn=5)
    assert receiver.queue_pairs[4].records == []


def test_last_psn_is_the_newest_message_in_sequence():
    receiver = receiver_with(4, 0)
    receiver.process_header(header(4, 3, last=True))
    receiver.process_header(header(4, 1, last=True))
    receiver.process_header(header(4, 2))
    results = receiver.process_header(header(4, 0))
    assert results.completion == model.Completion(qpn=4, count=2, last_psn=3)


def test_placement_marks_completion():
    receiver = receiver_with(1, 0)
    plain = receiver.process_header(header(1, 0))
    assert plain.slice_placement() == plain.dma_word
    ending = receiver.process_header(header(1, 1, last=True))
    assert ending.slice_placement() == ending.dma_word | (1 << 127)
    assert ending.completion == model.Completion(qpn=1, count=1, last_psn=1)


# Trace checker

TRACE_CASES = {
    "good_basic.trace": (0, "PASS"),
    "good_reset.trace": (0, "PASS"),
    "good_slice_order.trace": (0, "PASS"),
    "good_log_lines.trace": (0, "PASS"),
    "bad_missing_completion.trace": (1, "missing CPL for QP 2"),
    "bad_completion_before_placement.trace": (1, "CPL for QP 5 leaves before a placement"),
    "bad_slice_order.trace": (1, "CPL for QP 1 leaves before a placement of slice 1"),
    "bad_sack_range.trace": (1, "ranges ((1, 3),) instead of ((1, 2),)"),
    "bad_never_set_up.trace": (1, "unexpected DMA for QP 6"),
    "bad_reordered_pair.trace": (1, "DMA for QP 5 is 000200010300a040"),
    "bad_extra_result.trace": (1, "unexpected ACK for QP 2"),
    "bad_result_before_header.trace": (1, "DMA for QP 6 comes before its header"),
    "bad_reset_gap.trace": (1, "DMA for QP 1 is 000600001100"),
    "bad_reset_missing_after.trace": (1, "missing CPL for QP 1"),
    "bad_reset_setup_kept.trace": (1, "unexpected DMA for QP 3"),
    "bad_reset_completion_alone.trace": (1, "CPL for QP 3 leaves before a placement of slice 3"),
    "bad_unreadable_line.trace": (1, "is not 32 lower-case hex digits"),
    "bad_unknown_event.trace": (1, "unknown event 'HEADER'"),
    "bad_prefixed_line.trace": (1, "TRACE does not start the line"),
    "bad_cycle_backwards.trace": (1, "cycle 301 is earlier than 320"),
    "bad_no_events.trace": (1, "the trace holds no HDR event"),
}


def run_checker(*arguments):
    return subprocess.run([sys.executable, str(CHECKER), *map(str, arguments)],
                          capture_output=True, text=True, cwd=ROOT)


def test_every_case_has_an_outcome():
    assert sorted(path.name for path in CASES.glob("*.trace")) == sorted(TRACE_CASES)


@pytest.mark.parametrize("name", sorted(TRACE_CASES))
def test_trace_case(name):
    code, phrase = TRACE_CASES[name]
    completed = run_checker(CASES / name)
    assert completed.returncode == code, completed.stdout + completed.stderr
    assert phrase in completed.stdout, completed.stdout
    if code == 0:
        assert len(completed.stdout.splitlines()) == 1


def test_missing_trace_file_fails():
    completed = run_checker(CASES / "no_such.trace")
    assert completed.returncode == 1
    assert "cannot read" in completed.stdout


def test_window_option_rejects_unplanned_size():
    completed = run_checker("--window", "100", CASES / "good_basic.trace")
    assert completed.returncode == 1
