import pytest

from gisors_model.batch import BAD_ADDRESS, NOT_READY, OK, REFUSED, BatchControl, State, command_word


def sealed(variant="COUNT"):
    control = BatchControl(variant)
    assert control.command("SWAP", 1) == OK
    control.finish()
    return control


def test_power_on():
    control = BatchControl("COUNT")
    assert control.active.number == 1 and control.retired is None and control.state == State.CLEAN
    assert (control.active.shift, control.active.mask) == (0, 0x7FFF)
    assert control.read(0x001) == (OK, 1)
    assert control.read(0x005) == (OK, 32768)
    assert control.read(0x042) == (OK, 0)
    assert control.read(0x100) == (BAD_ADDRESS, 0)


def test_swap_names_the_active_batch_and_copies_the_next_map():
    control = BatchControl("SUM")
    control.write(0x002, 0x23)
    control.write(0x003, 0xFFFF)
    assert control.command("SWAP", 2) == REFUSED
    assert control.command("SWAP", 0) == REFUSED
    assert control.write(0x000, command_word("SWAP", 1)) == OK
    assert control.state == State.SEALING and control.active.number == 2 and control.retired.number == 1
    assert (control.active.shift, control.active.mask) == (3, 0x1FFF)
    assert (control.retired.shift, control.retired.mask) == (0, 0x1FFF)


def test_second_swap_is_refused_until_the_retired_table_is_clean():
    control = BatchControl("COUNT")
    control.command("SWAP", 1)
    assert control.command("SWAP", 2) == REFUSED
    control.finish()
    assert control.command("SWAP", 2) == REFUSED
    assert control.command("CLEAR", 1) == OK
    assert control.command("SWAP", 2) == REFUSED
    control.finish()
    assert control.command("SWAP", 2) == OK


def test_read_only_on_the_sealed_batch():
    control = BatchControl("COUNT")
    control.command("SWAP", 1)
    assert control.command("READ", 1) == REFUSED
    control.finish()
    assert control.command("READ", 2) == REFUSED
    assert control.command("READ", 1) == OK
    assert control.last_action == ("read", 0, 32768)
    assert control.command("READ", 1) == NOT_READY
    assert control.command("CLEAR", 1) == NOT_READY
    assert control.command("READ_AND_CLEAR", 1) == NOT_READY
    control.finish()
    assert control.state == State.SEALED
    assert control.command("READ", 1) == OK


@pytest.mark.parametrize("first, count, status", [
    (0, 0, REFUSED), (32767, 1, OK), (32767, 2, REFUSED), (100, 200, OK), (0, 32768, OK)])
def test_read_range(first, count, status):
    control = sealed()
    control.write(0x004, first)
    control.write(0x005, count)
    assert control.command("READ", 1) == status


def test_late_and_duplicate_commands_are_refused_by_number():
    control = sealed()
    assert control.command("READ_AND_CLEAR", 1) == OK
    control.finish()
    assert control.state == State.CLEAN
    assert control.command("CLEAR", 1) == REFUSED
    assert control.command("READ", 1) == REFUSED
    assert control.command("SWAP", 2) == OK
    assert control.command("SWAP", 2) == REFUSED
    control.finish()
    assert control.command("CLEAR", 1) == REFUSED
    assert control.command(9, 2) == REFUSED
    assert control.command(0, 2) == REFUSED


def test_batch_number_wraps():
    control = BatchControl("COUNT")
    control.active.number = 0xFFFF
    assert control.command("SWAP", 0xFFFF) == OK
    assert control.active.number == 0


def test_sort_reset_flags_active_and_sealing_batches():
    control = BatchControl("COUNT")
    control.command("SWAP", 1)
    control.reset("sort")
    flags = {"sort_reset", "incomplete_a", "incomplete_b"}
    assert control.active.flags == flags and control.retired.flags == flags
    control.finish()
    control.reset("sort")
    assert control.retired.flags == flags


