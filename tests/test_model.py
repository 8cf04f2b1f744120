# =============================================================================
# test_model.py : quick checks of the reference and cycle models
# =============================================================================

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import bpe_model
import bpe_perf


def test_selftest_subset():
    assert bpe_model.run_selftest(quick=True, verbose=False) == 0


@pytest.mark.parametrize("fault", sorted(bpe_model.FAULTS))
def test_planted_fault_is_caught(fault):
    assert bpe_model.run_selftest(quick=True, fault=fault, verbose=False, stop_at_failure=True) > 0


def test_cycle_model_frame():
    words = bpe_model.workload_frame(1)
    run = bpe_perf.run_frame(words, 12, 8)
    assert run["phases"]["total"] == sum(run["phases"][name] for name, _ in bpe_perf.BUDGET[:5])
    assert run["phases"]["total"] <= bpe_perf.FRAME_LIMIT


def test_cycle_model_fault_is_caught():
    words = bpe_model.workload_frame(1)
    with pytest.raises(bpe_perf.PerfError):
        bpe_perf.run_frame(words, 12, 8, fault="bank-double")
