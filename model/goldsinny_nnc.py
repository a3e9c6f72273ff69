H = 8                   # hidden neurons, the top-level default
LATENCY = 32
FRAME_WORDS = 25
LANES = 8
GRID = 10

# REGISTER MAP
CONTROL = 0x0000
STATUS = 0x0004
SEED_THRESHOLD = 0x0008
SCORE_THRESHOLD = 0x000C
NEURON_BASE = 0x0100
TABLE_BASE = 0x2000
WEIGHT_BASE = 0x4000

OKAY = 0
SLVERR = 2
DECERR = 3

CONTROL_MASK = 0x0000_0007
SEED_MASK = 0x0000_01FF
SCORE_MASK = 0x000F_FFFF
NEURON_MASK = 0xFF1F_FFFF

# response delay after edge A, clk cycles
REGISTER_RESPONSE = 4
MEMORY_RESPONSE = 6


class UnknownData(Exception):
    pass


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def tower_site(tower):
    return tower // 100, (tower % 100) // 10, tower % 10


def table_et(word, select):
    return (word >> (8 * select)) & 0xFF


def strobe_mask(strobe):
    mask = 0
    for byte in range(4):
        if (strobe >> byte) & 1:
            mask |= 0xFF << (8 * byte)
    return mask


# CLUSTER FINDING

def candidate_site(position):
    return 3 + position // 3, 3 + position % 3


def find_cluster(grid, seed):
    """Return (found, position, cluster_et, origin_row, origin_column)."""
    total = [[grid[0][r][c] + grid[1][r][c] for c in range(GRID)] for r in range(GRID)]
    best_position = None
    best_sum = -1
    for position in range(9):
        r, c = candidate_site(position)
        s = total[r][c]
        if s <= seed:
            continue
        upper = [total[r - 1][c - 1], total[r - 1][c], total[r - 1][c + 1], total[r][c - 1]]
        lower = [total[r + 1][c - 1], total[r + 1][c], total[r + 1][c + 1], total[r][c + 1]]
        if not all(s > v for v in upper):
            continue
        if not all(s >= v for v in lower):
            continue
        if s > best_sum:
            best_sum = s
            best_position = position
    if best_position is None:
        return False, 15, 0, 1, 1
    r, c = candidate_site(best_position)
    energy = sum(total[r + dr][c + dc] for dr in (-1, 0, 1) for dc in (-1, 0, 1))
    return True, best_position, min(energy, 1023), r - 3, c - 3


def window_inputs(grid, origin_row, origin_column):
    inputs = []
    for group in range(16):
        layer = group // 8
        row = origin_row + group % 8
        for column in range(8):
            inputs.append(grid[layer][row][origin_column + column])
    return inputs


# MAC ARRAY AND OUTPUT LAYER

def weight_location(weight_set, neuron, mac_input):
    group, column = divmod(mac_input, 8)
    sram = column // 4
    word = 16 * weight_set + group
    bit = 32 * neuron + 8 * (column % 4)
    return sram, word, bit


def neuron_fields(register):
    bias = to_signed(register, 16)
    shift = (register >> 16) & 0x1F
    output_weight = to_signed(register >> 24, 8)
    return bias, shift, output_weight


def hidden_value(accumulator, shift):
    value = max(accumulator, 0) >> shift
    return min(value, 255)


def classify(grid, weight_set, seed, score_threshold, neurons, weight_word):
    """Decision fields for one frame. weight_word(sram, word) gives the 256-bit word."""
    found, position, energy, origin_row, origin_column = find_cluster(grid, seed)
    inputs = window_inputs(grid, origin_row, origin_column)
    score = 0
    accumulators = []
    hidden = []
    for neuron in range(H):
        bias, shift, output_weight = neuron_fields(neurons[neuron])
        accumulator = bias
        for mac_input, et in enumerate(inputs):
            sram, word, bit = weight_location(weight_set, neuron, mac_input)
            accumulator += et * to_signed(weight_word(sram, word) >> bit, 8)
        accumulators.append(accumulator)
        hidden.append(hidden_value(accumulator, shift))
        score += hidden[-1] * output_weight
    threshold = to_signed(score_threshold, 20)
    passed = found and score > threshold
    return {
        "found": found,
        "position": position,
        "cluster_et": energy if found else 0,
        "score": score if found else 0,
        "pass": passed,
        "accumulators": accumulators,
        "hidden": hidden,
        "raw_score": score,
    }


