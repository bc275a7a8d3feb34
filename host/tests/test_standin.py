import time

from conftest import Client
from gisors_model import packets
from gisors_model.batch import BAD_ADDRESS, NOT_READY, OK, REFUSED, State, command_word
from standin import (CORE, ERASE_64K, FLASH_COMMAND, FLASH_LENGTH, FLASH_STATUS, PAGE_FIRST,
                     PAGE_PROGRAM, READ_DATA, REBOOT, WRITE_ENABLE, link_word)

READ, WRITE = packets.OP_READ, packets.OP_WRITE


def wait_state(client, state, limit=2.0):
    end = time.monotonic() + limit
    while time.monotonic() < end:
        status, word = client.read(CORE + 1)
        if status == OK and word >> 28 == state:
            return word
        time.sleep(0.005)
    raise AssertionError(f"batch status never reached {state}")


def flash_command(client, opcode, address, length=256):
    assert client.write(FLASH_LENGTH, length) == (OK, 0)
    return client.write(FLASH_COMMAND, opcode << 24 | address)


def wait_idle(client):
    end = time.monotonic() + 2
    while time.monotonic() < end:
        if client.read(FLASH_STATUS)[1] & 1 == 0:
            return
    raise AssertionError("flash stays busy")


# Shell and core windows

def test_shell_identity_and_access_rules(make_standin):
    standin = make_standin(variant="SUM", link_b=link_word(up=False, lost=True, retrains=3))
    client = Client(standin)
    assert client.read(0x000) == (OK, 0x47485354)
    assert client.read(0x001) == (OK, 0x00010000)
    assert client.read(0x002) == (OK, 1)
    assert client.read(0x003) == (OK, 0)
    assert client.read(0x005) == (OK, 0x0302)
    assert client.read(0x004) == (OK, 0x0009)
    assert client.read(0x008) == (OK, 0)
    assert client.write(0x000, 5) == (REFUSED, 0)
    assert client.read(0x00A) == (BAD_ADDRESS, 0)
    assert client.read(CORE) == (BAD_ADDRESS, 0)
    assert client.write(CORE + 1, 0) == (BAD_ADDRESS, 0)
    assert client.read(CORE + 3) == (OK, 0x1FFF)
    client.send(7, 0x000)
    payload, _ = client.socket.recvfrom(64)
    assert payload[4:6] == bytes([0x87, REFUSED])
    client.close()


def test_golden_core_window_answers_bad_address(make_standin):
    standin = make_standin(image="golden")
    client = Client(standin)
    assert client.read(0x002) == (OK, 0xF)
    assert client.read(0x003) == (OK, 1)
    assert client.read(CORE + 1) == (BAD_ADDRESS, 0)
    assert client.write(CORE, command_word("SWAP", 1)) == (BAD_ADDRESS, 0)
    client.close()


def test_release_word_and_filter_registers(standin, client):
    assert client.read(CORE + 6) == (OK, 0x0103)
    assert client.write(CORE + 6, 0) == (BAD_ADDRESS, 0)
    assert [client.read(CORE + 0x40 + offset) for offset in range(3)] == [(OK, 0), (OK, 0xFFFFFFFF), (OK, 0)]
    assert client.write(CORE + 0x40, 0x10) == (OK, 0)
    assert client.write(CORE + 0x41, 0x20) == (OK, 0)
    assert client.write(CORE + 0x42, 2) == (OK, 0)
    assert client.write(CORE + 0x42, 3) == (REFUSED, 0)
    assert [client.read(CORE + 0x40 + offset) for offset in range(3)] == [(OK, 0x10), (OK, 0x20), (OK, 2)]
    for addr in range(CORE + 0x43, CORE + 0x48):
        assert client.read(addr) == (OK, 0)
        assert client.write(addr, 1) == (BAD_ADDRESS, 0)


def test_release_1_0_has_no_filter(make_standin):
    standin = make_standin(release="1.0")
    client = Client(standin)
    assert client.read(CORE + 6) == (BAD_ADDRESS, 0)
    for addr in range(CORE + 0x40, CORE + 0x48):
        assert client.read(addr) == (OK, 0)
        assert client.write(addr, 1) == (BAD_ADDRESS, 0)
    standin.send_keys("a", [1, 2, 3])
    standin.seal()
    assert [client.read(CORE + addr)[1] for addr in range(0x028, 0x030)] == [0] * 8
    assert standin.expected(1, 3) == [(1, 0)] * 3
    client.close()


