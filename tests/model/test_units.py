# Modbury-SST unit function tests

import pytest

from modbury_model import (ELEMENTS, ONE, SEED, TrackerState, cadd, cmul, conj, covariance,
                           csat, cshift, dmax,
                           entry_location, lock_step, path_powers, project, reciprocal, split,
                           tracker_update, weights)
from scenarios import Lcg, Scenario, phasors, bin_elevation, snapshots, steering_table


def complex_covariance(samples):
    R = {}
    for i in range(ELEMENTS):
        for j in range(i, ELEMENTS):
            total = sum(complex(*x[i]) * complex(*x[j]).conjugate() for x in samples)
            R[(i, j)] = (round(total.real), round(total.imag))
    return R


def covariance_errors(R, reference):
    return [key for key in reference if R[key] != reference[key]]


def test_covariance_matches_complex_sum():
    print("checking covariance against a direct complex computation")
    rng = Lcg(7)
    samples = [[(((rng.next() >> 20) - 2048), ((rng.next() >> 20) - 2048))
                for _ in range(ELEMENTS)] for _ in range(64)]
    samples[0][0] = (-2048, 2047)
    R = covariance(samples)
    reference = complex_covariance(samples)
    assert covariance_errors(R, reference) == []
    assert dmax(R) == max(reference[(i, i)][0] for i in range(ELEMENTS))
    assert all(R[(i, i)][1] == 0 for i in range(ELEMENTS))

    print("checking that a swapped conjugate is detected")
    swapped = {key: conj(value) for key, value in R.items()}
    assert covariance_errors(swapped, reference) != []

    print("checking full scale stays within 32 bits")
    extreme = [[(-2048, -2048)] * ELEMENTS for _ in range(64)]
    R = covariance(extreme)
    assert max(abs(v) for value in R.values() for v in value) == 1 << 29

    print("checking lane and bank placement")
    assert entry_location(0, 0, 0) == (0, 0)
    assert entry_location(4, 13, 0) == (0, 67)
    assert entry_location(4, 14, 1) == (1, 128)
    assert entry_location(15, 15, 1) == (1, 128 + 67)

    with pytest.raises(ValueError):
        covariance([[(2048, 0)] * ELEMENTS])


def reciprocal_worst(function):
    return max(abs(function(m) * m / 2 ** 31 - 1) for m in range(1 << 15, 1 << 16))


def test_reciprocal_accuracy():
    print("checking reciprocal relative error below 2^-14 over every m")
    worst = reciprocal_worst(reciprocal)
    print(f"  worst relative error {worst:.3e} (limit {2 ** -14:.3e})")
    assert worst < 2 ** -14

    print("checking that the seed alone is rejected by the same bound")
    assert reciprocal_worst(lambda m: SEED[(m >> 10) & 31]) >= 2 ** -14

    for bad in (0x7FFF, 0x10000):
        with pytest.raises(ValueError):
            reciprocal(bad)


def orthonormality_error(W):
    gram = [[sum(complex(*W[i][k]).conjugate() * complex(*W[i][l]) for i in range(ELEMENTS)) / 2 ** 28
             for l in range(2)] for k in range(2)]
    return max(abs(gram[0][0] - 1), abs(gram[1][1] - 1), abs(gram[0][1]))


def captured_fraction(W, elevation):
    # Columns are taken as orthonormal, so the projection is W^H a
    a = phasors(elevation)
    total = 0.0
    for k in range(2):
        p = sum(complex(*W[i][k]).conjugate() * a[i] for i in range(ELEMENTS)) / 2 ** 14
        total += abs(p) ** 2
    return total / ELEMENTS


def test_tracker_converges(tracked):
    scenario, state, results = tracked
    print(f"checking the basis after {len(results)} blocks of a two-ray signal")
    error = orthonormality_error(state.W)
    direct = captured_fraction(state.W, bin_elevation(scenario.direct_bin))
    mirror = captured_fraction(state.W, bin_elevation(scenario.mirror_bin))
    print(f"  orthonormality error {error:.4f}, captured direct {direct:.4f} mirrored {mirror:.4f}")
    assert error < 0.02
    assert direct > 0.98 and mirror > 0.98
    assert not any(r.det_low for r in results)

    print("checking the reduced G and exponents")
    for r in results:
        assert r.Eg == r.E + r.sg
        assert (r.h11, r.h22) == (r.g11 >> r.sg, r.g22 >> r.sg)
        assert max(abs(r.h11), abs(r.h22), abs(r.h12[0]), abs(r.h12[1])) < 1 << 15
        assert r.s <= r.E <= 63

    print("checking that the initial basis fails the same checks")
    initial = TrackerState.initial().W
    assert orthonormality_error(initial) < 0.02
    assert captured_fraction(initial, bin_elevation(scenario.mirror_bin)) < 0.98


