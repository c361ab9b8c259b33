from dataclasses import dataclass, field

PLP_DEPTH = 4
STORE_CELLS = 8192
ID_VALUE = 0x7F1B0000
DUMMY = 0x2000000
DUMMY_NEGATIVE = 0xE000000
DUMMY_PRBS_START = 0x4A80
# Sent at an L1 or auxiliary position whose stream cell was rejected or that
# follows an early end of the share; it does not step the dummy sequence.
L1_SUBSTITUTE = 0x2000000
ZERO = 0
CELL_PERIOD = 11

# REGISTER MAP
CONTROL = 0x00
P2_SHAPE = 0x01
C_P2 = 0x02
L_DATA = 0x03
C_DATA = 0x04
N_FC = 0x05
C_FC = 0x06
N_L1 = 0x07
AUX_START = 0x08
N_AUX = 0x09
SUB_SLICES = 0x0A
STATUS = 0x10
DROPS = 0x11
FEC_ERRORS = 0x12
FILLERS = 0x13
L1_ERRORS = 0x14
FRAMES = 0x15
PLP_CFG = 0x20
PLP_STATE = 0x30
ID = 0xFF

FRAME_REGISTERS = {
    P2_SHAPE: 0x7,
    C_P2: 0x7FFF,
    L_DATA: 0xFFF,
    C_DATA: 0x7FFF,
    N_FC: 0x7FFF,
    C_FC: 0x7FFF,
    N_L1: 0x7FFF,
    AUX_START: 0x3FFFFF,
    N_AUX: 0x7FFF,
}
SUB_SLICES_MASK = 0x1FFF
PLP_CFG_MASK = 0x1FFF1FFF
COUNTER_MAX = 0xFFFF

OFF, NEW, ACTIVE, DRAINING = 0, 1, 2, 3
BASE, FINAL = 0, 1

# cells per FEC block by (modulation, FEC length)
N_CELLS = {
    (0, 0): 8100, (1, 0): 4050, (2, 0): 2700, (3, 0): 2025,
    (0, 1): 32400, (1, 1): 16200, (2, 1): 10800, (3, 1): 8100,
}

COMMON, TYPE1, TYPE2 = 0, 1, 2
QPSK, QAM16, QAM64, QAM256 = 0, 1, 2, 3
SHORT, NORMAL = 0, 1


class ModelError(Exception):
    pass


def register_address(channel, offset):
    return (channel << 8) | offset


# PLP TABLE ENTRY

@dataclass
class PlpConfig:
    enable: bool = False
    plp_type: int = COMMON
    modulation: int = QPSK
    fec_length: int = SHORT
    nfec_max: int = 1
    nfec: int = 0
    p_i: int = 1
    base: int = 0

    def encode(self):
        return (int(self.enable)
                | (self.plp_type << 1)
                | (self.modulation << 3)
                | (self.fec_length << 5)
                | ((self.nfec_max - 1) << 6)
                | (self.nfec << 8)
                | ((self.p_i - 1) << 11)
                | (self.base << 16))

    @classmethod
    def decode(cls, word):
        return cls(enable=bool(word & 1),
                   plp_type=(word >> 1) & 3,
                   modulation=(word >> 3) & 3,
                   fec_length=(word >> 5) & 1,
                   nfec_max=((word >> 6) & 3) + 1,
                   nfec=(word >> 8) & 7,
                   p_i=((word >> 11) & 3) + 1,
                   base=(word >> 16) & 0x1FFF)

    @property
    def n_cells(self):
        return N_CELLS[(self.modulation, self.fec_length)]

    @property
    def rows(self):
        return self.n_cells // 5

    @property
    def columns(self):
        return 5 * self.nfec_max

    @property
    def size(self):
        return self.n_cells * self.nfec_max

    def geometry(self):
        return (self.base, self.modulation, self.fec_length, self.nfec_max, self.p_i)


