import random

import pytest

from gisors_model.packets import OP_READ as READ
from standin import (ERASE_4K, ERASE_64K, FLASH_COMMAND, FLASH_SIZE, GOLDEN_ADDR, PAGE_FIRST,
                     PAGE_PROGRAM, READ_DATA, REBOOT, VARIANT_START)

FLASH_WRITES = (PAGE_PROGRAM, ERASE_4K, ERASE_64K)
JUMP_TABLE = 0xFFFF00


def bitstream(length, seed=3):
    """Stand-in bitstream with a run of blank pages once placed, and a last byte that is not 0xFF."""
    generator = random.Random(seed)
    image = bytearray(generator.randbytes(length))
    image[:2] = b"\xff\x00"
    image[0x300:0x500] = b"\xff" * 0x200
    image[-1] = 0x5A
    return bytes(image)


def placed(image):
    return b"\xff" * VARIANT_START + image


def pages_to_program(content):
    return {address for address in range(0, len(content), 256)
            if content[address:address + 256] != b"\xff" * len(content[address:address + 256])}


def prepare(standin, image):
    """Old content in the variant range, a golden image and a jump table that must survive."""
    standin.write_flash(0, b"\x00" * 0x20000)
    standin.write_flash(GOLDEN_ADDR + VARIANT_START, b"golden" * 1000)
    standin.write_flash(JUMP_TABLE, b"\x7e" * 58)
    standin.boot_check = lambda flash: flash[VARIANT_START:VARIANT_START + len(image)] == image
    return bytes(standin.flash[GOLDEN_ADDR:])


def writes(standin):
    return [entry for entry in standin.flash_log if entry.opcode in FLASH_WRITES and entry.status == 0]


def check_programmed(standin, image, golden):
    content = placed(image)
    end = (len(content) + 0xFFFF) & ~0xFFFF
    assert standin.flash[:len(content)] == content
    assert standin.flash[len(content):end] == b"\xff" * (end - len(content))
    assert standin.flash[end:0x20000] == b"\x00" * (0x20000 - end)
    assert bytes(standin.flash[GOLDEN_ADDR:]) == golden

    erases = [entry for entry in writes(standin) if entry.opcode != PAGE_PROGRAM]
    assert {entry.address & ~0xFFFF for entry in erases} == set(range(0, end, 0x10000))
    programs = [entry for entry in writes(standin) if entry.opcode == PAGE_PROGRAM]
    assert {entry.address for entry in programs} == pages_to_program(content)
    assert all(entry.length == 256 or entry.address + entry.length == len(content) for entry in programs)
    reads = {entry.address for entry in standin.flash_log if entry.opcode == READ_DATA and entry.status == 0}
    assert pages_to_program(content) <= reads


@pytest.fixture
def image():
    return bitstream(0xA00)


@pytest.fixture
def image_file(tmp_path, image):
    path = tmp_path / "variant.bit"
    path.write_bytes(image)
    return path


# Field update

def test_update_from_variant_image(standin, image, image_file, cli):
    golden = prepare(standin, image)
    code, _, err = cli(standin, "update", "--raw", image_file)
    assert code == 0, err
    check_programmed(standin, image, golden)
    assert standin.reboots == [(0, 0x5A00), (1, 0x5A01)]
    assert (standin.image, standin.boot_id) == ("variant", 0)
    assert {entry.image for entry in standin.flash_log} == {"golden"}


def test_update_from_golden_image(make_standin, image, connect):
    standin = make_standin(image="golden")
    golden = prepare(standin, image)
    connect(standin).update(image)
    check_programmed(standin, image, golden)
    assert standin.reboots == [(1, 0x5A01)]
    assert (standin.image, standin.boot_id) == ("variant", 0)