def test_filter_copied_at_swap_and_recorded(standin, client):
    client.write(CORE + 0x40, 10)
    client.write(CORE + 0x41, 19)
    client.write(CORE + 0x42, 1)
    standin.send_keys("a", [5, 15])
    assert client.write(CORE, command_word("SWAP", 1)) == (OK, 0)
    wait_state(client, State.SEALED)
    assert [client.read(CORE + addr)[1] for addr in range(0x028, 0x02B)] == [0, 0xFFFFFFFF, 0]
    assert standin.expected(5, 11) == [(1, 0)] + [(0, 0)] * 9 + [(1, 0)]

    standin.send_keys("a", [5, 10, 19, 20])
    standin.send_keys("b", [9, 10])
    assert client.write(CORE, command_word("CLEAR", 1)) == (OK, 0)
    wait_state(client, State.CLEAN)
    assert client.write(CORE, command_word("SWAP", 2)) == (OK, 0)
    wait_state(client, State.SEALED)
    words = [client.read(CORE + addr)[1] for addr in range(0x028, 0x030)]
    assert words == [10, 19, 1, 0, 2, 0, 1, 0]
    assert standin.expected(5, 16) == [(0, 0)] * 5 + [(2, 0)] + [(0, 0)] * 8 + [(1, 0), (0, 0)]


# Replay rule

def test_repeated_write_gets_saved_response(standin, client):
    assert client.write(CORE + 2, 4, tag=0x100) == (OK, 0)
    assert client.write(CORE + 2, 9, tag=0x100) == (OK, 0)
    assert standin.control.next_shift == 4
    assert standin.count(CORE + 2) == 1 and standin.count(CORE + 2, replayed=True) == 1


def test_fifth_saved_response_pushes_out_oldest(standin, client):
    client.write(CORE + 2, 1, tag=1)
    for tag in range(2, 6):
        client.write(CORE + 4, tag, tag=tag)
    client.write(CORE + 2, 7, tag=1)
    assert standin.control.next_shift == 7


def test_reads_and_read_commands_are_never_saved(standin, client):
    standin.seal({3: 5})
    client.read(CORE + 1)
    client.read(CORE + 1)
    assert standin.count(CORE + 1, op=READ) == 2
    assert client.write(CORE, command_word("READ", 1), tag=0x40) == (OK, 0)
    assert client.write(CORE, command_word("READ", 1), tag=0x40) == (NOT_READY, 0)
    wait_state(client, State.SEALED)
    assert client.write(CORE, command_word("READ", 1), tag=0x40) == (OK, 0)
    assert standin.count(CORE, command="READ") == 2


def test_status_3_is_not_saved(standin, client):
    standin.not_ready(CORE, command="SWAP")
    assert client.write(CORE, command_word("SWAP", 1), tag=9) == (NOT_READY, 0)
    assert client.write(CORE, command_word("SWAP", 1), tag=9) == (OK, 0)
    assert standin.count(CORE, command="SWAP") == 1


# Response faults

def test_dropped_response_is_executed_once_and_replayed(standin, client):
    standin.drop_response(CORE, command="SWAP")
    tag = client.send(WRITE, CORE, command_word("SWAP", 1))
    assert client.receive(timeout=0.1) is None
    client.send(WRITE, CORE, command_word("SWAP", 1), tag=tag)
    assert client.receive()["status"] == OK
    assert standin.count(CORE, command="SWAP") == 1


def test_late_response_goes_ahead_of_the_next_answer(standin, client):
    standin.late_response(0x000, op=READ)
    first = client.send(READ, 0x000)
    assert client.receive(timeout=0.1) is None
    second = client.send(READ, 0x001)
    assert client.receive()["tag"] == first
    assert client.receive()["tag"] == second


def test_duplicate_response_comes_again_later(standin, client):
    standin.duplicate_response(0x000, op=READ)
    first = client.send(READ, 0x000)
    assert client.receive()["tag"] == first
    second = client.send(READ, 0x001)
    assert [client.receive()["tag"], client.receive()["tag"]] == [first, second]


def test_held_answer_waits_for_the_same_register(standin, client):
    standin.duplicate_response(0x000, op=READ, release="same")
    first = client.send(READ, 0x000)
    assert client.receive()["tag"] == first
    second = client.send(READ, 0x001)
    assert client.receive()["tag"] == second
    third = client.send(READ, 0x000)
    assert [client.receive()["tag"], client.receive()["tag"]] == [first, third]


