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


def test_stopped_job_stays_busy_until_its_last_tile_would_commit():
    case = cases.perf_after_stop()
    stop = first(case, "stop")
    assert first(case, "stopped") == stop + nce.STOP_DRAIN
    interrupts = [cycle for cycle, (flags, _, _) in enumerate(case.sim.trace) if flags & 0x20]
    assert interrupts[0] == stop + nce.STOP_DRAIN + nce.STOP_END + nce.IRQ_DELAY


def test_mismatch_in_the_stop_cycle_is_counted():
    case = cases.mismatch_at_stop()
    assert first(case, "mismatch") == first(case, "stop")
    assert case.sim.engine.mismatch_count == 1
    assert not case.log("replay")


def test_start_cut_by_a_short_core_reset_has_no_effect():
    rng = np.random.default_rng(71)
    layer = cases.random_layer(rng, 1, 2, 8, 1)
    case = cases.Case("cut")
    case.begin()
    case.write(nce.CTRL, cases.PERF | cases.RELOAD)
    case.write(nce.DIMS, layer.dims)
    setup = max(case.not_before, case.sim.previous_end + 5)
    case.core_pulse(cases.seen_fall(cases.safe_time(nce.apb_edge_ps(setup) + 10000), 5000), 5000)
    transfer, before = case.start(when=setup, error=None)
    case.wait_view()
    case.read(nce.STATUS, expect=0)
    reset_cycle = case.log("core_reset", before)[0][0]
    late = [entry for entry in case.log("access", before) if entry[0] >= reset_cycle and entry[2][0] == nce.CMD]
    assert transfer.pslverr and late == []
    assert case.sim.engine.status == 0


def short_reset_around(address, write, offset_ps, width_ps=5000):
    """A transfer set up in a fixed APB cycle, with a short core reset offset_ps after that cycle's edge.

    Returns the case, the transfer, the core cycles of its accesses, the time of the core edge
    at which the reset ends and the times at which the APB side raised a request.
    """
    case = cases.Case("handshake")
    case.begin()
    case.read(nce.ID, expect=nce.ID_VALUE)
    setup = case.sim.previous_end + 5
    fall = cases.seen_fall(cases.safe_time(nce.apb_edge_ps(setup) + offset_ps), width_ps)
    release = case.core_pulse(fall, width_ps)
    apb = case.sim.engine.apb
    raised = []

    def record(bus):
        raised.append(case.sim.time)
        nce.ApbSide._raise(apb, bus)

    apb._raise = record
    before = len(case.sim.engine.log)
    transfer = case.transfer(write, address, 1 if write else 0, when=setup, error=None)
    case.wait_view()
    accesses = [entry[0] for entry in case.log("access", before) if entry[2][0] == address]
    released = nce.core_edge_ps(cases.core_cycle_at(release) + 2)
    return case, transfer, accesses, released, raised


@pytest.mark.parametrize("offset_ps", range(2000, 130000, 2500))
def test_request_on_a_stale_view_gets_no_access(offset_ps):
    case, transfer, accesses, released, raised = short_reset_around(nce.CMD, True, offset_ps)
    if any(time > released for time in raised):
        assert accesses == [] and transfer.pslverr
    reset_cycle = case.log("core_reset")[-1][0]
    assert all(cycle < reset_cycle for cycle in accesses)
    assert accesses or transfer.pslverr
    assert case.sim.engine.status == 0


def test_a_short_reset_can_catch_a_request_on_the_stale_view():
    stale = []
    for offset_ps in range(2000, 130000, 2500):
        _, _, _, released, raised = short_reset_around(nce.CMD, True, offset_ps)
        stale += [time for time in raised if time > released]
    assert stale


@pytest.mark.parametrize("offset_ps", range(2000, 130000, 2500))
def test_read_cut_by_a_short_reset_never_mixes_its_answer(offset_ps):
    _, transfer, accesses, _, _ = short_reset_around(nce.ID, False, offset_ps)
    assert (transfer.pslverr, transfer.prdata) in ((0, nce.ID_VALUE), (1, 0))
    if not transfer.pslverr:
        assert len(accesses) == 1