@dataclass
class FrameParams:
    n_p2_log2: int = 0
    c_p2: int = 0
    l_data: int = 0
    c_data: int = 0
    n_fc: int = 0
    c_fc: int = 0
    n_l1: int = 0
    aux_start: int = 0
    n_aux: int = 0

    @classmethod
    def from_registers(cls, regs):
        return cls(regs[P2_SHAPE], regs[C_P2], regs[L_DATA], regs[C_DATA], regs[N_FC],
                   regs[C_FC], regs[N_L1], regs[AUX_START], regs[N_AUX])

    def registers(self):
        return {P2_SHAPE: self.n_p2_log2, C_P2: self.c_p2, L_DATA: self.l_data,
                C_DATA: self.c_data, N_FC: self.n_fc, C_FC: self.c_fc, N_L1: self.n_l1,
                AUX_START: self.aux_start, N_AUX: self.n_aux}

    @property
    def n_p2(self):
        return 1 << self.n_p2_log2

    @property
    def total_cells(self):
        last = self.n_fc if self.n_fc else self.c_data
        return self.n_p2 * self.c_p2 + (self.l_data - 1) * self.c_data + last

    @property
    def data_cells(self):
        zeros = self.n_fc - self.c_fc if self.n_fc else 0
        return self.total_cells - self.n_l1 - zeros

    def errors(self):
        found = []
        if self.n_p2_log2 > 4:
            found.append("log2 N_P2 above 4")
        elif self.n_l1 % self.n_p2:
            found.append("N_L1 not a multiple of N_P2")
        elif self.n_l1 // self.n_p2 > self.c_p2:
            found.append("L1 share above C_P2")
        if self.l_data == 0 or self.c_data == 0:
            found.append("L_DATA or C_DATA zero")
        if self.c_fc > self.n_fc:
            found.append("C_FC above N_FC")
        return found


# TIME INTERLEAVER ARITHMETIC

def region_address(i, block, rows, size):
    if i == size - 1:
        return size - 1
    return (i * pow(rows, block, size - 1)) % (size - 1)


def output_cell(n, rows, real_columns):
    """Input cell index of TI-block output position n."""
    row, column = divmod(n, real_columns)
    return column * rows + row


def output_rank(n, real_columns, columns):
    row, column = divmod(n, real_columns)
    return row * columns + column


def shares(width, p_i):
    quotient, remainder = divmod(width, p_i)
    return [quotient + (1 if k < remainder else 0) for k in range(p_i)]


class TiBlock:
    serial = 0

    def __init__(self, plp, number, nfec, config, previous, time):
        TiBlock.serial += 1
        self.serial = TiBlock.serial
        self.plp = plp
        self.number = number
        self.nfec = nfec
        self.n_cells = config.n_cells
        self.rows = config.rows
        self.columns = config.columns
        self.size = config.size
        self.base = config.base
        self.plp_type = config.plp_type
        self.width = self.n_cells * nfec
        self.real_columns = 5 * nfec
        self.previous = previous
        self.cells = []
        self.fec_count = 0
        self.fec_done = 0
        self.fillers_left = 0
        self.complete = False
        self.read_count = 0
        self.passed = 0
        self.pass_times = []
        self.open_time = time
        self.complete_time = None
        self.last_input = None
        self.inputs = []
        self.reads = {}

    def address(self, i):
        return self.base + region_address(i, self.number, self.rows, self.size)

    def rank_virtual(self, rank):
        return rank % self.columns >= self.real_columns

    @property
    def fully_read(self):
        return self.read_count == self.width

    def release(self, i):
        """(frame, data cell) of the read that frees the place of write index i of the
        next TI-block: the read at rank i, or the next read above it when rank i is
        skipped, or the last read."""
        for rank in range(i, self.size):
            if rank in self.reads:
                return self.reads[rank]
        return self.reads[max(self.reads)]


@dataclass
class PlpState:
    state: int = OFF
    open_block: object = None
    next_block: object = None
    reading: object = None
    if_start: int = None
    first_frame: int = None
    block_count: int = 0
    last_block: object = None

    def stored(self):
        # A block read to its end no longer counts as stored.
        if self.next_block is not None:
            return True
        return self.reading is not None and not self.reading.fully_read


@dataclass
class FrameRecord:
    number: int
    start: int
    cells: int
    plp_cells: int
    data_cells: int
    carried: list = field(default_factory=list)
    sub_slices: int = 1
    rule_break: bool = False


# SUB-SLICES

def subslices(shares_by_plp, sub_slices):
    """Sub-slices of the type-2 pass in read order, as (index, first cell, cells).

    shares_by_plp is [(index, D)] in ascending index. Each round visits every PLP with
    cells left and reads one sub-slice: A is cleared, and a cell is read and A raised by
    N while A is below D.
    """
    taken = {index: 0 for index, _ in shares_by_plp}
    found = []
    while any(taken[index] < share for index, share in shares_by_plp):
        for index, share in shares_by_plp:
            accumulator = 0
            first = taken[index]
            while accumulator < share and taken[index] < share:
                taken[index] += 1
                accumulator += sub_slices
            if taken[index] > first:
                found.append((index, first, taken[index] - first))
    return found


def subslice_order(shares_by_plp, sub_slices):
    """Reads of the type-2 pass as (index, cell of the share)."""
    return [(index, first + n) for index, first, count in subslices(shares_by_plp, sub_slices)
            for n in range(count)]


