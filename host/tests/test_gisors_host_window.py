import random

import pytest

from gisors_model.packets import OP_READ as READ
from gisors_model.packets import OP_WRITE as WRITE
from standin import FLASH_COMMAND, FLASH_LENGTH, NOT_READY, PAGE_FIRST, PAGE_LAST, PAGE_PROGRAM, READ_DATA
from test_gisors_host_update import bitstream, check_programmed, pages_to_program, placed, prepare

REPLAY_ENTRIES = 4


def page_access(entry, op=None):
    return PAGE_FIRST <= entry.addr <= PAGE_LAST and (op is None or entry.op == op)


def flash_opcode(entry, opcode):
    return entry.op == WRITE and entry.addr == FLASH_COMMAND and entry.data >> 24 == opcode


def most_outstanding(standin, op):
    """Most page-buffer requests of one kind that the host had sent and not
    yet had answered, as the stand-in sees it. A request lost on its way
    in is not seen, so this can only fall short of the true figure."""
    events = [(entry.time, 1, entry.tag) for entry in standin.arrivals if page_access(entry, op)]
    events += [(entry.time, 0, entry.tag) for entry in standin.responses
               if page_access(entry, op) and entry.status != NOT_READY]
    outstanding = set()
    answered = set()
    most = 0
    for _, arrival, tag in sorted(events):
        if not arrival:
            outstanding.discard(tag)
            answered.add(tag)
        elif tag not in answered:
            outstanding.add(tag)
            most = max(most, len(outstanding))
    return most


def check_programs(standin):
    """Every page program arrived after the host had been answered for each
    page-buffer write of its page, every write ran once between two
    programs, and no write was sent again once its program had gone."""
    answered = {}
    for entry in standin.responses:
        if entry.status != NOT_READY:
            answered.setdefault(entry.tag, entry.time)
    arrived = {}
    last_arrival = {}
    for entry in standin.arrivals:
        arrived.setdefault(entry.tag, entry.time)
        last_arrival[entry.tag] = entry.time

    filled = {}
    length = None
    programs = 0
    for entry in standin.executions:
        if entry.replayed or entry.status != 0:
            continue
        if page_access(entry, WRITE):
            assert entry.addr not in filled, f"0x{entry.addr:03x} written twice for one page"
            filled[entry.addr] = entry.tag
        elif entry.op == WRITE and entry.addr == FLASH_LENGTH:
            length = entry.data
        elif flash_opcode(entry, READ_DATA):
            filled = {}
        elif flash_opcode(entry, PAGE_PROGRAM):
            start = arrived[entry.tag]
            words = (length + 3) // 4
            assert sorted(filled) == list(range(PAGE_FIRST, PAGE_FIRST + words))
            for addr, tag in filled.items():
                assert tag in answered and answered[tag] < start, \
                    f"program of 0x{entry.data & 0xFFFFFF:06x} sent before its write of 0x{addr:03x} was answered"
                assert last_arrival[tag] < start, \
                    f"write of 0x{addr:03x} sent again after the program of 0x{entry.data & 0xFFFFFF:06x}"
            filled = {}
            programs += 1
    return programs


def check_fresh_tags(standin):
    requests = {}
    for entry in standin.arrivals:
        requests.setdefault(entry.tag, set()).add((entry.op, entry.addr, entry.data))
    assert all(len(sent) == 1 for sent in requests.values())


def page(seed):
    return random.Random(seed).randbytes(256)


def short_page_image():
    # Behind 0x100 of 0xFF, ten pages and a last page of 56 bytes (14 words)
    return bitstream(0xA38, seed=11)


@pytest.fixture
def golden(make_standin):
    def make(image, **options):
        standin = make_standin(image="golden", **options)
        return standin, prepare(standin, image)
    return make


# Window in flight

@pytest.mark.parametrize("window", [1, 2, 3, 4])
def test_window_is_kept_full(make_standin, connect, window):
    # The stand-in takes 2 ms a request, so whatever the host sends meanwhile queues up
    standin = make_standin(image="golden", request_time=0.002)
    device = connect(standin)
    device.window = window
    pages = [page(seed) for seed in range(3)]
    for number, content in enumerate(pages):
        device.flash_program(0x1000 + 256 * number, content)
    assert device.flash_read(0x1000, 512) == b"".join(pages[:2])
    assert standin.flash[0x1000:0x1300] == b"".join(pages)
    assert most_outstanding(standin, WRITE) == window
    assert most_outstanding(standin, READ) == window
    assert check_programs(standin) == 3
    assert standin.overflows == 0


def test_default_window_is_four(make_standin, connect):
    standin = make_standin(image="golden", request_time=0.002)
    connect(standin).flash_program(0x2000, page(7))
    assert most_outstanding(standin, WRITE) == 4


def test_update_with_window_option(golden, cli, tmp_path):
    image = short_page_image()
    standin, kept = golden(image)
    path = tmp_path / "variant.bit"
    path.write_bytes(image)
    code, _, err = cli(standin, "update", "--raw", path, "--window", "2")
    assert code == 0, err
    check_programmed(standin, image, kept)
    assert check_programs(standin) == len(pages_to_program(placed(image)))


@pytest.mark.parametrize("window", ["0", "5", "8"])
def test_window_beyond_the_replay_store_is_a_usage_error(golden, cli, tmp_path, window):
    image = bitstream(0x300)
    standin, _ = golden(image)
    path = tmp_path / "variant.bit"
    path.write_bytes(image)
    code, _, err = cli(standin, "update", "--raw", path, "--window", window)
    assert code == 2 and "--window" in err
    assert standin.arrivals == []