def test_update_across_two_blocks(make_standin, cli, tmp_path):
    # Blank in the middle, so few pages are programmed but all are read back
    image = bytearray(bitstream(0x10000, seed=5))
    image[0x200:-0x100] = b"\xff" * (len(image) - 0x300)
    image = bytes(image)
    path = tmp_path / "large.bit"
    path.write_bytes(image)
    standin = make_standin(image="golden")
    golden = prepare(standin, image)
    code, _, err = cli(standin, "update", "--raw", path, timeout=0.1)
    assert code == 0, err
    check_programmed(standin, image, golden)


def test_update_with_stale_page_buffer_answers(make_standin, image, connect):
    standin = make_standin(image="golden")
    golden = prepare(standin, image)
    for index in range(64):
        standin.duplicate_response(PAGE_FIRST + index, op=READ, times=1000, release="same")
    connect(standin).update(image)
    check_programmed(standin, image, golden)


def test_update_with_a_slow_flash(make_standin, image, connect):
    standin = make_standin(image="golden", busy_time=0.01, read_busy_time=0.001)
    golden = prepare(standin, image)
    standin.not_ready(FLASH_COMMAND, times=3)
    standin.not_ready(PAGE_FIRST + 5, op=READ, skip=2, times=3)
    connect(standin).update(image)
    check_programmed(standin, image, golden)
    assert len(standin.not_ready_answers) >= 6


# make flash ends its file with the 58-byte jump table, at 0xFFFF3A
@pytest.mark.parametrize("size", [FLASH_SIZE, JUMP_TABLE + 58])
def test_update_from_whole_flash_image(make_standin, image, cli, tmp_path, size):
    whole = bytearray(b"\xff") * size
    whole[:VARIANT_START + len(image)] = placed(image)
    whole[GOLDEN_ADDR + VARIANT_START:GOLDEN_ADDR + VARIANT_START + 12] = b"other golden"
    whole[JUMP_TABLE:JUMP_TABLE + 58] = b"\x7e" * 58
    path = tmp_path / "flash.bin"
    path.write_bytes(bytes(whole))
    standin = make_standin(image="golden")
    golden = prepare(standin, image)
    code, _, err = cli(standin, "update", path)
    path.unlink()
    assert code == 0, err
    check_programmed(standin, image, golden)


def test_update_stops_on_refused_command(make_standin, image, image_file, cli):
    standin = make_standin(image="golden")
    prepare(standin, image)
    standin.refuse_flash(PAGE_PROGRAM, skip=2)
    code, _, err = cli(standin, "update", "--raw", image_file)
    assert code == 1 and err.strip()
    assert standin.reboots == []
    assert standin.flash_log[-1].opcode == PAGE_PROGRAM and standin.flash_log[-1].status == 1


def test_update_stops_when_a_block_stays_wrong(make_standin, image, image_file, cli):
    # The cell at 0x345 takes the wrong value on every program
    standin = make_standin(image="golden")
    prepare(standin, image)
    standin.corrupt_flash(0x345, xor=0x20)
    code, _, err = cli(standin, "update", "--raw", image_file)
    assert code == 1 and "0x000345" in err and "after 2 repairs" in err
    assert standin.reboots == []
    erases = [entry for entry in writes(standin) if entry.opcode == ERASE_64K]
    assert [entry.address for entry in erases] == [0, 0, 0]
    last_read = max(i for i, entry in enumerate(standin.flash_log) if entry.opcode == READ_DATA)
    last_write = max(i for i, entry in enumerate(standin.flash_log) if entry.opcode in FLASH_WRITES)
    assert last_write < last_read


# A copy of a program or erase that the network holds back until four newer
# writes have replaced its saved response runs again, here right behind the
# write enable of the next page.

def test_update_repairs_a_block_after_a_late_program(make_standin, image, image_file, cli):
    standin = make_standin(image="golden")
    golden = prepare(standin, image)
    standin.duplicate_request(FLASH_COMMAND, data=lambda word: word >> 24 == PAGE_PROGRAM, skip=1,
                              release="same")
    code, out, err = cli(standin, "update", "--raw", image_file)
    assert code == 0, err
    assert "block 0x000000 written again after a read-back difference at 0x0002" in out
    check_programmed(standin, image, golden)
    assert [entry.address for entry in writes(standin) if entry.opcode == ERASE_64K] == [0, 0]
    assert standin.reboots == [(1, 0x5A01)]


