"""Transaction-level reference model of KATHAK-IPF and a checker of bench port traces.

Where the specification leaves an outcome free (a timing window), every allowed
outcome is accepted.
"""

import bisect
from collections import deque

QUEUE_DEPTH = 32
MISS_ENTRIES = 16
SLOTS = 64
SETS = 256
WAYS = 8
LOOKUP_LATENCY = 3
TAG_LEAD = 3
VISIBLE_AFTER = 2
DROP_APB_CYCLES = 6
BUSY_APB_CYCLES = 9
CORE_ASK_APB_CYCLES = 3
WORD_MAX_NS = 15.0
DISTANCE_RESET = 32
ENABLE_RESET = 1

MAX_WORLDS = 32
FAR = 1.0e18


def clamp_distance(value):
    return min(max(value, 1), 32)


class Entry:
    def __init__(self, seq, line, ident, accepted, offset, hit_way):
        self.seq = seq
        self.line = line
        self.ident = ident
        self.accepted = accepted
        self.removed = None
        self.min_offset = offset
        self.hit_way = hit_way
        self.in_range = None


class Request:
    def __init__(self, line, ident, presented, alloc_low, entry):
        self.line = line
        self.ident = ident
        self.presented = presented
        self.transfer = None
        self.alloc_low = alloc_low
        self.complete = None
        self.data = [None, None]
        self.error = 0
        self.entry = entry
        self.reset_evict = None


class TagCopy:
    """256 sets of 8 ways, each set uninitialised until its first write."""

    def __init__(self):
        self.tags = [[0] * WAYS for _ in range(SETS)]
        self.valid = [[False] * WAYS for _ in range(SETS)]
        self.init = [False] * SETS

    def reset(self):
        self.init = [False] * SETS

    def write(self, set_index, way, tag):
        if not self.init[set_index]:
            self.valid[set_index] = [False] * WAYS
            self.init[set_index] = True
        self.tags[set_index][way] = tag
        self.valid[set_index][way] = True

    def probe(self, line):
        set_index = line & 0xFF
        if not self.init[set_index]:
            return None
        for way in range(WAYS):
            if self.valid[set_index][way] and self.tags[set_index][way] == line >> 8:
                return way
        return None


class SlotWorld:
    """One consistent assignment of requests to buffer slots."""

    def __init__(self):
        self.pointer = 0
        self.slot_req = [None] * SLOTS
        self.slot_of = {}
        self.evict = {}

    def copy(self):
        other = SlotWorld()
        other.pointer = self.pointer
        other.slot_req = list(self.slot_req)
        other.slot_of = dict(self.slot_of)
        other.evict = dict(self.evict)
        return other

    def reset(self):
        self.pointer = 0
        self.slot_req = [None] * SLOTS


