import pytest

from conftest import missing_ranges, table_text
from gisors_model.batch import State
from standin import CORE

VARIANTS = {"COUNT": 32768, "SUM": 8192}


def values_of(result):
    return [tuple(value) for value in result.values]


@pytest.fixture(params=sorted(VARIANTS))
def variant(request):
    return request.param


@pytest.fixture
def sealed(make_standin, variant):
    standin = make_standin(variant=variant)
    standin.seal(standin.random_table())
    return standin


# Whole table and range

def test_read_whole_table(sealed, variant, cli, tmp_path):
    expected = sealed.expected()
    out = tmp_path / "table.csv"
    code, _, err = cli(sealed, "read", "1", "--out", out)
    assert code == 0, err
    assert out.read_bytes().decode() == table_text(variant, 1, 0, expected)
    assert sealed.count(CORE, command="READ") == 1
    assert sealed.state() == (State.SEALED, 2)


def test_read_range(sealed, variant, cli, tmp_path):
    first, count = (1000, 700) if variant == "COUNT" else (8000, 192)
    expected = sealed.expected(first, count)
    out = tmp_path / "range.csv"
    code, _, err = cli(sealed, "read", "1", "--out", out, "--first", first, "--count", count)
    assert code == 0, err
    assert out.read_bytes().decode() == table_text(variant, 1, first, expected)
    assert [(read["first"], read["count"]) for read in sealed.reads] == [(first, count)]


def test_read_api_result(sealed, variant, connect):
    result = connect(sealed).read_table(1)
    assert (result.variant, result.batch, result.first, result.count) == (
        0 if variant == "COUNT" else 1, 1, 0, VARIANTS[variant])
    assert not result.clear and result.duplicates == 0 and list(result.recovered) == []
    assert values_of(result) == sealed.expected()


# Result packet faults

@pytest.mark.parametrize("dropped", [{5, 6, 50}, {0}, {"last"}])
def test_lost_packets_are_read_again(sealed, variant, connect, dropped):
    total = 103 if variant == "COUNT" else 74
    dropped = {total - 1 if index == "last" else index for index in dropped}
    sealed.fault_packets(read=0, drop=dropped)
    result = connect(sealed).read_table(1)
    assert values_of(result) == sealed.expected()

    ranges = missing_ranges(variant, 0, VARIANTS[variant], dropped)
    recovered = sorted(tuple(entry) for entry in result.recovered)
    assert sum(count for _, count in recovered) == sum(count for _, count in ranges)
    assert {b for first, count in recovered for b in range(first, first + count)} == {
        b for first, count in ranges for b in range(first, first + count)}
    assert [(read["kind"], read["first"], read["count"]) for read in sealed.reads[1:]] == [
        ("read", first, count) for first, count in recovered]
    assert sealed.state() == (State.SEALED, 2)


def test_lost_packet_of_a_range_read(sealed, variant, cli, tmp_path):
    first, count = (1000, 1000) if variant == "COUNT" else (100, 300)
    sealed.fault_packets(read=0, drop={1})
    out = tmp_path / "range.csv"
    code, _, err = cli(sealed, "read", "1", "--out", out, "--first", first, "--count", count)
    assert code == 0, err
    assert out.read_bytes().decode() == table_text(variant, 1, first, sealed.expected(first, count))
    again = [(read["first"], read["count"]) for read in sealed.reads[1:]]
    assert again == missing_ranges(variant, first, count, {1})


def test_reordered_packets(sealed, variant, connect):
    sealed.fault_packets(read=0, swap=[(3, 4), (0, 60)], shuffle=variant == "SUM")
    result = connect(sealed).read_table(1)
    assert values_of(result) == sealed.expected()
    assert list(result.recovered) == [] and len(sealed.reads) == 1


def test_duplicate_packet_is_counted(sealed, connect):
    sealed.fault_packets(read=0, duplicate={7, 8}, swap=[(2, 9)])
    result = connect(sealed).read_table(1)
    assert values_of(result) == sealed.expected()
    assert result.duplicates == 2 and len(sealed.reads) == 1


def test_packets_ahead_of_read_response(sealed, connect):
    sealed.packets_first = True
    result = connect(sealed).read_table(1)
    assert values_of(result) == sealed.expected()
    assert len(sealed.reads) == 1


# Lost READ command and response

def test_read_not_resent_when_its_response_is_lost(sealed, connect):
    sealed.drop_response(CORE, command="READ")
    result = connect(sealed).read_table(1)
    assert values_of(result) == sealed.expected()
    assert len(sealed.arrived(CORE, command="READ")) == 1 and len(sealed.reads) == 1


def test_read_lost_on_the_way_is_issued_with_a_new_tag(sealed, connect):
    sealed.drop_request(CORE, command="READ")
    result = connect(sealed).read_table(1)
    assert values_of(result) == sealed.expected()
    reads = sealed.arrived(CORE, command="READ")
    assert len(reads) == 2 and reads[0].tag != reads[1].tag and len(sealed.reads) == 1