def subslice_starts(shares_by_plp, sub_slices, first=0):
    """Every PLP's sub-slices as [(start data cell, cells)], from data cell `first`."""
    layout = {index: [] for index, _ in shares_by_plp}
    position = first
    for index, _, count in subslices(shares_by_plp, sub_slices):
        layout[index].append((position, count))
        position += count
    return layout


def subslice_rule_break(shares_by_plp, sub_slices):
    return any(share % sub_slices for _, share in shares_by_plp)


# CHANNEL

class Channel:
    def __init__(self, cells, l1, plp_depth=PLP_DEPTH, skip_rule="passed", revision=BASE):
        self.depth = plp_depth
        self.skip_rule = skip_rule
        self.revision = revision
        self.shadow_sub_slices = 0
        self.active_sub_slices = 0
        self.shadow = {offset: 0 for offset in FRAME_REGISTERS}
        self.shadow_run = 0
        self.shadow_plp = [0] * plp_depth
        self.active_run = 0
        self.active_frame = FrameParams()
        self.active_plp = [PlpConfig() for _ in range(plp_depth)]
        self.started = False
        self.stopped = False
        self.pending = False
        self.flags = 0
        self.counters = {DROPS: 0, FEC_ERRORS: 0, FILLERS: 0, L1_ERRORS: 0}
        self.frames = 0
        self.plps = [PlpState() for _ in range(plp_depth)]
        self.frame = 0
        self.output = []
        self.records = []
        self.cells = list(cells)
        self.head = 0
        self.filler_block = None
        self.l1 = list(l1)
        self.l1_position = 0
        self.l1_dropping = True
        self.l1_share_ended = False
        self.store = {}
        self.time = 0
        self.last_input_time = 0
        self.last_input_frame = 0
        self.events = []
        self.blocks = []

    # STATUS COUNTING

    def count(self, register, amount=1):
        self.counters[register] = min(COUNTER_MAX, self.counters[register] + amount)

    def status(self):
        running = 1 if self.active_run and not self.stopped else 0
        return running | (int(self.pending) << 1) | self.flags

    # REGISTER ACCESS

    def ring_write(self, offset, data):
        if offset == CONTROL:
            self.shadow_run = data & 1
            if data & 4:
                self.flags = 0
                self.frames = 0
                for register in self.counters:
                    self.counters[register] = 0
            if data & 2:
                self.pending = True
                if self.idle():
                    self.load_commit(self.frame)
        elif offset in FRAME_REGISTERS:
            self.shadow[offset] = data & FRAME_REGISTERS[offset]
        elif offset == SUB_SLICES and self.revision == FINAL:
            self.shadow_sub_slices = data & SUB_SLICES_MASK
        elif PLP_CFG <= offset < PLP_CFG + self.depth:
            self.shadow_plp[offset - PLP_CFG] = data & PLP_CFG_MASK
        else:
            raise ModelError("write to offset 0x%02x is answered with an error" % offset)

    def ring_read(self, offset):
        if offset == CONTROL:
            return self.shadow_run | (int(self.pending) << 1)
        if offset in FRAME_REGISTERS:
            return self.shadow[offset]
        if offset == SUB_SLICES and self.revision == FINAL:
            return self.shadow_sub_slices
        if offset == STATUS:
            return self.status()
        if offset in self.counters:
            return self.counters[offset]
        if offset == FRAMES:
            return self.frames
        if PLP_CFG <= offset < PLP_CFG + self.depth:
            return self.shadow_plp[offset - PLP_CFG]
        if PLP_STATE <= offset < PLP_STATE + self.depth:
            plp = self.plps[offset - PLP_STATE]
            return (plp.state | (int(plp.stored()) << 2)
                    | (int(plp.open_block is not None) << 3))
        if offset == ID:
            return ID_VALUE | (self.revision << 8) | self.depth
        raise ModelError("read of offset 0x%02x is answered with an error" % offset)

    # COMMITS

    def idle(self):
        return not self.started or not self.active_run

    def commit_errors(self, frame, entries):
        found = frame.errors()
        for index, entry in enumerate(entries):
            plp = self.plps[index]
            if entry.enable:
                if entry.plp_type > TYPE2 or (entry.plp_type == TYPE2 and self.revision == BASE):
                    found.append("PLP %d of type %d" % (index, entry.plp_type))
                if entry.nfec > entry.nfec_max:
                    found.append("PLP %d N_FEC above N_FEC,max" % index)
                if entry.base + entry.size > STORE_CELLS:
                    found.append("PLP %d region ends above the store" % index)
                if entry.plp_type == COMMON and any(
                        e.enable and e.plp_type == TYPE1 for e in entries[:index]):
                    found.append("common PLP %d after a type-1 PLP" % index)
                if plp.state == DRAINING:
                    found.append("enable of draining PLP %d" % index)
            if plp.state != OFF and entry.geometry() != self.active_plp[index].geometry():
                found.append("geometry change on PLP %d" % index)
            if self.revision == FINAL and plp.state != OFF \
                    and (entry.plp_type == TYPE2) != (self.active_plp[index].plp_type == TYPE2):
                found.append("type change to or from type 2 on PLP %d" % index)
        return found

    def load_commit(self, first_frame):
        self.pending = False
        frame = FrameParams.from_registers(self.shadow)
        entries = [PlpConfig.decode(word) for word in self.shadow_plp]
        found = self.commit_errors(frame, entries)
        if found:
            self.flags |= 8
            self.events.append(("refused", self.frame, found))
            return
        for index, entry in enumerate(entries):
            plp = self.plps[index]
            if entry.enable and plp.state == OFF:
                plp.state = NEW
                plp.first_frame = first_frame
                plp.if_start = None
                plp.block_count = 0
                plp.last_block = None
                self.active_plp[index] = entry
                self.latch(index, entry.nfec)
            elif not entry.enable and plp.state in (NEW, ACTIVE):
                if plp.state == NEW:
                    raise ModelError("PLP %d disabled before its first frame" % index)
                plp.state = DRAINING
        self.active_plp = entries
        self.active_frame = frame
        self.active_sub_slices = self.shadow_sub_slices
        self.active_run = self.shadow_run
        if self.active_run:
            self.stopped = False
        self.events.append(("loaded", self.frame))

    def latch(self, index, nfec):
        plp = self.plps[index]
        if nfec == 0:
            return
        if plp.open_block is not None or plp.next_block is not None:
            raise ModelError("PLP %d latched with a block still waiting" % index)
        block = TiBlock(index, plp.block_count, nfec, self.active_plp[index],
                        plp.last_block, self.time)
        plp.block_count += 1
        plp.last_block = block
        plp.open_block = block
        self.blocks.append(block)

    # INPUT SIDE

    def place_free(self, block, i):
        previous = block.previous
        if previous is None or previous.passed > i:
            return True
        return self.skip_rule == "skipfree" and previous.rank_virtual(i)

    def place_time(self, block, i):
        previous = block.previous
        if previous is None:
            return block.open_time
        if previous.passed > i:
            return max(block.open_time, previous.pass_times[i])
        return block.open_time

    def head_status(self):
        if self.filler_block is not None:
            block = self.filler_block
            i = len(block.cells)
            return ("filler" if self.place_free(block, i) else "wait"), block, i
        if self.head >= len(self.cells):
            return "empty", None, None
        cell = self.cells[self.head]
        index = (cell >> 1) & 7
        if index >= self.depth or self.plps[index].state == OFF:
            return "drop", None, None
        plp = self.plps[index]
        block = plp.open_block
        if block is None:
            return ("drop" if plp.state == DRAINING else "held"), None, None
        i = len(block.cells)
        return ("write" if self.place_free(block, i) else "wait"), block, i

    def store_write(self, block, i, value):
        address = block.address(i)
        old = self.store.get(address)
        if old is not None and not old[3]:
            raise ModelError("cell %d of PLP %d block %d overwrites an unread cell"
                             % (i, block.plp, block.number))
        self.store[address] = [block.serial, i, value, False]
        block.cells.append(value)

    def close_fec_block(self, block):
        block.fec_count = 0
        block.fec_done += 1
        if block.fec_done == block.nfec:
            block.complete = True
            block.complete_time = self.time
            plp = self.plps[block.plp]
            plp.open_block = None
            plp.next_block = block

    def step_head(self, kind, block, i):
        if kind == "drop":
            self.count(DROPS)
            self.head += 1
        elif kind == "filler":
            self.store_write(block, i, ZERO)
            self.count(FILLERS)
            block.fec_count += 1
            block.fillers_left -= 1
            if block.fillers_left == 0:
                self.filler_block = None
                self.close_fec_block(block)
        elif kind == "write":
            cell = self.cells[self.head]
            block.inputs.append((self.head, i))
            self.head += 1
            self.store_write(block, i, cell >> 4)
            block.fec_count += 1
            last = cell & 1
            if block.fec_count < block.n_cells:
                if last:
                    self.count(FEC_ERRORS)
                    block.fillers_left = block.n_cells - block.fec_count
                    self.filler_block = block
            else:
                if not last:
                    self.count(FEC_ERRORS)
                self.close_fec_block(block)
                if block.complete:
                    block.last_input = self.head - 1
        else:
            raise ModelError("no step for head state " + kind)
        self.last_input_time = self.time
        self.last_input_frame = self.frame

    def order_error(self):
        self.flags |= 4
        self.count(DROPS)
        if self.filler_block is not None:
            # The FEC block stays open at its count, so the PLP's next cell takes the
            # place of the first filler cell that was not written.
            self.filler_block.fillers_left = 0
            self.filler_block = None
        else:
            self.head += 1
        self.last_input_time = self.time
        self.last_input_frame = self.frame

    # FRAME SIDE

    def begins_interleaving_frame(self, plp, index):
        if plp.state == NEW:
            return plp.first_frame == self.frame
        if plp.state in (ACTIVE, DRAINING):
            return self.frame - plp.if_start >= self.active_plp[index].p_i
        return False

    def waiting_blocks(self):
        """Blocks that the next frame carries, or None if one is incomplete."""
        blocks = []
        for index, plp in enumerate(self.plps):
            if self.begins_interleaving_frame(plp, index):
                if plp.open_block is not None:
                    return None
                if plp.next_block is not None:
                    blocks.append(plp.next_block)
        return blocks

    def can_start(self):
        if self.stopped or not self.active_run:
            return False
        return self.waiting_blocks() is not None

    def ready_time(self):
        blocks = self.waiting_blocks()
        return max([b.complete_time for b in blocks] + [0])

    def start_frame(self, pending_commit):
        f = self.frame
        if pending_commit:
            self.load_commit(f + 1)
        if not self.active_run:
            # Frame f does not take place, so a PLP that this commit enabled is first
            # carried by the frame that follows the restart.
            for plp in self.plps:
                if plp.state == NEW and plp.first_frame == f + 1:
                    plp.first_frame = f
            self.stopped = True
            self.events.append(("stopped", f - 1, self.time, self.head))
            return False
        self.started = True
        self.frames = (self.frames + 1) & 0xFFFF

        # interleaving frame starts and latches
        for index, plp in enumerate(self.plps):
            if self.begins_interleaving_frame(plp, index):
                plp.reading = plp.next_block
                plp.next_block = None
                plp.if_start = f
                self.latch(index, 0 if plp.state == DRAINING else self.active_plp[index].nfec)
        for plp in self.plps:
            if plp.state == NEW and plp.first_frame == f:
                plp.state = ACTIVE
        for plp in self.plps:
            if plp.state == DRAINING and not plp.stored() and plp.open_block is None:
                plp.state = OFF
                plp.reading = None

        self.build_frame()
        self.frame += 1
        return True

    def frame_layout(self, params):
        """Output slots: ('l1', n), ('data', d) or ('zero', None), with flags."""
        slots = []
        share = params.n_l1 // params.n_p2
        l1_index = 0
        data_index = 0
        for symbol in range(params.n_p2):
            for c in range(params.c_p2):
                if c < share:
                    slots.append(("l1", l1_index))
                    l1_index += 1
                else:
                    slots.append(("data", data_index))
                    data_index += 1
        for symbol in range(params.l_data):
            closing = symbol == params.l_data - 1 and params.n_fc
            length = params.n_fc if closing else params.c_data
            used = params.c_fc if closing else params.c_data
            for c in range(length):
                if c < used:
                    slots.append(("data", data_index))
                    data_index += 1
                else:
                    slots.append(("zero", None))
        return slots

    def take_l1(self, aux, last):
        if self.l1_share_ended:
            return L1_SUBSTITUTE
        while self.l1_dropping:
            cell = self.pop_l1()
            self.count(L1_ERRORS)
            self.flags |= 32
            if cell & 1:
                self.l1_dropping = False
        cell = self.pop_l1()
        kind = (cell >> 1) & 1
        end = cell & 1
        faults = (kind != aux) + (end and not last) + (last and not end)
        if faults > 1:
            raise ModelError("L1 cell with more than one fault at frame %d" % self.frame)
        if kind != aux:
            self.count(L1_ERRORS)
            self.flags |= 32
            return L1_SUBSTITUTE
        if end and not last:
            self.count(L1_ERRORS)
            self.flags |= 32
            self.l1_share_ended = True
        elif last and not end:
            self.count(L1_ERRORS)
            self.flags |= 32
            self.l1_dropping = True
        return cell >> 4

    def pop_l1(self):
        if self.l1_position >= len(self.l1):
            raise ModelError("L1 stream runs out in frame %d" % self.frame)
        cell = self.l1[self.l1_position]
        self.l1_position += 1
        return cell

    def build_frame(self):
        params = self.active_frame
        f = self.frame
        slots = self.frame_layout(params)
        data_total = params.data_cells
        start = self.time

        # output times of data cells, for the reader's rank times
        data_slot = [0] * data_total
        l1_slots = []
        for n, (kind, index) in enumerate(slots):
            if kind == "data":
                data_slot[index] = n
            elif kind == "l1":
                l1_slots.append(n)

        def slot_time(n):
            return start + CELL_PERIOD * n

        # PLP cells in layout order
        carried = []
        sliced = []
        for index, plp in enumerate(self.plps):
            block = plp.reading
            if plp.state not in (ACTIVE, DRAINING) or block is None:
                continue
            k = f - plp.if_start
            count = shares(block.width, self.active_plp[index].p_i)[k]
            carried.append((index, count))
            if self.revision == FINAL and self.active_plp[index].plp_type == TYPE2:
                sliced.append((index, count))
        order = [(index, n) for index, count in carried if (index, count) not in sliced
                 for n in range(count)]
        sub_slices = self.active_sub_slices + 1
        order += subslice_order(sliced, sub_slices)
        rule_break = subslice_rule_break(sliced, sub_slices)
        if rule_break:
            self.flags |= 64

        plp_cells = []
        for index, offset in order:
            block = self.plps[index].reading
            n = block.read_count + offset
            j = output_cell(n, block.rows, block.real_columns)
            address = block.address(j)
            entry = self.store.get(address)
            if entry is None or entry[0] != block.serial or entry[1] != j:
                raise ModelError("PLP %d block %d cell %d is not in the store"
                                 % (index, block.number, j))
            entry[3] = True
            d = len(plp_cells)
            time = slot_time(data_slot[d]) if d < data_total else slot_time(len(slots))
            rank = output_rank(n, block.real_columns, block.columns)
            while len(block.pass_times) <= rank:
                block.pass_times.append(time)
            block.passed = rank + 1
            block.reads[rank] = (f, d)
            plp_cells.append(entry[2])
        for index, count in carried:
            block = self.plps[index].reading
            block.read_count += count
            if block.fully_read:
                last_time = block.pass_times[-1] if block.pass_times else start
                while len(block.pass_times) < block.size:
                    block.pass_times.append(last_time)
                block.passed = block.size
        plp_total = len(plp_cells)
        if plp_total > data_total:
            self.count(DROPS, plp_total - data_total)
            self.flags |= 16

        # L1 and auxiliary positions in stream order
        self.l1_share_ended = False
        stream_length = params.n_l1 + params.n_aux
        l1_values = [self.take_l1(0, n == stream_length - 1) for n in range(params.n_l1)]
        aux_start = max(params.aux_start, plp_total)
        if params.n_aux and l1_slots and aux_start < data_total \
                and data_slot[aux_start] < l1_slots[-1]:
            raise ModelError("auxiliary cell ahead of an L1 cell in frame %d" % f)
        aux_values = {}
        for n in range(params.n_aux):
            value = self.take_l1(1, params.n_l1 + n == stream_length - 1)
            if aux_start + n < data_total:
                aux_values[aux_start + n] = value
            else:
                self.count(DROPS)
                self.flags |= 16

        # output
        dummies = dummy_sequence()
        for n, (kind, index) in enumerate(slots):
            if kind == "l1":
                value = l1_values[index]
            elif kind == "zero":
                value = ZERO
            elif index < plp_total:
                value = plp_cells[index]
            elif index in aux_values:
                value = aux_values[index]
            else:
                value = next(dummies)
            frame_start = n == 0
            symbol_start = self.symbol_start(params, n)
            self.output.append((frame_start << 29) | (symbol_start << 28) | value)
        self.records.append(FrameRecord(f, start, len(slots), plp_total, data_total, carried,
                                        sub_slices, rule_break))

    @staticmethod
    def symbol_start(params, n):
        p2_cells = params.n_p2 * params.c_p2
        if n < p2_cells:
            return n % params.c_p2 == 0
        last_symbol = p2_cells + (params.l_data - 1) * params.c_data
        if n >= last_symbol:
            return n == last_symbol
        return (n - p2_cells) % params.c_data == 0

    def frame_end_time(self):
        if not self.records:
            return 0
        last = self.records[-1]
        return last.start + CELL_PERIOD * last.cells


