import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import tru_model as tm

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
GENERATOR = "model/make_cases.py"
END = "f" * 32

# STIMULUS OPCODES
OP_WRITE = 0x01
OP_READ = 0x02
OP_LINK = 0x03
OP_RESET_CORE = 0x04
OP_RESET_CFG = 0x05
OP_CREDIT = 0x06
OP_RDATA_CREDIT = 0x07
OP_OUT_CREDIT = 0x08
OP_REQ = 0x10
OP_SRSP = 0x11
OP_BEAT = 0x20
OP_COMPLETE = 0x21
OP_SLOT = 0x30
OP_FLIT = 0x31
OP_TRDY = 0x40
OP_AWAIT_SNOOP = 0x50
OP_AWAIT_LINE = 0x51
OP_SETTLE = 0x60
OP_END = 0xFF

FLAG_CONCURRENT = 1
FLAG_FORCE = 2
FLAG_RAW = 4

# FINAL KEYS
KEY_REQUEST_CREDITS = 0x100
KEY_RESPONSE_CREDITS = 0x103
KEY_SNOOP_GRANTS = 0x104
KEY_REMOTE_CREDITS = 0x110
KEY_LINES = 0x120
KEY_SNOOPS = 0x121
KEY_LINK_HEADERS = 0x122

CASES = {
    "basic_traffic": """
link up
credit ordered 4
credit other 4
credit writeback 2
credit snoop_response 2
rdata_credit 16
out_credit 4
req O1 ordered 0x101 0x1000
req O2 ordered 0x102 0x2000
req U1 other 0x201 0x3000
req U2 other 0x202 0x4000
req W1 writeback 0x301 0x5000
srsp R1 1 0x21 0x6000
beat O2 1 0x2001
beat O2 0 0x2000
beat U2 0 0x4000
beat U2 1 0x4001
beat U1 1 0x3001
beat O1 0 0x1000
beat U1 0 0x3000
beat O1 1 0x1001
complete W1
read LINES_RELEASED
""",
    "ordered_release": """
link up
credit ordered 8
credit other 4
req O1 ordered 0x11 0x1100
req U1 other 0x21 0x2100
req O2 ordered 0x12 0x1200
req O3 ordered 0x13 0x1300
req U2 other 0x22 0x2200
req O4 ordered 0x14 0x1400
req O5 ordered 0x15 0x1500
req U3 other 0x23 0x2300
req O6 ordered 0x16 0x1600
req O7 ordered 0x17 0x1700
req O8 ordered 0x18 0x1800
beat O8 0 0x80
beat O8 1 0x81
beat O3 1 0x31
beat U2 0 0x220
beat O3 0 0x30
beat O6 0 0x60
beat O1 1 0x11
beat U2 1 0x221
beat O6 1 0x61
beat O7 0 0x70
beat O7 1 0x71
beat O2 0 0x20
beat O2 1 0x21
beat U1 0 0x210
beat U1 1 0x211
beat O5 0 0x50
beat O5 1 0x51
beat O4 1 0x41
beat O4 0 0x40
beat U3 0 0x230
beat U3 1 0x231
rdata_credit 31
beat O1 0 0x10
""",
    "writeback_order": """
link up
credit other 4
credit ordered 2
credit snoop_response 2
req W1 writeback 0x1 0x7000
req R1 other 0x11 0x7000
req R2 ordered 0x12 0x7000
req R3 other 0x13 0x8000
srsp S1 2 0x40 0x7000
read STATUS
credit writeback 1
req W2 writeback 0x2 0x9000
req R4 other 0x14 0x9000
credit writeback 1
complete W1
complete W2
""",
    "snoop_hold": """
link up
credit other 3
credit ordered 1
req A other 0x1 0x10234
req B other 0x2 0x20234
req C other 0x3 0x30777
req D ordered 0x4 0x40999
beat A 0 0xA0
beat A 1 0xA1
beat B 0 0xB0
beat B 1 0xB1
beat C 0 0xC0
beat C 1 0xC1
snoop S1 1 0x10 0x50234 ; S2 2 0x11 0x60777 ; S3 0 0x12 0x70555
out_credit 8
rdata_credit 2
rdata_credit 2
rdata_credit 2
beat D 0 0xD0
beat D 1 0xD1
snoop S4 3 0x13 0x80999
rdata_credit 2
""",
    "drops_and_errors": """
write TAG_LIMIT 4
link up
snoop N0 0 0x00 0x010 ; N1 0 0x01 0x020 ; N2 0 0x02 0x030 ; N3 0 0x03 0x040
snoop N4 0 0x04 0x050 ; N5 0 0x05 0x060 ; N6 0 0x06 0x070 ; N7 0 0x07 0x080
snoop N8 0 0x08 0x090 ; N9 0 0x09 0x0a0 ; N10 0 0x0a 0x0b0 ; N11 0 0x0b 0x0c0
snoop N12 0 0x0c 0x0d0 ; N13 0 0x0d 0x0e0 ; N14 0 0x0e 0x0f0 ; N15 0 0x0f 0x100
snoop N16 0 0x10 0x110
out_credit 32
out_credit 16
credit other 2
req A other 0x1 0x100
beat A 0 0x10
beat A 0 0x20
beat @0x3f 1 0x30
beat @0xbf 0 0x31
beat A 1 0x11
beat A 1 0x21
rdata_credit 2
beat A 0 0x40
req! X 3 0x9 0x900
flit 0x2000000000000000 0 0x8000000000000000
complete @7
credit ordered 35
read ERRORS
write ERRORS 0x30
read ERRORS
read 0x00C
write 0x02C 0x1
read 0x011
""",
    "one_bank_tags": """
write TAG_LIMIT 1
link up
credit other 7
credit other 3
rdata_credit 31
req H0 other 0x10 0x1000
req H1 other 0x11 0x2000
req H2 other 0x12 0x3000
req H3 other 0x13 0x4000
beat H1 0 0x1100
beat H1 1 0x1101
& req N0 other 0x20 0x10
& beat N0 0 0x2000
& beat N0 1 0x2001
& req N1 other 0x21 0x20
& beat N1 0 0x2100
& beat N1 1 0x2101
& req N2 other 0x22 0x30
& beat N2 0 0x2200
& beat N2 1 0x2201
& req N3 other 0x23 0x40
& beat N3 0 0x2300
& beat N3 1 0x2301
& req N4 other 0x24 0x50
& beat N4 0 0x2400
& beat N4 1 0x2401
& req N5 other 0x25 0x60
& beat N5 0 0x2500
& beat N5 1 0x2501
""",
    "link_drop": """
link up
credit other 2
credit ordered 1
out_credit 2
req A other 0x1 0x100
req B ordered 0x2 0x200
beat A 0 1
beat A 1 2
link down
rdata_credit 4
credit other 1
req C other 0x3 0x300
beat @0x00 0 1
snoop S 0 0x1 0x100
complete @0
link up
read STATUS
read ERRORS
""",
    "resets": """
write CREDIT_LIMIT_OTHER 8
write TAG_LIMIT 8
link up
credit other 7
rdata_credit 4
req A other 1 0x100
req B other 2 0x200
beat A 0 1
beat A 1 1
req! X 3 0 0
reset cfg
read CREDIT_LIMIT_OTHER
read TAG_LIMIT
credit other 4
read ERRORS
reset core
read ERRORS
read STATUS
read TAG_LIMIT
beat @0x40 0 1
link up
beat B 0 5
credit other 1
req C other 3 0x300
beat C 0 0xC0
beat C 1 0xC1
rdata_credit 2
read LINES_RELEASED
read DROP_UNALLOCATED
read DROP_LINK_DOWN
""",
    "stalls": """
trdy 0x96E1B2C5
link up
credit ordered 6
credit other 6
credit writeback 3
credit snoop_response 3
rdata_credit 31
& req O0 ordered 0x100 0x10
& req O1 ordered 0x101 0x20
& req U0 other 0x200 0x100
& req W0 writeback 0x300 0x10
& req O2 ordered 0x102 0x30
& req U1 other 0x201 0x200
& srsp S0 1 0x1 0x10
& req W1 writeback 0x301 0x200
& req U2 other 0x202 0x300
& srsp S1 2 0x2 0x20
& req O3 ordered 0x103 0x40
& req W2 writeback 0x302 0x40
& srsp S2 3 0x3 0x40
& req U3 other 0x203 0x400
beat U3 0 0x30
beat U3 1 0x31
beat O3 0 0x130
beat O3 1 0x131
beat O0 1 0x101
beat O0 0 0x100
beat U1 0 0x10
beat U1 1 0x11
beat O2 0 0x120
beat O2 1 0x121
beat U0 0 0x00
beat U0 1 0x01
beat O1 0 0x110
beat O1 1 0x111
beat U2 0 0x20
beat U2 1 0x21
complete W0
complete W1
complete W2
""",
}


