"""BIST register map"""

import argparse
import re
import sys
import textwrap


def fail(message):
    sys.exit(f"handoff-registers: error: {message}")


def plain(text):
    return re.sub(r"``(.*?)``", r"\1", text).strip()


def section(lines, title, path):
    """Index of the line below a section title and its underline"""
    for index in range(len(lines) - 1):
        if lines[index].strip() == title and re.match(r"^([=~^-])\1{2,}\s*$", lines[index + 1]):
            return index + 2
    fail(f"{path} has no section {title}")


def simple_table(lines, start, path, label):
    """Rows of the first simple table at or after a line, each with the line number where it starts"""
    border = re.compile(r"^=+( +=+)*\s*$")
    index = start
    while index < len(lines) and not border.match(lines[index]):
        if lines[index].strip() and index + 1 < len(lines) and re.match(r"^([=~^-])\1{2,}\s*$", lines[index + 1]):
            fail(f"{path}: the {label} section ends before its table")
        index += 1
    if index >= len(lines):
        fail(f"{path} has no {label} table")
    spans = [(found.start(), found.end()) for found in re.finditer(r"=+", lines[index])]

    def cells(number):
        line = lines[number].rstrip("\n")
        for (_, end), (next_start, _) in zip(spans, spans[1:]):
            if line[end:next_start].strip():
                fail(f"can't parse line {number + 1} of {path} in the {label} table: text between columns: {line.strip()}")
        bounds = [start for start, _ in spans] + [None]
        return [line[bounds[column]:bounds[column + 1]].strip() for column in range(len(spans))]

    header = cells(index + 1)
    if not border.match(lines[index + 2]):
        fail(f"{path}: the {label} table has no header border on line {index + 3}")
    rows = []
    number = index + 3
    while number < len(lines) and not border.match(lines[number]):
        if not lines[number].strip():
            fail(f"can't parse line {number + 1} of {path}: a blank line inside the {label} table")
        values = cells(number)
        if values[0]:
            rows.append([number + 1, values])
        elif rows:
            rows[-1][1] = [" ".join(part for part in (old, new) if part) for old, new in zip(rows[-1][1], values)]
        else:
            fail(f"can't parse line {number + 1} of {path}: the {label} table starts with a continuation")
        number += 1
    if number >= len(lines):
        fail(f"{path}: the {label} table has no closing border")
    return header, rows


def fields(text, number, path):
    """Bit fields named in a register's contents, or the whole word"""
    marks = list(re.finditer(r"\[(\d+)(?::(\d+))?\]", text))
    if not marks:
        return [(31, 0, text)]
    if text[:marks[0].start()].strip():
        fail(f"can't parse line {number} of {path}: text before the first field: {text}")
    found = []
    for mark, following in zip(marks, marks[1:] + [None]):
        high = int(mark.group(1))
        low = int(mark.group(2)) if mark.group(2) else high
        body = text[mark.end():following.start() if following else len(text)].strip().rstrip(",").strip()
        if high < low or high > 31 or not body:
            fail(f"can't parse line {number} of {path}: field {mark.group(0)} of {text}")
        found.append((high, low, body))
    bits = [bit for high, low, _ in found for bit in range(low, high + 1)]
    if len(bits) != len(set(bits)):
        fail(f"line {number} of {path} gives overlapping fields: {text}")
    return found


def bench_constants(path):
    with open(path) as handle:
        text = handle.read()
    offsets = {name: int(value, 16) for name, value in
               re.findall(r"localparam\s+bit\s*\[11:0\]\s*REG_(\w+)\s*=\s*12'h([0-9A-Fa-f]+)\s*;", text)}
    identity = re.search(r"localparam\s+bit\s*\[31:0\]\s*ID_VALUE\s*=\s*32'h([0-9A-Fa-f_]+)\s*;", text)
    function = re.search(r"function\s+automatic\s+int\s+fault_flag\b(.*?)endfunction", text, re.S)
    if not offsets or not identity or not function:
        fail(f"{path} lacks the register offsets, ID_VALUE or fault_flag")
    body = function.group(1)
    banks = re.search(r"string\s+banks\s*\[\w+\]\s*=\s*'\{([^}]*)\}", body)
    macros = re.search(r"string\s+macros\s*\[\w+\]\s*=\s*'\{([^}]*)\}", body)
    stride = re.search(r"return\s+(\d+)\s*\*\s*bank\s*\+\s*macro\s*;", body)
    fixed = re.findall(r'if\s*\(name\s*==\s*"([\w.]+)"\)\s*return\s+(\d+)\s*;', body)
    if not banks or not macros or not stride or not fixed:
        fail(f"can't read the flag assignment of fault_flag in {path}")
    flags = {}
    bank_names = re.findall(r'"(\w+)"', banks.group(1))
    macro_names = re.findall(r'"(\w+)"', macros.group(1))
    for bank, bank_name in enumerate(bank_names):
        for macro, macro_name in enumerate(macro_names):
            flags[int(stride.group(1)) * bank + macro] = (bank_name, macro_name)
    for name, bit in fixed:
        flags[int(bit)] = (None, name)
    if len(flags) != len(bank_names) * len(macro_names) + len(fixed):
        fail(f"fault_flag in {path} gives two macros one flag")
    return offsets, int(identity.group(1).replace("_", ""), 16), flags, int(stride.group(1)), len(macro_names)