def test_tracker_exponent_follows_level_drop(tracked):
    scenario, state, _ = tracked
    print("checking that E falls one step per block after a level drop")
    quiet = Scenario(direct_amplitude=75, mirror_amplitude=37, noise=2, count=64 * 4,
                     seed=scenario.seed)
    samples = snapshots(quiet, start=scenario.count)
    for b in range(4):
        R = covariance(samples[64 * b:64 * (b + 1)])
        result = tracker_update(state, R, dmax(R), 0xE000, 16)
        print(f"  block {b}: s {result.s} E {state.E} -> {result.E}")
        assert result.E == max(result.s, state.E - 1)
        if result.s < state.E:
            assert result.E == state.E - 1
        state = result.published_state()


def test_tracker_det_low_keeps_strong_column():
    print("checking that a singular G moves the stronger column, restarts the other and raises det_low")
    state = TrackerState.initial()
    R = {(i, j): (0, 0) for i in range(ELEMENTS) for j in range(i, ELEMENTS)}
    result = tracker_update(state, R, dmax(R), 0xE000, 16)
    assert result.det_low and result.W == state.W and result.y is None
    R[(0, 0)] = (1 << 24, 0)
    R[(0, 3)] = (1 << 23, 1 << 22)
    result = tracker_update(state, R, dmax(R), 0xE000, 16)
    assert result.det_low and result.y is not None
    assert [row[1] for row in result.W] == [row[1] for row in state.W]
    assert abs(result.W[0][0][0] - ONE) <= 2 and abs(result.W[3][0][0] - ONE // 2) <= 2
    R[(1, 1)] = (1 << 24, 0)
    result = tracker_update(state, R, dmax(R), 0xE000, 16)
    assert not result.det_low and result.y is not None


def wrong_weights(q_d, W):
    # Same as weights() but without the conjugates on q
    result = []
    for i in range(ELEMENTS):
        v = cadd(cmul(q_d[0], W[i][0]), cmul(q_d[1], W[i][1]))
        result.append(csat(cshift(v, 15), 16))
    return result


def response_errors(function, W, table, bins):
    errors = []
    for b in bins:
        a = table[b]
        q1, q2, _ = project(a, W)
        p = [sum(complex(*a[i]).conjugate() * complex(*W[i][k]) for i in range(ELEMENTS))
             for k in range(2)]
        projected = abs(p[0]) ** 2 + abs(p[1]) ** 2
        w = function((q1, q2), W)
        response = sum(complex(*w[i]).conjugate() * complex(*a[i]) for i in range(ELEMENTS))
        expected = projected / 2 ** 24
        if projected == 0 or abs(response - expected) > 0.005 * expected:
            errors.append((b, response, expected))
    return errors


def test_weights_keep_direct_ray(tracked):
    _, state, _ = tracked
    table = steering_table()
    # Strong projections only, so that the 16-bit rounding of the weights stays small
    bins = [23, 24, 25, 26, 27, 151, 152, 153, 154, 155]
    print("checking weight^H a = (|p1|^2 + |p2|^2) / 2^24 for complex steering vectors")
    assert any(abs(v[1]) > 50 for v in table[25])
    errors = response_errors(weights, state.W, table, bins)
    assert errors == [], errors

    print("checking that the formula without conjugates fails")
    errors = response_errors(wrong_weights, state.W, table, bins)
    print(f"  {len(errors)} of {len(bins)} bins rejected")
    assert len(errors) >= len(bins) - 1


def test_path_powers_unit():
    print("checking path powers on an exact diagonal case")
    q_d = ((1000, 0), (0, 0))
    q_m = ((0, 0), (0, 500))
    assert path_powers(q_d, q_m, 100, 25, (0, 0), 0) == ((100 << 22) // 1000 ** 2,
                                                         (25 << 22) // 500 ** 2)
    assert path_powers(q_d, q_d, 100, 25, (0, 0), 0) == (0, 0)
    assert path_powers(q_d, q_m, 1 << 14, 0, (0, 0), 30)[0] == (1 << 32) - 1

    print("checking split")
    assert split(0, 0) == 0
    assert split(1, 0) == 65535
    assert split(1, 1) == 32768
    assert split(10, 1) == (10 << 16) // 11


def lock_trace(psd_values, lock_on, lock_off):
    locked, count, trace = False, 0, []
    for psd in psd_values:
        locked, count = lock_step(locked, count, psd, lock_on, lock_off)
        trace.append(int(locked))
    return trace


def test_lock_step():
    print("checking that a miss clears the lock counter")
    on, off = (100, 3), (50, 3)
    assert lock_trace([100, 120, 99, 100, 100, 100, 49, 49, 50, 49, 49, 49],
                      on, off) == [0, 0, 0, 0, 0, 1, 1, 1, 1, 1, 1, 0]

    print("checking that lock-on needs two reports at counts 0 and 1, and lock-off one at count 0")
    assert lock_trace([100, 100, 0, 0, 100, 100], (100, 0), (50, 0)) == [0, 1, 0, 0, 0, 1]
    assert lock_trace([100, 0, 100, 100, 100], (100, 1), (50, 1)) == [0, 0, 0, 1, 1]
