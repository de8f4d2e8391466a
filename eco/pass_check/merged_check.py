# ============================================================================
# merged_check.py
# Next state of the registers that read a register merged by synthesis
# ============================================================================
"""Stand-in for the sign-off RTL comparison on two registers that synthesis
merged into a twin, and on the registers that read them.

Synthesis merges a register into another whose next state is the same:

* u_scan.u_weight.eo_q[22] into eo_q[21]: both load the EO table, whose
  bits 22 and 21 are equal in every entry;
* u_cand_unit.a_at_before[5] (lane 1's rank, bit 0) into a_at[0]: both load
  beat_at[0] under the same load enable, since the rank of lane 1 counts
  lane 0 alone.

The check reads the table from the RTL and confirms the first condition, and
confirms that the netlist holds neither merged register and both twins. It
then evaluates the netlist on random register, port and macro values and
compares the data inputs of part_q[140..167] (lane 5's partial product) and
of b_left[1] with the RTL's expressions, written out below, with each merged
register read as its twin. A mismatch on any pattern fails.

Usage: merged_check.py NETLIST RTL_DIR [--twin-eo N] [--rank-zero] LIBERTY... -- LEF...

--twin-eo N reads eo_q[22] as eo_q[N] instead, and --rank-zero reads lane
1's rank as 0 instead of a_at[0]: wrong twins, each of which must fail.
"""

import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cones  # noqa: E402

WIDTH = 4096
SEED = 22


def fail(text):
    print(f"merged_check: FAIL {text}")
    sys.exit(1)


def eo_table(rtl_dir):
    with open(os.path.join(rtl_dir, "smp_weight.sv")) as source:
        text = source.read()
    start = text.find("function automatic logic [23:0] eo_table")
    end = text.find("endfunction", start)
    if start < 0 or end < 0:
        fail("no eo_table function in smp_weight.sv")
    entries = re.findall(r"6'd(\d+)\s*:\s*eo_table\s*=\s*24'd(\d+)\s*;", text[start:end])
    values = {int(index): int(value) for index, value in entries}
    if sorted(values) != list(range(64)):
        fail(f"eo_table has {len(values)} entries, not 0 to 63")
    return values


