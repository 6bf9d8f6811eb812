import collections

import numpy as np

import hsiao

# TIME BASE (picoseconds)
CORE_PERIOD_PS = 9710
CORE_FIRST_RISE_PS = CORE_PERIOD_PS // 2
APB_PERIOD_PS = 25000
APB_FIRST_RISE_PS = 3000
DRIVE_DELAY_PS = 1000
SAMPLE_LEAD_PS = 1000
FIRST_CHECKED_CYCLE = 2

# REGISTER MAP
CTRL = 0x00
CMD = 0x04
STATUS = 0x08
WADDR = 0x0C
IADDR = 0x10
OADDR = 0x14
DIMS = 0x18
QUANT = 0x1C
CE_COUNT = 0x20
UE_COUNT = 0x24
MISMATCH_COUNT = 0x28
DIAG = 0x2C
PERF_CYCLES = 0x30
ID = 0x3C
REGISTERS = (CTRL, CMD, STATUS, WADDR, IADDR, OADDR, DIMS, QUANT, CE_COUNT, UE_COUNT,
             MISMATCH_COUNT, DIAG, PERF_CYCLES, ID)
DESCRIPTOR_REGISTERS = (CTRL, WADDR, IADDR, OADDR, DIMS, QUANT)
ID_VALUE = 0x4E434501

CTRL_MODE = 1 << 0
CTRL_RELOAD = 1 << 1
CTRL_IRQ_EN = 1 << 2
CTRL_MASK = 0x7
ADDRESS_MASK = 0xFFFFFFF8
QUANT_MASK = 0xFF1FFFFF
DIAG_MASK = 0x3037F
DIAG_ARM = 1 << 16
DIAG_PERSIST = 1 << 17
DIAG_CLIP_BIT = 96

BUSY = 1 << 0
DONE = 1 << 1
ERR_UE = 1 << 2
ERR_REPLAY = 1 << 3
ERR_MODE = 1 << 4
ERR_CFG = 1 << 5
SAT = 1 << 6
WVALID = 1 << 8
WMODE = 1 << 9
STATUS_W1C = 0x7E
IRQ_CAUSES = DONE | ERR_UE | ERR_REPLAY | ERR_MODE | ERR_CFG

PERFORMANCE = 0
REDUNDANCY = 1

# ARRAY AND BUFFER SIZES
CHANNELS = 4
PIXELS = 4
PARTITIONS = 4
BUFFER_WORDS = 1024
WRITE_BUFFER_WORDS = 16
REPLAY_LIMIT = 3
COUNTER_MAX = 0xFFFF
ACC_MAX = (1 << 23) - 1
DRAIN_BITS = CHANNELS * 24

# LATENCIES (core cycles after the event that each name starts from)
START_SEEN = 1           # stream controller sees an accepted START, chooses its first request
START_BUSY = 2           # BUSY set, WVALID and PERF_CYCLES cleared, after the START access
START_REFUSED = 1        # ERR_CFG or ERR_MODE after the START access
REGISTER_WRITE = 1       # any register write after its access
FILL_COMPLETE = 3        # bank complete flag after the grant of its last read
WEIGHTS_VALID = 4        # WVALID and WMODE after the grant of the last weight read
STEP_CYCLES = 8
ISSUE_SLOTS = (0, 2, 4, 6)
HALF1_DELAY = 1          # half 1 receives every issue one cycle after half 0
TILE_CHECK = 1           # stall rules read in L+1 for a first issue in L+2
DIAG_SAMPLE = 15         # beat 0 of half h is registered at the end of L+15+h
MISMATCH_BEAT0 = 18      # mismatch register for beat j in L+18+j
COMMIT = 21              # commit in L+21
BANK_RELEASE = 1         # bank released in C+1
WORD_ENTRY = 3           # word m enters the write buffer in C+2m+3
ENTRY_CYCLES = 2         # requantizer entries per word
REPLAY_START = 2         # replayed tile's first issue in M+2
ACT_EVENT = 4            # bank read in n, merged event register in n+4
WEIGHT_EVENT = 5         # weight read at the partition pins in n, merged event register in n+5
HALT_CYCLES = 1          # halt_i is high in cycle M only
FAULT_PULSE = 1          # fault_ce_o and fault_ue_o one cycle after the merged register
MISMATCH_PULSE = 1       # fault_mismatch_o and MISMATCH_COUNT in M+1
IRQ_DELAY = 1            # irq_o registered from CTRL and STATUS
GRANTED_VISIBLE = 1      # a written word counts as granted from the cycle after its grant
JOB_END = 1              # BUSY falls, DONE rises, after the cycle of the last grant
STOP_DRAIN = 21          # stop in t, or the grant in t of a request still presented: job ends in t+21
STOP_END = 1             # BUSY falls, error bit rises, after the cycle in which the stopped job ends
SAT_VISIBLE = 1          # STATUS.SAT after the commit of a tile with a clip flag
EPOCH_EDGE = 3           # epoch bit set at this edge after the core reset ends
EPOCH_ROUNDS = 2         # matches that invert the epoch bit before the one that makes the core ready

# Readings of points that the specification leaves open
WDATA_ON_READ_HOLDS = True    # l1_wdata_o keeps the last write data while a read is presented
READ_ONLY_WRITE_ERROR = False  # a write to PERF_CYCLES or ID completes without PSLVERR


def saturate(value):
    return max(-ACC_MAX, min(ACC_MAX, value))