# SCHEDULES

class ChannelRun:
    """One channel driven by a ring script of (epoch, 'write'|'read', offset, data).

    Epoch -1 is before traffic, epoch k follows the first output cell of frame k,
    ("stopped", k) follows a stop after frame k, and epoch None follows the last
    output cell.
    """

    RING_DELAY = 600
    FRAME_SETUP = 12

    def __init__(self, cells, l1, script, schedule="greedy", skip_rule="passed",
                 plp_depth=PLP_DEPTH, revision=BASE):
        self.channel = Channel(cells, l1, plp_depth, skip_rule, revision)
        self.script = script
        self.schedule = schedule
        self.reads = []

    def ring(self, epoch):
        for when, kind, offset, data in self.script:
            if when != epoch:
                continue
            if kind == "write":
                self.channel.ring_write(offset, data)
            else:
                self.reads.append(self.channel.ring_read(offset))

    def progress(self):
        status = self.channel.head_status()
        if status[0] in ("drop", "write", "filler"):
            self.channel.step_head(*status)
            return True
        return False

    def stuck(self):
        channel = self.channel
        running = channel.active_run and not channel.stopped
        return running and channel.head_status()[0] in ("held", "wait")

    def run(self):
        channel = self.channel
        epochs = {when for when, _, _, _ in self.script}
        self.ring(-1)
        if self.schedule == "timed":
            self.run_timed()
        else:
            self.run_untimed()
        late = [e for e in epochs if isinstance(e, int) and e >= len(channel.records)]
        if late:
            raise ModelError("ring events after frame %d, which never starts" % late[0])
        stops = {("stopped", event[1]) for event in channel.events if event[0] == "stopped"}
        missing = [e for e in epochs if isinstance(e, tuple) and e not in stops]
        if missing:
            raise ModelError("ring events after a stop that never happens: %s" % (missing,))
        self.ring(None)
        if channel.head < len(channel.cells) or channel.filler_block is not None:
            raise ModelError("input not consumed at the end")
        if channel.l1_position != len(channel.l1) or channel.l1_dropping:
            raise ModelError("L1 stream not consumed exactly at the end")
        if channel.pending:
            raise ModelError("commit still pending at the end")
        return self

    def run_untimed(self):
        # The lazy schedule writes a cell only when the next frame needs it, but
        # drops a cell as soon as it is at the head, as the input does.
        channel = self.channel
        greedy = self.schedule == "greedy"
        epoch_done = True
        while True:
            if greedy:
                while self.progress():
                    pass
            else:
                while channel.head_status()[0] == "drop":
                    self.progress()
            if not epoch_done:
                self.ring(channel.frame - 1)
                epoch_done = True
                continue
            if channel.can_start():
                if not channel.start_frame(channel.pending):
                    self.ring(("stopped", channel.frame - 1))
                    if channel.stopped:
                        break
                    continue
                epoch_done = False
                continue
            if self.progress():
                continue
            if self.stuck():
                channel.order_error()
                continue
            break

    def run_timed(self):
        channel = self.channel
        source_time = 0
        ring_time = None
        while True:
            kind, block, i = status = channel.head_status()
            head_time = None
            if kind == "drop":
                head_time = source_time
            elif kind == "write":
                head_time = max(source_time, channel.place_time(block, i))
            elif kind == "filler":
                head_time = max(channel.time + 1, channel.place_time(block, i))
            frame_time = None
            if channel.can_start():
                frame_time = max(channel.frame_end_time(),
                                 channel.ready_time() + self.FRAME_SETUP)

            # ring events of an epoch always come before the next frame
            if ring_time is not None and (head_time is None or ring_time <= head_time
                                          or frame_time is not None):
                channel.time = max(channel.time, ring_time)
                self.ring(channel.frame - 1)
                ring_time = None
                continue

            if frame_time is not None and (head_time is None or frame_time <= head_time):
                channel.time = max(channel.time, frame_time)
                if not channel.start_frame(channel.pending):
                    channel.time += self.RING_DELAY
                    self.ring(("stopped", channel.frame - 1))
                    if channel.stopped:
                        break
                    continue
                ring_time = channel.time + self.RING_DELAY
                continue

            if head_time is not None:
                channel.time = max(channel.time, head_time)
                channel.step_head(*status)
                if kind != "filler":
                    source_time = channel.time + CELL_PERIOD
                continue

            if self.stuck():
                channel.time = max(channel.time, source_time, channel.frame_end_time())
                channel.order_error()
                source_time = channel.time + CELL_PERIOD
                continue
            break


