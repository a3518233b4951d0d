"""Port table and pass schedule checks."""

import pytest

from model import schedule


@pytest.fixture(scope="module")
def timing():
    return schedule.load_package()


def test_static_table_has_no_conflict(timing):
    table = schedule.PortTable(timing)
    table.check()
    assert table.pass_latency() <= 112
    assert table.staging_depth() <= 4


def test_hyperperiod_at_full_load(timing):
    table = schedule.PortTable(timing)
    strip = schedule.Strip(table, seed=1).run(4 * schedule.HYPERPERIOD)
    assert len(strip.output_pairs) >= 8
    assert all(position["active"] for position in strip.positions)


def test_traffic_with_restarts_and_apb(timing):
    table = schedule.PortTable(timing)
    strip = schedule.Strip(table, seed=11, input_load=0.7, output_load=0.5, apb_load=0.1,
                           restarts=0.01).run(20 * schedule.HYPERPERIOD)
    assert strip.output_pairs == sorted(strip.output_pairs)
    assert strip.apb_count > 100


def test_sustained_rate(timing):
    strip = schedule.Strip(schedule.PortTable(timing), seed=3).run(20 * schedule.HYPERPERIOD)
    assert schedule.cycles_per_pair(strip) == 96


def test_measured_latency_matches_table(timing):
    table = schedule.PortTable(timing)
    strip = schedule.Strip(table, seed=5).run(6 * schedule.HYPERPERIOD)
    assert set(strip.latencies) == {table.pass_latency()}


def test_channel_reads_without_read_ahead_conflict(timing):
    table = schedule.PortTable(timing, read_ahead=False)
    with pytest.raises(schedule.ScheduleError, match="tap"):
        table.check()


def test_cleaned_rows_without_write_buffer_conflict(timing):
    # a longer result latency puts the third pass's cleaned rows on the next
    # position's received-value reads
    slow = timing._replace(result=timing.result + 5)
    with pytest.raises(schedule.ScheduleError, match="rx"):
        schedule.PortTable(slow, write_buffer=False).check()
    buffered = schedule.PortTable(slow)
    buffered.check()
    assert buffered.write_buffer_depth() > 0
    schedule.Strip(buffered, seed=2).run(3 * schedule.HYPERPERIOD)


def test_dynamic_checker_catches_a_stolen_cycle(timing):
    table = schedule.PortTable(timing)
    # pretend the input may write in the received-value read cycles
    table.input_write_allowed = lambda phase: True
    with pytest.raises(schedule.ScheduleError, match="used by"):
        schedule.Strip(table, seed=1, input_load=0.5).run(20 * schedule.HYPERPERIOD)
