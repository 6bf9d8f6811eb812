import numpy as np
import pytest

import gen_cases as cases
import nce_model as nce


def test_clock_edges_and_sample_points_never_meet():
    core = set()
    for cycle in range(20000):
        edge = nce.core_edge_ps(cycle)
        core.update((edge, edge + nce.CORE_PERIOD_PS - nce.SAMPLE_LEAD_PS))
    for cycle in range(8000):
        edge = nce.apb_edge_ps(cycle)
        assert not {edge, edge + nce.DRIVE_DELAY_PS, edge + nce.APB_PERIOD_PS - nce.SAMPLE_LEAD_PS} & core


def test_workload_cycle_counts():
    for build, cycles in ((cases.perf_workload, 9216), (cases.redundant_workload, 18432)):
        case = build()
        assert case.sim.engine.perf_cycles == cycles
        reads = [t.prdata for t in case.sim.transfers if not t.write and t.address == nce.PERF_CYCLES]
        assert reads == [cycles]


def small_job(mode, diag=0):
    rng = np.random.default_rng(9)
    layer = cases.random_layer(rng, 1, 2, 4, 1)
    case = cases.Case("latency")
    case.place(layer.weight_image(cases.WEIGHT_BASE))
    case.place(layer.input_image(cases.INPUT_BASE))
    case.begin()
    case.configure(mode | cases.RELOAD, layer, cases.WEIGHT_BASE, cases.INPUT_BASE, cases.OUTPUT_BASE,
                   cases.quant(3, 11, 0))
    if diag:
        case.write(nce.DIAG, diag)
    case.start()
    case.wait_job()
    return case, layer


def first(case, kind):
    return next(entry[0] for entry in case.sim.engine.log if entry[1] == kind)


def test_start_fill_issue_and_commit_latencies():
    case, layer = small_job(cases.PERF)
    trace = case.sim.trace
    start = first(case, "start")
    assert not trace[start + 1][0] & 1 and trace[start + 2][0] & 1
    weight_words = 72 * 2 * 1
    fill_words = 3 * 6 * 1
    last_fill_grant = start + 2 + weight_words + fill_words - 1
    assert trace[last_fill_grant][1] == cases.INPUT_BASE + fill_words - 1
    tile = first(case, "tile")
    assert tile == last_fill_grant + 4
    last = first(case, "last_issue")
    assert last == tile + 8 * 9 - 2
    commit = first(case, "commit")
    assert commit == last + 21
    writes = [cycle for cycle, (flags, _, _) in enumerate(trace) if flags & 3 == 3]
    assert writes == [commit + 2 * word + 4 for word in range(8)]
    assert first(case, "done") == writes[-1]


def test_mismatch_halt_and_replay_latencies():
    case, layer = small_job(cases.RED, diag=nce.DIAG_ARM | 2 << 8 | 40)
    last = first(case, "last_issue")
    mismatch = first(case, "mismatch")
    assert mismatch == last + 18
    assert first(case, "replay") == mismatch + 2
    pulses = [cycle for cycle, (flags, _, _) in enumerate(case.sim.trace) if flags & 0x10]
    assert pulses == [mismatch + 1]
    assert case.sim.engine.mismatch_count == 1
    case.check_outputs(layer, cases.OUTPUT_BASE, cases.quant(3, 11, 0))


def reset_in_write(offset_ps, width_ps=30000):
    """A performance job with rst_ni falling offset_ps after the edge of a cycle that presents a write."""
    rng = np.random.default_rng(9)
    layer = cases.random_layer(rng, 1, 2, 4, 1)
    case = cases.Case("reset")
    case.place(layer.weight_image(cases.WEIGHT_BASE))
    case.place(layer.input_image(cases.INPUT_BASE))
    case.begin()
    case.configure(cases.PERF | cases.RELOAD, layer, cases.WEIGHT_BASE, cases.INPUT_BASE, cases.OUTPUT_BASE,
                   cases.quant(3, 11, 0))
    case.start()
    engine = case.sim.engine
    case.sim.run_until(lambda: engine.l1_req and engine.l1_we and engine.l1_request.index == 2)
    cycle = case.sim.core_cycle
    case.core_pulse(nce.core_edge_ps(cycle) + offset_ps, width_ps)
    case.wait_core(cycle + 6)
    return case, cycle


def test_core_reset_takes_effect_two_edges_after_the_fall():
    case, cycle = reset_in_write(9210)
    assert case.log("core_reset")[0][0] == cycle + 2
    requests = [case.sim.trace[c][0] & 1 for c in range(cycle, cycle + 5)]
    assert requests == [1, 0, 1, 0, 0]
    assert [entry[0] for entry in case.sim.writes if entry[0] >= cycle] == [cycle, cycle + 2]
    assert case.sim.engine.status == 0


def test_core_reset_pulse_without_an_edge_is_no_reset():
    case, cycle = reset_in_write(2000, width_ps=5000)
    assert not case.log("core_reset")
    assert case.sim.engine.status & nce.BUSY


def test_saturation_bit_rises_after_the_commit_of_a_clipped_tile():
    recovered, _ = cases.saturation_layers()
    case = cases.Case("clip")
    case.place(recovered.weight_image(cases.WEIGHT_BASE))
    case.place(recovered.input_image(cases.INPUT_BASE))
    case.begin()
    case.configure(cases.RED | cases.RELOAD, recovered, cases.WEIGHT_BASE, cases.INPUT_BASE, cases.OUTPUT_BASE,
                   cases.quant(1, 17, 0))
    case.start()
    engine = case.sim.engine
    case.sim.run_until(lambda: engine.job.committed >= 1)
    commit = first(case, "commit")
    assert case.sim.core_cycle == commit + 1 and engine.status & nce.SAT
    case.wait_job()
    case.check_outputs(recovered, cases.OUTPUT_BASE, cases.quant(1, 17, 0))


@pytest.mark.parametrize("mode, bit, mismatches, saturated", [
    (cases.RED, nce.DIAG_CLIP_BIT, 1, False),
    (cases.PERF, nce.DIAG_CLIP_BIT, 0, True),
    (cases.RED, nce.DIAG_CLIP_BIT + 1, 0, False),
    (cases.PERF, nce.DIAG_CLIP_BIT + 1, 0, False),
])
def test_clip_flag_flip(mode, bit, mismatches, saturated):
    case, layer = small_job(mode, diag=nce.DIAG_ARM | 2 << 8 | bit)
    engine = case.sim.engine
    assert engine.mismatch_count == mismatches
    if mismatches:
        assert first(case, "mismatch") == first(case, "last_issue") + nce.MISMATCH_BEAT0
    assert bool(engine.status & nce.SAT) == saturated
    assert not engine.diag & nce.DIAG_ARM
    case.check_outputs(layer, cases.OUTPUT_BASE, cases.quant(3, 11, 0))
