# Modbury-SST model test setup

import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

from modbury_model import TrackerState, covariance, dmax, tracker_update  # noqa: E402
from scenarios import Scenario, snapshots  # noqa: E402

TRACKER_BLOCKS = 40


@pytest.fixture(scope="session")
def tracked():
    scenario = Scenario(direct_amplitude=600, mirror_amplitude=300, count=64 * TRACKER_BLOCKS)
    samples = snapshots(scenario)
    state = TrackerState.initial()
    results = []
    for b in range(TRACKER_BLOCKS):
        R = covariance(samples[64 * b:64 * (b + 1)])
        result = tracker_update(state, R, dmax(R), 0xE000, 16)
        results.append(result)
        state = result.published_state()
    return scenario, state, results
