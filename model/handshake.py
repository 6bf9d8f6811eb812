import argparse
import collections
import dataclasses
import sys
import time

# Report of the APB side that it has seen the core reset
EPOCH = "epoch"  # the design
LEVEL = "level"
CLEARED_EPOCH = "cleared-epoch"  # ready at the first match
VALID_EPOCH = "valid-epoch"  # no reset, with a valid flag

# Metastability window of a synchronizer's first stage
SINCE_EDGE = "since-edge"
AT_CHANGE = "at-change"

IDLE, SETUP, ACCESS = 0, 1, 2

# Transfer status
NOT_STARTED, OPEN, COMPLETED, REFUSED, CUT = 0, 1, 2, 3, 4

FIELDS = (
    # core domain
    "core_reset",
    "request_first",
    "request_second",
    "back_first",  # synchronizer of the echo or the level report
    "back_second",
    "settle",
    "epoch",
    "rounds",  # matches of the echo that inverted the epoch bit
    "valid",  # of the epoch bit
    "ready",
    "ack",
    "error",
    "owner",
    # APB domain
    "apb_reset",
    "view_first",
    "view_first_fresh",  # sampled after the latest core reset began
    "view_second",
    "view_second_fresh",
    "epoch_first",
    "epoch_second",
    "valid_first",
    "valid_second",
    "ack_first",
    "ack_second",
    "request",
    "payload",
    "back",  # echo or level report
    "pready",
    "pslverr",
    "phase",
    "current",
    # crossing wires, value that a first stage may still take instead
    "ready_before",
    "epoch_before",
    "valid_before",
    "ack_before",
    "request_before",
    "back_before",
    # value between a clk_i edge and the core reset just after it
    "ready_glitch",
    "epoch_glitch",
    "valid_glitch",
    "ack_glitch",
    # ghost
    "core_resets",
    "apb_resets",
    "started",
    "error_moved",  # since the last pclk_i edge
    "cut_guard",  # clk_i edges still due after an APB reset that cut a request
    "transfers",  # status, accessed, accessed since the latest core reset, launched on a fresh view
)

State = collections.namedtuple("State", FIELDS)


@dataclasses.dataclass(frozen=True)
class Bounds:
    core_resets: int = 2  # after the power-up reset
    apb_resets: int = 1  # after the power-up reset
    transfers: int = 2
    ratio: int = 3  # liveness: most edges of one clock in a row


@dataclasses.dataclass
class Result:
    report: str
    window: str
    states: int = 0
    transitions: int = 0
    violation: str = None
    trace: list = None
    liveness_states: int = 0
    liveness_failure: str = None
    liveness_trace: list = None
    worst_edges: int = 0


def sample(value, before, glitch=None):
    values = ((value, None),)
    if before is not None:
        values += ((before, "old"),)
    if glitch is not None and glitch != value and glitch != before:
        values += ((glitch, "glitch"),)
    return values


def crossing(old, new, before):
    if old == new:
        return before
    if before is None:
        before = old
    return None if before == new else before


def with_transfer(transfers, index, entry):
    return transfers[:index] + (entry,) + transfers[index + 1:]