def test_dropped_request_is_not_executed(standin, client):
    standin.drop_request(CORE + 2)
    client.send(WRITE, CORE + 2, 6)
    assert client.receive(timeout=0.1) is None
    assert standin.count(CORE + 2) == 0 and standin.control.next_shift == 0


# Request faults and the request FIFO

def test_duplicated_request_runs_behind_the_next_one(standin, client):
    standin.duplicate_request(CORE + 2)
    tag = client.send(WRITE, CORE + 2, 6)
    assert client.receive()["tag"] == tag
    other = client.send(READ, 0x000)
    assert [client.receive()["tag"], client.receive()["tag"]] == [other, tag]
    assert standin.count(CORE + 2) == 1 and standin.count(CORE + 2, replayed=True) == 1


def test_held_request_waits_for_the_same_register(standin, client):
    standin.duplicate_request(CORE + 2, release="same")
    tag = client.send(WRITE, CORE + 2, 6)
    assert client.receive()["tag"] == tag
    assert client.write(CORE + 3, 0x55)[0] == OK
    other = client.send(WRITE, CORE + 2, 9)
    assert [client.receive()["tag"], client.receive()["tag"]] == [other, tag]
    assert standin.control.next_shift == 9 and standin.count(CORE + 2, replayed=True) == 1


def test_late_request_swaps_places_with_the_next_one(standin, client):
    standin.late_request(CORE + 2)
    first = client.send(WRITE, CORE + 2, 6)
    assert client.receive(timeout=0.1) is None
    second = client.send(WRITE, CORE + 2, 9)
    assert [client.receive()["tag"], client.receive()["tag"]] == [second, first]
    assert standin.control.next_shift == 6


def test_request_fifo_runs_in_order_and_drops_when_full(make_standin):
    standin = make_standin(request_time=0.01, queue_depth=3)
    client = Client(standin)
    tags = [client.send(READ, 0x000) for _ in range(5)]
    answered = [client.receive()["tag"] for _ in range(3)]
    assert answered == tags[:3] and client.receive(timeout=0.1) is None
    assert (standin.overflows, standin.most_queued) == (2, 3)
    assert [entry.tag for entry in standin.responses] == tags[:3]
    client.close()



def test_response_delay_holds_every_answer(make_standin):
    standin = make_standin(response_delay=0.05)
    client = Client(standin)
    tag = client.send(READ, 0x000)
    assert client.receive(timeout=0.02) is None
    assert client.receive(timeout=0.2)["tag"] == tag
    response, = standin.responses
    assert response.time - standin.arrivals[0].time >= 0.05
    client.close()


# Batches and result packets

def test_swap_seals_after_its_time(make_standin):
    standin = make_standin(seal_time=0.1)
    client = Client(standin)
    assert client.write(CORE, command_word("SWAP", 1)) == (OK, 0)
    assert client.read(CORE + 1) == (OK, State.SEALING << 28 | 2)
    wait_state(client, State.SEALED)
    client.close()


def test_read_stream_matches_model(make_standin):
    standin = make_standin(variant="SUM")
    client = Client(standin)
    standin.seal(standin.random_table())
    expected = standin.expected()
    assert client.write(CORE, command_word("READ", 1)) == (OK, 0)
    wait_state(client, State.SEALED)
    client.receive(timeout=0.05)
    batch, values = packets.parse_results("SUM", client.results)
    assert batch == 1 and [values[b] for b in range(8192)] == expected
    client.close()


def test_packet_faults(standin, client):
    standin.seal({0: 1})
    standin.fault_packets(read=0, drop={4}, swap=[(1, 2)], duplicate={7})
    client.write(CORE, command_word("READ", 1))
    wait_state(client, State.SEALED)
    client.receive(timeout=0.05)
    order = [packets.parse_payload("COUNT", p)[0]["packet_index"] for p in client.results]
    assert order[:8] == [0, 2, 1, 3, 5, 6, 7, 7] and len(order) == 103


def test_read_and_clear_leaves_table_clean(standin, client):
    standin.seal({10: 3, 20000: 4})
    client.write(CORE, command_word("READ_AND_CLEAR", 1))
    wait_state(client, State.CLEAN)
    client.receive(timeout=0.05)
    _, values = packets.parse_results("COUNT", client.results)
    assert values[20000] == (4, 0) and standin.expected(20000, 1) == [(0, 0)]


def test_record_of_retired_batch(standin, client):
    standin.set_record(frames_accepted_a=77, incomplete_b=1)
    standin.seal()
    assert client.read(CORE + 0x010) == (OK, 1)
    assert client.read(CORE + 0x013) == (OK, 2)
    assert client.read(CORE + 0x01A) == (OK, 77)