def test_window_beyond_the_replay_store_is_refused_by_the_module(golden, connect):
    standin, _ = golden(bitstream(0x300))
    device = connect(standin)
    with pytest.raises(ValueError):
        device.run_window([(READ, PAGE_FIRST, 0)] * 6, window=REPLAY_ENTRIES + 1)
    assert standin.arrivals == []


# Faults inside the window

def test_window_with_lost_responses(golden, connect):
    image = short_page_image()
    standin, kept = golden(image)
    for word, skip in ((0, 0), (1, 0), (17, 3), (62, 5), (63, 1)):
        standin.drop_response(PAGE_FIRST + word, skip=skip, times=2)
    standin.drop_response(PAGE_FIRST + 30, op=READ, skip=4, times=2)
    connect(standin).update(image)
    check_programmed(standin, image, kept)
    assert check_programs(standin) == len(pages_to_program(placed(image)))
    assert standin.count(PAGE_FIRST + 63, replayed=True) >= 2
    assert most_outstanding(standin, WRITE) <= REPLAY_ENTRIES
    check_fresh_tags(standin)


def test_window_with_lost_requests(golden, connect):
    image = short_page_image()
    standin, kept = golden(image)
    for word, skip in ((2, 0), (3, 0), (40, 2), (63, 4)):
        standin.drop_request(PAGE_FIRST + word, skip=skip, times=2)
    standin.drop_request(PAGE_FIRST + 63, op=READ, skip=1, times=3)
    connect(standin).update(image)
    check_programmed(standin, image, kept)
    assert check_programs(standin) == len(pages_to_program(placed(image)))
    assert most_outstanding(standin, WRITE) <= REPLAY_ENTRIES
    check_fresh_tags(standin)


def test_window_with_duplicated_and_reordered_datagrams(golden, connect):
    image = short_page_image()
    standin, kept = golden(image)
    for word in range(0, 64, 5):
        standin.duplicate_request(PAGE_FIRST + word, times=3)
        standin.late_request(PAGE_FIRST + word + 1, skip=1, times=3)
        standin.duplicate_response(PAGE_FIRST + word + 2, times=3)
        standin.late_response(PAGE_FIRST + word + 3, skip=2, times=3)
    for word in range(0, 64, 9):
        standin.late_request(PAGE_FIRST + word, op=READ, times=5)
        standin.duplicate_response(PAGE_FIRST + word + 1, op=READ, times=5)
    connect(standin).update(image)
    check_programmed(standin, image, kept)
    assert check_programs(standin) == len(pages_to_program(placed(image)))
    assert standin.count(PAGE_FIRST + 5, replayed=True) >= 1
    check_fresh_tags(standin)


def test_window_with_not_ready_answers(golden, connect):
    image = short_page_image()
    standin, kept = golden(image)
    standin.not_ready(PAGE_FIRST + 1, times=3)
    standin.not_ready(PAGE_FIRST + 2, skip=4, times=2)
    standin.not_ready(PAGE_FIRST + 7, op=READ, skip=6, times=3)
    connect(standin).update(image)
    check_programmed(standin, image, kept)
    assert check_programs(standin) == len(pages_to_program(placed(image)))
    assert len(standin.not_ready_answers) == 8


@pytest.mark.parametrize("window", [3, 4])
def test_window_straddling_the_end_of_a_page(make_standin, connect, window):
    # 64 and 14 words are no multiples of 3, and 14 is none of 4
    standin = make_standin(image="golden", request_time=0.001)
    standin.drop_response(PAGE_FIRST + 63, times=1)
    standin.drop_response(PAGE_FIRST + 13, skip=1, times=1)
    device = connect(standin)
    device.window = window
    pages = [page(1), page(2)[:56], page(3)]
    for number, content in enumerate(pages):
        device.flash_program(0x3000 + 256 * number, content)
    assert device.flash_read(0x3000, 256 + 56) == pages[0] + pages[1]
    assert standin.flash[0x3000:0x3300] == pages[0] + pages[1] + b"\xff" * 200 + pages[2]
    assert check_programs(standin) == 3
    assert most_outstanding(standin, WRITE) == window
    assert [entry.length for entry in standin.flash_log if entry.opcode == PAGE_PROGRAM] == [256, 56, 256]


def test_program_waits_for_the_last_write_of_its_page(golden, connect):
    # The last word of each of the first pages is answered late, lost or not
    # delivered at first, so only the host's wait keeps the program behind it
    image = short_page_image()
    standin, kept = golden(image)
    standin.drop_response(PAGE_FIRST + 63, times=1)
    standin.late_response(PAGE_FIRST + 63, skip=1, times=1, delay=0.03)
    standin.drop_request(PAGE_FIRST + 63, skip=2, times=1)
    standin.late_request(PAGE_FIRST + 63, skip=3, times=1, delay=0.03)
    connect(standin).update(image)
    check_programmed(standin, image, kept)
    assert check_programs(standin) == len(pages_to_program(placed(image)))


def test_late_duplicate_past_the_replay_store_is_repaired_after_the_read_back(golden, cli, tmp_path):
    # A copy of a write to word 7 that arrives behind the next page's write to
    # word 7 finds its saved response replaced and runs again
    image = short_page_image()
    standin, saved = golden(image)
    standin.duplicate_request(PAGE_FIRST + 7, release="same", times=1)
    path = tmp_path / "variant.bit"
    path.write_bytes(image)
    code, out, err = cli(standin, "update", "--raw", path)
    assert code == 0, err
    assert "written again after a read-back difference" in out
    check_programmed(standin, image, saved)
    assert standin.reboots == [(1, 0x5A01)]