def test_bin_reset_loses_the_retired_table_and_clears_internally():
    control = sealed()
    control.reset("bin")
    assert control.retired.flags == {"table_lost"}
    assert control.active.flags == {"bin_reset", "incomplete_a", "incomplete_b"}
    assert control.state == State.CLEARING
    assert control.command("READ", 1) == NOT_READY
    assert control.command("SWAP", 2) == NOT_READY
    control.finish()
    assert control.command("SWAP", 2) == OK


def test_bin_reset_with_a_clean_retired_table_loses_nothing_retired():
    control = sealed()
    control.command("CLEAR", 1)
    control.finish()
    control.reset("bin")
    assert "table_lost" not in control.retired.flags


def test_tx_reset_abandons_a_read():
    control = sealed()
    control.command("READ", 1)
    control.reset("tx")
    assert [c.state for c in control.outcomes()] == [State.READING, State.SEALED]
    control.finish()
    assert control.state == State.SEALED and not control.retired.flags
    control.command("READ_AND_CLEAR", 1)
    control.reset("tx")
    assert control.retired.flags == {"table_lost"}
    assert [c.state for c in control.outcomes()] == [State.READ_CLEARING, State.CLEARING, State.CLEAN]


def test_ctrl_reset_renumbers_the_active_batch():
    control = sealed()
    control.write(0x002, 4)
    active = control.active
    control.reset("ctrl")
    assert control.active is active and active.number == 1 and "ctrl_reset" in active.flags
    assert control.retired is None and control.next_shift == 0
    assert control.command("SWAP", 1) == NOT_READY
    control.finish()
    assert control.command("SWAP", 1) == OK


@pytest.mark.parametrize("domain, link", [("linka", "a"), ("linkb", "b")])
def test_link_reset_marks_that_link_only(domain, link):
    control = BatchControl("SUM")
    control.reset(domain)
    assert control.active.flags == {f"link_lost_{link}", f"incomplete_{link}"}


def test_rx_reset_changes_nothing():
    control = sealed()
    control.reset("rx")
    assert control.state == State.SEALED and not control.active.flags


def test_unknown_domain():
    with pytest.raises(ValueError):
        BatchControl("COUNT").reset("osc")


# Status 3

def reading(variant="COUNT"):
    control = sealed(variant)
    assert control.command("READ", 1) == OK
    return control


@pytest.mark.parametrize("op, batch", [
    ("READ", 1), ("CLEAR", 1), ("READ_AND_CLEAR", 1), ("READ", 7), ("CLEAR", 0)])
def test_read_clear_commands_wait_for_a_running_read(op, batch):
    control = reading()
    assert control.command(op, batch) == NOT_READY
    assert control.state == State.READING and control.last_action is None


def test_swap_during_a_read_is_refused_not_busy():
    control = reading()
    assert control.command("SWAP", 2) == REFUSED
    assert control.command(9, 1) == REFUSED


def test_read_after_the_read_has_ended_streams_again():
    control = reading()
    control.write(0x005, 0)
    assert control.command("READ", 1) == NOT_READY
    control.write(0x005, 4)
    control.finish()
    assert control.command("READ", 1) == OK and control.last_action == ("read", 0, 4)


@pytest.mark.parametrize("op", ["READ", "CLEAR", "READ_AND_CLEAR"])
def test_read_clear_commands_wait_for_a_running_read_and_clear(op):
    control = sealed()
    assert control.command("READ_AND_CLEAR", 1) == OK
    assert control.command(op, 1) == NOT_READY
    control.finish()
    assert control.command(op, 1) == REFUSED


def test_second_clear_is_busy_then_refused():
    control = sealed()
    assert control.command("CLEAR", 1) == OK
    assert control.command("CLEAR", 1) == NOT_READY
    assert control.command("CLEAR", 0) == NOT_READY
    assert control.command("READ", 1) == NOT_READY
    assert control.command("SWAP", 2) == REFUSED
    control.finish()
    assert control.command("CLEAR", 1) == REFUSED
    assert control.command("SWAP", 2) == OK


