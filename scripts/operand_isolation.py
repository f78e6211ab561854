#!/usr/bin/env python3
import collections
import re
import sys

# multiplier operands of each of the prefilter's two lanes and squarer operands of each engine, with their widths in the rtl
LANES = 2
PREFILTER_OPERANDS = {"x_i": 16, "x_q": 16, "booth_i": 21, "booth_q": 21, "negative_minus_q": 7}
ENGINE_OPERAND_BITS = 80
FLOP = re.compile(r"^(.+?)\$_\w*DFF\w*_$")
ENGINE = re.compile(r"^g_engine\[(\d+)\]\.u_engine\.active$")

if len(sys.argv) != 3:
    sys.exit("usage: operand_isolation.py LABEL DUMP.vcd")
label, dump = sys.argv[1:]
key = f"operand_isolation/{label}"


def fail(message):
    print(f"FAIL {key}: {message}")
    sys.exit(1)


# signals under the dut by register name, from rtl variables or the output pins of netlist flops
# netlist nets are left out, since only a flop's own pin is sure to carry its register
variables = {}
flops = {}
scopes = []
dut_depth = None
timescale = None
stream = open(dump, encoding="ascii", errors="replace")
for number, line in enumerate(stream, 1):
    words = line.split()
    if not words:
        continue
    if words[0] == "$enddefinitions":
        break
    if words[0] == "$timescale":
        timescale = words[1] if len(words) > 2 else next(stream).strip()
    elif words[0] == "$scope":
        scopes.append(words[2])
        if scopes[-2:] == ["bench", "dut"]:
            if dut_depth is not None:
                fail(f"{dump} holds more than one dut")
            dut_depth = len(scopes)
    elif words[0] == "$upscope":
        scopes.pop()
    elif words[0] == "$var":
        if dut_depth is None or len(scopes) < dut_depth or scopes[:dut_depth][-2:] != ["bench", "dut"]:
            continue
        width, code, name = int(words[2]), words[3], words[4]
        inside = scopes[dut_depth:]
        flop = FLOP.match(inside[-1]) if len(inside) == 1 else None
        if flop:
            if name not in ("Q", "QN"):
                continue
            register = flop.group(1).replace("/", ".")
            flops.setdefault(register, []).append((code, width, name == "QN"))
        elif not re.search(r"[./$]", name) and not any(re.search(r"[/$]", scope) for scope in inside):
            variables.setdefault(".".join(inside + [name]), []).append((code, width, False))
else:
    fail(f"{dump} has no end of definitions")
if dut_depth is None:
    fail(f"{dump} holds no bench.dut scope")
if timescale != "1ps":
    fail(f"{dump} is in {timescale}, not in picoseconds")
signals = {**variables, **flops}


def find(name):
    if name not in signals:
        fail(f"{dump} has no {name}")
    code, width, inverted = signals[name][0]
    if width != 1:
        fail(f"{name} is {width} bits wide, not one")
    return code, inverted


# a register takes every rtl vector or netlist flop under its name, whatever the numbering of its bits
def register_bits(register, width):
    pattern = re.compile(re.escape(register) + r"(\[\d+\])*$")
    found = [entry for name, entries in signals.items() if pattern.match(name) for entry in entries]
    bits = sum(entry[1] for entry in found)
    if bits != width:
        fail(f"{register} has {bits} of its {width} bits in {dump}")
    return found


engines = sorted(int(match.group(1)) for match in map(ENGINE.match, signals) if match)
if not engines or engines != list(range(len(engines))):
    fail(f"{dump} has engines {engines}")
units = ["prefilter"] + [f"engine {e}" for e in engines]

busy = {"prefilter": [find("u_prefilter.busy")]}
for e in engines:
    scope = f"g_engine[{e}].u_engine"
    # yosys names the write-back flag after the leaf_valid port that it drives
    writeback = f"{scope}.writeback_active" if f"{scope}.writeback_active" in signals else f"{scope}.leaf_valid"
    busy[f"engine {e}"] = [find(f"{scope}.active"), find(writeback)]

registers = {}
for lane in range(LANES):
    for name, width in PREFILTER_OPERANDS.items():
        register = f"u_prefilter.g_lane[{lane}].{name}"
        registers[register] = ("prefilter", register_bits(register, width))
for e in engines:
    registers[f"g_engine[{e}].u_engine.operand_error"] = (f"engine {e}",
        register_bits(f"g_engine[{e}].u_engine.operand_error", ENGINE_OPERAND_BITS))

# the core domain's reset is the inverse of the synchronizer's third stage, since the runs keep test_mode low; synthesis names
# that flop after the settled level that it drives, which the rtl dump also holds
stage = find("u_control.u_core_reset_sync.settled")
test_mode = find("test_mode")
clock = find("clk_core")
reset_pin = find("rst_core_n")

