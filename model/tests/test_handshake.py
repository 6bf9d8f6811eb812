import pytest

import handshake

# Bounds: core resets and APB resets after the power-up resets of both
# domains, transfers, and in the liveness runs the most edges of one clock
# in a row. The number of edges is not bounded.
SAFETY_BOUNDS = (
    handshake.Bounds(core_resets=2, apb_resets=0, transfers=2),
    handshake.Bounds(core_resets=1, apb_resets=1, transfers=2),
)
LIVENESS_BOUNDS = (
    handshake.Bounds(core_resets=1, apb_resets=0, transfers=2, ratio=3),
    handshake.Bounds(core_resets=0, apb_resets=1, transfers=2, ratio=3),
)
WINDOWS = (handshake.SINCE_EDGE, handshake.AT_CHANGE)
STALE_LAUNCH = "launched on a view of the ready flag sampled before the latest core reset began"

# Each known bad report with the smallest bounds at which it fails
BAD_REPORTS = (
    (handshake.LEVEL, SAFETY_BOUNDS[0]),
    (handshake.CLEARED_EPOCH, SAFETY_BOUNDS[0]),
    (handshake.VALID_EPOCH, SAFETY_BOUNDS[1]),
)


def name(bounds):
    return "core%d-apb%d-transfers%d" % (bounds.core_resets, bounds.apb_resets, bounds.transfers)


# The bad reports run in the narrower window, so that their failures don't
# depend on the wider one.
@pytest.mark.parametrize("report,bounds", BAD_REPORTS, ids=[report for report, _ in BAD_REPORTS])
def test_bad_report_launches_on_stale_view(report, bounds):
    explorer = handshake.Explorer(report, bounds, handshake.AT_CHANGE)
    result = explorer.run(liveness=False, stop=True)
    print(explorer.summary(result))
    assert result.violation is not None
    assert STALE_LAUNCH in result.violation


@pytest.mark.parametrize("window", WINDOWS)
@pytest.mark.parametrize("bounds", SAFETY_BOUNDS, ids=name)
def test_epoch_safety(bounds, window):
    explorer = handshake.Explorer(handshake.EPOCH, bounds, window)
    result = explorer.run(liveness=False, stop=True)
    text = explorer.summary(result)
    print(text)
    if result.violation:
        pytest.fail(text, pytrace=False)


@pytest.mark.parametrize("window", WINDOWS)
@pytest.mark.parametrize("bounds", LIVENESS_BOUNDS, ids=name)
def test_epoch_returns_to_ready(bounds, window):
    explorer = handshake.Explorer(handshake.EPOCH, bounds, window)
    result = explorer.run()
    text = explorer.summary(result)
    print(text)
    if result.violation or result.liveness_failure:
        pytest.fail(text, pytrace=False)