def test_update_repairs_a_block_after_a_late_erase(make_standin, image, image_file, cli):
    standin = make_standin(image="golden")
    golden = prepare(standin, image)
    standin.duplicate_request(FLASH_COMMAND, data=lambda word: word >> 24 == ERASE_64K, release="same")
    code, out, err = cli(standin, "update", "--raw", image_file)
    assert code == 0, err
    assert "block 0x000000 written again after a read-back difference at 0x0001" in out
    check_programmed(standin, image, golden)
    assert standin.reboots == [(1, 0x5A01)]


def test_update_refuses_a_file_of_the_variant_range_without_raw(make_standin, image, cli, tmp_path):
    path = tmp_path / "variant_range.bin"
    path.write_bytes(placed(image) + b"\xff" * (GOLDEN_ADDR - len(placed(image))))
    standin = make_standin(image="golden")
    prepare(standin, image)
    code, _, err = cli(standin, "update", path)
    assert code == 1 and "--raw" in err
    assert writes(standin) == [] and standin.reboots == []


def test_update_refuses_a_raw_bitstream_without_raw(make_standin, image, image_file, cli):
    standin = make_standin(image="golden")
    prepare(standin, image)
    code, _, err = cli(standin, "update", image_file)
    assert code == 1 and "--raw" in err
    assert writes(standin) == [] and standin.reboots == []


def test_update_refuses_an_image_too_large(make_standin, connect, host):
    # One byte past 0x7FFFFF once placed behind its 256 bytes of 0xFF
    image = b"\xff\x00" + b"\x11" * (GOLDEN_ADDR - VARIANT_START - 1)
    standin = make_standin(image="golden")
    with pytest.raises(host.CheckFailed):
        connect(standin).update(image)
    assert writes(standin) == [] and standin.reboots == []


def test_update_that_comes_back_golden_fails(make_standin, image, image_file, cli):
    standin = make_standin(image="golden")
    prepare(standin, image)
    standin.fail_variant_load = True
    code, _, err = cli(standin, "update", "--raw", image_file)
    assert code == 1 and err.strip()
    assert standin.reboots == [(1, 0x5A01)] and standin.boot_id == 1


def test_update_without_reboot(make_standin, image, image_file, cli):
    standin = make_standin(image="golden")
    golden = prepare(standin, image)
    code, _, err = cli(standin, "update", "--raw", image_file, "--no-reboot")
    assert code == 0, err
    check_programmed(standin, image, golden)
    assert standin.reboots == [] and standin.boot_id == 1


def test_update_without_wait_stops_in_golden(standin, image, image_file, cli):
    prepare(standin, image)
    code, _, err = cli(standin, "update", "--raw", image_file, "--no-wait")
    assert code == 0, err
    assert standin.reboots == [(0, 0x5A00)] and writes(standin) == []


# Reboot

def test_reboot_into_golden_and_back(standin, cli):
    standin.write_flash(VARIANT_START, b"\xff\x00bitstream")
    code, _, err = cli(standin, "reboot")
    assert code == 0, err
    assert (standin.image, standin.boot_id) == ("golden", 1)
    code, _, err = cli(standin, "reboot")
    assert code == 0, err
    assert (standin.image, standin.boot_id) == ("variant", 0)
    assert standin.reboots == [(0, 0x5A00), (1, 0x5A01)]


def test_reboot_with_its_response_lost(standin, connect):
    # The resend reaches the golden image, which refuses it for its boot ID
    standin.drop_response(REBOOT)
    info = connect(standin).reboot()
    assert standin.reboots == [(0, 0x5A00)] and standin.boot_id == 1
    assert info["boot_id"] == 1


def test_reboot_without_wait(make_standin, connect):
    standin = make_standin(reboot_time=0.5)
    connect(standin).reboot(wait=False)
    assert standin.reboots == [(0, 0x5A00)] and standin.boot_id == 0