watch = collections.defaultdict(list)
for register, (unit, entries) in registers.items():
    for code, width, inverted in entries:
        watch[code].append(register)
controls = {code for code, inverted in [stage, test_mode, clock, reset_pin] + [flag for flags in busy.values() for flag in flags]}

value = {}


def level(signal):
    code, inverted = signal
    bit = value.get(code, "x")
    if bit not in "01":
        return None
    return (bit == "1") != inverted


def state():
    stage_level = level(stage)
    reset = None if stage_level is None else not stage_level
    flags = {}
    for unit, parts in busy.items():
        levels = [level(part) for part in parts]
        flags[unit] = None if None in levels else any(levels)
    return reset, flags


def named(unit):
    return "the prefilter" if unit == "prefilter" else unit


def toggles(old, new):
    width = max(len(old), len(new))
    old = old.rjust(width, "0")
    new = new.rjust(width, "0")
    return sum(a != b for a, b in zip(old, new))


# a dump that starts with the reset pin low begins from random flops, so counting waits for its first core reset
armed = None
first_time = None
last_time = None
cycles = 0
idle_cycles = collections.Counter()
moved = collections.Counter()
idle_moves = collections.Counter()
first_idle_move = {}
unknown_busy = 0
pending = {}


def settle(time):
    global armed, cycles, unknown_busy
    if not pending and time != first_time:
        return
    reset_before, busy_before = state()
    clock_before = level(clock)
    changed = {code: new for code, new in pending.items() if value.get(code) != new}
    old = {code: value.get(code) for code in changed}
    value.update(changed)
    pending.clear()
    if time == first_time:
        armed = level(reset_pin) is True
        return
    reset_after, busy_after = state()
    if level(test_mode) is not False:
        fail(f"test_mode is not low at {time / 1000:.3f} ns")
    if reset_after:
        armed = True
    if not armed or reset_before is not False or reset_after is not False:
        return
    if clock_before is False and level(clock) is True:
        cycles += 1
        for unit in units:
            if busy_after[unit] is None:
                unknown_busy += 1
            elif not busy_after[unit]:
                idle_cycles[unit] += 1
    for code in changed:
        for register in watch.get(code, ()):
            unit = registers[register][0]
            count = toggles(old[code] or "", changed[code])
            moved[register] += count
            if busy_before[unit] is not True or busy_after[unit] is not True:
                idle_moves[register] += count
                first_idle_move.setdefault(register, time)


for number, line in enumerate(stream, number + 1):
    if line[0] == "#":
        if last_time is not None:
            settle(last_time)
        last_time = int(line[1:])
        if first_time is None:
            first_time = last_time
        continue
    if line[0] in "01xzXZ":
        code = line[1:].rstrip("\n")
        if code in watch or code in controls:
            pending[code] = line[0].lower()
        continue
    if line[0] in "bB":
        bits, code = line[1:].split()
        if code in watch or code in controls:
            pending[code] = bits.lower()
        continue
    if line[0] in "rR" or line.startswith("$") or not line.strip():
        continue
    fail(f"cannot read line {number} of {dump}: {line.strip()[:60]}")
if last_time is None:
    fail(f"{dump} has no value changes")
settle(last_time)

if cycles == 0:
    fail(f"no core clock edge outside reset in {dump}")
if unknown_busy:
    fail(f"a busy flag is unknown in {unknown_busy} unit cycles")

print(f"{label}: {dump}, {first_time // 1000} to {last_time // 1000} ns, {cycles} core cycles outside reset")
print(f"{'unit':10s} {'idle cycles':>11s}  {'register':40s} {'bits':>4s} {'toggles':>8s} {'while idle':>10s}")
for register, (unit, entries) in registers.items():
    bits = sum(entry[1] for entry in entries)
    print(f"{unit:10s} {idle_cycles[unit]:11d}  {register:40s} {bits:4d} {moved[register]:8d} {idle_moves[register]:10d}")

status = 0
for unit in units:
    if idle_cycles[unit] == 0:
        print(f"FAIL {key}: {named(unit)} is never idle outside reset, so nothing is checked for it")
        status = 1
for register, count in idle_moves.items():
    if count:
        unit = registers[register][0]
        print(f"FAIL {key}: {register} toggles {count} times while {named(unit)} is idle, "
              f"first at {first_idle_move[register] / 1000:.3f} ns")
        status = 1
if status == 0:
    bits = sum(entry[1] for unit, entries in registers.values() for entry in entries)
    print(f"PASS {key}: no multiplier or squarer input toggles while its unit is idle "
          f"({len(registers)} registers, {bits} bits, {sum(moved.values())} toggles with work)")
sys.exit(status)