def run_channel(cells, l1, script, schedule="greedy", skip_rule="passed",
                plp_depth=PLP_DEPTH, revision=BASE):
    return ChannelRun(cells, l1, script, schedule, skip_rule, plp_depth, revision).run()


# STIMULUS

@dataclass
class PlpPlan:
    index: int
    modulation: int = QAM256
    fec_length: int = SHORT
    p_i: int = 1
    first_frame: int = 0
    nfec: list = field(default_factory=list)

    @property
    def n_cells(self):
        return N_CELLS[(self.modulation, self.fec_length)]


@dataclass
class Segment:
    group: int
    plp: int
    block: int
    fec_blocks: list


def dummy_sequence():
    """Dummy cell values of one frame: the BB scrambler's PRBS (1 + x^14 + x^15) as BPSK."""
    register = DUMMY_PRBS_START
    while True:
        bit = (register ^ (register >> 1)) & 1
        register = (register >> 1) | (bit << 14)
        yield DUMMY_NEGATIVE if bit else DUMMY


def random_payload(rng):
    while True:
        value = rng.getrandbits(28)
        if value not in (DUMMY, DUMMY_NEGATIVE, ZERO):
            return value


def fec_block(rng, plp, n_cells):
    cells = [(random_payload(rng) << 4) | (plp << 1) for _ in range(n_cells)]
    cells[-1] |= 1
    return cells