class IpfModel:
    """Block state at the level of port transactions."""

    def __init__(self, filter_depth=96):
        self.filter_depth = filter_depth
        self.tags_now = TagCopy()
        self.tags_seen = TagCopy()
        self.tag_pending = deque()
        self.way_written = {}
        self.queue = []
        self.entries = []
        self.match = -1
        self.filter = deque()
        self.requests = []
        self.epoch_first = 0
        self.epoch_end = 0
        self.last_alloc_low = 0
        self.miss = [None] * MISS_ENTRIES
        self.current = None
        self.worlds = [SlotWorld()]
        self.reg_enable = ENABLE_RESET
        self.reg_distance = DISTANCE_RESET

    # core reset

    def reset_core(self, edge):
        for request in self.requests[self.epoch_first:]:
            if request.reset_evict is None:
                request.reset_evict = edge
        self.tags_now.reset()
        self.tags_seen.reset()
        self.tag_pending.clear()
        self.way_written = {}
        self.queue = []
        self.entries = []
        self.match = -1
        self.last_alloc_low = 0
        self.filter.clear()
        self.miss = [None] * MISS_ENTRIES
        self.current = None
        self.epoch_first = len(self.requests)
        for world in self.worlds:
            world.reset()

    # tag copy

    def tag_write(self, edge, set_index, way, tag):
        self.tags_now.write(set_index, way, tag)
        self.way_written[(set_index, way)] = edge
        self.tag_pending.append((edge, set_index, way, tag))

    def tag_catch_up(self, edge):
        while self.tag_pending and self.tag_pending[0][0] <= edge - TAG_LEAD:
            _, set_index, way, tag = self.tag_pending.popleft()
            self.tags_seen.write(set_index, way, tag)

    def surely_hits(self, entry):
        if entry.hit_way is None:
            return False
        written = self.way_written.get((entry.line & 0xFF, entry.hit_way), -1)
        return written <= entry.accepted - TAG_LEAD

    # shadow queue

    def ready(self):
        return len(self.queue) < QUEUE_DEPTH

    def ret(self, edge, ident):
        for index, entry in enumerate(self.queue):
            if entry.ident == ident:
                for gone in self.queue[:index + 1]:
                    gone.removed = edge
                self.queue = self.queue[index + 1:]
                self.track_offsets()
                return True
        return False

    def flush(self, edge):
        for gone in self.queue:
            gone.removed = edge
        self.queue = []

    def enqueue(self, edge, line, ident):
        self.tag_catch_up(edge)
        entry = Entry(len(self.entries), line, ident, edge, len(self.queue), self.tags_seen.probe(line))
        self.entries.append(entry)
        self.queue.append(entry)

    def track_offsets(self):
        for offset, entry in enumerate(self.queue):
            entry.min_offset = min(entry.min_offset, offset)

    # requests

    def mark_in_range(self, edge, distance):
        for entry in self.queue:
            if entry.in_range is None and entry.min_offset < distance:
                entry.in_range = edge

    def alloc_low(self, edge, index):
        """Earliest edge at which the request can have taken its entry and
        slot: in request order, and after the probe of its entry."""
        low = edge - 2 if index is None else self.entries[index].in_range + 2
        low = max(low, self.last_alloc_low, self.epoch_end)
        low = min(low, edge)
        self.last_alloc_low = low
        return low

    def justify(self, line, edge):
        """Earliest entry after the last requested one that can produce line."""
        for index in range(self.match + 1, len(self.entries)):
            entry = self.entries[index]
            if entry.line != line or entry.accepted > edge - 2 or self.surely_hits(entry):
                continue
            if index > 0:
                before = self.entries[index - 1]
                if before.line == line and (before.removed is None or before.removed > edge):
                    continue
            if entry.in_range is None:
                continue
            return index
        return None

    def filter_check(self, line):
        found = line in self.filter
        self.filter.append(line)
        if len(self.filter) > self.filter_depth:
            self.filter.popleft()
        return not found

    def id_problems(self, ident, edge, low):
        problems = []
        last = self.miss[ident]
        if last is not None:
            request = self.requests[last]
            if request.complete is None or request.complete > edge - 1:
                problems.append("id %d is still outstanding" % ident)
        for lower in range(ident):
            last = self.miss[lower]
            if last is None:
                problems.append("lower id %d is free" % lower)
            elif self.requests[last].complete is not None and self.requests[last].complete <= low - 1:
                problems.append("lower id %d was free since edge %d" % (lower, self.requests[last].complete))
        return problems

    def allocate(self, number, edge, low):
        """Give request number a slot in every world, branching where the
        window leaves the pending state of a slot open."""
        result = []
        for world in self.worlds:
            result.extend(self.allocate_in(world, number, edge, low))
        if len(result) > MAX_WORLDS:
            result = result[:MAX_WORLDS]
        self.worlds = result
        return len(result) > 0

    def allocate_in(self, world, number, edge, low):
        options = []
        for step in range(SLOTS):
            slot = (world.pointer + step) % SLOTS
            old = world.slot_req[slot]
            if old is None:
                options.append(slot)
                break
            complete = self.requests[old].complete
            if complete is None or complete > edge:
                continue
            options.append(slot)
            if complete <= low:
                break
        worlds = []
        for slot in options:
            branch = world.copy() if len(options) > 1 else world
            old = branch.slot_req[slot]
            if old is not None:
                branch.evict[old] = (low, edge)
            branch.slot_req[slot] = number
            branch.slot_of[number] = slot
            branch.pointer = (slot + 1) % SLOTS
            worlds.append(branch)
        return worlds

    def present(self, edge, line, ident, entry, low):
        request = Request(line, ident, edge, low, entry)
        number = len(self.requests)
        self.requests.append(request)
        self.miss[ident] = number
        self.current = number
        return number

    # fills

    def fill(self, edge, ident, beat, error, data):
        number = self.miss[ident]
        if number is None:
            return False
        request = self.requests[number]
        if request.transfer is None or request.transfer >= edge:
            return False
        if request.complete is not None or request.data[beat] is not None:
            return False
        request.data[beat] = data
        request.error |= error
        if request.data[0] is not None and request.data[1] is not None:
            request.complete = edge
        return True

    # lookup

    def lookup_options(self, world, edge, line, half):
        """Responses allowed for a lookup sampled at edge, as a list of
        (hit, error, data); a miss is (0, 0, 0)."""
        held = []
        for number, request in enumerate(self.requests):
            if request.line != line or request.complete is None or number not in world.slot_of:
                continue
            held.append((world.slot_of[number], number))
        held.sort()
        options = []
        certain = False
        for _, number in held:
            request = self.requests[number]
            if edge < request.complete:
                continue
            evict_low, evict_at = world.evict.get(number, (None, None))
            if request.reset_evict is not None:
                if evict_at is None or request.reset_evict < evict_at:
                    evict_low, evict_at = request.reset_evict, request.reset_evict
            if evict_at is not None and edge >= evict_at:
                continue
            options.append((1, request.error, request.data[half]))
            if edge >= request.complete + VISIBLE_AFTER and (evict_at is None or edge < evict_low):
                certain = True
                break
        if not certain:
            options.append((0, 0, 0))
        return options

    # APB registers

    def control_word(self):
        return (self.reg_distance << 8) | self.reg_enable

    def apb_reset(self):
        self.reg_enable = ENABLE_RESET
        self.reg_distance = DISTANCE_RESET

    def write_control(self, data):
        self.reg_enable = data & 1
        self.reg_distance = clamp_distance((data >> 8) & 0x3F)