def test_read_waits_while_batch_seals(make_standin, variant, connect):
    standin = make_standin(variant=variant, seal_time=0.2)
    standin.load({4: 9})
    device = connect(standin)
    assert device.swap() == 1
    device.wait_sealed(1)
    assert values_of(device.read_table(1, first=0, count=8)) == [(0, 0)] * 4 + [(9, 0)] + [(0, 0)] * 3


# Read and clear

def test_read_clear_whole_table(sealed, variant, cli, tmp_path):
    expected = sealed.expected()
    out = tmp_path / "table.csv"
    code, _, err = cli(sealed, "read-clear", "1", "--out", out)
    assert code == 0, err
    assert out.read_bytes().decode() == table_text(variant, 1, 0, expected, clear=True)
    assert sealed.count(CORE, command="READ_AND_CLEAR") == 1
    assert sealed.state() == (State.CLEAN, 2)


def test_read_clear_with_a_lost_packet_fails(sealed, variant, cli, tmp_path):
    sealed.fault_packets(read=0, drop={10})
    out = tmp_path / "table.csv"
    code, _, err = cli(sealed, "read-clear", "1", "--out", out)
    first = 10 * (320 if variant == "COUNT" else 112)
    assert code == 1
    assert not out.exists()
    assert str(first) in err
    assert len(sealed.arrived(CORE, command="READ_AND_CLEAR")) == 1
    assert sealed.count(CORE, command="READ") == 0


def test_read_clear_with_its_response_lost(sealed, connect):
    expected = sealed.expected()
    sealed.drop_response(CORE, command="READ_AND_CLEAR")
    result = connect(sealed).read_clear(1)
    assert values_of(result) == expected
    assert len(sealed.arrived(CORE, command="READ_AND_CLEAR")) == 1


# A copy of the READ-AND-CLEAR meets the read that the first one started, or
# the clean table it left, and only the copy's answer reaches the host.

@pytest.mark.parametrize("delay", [0.005, 0.1], ids=["running", "finished"])
def test_read_clear_answered_only_by_its_copy(sealed, variant, cli, tmp_path, delay):
    expected = sealed.expected()
    sealed.drop_response(CORE, command="READ_AND_CLEAR")
    sealed.duplicate_request(CORE, command="READ_AND_CLEAR", delay=delay)
    out = tmp_path / "table.csv"
    code, _, err = cli(sealed, "read-clear", "1", "--out", out)
    assert code == 0, err
    assert out.read_bytes().decode() == table_text(variant, 1, 0, expected, clear=True)
    assert len(sealed.arrived(CORE, command="READ_AND_CLEAR")) == 1
    assert sealed.count(CORE, command="READ_AND_CLEAR") == 1 + (delay > 0.05)
    assert sealed.count(CORE, command="CLEAR") == 0
    assert sealed.state() == (State.CLEAN, 2)


def test_read_clear_refused_with_no_packets_fails(sealed, cli, tmp_path):
    sealed.refuse(CORE, command="READ_AND_CLEAR")
    out = tmp_path / "table.csv"
    code, _, err = cli(sealed, "read-clear", "1", "--out", out)
    assert code == 1 and "no packet came" in err
    assert not out.exists()
    assert sealed.state() == (State.SEALED, 2)


def test_read_clear_lost_on_the_way_is_not_issued_again(sealed, cli, tmp_path):
    sealed.drop_request(CORE, command="READ_AND_CLEAR")
    out = tmp_path / "table.csv"
    code, _, err = cli(sealed, "read-clear", "1", "--out", out)
    assert code == 3 and err.strip()
    assert not out.exists()
    assert len(sealed.arrived(CORE, command="READ_AND_CLEAR")) == 1
    assert sealed.state() == (State.SEALED, 2)


def test_read_clear_api(sealed, connect):
    expected = sealed.expected()
    result = connect(sealed).read_clear(1)
    assert result.clear and values_of(result) == expected


def test_read_then_clear(sealed, variant, cli, tmp_path):
    expected = sealed.expected()
    out = tmp_path / "table.csv"
    code, _, err = cli(sealed, "read", "1", "--out", out, "--clear")
    assert code == 0, err
    lines = out.read_text().splitlines()
    head = f"# gisors-table/1 variant={variant} batch=1 first=0 count={VARIANTS[variant]} clear="
    assert lines[0].startswith(head)
    assert lines[1:] == table_text(variant, 1, 0, expected).splitlines()[1:]
    assert sealed.count(CORE, command="READ") == 1 and sealed.count(CORE, command="CLEAR") == 1
    assert sealed.arrived(CORE, command="CLEAR")[0].time > sealed.arrived(CORE, command="READ")[0].time