def legal_order(plans, frames, rng):
    """Segments in the order of a mapper that runs frame by frame.

    Every TI-block is put in the group of the frame that first carries it, groups
    in frame order, and PLPs in ascending index within a group. Interleaving frame
    j of a plan carries nfec[j] FEC blocks; blocks first carried at or after
    `frames` are left out.
    """
    segments = []
    for group in range(frames):
        for plan in sorted(plans, key=lambda p: p.index):
            offset = group - plan.first_frame
            if offset < 0 or offset % plan.p_i:
                continue
            j = offset // plan.p_i
            if j >= len(plan.nfec) or plan.nfec[j] == 0:
                continue
            blocks = [fec_block(rng, plan.index, plan.n_cells) for _ in range(plan.nfec[j])]
            segments.append(Segment(group, plan.index, j, blocks))
    return segments


def flatten(segments):
    cells = []
    for segment in segments:
        for block in segment.fec_blocks:
            cells.extend(block)
    return cells


def l1_share(rng, n_l1, n_aux):
    cells = [(random_payload(rng) << 4) for _ in range(n_l1)]
    cells += [(random_payload(rng) << 4) | 2 for _ in range(n_aux)]
    if cells:
        cells[-1] |= 1
    return cells


def l1_stream(rng, shares_per_frame, lead=0):
    """L1 stream: an optional partial share of `lead` cells, then one share a frame."""
    cells = []
    if lead:
        partial = l1_share(rng, lead, 0)
        cells.extend(partial)
    for n_l1, n_aux in shares_per_frame:
        cells.extend(l1_share(rng, n_l1, n_aux))
    return cells


