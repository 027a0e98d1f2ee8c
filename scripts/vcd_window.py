#!/usr/bin/env python3
import argparse
import re
import sys

import numpy

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
SAIF_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$\[\].]*$")


def fail(message):
    print(f"vcd_window: {message}", file=sys.stderr)
    sys.exit(1)


# NETLIST
def net_name(token):
    return token[1:] if token.startswith("\\") else token


def expand(tokens, ranges):
    """Bits of one connection, most significant first, as net names or None for a constant."""
    bits = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in "{},":
            position += 1
            continue
        if token[0].isdigit():
            width = int(token.split("'")[0]) if "'" in token else 32
            bits.extend([None] * width)
            position += 1
            continue
        name = net_name(token)
        if position + 1 < len(tokens) and tokens[position + 1] == "[":
            close = tokens.index("]", position)
            select = tokens[position + 2:close]
            if ":" in select:
                colon = select.index(":")
                high = int("".join(select[:colon]))
                low = int("".join(select[colon + 1:]))
                step = -1 if high >= low else 1
                bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
            else:
                bits.append(f"{name}[{''.join(select)}]")
            position = close + 1
            continue
        if name in ranges:
            high, low = ranges[name]
            step = -1 if high >= low else 1
            bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
        else:
            bits.append(name)
        position += 1
    return bits