def decision_word(fields, crossing):
    word = 1 << 47
    word |= int(fields["pass"]) << 46
    word |= (fields["score"] & 0xFFFFF) << 26
    word |= (fields["cluster_et"] & 0x3FF) << 16
    word |= (fields["position"] & 0xF) << 12
    word |= crossing & 0xFFF
    return word


# ADDRESS DECODE

def decode(address):
    address &= 0xFFFC
    if address in (CONTROL, STATUS, SEED_THRESHOLD, SCORE_THRESHOLD):
        return ("register", address)
    if NEURON_BASE <= address < NEURON_BASE + 4 * H:
        return ("neuron", (address - NEURON_BASE) >> 2)
    if TABLE_BASE <= address < WEIGHT_BASE:
        offset = address - TABLE_BASE
        return ("table", offset >> 10, (offset >> 2) & 0xFF)
    if WEIGHT_BASE <= address < WEIGHT_BASE + 0x1000:
        offset = address - WEIGHT_BASE
        return ("weight", offset >> 11, (offset >> 5) & 0x3F, (offset >> 2) & 7)
    return ("none",)


def table_address(lane, word):
    return TABLE_BASE + 0x400 * lane + 4 * word


def weight_address(sram, word, slice_index):
    return WEIGHT_BASE + 0x800 * sram + 0x20 * word + 4 * slice_index


# CYCLE MODEL OF THE BLOCK

class Access:
    def __init__(self, write, address, data, strobe, start):
        self.write = write
        self.address = address
        self.data = data
        self.strobe = strobe
        self.start = start                  # edge A
        self.perform = start + 2
        self.kind = decode(address)
        self.response_edge = None
        self.free_edge = None
        self.response = None
        self.rdata = 0
        self.discarded = False
        self.core_lost = False
        self.performed = False
        self.sram_touched = False
        self.run_seen = None