def word(op, flags=0, ref=0, arg=0, value=0):
    return f"{op:02x}{flags:02x}{ref:04x}{arg:08x}{value:016x}"


# STIMULUS
def stimulus(steps, outcome):
    words = []
    refs = {}
    reads = {read["step"]: read for read in outcome.register_reads}
    writes = {write["step"]: write for write in outcome.register_writes}
    for step in steps:
        args = step.args
        flags = FLAG_CONCURRENT if step.concurrent else 0

        def add(op, ref=0, arg=0, value=0, extra=0):
            words.append(word(op, flags | extra, ref, arg, value))

        if step.op == "req":
            refs[args["name"]] = len(words)
            add(OP_REQ, len(words), value=args["header"], extra=FLAG_FORCE if args["forced"] else 0)
        elif step.op == "srsp":
            refs[args["name"]] = len(words)
            add(OP_SRSP, len(words), value=args["header"], extra=FLAG_FORCE if args["forced"] else 0)
        elif step.op == "beat":
            if "tag" in args:
                add(OP_BEAT, args["tag"], args["seed"], args["half"], FLAG_RAW)
            else:
                add(OP_BEAT, refs[args["name"]], args["seed"], args["half"])
        elif step.op == "complete":
            if "identity" in args:
                add(OP_COMPLETE, args["identity"], extra=FLAG_RAW)
            else:
                add(OP_COMPLETE, refs[args["name"]])
        elif step.op in ("snoop", "flit"):
            slots = [slot for _, slot in args["snoops"]] if step.op == "snoop" else args["slots"]
            names = [name for name, _ in args["snoops"]] if step.op == "snoop" else [None] * len(slots)
            for name, slot in zip(names, slots):
                if name is not None:
                    refs[name] = len(words)
                add(OP_SLOT, value=slot)
                flags |= FLAG_CONCURRENT
            add(OP_FLIT)
        elif step.op == "credit":
            remaining = args["count"]
            while remaining:
                chunk = min(remaining, 7)
                add(OP_CREDIT, args["cls"], chunk)
                flags |= FLAG_CONCURRENT
                remaining -= chunk
        elif step.op == "rdata_credit":
            add(OP_RDATA_CREDIT, arg=args["count"])
        elif step.op == "out_credit":
            add(OP_OUT_CREDIT, arg=args["count"])
        elif step.op == "write":
            response = writes[step.number]["response"]
            add(OP_WRITE, arg=args["address"],
                value=response << 40 | args["strobe"] << 32 | args["data"] & 0xFFFFFFFF)
        elif step.op == "read":
            read = reads[step.number]
            add(OP_READ, arg=args["address"], value=read["response"] << 40 | read["value"])
        elif step.op == "link":
            add(OP_LINK, arg=args["status"])
        elif step.op == "reset":
            add(OP_RESET_CORE if args["domain"] == "core" else OP_RESET_CFG)
        elif step.op == "trdy":
            add(OP_TRDY, arg=args["pattern"])
        elif step.op == "await":
            add(OP_AWAIT_SNOOP if args["what"] == "snoop" else OP_AWAIT_LINE, refs[args["name"]])
        elif step.op == "settle":
            add(OP_SETTLE)
    words.append(word(OP_END, 0xFF, 0xFFFF, 0xFFFFFFFF, (1 << 64) - 1))
    return words, refs