@pytest.mark.parametrize("op, batch", [("SWAP", 2), ("READ", 1), ("CLEAR", 1), ("READ_AND_CLEAR", 1), (9, 1)])
def test_every_batch_command_waits_for_the_bin_recovery(op, batch):
    control = sealed()
    control.reset("bin")
    assert control.command(op, batch) == NOT_READY
    assert control.state == State.CLEARING and control.active.number == 2


def test_bin_reset_while_sealing_seals_the_lost_batch_after_the_recovery():
    control = BatchControl("COUNT")
    control.command("SWAP", 1)
    control.reset("bin")
    assert control.status_word() >> 28 == State.CLEARING
    assert control.command("SWAP", 2) == NOT_READY
    control.finish()
    assert control.recovery is None and control.state == State.CLEARING
    assert control.command("SWAP", 2) == REFUSED
    assert control.command("READ", 1) == REFUSED
    assert control.command("CLEAR", 1) == REFUSED
    control.finish()
    assert control.state == State.CLEAN
    assert control.command("SWAP", 2) == OK


@pytest.mark.parametrize("op, batch", [("SWAP", 1), ("SWAP", 2), ("READ", 1), ("CLEAR", 0), (0, 1)])
def test_every_batch_command_waits_for_the_ctrl_recovery(op, batch):
    control = sealed()
    control.reset("ctrl")
    assert control.command(op, batch) == NOT_READY
    control.finish()
    assert control.state == State.CLEAN and control.recovery is None


def test_after_the_ctrl_recovery_only_swap_one_is_accepted():
    control = sealed()
    control.reset("ctrl")
    control.finish()
    assert control.command("READ", 1) == REFUSED
    assert control.command("CLEAR", 0) == REFUSED
    assert control.command("SWAP", 2) == REFUSED
    assert control.command("SWAP", 1) == OK


def test_sort_recovery_is_busy_and_ends_before_the_seal():
    control = BatchControl("COUNT")
    control.command("SWAP", 1)
    control.reset("sort")
    assert control.command("SWAP", 2) == NOT_READY
    assert control.command("READ", 1) == NOT_READY
    control.finish()
    assert control.state == State.SEALING and control.command("READ", 1) == REFUSED
    control.finish()
    assert control.command("READ", 1) == OK


def test_sort_reset_does_not_stop_a_read():
    control = reading()
    control.reset("sort")
    assert [c.state for c in control.outcomes()] == [State.READING, State.READING, State.SEALED]
    assert [c.command("CLEAR", 1) for c in control.outcomes()] == [NOT_READY, NOT_READY, OK]


def test_tx_reset_during_read_and_clear_keeps_the_channel_busy():
    control = sealed()
    control.command("READ_AND_CLEAR", 1)
    control.reset("tx")
    for _ in range(2):
        assert control.command("READ", 1) == NOT_READY
        assert control.command("SWAP", 2) == REFUSED
        control.finish()
    assert control.command("SWAP", 2) == OK


@pytest.mark.parametrize("read", [False, True])
def test_wait_steps_end_the_recovery_they_wait_for(read):
    control = BatchControl("COUNT")
    control.command("SWAP", 1)
    control.reset("sort")
    control.settle(read=read)
    assert control.recovery is None
    assert control.state == (State.SEALING if read else State.SEALED)
    control = sealed()
    control.reset("bin")
    control.settle(read=read)
    assert (control.recovery is None) == read


def test_unlisted_and_read_only_core_words():
    control = BatchControl("COUNT")
    for addr in (0x001, 0x006, 0x00F, 0x010, 0x03F, 0x043, 0x047, 0x048, 0xFFF):
        assert control.write(addr, 0) == BAD_ADDRESS
    assert control.read(0x000) == (BAD_ADDRESS, 0)
    assert control.read(0x048) == (BAD_ADDRESS, 0)
    assert control.read(0x010) == (OK, None)
    assert control.status_word() == 1