class Block:
    """Port-level model, stepped one clk edge at a time.

    step(inputs) takes the input values of the current cycle, applies the next
    rising edge of clk and leaves the outputs of the new cycle in self.out.
    axi_clk edges are the even clk edges.
    """

    def __init__(self):
        self.cycle = 0
        self.reset_stage = [0, 0]           # rst_n registered twice
        self.tables = [[None] * 256 for _ in range(LANES)]
        self.weights = [[[None] * 8 for _ in range(64)] for _ in range(2)]
        self.staging = [None] * 8
        self._clear_core()
        self._clear_axi()
        self.core_closed = True
        self.axi_closed = True
        self.access = None
        self._pending_memory = None
        self.out = self._outputs()
        self.log_busy = {}
        self.log_flags = {}
        self.reset_cycles = set()
        self.decisions = []
        self.accesses = []
        self.cuts = 0

    # CORE STATE

    def _clear_core(self):
        self.run = 0
        self.weight_set = 0
        self.seed = 0
        self.score_threshold = 0
        self.neurons = [0] * H
        self.flag_cut = 0
        self.flag_rejected = 0
        self.crossings = 0
        self.lane_word = None
        self.frame = None
        self.pending = []
        self.dec_result = 0

    def _clear_axi(self):
        self.aw_full = False
        self.aw_address = 0
        self.w_full = False
        self.w_data = 0
        self.w_strobe = 0
        self.ar_full = False
        self.ar_address = 0
        self.write_sent = False
        self.read_sent = False
        self.write_answered = False
        self.read_answered = False
        self.write_orphan = False
        self.awready = 0
        self.wready = 0
        self.arready = 0
        self.bvalid = 0
        self.bresp = 0
        self.rvalid = 0
        self.rresp = 0
        self.rdata = 0

    def _outputs(self):
        return {
            "dec_result": self.dec_result,
            "awready": self.awready,
            "wready": self.wready,
            "arready": self.arready,
            "bvalid": self.bvalid,
            "bresp": self.bresp,
            "rvalid": self.rvalid,
            "rresp": self.rresp,
            "rdata": self.rdata,
            "scan_out": 0,
        }

    def busy(self):
        # busy holds through the cycle in which the last decision shows
        if self.frame is not None or self.pending:
            return 1
        return (self.dec_result >> 47) & 1

    def status(self):
        return self.busy() | (self.flag_cut << 1) | (self.flag_rejected << 2)

    # MEMORY HELPERS

    def weight_word(self, sram, word):
        slices = self.weights[sram][word]
        value = 0
        for index in range(H):
            if slices[index] is None:
                raise UnknownData(f"weight SRAM {sram} word {word} slice {index} was never written")
            value |= slices[index] << (32 * index)
        return value

    def lane_et(self, lane, valid, code, select):
        if not valid:
            return 0
        word = self.tables[lane][code]
        if word is None:
            raise UnknownData(f"lane {lane} table word {code} was never written")
        return table_et(word, select)

    # REGISTER FILE

    def _perform(self, access, before):
        """Register read or write at edge A+2, with the run and idle checks."""
        access.performed = True
        kind = access.kind
        busy = before["busy"]
        access.run_seen = before["run"]
        locked = before["run"] or busy
        strobe = access.strobe if access.write else 0xF
        mask = strobe_mask(strobe)
        set_rejected = False
        response = OKAY
        rdata = 0
        if kind[0] == "none":
            response = DECERR
        elif kind[0] == "register":
            address = kind[1]
            if access.write:
                if address == CONTROL:
                    value = (self._control() & ~mask) | (access.data & mask)
                    self.run = value & 1
                    self.weight_set = (value >> 1) & 3
                elif address == STATUS:
                    self._status_clear = access.data & mask
                elif address == SEED_THRESHOLD:
                    self.seed = ((self.seed & ~mask) | (access.data & mask)) & SEED_MASK
                elif address == SCORE_THRESHOLD:
                    self.score_threshold = ((self.score_threshold & ~mask) | (access.data & mask)) & SCORE_MASK
            else:
                if address == CONTROL:
                    rdata = self._control()
                elif address == STATUS:
                    rdata = before["status"]
                elif address == SEED_THRESHOLD:
                    rdata = self.seed
                else:
                    rdata = self.score_threshold
        elif kind[0] == "neuron":
            index = kind[1]
            if access.write:
                if locked:
                    response = SLVERR
                    set_rejected = True
                else:
                    self.neurons[index] = ((self.neurons[index] & ~mask) | (access.data & mask)) & NEURON_MASK
            else:
                rdata = self.neurons[index]
        else:
            if locked or (access.write and access.strobe != 0xF):
                response = SLVERR
                set_rejected = True
            else:
                access.sram_touched = kind[0] == "table" or not access.write or kind[3] == 7
        if response != OKAY:
            rdata = 0
        access.response = response
        access.rdata = rdata
        if set_rejected:
            self._set_rejected = True
        if access.sram_touched:
            access.response_edge = access.start + MEMORY_RESPONSE
            access.free_edge = access.start + 8
            self._memory_access = access
        else:
            access.response_edge = access.start + REGISTER_RESPONSE
            access.free_edge = access.start + 6
            if kind[0] == "weight" and access.write and response == OKAY:
                self.staging[kind[3]] = access.data

    def _memory(self, access):
        """SRAM access at edge A+3."""
        kind = access.kind
        if kind[0] == "table":
            lane, word = kind[1], kind[2]
            if access.write:
                self.tables[lane][word] = access.data
            else:
                value = self.tables[lane][word]
                if value is None:
                    raise UnknownData(f"read of lane {lane} table word {word}, never written")
                access.rdata = value
        else:
            sram, word, index = kind[1], kind[2], kind[3]
            if access.write:
                slices = list(self.staging[:7]) + [access.data]
                self.weights[sram][word] = slices
            else:
                value = self.weights[sram][word][index]
                if value is None:
                    raise UnknownData(f"read of weight SRAM {sram} word {word} slice {index}, never written")
                access.rdata = value

    def _control(self):
        return self.run | (self.weight_set << 1)

    # FRAME CONTROL

    def _frame_control(self, word, edge):
        """Decision for the lane word sampled at edge-1, taking effect at this edge."""
        if word is None:
            return
        cycle = word["cycle"]
        if word["frame"]:
            if self.frame is not None:
                self._set_cut = True
                self.cuts += 1
                self.frame = None
            number = self.crossings
            self.crossings = (self.crossings + 1) & 0xFFF
            if self.run:
                self.frame = {
                    "set": self.weight_set,
                    "seed": self.seed,
                    "score_threshold": self.score_threshold,
                    "crossing": number,
                    "grid": [[[0] * GRID for _ in range(GRID)] for _ in range(2)],
                    "next": 0,
                }
        if self.frame is None:
            return
        index = self.frame["next"]
        for lane in range(LANES):
            tower = 8 * index + lane
            layer, row, column = tower_site(tower)
            valid = (word["valid"] >> lane) & 1
            code = (word["code"] >> (8 * lane)) & 0xFF
            select = (word["select"] >> (2 * lane)) & 3
            self.frame["grid"][layer][row][column] = self.lane_et(lane, valid, code, select)
        self.frame["next"] = index + 1
        if index + 1 == FRAME_WORDS:
            self._complete(self.frame, cycle)
            self.frame = None

    def _complete(self, frame, last_cycle):
        fields = classify(frame["grid"], frame["set"], frame["seed"], frame["score_threshold"],
                          self.neurons, self.weight_word)
        value = decision_word(fields, frame["crossing"])
        record = {
            "cycle": last_cycle + LATENCY,
            "last_word": last_cycle,
            "value": value,
            "fields": fields,
            "frame": frame,
            "neurons": list(self.neurons),
        }
        self.pending.append(record)

    # CLOCK EDGE

    def step(self, inputs):
        edge = self.cycle + 1
        previous = self.cycle
        core_reset = not self.reset_stage[1]            # cycle edge-1 is a reset cycle
        stage_before = list(self.reset_stage)
        if core_reset:
            self.reset_cycles.add(previous)
        before = {"busy": self.busy(), "status": self.status(), "run": self.run}

        self._set_cut = False
        self._set_rejected = False
        self._status_clear = 0
        self._memory_access = None

        # AXI side acts on even edges, from the values of the cycle before
        if edge % 2 == 0:
            self._axi_edge(edge, inputs, stage_before)

        access = self.access
        if core_reset:
            self._clear_core()
            self.lane_word = None
            if access is not None and not access.performed and access.start < edge <= access.perform:
                access.core_lost = True
            self._interrupt_memory(edge)
        else:
            due = [d for d in self.pending if d["cycle"] == edge]
            if due and not stage_before[0]:
                raise AssertionError(f"decision due in the first reset cycle {edge}")
            self.dec_result = due[0]["value"] if due else 0
            self.decisions.extend(due)
            self.pending = [d for d in self.pending if d["cycle"] > edge]

            memory = self._pending_memory
            if memory is not None and memory.start + 3 == edge:
                self._memory(memory)
                self._pending_memory = None

            self._frame_control(self.lane_word, edge)

            if access is not None and not access.performed and access.perform == edge and not access.core_lost:
                self._perform(access, before)
                if self._memory_access is not None:
                    self._pending_memory = access

            cut = self.flag_cut & ~((self._status_clear >> 1) & 1)
            rejected = self.flag_rejected & ~((self._status_clear >> 2) & 1)
            self.flag_cut = cut | int(self._set_cut)
            self.flag_rejected = rejected | int(self._set_rejected)

            self.lane_word = {
                "cycle": previous,
                "frame": inputs["tower_frame"],
                "valid": inputs["tower_valid"],
                "code": inputs["tower_code"],
                "select": inputs["tower_sel"],
            }

        self.reset_stage = [inputs["rst_n"], self.reset_stage[0]]
        self.cycle = edge
        self.log_busy[edge] = self.busy()
        self.log_flags[edge] = (self.flag_cut, self.flag_rejected)
        self.out = self._outputs()
        return self.out

    def _interrupt_memory(self, edge):
        """A core reset near a memory write leaves the word unknown."""
        for access in self.accesses[-2:]:
            if not access.write or access.kind[0] not in ("table", "weight"):
                continue
            if not access.start < edge <= access.start + 6:
                continue
            kind = access.kind
            if kind[0] == "table":
                self.tables[kind[1]][kind[2]] = None
            elif kind[3] == 7:
                self.weights[kind[1]][kind[2]] = [None] * 8
            else:
                self.staging[kind[3]] = None
        self._pending_memory = None

    # AXI SIDE

    def _axi_edge(self, edge, inputs, stage_before):
        access = self.access
        if not inputs["axi_rst_n"]:
            if access is not None:
                access.discarded = True
            self._clear_axi()
            self.axi_closed = True
            if not inputs["rst_n"]:
                self.core_closed = True
            self._free(edge)
            return

        # a transfer goes to the core at the axi_clk edge after its last handshake
        held_write = self.aw_full and self.w_full and not self.write_sent and not self.write_answered
        held_read = self.ar_full and not self.read_sent and not self.read_answered

        if self.bvalid and inputs["bready"]:
            self.bvalid = 0
            self.bresp = 0
            self.aw_full = False
            self.w_full = False
            self.write_sent = False
            self.write_answered = False
        if self.rvalid and inputs["rready"]:
            self.rvalid = 0
            self.rresp = 0
            self.rdata = 0
            self.ar_full = False
            self.read_sent = False
            self.read_answered = False
        if inputs["awvalid"] and self.awready:
            self.aw_full = True
            self.aw_address = inputs["awaddr"]
        if inputs["wvalid"] and self.wready:
            self.w_full = True
            self.w_data = inputs["wdata"]
            self.w_strobe = inputs["wstrb"]
        if inputs["arvalid"] and self.arready:
            self.ar_full = True
            self.ar_address = inputs["araddr"]

        core_reset_seen = not inputs["rst_n"]
        if core_reset_seen:
            self.core_closed = True
            if access is not None:
                access.discarded = True
            # half a write held now is answered with SLVERR once its other half arrives
            if self.aw_full != self.w_full and not self.write_answered:
                self.write_orphan = True
            if self.aw_full and self.w_full and not self.write_answered:
                self.bvalid = 1
                self.bresp = SLVERR
                self.write_answered = True
            if self.ar_full and not self.read_answered:
                self.rvalid = 1
                self.rresp = SLVERR
                self.rdata = 0
                self.read_answered = True

        if access is not None and access.response_edge == edge and not access.discarded:
            if access.write:
                self.bvalid = 1
                self.bresp = access.response
                self.write_answered = True
            else:
                self.rvalid = 1
                self.rresp = access.response
                self.rdata = access.rdata
                self.read_answered = True

        if self.write_orphan and self.aw_full and self.w_full and not self.write_answered:
            self.bvalid = 1
            self.bresp = SLVERR
            self.write_answered = True
            self.write_orphan = False

        path_free = self._free(edge)

        if self.core_closed and path_free and inputs["rst_n"] and stage_before[0] and stage_before[1]:
            self.core_closed = False
        if self.axi_closed and path_free:
            self.axi_closed = False
        is_open = not self.core_closed and not self.axi_closed

        if is_open and path_free and not core_reset_seen:
            if held_write and not self.write_answered:
                self._send(True, self.aw_address, self.w_data, self.w_strobe, edge)
                self.write_sent = True
            elif held_read and not self.read_answered:
                self._send(False, self.ar_address, 0, 0xF, edge)
                self.read_sent = True

        self.awready = int(is_open and not self.aw_full)
        self.wready = int(is_open and not self.w_full)
        self.arready = int(is_open and not self.ar_full)

    def _free(self, edge):
        access = self.access
        if access is None:
            return True
        if access.performed:
            done = edge >= access.free_edge
        else:
            done = access.core_lost and self.reset_stage[1]
        if done:
            self.access = None
        return done

    def _send(self, write, address, data, strobe, edge):
        access = Access(write, address, data, strobe, edge)
        self.access = access
        self.accesses.append(access)