# EXPECTED OUTPUTS
def link_words(outcome, refs):
    entries = sorted((entry for entries in outcome.link.values() for entry in entries),
                     key=lambda entry: entry["position"])
    words = []
    for entry in entries:
        same = entry.get("same_tag_as")
        same_ref = refs[same] if same else 0xFFFF
        words.append(f"{refs[entry['name']]:04x}{same_ref:04x}{0:08x}{entry['slot']:016x}")
    return words + [END]


def after_words(outcome, refs):
    return [f"{refs[later]:04x}{refs[earlier]:04x}" for later, earlier in outcome.link_after] + ["f" * 8]


def rdata_words(outcome, refs):
    words = []
    for line in outcome.lines:
        if len(line["halves"]) != 2:
            raise RuntimeError(f"line {line['name']} left with one half")
        words.append(f"{refs[line['name']]:04x}{int(line['ordered']):04x}"
                     f"{line['halves'][0]:08x}{line['halves'][1]:08x}{line['requester']:08x}")
    return words + [END]


def fab_out_words(outcome, refs):
    words = []
    follow = []
    for entry in outcome.fab_out:
        names = sorted(entry["must_follow"], key=lambda name: refs[name])
        words.append(f"{refs[entry['name']]:04x}{len(names):04x}{len(follow):08x}{entry['header']:016x}")
        follow += [f"{refs[name]:04x}" for name in names]
    return words + [END], follow + ["ffff"]


