import argparse
import json
import re
import sys
from collections import deque
from pathlib import Path

PACKAGE_PATH = Path(__file__).resolve().parent.parent / "rtl" / "tru_pkg.sv"


def read_package(path=PACKAGE_PATH):
    values = {}
    for name, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", path.read_text()):
        for known, value in values.items():
            expression = re.sub(rf"\b{known}\b", str(value), expression)
        if not re.fullmatch(r"[\d\s*+()-]+", expression):
            raise ValueError(f"{path}: cannot evaluate {name} = {expression}")
        values[name] = eval(expression)
    return values


# SIZES
PACKAGE = read_package()
TAGS_PER_BANK = PACKAGE["TAGS_PER_BANK"]
BANKS = PACKAGE["BANKS"]
INDEX_BITS = PACKAGE["INDEX_BITS"]
TAG_SPACE = BANKS << INDEX_BITS
WB_ENTRIES = PACKAGE["WB_ENTRIES"]
REQUEST_QUEUE_DEPTHS = (PACKAGE["ORDERED_QUEUE_DEPTH"], PACKAGE["OTHER_QUEUE_DEPTH"],
                        PACKAGE["WRITEBACK_QUEUE_DEPTH"])
RESPONSE_QUEUE_DEPTH = PACKAGE["SNOOP_RESPONSE_DEPTH"]
ORDER_QUEUE_DEPTH = PACKAGE["ORDER_QUEUE_DEPTH"]
SNOOP_QUEUE_DEPTH = PACKAGE["SNOOP_QUEUE_DEPTH"]
OUTPUT_FIFO_DEPTH = PACKAGE["OUTPUT_FIFO_DEPTH"]
SLOTS = PACKAGE["SLOTS"]

INITIAL_REQUEST_CREDITS = (32, 64, 32)
INITIAL_RESPONSE_CREDITS = 64
INITIAL_SNOOP_CREDITS = 16
GRANT_SLOT_MAX = 16
FABRIC_CREDIT_MAX = 31
COUNTER_MAX = 0xFFFF
TAG_RETURN_CYCLES = 4
QUIET_CYCLES = 16
CYCLE_GUARD = 2_000_000

# CLASSES AND KINDS
ORDERED, OTHER, WRITEBACK, SNOOP_RESPONSE = 0, 1, 2, 3
CLASS_NAMES = ("ordered", "other", "writeback", "snoop_response")
KIND_EMPTY, KIND_ORDERED, KIND_OTHER, KIND_WRITEBACK = 0, 1, 2, 3
KIND_SNOOP_RESPONSE, KIND_CREDIT, KIND_SNOOP = 4, 5, 6
KIND_NAMES = {KIND_ORDERED: "ordered", KIND_OTHER: "other", KIND_WRITEBACK: "writeback",
              KIND_SNOOP_RESPONSE: "snoop_response", KIND_CREDIT: "credit"}

LINE_MASK = (1 << 34) - 1
PARTIAL_MASK = 0xFFF
REQUESTER_MASK = (1 << 26) - 1

# REGISTERS
REGISTERS = {
    "INFO": 0x000, "CTRL": 0x004, "TAG_LIMIT": 0x008,
    "CREDIT_LIMIT_ORDERED": 0x010, "CREDIT_LIMIT_OTHER": 0x014,
    "CREDIT_LIMIT_WRITEBACK": 0x018, "CREDIT_LIMIT_SNOOP_RESPONSE": 0x01C,
    "STATUS": 0x020, "ERRORS": 0x024,
    "DROP_UNALLOCATED": 0x030, "DROP_DUPLICATE": 0x034, "DROP_LINK_DOWN": 0x038,
    "LINES_RELEASED": 0x03C,
}
REGISTER_NAMES = {address: name for name, address in REGISTERS.items()}
ERROR_BITS = {"LINK_DROP": 0, "REMOTE_CREDIT": 1, "FAB_REQ": 2, "FAB_SRSP": 3,
              "SNOOP_OVERFLOW": 4, "BAD_HEADER": 5, "COMPLETION": 6, "FAB_CREDIT": 7}
OKAY, SLVERR = 0, 2
CTRL_LINK_EN = 1


class ScenarioError(Exception):
    pass


# HEADER FORMATS
def request_header(code, requester, line):
    return (code & 3) << 62 | (requester & REQUESTER_MASK) << 36 | (line & LINE_MASK)


def response_header(code, snoop_id, line):
    return (code & 3) << 62 | (snoop_id & 0xFF) << 36 | (line & LINE_MASK)


def link_slot(kind, field, line=0):
    return (kind & 7) << 61 | field << 34 | (line & LINE_MASK)


def snoop_slot(snoop_type, snoop_id, line):
    return link_slot(KIND_SNOOP, (snoop_type & 3) << 8 | (snoop_id & 0xFF), line)


def slot_kind(slot):
    return slot >> 61 & 7


def fab_out_header(slot):
    return (slot >> 42 & 3) << 62 | (slot >> 34 & 0xFF) << 36 | (slot & LINE_MASK)


def beat_data(seed):
    return sum(((seed + word) & 0xFFFFFFFF) << (32 * word) for word in range(8))


def beat_seed(data):
    return data & 0xFFFFFFFF


# TRANSMIT FIFO
class TransmitPort:
    def __init__(self, depth=OUTPUT_FIFO_DEPTH):
        self.depth = depth
        self.entries = deque()

    def room(self):
        return self.depth - len(self.entries)

    def push(self, flit):
        if not self.room():
            raise OverflowError("transmit FIFO written while full")
        self.entries.append(flit)

    def offered(self):
        return self.entries[0] if self.entries else None

    def clock(self, trdy):
        if self.entries and trdy:
            return self.entries.popleft()
        return None


