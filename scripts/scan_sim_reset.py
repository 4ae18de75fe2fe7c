import json
import re

# three-valued bits: 0, 1 or None for unknown
CONSTANTS = {"0": 0, "1": 1, "x": None, "z": None}

BITWISE = {"$not", "$pos", "$and", "$or", "$xor", "$xnor"}
REDUCE = {"$reduce_and", "$reduce_or", "$reduce_bool", "$reduce_xor", "$reduce_xnor", "$logic_not"}
LOGIC = {"$logic_and", "$logic_or"}
COMPARE = {"$eq", "$ne", "$eqx", "$nex"}
ARITHMETIC = {"$add", "$sub", "$mul", "$neg", "$lt", "$le", "$gt", "$ge", "$shl", "$shr", "$sshl", "$sshr",
              "$shift", "$shiftx", "$div", "$mod"}
FLOPS = {"$dff", "$adff", "$aldff"}


def parameter(cell, name, default=0):
    value = cell["parameters"].get(name, default)
    if isinstance(value, str):
        return int(value, 2) if value and set(value) <= {"0", "1"} else default
    return value


def extend(bits, width, signed):
    if len(bits) >= width:
        return bits[:width]
    fill = bits[-1] if signed and bits else 0
    return bits + [fill] * (width - len(bits))


def to_int(bits, signed):
    value = 0
    for position, bit in enumerate(bits):
        value |= bit << position
    if signed and bits and bits[-1]:
        value -= 1 << len(bits)
    return value


def to_bits(value, width):
    return [(value >> position) & 1 for position in range(width)]


def reduce_or(bits):
    if 1 in bits:
        return 1
    return None if None in bits else 0


def reduce_and(bits):
    if 0 in bits:
        return 0
    return None if None in bits else 1


def parity(bits):
    if None in bits:
        return None
    return sum(bits) & 1


def invert(bit):
    return None if bit is None else 1 - bit