def saturating_sum(products):
    """Accumulator after the products in MAC order, and whether any addition clipped."""
    total = 0
    clipped = False
    for index, product in enumerate(products):
        exact = product if index == 0 else total + product
        total = saturate(exact)
        clipped |= total != exact
    return total, clipped


def requantize(value, scale, shift, zero_point):
    product = value * scale
    if shift > 0:
        rounded = (product + (1 << (shift - 1))) >> shift
    else:
        rounded = product
    return max(-128, min(127, rounded + zero_point))


def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def pack_bytes(values):
    word = 0
    for index, value in enumerate(values):
        word |= (int(value) & 0xFF) << (8 * index)
    return word


def word_bytes(word):
    return [signed8(word >> (8 * index)) for index in range(8)]


def refused_descriptor(ctrl, dims):
    out_w = dims & 0xFF
    out_h = dims >> 8 & 0xFF
    in_groups = dims >> 16 & 0xFF
    out_groups = dims >> 24 & 0xFF
    redundancy = ctrl & CTRL_MODE
    if out_w == 0 or out_w % 4 or out_h == 0 or in_groups == 0 or out_groups == 0:
        return True
    if not redundancy and out_groups % 2:
        return True
    if 3 * (out_w + 2) * in_groups > BUFFER_WORDS:
        return True
    weight_words = 36 * in_groups * out_groups
    if not redundancy:
        weight_words //= 2
    return weight_words > BUFFER_WORDS


class Descriptor:

    def __init__(self, ctrl, waddr, iaddr, oaddr, dims, quant):
        self.mode = REDUNDANCY if ctrl & CTRL_MODE else PERFORMANCE
        self.reload = bool(ctrl & CTRL_RELOAD)
        self.waddr = waddr >> 3
        self.iaddr = iaddr >> 3
        self.oaddr = oaddr >> 3
        self.out_w = dims & 0xFF
        self.out_h = dims >> 8 & 0xFF
        self.in_groups = dims >> 16 & 0xFF
        self.out_groups = dims >> 24 & 0xFF
        self.scale = quant & 0xFFFF
        self.shift = quant >> 16 & 0x1F
        self.zero_point = signed8(quant >> 24)
        self.in_w = self.out_w + 2
        self.pairs = self.out_groups if self.mode == REDUNDANCY else self.out_groups // 2
        self.pixel_groups = self.out_w // PIXELS
        self.tiles_per_row = self.pairs * self.pixel_groups
        self.tiles = self.tiles_per_row * self.out_h
        self.steps = 9 * self.in_groups
        self.tile_cycles = STEP_CYCLES * self.steps
        self.words_per_tile = 4 if self.mode == REDUNDANCY else 8
        self.weight_words = 72 * self.out_groups * self.in_groups
        self.fill_words = 3 * self.in_w * self.in_groups
        self.row_words = self.in_w * self.in_groups

    def weight_target(self, index):
        """Partitions and partition address of weight word `index` of the array."""
        channel = index % 4
        rest = index // 4
        group = rest % self.in_groups
        rest //= self.in_groups
        position = rest % 9
        rest //= 9
        half_row = rest % 2
        out_group = rest // 2
        if self.mode == REDUNDANCY:
            local = out_group
            partitions = (half_row, half_row + 2)
        else:
            local = out_group // 2
            partitions = (2 * (out_group % 2) + half_row,)
        address = local * 36 * self.in_groups + (position * self.in_groups + group) * 4 + channel
        return partitions, address


class Buffer:

    def __init__(self):
        self.data = np.zeros((BUFFER_WORDS, 8), dtype=np.int64)
        self.status = [hsiao.CLEAN] * BUFFER_WORDS
        self.errors = 0

    def write(self, address, codeword):
        data, status = hsiao.decode(codeword)
        if self.status[address] != hsiao.CLEAN:
            self.errors -= 1
        if status != hsiao.CLEAN:
            self.errors += 1
        self.status[address] = status
        self.data[address] = word_bytes(data)


class Tile:

    def __init__(self, job, index):
        desc = job.desc
        self.job = job
        self.index = index
        self.row = index // desc.tiles_per_row
        within = index % desc.tiles_per_row
        self.pair = within // desc.pixel_groups
        self.pixel_group = within % desc.pixel_groups
        self.bank = self.row % 2
        self.last_of_row = within == desc.tiles_per_row - 1
        self.granted = 0
        self.drain = None
        self.clipped = None
        self.last_issue = None


class Job:

    def __init__(self, desc, start_cycle):
        self.desc = desc
        self.active_from = start_cycle
        self.running = True
        self.weight_next = 0 if desc.reload else desc.weight_words
        self.fill_row = 0
        self.fill_next = 0
        self.released = [True, True]
        self.complete_row = [None, None]
        self.write_buffer = collections.deque()
        self.tiles = {}
        self.granted_all = set()
        self.words_granted = 0
        self.committed = 0
        self.agu_tile = None
        self.agu_first = None
        self.agu_last = None
        self.agu_free_from = start_cycle
        self.agu_next = 0
        self.replay_at = None
        self.consecutive = 0
        self.stop_cycle = None
        self.stop_cause = 0
        self.stop_end = None
        self.first_issue = None
        self.waits = set()

    def tile(self, index):
        if index not in self.tiles:
            self.tiles[index] = Tile(self, index)
        return self.tiles[index]

    def stopped(self, cycle):
        return self.stop_cycle is not None and self.stop_cycle <= cycle


class Request:

    def __init__(self, kind, address, data=0, tile=None, index=0, last=False, row=0):
        self.kind = kind
        self.address = address
        self.data = data
        self.tile = tile
        self.index = index
        self.last = last
        self.row = row