def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    ranges = {}
    ports = []
    instances = []
    in_top = False
    for statement in text.split(";"):
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        keyword = tokens[0]
        if keyword == "module":
            in_top = net_name(tokens[1]) == top
            continue
        if keyword == "endmodule":
            in_top = False
            tokens = tokens[1:]
            if not tokens or tokens[0] != "module":
                continue
            in_top = net_name(tokens[1]) == top
            continue
        if not in_top:
            continue
        if keyword in ("input", "output", "inout", "wire", "reg"):
            names = tokens[1:]
            span = None
            if names and names[0] == "[":
                close = names.index("]")
                colon = names.index(":")
                span = (int("".join(names[1:colon])), int("".join(names[colon + 1:close])))
                names = names[close + 1:]
            for name in names:
                if name == ",":
                    continue
                if span:
                    ranges[net_name(name)] = span
                if keyword != "wire" and keyword != "reg":
                    ports.append(net_name(name))
            continue
        if keyword == "assign":
            continue
        if len(tokens) < 3 or tokens[2] != "(":
            fail(f"{path}: cannot read the statement starting '{' '.join(tokens[:6])}'")
        instance = net_name(tokens[1])
        pins = []
        position = 3
        while position < len(tokens):
            if tokens[position] != ".":
                position += 1
                continue
            pin = tokens[position + 1]
            depth = 0
            end = position + 2
            while True:
                if tokens[end] == "(":
                    depth += 1
                elif tokens[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            bits = expand(tokens[position + 3:end], ranges)
            if len(bits) == 1 and tokens[position + 3] != "{":
                pins.append((pin, bits[0]))
            else:
                for index, bit in enumerate(bits):
                    pins.append((f"{pin}[{len(bits) - 1 - index}]", bit))
            position = end + 1
        instances.append((instance, pins))
    port_bits = []
    for name in ports:
        if name in ranges:
            high, low = ranges[name]
            step = -1 if high >= low else 1
            port_bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
        else:
            port_bits.append(name)
    if not instances:
        fail(f"{path}: no instances in module {top}")
    return port_bits, instances


# VALUE CHANGE DUMP
def read_header(handle, path, scope):
    codes = {}
    bus_codes = {}
    foreign = set()
    stack = []
    timescale = None
    for raw in handle:
        words = raw.decode().split()
        if not words:
            continue
        if words[0] == "$scope":
            stack.append(words[2])
        elif words[0] == "$upscope":
            stack.pop()
        elif words[0] == "$timescale":
            text = " ".join(words[1:]).replace("$end", "").strip()
            if not text:
                text = handle.readline().decode().strip()
            timescale = text.replace(" ", "")
        elif words[0] == "$var":
            if ".".join(stack) != scope:
                foreign.add(words[3].encode())
                continue
            width = int(words[2])
            code = words[3].encode()
            name = words[4]
            if len(words) > 6 and words[5].startswith("["):
                span = words[5][1:-1].split(":")
                high = int(span[0])
                low = int(span[-1])
                step = -1 if high >= low else 1
                bits = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            else:
                bits = [name]
            if len(bits) != width:
                fail(f"{path}: variable {name} has width {width} and {len(bits)} names")
            if width == 1:
                codes.setdefault(code, []).append(bits[0])
            else:
                bus_codes.setdefault(code, []).append(bits)
        elif words[0] == "$enddefinitions":
            break
    if timescale != "1ps":
        fail(f"{path}: timescale '{timescale}', expected 1ps")
    if not codes and not bus_codes:
        fail(f"{path}: no variables under scope {scope}")
    return codes, bus_codes, foreign


def line_chunks(handle):
    """Yields the dump body in chunks of whole lines."""
    carry = b""
    while True:
        chunk = handle.read(1 << 26)
        if not chunk:
            if carry:
                yield carry + b"\n"
            return
        data = carry + chunk
        cut = data.rfind(b"\n") + 1
        carry = data[cut:]
        if cut:
            yield data[:cut]


def pack(token):
    return int.from_bytes(token, "little")


def read_activity(path, scope, start, end):
    """Toggle count and high time of every net in scope between start and end (dump units).

    The dump holds changes only, so every scalar line inside the window is one toggle, and
    the high time is the sum of falling times less the sum of rising times, corrected for
    the levels at the two ends. Scalar lines are handled a chunk at a time with numpy.
    """
    handle = open(path, "rb")
    codes, bus_codes, foreign = read_header(handle, path, scope)

    # Each scalar change, a level followed by its code, packs into one integer. Falling
    # changes are numbered from 0 and rising ones from the number of codes.
    code_list = list(codes)
    size = len(code_list)
    longest = 1 + max((len(code) for code in code_list), default=0)
    if longest > 8:
        fail(f"{path}: variable codes longer than 7 characters")
    keys = [pack(b"0" + code) for code in code_list] + [pack(b"1" + code) for code in code_list]
    order = numpy.argsort(numpy.array(keys, dtype=numpy.uint64))
    sorted_keys = numpy.array(keys, dtype=numpy.uint64)[order]
    toggles = numpy.zeros(2 * size, dtype=numpy.int64)
    time_sums = numpy.zeros(2 * size, dtype=numpy.float64)
    level = numpy.zeros(size, dtype=bool)

    bus_width = {code: len(names[0]) for code, names in bus_codes.items()}
    bus_value = {code: "0" * width for code, width in bus_width.items()}
    bus_since = {code: [start] * width for code, width in bus_width.items()}
    bus_high = {code: [0] * width for code, width in bus_width.items()}
    bus_count = {code: [0] * width for code, width in bus_width.items()}

    first_time = None
    last_time = None
    for data in line_chunks(handle):
        buffer = numpy.frombuffer(data, dtype=numpy.uint8)
        ends = numpy.flatnonzero(buffer == 10)
        starts = numpy.concatenate(([0], ends[:-1] + 1))
        lengths = ends - starts
        filled = lengths > 0
        starts, ends, lengths = starts[filled], ends[filled], lengths[filled]
        first = buffer[starts]

        # TIME OF EACH LINE
        is_time = first == ord("#")
        time_rows = numpy.flatnonzero(is_time)
        times = numpy.array([int(data[row_start + 1:row_end]) for row_start, row_end
                             in zip(starts[time_rows], ends[time_rows])], dtype=numpy.int64)
        which = numpy.cumsum(is_time) - 1
        if last_time is None:
            if len(which) and which[0] < 0:
                fail(f"{path}: unexpected text before the first time step")
            line_time = times[which]
        else:
            line_time = numpy.where(which >= 0, times[numpy.maximum(which, 0)] if len(times) else 0, last_time)
        if len(times):
            if first_time is None:
                first_time = int(times[0])
            last_time = int(times[-1])
        wanted = line_time <= end

        is_scalar = (first == ord("0")) | (first == ord("1"))
        is_bus = first == ord("b")
        odd = numpy.flatnonzero(~(is_time | is_scalar | is_bus))
        if len(odd):
            line = data[starts[odd[0]]:ends[odd[0]]].decode(errors="replace")
            fail(f"{path}: cannot read the line '{line}'")

        # SCALAR CHANGES
        rows = numpy.flatnonzero(is_scalar & wanted)
        if len(rows):
            row_starts = starts[rows]
            row_lengths = lengths[rows]
            too_long = row_lengths > longest
            if too_long.any() and not foreign:
                fail(f"{path}: a change names a variable that the header does not declare")
            key = numpy.zeros(len(rows), dtype=numpy.uint64)
            for offset in range(min(int(row_lengths.max()), longest)):
                byte = buffer[numpy.minimum(row_starts + offset, len(buffer) - 1)].astype(numpy.uint64)
                key |= numpy.where(row_lengths > offset, byte << numpy.uint64(8 * offset), numpy.uint64(0))
            position = numpy.minimum(numpy.searchsorted(sorted_keys, key), len(sorted_keys) - 1)
            found = (sorted_keys[position] == key) & ~too_long
            if not found.all() and not foreign:
                fail(f"{path}: a change names a variable that the header does not declare")
            index = order[position]
            row_times = line_time[rows]
            before = found & (row_times <= start)
            if before.any():
                last_first = index[before][::-1]
                codes_seen, last = numpy.unique(last_first % size, return_index=True)
                level[codes_seen] = last_first[last] >= size
            inside = found & (row_times > start)
            toggles += numpy.bincount(index[inside], minlength=2 * size)
            time_sums += numpy.bincount(index[inside], weights=row_times[inside].astype(numpy.float64),
                                        minlength=2 * size)

        # BUS CHANGES
        for row in numpy.flatnonzero(is_bus & wanted):
            time = int(line_time[row])
            bits, _, code = data[starts[row] + 1:ends[row]].partition(b" ")
            code = code.strip()
            if code not in bus_width:
                if code in foreign:
                    continue
                fail(f"{path}: a change names a variable that the header does not declare")
            bits = bits.decode().lower().replace("x", "0").replace("z", "0")
            bits = bits.rjust(bus_width[code], "0")
            if time > start:
                old = bus_value[code]
                for bit in range(len(bits)):
                    if bits[bit] != old[bit]:
                        if bits[bit] == "0":
                            bus_high[code][bit] += time - bus_since[code][bit]
                        else:
                            bus_since[code][bit] = time
                        bus_count[code][bit] += 1
            bus_value[code] = bits

        if last_time is not None and last_time > end:
            break
    handle.close()
    if first_time is None:
        fail(f"{path}: no value changes")
    if first_time > start:
        fail(f"{path}: dump starts at {first_time}, after the window start {start}")
    if last_time < end:
        fail(f"{path}: dump ends at {last_time}, before the window end {end}")

    activity = {}
    for number, code in enumerate(code_list):
        count = int(toggles[number] + toggles[size + number])
        high_at_end = bool(level[number]) != (count % 2 == 1)
        high = int(round(time_sums[number] - time_sums[size + number]))
        if level[number]:
            high -= start
        if high_at_end:
            high += end
        for name in codes[code]:
            activity[name] = (count, high)
    for code, names_list in bus_codes.items():
        for bit in range(bus_width[code]):
            total = bus_high[code][bit]
            if bus_value[code][bit] == "1":
                total += end - bus_since[code][bit]
            for names in names_list:
                activity[names[bit]] = (bus_count[code][bit], total)
    return activity


# SAIF
def write_saif(path, top, duration, port_bits, instances, activity, source):
    written = 0
    missing = 0
    unnamed = 0

    def entry(pin, net):
        nonlocal written, missing
        if net is None:
            return None
        if net not in activity:
            missing += 1
            return None
        toggles, high = activity[net]
        written += 1
        return f"({pin} (T0 {duration - high}) (T1 {high}) (TC {toggles}))"

    with open(path, "w") as handle:
        handle.write("(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n")
        handle.write(f"(DESIGN \"{top}\")\n(PROGRAM_NAME \"scripts/vcd_window.py\")\n")
        handle.write(f"// Generated by scripts/vcd_window.py from {source}\n")
        handle.write(f"(DIVIDER / )\n(TIMESCALE 1 ps)\n(DURATION {duration})\n")
        handle.write(f"(INSTANCE {top}\n")
        nets = [line for line in (entry(bit, bit) for bit in port_bits) if line]
        if nets:
            handle.write("  (NET\n    " + "\n    ".join(nets) + "\n  )\n")
        for instance, pins in instances:
            if not SAIF_NAME.match(instance):
                unnamed += 1
                continue
            nets = [line for line in (entry(pin, net) for pin, net in pins) if line]
            if nets:
                handle.write(f"  (INSTANCE {instance}\n    (NET " + " ".join(nets) + ")\n  )\n")
        handle.write(")\n)\n")
    return written, missing, unnamed


def main():
    parser = argparse.ArgumentParser(description="Cuts a window out of a value change dump and writes it as SAIF.")
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="maluku_fsi")
    parser.add_argument("--scope", required=True, help="dump scope of the block, dot separated")
    parser.add_argument("--start-ns", type=float, required=True)
    parser.add_argument("--end-ns", type=float, required=True)
    parser.add_argument("--saif", required=True)
    parser.add_argument("--show", help="regular expression of nets whose activity is printed")
    args = parser.parse_args()

    if args.end_ns <= args.start_ns:
        fail(f"window {args.start_ns} to {args.end_ns} ns is empty")
    start = round(args.start_ns * 1000)
    end = round(args.end_ns * 1000)

    port_bits, instances = read_netlist(args.netlist, args.top)
    activity = read_activity(args.vcd, args.scope, start, end)
    written, missing, unnamed = write_saif(args.saif, args.top, end - start, port_bits, instances,
                                           activity, args.vcd)
    toggles = sum(toggle for toggle, _ in activity.values())
    if toggles == 0:
        fail(f"{args.vcd}: nothing toggles between {args.start_ns} and {args.end_ns} ns")
    if args.show:
        pattern = re.compile(args.show)
        for name in sorted(name for name in activity if pattern.search(name)):
            count, high = activity[name]
            print(f"  {name}: {count} toggles, high {100.0 * high / (end - start):.1f}% of the window")
    print(f"{args.saif}: {end - start} ps, {len(activity)} nets with {toggles} toggles, "
          f"{written} pins written, {missing} pins on nets missing from the dump, "
          f"{unnamed} instances with names SAIF cannot carry")
    if written == 0:
        fail("no pin activity written")


if __name__ == "__main__":
    main()