# UNIT STATE
class Line:
    def __init__(self, tag, token, requester, ordered, address):
        self.tag = tag
        self.token = token
        self.requester = requester
        self.ordered = ordered
        self.address = address
        self.partial = address & PARTIAL_MASK
        self.halves = [None, None]
        self.releasing = False
        self.held = True

    @property
    def complete(self):
        return None not in self.halves


class Request:
    def __init__(self, token, code, requester, address, identity=None):
        self.token = token
        self.code = code
        self.requester = requester
        self.address = address
        self.identity = identity
        self.sent = False
        self.older_writebacks = []


class Snoop:
    def __init__(self, token, slot, must_follow):
        self.token = token
        self.slot = slot
        self.partial = slot & PARTIAL_MASK
        self.must_follow = must_follow
        self.recorded = None


class Unit:
    def __init__(self):
        self.cycle = 0
        self.activity = 0
        self.status_input = 0
        self.events = []
        self.reset_configuration()
        self.reset_core()

    # RESETS
    def reset_configuration(self):
        self.ctrl = 0xF
        self.tag_limit = TAGS_PER_BANK
        self.credit_limit = [32, 32, 32, 32]

    def reset_core(self):
        self.load_copies()
        self.lp_state_req = 0
        self.active = False
        self.stopped = False
        self.errors = 0
        self.drop_unallocated = 0
        self.drop_duplicate = 0
        self.drop_link_down = 0
        self.lines_released = 0
        self.request_queues = [deque(), deque(), deque()]
        self.response_queue = deque()
        self.writebacks = [None] * WB_ENTRIES
        self.tags = [None] * TAG_SPACE
        self.tag_free_at = [0] * TAG_SPACE
        self.bank_last_allocation = [-2] * BANKS
        self.bank_pointer = 0
        self.class_pointer = 0
        self.release_pointer = 0
        self.remote_credits = [0, 0, 0, 0]
        self.order_queue = deque()
        self.request_credit_pending = [0, 0, 0]
        self.response_credit_pending = 0
        self.snoop_grant_pending = 0
        self.snoop_queue = deque()
        self.rdata_credits = 0
        self.out_credits = 0
        self.next_release = 0
        self.second_beat = None
        self.transmit = TransmitPort()
        self.activity += 1

    def load_copies(self):
        self.copy_ctrl = self.ctrl
        self.copy_tag_limit = self.tag_limit
        self.copy_credit_limit = list(self.credit_limit)

    # HELPERS
    def emit(self, kind, **fields):
        fields["cycle"] = self.cycle
        self.events.append((kind, fields))
        self.activity += 1

    def flag(self, name):
        self.errors |= 1 << ERROR_BITS[name]
        self.activity += 1

    def running(self):
        return self.active and not self.stopped

    def class_enabled(self, cls):
        return cls == SNOOP_RESPONSE or bool(self.copy_ctrl >> (cls + 1) & 1)

    def usable_index_limit(self):
        return min(self.copy_tag_limit, TAGS_PER_BANK)

    def free_tags(self):
        limit = self.usable_index_limit()
        return [tag for tag in range(TAG_SPACE)
                if (tag & ((1 << INDEX_BITS) - 1)) < limit
                and self.tags[tag] is None and self.tag_free_at[tag] <= self.cycle]

    def unsent_writebacks(self, address):
        return [entry for entry in self.writebacks
                if entry is not None and not entry.sent and entry.address == address]

    def held_lines(self):
        return [line for line in self.tags if line is not None]

    # FABRIC INBOUND
    def fab_req(self, header, token=None):
        code = header >> 62 & 3
        address = header & LINE_MASK
        requester = header >> 36 & REQUESTER_MASK
        self.activity += 1
        if code == 3:
            return self.drop_request(token, "class code 3")
        if code == WRITEBACK:
            free = [index for index, entry in enumerate(self.writebacks) if entry is None]
            if not free:
                return self.drop_request(token, "writeback table full")
            entry = Request(token, code, requester, address, identity=free[0])
            self.writebacks[free[0]] = entry
            self.request_queues[WRITEBACK].append(entry)
            return True
        if len(self.request_queues[code]) >= REQUEST_QUEUE_DEPTHS[code]:
            return self.drop_request(token, f"{CLASS_NAMES[code]} queue full")
        read = Request(token, code, requester, address)
        read.older_writebacks = self.unsent_writebacks(address)
        self.request_queues[code].append(read)
        return True

    def drop_request(self, token, reason):
        self.flag("FAB_REQ")
        self.emit("request_dropped", token=token, reason=reason)
        return False

    def fab_srsp(self, header, token=None):
        self.activity += 1
        if len(self.response_queue) >= RESPONSE_QUEUE_DEPTH:
            self.flag("FAB_SRSP")
            self.emit("response_dropped", token=token)
            return False
        code = header >> 62 & 3
        snoop_id = header >> 36 & 0xFF
        response = Request(token, code, 0, header & LINE_MASK, identity=snoop_id)
        response.older_writebacks = self.unsent_writebacks(response.address)
        self.response_queue.append(response)
        return True

    def fab_rdata_credit(self):
        self.activity += 1
        if self.rdata_credits >= FABRIC_CREDIT_MAX:
            self.flag("FAB_CREDIT")
        else:
            self.rdata_credits += 1

    def fab_out_credit(self):
        self.activity += 1
        if self.out_credits >= FABRIC_CREDIT_MAX:
            self.flag("FAB_CREDIT")
        else:
            self.out_credits += 1

    # LINK RECEIVE
    def count_link_down(self):
        self.drop_link_down = min(self.drop_link_down + 1, COUNTER_MAX)
        self.activity += 1

    def receive_beat(self, tag, half, data):
        if not self.running():
            return self.count_link_down()
        self.activity += 1
        tag &= TAG_SPACE - 1
        index = tag & ((1 << INDEX_BITS) - 1)
        line = self.tags[tag] if index < TAGS_PER_BANK else None
        if line is None:
            self.drop_unallocated = min(self.drop_unallocated + 1, COUNTER_MAX)
            self.emit("beat_dropped", tag=tag, half=half, reason="unallocated")
        elif line.halves[half] is not None:
            self.drop_duplicate = min(self.drop_duplicate + 1, COUNTER_MAX)
            self.emit("beat_dropped", tag=tag, half=half, reason="duplicate", token=line.token)
        else:
            line.halves[half] = data

    def receive_header_flit(self, slots, tokens=None):
        if not self.running():
            return self.count_link_down()
        tokens = tokens or [None] * len(slots)
        for slot, token in zip(slots, tokens):
            kind = slot_kind(slot)
            if kind == KIND_EMPTY:
                continue
            if kind != KIND_SNOOP:
                self.flag("BAD_HEADER")
                self.emit("slot_dropped", slot=slot)
                continue
            if len(self.snoop_queue) >= SNOOP_QUEUE_DEPTH:
                self.flag("SNOOP_OVERFLOW")
                self.emit("snoop_dropped", token=token)
                continue
            partial = slot & PARTIAL_MASK
            must_follow = [line.token for line in self.held_lines()
                           if line.complete and line.partial == partial]
            self.snoop_queue.append(Snoop(token, slot, must_follow))
            self.activity += 1

    def receive_credit(self, cls, count):
        if not self.running():
            return
        self.activity += 1
        limit = self.copy_credit_limit[cls]
        total = self.remote_credits[cls] + count
        if total > limit:
            self.flag("REMOTE_CREDIT")
            total = limit
        self.remote_credits[cls] = total

    def receive_completion(self, identity):
        if not self.running():
            return
        self.activity += 1
        identity &= WB_ENTRIES - 1
        entry = self.writebacks[identity]
        if entry is None or not entry.sent:
            self.flag("COMPLETION")
            self.emit("completion_rejected", identity=identity)
            return
        self.writebacks[identity] = None
        self.request_credit_pending[WRITEBACK] += 1

    # CONFIGURATION PORT
    def register_value(self, address):
        address &= 0xFFC
        if address == REGISTERS["INFO"]:
            return TAGS_PER_BANK
        if address == REGISTERS["CTRL"]:
            return self.ctrl
        if address == REGISTERS["TAG_LIMIT"]:
            return self.tag_limit
        if REGISTERS["CREDIT_LIMIT_ORDERED"] <= address <= REGISTERS["CREDIT_LIMIT_SNOOP_RESPONSE"]:
            return self.credit_limit[(address - REGISTERS["CREDIT_LIMIT_ORDERED"]) // 4]
        if address == REGISTERS["STATUS"]:
            return int(self.running()) | int(self.stopped) << 1
        if address == REGISTERS["ERRORS"]:
            return self.errors
        if address == REGISTERS["DROP_UNALLOCATED"]:
            return self.drop_unallocated
        if address == REGISTERS["DROP_DUPLICATE"]:
            return self.drop_duplicate
        if address == REGISTERS["DROP_LINK_DOWN"]:
            return self.drop_link_down
        if address == REGISTERS["LINES_RELEASED"]:
            return self.lines_released
        return None

    def axi_read(self, address):
        value = self.register_value(address)
        return (0, SLVERR) if value is None else (value, OKAY)

    def axi_write(self, address, data, strobe=0xF):
        address &= 0xFFC
        if address not in REGISTER_NAMES:
            return SLVERR
        mask = sum(0xFF << (8 * byte) for byte in range(4) if strobe >> byte & 1)

        def merge(old, width_mask):
            return ((old & ~mask) | (data & mask)) & width_mask

        if address == REGISTERS["CTRL"]:
            self.ctrl = merge(self.ctrl, 0xF)
        elif address == REGISTERS["TAG_LIMIT"]:
            self.tag_limit = merge(self.tag_limit, 0x7F)
        elif REGISTERS["CREDIT_LIMIT_ORDERED"] <= address <= REGISTERS["CREDIT_LIMIT_SNOOP_RESPONSE"]:
            cls = (address - REGISTERS["CREDIT_LIMIT_ORDERED"]) // 4
            self.credit_limit[cls] = merge(self.credit_limit[cls], 0x3F)
        elif address == REGISTERS["ERRORS"]:
            self.errors &= ~(data & mask) & 0xFF
        self.activity += 1
        return OKAY

    # CLOCK
    def tick(self, trdy=1):
        if self.running():
            self.return_credits()
            self.forward_snoops()
        self.release()
        if self.running():
            self.pack()
            flit = self.transmit.clock(trdy)
            if flit is not None:
                self.emit("transfer", slots=flit)
        self.update_link()
        events = self.events
        self.events = []
        self.cycle += 1
        return events

    def update_link(self):
        if self.active and self.status_input != 1:
            self.active = False
            self.stopped = True
            self.lp_state_req = 0
            self.flag("LINK_DROP")
            self.emit("link_stopped")
        if self.active or self.stopped:
            if self.stopped:
                self.load_copies()
            return
        self.load_copies()
        self.lp_state_req = self.copy_ctrl & CTRL_LINK_EN
        if self.status_input == 1 and self.lp_state_req == 1:
            self.active = True
            for cls in range(3):
                self.request_credit_pending[cls] += INITIAL_REQUEST_CREDITS[cls]
            self.response_credit_pending += INITIAL_RESPONSE_CREDITS
            self.snoop_grant_pending += INITIAL_SNOOP_CREDITS
            self.emit("link_active")

    def return_credits(self):
        for cls in range(3):
            if self.request_credit_pending[cls]:
                self.request_credit_pending[cls] -= 1
                self.emit("request_credit", cls=cls)
        if self.response_credit_pending:
            self.response_credit_pending -= 1
            self.emit("response_credit")

    # SNOOP FORWARDING
    def forward_snoops(self):
        if not self.snoop_queue:
            return
        head = self.snoop_queue[0]
        if head.recorded is None:
            head.recorded = [line for line in self.held_lines()
                             if line.complete and line.partial == head.partial]
            self.activity += 1
            return
        if any(line.held for line in head.recorded) or not self.out_credits:
            return
        self.snoop_queue.popleft()
        self.out_credits -= 1
        self.snoop_grant_pending += 1
        self.emit("fab_out", token=head.token, header=fab_out_header(head.slot),
                  must_follow=head.must_follow)

    # RELEASE
    def release(self):
        if self.second_beat is not None:
            line, half = self.second_beat
            self.second_beat = None
            self.send_beat(line, half)
            line.held = False
            self.tags[line.tag] = None
            self.tag_free_at[line.tag] = self.cycle + TAG_RETURN_CYCLES
            self.lines_released = (self.lines_released + 1) & 0xFFFFFFFF
        if not self.running() or self.cycle < self.next_release or self.rdata_credits < 2:
            return
        line = self.pick_release()
        if line is None:
            return
        line.releasing = True
        self.rdata_credits -= 2
        self.next_release = self.cycle + 2
        self.send_beat(line, 0)
        self.second_beat = (line, 1)

    def pick_release(self):
        if self.order_queue and self.order_queue[0].complete:
            return self.order_queue.popleft()
        for step in range(BANKS):
            bank = (self.release_pointer + step) % BANKS
            for index in range(TAGS_PER_BANK):
                line = self.tags[bank << INDEX_BITS | index]
                if line is not None and not line.ordered and line.complete and not line.releasing:
                    self.release_pointer = (bank + 1) % BANKS
                    return line
        return None

    def send_beat(self, line, half):
        self.emit("rdata", token=line.token, requester=line.requester, half=half,
                  data=line.halves[half], ordered=line.ordered, tag=line.tag)

    # FLIT PACKER
    def pack(self):
        if not self.transmit.room():
            return
        slots = []
        written = set()
        if self.snoop_grant_pending:
            count = min(self.snoop_grant_pending, GRANT_SLOT_MAX)
            self.snoop_grant_pending -= count
            slots.append((link_slot(KIND_CREDIT, count), {"kind": KIND_CREDIT, "count": count}))
        order = [(self.class_pointer + step) % 4 for step in range(4)]
        progress = True
        while progress and len(slots) < SLOTS:
            progress = False
            for cls in order:
                if len(slots) >= SLOTS:
                    break
                entry = self.take(cls, written)
                if entry is not None:
                    slots.append(entry)
                    progress = True
        if not slots:
            return
        self.class_pointer = (self.class_pointer + 1) % 4
        self.transmit.push(slots)
        self.emit("packed", slots=slots)

    def take(self, cls, written):
        queue = self.response_queue if cls == SNOOP_RESPONSE else self.request_queues[cls]
        if not queue or not self.remote_credits[cls] or not self.class_enabled(cls):
            return None
        head = queue[0]

        # A read or response waits only for the writebacks to its line accepted before it,
        # and never shares a flit with one of them.
        if cls != WRITEBACK and any(not entry.sent or entry in written
                                    for entry in head.older_writebacks):
            return None

        if cls == WRITEBACK:
            queue.popleft()
            head.sent = True
            written.add(head)
            self.remote_credits[cls] -= 1
            slot = link_slot(KIND_WRITEBACK, head.identity, head.address)
            return slot, {"kind": KIND_WRITEBACK, "token": head.token, "identity": head.identity}

        if cls == SNOOP_RESPONSE:
            queue.popleft()
            self.remote_credits[cls] -= 1
            self.response_credit_pending += 1
            slot = link_slot(KIND_SNOOP_RESPONSE, head.code << 8 | head.identity, head.address)
            return slot, {"kind": KIND_SNOOP_RESPONSE, "token": head.token}

        if cls == ORDERED and len(self.order_queue) >= ORDER_QUEUE_DEPTH:
            return None
        free = self.free_tags()
        tag = self.pick_tag(free)
        if tag is None:
            return None
        queue.popleft()
        bank = tag >> INDEX_BITS
        self.bank_last_allocation[bank] = self.cycle
        self.bank_pointer = (bank + 1) % BANKS
        line = Line(tag, head.token, head.requester, cls == ORDERED, head.address)
        self.tags[tag] = line
        if cls == ORDERED:
            self.order_queue.append(line)
        self.remote_credits[cls] -= 1
        self.request_credit_pending[cls] += 1
        kind = KIND_ORDERED if cls == ORDERED else KIND_OTHER
        bank_mask = 0
        for free_tag in free:
            bank_mask |= 1 << (free_tag >> INDEX_BITS)
        info = {"kind": kind, "token": head.token, "tag": tag, "bank_mask": bank_mask,
                "tag_fixed": len(free) == 1, "allocated": self.cycle}
        return link_slot(kind, tag, head.address), info

    def pick_tag(self, free):
        free = set(free)
        for step in range(BANKS):
            bank = (self.bank_pointer + step) % BANKS
            if self.bank_last_allocation[bank] >= self.cycle - 1:
                continue
            for index in range(self.usable_index_limit()):
                tag = bank << INDEX_BITS | index
                if tag in free:
                    return tag
        return None


# SCENARIO FORMAT
CLASS_WORDS = {"ordered": 0, "other": 1, "writeback": 2, "snoop_response": 3}


def parse_number(text):
    return int(text, 0)


def parse_class(text):
    return CLASS_WORDS[text] if text in CLASS_WORDS else parse_number(text)


def parse_register(text):
    return REGISTERS[text.upper()] if text.upper() in REGISTERS else parse_number(text)


class Step:
    def __init__(self, op, args, concurrent, number, text):
        self.op = op
        self.args = args
        self.concurrent = concurrent
        self.number = number
        self.text = text

    def __repr__(self):
        return f"Step({self.number}: {self.text})"


def parse_scenario(text):
    steps = []
    names = set()

    def new_name(name, number):
        if name in names:
            raise ScenarioError(f"line {number}: name {name} used twice")
        names.add(name)
        return name

    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        concurrent = line.startswith("&")
        if concurrent:
            line = line[1:].strip()
        words = line.split()
        op = words[0]
        try:
            if op in ("req", "req!"):
                name, cls, requester, address = words[1:5]
                code = parse_class(cls)
                args = {"name": new_name(name, number), "code": code,
                        "header": request_header(code, parse_number(requester), parse_number(address)),
                        "forced": op == "req!" or code == 3}
                op = "req"
            elif op in ("srsp", "srsp!"):
                name, code, snoop_id, address = words[1:5]
                args = {"name": new_name(name, number),
                        "header": response_header(parse_number(code), parse_number(snoop_id),
                                                  parse_number(address)),
                        "forced": op == "srsp!"}
                op = "srsp"
            elif op == "beat":
                target, half, seed = words[1:4]
                args = {"half": parse_number(half) & 1, "seed": parse_number(seed) & 0xFFFFFFFF}
                if target.startswith("@"):
                    args["tag"] = parse_number(target[1:])
                else:
                    args["name"] = target
            elif op == "complete":
                target = words[1]
                args = {"identity": parse_number(target[1:])} if target.startswith("@") else {"name": target}
            elif op == "snoop":
                snoops = []
                for part in " ".join(words[1:]).split(";"):
                    name, snoop_type, snoop_id, address = part.split()
                    snoops.append((new_name(name, number),
                                   snoop_slot(parse_number(snoop_type), parse_number(snoop_id),
                                              parse_number(address))))
                if len(snoops) > SLOTS:
                    raise ScenarioError(f"line {number}: more than {SLOTS} snoops in a flit")
                args = {"snoops": snoops}
            elif op == "flit":
                slots = [parse_number(word) for word in words[1:]]
                if not 1 <= len(slots) <= SLOTS:
                    raise ScenarioError(f"line {number}: a flit has 1 to {SLOTS} slots")
                args = {"slots": slots}
            elif op == "credit":
                args = {"cls": parse_class(words[1]), "count": parse_number(words[2])}
                if args["count"] < 1:
                    raise ScenarioError(f"line {number}: credit count must be positive")
            elif op in ("rdata_credit", "out_credit"):
                args = {"count": parse_number(words[1])}
            elif op == "write":
                args = {"address": parse_register(words[1]), "data": parse_number(words[2]),
                        "strobe": parse_number(words[3]) if len(words) > 3 else 0xF}
            elif op == "read":
                args = {"address": parse_register(words[1])}
            elif op == "link":
                if words[1] not in ("up", "down"):
                    raise ScenarioError(f"line {number}: link up or link down")
                args = {"status": 1 if words[1] == "up" else 0}
            elif op == "reset":
                if words[1] not in ("core", "cfg"):
                    raise ScenarioError(f"line {number}: reset core or reset cfg")
                args = {"domain": words[1]}
            elif op == "trdy":
                args = {"pattern": parse_number(words[1]) & 0xFFFFFFFF}
            elif op == "await":
                if words[1] not in ("snoop", "line"):
                    raise ScenarioError(f"line {number}: await snoop NAME or await line NAME")
                args = {"what": words[1], "name": words[2]}
            elif op == "settle":
                args = {}
            else:
                raise ScenarioError(f"line {number}: unknown step {op}")
        except (ValueError, IndexError, KeyError) as error:
            raise ScenarioError(f"line {number}: cannot read '{raw.strip()}' ({error})") from None
        steps.append(Step(op, args, concurrent, number, line))
    return steps


# OUTCOME
class Outcome:
    def __init__(self):
        self.link = {kind: [] for kind in (KIND_ORDERED, KIND_OTHER, KIND_WRITEBACK, KIND_SNOOP_RESPONSE)}
        self.link_after = []
        self.snoop_credits_granted = 0
        self.grant_slots = []
        self.flits = 0
        self.lines = []
        self.fab_out = []
        self.request_credits = [0, 0, 0]
        self.response_credits = 0
        self.register_reads = []
        self.register_writes = []
        self.dropped_requests = []
        self.dropped_snoops = []
        self.dropped_beats = []
        self.dropped_slots = 0
        self.rejected_completions = []
        self.snoops_without_credit = []
        self.deadlocks = []
        self.registers = {}
        self.remote_credits = []
        self.pending = {}
        self.cycles = 0

    def line_order(self, ordered=None):
        return [line["name"] for line in self.lines if ordered is None or line["ordered"] == ordered]

    def link_names(self, kind):
        return [entry["name"] for entry in self.link[kind]]

    def snoop(self, name):
        for entry in self.fab_out:
            if entry["name"] == name:
                return entry
        return None

    def error_names(self):
        value = self.registers["ERRORS"]
        return sorted(name for name, bit in ERROR_BITS.items() if value >> bit & 1)

    def as_dict(self):
        return {
            "link": {KIND_NAMES[kind]: entries for kind, entries in self.link.items()},
            "link_after": self.link_after,
            "snoop_credits_granted": self.snoop_credits_granted,
            "lines": self.lines,
            "fab_out": self.fab_out,
            "fab_req_credits": dict(zip(CLASS_NAMES, self.request_credits)),
            "fab_srsp_credits": self.response_credits,
            "register_reads": self.register_reads,
            "dropped_requests": self.dropped_requests,
            "dropped_snoops": self.dropped_snoops,
            "dropped_beats": self.dropped_beats,
            "dropped_slots": self.dropped_slots,
            "rejected_completions": self.rejected_completions,
            "snoops_without_credit": self.snoops_without_credit,
            "deadlocks": self.deadlocks,
            "registers": self.registers,
            "remote_credits": dict(zip(CLASS_NAMES, self.remote_credits)),
            "pending": self.pending,
            "cycles": self.cycles,
        }


# MESH AND REMOTE AROUND THE UNIT
class Harness:
    def __init__(self):
        self.unit = Unit()
        self.outcome = Outcome()
        self.trdy_pattern = 0xFFFFFFFF
        self.trdy_start = 0
        self.mesh_queue = []
        self.mesh_credits = [0, 0, 0]
        self.mesh_response_credits = 0
        self.rx_queue = deque()
        self.credit_queue = deque()
        self.completion_queue = deque()
        self.rdata_pulses = 0
        self.out_pulses = 0
        self.remote_snoop_credits = 0
        self.sent_reads = {}
        self.tag_owner = {}
        self.sent_writebacks = {}
        self.writeback_lines = {}
        self.accepted = []
        self.stopped_at = None
        self.slot_position = 0

    @property
    def cycle(self):
        return self.unit.cycle

    # ONE CYCLE
    def clock(self):
        delivered = self.drive_mesh() | self.drive_remote()
        if self.rdata_pulses:
            self.rdata_pulses -= 1
            self.unit.fab_rdata_credit()
            delivered = True
        if self.out_pulses:
            self.out_pulses -= 1
            self.unit.fab_out_credit()
            delivered = True
        activity = self.unit.activity
        trdy = self.trdy_pattern >> ((self.cycle - self.trdy_start) % 32) & 1
        for kind, fields in self.unit.tick(trdy):
            self.observe(kind, fields)
        return delivered or self.unit.activity != activity

    def drive_mesh(self):
        delivered = False
        for port in ("req", "srsp"):
            for item in self.mesh_queue:
                if item["port"] != port:
                    continue
                if port == "req":
                    ready = item["forced"] or self.mesh_credits[item["code"]] > 0
                else:
                    ready = item["forced"] or self.mesh_response_credits > 0
                if not ready:
                    continue
                self.mesh_queue.remove(item)
                if not item["forced"]:
                    if port == "req":
                        self.mesh_credits[item["code"]] -= 1
                    else:
                        self.mesh_response_credits -= 1
                self.deliver_request(item)
                delivered = True
                break
        return delivered

    def deliver_request(self, item):
        header = item["header"]
        address = header & LINE_MASK
        if item["port"] == "req":
            accepted = self.unit.fab_req(header, item["name"])
            if accepted and item["code"] == WRITEBACK:
                self.writeback_lines[item["name"]] = address
        else:
            accepted = self.unit.fab_srsp(header, item["name"])
        if accepted:
            self.accepted.append((item["name"], item["port"], item.get("code", SNOOP_RESPONSE), address))

    def drive_remote(self):
        delivered = False
        if self.rx_queue:
            item = self.rx_queue[0]
            if item["kind"] == "beat":
                tag = item.get("tag")
                if tag is None:
                    sent = self.sent_reads.get(item["name"])
                    if sent is not None and sent["cycle"] < self.cycle:
                        tag = sent["tag"]
                if tag is not None:
                    self.rx_queue.popleft()
                    self.unit.receive_beat(tag, item["half"], beat_data(item["seed"]))
                    delivered = True
            else:
                self.rx_queue.popleft()
                for token in item["tokens"]:
                    if token is not None:
                        if self.remote_snoop_credits <= 0:
                            self.outcome.snoops_without_credit.append(token)
                        self.remote_snoop_credits -= 1
                self.unit.receive_header_flit(item["slots"], item["tokens"])
                delivered = True
        if self.credit_queue:
            cls, count = self.credit_queue.popleft()
            self.unit.receive_credit(cls, count)
            delivered = True
        if self.completion_queue:
            item = self.completion_queue[0]
            identity = item.get("identity")
            if identity is None:
                sent = self.sent_writebacks.get(item["name"])
                identity = None if sent is None or sent["cycle"] >= self.cycle else sent["identity"]
            if identity is not None:
                self.completion_queue.popleft()
                self.unit.receive_completion(identity)
                delivered = True
        return delivered

    # OBSERVED OUTPUTS
    def observe(self, kind, fields):
        outcome = self.outcome
        if kind == "transfer":
            outcome.flits += 1
            for slot, info in fields["slots"]:
                self.observe_slot(slot, info, fields["cycle"])
        elif kind == "rdata":
            self.observe_beat(fields)
        elif kind == "fab_out":
            outcome.fab_out.append({"name": fields["token"], "header": fields["header"],
                                    "must_follow": list(fields["must_follow"]), "cycle": fields["cycle"]})
        elif kind == "request_credit":
            outcome.request_credits[fields["cls"]] += 1
            self.mesh_credits[fields["cls"]] += 1
        elif kind == "response_credit":
            outcome.response_credits += 1
            self.mesh_response_credits += 1
        elif kind in ("request_dropped", "response_dropped"):
            outcome.dropped_requests.append(fields["token"])
        elif kind == "snoop_dropped":
            outcome.dropped_snoops.append(fields["token"])
        elif kind == "beat_dropped":
            outcome.dropped_beats.append((fields["tag"], fields["half"], fields["reason"]))
        elif kind == "slot_dropped":
            outcome.dropped_slots += 1
        elif kind == "completion_rejected":
            outcome.rejected_completions.append(fields["identity"])

    def observe_slot(self, slot, info, cycle):
        kind = info["kind"]
        if kind == KIND_CREDIT:
            self.outcome.snoop_credits_granted += info["count"]
            self.outcome.grant_slots.append(info["count"])
            self.remote_snoop_credits += info["count"]
            return
        name = info["token"]
        self.slot_position += 1
        entry = {"name": name, "slot": slot, "line": slot & LINE_MASK, "cycle": cycle,
                 "position": self.slot_position}
        if kind in (KIND_ORDERED, KIND_OTHER):
            previous = self.tag_owner.get(info["tag"]) if info["tag_fixed"] else None
            entry.update(tag=info["tag"], bank_mask=info["bank_mask"], tag_fixed=info["tag_fixed"],
                         allocated=info["allocated"], same_tag_as=previous)
            self.sent_reads[name] = {"tag": info["tag"], "cycle": cycle}
            self.tag_owner[info["tag"]] = name
        elif kind == KIND_WRITEBACK:
            entry["identity"] = info["identity"]
            self.sent_writebacks[name] = {"identity": info["identity"], "cycle": cycle}
        if kind != KIND_WRITEBACK:
            position = next(index for index, accepted in enumerate(self.accepted) if accepted[0] == name)
            for earlier in self.accepted[:position]:
                if earlier[2] == WRITEBACK and earlier[3] == entry["line"]:
                    self.outcome.link_after.append((name, earlier[0]))
        self.outcome.link[kind].append(entry)

    def observe_beat(self, fields):
        lines = self.outcome.lines
        if fields["half"] == 0 or not lines or lines[-1]["name"] != fields["token"] or len(lines[-1]["halves"]) == 2:
            lines.append({"name": fields["token"], "requester": fields["requester"],
                          "ordered": fields["ordered"], "tag": fields["tag"], "halves": {},
                          "first_half": fields["half"], "cycle": fields["cycle"]})
        lines[-1]["halves"][fields["half"]] = beat_seed(fields["data"])
        lines[-1]["last_cycle"] = fields["cycle"]

    # SCENARIO STEPS
    def settle(self):
        quiet = 0
        start = self.cycle
        while quiet < QUIET_CYCLES:
            quiet = 0 if self.clock() else quiet + 1
            if self.cycle - start > CYCLE_GUARD:
                raise RuntimeError("the unit does not settle")

    def await_event(self, what, name):
        quiet = 0
        start = self.cycle
        while quiet < QUIET_CYCLES:
            if what == "snoop" and self.outcome.snoop(name) is not None:
                return True
            if what == "line" and any(line["name"] == name and len(line["halves"]) == 2
                                      for line in self.outcome.lines):
                return True
            quiet = 0 if self.clock() else quiet + 1
            if self.cycle - start > CYCLE_GUARD:
                raise RuntimeError("the unit does not settle")
        return False

    def apply(self, step):
        args = step.args
        op = step.op
        if op == "req":
            self.mesh_queue.append({"port": "req", "name": args["name"], "code": args["code"],
                                    "header": args["header"], "forced": args["forced"]})
        elif op == "srsp":
            self.mesh_queue.append({"port": "srsp", "name": args["name"], "header": args["header"],
                                    "forced": args["forced"]})
        elif op == "beat":
            if "name" in args and args["name"] not in self.known_reads:
                raise ScenarioError(f"line {step.number}: no read named {args['name']}")
            self.rx_queue.append(dict(args, kind="beat"))
        elif op == "complete":
            if "name" in args and args["name"] not in self.known_writebacks:
                raise ScenarioError(f"line {step.number}: no writeback named {args['name']}")
            self.completion_queue.append(args)
        elif op == "snoop":
            self.rx_queue.append({"kind": "flit", "slots": [slot for _, slot in args["snoops"]],
                                  "tokens": [name for name, _ in args["snoops"]]})
        elif op == "flit":
            self.rx_queue.append({"kind": "flit", "slots": args["slots"], "tokens": [None] * len(args["slots"])})
        elif op == "credit":
            remaining = args["count"]
            while remaining:
                chunk = min(remaining, 7)
                self.credit_queue.append((args["cls"], chunk))
                remaining -= chunk
        elif op == "rdata_credit":
            self.rdata_pulses += args["count"]
        elif op == "out_credit":
            self.out_pulses += args["count"]
        elif op == "write":
            response = self.unit.axi_write(args["address"], args["data"], args["strobe"])
            self.outcome.register_writes.append({"step": step.number, "address": args["address"],
                                                 "response": response})
        elif op == "read":
            value, response = self.unit.axi_read(args["address"])
            self.outcome.register_reads.append({"step": step.number, "address": args["address"],
                                                "value": value, "response": response})
        elif op == "link":
            self.unit.status_input = args["status"]
        elif op == "reset":
            if args["domain"] == "cfg":
                self.unit.reset_configuration()
            else:
                self.reset_core()
        elif op == "trdy":
            self.trdy_pattern = args["pattern"]
            self.trdy_start = self.cycle
        elif op == "await":
            if not self.await_event(args["what"], args["name"]):
                self.outcome.deadlocks.append(f"line {step.number}: {args['what']} {args['name']} never came")
                return False
        return True

    def reset_core(self):
        self.unit.reset_core()
        self.unit.status_input = 0
        self.mesh_credits = [0, 0, 0]
        self.mesh_response_credits = 0
        self.rdata_pulses = 0
        self.out_pulses = 0
        self.remote_snoop_credits = 0
        self.tag_owner.clear()
        self.rx_queue.clear()
        self.credit_queue.clear()
        self.completion_queue.clear()

    def run(self, steps):
        self.known_reads = {step.args["name"] for step in steps
                            if step.op == "req" and step.args["code"] in (ORDERED, OTHER)}
        self.known_writebacks = {step.args["name"] for step in steps
                                 if step.op == "req" and step.args["code"] == WRITEBACK}
        for step in steps:
            if not step.concurrent:
                self.settle()
            if not self.apply(step):
                self.stopped_at = step.number
                break
            self.clock()
        if self.stopped_at is None:
            self.settle()
        self.finish()
        return self.outcome

    def finish(self):
        unit = self.unit
        outcome = self.outcome
        outcome.registers = {name: unit.register_value(address) for name, address in REGISTERS.items()}
        outcome.remote_credits = list(unit.remote_credits)
        outcome.cycles = unit.cycle
        outcome.pending = {
            "queued": {CLASS_NAMES[cls]: [request.token for request in queue]
                       for cls, queue in enumerate(unit.request_queues)},
            "queued_snoop_responses": [request.token for request in unit.response_queue],
            "unreleased": [{"name": line.token, "complete": line.complete} for line in unit.held_lines()],
            "held_snoops": [snoop.token for snoop in unit.snoop_queue],
            "mesh": [item["name"] for item in self.mesh_queue],
            "remote": len(self.rx_queue) + len(self.completion_queue),
            "transmit_fifo": len(unit.transmit.entries),
            "writebacks_in_table": [entry.token for entry in unit.writebacks if entry is not None],
        }


def run_scenario(text):
    return Harness().run(parse_scenario(text))


# REPORT
def format_outcome(outcome):
    lines = [f"model_cycles {outcome.cycles}"]
    for kind, entries in outcome.link.items():
        for entry in entries:
            extra = ""
            if kind in (KIND_ORDERED, KIND_OTHER):
                banks = ",".join(str(bank) for bank in range(BANKS) if entry["bank_mask"] >> bank & 1)
                fixed = " fixed" if entry["tag_fixed"] else ""
                if entry["same_tag_as"]:
                    fixed += f" same_tag_as={entry['same_tag_as']}"
                extra = f" tag=0x{entry['tag']:02x}{fixed} banks={banks}"
            elif kind == KIND_SNOOP_RESPONSE:
                extra = f" code={entry['slot'] >> 42 & 3} id=0x{entry['slot'] >> 34 & 0xFF:02x}"
            lines.append(f"link {KIND_NAMES[kind]} {entry['name']} line=0x{entry['line']:09x}{extra}")
    for later, earlier in outcome.link_after:
        lines.append(f"link order {later} after {earlier}")
    lines.append(f"link snoop_credits_granted {outcome.snoop_credits_granted}")
    for line in outcome.lines:
        halves = " ".join(f"half{half}=0x{seed:08x}" for half, seed in sorted(line["halves"].items()))
        kind = "ordered" if line["ordered"] else "other"
        lines.append(f"rdata {kind} {line['name']} requester=0x{line['requester']:x} {halves}")
    for entry in outcome.fab_out:
        follow = ",".join(entry["must_follow"]) or "-"
        lines.append(f"fab_out {entry['name']} header=0x{entry['header']:016x} after={follow}")
    credits = " ".join(f"{name}={count}" for name, count in zip(CLASS_NAMES, outcome.request_credits))
    lines.append(f"fab_req_credit {credits}")
    lines.append(f"fab_srsp_credit {outcome.response_credits}")
    remote = " ".join(f"{name}={count}" for name, count in zip(CLASS_NAMES, outcome.remote_credits))
    lines.append(f"remote_credit {remote}")
    for read in outcome.register_reads:
        name = REGISTER_NAMES.get(read["address"] & 0xFFC, f"0x{read['address']:03x}")
        response = "OKAY" if read["response"] == OKAY else "SLVERR"
        lines.append(f"read line {read['step']} {name} = 0x{read['value']:x} {response}")
    for write in outcome.register_writes:
        if write["response"] != OKAY:
            lines.append(f"write line {write['step']} 0x{write['address']:03x} SLVERR")
    for name, value in outcome.registers.items():
        if REGISTERS[name] >= REGISTERS["STATUS"]:
            lines.append(f"register {name} 0x{value:x}")
    lines.append(f"errors {' '.join(outcome.error_names()) or '-'}")
    for label, values in (("dropped_requests", outcome.dropped_requests),
                          ("dropped_snoops", outcome.dropped_snoops),
                          ("rejected_completions", outcome.rejected_completions),
                          ("snoops_without_credit", outcome.snoops_without_credit)):
        if values:
            lines.append(f"{label} {' '.join(str(value) for value in values)}")
    if outcome.dropped_slots:
        lines.append(f"dropped_slots {outcome.dropped_slots}")
    for key, value in outcome.pending.items():
        if isinstance(value, dict):
            value = {name: items for name, items in value.items() if items}
        if value:
            lines.append(f"pending {key} {json.dumps(value)}")
    for text in outcome.deadlocks:
        lines.append(f"deadlock {text}")
    return "\n".join(lines)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Predict the outcome of a Manakin-TRU scenario.")
    parser.add_argument("scenario", help="scenario file")
    parser.add_argument("--json", action="store_true", help="print the outcome as JSON")
    options = parser.parse_args(argv)
    try:
        outcome = run_scenario(Path(options.scenario).read_text())
    except ScenarioError as error:
        print(f"{options.scenario}: {error}", file=sys.stderr)
        return 2
    if options.json:
        print(json.dumps(outcome.as_dict(), indent=1, default=str))
    else:
        print(format_outcome(outcome))
    return 0


if __name__ == "__main__":
    sys.exit(main())