# next value of a flop bit when the capture pins are set and every other input, flop and memory is
# unknown
class ResetCone:

    def __init__(self, module, pins):
        self.module = module
        self.driver = {}
        for name, cell in module["cells"].items():
            for port, direction in cell["port_directions"].items():
                if direction == "output":
                    for position, bit in enumerate(cell["connections"][port]):
                        self.driver[bit] = (name, port, position)
        self.known = {}
        for name, level in pins.items():
            port = module["ports"].get(name)
            if port is None:
                raise KeyError(f"the RTL has no port {name}")
            for bit in port["bits"]:
                self.known[bit] = level
        self.results = {}

    def bit(self, bit):
        if isinstance(bit, str):
            return CONSTANTS[bit]
        if bit in self.known:
            return self.known[bit]
        source = self.driver.get(bit)
        if source is None:
            return None
        name, port, position = source
        cell = self.module["cells"][name]
        # flops, memory ports, macros and clock gates give unknown values
        if cell["type"] in FLOPS or port != "Y" or not cell["type"].startswith("$"):
            value = None
        else:
            if name not in self.results:
                self.results[name] = self.evaluate(cell)
            value = self.results[name][position]
        self.known[bit] = value
        return value

    def bits(self, cell, port):
        return [self.bit(bit) for bit in cell["connections"].get(port, [])]

    def operand(self, cell, port, width):
        return extend(self.bits(cell, port), width, parameter(cell, port + "_SIGNED"))

    def evaluate(self, cell):
        kind = cell["type"]
        width = len(cell["connections"].get("Y", []))
        if kind in BITWISE:
            a = self.operand(cell, "A", width)
            if kind in ("$not", "$pos"):
                return [invert(x) for x in a] if kind == "$not" else a
            b = self.operand(cell, "B", width)
            if kind == "$and":
                return [reduce_and([x, y]) for x, y in zip(a, b)]
            if kind == "$or":
                return [reduce_or([x, y]) for x, y in zip(a, b)]
            result = [parity([x, y]) for x, y in zip(a, b)]
            return result if kind == "$xor" else [invert(x) for x in result]
        if kind in REDUCE:
            a = self.bits(cell, "A")
            value = {
                "$reduce_and": reduce_and,
                "$reduce_or": reduce_or,
                "$reduce_bool": reduce_or,
                "$reduce_xor": parity,
                "$reduce_xnor": lambda bits: invert(parity(bits)),
                "$logic_not": lambda bits: invert(reduce_or(bits)),
            }[kind](a)
            return extend([value], width, False)
        if kind in LOGIC:
            a = reduce_or(self.bits(cell, "A"))
            b = reduce_or(self.bits(cell, "B"))
            value = reduce_and([a, b]) if kind == "$logic_and" else reduce_or([a, b])
            return extend([value], width, False)
        if kind in COMPARE:
            size = max(len(cell["connections"]["A"]), len(cell["connections"]["B"]))
            a = self.operand(cell, "A", size)
            b = self.operand(cell, "B", size)
            if any(x is not None and y is not None and x != y for x, y in zip(a, b)):
                equal = 0
            elif None in a or None in b:
                equal = None
            else:
                equal = 1
            value = equal if kind in ("$eq", "$eqx") else invert(equal)
            return extend([value], width, False)
        if kind == "$mux":
            select = self.bit(cell["connections"]["S"][0])
            if select is not None:
                return self.bits(cell, "B" if select else "A")
            return [x if x == y else None for x, y in zip(self.bits(cell, "A"), self.bits(cell, "B"))]
        if kind == "$bwmux":
            result = []
            for x, y, select in zip(self.bits(cell, "A"), self.bits(cell, "B"), self.bits(cell, "S")):
                result.append((y if select else x) if select is not None else (x if x == y else None))
            return result
        if kind == "$pmux":
            return self.pmux(cell, width)
        if kind == "$bmux":
            select = self.bits(cell, "S")
            if None in select:
                return [None] * width
            start = to_int(select, False) * width
            return self.bits(cell, "A")[start:start + width]
        if kind == "$demux":
            select = self.bits(cell, "S")
            a = self.bits(cell, "A")
            if None in select:
                return [0 if x == 0 else None for x in a] * (width // len(a))
            chosen = to_int(select, False)
            return [x if slot == chosen else 0 for slot in range(width // len(a)) for x in a]
        if kind in ARITHMETIC:
            return self.arithmetic(cell, width)
        return [None] * width

    def pmux(self, cell, width):
        a = self.bits(cell, "A")
        b = self.bits(cell, "B")
        select = self.bits(cell, "S")
        if 1 in select:
            chosen = select.index(1)
            if all(bit == 0 for bit in select[:chosen]):
                return b[chosen * width:(chosen + 1) * width]
        if all(bit == 0 for bit in select):
            return a
        choices = [a] + [b[slot * width:(slot + 1) * width] for slot, bit in enumerate(select) if bit != 0]
        return [column[0] if all(x == column[0] for x in column) else None for column in zip(*choices)]

    def arithmetic(self, cell, width):
        kind = cell["type"]
        a_signed = parameter(cell, "A_SIGNED")
        b_signed = parameter(cell, "B_SIGNED")
        a = self.bits(cell, "A")
        b = self.bits(cell, "B") if "B" in cell["connections"] else []
        if None in a or None in b:
            return [None] * width
        signed = a_signed and (b_signed or not b)
        left = to_int(a, signed)
        right = to_int(b, signed)
        if kind in ("$lt", "$le", "$gt", "$ge"):
            value = {"$lt": left < right, "$le": left <= right, "$gt": left > right, "$ge": left >= right}[kind]
            return extend([int(value)], width, False)
        if kind in ("$shl", "$sshl", "$shr", "$sshr", "$shift", "$shiftx"):
            amount = to_int(b, b_signed)
            source = extend(a, width, a_signed) if kind in ("$shl", "$sshl") else a
            if kind in ("$shl", "$sshl"):
                amount = -amount
            result = []
            for position in range(width):
                index = position + amount
                if 0 <= index < len(source):
                    result.append(source[index])
                elif kind == "$shiftx":
                    result.append(None)
                elif kind == "$sshr" and a_signed and index >= len(source):
                    result.append(source[-1])
                else:
                    result.append(0)
            return result
        if kind in ("$div", "$mod"):
            if right == 0:
                return [None] * width
            quotient = abs(left) // abs(right) * (1 if (left < 0) == (right < 0) else -1)
            value = quotient if kind == "$div" else left - quotient * right
        else:
            value = {"$add": lambda: left + right, "$sub": lambda: left - right, "$mul": lambda: left * right,
                     "$neg": lambda: -left}[kind]()
        return to_bits(value, width)


def register_bits(module):
    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        offset = net.get("offset", 0)
        upto = net.get("upto", 0)
        width = len(net["bits"])
        for position, bit in enumerate(net["bits"]):
            if isinstance(bit, str):
                continue
            index = offset + (width - 1 - position if upto else position)
            names.setdefault(bit, []).append((name, index, width))
    return names


def reset_values(json_path, pins):
    with open(json_path) as handle:
        module = json.load(handle)["modules"]["tnr"]
    cone = ResetCone(module, pins)
    names = register_bits(module)

    # netlist flop name of a bit: name[index]_reg for a vector, name_reg for a single bit
    registers = {}
    reset_bits = []
    for cell in module["cells"].values():
        if cell["type"] not in FLOPS:
            continue
        connections = cell["connections"]
        if cell["type"] == "$dff":
            values = [cone.bit(bit) for bit in connections["D"]]
        else:
            control = connections.get("ARST") or connections.get("ALOAD")
            polarity = parameter(cell, "ARST_POLARITY" if cell["type"] == "$adff" else "ALOAD_POLARITY", 1)
            asserted = cone.bit(control[0])
            if asserted is None:
                values = [None] * len(connections["Q"])
            elif asserted == polarity:
                if cell["type"] == "$adff":
                    values = extend(to_bits(parameter(cell, "ARST_VALUE"), len(connections["Q"])),
                                    len(connections["Q"]), False)
                else:
                    values = [cone.bit(bit) for bit in connections["AD"]]
            else:
                values = [cone.bit(bit) for bit in connections["D"]]
        for bit, value in zip(connections["Q"], values):
            keys = [f"{name}[{index}]_reg" if width > 1 else f"{name}_reg" for name, index, width in names.get(bit, [])]
            for key in keys:
                registers[key] = value
            if value is not None:
                reset_bits.append(keys)

    # memories have no reset, and their flops are named after the word and the bit
    memories = set(module.get("memories", {}))
    return registers, memories, reset_bits


MEMORY_FLOP = re.compile(r"^(.*)\[\d+\]\[\d+\]_reg$")


# reset value of a netlist flop, None without reset, KeyError when the RTL has no such register
def classify(flop, registers, memories):
    if flop in registers:
        return registers[flop]
    match = MEMORY_FLOP.match(flop)
    if match and match.group(1) in memories:
        return None
    raise KeyError(flop)