def main():
    args = sys.argv[1:]
    twin_eo = 21
    if "--twin-eo" in args:
        at = args.index("--twin-eo")
        twin_eo = int(args[at + 1])
        del args[at:at + 2]
    rank_zero = "--rank-zero" in args
    if rank_zero:
        args.remove("--rank-zero")
    split = args.index("--")
    netlist_path, rtl_dir = args[0], args[1]
    functions = cones.read_functions(args[2:split])
    outputs = cones.read_outputs(args[split + 1:])
    graph = cones.Graph(cones.Netlist(netlist_path), outputs, functions)

    # The RTL's condition for the first merge
    table = eo_table(rtl_dir)
    unequal = [index for index, value in table.items() if (value >> 22) & 1 != (value >> 21) & 1]
    if unequal:
        fail(f"EO table bits 22 and 21 differ at entries {unequal}")
    print("merged_check: EO table bits 22 and 21 are equal in all 64 entries")

    # Registers by their RTL name
    registers = {}
    for name, (master, _) in graph.netlist.cells.items():
        if cones.is_sequential(master) and "$" in name:
            registers[name.split("$")[0]] = name
    for gone in ("u_scan.u_weight.eo_q[22]", "u_cand_unit.a_at_before[5]"):
        if gone in registers:
            fail(f"{gone} is in the netlist, not merged")
    for twin in ("u_scan.u_weight.eo_q[21]", "u_cand_unit.a_at[0]"):
        if twin not in registers:
            fail(f"twin {twin} is not in the netlist")
    print("merged_check: eo_q[22] and a_at_before[5] merged, their twins eo_q[21] and a_at[0] present")

    # Random values of every register (as Q), port and macro output
    mask = (1 << WIDTH) - 1
    generator = random.Random(SEED)
    sources = {}
    state = {}
    for name, (master, pins) in graph.netlist.cells.items():
        outs = graph.outputs_of(name)
        if master.startswith("TIEHI"):
            sources.update({net: mask for net in outs.values()})
        elif master.startswith("TIELO"):
            sources.update({net: 0 for net in outs.values()})
        elif not graph.combinational(master):
            value = generator.getrandbits(WIDTH)
            state[name] = value
            for pin, net in outs.items():
                sources[net] = (~value & mask) if pin == "QN" else value
    for port in sorted(graph.netlist.inputs):
        sources.setdefault(graph.netlist.find(port), generator.getrandbits(WIDTH))
    # In half the patterns the fill count is 0 or 1, where lane 1's rank
    # decides whether lane 1 is kept; random counts are almost never that low.
    small = generator.getrandbits(WIDTH)
    for index in range(1, 10):
        name = registers.get(f"u_cand_unit.fill_left[{index}]")
        if name is None:
            fail(f"no register u_cand_unit.fill_left[{index}]")
        state[name] &= ~small & mask
        for pin, net in graph.outputs_of(name).items():
            sources[net] = (~state[name] & mask) if pin == "QN" else state[name]
    values = graph.simulate(sources, mask)

    def q(rtl_name):
        if rtl_name not in registers:
            fail(f"no register {rtl_name}")
        return state[registers[rtl_name]]

    def d(rtl_name):
        if rtl_name not in registers:
            fail(f"no register {rtl_name}")
        net = graph.netlist.cells[registers[rtl_name]][1].get("D")
        if net is None or net not in values:
            fail(f"{rtl_name} has no evaluated data input")
        return values[net]

    def bits(name, count):
        return [q(f"{name}[{i}]") for i in range(count)]

    checked = 0
    misses = []

    # part_q[5] <= nibble_product(eq_q, eo_q[23:20]), bits 140 to 167
    eq = bits("u_scan.u_weight.eq_q", 24)
    eo = {i: q(f"u_scan.u_weight.eo_q[{i}]") for i in (20, 21, 23)}
    eo[22] = q(f"u_scan.u_weight.eo_q[{twin_eo}]")
    present = [b for b in range(28) if f"u_scan.u_weight.part_q[{140 + b}]" in registers]
    got = {b: d(f"u_scan.u_weight.part_q[{140 + b}]") for b in present}
    for k in range(WIDTH):
        value = sum(((eq[i] >> k) & 1) << i for i in range(24))
        nibble = sum(((eo[20 + i] >> k) & 1) << i for i in range(4))
        product = sum((value if (nibble >> j) & 1 else 0) << j for j in range(4)) & ((1 << 28) - 1)
        for b in present:
            checked += 1
            if (got[b] >> k) & 1 != (product >> b) & 1:
                misses.append(f"part_q[{140 + b}] pattern {k}")
    absent = [140 + b for b in range(28) if b not in present]
    print(f"merged_check: part_q[140..167]: {len(present)} registers compared"
          f"{', absent (constant in synthesis): ' + str(absent) if absent else ''}")

    # b_left[1] <= a_move ? a_keep[1] : b_left_next[1]
    b_left = bits("u_cand_unit.b_left", 16)
    fill_left = bits("u_cand_unit.fill_left", 10)
    a_valid, b_valid = q("u_cand_unit.a_valid"), q("u_cand_unit.b_valid")
    a_above1, a_at1, a_at0 = q("u_cand_unit.a_above[1]"), q("u_cand_unit.a_at[1]"), q("u_cand_unit.a_at[0]")
    got_b = d("u_cand_unit.b_left[1]")
    for k in range(WIDTH):
        left = [(b >> k) & 1 for b in b_left]
        first = [left[0]] + [left[i] & (not any(left[:i])) for i in range(1, 16)]
        second = [0] + [left[i] & (not first[i]) & (not any(left[j] & (not first[j]) for j in range(i)))
                         for i in range(1, 16)]
        left_next = [left[i] & (not first[i]) & (not second[i]) for i in range(16)]
        b_finish = ((b_valid >> k) & 1) and not any(left_next)
        a_move = ((a_valid >> k) & 1) and (not ((b_valid >> k) & 1) or b_finish)
        fill = sum(((fill_left[i] >> k) & 1) << i for i in range(10))
        at_before = 0 if rank_zero else (a_at0 >> k) & 1   # lane 1's rank, read as its twin
        keep = ((a_above1 >> k) & 1) | (((a_at1 >> k) & 1) & int(at_before < fill))
        expected = keep if a_move else int(left_next[1])
        checked += 1
        if (got_b >> k) & 1 != expected:
            misses.append(f"b_left[1] pattern {k}")
    print(f"merged_check: b_left[1] compared on {WIDTH} patterns")

    if misses:
        fail(f"{len(misses)} of {checked} bit-patterns differ from the RTL, first {misses[:4]}")
    print(f"merged_check: PASS, {checked} bit-patterns equal to the RTL with the merged registers read as their twins")


if __name__ == "__main__":
    main()