def idle_core_reset(offset_ps, width_ps, earlier=0):
    case = cases.Case("ready")
    case.begin()
    for _ in range(earlier):
        fall = cases.safe_time(nce.apb_edge_ps(case.sim.apb_cycle + 2) + 7000)
        case.core_pulse(fall, 20000)
        case.wait_view()
    case.read(nce.ID, expect=nce.ID_VALUE)
    fall = cases.seen_fall(cases.safe_time(nce.apb_edge_ps(case.sim.previous_end + 2) + offset_ps), width_ps)
    release = case.core_pulse(fall, width_ps)
    return case, cases.apb_view_ready(fall, release, case.sim.engine.apb.echo)


@pytest.mark.parametrize("offset_ps", range(3000, 28000, 1700))
@pytest.mark.parametrize("width_ps", [5000, 30000, 90000])
@pytest.mark.parametrize("earlier", [0, 1])
def test_first_ready_cycle_after_an_idle_core_reset(offset_ps, width_ps, earlier):
    case, ready = idle_core_reset(offset_ps, width_ps, earlier)
    assert case.wait_view() == ready
    for early in (1, 0):
        case, ready = idle_core_reset(offset_ps, width_ps, earlier)
        setup = ready - 1 - early
        transfer = case.read(nce.ID, when=setup, expect=0 if early else nce.ID_VALUE, error=bool(early))
        assert transfer.start == setup


def test_idle_resets_start_from_either_echo():
    echoes = set()
    for earlier in (0, 1, 2):
        case, _ = idle_core_reset(3000, 5000, earlier)
        echoes.add(case.sim.engine.apb.echo)
    assert echoes == {0, 1}


def handshakes_of(build, monkeypatch):
    """For each time the core becomes ready: whether the view had shown its reset, and the echo's changes since."""
    step = nce.Simulation.step
    readies = []

    def watched(sim):
        engine = sim.engine
        logged = len(engine.log)
        resetting = engine.resetting
        echo = engine.apb.echo
        step(sim)
        if any(entry[1] == "core_reset" for entry in engine.log[logged:]):
            sim.shown = False
            sim.changes = 0
        if engine.resetting and not engine.apb.view_sync[1]:
            sim.shown = True
        if engine.apb.echo != echo:
            sim.changes = getattr(sim, "changes", 0) + 1
        if resetting and not engine.resetting:
            readies.append((getattr(sim, "shown", False), getattr(sim, "changes", 0)))

    monkeypatch.setattr(nce.Simulation, "step", watched)
    build()
    return readies


@pytest.mark.parametrize("build", [cases.core_reset, cases.core_reset_window, cases.core_reset_twice])
def test_core_is_ready_only_after_the_view_has_shown_its_reset(build, monkeypatch):
    readies = handshakes_of(build, monkeypatch)
    assert readies and all(shown for shown, _ in readies)


@pytest.mark.parametrize("build", [cases.core_reset, cases.core_reset_window, cases.core_reset_twice])
def test_core_is_ready_only_after_three_changes_of_the_echo(build, monkeypatch):
    readies = handshakes_of(build, monkeypatch)
    assert readies and min(changes for _, changes in readies) >= 3


@pytest.mark.parametrize("held", [0, 3, 30])
def test_stopped_job_ends_after_the_late_grant(held):
    case = cases.stop_held_request(held)
    stops = [entry[0] for entry in case.log("stop")]
    ends = [entry[0] for entry in case.log("stopped")]
    assert ends == [stop + held + nce.STOP_DRAIN for stop in stops]
    trace = case.sim.trace
    rises = [cycle for cycle in range(1, len(trace)) if trace[cycle][0] & 0x20 and not trace[cycle - 1][0] & 0x20]
    assert rises == [end + nce.STOP_END + nce.IRQ_DELAY for end in ends]