class Explorer:
    # Request codes in the synchronizers and on the wire: 0 is low, -1 is the
    # core reset's value of its request synchronizer, and n > 0 is the request
    # of transfer n - 1.

    def __init__(self, report, bounds=Bounds(), window=SINCE_EDGE):
        self.report = report
        self.bounds = bounds
        self.window = window
        self.spare = bounds.transfers  # the transfer that liveness runs open

    def initial_states(self):
        idle = ((NOT_STARTED, 0, 0, 0),) * (self.bounds.transfers + 1)
        # The epoch bit has no reset
        epochs = (0, 1) if self.report == VALID_EPOCH else (0,)
        states = []
        for error in (0, 1):
            for epoch in epochs:
                states.append(State(
                    core_reset=1, request_first=-1, request_second=-1, back_first=0, back_second=0,
                    settle=0, epoch=epoch, rounds=0, valid=0, ready=0, ack=1, error=error, owner=-1,
                    apb_reset=2, view_first=1, view_first_fresh=0, view_second=1, view_second_fresh=0,
                    epoch_first=0, epoch_second=0, valid_first=0, valid_second=0, ack_first=1, ack_second=1,
                    request=0, payload=-1, back=0, pready=0, pslverr=0, phase=IDLE, current=-1,
                    ready_before=None, epoch_before=None, valid_before=None, ack_before=None,
                    request_before=None, back_before=None,
                    ready_glitch=None, epoch_glitch=None, valid_glitch=None, ack_glitch=None,
                    core_resets=0, apb_resets=0, started=0, error_moved=0, cut_guard=0, transfers=idle,
                ))
        return states

    def sent(self, old, new, before):
        # With AT_CHANGE a first stage can take the old value only while the
        # change is from the sending clock's latest edge.
        if self.window == SINCE_EDGE:
            return crossing(old, new, before)
        return old if old != new else None

    # CORE EDGE

    def core_edge(self, s, live):
        if s.core_reset:
            held = dict(request_before=None, back_before=None, cut_guard=max(s.cut_guard - 1, 0),
                        ready_glitch=None, epoch_glitch=None, valid_glitch=None, ack_glitch=None)
            if self.window == AT_CHANGE:
                held.update(ready_before=None, epoch_before=None, valid_before=None, ack_before=None)
            steps = [(("clk", "release"), s._replace(core_reset=0, **held), None)]
            if not live:
                steps.append((("clk", "held"), s._replace(**held), None))
            return steps

        # Epoch bit and ready flag
        settle = min(s.settle + 1, 3)
        epoch, rounds, valid, ready = s.epoch, s.rounds, 0, s.ready
        if self.report == LEVEL:
            settle = 0
            ready = s.ready | s.back_second
        elif s.settle == 2:
            epoch = 1 - s.back_second
        elif self.report == EPOCH:
            if s.settle == 3 and not s.ready and s.back_second == s.epoch:
                if s.rounds == 2:
                    ready = 1
                else:
                    epoch = 1 - s.epoch
                    rounds = s.rounds + 1
        else:
            valid = int(self.report == VALID_EPOCH and s.settle == 3)
            ready = s.ready | int(s.settle == 3 and s.back_second == s.epoch)
        ack = int(s.request_second != 0 or not s.ready)

        error, owner, transfers, violation = s.error, s.owner, s.transfers, None
        if s.request_second != 0 and not s.ack:
            violation = self.check_access(s)
            index = s.request_second - 1
            if 0 <= index < len(transfers):
                status, _, _, launch_fresh = transfers[index]
                transfers = with_transfer(transfers, index, (status, 1, 1, launch_fresh))
            error, owner = 0, index
        elif s.request_second == 0:
            error, owner = 1, -1

        common = dict(
            settle=settle, epoch=epoch, rounds=rounds, valid=valid, ready=ready, ack=ack, error=error, owner=owner,
            request_second=s.request_first, back_second=s.back_first,
            request_before=None, back_before=None,
            ready_before=self.sent(s.ready, ready, s.ready_before),
            epoch_before=self.sent(s.epoch, epoch, s.epoch_before),
            valid_before=self.sent(s.valid, valid, s.valid_before),
            ack_before=self.sent(s.ack, ack, s.ack_before),
            ready_glitch=None, epoch_glitch=None, valid_glitch=None, ack_glitch=None,
            error_moved=s.error_moved | int(error != s.error),
            cut_guard=max(s.cut_guard - 1, 0), transfers=transfers,
        )

        steps = []
        for request_first, request_pick in sample(s.request, s.request_before):
            for back_first, back_pick in sample(s.back, s.back_before):
                after = s._replace(request_first=request_first, back_first=back_first, **common)
                picks = (request_pick and "request " + request_pick, back_pick and "back " + back_pick)
                steps.append((("clk", None) + picks, after, violation))
                if not live and s.core_resets < self.bounds.core_resets:
                    steps.append((("clk", "reset") + picks, self.begin_core_reset(after), violation))
        return steps

    def begin_core_reset(self, s):
        transfers = tuple((status, accessed, 0, 0) for status, accessed, _, _ in s.transfers)
        epoch = s.epoch if self.report == VALID_EPOCH else 0
        return s._replace(
            core_reset=1, request_first=-1, request_second=-1, back_first=0, back_second=0,
            settle=0, epoch=epoch, rounds=0, valid=0, ready=0, ack=1,
            ready_before=crossing(s.ready, 0, s.ready_before),
            epoch_before=crossing(s.epoch, epoch, s.epoch_before),
            valid_before=crossing(s.valid, 0, s.valid_before),
            ack_before=crossing(s.ack, 1, s.ack_before),
            ready_glitch=s.ready if s.ready != 0 else None,
            epoch_glitch=s.epoch if s.epoch != epoch else None,
            valid_glitch=s.valid if s.valid != 0 else None,
            ack_glitch=s.ack if s.ack != 1 else None,
            view_first_fresh=0, view_second_fresh=0,
            core_resets=s.core_resets + 1, transfers=transfers,
        )

    def check_access(self, s):
        index = s.request_second - 1
        if index < 0:
            return "access on the reset value of the request synchronizer"
        if index != s.payload:
            return "access to transfer %d with the payload of transfer %d" % (index, s.payload)
        status, accessed, _, launch_fresh = s.transfers[index]
        if status not in (OPEN, CUT):
            return "access to transfer %d after it completed" % index
        if accessed:
            return "second access to transfer %d" % index
        if not launch_fresh:
            return ("access to transfer %d, launched on a view of the ready flag "
                    "sampled before the latest core reset began" % index)
        return None

    # APB EDGE

    def apb_edge(self, s, live):
        settled = dict(ready_before=None, epoch_before=None, valid_before=None, ack_before=None,
                       ready_glitch=None, epoch_glitch=None, valid_glitch=None, ack_glitch=None,
                       error_moved=0)
        if s.apb_reset:
            # The first held edge may follow the asynchronous reset at once
            if self.window == AT_CHANGE and s.apb_reset == 1:
                settled.update(request_before=None, back_before=None)
            held = s._replace(apb_reset=s.apb_reset - 1, **settled)
            return [(("pclk", "held"), held, None, False)]

        # After an APB reset that cut a request, the first working pclk_i edge
        # comes after the fourth clk_i edge, by which the core has acted on the
        # cut request and dropped its acknowledge. At 40 and 103 MHz two pclk_i
        # periods (50 ns) exceed four clk_i periods (39 ns).
        if s.cut_guard:
            return []

        access = s.phase == ACCESS and not s.pready
        view = s.view_second
        refuse = access and not view
        launch = access and view and s.request == 0 and not s.ack_second
        complete = access and view and s.request != 0 and s.ack_second

        request, payload, transfers, violation, goal = s.request, s.payload, s.transfers, None, False
        if launch:
            request, payload = s.current + 1, s.current
            status, accessed, live_effect, _ = transfers[s.current]
            transfers = with_transfer(transfers, s.current, (status, accessed, live_effect, s.view_second_fresh))
        elif refuse or complete:
            request = 0
            status, accessed, live_effect, _ = transfers[s.current]
            if refuse or s.error:
                status = REFUSED
                if live_effect:
                    violation = "transfer %d completes with PSLVERR after an access since the latest core reset" % s.current
            else:
                status = COMPLETED
                goal = s.current == self.spare
                if not accessed:
                    violation = "transfer %d completes without PSLVERR and without an access" % s.current
                elif s.owner != s.current:
                    violation = "transfer %d completes with the data of transfer %d" % (s.current, s.owner)
                elif s.error_moved:
                    violation = "transfer %d loads the error flag in the cycle in which it moved" % s.current
            transfers = with_transfer(transfers, s.current, (status, 0, 0, 0))

        back = s.back
        if self.report == LEVEL:
            back = int(not view and s.request == 0)
        elif not view and s.request == 0 and (s.valid_second or self.report != VALID_EPOCH):
            back = s.epoch_second

        common = dict(
            epoch_second=s.epoch_first, valid_second=s.valid_first, ack_second=s.ack_first,
            view_second=s.view_first, view_second_fresh=s.view_first_fresh,
            request=request, payload=payload, back=back,
            pready=int(refuse or complete), pslverr=int(refuse or (complete and s.error)),
            request_before=self.sent(s.request, request, s.request_before),
            back_before=self.sent(s.back, back, s.back_before),
            **settled,
        )

        # Master
        ending = s.phase == IDLE or (s.phase == ACCESS and s.pready)
        masters = []
        if not ending:
            masters.append((ACCESS, s.current, s.started, transfers, None))
        elif live:
            opened = with_transfer(transfers, self.spare, (OPEN, 0, 0, 0))
            masters.append((SETUP, self.spare, s.started, opened, "setup"))
        else:
            masters.append((IDLE, -1, s.started, transfers, None))
            if s.started < self.bounds.transfers:
                opened = with_transfer(transfers, s.started, (OPEN, 0, 0, 0))
                masters.append((SETUP, s.started, s.started + 1, opened, "setup"))

        steps = []
        for view_first, view_pick in sample(s.ready, s.ready_before, s.ready_glitch):
            view_first_fresh = int(view_first == 1 and view_pick is None)
            for epoch_first, epoch_pick in sample(s.epoch, s.epoch_before, s.epoch_glitch):
                for valid_first, valid_pick in sample(s.valid, s.valid_before, s.valid_glitch):
                    for ack_first, ack_pick in sample(s.ack, s.ack_before, s.ack_glitch):
                        picks = (view_pick and "ready " + view_pick, epoch_pick and "epoch " + epoch_pick,
                                 valid_pick and "valid " + valid_pick, ack_pick and "ack " + ack_pick)
                        for phase, current, started, master_transfers, action in masters:
                            after = s._replace(
                                view_first=view_first, view_first_fresh=view_first_fresh,
                                epoch_first=epoch_first, valid_first=valid_first, ack_first=ack_first,
                                phase=phase, current=current, started=started, transfers=master_transfers,
                                **common,
                            )
                            label = ("pclk", action, "launch" if launch else None) + picks
                            steps.append((label, after, violation, goal))
        return steps

    # APB RESET

    def apb_reset(self, s):
        transfers = s.transfers
        if s.current >= 0:
            status, accessed, _, launch_fresh = transfers[s.current]
            if status == OPEN:
                transfers = with_transfer(transfers, s.current, (CUT, accessed, 0, launch_fresh))
        request_before = crossing(s.request, 0, s.request_before)
        back_before = crossing(s.back, 0, s.back_before)
        if self.window == AT_CHANGE:
            request_before = s.request if s.request != 0 else s.request_before
            back_before = s.back if s.back != 0 else s.back_before
        return s._replace(
            apb_reset=2, view_first=1, view_first_fresh=0, view_second=1, view_second_fresh=0,
            epoch_first=0, epoch_second=0, valid_first=0, valid_second=0, ack_first=1, ack_second=1,
            request=0, back=0, pready=0, pslverr=0, phase=IDLE, current=-1,
            request_before=request_before, back_before=back_before,
            apb_resets=s.apb_resets + 1, transfers=transfers,
            cut_guard=4 if s.request else s.cut_guard,
        )

    def successors(self, s):
        steps = list(self.core_edge(s, False))
        steps += [(label, after, violation) for label, after, violation, _ in self.apb_edge(s, False)]
        if s.apb_reset == 0 and s.apb_resets < self.bounds.apb_resets:
            steps.append((("presetn",), self.apb_reset(s), None))
        return steps

    # SAFETY

    def explore(self, result, stop=False):
        parents = {}
        queue = collections.deque()
        for state in self.initial_states():
            parents[state] = None
            queue.append(state)
        while queue:
            state = queue.popleft()
            for label, after, violation in self.successors(state):
                result.transitions += 1
                if violation and result.violation is None:
                    result.violation = violation
                    result.trace = self.path(parents, state) + [(label, after)]
                    if stop:
                        result.states = len(parents)
                        return parents
                if after not in parents:
                    parents[after] = (state, label)
                    queue.append(after)
        result.states = len(parents)
        return parents

    @staticmethod
    def path(parents, state):
        steps = []
        while parents[state] is not None:
            previous, label = parents[state]
            steps.append((label, state))
            state = previous
        steps.append((("start",), state))
        return steps[::-1]

    # LIVENESS

    def live_steps(self, node):
        # Both clocks run, at most `ratio` edges of one in a row, and no reset
        # begins. The master opens a transfer whenever it is idle.
        state, last, run = node
        apb_steps = [(label, after, goal) for label, after, _, goal in self.apb_edge(state, True)]
        core_steps = [(label, after, False) for label, after, _ in self.core_edge(state, True)]
        steps = []
        for clock, clock_steps in (("clk", core_steps), ("pclk", apb_steps)):
            # A pclk_i edge held back by the timing rule lets clk_i run on
            if last == clock and run >= self.bounds.ratio and apb_steps:
                continue
            next_run = run + 1 if last == clock else 1
            for label, after, goal in clock_steps:
                steps.append((label, None if goal else (after, clock, next_run)))
        return steps

    def liveness(self, parents, result):
        # Every path from every reachable state must come to a transfer opened
        # under these rules that completes without PSLVERR.
        index = {}
        nodes = []
        for state in parents:
            index[(state, None, 0)] = len(nodes)
            nodes.append((state, None, 0))
        edges = []
        cursor = 0
        while cursor < len(nodes):
            targets = []
            for _, node in self.live_steps(nodes[cursor]):
                if node is None:
                    targets.append(-1)
                    continue
                if node not in index:
                    index[node] = len(nodes)
                    nodes.append(node)
                targets.append(index[node])
            edges.append(targets)
            cursor += 1

        # Rank, the most edges to the goal over every path
        rank = [None] * len(nodes)
        waiting = [len(targets) for targets in edges]
        predecessors = [[] for _ in nodes]
        queue = collections.deque()
        for source, targets in enumerate(edges):
            for target in targets:
                if target < 0:
                    waiting[source] -= 1
                else:
                    predecessors[target].append(source)
            if targets and waiting[source] == 0:
                rank[source] = 1
                queue.append(source)
        while queue:
            target = queue.popleft()
            for source in predecessors[target]:
                waiting[source] -= 1
                if waiting[source] == 0:
                    rank[source] = 1 + max(rank[t] if t >= 0 else 0 for t in edges[source])
                    queue.append(source)

        result.liveness_states = len(nodes)
        result.worst_edges = max((value for value in rank if value is not None), default=0)
        failed = next((number for number, value in enumerate(rank) if value is None), None)
        if failed is None:
            return

        # Lasso from the first failing node, which is a reachable state
        node = nodes[failed]
        trace = self.path(parents, node[0])
        start = len(trace) - 1
        walked = [node]
        while True:
            onward = [(label, after) for label, after in self.live_steps(node)
                      if after is not None and rank[index[after]] is None]
            if not onward:
                result.liveness_failure = "from step %d no edge can follow the last" % start
                break
            label, node = onward[0]
            trace.append((label, node[0]))
            if node in walked:
                result.liveness_failure = "from step %d the edges from step %d on repeat" % (
                    start, start + walked.index(node))
                break
            walked.append(node)
        result.liveness_trace = trace

    def run(self, liveness=True, stop=False):
        result = Result(self.report, self.window)
        parents = self.explore(result, stop)
        if liveness and not (stop and result.violation):
            self.liveness(parents, result)
        return result

    # TRACES

    SHOWN = (
        ("core_reset", "core reset"),
        ("ready", "ready"),
        ("epoch", "epoch"),
        ("rounds", "rounds"),
        ("valid", "valid"),
        ("back_second", "back sync"),
        ("ack", "ack"),
        ("request_second", "request sync"),
        ("view_second", "view"),
        ("epoch_second", "epoch sync"),
        ("valid_second", "valid sync"),
        ("ack_second", "ack sync"),
        ("request", "request"),
        ("back", "back"),
        ("pready", "PREADY"),
        ("pslverr", "PSLVERR"),
        ("phase", "phase"),
    )

    def describe_state(self, s):
        back = "report" if self.report == LEVEL else "echo"
        return " ".join("%s=%s" % (name.replace("back", back), getattr(s, field)) for field, name in self.SHOWN)

    def describe(self, trace):
        back = "report" if self.report == LEVEL else "echo"
        lines = []
        before = None
        for number, (label, state) in enumerate(trace):
            if before is None:
                text = self.describe_state(state)
            else:
                changes = []
                for field, name in self.SHOWN:
                    old, new = getattr(before, field), getattr(state, field)
                    if old != new:
                        changes.append("%s %s>%s" % (name.replace("back", back), old, new))
                text = ", ".join(changes)
            lines.append("%3d %-30s %s" % (number, " ".join(word for word in label if word), text))
            before = state
        return "\n".join(lines)

    def summary(self, result):
        lines = ["%s report, window %s: %d states, %d transitions"
                 % (result.report, result.window, result.states, result.transitions)]
        if result.liveness_states:
            lines.append("liveness: %d nodes, at most %d edges to a completed transfer"
                         % (result.liveness_states, result.worst_edges))
        if result.violation:
            lines += ["%s, %d steps" % (result.violation, len(result.trace) - 1), self.describe(result.trace)]
        if result.liveness_failure:
            lines += [result.liveness_failure, self.describe(result.liveness_trace)]
        return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", choices=(EPOCH, LEVEL, CLEARED_EPOCH, VALID_EPOCH), default=EPOCH)
    parser.add_argument("--window", choices=(SINCE_EDGE, AT_CHANGE), default=SINCE_EDGE)
    parser.add_argument("--core-resets", type=int, default=2)
    parser.add_argument("--apb-resets", type=int, default=1)
    parser.add_argument("--transfers", type=int, default=2)
    parser.add_argument("--ratio", type=int, default=3)
    parser.add_argument("--no-liveness", action="store_true")
    parser.add_argument("--stop", action="store_true", help="stop at the first violation")
    arguments = parser.parse_args()
    bounds = Bounds(arguments.core_resets, arguments.apb_resets, arguments.transfers, arguments.ratio)
    explorer = Explorer(arguments.report, bounds, arguments.window)
    began = time.time()
    result = explorer.run(liveness=not arguments.no_liveness, stop=arguments.stop)
    print(explorer.summary(result))
    print("%.1f s" % (time.time() - began))
    return 1 if result.violation or result.liveness_failure else 0


if __name__ == "__main__":
    sys.exit(main())