# Flash

def test_flash_protection_and_refused_flag(standin, client):
    assert flash_command(client, ERASE_64K, 0x800000) == (REFUSED, 0)
    assert client.read(FLASH_STATUS) == (OK, 2)
    assert flash_command(client, PAGE_PROGRAM, 0x7FFF80) == (REFUSED, 0)
    assert flash_command(client, READ_DATA, 0xFFFF01) == (REFUSED, 0)
    assert flash_command(client, 0xC7, 0) == (REFUSED, 0)
    assert client.write(FLASH_LENGTH, 257) == (REFUSED, 0)
    assert client.read(FLASH_LENGTH) == (OK, 256)
    assert flash_command(client, ERASE_64K, 0x7F8000) == (OK, 0)
    assert client.read(FLASH_STATUS)[1] & 2 == 0


def test_program_erase_and_busy(make_standin):
    standin = make_standin(busy_time=0.2)
    client = Client(standin)
    standin.write_flash(0x1000, b"\x00" * 16)
    assert client.write(PAGE_FIRST, 0x12345678) == (OK, 0)
    assert flash_command(client, PAGE_PROGRAM, 0x0100, 4) == (OK, 0)
    assert client.write(FLASH_COMMAND, WRITE_ENABLE << 24) == (NOT_READY, 0)
    assert client.read(PAGE_FIRST) == (NOT_READY, 0)
    wait_idle(client)
    assert standin.flash[0x100:0x104] == b"\xff" * 4

    flash_command(client, WRITE_ENABLE, 0)
    flash_command(client, PAGE_PROGRAM, 0x0100, 4)
    wait_idle(client)
    flash_command(client, WRITE_ENABLE, 0)
    flash_command(client, ERASE_64K, 0x0000)
    assert client.write(REBOOT, 0x5A00) == (REFUSED, 0)
    wait_idle(client)
    assert standin.flash[0x1000:0x1010] == b"\xff" * 16
    assert standin.flash[0x100:0x104] == b"\xff" * 4
    client.close()


def test_flash_read_back_and_corruption(standin, client):
    standin.corrupt_flash(0x202, xor=0x10)
    for index in range(64):
        client.write(PAGE_FIRST + index, 0x01020304 * (index + 1) & 0xFFFFFFFF)
    flash_command(client, WRITE_ENABLE, 0)
    flash_command(client, PAGE_PROGRAM, 0x200)
    wait_idle(client)
    flash_command(client, READ_DATA, 0x200)
    assert client.read(PAGE_FIRST) == (OK, 0x01021304)
    assert client.read(PAGE_FIRST + 1) == (OK, 0x02040608)


def test_refuse_hook_hits_chosen_command(standin, client):
    standin.refuse_flash(PAGE_PROGRAM, skip=1)
    flash_command(client, WRITE_ENABLE, 0)
    assert flash_command(client, PAGE_PROGRAM, 0x100) == (OK, 0)
    wait_idle(client)
    assert flash_command(client, PAGE_PROGRAM, 0x200) == (REFUSED, 0)
    assert client.read(FLASH_STATUS) == (OK, 2)


# Reboot

def test_reboot_to_golden_and_back(make_standin):
    standin = make_standin(reboot_time=0.1)
    standin.write_flash(0x100, b"\xff\x00image")
    client = Client(standin)
    assert client.write(REBOOT, 0x5A01) == (REFUSED, 0)
    assert client.write(REBOOT, 0x5B00) == (REFUSED, 0)
    assert client.write(REBOOT, 0x5A00) == (OK, 0)
    time.sleep(0.01)
    client.send(READ, 0x003)
    assert client.receive(timeout=0.05) is None
    time.sleep(0.1)
    assert client.read(0x003) == (OK, 1) and client.read(0x002) == (OK, 0xF)
    assert client.write(REBOOT, 0x5A01) == (OK, 0)
    time.sleep(0.15)
    assert client.read(0x003) == (OK, 0) and client.read(0x002) == (OK, 0)
    assert standin.reboots == [(0, 0x5A00), (1, 0x5A01)]
    client.close()


def test_blank_variant_range_boots_golden_again(make_standin):
    standin = make_standin(image="golden", reboot_time=0.05)
    client = Client(standin)
    assert client.write(REBOOT, 0x5A01) == (OK, 0)
    time.sleep(0.1)
    assert client.read(0x003) == (OK, 1)
    client.close()