class ApbSide:
    """APB slave, nce_apb_if, in the pclk_i domain."""

    IDLE, WAIT, REQUEST, READY = range(4)

    def __init__(self):
        self.reset_sync = [0, 0]
        self.hold_address = 0
        self.hold_write = False
        self.hold_data = 0
        self.reset()

    def reset(self):
        self.reset_sync = [0, 0]
        self.view_sync = [1, 1]
        self.state = self.IDLE
        self.req = 0
        self.pready = 0
        self.prdata = 0
        self.pslverr = 0
        self.ack_sync = [1, 1]
        self.epoch_sync = [0, 0]
        self.echo = 0

    def edge(self, bus, presetn, core):
        """Clock edge that ends an APB cycle; `bus` holds that cycle's inputs."""
        in_reset = not self.reset_sync[1]
        ack_seen = self.ack_sync[1]
        core_ready = self.view_sync[1]
        if not in_reset:
            if not core_ready and not self.req:
                self.echo = self.epoch_sync[1]
            if self.state == self.IDLE:
                if bus.psel and bus.penable:
                    if not core_ready:
                        self.pready, self.pslverr, self.prdata = 1, 1, 0
                        self.state = self.READY
                    elif ack_seen:
                        self.state = self.WAIT
                    else:
                        self._raise(bus)
            elif self.state in (self.WAIT, self.REQUEST) and not core_ready:
                self.pready, self.pslverr, self.prdata = 1, 1, 0
                self.req = 0
                self.state = self.READY
            elif self.state == self.WAIT:
                if not ack_seen:
                    self._raise(bus)
            elif self.state == self.REQUEST:
                if ack_seen:
                    self.prdata = 0 if self.hold_write else core.ack_rdata
                    self.pslverr = core.ack_err
                    self.pready = 1
                    self.req = 0
                    self.state = self.READY
            else:
                self.pready, self.pslverr, self.prdata = 0, 0, 0
                self.state = self.IDLE
            self.ack_sync = [core.ack, self.ack_sync[0]]
            self.view_sync = [int(not core.resetting), self.view_sync[0]]
            self.epoch_sync = [core.epoch, self.epoch_sync[0]]
        self.reset_sync = [1, self.reset_sync[0]] if presetn else [0, 0]

    def _raise(self, bus):
        # The payload loads only with the rising request, so it never changes
        # while the core may still sample it or acknowledge it.
        self.hold_address = bus.paddr & 0xFFC
        self.hold_write = bus.pwrite
        self.hold_data = bus.pwdata
        self.req = 1
        self.state = self.REQUEST


