"""Throughput model runs."""

import pytest

from model import throughput


@pytest.mark.parametrize("slots", [8, 16, 24])
def test_workload_prefix(slots):
    plans = throughput.case_plans("workload")[:24]
    result = throughput.Model(plans, slots).run()
    print(f"{slots} positions: {result['bytes_per_cycle']:.2f} bytes per cycle")
    assert 0.5 < result["bytes_per_cycle"] <= 4.0
    assert 0.0 < result["index_served"] <= 1.0
    assert 0.0 < result["history_load"] <= 1.0


@pytest.mark.parametrize("name", ["selfmatch", "dictend", "samebank", "sizes"])
def test_small_cases_finish(name):
    for policy in ("eager", "owned"):
        result = throughput.run_case(name, 8, policy)
        assert result["cycles"] > 0


def test_more_positions_help():
    plans = throughput.case_plans("workload")[:40]
    few = throughput.Model(plans, 8).run()["bytes_per_cycle"]
    many = throughput.Model(plans, 24).run()["bytes_per_cycle"]
    assert many > few


def test_takeover_of_unreferenced_entries_only_stalls():
    plans = throughput.case_plans("workload")[:20]
    throughput.Model(plans, 8).run()
    with pytest.raises(RuntimeError, match="no frame"):
        throughput.Model(plans, 8, takeover="unreferenced").run()
