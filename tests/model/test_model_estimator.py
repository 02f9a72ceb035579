import pytest

import interpolator_fit
import combiner_model

from combiner_model import DEPTHS, WINDOW, Estimator
from model_echo import bursts, firing_pair, speckle, tone

WINDOWS = DEPTHS // WINDOW
LAGS = range(-8, 9)
SIGNALS = {
    "tone": tone(),
    "speckle": speckle(seed=1),
    "bursts": bursts(),
}


def window_lags(first, inverted):
    estimator = Estimator()
    for depth, value in enumerate(first):
        estimator.write(depth, value)
    lags = []
    for depth, value in enumerate(inverted):
        peak = estimator.correlate(depth, value)
        if peak is not None:
            lags.append(peak[0])
    assert len(lags) == WINDOWS
    return lags


def windows_with_signal(first):
    # a window carries signal when its 8-bit reference energy reaches a tenth of the largest
    energy = [sum((value >> 8) ** 2 for value in first[WINDOW * window:WINDOW * (window + 1)])
              for window in range(WINDOWS)]
    return [window for window in range(WINDOWS) if energy[window] >= 0.1 * max(energy)]


def survey(signal):
    errors = {}
    misses = []
    for lag in LAGS:
        first, inverted = firing_pair(signal, lag)
        estimates = window_lags(first, inverted)
        for window in windows_with_signal(first):
            error = estimates[window] - lag
            errors[error] = errors.get(error, 0) + 1
            if abs(error) > 1:
                misses.append((lag, window, estimates[window]))
    return errors, misses


def describe(name, errors, misses):
    total = sum(errors.values())
    spread = ", ".join(f"{error:+d}/8: {count}" for error, count in sorted(errors.items()))
    return f"{name}: {len(misses)} of {total} windows beyond 1/8 sample ({spread})"


SPECKLE_MISS = "3 of 2074 windows miss by 2/8"
BURSTS_MISS = "7 of 1088 windows miss by 2/8"


@pytest.mark.parametrize("name", [
    "tone",
    pytest.param("speckle", marks=pytest.mark.xfail(strict=True, reason=SPECKLE_MISS)),
    pytest.param("bursts", marks=pytest.mark.xfail(strict=True, reason=BURSTS_MISS)),
])
def test_lag_within_one_step(name):
    errors, misses = survey(SIGNALS[name])
    print(describe(name, errors, misses))
    assert sum(errors.values()) > 0
    assert not misses, describe(name, errors, misses) + f", first misses (lag, window, estimate): {misses[:5]}"


def window_peak(store, sample_depth, sample):
    estimator = Estimator()
    for depth, value in enumerate(store):
        estimator.write(depth, 256 * value)
    peaks = [estimator.correlate(depth, sample if depth == sample_depth else 0) for depth in range(WINDOW)]
    return peaks[-1]


def check_tie_rule():
    # one reference sample against a store with a notch: lags -8 and +8 tie at the top
    notch = [-100] * DEPTHS
    notch[5] = 0
    assert window_peak(notch, 5, 256 * 50) == (-8, True)

    # a flat store makes all 17 lags equal
    assert window_peak([-100] * DEPTHS, 5, 256 * 50) == (0, True)


def test_tie_rule():
    check_tie_rule()


def test_tie_rule_fails_when_positive_lag_wins(monkeypatch):
    import combiner_model
    positive_first = (0,) + tuple(sign * step for step in range(1, 9) for sign in (1, -1))
    monkeypatch.setattr(combiner_model, "LAG_ORDER", positive_first)
    with pytest.raises(AssertionError):
        check_tie_rule()


def test_interpolator_is_the_fit():
    assert tuple(interpolator_fit.table()) == combiner_model.INTERPOLATOR[1:]