def final_words(outcome):
    values = []
    for name in ("STATUS", "ERRORS", "DROP_UNALLOCATED", "DROP_DUPLICATE", "DROP_LINK_DOWN", "LINES_RELEASED"):
        values.append((tm.REGISTERS[name], outcome.registers[name]))
    for cls, count in enumerate(outcome.request_credits):
        values.append((KEY_REQUEST_CREDITS + cls, count))
    values.append((KEY_RESPONSE_CREDITS, outcome.response_credits))
    values.append((KEY_SNOOP_GRANTS, outcome.snoop_credits_granted))
    for cls, count in enumerate(outcome.remote_credits):
        values.append((KEY_REMOTE_CREDITS + cls, count))
    values.append((KEY_LINES, len(outcome.lines)))
    values.append((KEY_SNOOPS, len(outcome.fab_out)))
    for offset, kind in enumerate((tm.KIND_ORDERED, tm.KIND_OTHER, tm.KIND_WRITEBACK, tm.KIND_SNOOP_RESPONSE)):
        values.append((KEY_LINK_HEADERS + offset, len(outcome.link[kind])))
    return [f"{key:04x}0000{value:08x}" for key, value in values] + ["f" * 16]


def write_file(path, source, words):
    path.write_text(f"// generated by {GENERATOR} from {source}\n" + "\n".join(words) + "\n")


def generate(out_dir):
    out_dir.mkdir(parents=True, exist_ok=True)
    for name, text in CASES.items():
        steps = tm.parse_scenario(text)
        outcome = tm.Harness().run(steps)
        if outcome.deadlocks:
            raise RuntimeError(f"{name}: {outcome.deadlocks}")
        source = f"{name}.scn"
        (out_dir / source).write_text(f"# generated by {GENERATOR}\n" + text.lstrip("\n"))
        words, refs = stimulus(steps, outcome)
        write_file(out_dir / f"{name}.stim.hex", source, words)
        write_file(out_dir / f"{name}.link.hex", source, link_words(outcome, refs))
        write_file(out_dir / f"{name}.after.hex", source, after_words(outcome, refs))
        write_file(out_dir / f"{name}.rdata.hex", source, rdata_words(outcome, refs))
        snoops, follow = fab_out_words(outcome, refs)
        write_file(out_dir / f"{name}.fabout.hex", source, snoops)
        write_file(out_dir / f"{name}.follow.hex", source, follow)
        write_file(out_dir / f"{name}.final.hex", source, final_words(outcome))
        (out_dir / f"{name}.expected.txt").write_text(
            f"# generated by {GENERATOR}\n" + tm.format_outcome(outcome) + "\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the directed cases and their predicted outcomes.")
    parser.add_argument("--out", type=Path, default=CASES_DIR, help="output folder")
    options = parser.parse_args(argv)
    generate(options.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