def release_order(segments, channel, late=()):
    """The cells of `segments` with the type-2 cells of every group merged in release order.

    `channel` is a finished model run on flatten(segments). Within a group the common and
    type-1 TI-blocks come first as they are. A type-2 cell of a PLP's first TI-block has no
    release and comes next, by PLP index; every other type-2 cell follows by the frame and
    data cell of the read that frees its place. Segments named in `late` by (group, PLP)
    keep their place at the end of their group.
    """
    written = {}
    for block in channel.blocks:
        for position, i in block.inputs:
            written[position] = (block, i)
    cells = flatten(segments)
    groups = {}
    position = 0
    for segment in segments:
        length = sum(len(fec) for fec in segment.fec_blocks)
        groups.setdefault(segment.group, []).append((segment, range(position, position + length)))
        position += length
    ordered = []
    for group in sorted(groups):
        merged = []
        kept = []
        for segment, span in groups[group]:
            if (group, segment.plp) in late:
                kept.extend(cells[p] for p in span)
                continue
            if span[0] not in written:
                raise ModelError("cell %d was not written" % span[0])
            if written[span[0]][0].plp_type != TYPE2:
                ordered.extend(cells[p] for p in span)
                continue
            for p in span:
                if p not in written:
                    raise ModelError("type-2 cell %d was not written" % p)
                block, i = written[p]
                if block.previous is None:
                    merged.append(((0, block.plp), p))
                else:
                    merged.append(((1, block.previous.release(i)), p))
        ordered.extend(cells[p] for _, p in sorted(merged))
        ordered.extend(kept)
    return ordered


def legal_stream(plans, frame_shares, rng, lead=1):
    """Input cells and L1 stream for len(frame_shares) frames in the legal order."""
    segments = legal_order(plans, len(frame_shares), rng)
    return flatten(segments), l1_stream(rng, frame_shares, lead)