def instances(path, masters):
    with open(path) as handle:
        text = handle.read()
    found = {}
    pattern = re.compile(r"^\s*(%s)\s+\\?(\S+?)\s*\(" % "|".join(re.escape(master) for master in masters), re.M)
    for master, name in pattern.findall(text):
        found[name] = master
    return found


def hex_word(value):
    return f"0x{value >> 16:04X}_{value & 0xFFFF:04X}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--block", required=True, help="module of the blocks that hold the bank macros")
    parser.add_argument("--interface", required=True, help="the interface specification")
    parser.add_argument("--bench", required=True, help="testbench file with the register constants")
    parser.add_argument("--netlist", required=True, help="routed netlist of the level")
    parser.add_argument("--block-netlist", required=True)
    parser.add_argument("--macros", nargs="+", required=True, help="masters of the memory macros")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the register table of the interface specification
    with open(args.interface) as handle:
        lines = handle.read().splitlines()
    header, rows = simple_table(lines, section(lines, "APB registers", args.interface), args.interface, "APB registers")
    if header != ["Offset", "Name", "Access", "Domain", "Reset value", "Contents"]:
        fail(f"the APB register table of {args.interface} has the columns {header}")
    registers = []
    for number, (offset, name, access, domain, reset, contents) in rows:
        if (not re.match(r"^0x[0-9A-F]{3}$", offset) or not re.match(r"^[A-Z][A-Z_]*$", name)
                or access not in ("RO", "RW", "WO") or domain not in ("APB", "clk") or not reset or not contents):
            fail(f"can't parse line {number} of {args.interface}: {lines[number - 1].strip()}")
        registers.append((int(offset, 16), name, access, domain, plain(reset), fields(plain(contents), number, args.interface)))
    print(f"handoff-registers: {len(registers)} registers in the APB register table of {args.interface}")

    header, status_rows = simple_table(lines, section(lines, "STATUS", args.interface), args.interface, "STATUS")
    if len(header) != 5 or header[0] != "Bit":
        fail(f"the STATUS table of {args.interface} has the columns {header}")
    status = []
    for number, (bit, flag, reset, set_to, cleared) in status_rows:
        if not re.match(r"^\d+$", bit) or not flag or not reset or not set_to or not cleared:
            fail(f"can't parse line {number} of {args.interface}: {lines[number - 1].strip()}")
        status.append((int(bit), plain(flag), plain(reset), plain(set_to), plain(cleared)))

    # Hold the table to the bench's offsets and ID
    offsets, identity, flags, stride, per_bank = bench_constants(args.bench)
    unlisted = offsets.pop("FIRST_UNLISTED", None)
    table = {name: offset for offset, name, *_ in registers}
    if table != offsets:
        fail(f"the bench's registers {sorted(offsets.items())} differ from the table's {sorted(table.items())}")
    if unlisted is None or unlisted != max(table.values()) + 4:
        fail(f"the bench's first unlisted offset is not the word after the table's last register")
    print(f"handoff-registers: the bench's {len(offsets)} offsets in {args.bench} agree with the table")
    identity_row = next(row for row in registers if row[1] == "ID")
    identity_text = hex_word(identity)
    row_text = identity_row[4] + " " + identity_row[5][0][2]
    if identity_text not in row_text:
        fail(f"the bench reads ID {identity_text}, which the table's ID row does not give")
    status_fields = next(row for row in registers if row[1] == "STATUS")[5]
    if sorted((high, body) for high, low, body in status_fields) != sorted((bit, flag) for bit, flag, *_ in status):
        fail(f"the STATUS fields of the register table differ from the STATUS table")

    # Hold the bench's flag assignment to the specification's rule
    with open(args.interface) as handle:
        text = " ".join(handle.read().split())
    rule = re.search(r"Bit (\d+)b \+ m is macro m of bank b.*?Bit (\d+) is back-invalidate queue macro A and bit (\d+) macro B",
                     text)
    if not rule:
        fail(f"{args.interface} states no fail flag rule under BIST fail flags")
    queue_bits = sorted(bit for bit, (bank, _) in flags.items() if bank is None)
    if int(rule.group(1)) != stride or [int(rule.group(2)), int(rule.group(3))] != queue_bits:
        fail(f"the bench's flags (bit {stride}b + m, queue bits {queue_bits}) differ from the specification's rule")

    # Find each flag's macro in the netlists
    top = instances(args.netlist, args.macros + [args.block])
    block = instances(args.block_netlist, args.macros)
    macro_count = sum(1 for master in top.values() if master != args.block) \
        + len(block) * sum(1 for master in top.values() if master == args.block)
    width = next(high for high, low, _ in next(row for row in registers if row[1] == "BIST_FAIL")[5]) + 1
    if sorted(flags) != list(range(width)) or macro_count != width:
        fail(f"{len(flags)} flags in the bench, {width} bits in BIST_FAIL and {macro_count} macros in the netlists")
    flag_rows = []
    for bit in sorted(flags):
        bank, wrapper = flags[bit]
        if bank is None:
            found = [name for name in top if top[name] != args.block and (name == wrapper or name.startswith(wrapper + "."))]
            if len(found) != 1:
                fail(f"{args.netlist} holds {len(found)} macros in {wrapper}")
            flag_rows.append((bit, "top", wrapper, found[0], top[found[0]]))
            continue
        if top.get(bank) != args.block:
            fail(f"{args.netlist} has no {args.block} named {bank}")
        found = [name for name in block if name == wrapper or name.startswith(wrapper + ".")]
        if len(found) != 1:
            fail(f"{args.block_netlist} holds {len(found)} macros in {wrapper}")
        flag_rows.append((bit, bank, wrapper, f"{bank}/{found[0]}", block[found[0]]))
    print(f"handoff-registers: {len(flag_rows)} fail flags, each found in {args.netlist} or {args.block_netlist}")

    # Write the map
    with open(args.out, "w") as out:
        notes = (f"The offsets, the ID value and the fail flag of each macro are the bench's constants in {args.bench}, "
                 "which its register, reset and BIST fault tests check against the design. Access, domain, reset and "
                 "fields are the APB register and STATUS tables of the interface specification (Snoop filter slice "
                 f"interfaces, APB registers), {args.interface}, from which the bench is written, and \"see NAME\" names a "
                 "section there. The script stops where the two disagree. The macro instances are found in the routed "
                 f"netlists {args.netlist} and {args.block_netlist}, whose names hold dots where the hierarchy was "
                 "flattened. Every register is 32 bits wide at a word address, PADDR[1:0] are ignored and bits that no "
                 f"field names read as 0. An access to an unlisted offset (0x{unlisted:03X} to 0xFFC) ends with PSLVERR. "
                 "apb_presetn resets the APB domain and rst_n the clk domain.")
        out.write(f"# BIST and status register map of {args.level}, generated by make handoff with scripts/handoff_registers.py\n")
        for line in textwrap.wrap(notes, 112):
            out.write(f"# {line}\n")
        out.write("\n")
        out.write(f"{'offset':<8}{'name':<13}{'access':<8}{'domain':<8}reset\n")
        for offset, name, access, domain, reset, parts in registers:
            if name == "ID":
                reset = f"{identity_text}, constant"
                parts = [(31, 0, parts[0][2].split(",")[0].split(".")[0])]
            out.write(f"0x{offset:03X}   {name:<13}{access:<8}{domain:<8}{reset}\n")
            for high, low, body in parts:
                bits = f"[{high}:{low}]" if high != low else f"[{high}]"
                out.write(f"        {bits:<8}{body}\n")
        out.write("\n")
        out.write("# STATUS bits\n")
        out.write(f"{'bit':<5}{'flag':<12}{'while rst_n is 0':<18}{'set to 1':<64}cleared to 0\n")
        for bit, flag, reset, set_to, cleared in status:
            out.write(f"{bit:<5}{flag:<12}{reset:<18}{set_to:<64}{cleared}\n")
        out.write("\n")
        out.write("# BIST_FAIL flags, one a macro. A flag is set when a read of the march returns another value than the one\n")
        out.write("# written, and stays set until the next accepted start or rst_n. bist_pass is 1 when every flag is 0.\n")
        out.write(f"{'bit':<5}{'block':<11}{'wrapper':<22}{'macro instance':<36}master\n")
        for bit, bank, wrapper, instance, master in flag_rows:
            out.write(f"{bit:<5}{bank:<11}{wrapper:<22}{instance:<36}{master}\n")
    print(f"handoff-registers: {len(registers)} registers and {len(flag_rows)} fail flags written to {args.out}")


if __name__ == "__main__":
    main()