class TraceChecker:
    """Feeds a bench trace to the model and collects every disagreement."""

    def __init__(self, filter_depth=96, limit=50):
        self.model = IpfModel(filter_depth)
        self.period = None
        self.apb_phase = None
        self.apb_period = None
        self.limit = limit
        self.errors = []
        self.checked = 0
        self.transactions = 0
        self.edge = 0
        self.rst_low = True
        self.rst_prev_low = True
        self.reset_edges = 0
        self.judged = False
        self.ready_now = 0
        self.ready_prev = 0
        self.ret_held = 0
        self.l2_ready = 0
        self.req_prev = None
        self.inputs = {}
        self.outputs = {}
        self.lookups = []
        self.rsp_expected = {}

        # last traced values of the response and request outputs, and the
        # values they must hold while their valid is low
        self.seen_rsp = None
        self.seen_req = None
        self.held_rsp_data = None
        self.held_req_line = None
        self.held_req_id = None

        self.drops = []
        self.clear_start = 0.0
        self.clear_applied = 0.0
        self.clear_visible = 0
        self.clear_waiting = False
        self.clear_uncertain = False
        self.settled = False
        self.busy_deadline = None
        self.reset_end_apb = 0
        self.apb_reset_end = 0
        self.apb_low = True
        self.config = [(0.0, ENABLE_RESET, DISTANCE_RESET)]
        self.confirms = [0.0]

    def fail(self, text):
        self.errors.append("edge %d: %s" % (self.edge, text))

    def edge_time(self, edge):
        return (edge - 0.5) * self.period

    def apb_index(self, at):
        """APB rising edges at or before time at."""
        if self.apb_period is None or at < self.apb_phase:
            return 0
        return int((at - self.apb_phase) // self.apb_period) + 1

    # trace input

    def feed(self, lines):
        pending = None
        for raw in lines:
            parts = raw.split()
            if len(parts) < 2 or parts[0] != "TR":
                continue
            kind = parts[1]
            self.transactions += 1
            if kind == "PERIOD":
                self.period = float(parts[2])
                continue
            if kind == "APBCLOCK":
                self.apb_phase = float(parts[2])
                self.apb_period = float(parts[3])
                continue
            if kind in ("APB", "APBRST"):
                if pending is not None and self.edge_time(pending) <= float(parts[2]):
                    self.process_edge(pending)
                    pending = None
                self.apb_event(kind, parts[2:])
                continue
            edge = int(parts[2])
            if pending is not None and edge != pending:
                self.process_edge(pending)
            pending = edge
            self.collect(kind, parts[3:])
        if pending is not None:
            self.process_edge(pending)
        self.finish()

    @staticmethod
    def number(text, base=10):
        try:
            return int(text, base)
        except ValueError:
            return None

    def collect(self, kind, fields):
        if kind == "RST":
            self.inputs["rst"] = int(fields[0])
        elif kind == "L2READY":
            self.inputs["l2ready"] = int(fields[0])
        elif kind == "RDY":
            self.outputs["rdy"] = int(fields[0])
        elif kind == "REQ":
            self.outputs["req"] = (int(fields[0], 16), int(fields[1]))
        elif kind == "REQIDLE":
            self.outputs["reqidle"] = (self.number(fields[0], 16), self.number(fields[1]))
        elif kind == "RSP":
            self.outputs["rsp"] = (int(fields[0]), int(fields[1]), int(fields[2], 16))
        elif kind == "RSPIDLE":
            self.outputs["rspidle"] = (self.number(fields[0]), self.number(fields[1]), self.number(fields[2], 16))
        elif kind == "ENQ":
            self.inputs["enq"] = (int(fields[0], 16), int(fields[1]))
        elif kind == "FLUSH":
            self.inputs["flush"] = True
        elif kind == "RET":
            self.inputs["ret"] = int(fields[0])
        elif kind == "TAGW":
            self.inputs["tagw"] = (int(fields[0]), int(fields[1]), int(fields[2], 16))
        elif kind == "LOOK":
            self.inputs["look"] = (int(fields[0], 16), int(fields[1]))
        elif kind == "FILL":
            self.inputs["fill"] = (int(fields[0]), int(fields[1]), int(fields[2]), int(fields[3], 16))
        else:
            self.fail("unknown trace line %s" % kind)

    # one core edge

    def process_edge(self, edge):
        # an edge with no trace line sampled nothing and changed no output
        while self.edge < edge - 1:
            self.edge += 1
            self.step({}, {})
        self.edge = edge
        inputs, outputs = self.inputs, self.outputs
        self.inputs, self.outputs = {}, {}
        self.step(inputs, outputs)

    def step(self, inputs, outputs):
        model = self.model
        edge = self.edge
        if "rst" in inputs:
            self.rst_low = inputs["rst"] == 1
        if "l2ready" in inputs:
            self.l2_ready = inputs["l2ready"]
        rst_low = self.rst_low
        if "rdy" in outputs:
            self.ready_now = outputs["rdy"]
        req = outputs.get("req")
        rsp = outputs.get("rsp")
        if req is not None:
            self.seen_req = req
        elif "reqidle" in outputs:
            self.seen_req = outputs["reqidle"]
        if rsp is not None:
            self.seen_rsp = rsp
        elif "rspidle" in outputs:
            self.seen_rsp = outputs["rspidle"]

        if rst_low:
            self.reset_edges += 1
            if self.reset_edges == 1:
                self.core_reset_start(self.edge_time(edge))
            ready_before = 1 if model.ready() else 0
            model.reset_core(edge)
            self.held_req_line = None
            self.ret_held = 0
            self.drops = [d for d in self.drops if d[0] > self.edge_time(edge)]
            for lookup in self.lookups:
                if lookup["at"] + LOOKUP_LATENCY >= edge:
                    lookup["skip"] = True

            # the reset register acts one edge late
            if self.reset_edges == 1:
                self.checked += 1
                if self.judged and self.ready_now not in (0, ready_before):
                    self.fail("enq_ready %d after the first edge of core reset" % self.ready_now)
                if rsp is not None:
                    self.held_rsp_data = rsp[2]
            else:
                self.reset_acted()
                self.checked += 1
                if self.ready_now or req is not None or rsp is not None:
                    self.fail("outputs during core reset: enq_ready %d request %s response %s"
                              % (self.ready_now, req is not None, rsp is not None))
                self.check_idle(req, rsp)
        elif self.rst_prev_low:
            model.epoch_end = edge
            self.core_reset_end(self.edge_time(edge))
            if self.reset_edges == 1:
                self.reset_acted()
            self.reset_edges = 0
            self.checked += 1
            if not self.ready_now or req is not None or rsp is not None:
                self.fail("outputs at the end of core reset")
            self.check_idle(req, rsp)
        else:
            self.transfers(inputs)
            if self.judged:
                self.check_outputs(req, rsp)

        self.rst_prev_low = rst_low
        self.ready_prev = self.ready_now
        self.req_prev = req

    def reset_acted(self):
        self.judged = True
        self.held_rsp_data = 0
        self.held_req_id = 0

    def check_idle(self, req, rsp):
        if rsp is None and self.seen_rsp is not None:
            hit, error, data = self.seen_rsp
            self.checked += 1
            if hit != 0 or error != 0 or (self.held_rsp_data is not None and data != self.held_rsp_data):
                self.fail("fetch_rsp_valid low with hit %s error %s data %s, data held %s"
                          % (hit, error, "%x" % data if data is not None else "x",
                             "%x" % self.held_rsp_data if self.held_rsp_data is not None else "unknown"))
        if req is None and self.seen_req is not None:
            line, ident = self.seen_req
            self.checked += 1
            if (self.held_req_id is not None and ident != self.held_req_id) or \
               (self.held_req_line is not None and line != self.held_req_line):
                self.fail("l2_req_valid low with line %s id %s, held line %s id %s"
                          % ("%010x" % line if line is not None else "x", ident,
                             "%010x" % self.held_req_line if self.held_req_line is not None else "unknown",
                             self.held_req_id))

    def transfers(self, inputs):
        model = self.model
        edge = self.edge
        self.ret_held = 0

        if self.req_prev is not None and self.l2_ready:
            if model.current is None or model.requests[model.current].transfer is not None:
                self.fail("request transfer unknown to the model")
            else:
                model.requests[model.current].transfer = edge

        if "fill" in inputs:
            ident, beat, error, data = inputs["fill"]
            if not model.fill(edge, ident, beat, error, data):
                at = self.edge_time(edge)
                self.drops.append((at, self.apb_index(at)))

        model.tag_catch_up(edge)
        if "tagw" in inputs:
            set_index, way, tag = inputs["tagw"]
            model.tag_write(edge, set_index, way, tag)
        distance = self.max_distance(self.edge_time(edge))
        if "ret" in inputs:
            before = len(model.queue)
            model.ret(edge, inputs["ret"])
            self.ret_held = before - len(model.queue)
            model.mark_in_range(edge + 1, distance)
        if inputs.get("flush"):
            model.flush(edge)
            self.ret_held = 0
        if "enq" in inputs and self.ready_prev:
            line, ident = inputs["enq"]
            model.enqueue(edge, line, ident)
            model.mark_in_range(edge, distance)
        if "look" in inputs:
            line, half = inputs["look"]
            self.lookups.append({"at": edge, "line": line, "half": half, "skip": False, "rsp": None})
            self.rsp_expected[edge + LOOKUP_LATENCY] = len(self.lookups) - 1

    def check_outputs(self, req, rsp):
        model = self.model
        edge = self.edge

        # entries removed by a return count until the next edge
        self.checked += 1
        ready = 1 if len(model.queue) + self.ret_held < QUEUE_DEPTH else 0
        if self.ready_now != ready:
            self.fail("enq_ready %d with %d entries and %d returned at this edge"
                      % (self.ready_now, len(model.queue), self.ret_held))

        self.checked += 1
        held = self.req_prev is not None and not self.l2_ready
        if held:
            if req != self.req_prev:
                self.fail("request %s changed to %s before it was taken" % (self.fmt(self.req_prev), self.fmt(req)))
        elif req is not None:
            self.new_request(req)
        if req is not None:
            self.held_req_line, self.held_req_id = req

        index = self.rsp_expected.pop(edge, None)
        self.checked += 1
        if index is not None and not self.lookups[index]["skip"]:
            if rsp is None:
                self.fail("no response to the lookup at edge %d" % self.lookups[index]["at"])
                self.lookups[index]["skip"] = True
            else:
                self.lookups[index]["rsp"] = rsp
        elif index is None and rsp is not None:
            self.fail("response with no lookup three edges before")
        if rsp is not None:
            self.held_rsp_data = rsp[2]
        self.check_idle(req, rsp)

    @staticmethod
    def fmt(req):
        if req is None:
            return "none"
        return "line %010x id %d" % req

    def new_request(self, req):
        model = self.model
        edge = self.edge
        line, ident = req
        text = "request %s" % self.fmt(req)

        self.checked += 1
        index = model.justify(line, edge)
        if index is None:
            self.fail(text + ": no entry can produce it in order")
        else:
            model.match = index
        if not model.filter_check(line):
            self.fail(text + ": line is still in the filter")
        low = model.alloc_low(edge, index)
        for problem in model.id_problems(ident, edge, low):
            self.fail(text + ": " + problem)
        number = model.present(edge, line, ident, index, low)
        if not model.allocate(number, edge, low):
            self.fail(text + ": no slot")

    def max_distance(self, at):
        """Largest prefetch distance the core may be using at time at."""
        confirmed = self.confirms[bisect.bisect_right(self.confirms, at) - 1]
        largest = 0
        for when, _, distance in self.config:
            if when <= confirmed:
                largest = distance
        for when, _, distance in self.config:
            if confirmed < when <= at:
                largest = max(largest, distance)
        return largest

    # configuration crossing and status

    def core_reset_start(self, at):
        self.clear_start = at
        self.clear_applied = FAR
        self.clear_visible = 1 << 30
        self.settled = False
        self.busy_deadline = None

    def core_reset_end(self, at):
        self.reset_end_apb = self.apb_index(at)
        if not self.clear_waiting:
            self.clear_applied = at
        self.clear_visible = self.reset_end_apb + DROP_APB_CYCLES

    def start_transfer(self, done, done_ns, clear):
        if self.settled:
            self.busy_deadline = done + BUSY_APB_CYCLES
            self.confirms.append(done_ns + WORD_MAX_NS)
            self.confirms.sort()
            if clear:
                self.clear_applied = done_ns + WORD_MAX_NS
                self.clear_visible = self.busy_deadline
        else:
            self.busy_deadline = None
        self.settled = False

    def apb_event(self, kind, fields):
        model = self.model
        at = float(fields[0])
        if kind == "APBRST":
            low = fields[1] == "1"
            if low:
                model.apb_reset()
                self.config.append((at, ENABLE_RESET, DISTANCE_RESET))
                model.mark_in_range(self.edge, DISTANCE_RESET)
                self.settled = False
                self.busy_deadline = None
                if self.clear_waiting:
                    self.clear_uncertain = True
                    self.clear_visible = 1 << 30
            else:
                self.apb_reset_end = self.apb_index(at)
            self.apb_low = low
            return
        write, addr, wdata, rdata, slverr = int(fields[1]), int(fields[2], 16), int(fields[3], 16), int(fields[4], 16), int(fields[5])
        done = self.apb_index(at) + 1
        done_ns = at + self.apb_period / 2.0
        word = addr >> 2
        mapped = word in (0, 1)
        self.checked += 1
        if slverr != (0 if mapped else 1):
            self.fail("APB %s of %03x: pslverr %d" % ("write" if write else "read", addr, slverr))
        if write:
            if word == 0:
                model.write_control(wdata)
                self.config.append((at, model.reg_enable, model.reg_distance))
                model.mark_in_range(self.edge, self.max_distance(at))
                self.start_transfer(done, done_ns, False)
            elif word == 1 and wdata & 1:
                self.clear_start = at
                self.clear_applied = FAR
                self.clear_visible = 1 << 30
                self.clear_waiting = True
                self.clear_uncertain = False
                self.start_transfer(done, done_ns, True)
            return
        if not mapped and rdata != 0:
            self.fail("read of unmapped %03x returned %08x" % (addr, rdata))
        if word == 0 and rdata != model.control_word():
            self.fail("CONTROL read %08x, expected %08x" % (rdata, model.control_word()))
        if word == 1:
            self.status_read(at, done, rdata)

    def status_read(self, at, done, rdata):
        if rdata >> 2:
            self.fail("STATUS reserved bits read %08x" % rdata)
        busy = (rdata >> 1) & 1
        dropped = rdata & 1
        self.checked += 1
        if self.busy_deadline is not None and done >= self.busy_deadline and busy:
            self.fail("CONFIG_BUSY reads 1 at %.3f ns, %d APB cycles after the write"
                      % (at, done - self.busy_deadline + BUSY_APB_CYCLES))

        # just after a core reset the core's request may not be seen yet
        core_asked = not self.rst_low and done > self.reset_end_apb + CORE_ASK_APB_CYCLES
        if not busy and core_asked:
            self.settled = True
            self.busy_deadline = None
            self.confirms.append(at)
            self.confirms.sort()
            if self.clear_waiting:
                self.clear_waiting = False
                self.clear_applied = min(self.clear_applied, at)
                if not self.clear_uncertain:
                    self.clear_visible = min(self.clear_visible, done)

        drops = [d for d in self.drops if d[0] <= at]
        must_clear = done >= self.clear_visible and not any(d[0] > self.clear_start for d in drops)
        must_set = done >= self.apb_reset_end + DROP_APB_CYCLES and \
            any(d[0] > self.clear_applied and d[1] + DROP_APB_CYCLES <= done for d in drops)
        self.checked += 1
        if must_set and not dropped:
            self.fail("FILL_DROPPED reads 0 at %.3f ns after a dropped beat" % at)
        if must_clear and dropped:
            self.fail("FILL_DROPPED reads 1 at %.3f ns with no drop since it was cleared" % at)

    # lookups, checked once every eviction is known

    def finish(self):
        model = self.model
        for edge in sorted(self.rsp_expected):
            index = self.rsp_expected[edge]
            if edge <= self.edge and not self.lookups[index]["skip"]:
                self.edge = edge
                self.fail("no response to the lookup at edge %d" % self.lookups[index]["at"])
        survivors = []
        first_problem = None
        for world in model.worlds:
            problem = None
            for lookup in self.lookups:
                if lookup["skip"] or lookup["rsp"] is None:
                    continue
                options = model.lookup_options(world, lookup["at"], lookup["line"], lookup["half"])
                if lookup["rsp"] not in options:
                    problem = (lookup, options)
                    break
            if problem is None:
                survivors.append(world)
            elif first_problem is None:
                first_problem = problem
        self.checked += sum(1 for lookup in self.lookups if not lookup["skip"] and lookup["rsp"] is not None)
        if not survivors and first_problem is not None:
            lookup, options = first_problem
            hit, error, data = lookup["rsp"]
            allowed = ", ".join("miss" if not o[0] else "hit error %d data %064x" % (o[1], o[2]) for o in options)
            self.edge = lookup["at"]
            self.fail("lookup of %010x half %d: hit %d error %d data %064x; allowed: %s"
                      % (lookup["line"], lookup["half"], hit, error, data, allowed))