class Engine:
    """nce_top at its ports: core domain and APB slave."""

    def __init__(self):
        self.weight_buffers = [Buffer() for _ in range(PARTITIONS)]
        self.banks = [Buffer(), Buffer()]
        self.apb = ApbSide()
        self.req_sync = [0, 0]
        self.reset_sync = [0, 0]
        self.l1_req = 0
        self.l1_we = 0
        self.l1_addr = 0
        self.l1_wdata = 0
        self.l1_request = None
        self.log = []
        self.ack_rdata = 0
        self.ack_err = 1
        self.core_reset()

    # RESETS
    def core_reset(self):
        """Clear by the core's synchronized reset; the L1 outputs and the acknowledge's data hold."""
        self.req_sync = [1, 1]
        self.echo_sync = [0, 0]
        self.settle = 0
        self.rounds = 0
        self.epoch = 0
        self.resetting = 1
        self.ack = 1
        self.ctrl = 0
        self.waddr = 0
        self.iaddr = 0
        self.oaddr = 0
        self.dims = 0
        self.quant = 0
        self.status = 0
        self.ce_count = 0
        self.ue_count = 0
        self.mismatch_count = 0
        self.diag = 0
        self.perf_cycles = 0
        self.fault_ce = 0
        self.fault_ue = 0
        self.fault_mismatch = 0
        self.irq = 0
        self.merged_ce = 0
        self.merged_ue = 0
        self.mismatch_now = None
        self.halt_until = -1
        self.issue_now = None
        self.issue_prev = None
        self.pending_read = None
        self.job = None
        self.events = collections.defaultdict(lambda: [0, 0])
        self.timed = collections.defaultdict(list)

    def apb_reset(self):
        self.apb.reset()

    def at(self, cycle, action):
        self.timed[cycle].append(action)

    # OUTPUTS
    def outputs(self):
        flags = (self.l1_req | self.l1_we << 1 | self.fault_ce << 2 | self.fault_ue << 3
                 | self.fault_mismatch << 4 | self.irq << 5)
        return flags, self.l1_addr, self.l1_wdata

    # CORE CLOCK EDGE
    def core_edge(self, cycle, rst_ni, gnt, rvalid, rdata):
        """Edge that starts core cycle `cycle`; the inputs are those of cycle - 1."""
        ended = cycle - 1
        if self.reset_sync[1]:
            self._end_of_cycle(ended, gnt, rvalid, rdata)
        else:
            self.l1_req = self.l1_we = self.l1_addr = self.l1_wdata = 0
            self.l1_request = None
        if self.reset_sync[1]:
            self.req_sync = [self.apb.req, self.req_sync[0]]
            self.echo_sync = [self.apb.echo, self.echo_sync[0]]
        entering = self.reset_sync[1] and not self.reset_sync[0]
        self.reset_sync = [int(bool(rst_ni)), self.reset_sync[0]]
        for action in self.timed.pop(cycle, ()):
            action()
        if entering:
            self.log.append((cycle, "core_reset", None))
            self.core_reset()

    def _end_of_cycle(self, cycle, gnt, rvalid, rdata):
        job = self.job
        status_clear = 0
        running = job is not None and job.running and cycle >= job.active_from

        if self.merged_ce:
            self.log.append((cycle, "ce", None))
        if self.merged_ue:
            self.log.append((cycle, "ue", None))

        # Stop on a double-bit error
        if running and self.merged_ue and job.stop_cycle is None:
            job.stop_cycle = cycle
            job.stop_cause = ERR_UE
            self.log.append((cycle, "stop", "ue"))

        # Mismatch register, halt and replay
        mismatch_event = 0
        if self.mismatch_now is not None:
            tile = self.mismatch_now
            if running and tile.job is job and not job.stopped(cycle - 1):
                self.halt_until = cycle + HALT_CYCLES - 1
                mismatch_event = 1
                job.consecutive += 1
                self.log.append((cycle, "mismatch", tile.index))
                if job.stop_cycle is None and job.consecutive >= REPLAY_LIMIT:
                    job.stop_cycle = cycle
                    job.stop_cause = ERR_REPLAY
                    self.log.append((cycle, "stop", "replay"))
                elif job.stop_cycle is None:
                    job.replay_at = cycle + REPLAY_START
                    job.agu_tile = None
                    job.agu_next = tile.index
        stopped = running and job.stopped(cycle)
        halt = cycle <= self.halt_until

        # Reset handshake
        # The epoch bit is loaded once the echo's synchronizer holds only samples
        # taken after the core reset, and the core is ready at the third match.
        echo = self.echo_sync[1]
        epoch_next, rounds_next, resetting_next = self.epoch, self.rounds, self.resetting
        if self.settle == EPOCH_EDGE - 1:
            epoch_next = 1 - echo
        elif self.settle == EPOCH_EDGE and self.resetting and echo == self.epoch:
            if self.rounds == EPOCH_ROUNDS:
                resetting_next = 0
            else:
                epoch_next = 1 - self.epoch
                rounds_next = self.rounds + 1
        settle_next = min(self.settle + 1, EPOCH_EDGE)

        # Register access
        # No access is made while the core is not ready, and none for a request
        # already high when it becomes ready.
        ack_next = int(self.req_sync[1] or self.resetting)
        rdata_next, err_next = self.ack_rdata, self.ack_err
        register_write = None
        counter_clear = [0, 0, 0]
        diag_write = None
        start = None
        if self.req_sync[1] and not self.ack:
            address = self.apb.hold_address
            data = self.apb.hold_data
            rdata_next, err_next = 0, 0
            self.log.append((cycle, "access", (address, self.apb.hold_write, data)))
            busy = self.status & BUSY
            if address not in REGISTERS:
                err_next = 1
            elif not self.apb.hold_write:
                rdata_next = self.read_register(address)
            elif address in DESCRIPTOR_REGISTERS:
                if busy:
                    err_next = 1
                else:
                    register_write = (address, data)
            elif address == CMD:
                if data & 1:
                    if busy:
                        err_next = 1
                    else:
                        start = self._check_start()
                        if isinstance(start, int):
                            self.at(cycle + START_REFUSED, lambda bit=start: self._set_status(bit))
                            self.log.append((cycle, "start_refused", start))
                            start = None
            elif address == STATUS:
                status_clear |= data & STATUS_W1C
            elif address in (CE_COUNT, UE_COUNT, MISMATCH_COUNT):
                counter_clear[(CE_COUNT, UE_COUNT, MISMATCH_COUNT).index(address)] = 1
            elif address == DIAG:
                diag_write = data & DIAG_MASK
            else:
                err_next = 1 if READ_ONLY_WRITE_ERROR else 0
        elif not self.req_sync[1]:
            rdata_next, err_next = 0, 1

        # Drain register loads and DIAG flips
        diag_used = False
        diag_entries = self._take("diag", cycle)
        for tile, half in diag_entries:
            part = self.diag >> 8 & 0x3
            bit = self.diag & 0x7F
            if part // 2 == half and self.diag & (DIAG_ARM | DIAG_PERSIST):
                if bit < DRAIN_BITS:
                    tile.drain[part, 0, bit // 24] ^= 1 << (bit % 24)
                    tile.drain[part, 0, bit // 24] = _wrap24(tile.drain[part, 0, bit // 24])
                elif bit == DIAG_CLIP_BIT:
                    tile.clipped[part, 0] = not tile.clipped[part, 0]
                self.log.append((cycle, "flip", (tile.index, part, bit)))
                if self.diag & DIAG_ARM:
                    diag_used = True
            if half == 1 and tile.job is job and running:
                self._compare(tile, cycle)

        # Commit
        for tile in self._take("commit", cycle):
            if running and tile.job is job and not stopped:
                self._commit(tile, cycle)

        # Reads of the issues at the pins in this cycle
        perf_value = None
        if self.issue_now is not None:
            self._read_bank(self.issue_now, cycle)
            if not halt:
                self._read_weights(self.issue_now, cycle, (0, 1))
        if self.issue_prev is not None:
            self._read_bank(self.issue_prev, cycle)
            if not halt:
                self._read_weights(self.issue_prev, cycle, (2, 3))
            if self.issue_prev[0].job is job:
                perf_value = cycle - job.first_issue + 1
        if self.issue_now is not None and self.issue_now[3]:
            self._drain(self.issue_now[0], cycle)

        # Address generator
        issue_next = None
        if running and not stopped and not mismatch_event:
            issue_next = self._address_generator(cycle)

        # Read response
        if self.pending_read is not None and self.pending_read[0] == cycle:
            _, request, read_job = self.pending_read
            self.pending_read = None
            if not rvalid:
                raise ModelError("read response missing in cycle %d" % cycle)
            if read_job is job and job.running:
                self._response(request, rdata, cycle)

        # L1 grant
        job_done = False
        if self.l1_req and gnt:
            request = self.l1_request
            if request.kind == "write":
                tile = request.tile
                tile.granted += 1
                job.words_granted += 1
                if tile.granted == job.desc.words_per_tile:
                    self.at(cycle + GRANTED_VISIBLE, lambda j=job, t=tile.index: j.granted_all.add(t))
                if job.words_granted == job.desc.tiles * job.desc.words_per_tile:
                    job_done = True
            else:
                self.pending_read = (cycle + 1, request, job)

        # Request choice
        presented = self.l1_req
        if not (self.l1_req and not gnt):
            request = None
            if running and not stopped:
                request = self._choose(cycle)
            if request is None:
                self.l1_req = 0
                self.l1_request = None
            else:
                self.l1_request = request
                self.l1_req = 1
                self.l1_we = int(request.kind == "write")
                self.l1_addr = request.address & 0x1FFFFFFF
                if request.kind == "write":
                    self.l1_wdata = hsiao.encode(request.data)
                elif not WDATA_ON_READ_HOLDS:
                    self.l1_wdata = 0

        # Job end
        if job_done:
            self.at(cycle + JOB_END, lambda: self._set_status(DONE, BUSY))
            job.running = False
            self.log.append((cycle, "done", None))
        elif stopped:
            # BUSY stays high until a tile whose last issue was in the stop cycle, or in the
            # grant cycle of a request still presented then, would have committed.
            if presented or cycle == job.stop_cycle:
                job.stop_end = cycle + STOP_DRAIN
            elif cycle == job.stop_end:
                self.at(cycle + STOP_END, lambda bit=job.stop_cause: self._set_status(bit, BUSY))
                job.running = False
                self.log.append((cycle, "stopped", job.stop_cause))

        # Registered outputs and counters
        irq = int(bool(self.ctrl & CTRL_IRQ_EN and self.status & IRQ_CAUSES))
        self.at(cycle + IRQ_DELAY, lambda value=irq: setattr(self, "irq", value))
        self.at(cycle + FAULT_PULSE, lambda ce=self.merged_ce, ue=self.merged_ue: self._set_faults(ce, ue))
        self.at(cycle + MISMATCH_PULSE, lambda value=mismatch_event: setattr(self, "fault_mismatch", value))
        self.ce_count = _count(self.ce_count, self.merged_ce, counter_clear[0])
        self.ue_count = _count(self.ue_count, self.merged_ue, counter_clear[1])
        self.mismatch_count = _count(self.mismatch_count, mismatch_event, counter_clear[2])

        # Register updates
        if register_write is not None:
            self.at(cycle + REGISTER_WRITE, lambda entry=register_write: self._write_register(*entry))
        if diag_used:
            self.diag &= ~DIAG_ARM
        if diag_write is not None:
            self.at(cycle + REGISTER_WRITE, lambda value=diag_write: setattr(self, "diag", value))
        self.status &= ~status_clear
        if perf_value is not None:
            self.perf_cycles = perf_value
        if start is not None:
            self._begin_job(start, cycle)

        # Pipeline registers
        self.ack, self.ack_rdata, self.ack_err = ack_next, rdata_next, err_next
        self.resetting = resetting_next
        self.epoch = epoch_next
        self.rounds = rounds_next
        self.settle = settle_next
        self.issue_prev = self.issue_now
        self.issue_now = issue_next
        merged = self.events.pop(cycle + 1, (0, 0))
        self.merged_ce, self.merged_ue = merged[0], merged[1]
        mismatches = self._take("mismatch", cycle + 1)
        self.mismatch_now = mismatches[0] if mismatches else None

    def _set_status(self, bits, clear=0):
        self.status = (self.status & ~clear) | bits

    def _set_faults(self, ce, ue):
        self.fault_ce = ce
        self.fault_ue = ue

    def _write_register(self, address, data):
        if address == CTRL:
            self.ctrl = data & CTRL_MASK
        elif address == WADDR:
            self.waddr = data & ADDRESS_MASK
        elif address == IADDR:
            self.iaddr = data & ADDRESS_MASK
        elif address == OADDR:
            self.oaddr = data & ADDRESS_MASK
        elif address == DIMS:
            self.dims = data & 0xFFFFFFFF
        elif address == QUANT:
            self.quant = data & QUANT_MASK

    # SCHEDULE FUNCTIONS
    def _put(self, kind, cycle, item):
        self.timed[(kind, cycle)].append(item)

    def _take(self, kind, cycle):
        return self.timed.pop((kind, cycle), [])

    # REGISTERS
    def read_register(self, address):
        if address == CTRL:
            return self.ctrl
        if address == STATUS:
            return self.status
        if address == WADDR:
            return self.waddr
        if address == IADDR:
            return self.iaddr
        if address == OADDR:
            return self.oaddr
        if address == DIMS:
            return self.dims
        if address == QUANT:
            return self.quant
        if address == CE_COUNT:
            return self.ce_count
        if address == UE_COUNT:
            return self.ue_count
        if address == MISMATCH_COUNT:
            return self.mismatch_count
        if address == DIAG:
            return self.diag
        if address == PERF_CYCLES:
            return self.perf_cycles
        if address == ID:
            return ID_VALUE
        return 0

    def _check_start(self):
        causes = 0
        if refused_descriptor(self.ctrl, self.dims):
            causes |= ERR_CFG
        if not self.ctrl & CTRL_RELOAD:
            if not self.status & WVALID:
                causes |= ERR_MODE
            elif bool(self.status & WMODE) != bool(self.ctrl & CTRL_MODE):
                causes |= ERR_MODE
        if causes:
            return causes
        return Descriptor(self.ctrl, self.waddr, self.iaddr, self.oaddr, self.dims, self.quant)

    def _begin_job(self, desc, cycle):
        job = Job(desc, cycle + START_SEEN)
        self.job = job
        self.log.append((cycle, "start", desc))

        def busy():
            clear = WVALID if desc.reload else 0
            self.status = (self.status & ~clear) | BUSY
            self.perf_cycles = 0

        self.at(cycle + START_BUSY, busy)

    # JOB PIPELINE
    def _address_generator(self, cycle):
        job = self.job
        desc = job.desc
        following = cycle + 1
        if job.replay_at == following:
            job.replay_at = None
            return self._start_tile(job.agu_next, following, replay=True)
        if job.agu_tile is not None and following <= job.agu_last:
            offset = following - job.agu_first
            step, slot = divmod(offset, STEP_CYCLES)
            if slot in ISSUE_SLOTS:
                read = ISSUE_SLOTS.index(slot)
                return (job.agu_tile, step, read, step == desc.steps - 1 and read == 3)
            return None
        if job.replay_at is not None or cycle < job.agu_free_from or job.agu_next >= desc.tiles:
            return None
        index = job.agu_next
        row = index // desc.tiles_per_row
        bank_ready = job.complete_row[row % 2] == row
        words_granted = index < 2 or index - 2 in job.granted_all
        if not bank_ready:
            self._note_wait(cycle, "wait_bank", index)
        if not words_granted:
            self._note_wait(cycle, "wait_write", index)
        if not (bank_ready and words_granted):
            return None
        return self._start_tile(index, following, replay=False)

    def _note_wait(self, cycle, reason, index):
        if (reason, index) not in self.job.waits:
            self.job.waits.add((reason, index))
            self.log.append((cycle, reason, index))

    def _start_tile(self, index, first, replay):
        job = self.job
        desc = job.desc
        tile = job.tile(index)
        job.agu_tile = tile
        job.agu_first = first
        job.agu_last = first + desc.tile_cycles - STEP_CYCLES + ISSUE_SLOTS[-1]
        job.agu_free_from = job.agu_last + TILE_CHECK
        job.agu_next = index + 1
        if job.first_issue is None:
            job.first_issue = first
        self.log.append((first, "replay" if replay else "tile", index))
        return (tile, 0, 0, False)

    def _read_bank(self, issue, cycle):
        tile, step, read, _ = issue
        desc = tile.job.desc
        bank = self.banks[tile.bank]
        if not bank.errors:
            return
        position, group = divmod(step, desc.in_groups)
        ky, kx = divmod(position, 3)
        address = (ky * desc.in_w + PIXELS * tile.pixel_group + read + kx) * desc.in_groups + group
        self._event(bank.status[address], cycle + ACT_EVENT)

    def _read_weights(self, issue, cycle, partitions):
        tile, step, read, _ = issue
        desc = tile.job.desc
        address = tile.pair * 36 * desc.in_groups + step * 4 + read
        for partition in partitions:
            buffer = self.weight_buffers[partition]
            if buffer.errors:
                self._event(buffer.status[address], cycle + WEIGHT_EVENT)

    def _event(self, status, cycle):
        if status == hsiao.CORRECTED:
            self.events[cycle][0] = 1
        elif status == hsiao.UNCORRECTABLE:
            self.events[cycle][1] = 1

    def _drain(self, tile, last):
        tile.drain, tile.clipped = self._tile_sums(tile)
        self.log.append((last, "last_issue", tile.index))
        self._put("diag", last + DIAG_SAMPLE, (tile, 0))
        self._put("diag", last + DIAG_SAMPLE + HALF1_DELAY, (tile, 1))
        if tile.job.desc.mode == PERFORMANCE:
            self._put("commit", last + COMMIT, tile)
        tile.last_issue = last

    def _compare(self, tile, cycle):
        if tile.job.desc.mode == PERFORMANCE:
            return
        last = tile.last_issue
        for beat in range(PIXELS):
            if any((tile.drain[part, beat] != tile.drain[part + 2, beat]).any()
                   or tile.clipped[part, beat] != tile.clipped[part + 2, beat] for part in (0, 1)):
                self._put("mismatch", last + MISMATCH_BEAT0 + beat, tile)
                return
        self._put("commit", last + COMMIT, tile)

    def _tile_sums(self, tile):
        desc = tile.job.desc
        groups = desc.in_groups
        bank = self.banks[tile.bank]
        addresses = np.empty((PIXELS, desc.steps), dtype=np.int64)
        for position in range(9):
            ky, kx = divmod(position, 3)
            for group in range(groups):
                step = position * groups + group
                for pixel in range(PIXELS):
                    addresses[pixel, step] = ((ky * desc.in_w + PIXELS * tile.pixel_group + pixel + kx)
                                              * groups + group)
        activations = bank.data[addresses]                       # pixel, step, byte
        base = tile.pair * 36 * groups
        sums = np.zeros((PARTITIONS, PIXELS, CHANNELS), dtype=np.int64)
        clipped = np.zeros((PARTITIONS, PIXELS), dtype=bool)
        for partition in range(PARTITIONS):
            weights = self.weight_buffers[partition].data[base:base + 4 * desc.steps]
            weights = weights.reshape(desc.steps, CHANNELS, 8)    # step, channel, byte
            products = np.einsum("sct,pst->stpc", weights, activations).reshape(-1, PIXELS, CHANNELS)
            running = np.cumsum(products, axis=0)
            if np.abs(running).max() <= ACC_MAX:
                sums[partition] = running[-1]
            else:
                for pixel in range(PIXELS):
                    for channel in range(CHANNELS):
                        total, clip = saturating_sum(products[:, pixel, channel].tolist())
                        sums[partition, pixel, channel] = total
                        clipped[partition, pixel] |= clip
        return sums, clipped

    def _commit(self, tile, cycle):
        job = self.job
        desc = job.desc
        job.committed += 1
        job.consecutive = 0
        self.log.append((cycle, "commit", tile.index))
        halves = (0,) if desc.mode == REDUNDANCY else (0, 1)
        if any(tile.clipped[2 * half:2 * half + 2].any() for half in halves):
            self.at(cycle + SAT_VISIBLE, self._set_sat)
        words = []
        for half in halves:
            group = tile.pair if desc.mode == REDUNDANCY else 2 * tile.pair + half
            for pixel in range(PIXELS):
                values = [int(v) for v in tile.drain[2 * half, pixel]] + \
                         [int(v) for v in tile.drain[2 * half + 1, pixel]]
                out = [requantize(v, desc.scale, desc.shift, desc.zero_point) for v in values]
                x = PIXELS * tile.pixel_group + pixel
                address = desc.oaddr + (tile.row * desc.out_w + x) * desc.out_groups + group
                words.append((address, pack_bytes(out)))
        for index, (address, data) in enumerate(words):
            enter = cycle + ENTRY_CYCLES * index + WORD_ENTRY
            request = Request("write", address, data, tile=tile, index=index)
            self.at(enter, lambda j=job, r=request: self._enter_word(j, r))
        if tile.last_of_row:
            self.at(cycle + BANK_RELEASE, lambda j=job, b=tile.bank: j.released.__setitem__(b, True))

    def _set_sat(self):
        self.status |= SAT

    def _enter_word(self, job, request):
        if job is not self.job or not job.running or job.stop_cycle is not None:
            return
        job.write_buffer.append(request)
        if len(job.write_buffer) > WRITE_BUFFER_WORDS:
            raise ModelError("write buffer overflow")

    def _choose(self, cycle):
        job = self.job
        desc = job.desc
        if job.write_buffer:
            return job.write_buffer.popleft()
        if job.weight_next < desc.weight_words:
            index = job.weight_next
            job.weight_next += 1
            return Request("weight", desc.waddr + index, index=index, last=index == desc.weight_words - 1)
        if job.fill_row < desc.out_h:
            bank = job.fill_row % 2
            if job.fill_next == 0:
                if not job.released[bank]:
                    return None
                job.released[bank] = False
                job.complete_row[bank] = None
                self.log.append((cycle, "fill", job.fill_row))
            index = job.fill_next
            row = job.fill_row
            address = desc.iaddr + row * desc.row_words + index
            last = index == desc.fill_words - 1
            job.fill_next += 1
            if last:
                job.fill_row += 1
                job.fill_next = 0
            return Request("fill", address, index=index, last=last, row=row)
        return None

    def _response(self, request, rdata, cycle):
        job = self.job
        desc = job.desc
        grant = cycle - 1
        if request.kind == "weight":
            partitions, address = desc.weight_target(request.index)
            for partition in partitions:
                self.weight_buffers[partition].write(address, rdata)
            if request.last:
                mode = desc.mode

                def valid():
                    self.status = (self.status & ~WMODE) | WVALID | (WMODE if mode else 0)

                self.at(grant + WEIGHTS_VALID, valid)
        else:
            bank = request.row % 2
            self.banks[bank].write(request.index, rdata)
            if request.last:
                self.at(grant + FILL_COMPLETE,
                        lambda j=job, b=bank, r=request.row: j.complete_row.__setitem__(b, r))


def _wrap24(value):
    value &= 0xFFFFFF
    return value - (1 << 24) if value & 0x800000 else value


def _count(value, event, clear):
    if clear:
        return 1 if event else 0
    return min(value + event, COUNTER_MAX)


class ModelError(Exception):
    pass


class Bus:

    def __init__(self):
        self.psel = 0
        self.penable = 0
        self.pwrite = 0
        self.paddr = 0
        self.pwdata = 0


class Transfer:

    def __init__(self, write, address, data, when):
        self.write = write
        self.address = address
        self.data = data
        self.when = when
        self.start = None
        self.ready_cycle = None
        self.pslverr = None
        self.prdata = None
        self.cut = False
        self.done = False


def core_edge_ps(cycle):
    return CORE_FIRST_RISE_PS + cycle * CORE_PERIOD_PS


def apb_edge_ps(cycle):
    return APB_FIRST_RISE_PS + cycle * APB_PERIOD_PS


class Simulation:
    """The engine inside the bench's environment: clocks, L1 model, APB master and resets."""

    SETUP, ACCESS, IDLE = range(3)

    def __init__(self, image, allow=None):
        self.engine = Engine()
        self.memory = dict(image)
        self.allow = allow
        self.transfers = []
        self.next_transfer = 0
        self.resets = []
        self.rst_ni = 0
        self.presetn = 0
        self.time = -1
        self.bus = Bus()
        self.phase = self.IDLE
        self.current = None
        self.previous_end = -1
        self.trace = []
        self.grants = {}
        self.responses = {}
        self.writes = []
        self.core_edges = 0
        self.core_samples = 0
        self.apb_edges = 0
        self.apb_drives = 0
        self.apb_samples = 0

    # STIMULUS
    def add_reset(self, kind, time_ps, level):
        if time_ps <= self.time:
            raise ModelError("reset change at %d ps lies in the simulated past" % time_ps)
        # rst_ni acts only at core edges, while presetn_i also clears outputs between them.
        points = (0,) if kind == "core" else (0, -SAMPLE_LEAD_PS)
        for edge, period in ((core_edge_ps, CORE_PERIOD_PS), (apb_edge_ps, APB_PERIOD_PS)):
            offset = (time_ps - edge(0)) % period
            for point in points:
                if min((offset - point) % period, (point - offset) % period) < 100:
                    raise ModelError("reset change at %d ps is within 100 ps of an edge or sample" % time_ps)
        self.resets.append((time_ps, kind, level))
        self.resets.sort()

    def add_transfer(self, write, address, data=0, when=0):
        transfer = Transfer(write, address, data, when)
        self.transfers.append(transfer)
        return transfer

    def allowed(self, cycle):
        if cycle < FIRST_CHECKED_CYCLE:
            return 0
        if self.allow is None or cycle >= len(self.allow):
            return 1
        return self.allow[cycle]

    # EVENT LOOP
    def next_event(self):
        candidates = [
            (core_edge_ps(self.core_edges), 0),
            (core_edge_ps(self.core_samples + 1) - SAMPLE_LEAD_PS, 1),
            (apb_edge_ps(self.apb_edges), 2),
            (apb_edge_ps(self.apb_drives) + DRIVE_DELAY_PS, 3),
            (apb_edge_ps(self.apb_samples + 1) - SAMPLE_LEAD_PS, 4),
        ]
        if self.resets:
            candidates.append((self.resets[0][0], 5))
        return min(candidates)

    def step(self):
        time, kind = self.next_event()
        self.time = time
        if kind == 0:
            cycle = self.core_edges
            if cycle > 0:
                rvalid, rdata = self.responses.pop(cycle - 1, (0, 0))
                self.engine.core_edge(cycle, self.rst_ni, self.grants.pop(cycle - 1, 0), rvalid, rdata)
            self.core_edges += 1
        elif kind == 1:
            self.sample_core(self.core_samples)
            self.core_samples += 1
        elif kind == 2:
            if self.apb_edges > 0:
                self.engine.apb.edge(self.bus, self.presetn, self.engine)
            self.apb_edges += 1
        elif kind == 3:
            self.drive_apb(self.apb_drives)
            self.apb_drives += 1
        elif kind == 4:
            self.sample_apb(self.apb_samples)
            self.apb_samples += 1
        else:
            _, which, level = self.resets.pop(0)
            if which == "core":
                self.rst_ni = level
            else:
                if self.presetn and not level:
                    self.engine.apb_reset()
                self.presetn = level

    def run_until(self, condition, limit_ps=None):
        while not condition():
            if limit_ps is not None and self.time > limit_ps:
                raise ModelError("condition not reached by %d ps" % limit_ps)
            self.step()

    def run_to(self, time_ps):
        while self.next_event()[0] < time_ps:
            self.step()

    # BENCH L1 MODEL AND OUTPUT SAMPLES
    def sample_core(self, cycle):
        engine = self.engine
        grant = 0
        if engine.l1_req:
            if engine.l1_addr >> 16:
                raise ModelError("cycle %d: L1 address 0x%x outside the bench memory" % (cycle, engine.l1_addr))
            grant = self.allowed(cycle)
            if grant:
                if engine.l1_we:
                    self.memory[engine.l1_addr] = engine.l1_wdata
                    self.writes.append((cycle, engine.l1_addr, engine.l1_wdata))
                else:
                    self.responses[cycle + 1] = (1, self.memory.get(engine.l1_addr, 0))
        self.grants[cycle] = grant
        self.trace.append(engine.outputs())

    # BENCH APB MASTER
    def drive_apb(self, cycle):
        bus = self.bus
        if self.phase == self.SETUP:
            bus.penable = 1
            self.phase = self.ACCESS
            return
        if self.phase == self.ACCESS:
            return
        if self.next_transfer < len(self.transfers):
            transfer = self.transfers[self.next_transfer]
            if cycle >= max(transfer.when, self.previous_end + 1):
                self.next_transfer += 1
                self.current = transfer
                transfer.start = cycle
                bus.psel, bus.penable = 1, 0
                bus.pwrite = int(transfer.write)
                bus.paddr = transfer.address & 0xFFF
                bus.pwdata = transfer.data if transfer.write else 0
                self.phase = self.SETUP
                return
        bus.psel = bus.penable = bus.pwrite = bus.paddr = bus.pwdata = 0

    def sample_apb(self, cycle):
        if self.phase == self.IDLE:
            return
        transfer = self.current
        apb = self.engine.apb
        if not self.presetn:
            transfer.cut = True
            transfer.done = True
            self.phase = self.IDLE
            self.previous_end = cycle
        elif self.phase == self.ACCESS and apb.pready:
            transfer.ready_cycle = cycle
            transfer.pslverr = apb.pslverr
            transfer.prdata = apb.prdata
            transfer.done = True
            self.phase = self.IDLE
            self.previous_end = cycle

    @property
    def core_cycle(self):
        return self.core_edges - 1

    @property
    def apb_cycle(self):
        return self.apb_edges - 1
