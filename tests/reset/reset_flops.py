import json
import sys

GATE_CELL = "ICGx1_ASAP7_75t_L"
RESET_NETS = {"core_rst": 1, "cfg_rst": 1, "core_rst_n": 0, "cfg_rst_n": 0}


# value of a net with both domain resets asserted and every other signal unknown
class Cone:

    def __init__(self, module):
        self.driver = {}
        for cell in module["cells"].values():
            for port, direction in cell["port_directions"].items():
                if direction != "output":
                    continue
                for position, bit in enumerate(cell["connections"][port]):
                    self.driver[bit] = (cell, position)
        self.known = {"0": 0, "1": 1}
        for name, level in RESET_NETS.items():
            for bit in module["netnames"][name]["bits"]:
                self.known[bit] = level

    def value(self, bit, depth=0):
        if bit in self.known:
            return self.known[bit]
        if depth > 400 or bit not in self.driver:
            return None
        cell, position = self.driver[bit]
        result = self.evaluate(cell, position, depth + 1)
        self.known[bit] = result
        return result

    def bits(self, cell, port, depth):
        return [self.value(bit, depth) for bit in cell["connections"].get(port, [])]

    def evaluate(self, cell, position, depth):
        kind = cell["type"]
        if kind in ("$not", "$logic_not"):
            source = self.bits(cell, "A", depth)
            if kind == "$not":
                source = [source[position]] if position < len(source) else [0]
            else:
                source = [any_of(source)]
            return None if source[0] is None else 1 - source[0]
        if kind in ("$and", "$or"):
            left = pad(self.bits(cell, "A", depth), position)
            right = pad(self.bits(cell, "B", depth), position)
            return all_of([left, right]) if kind == "$and" else any_of([left, right])
        if kind in ("$logic_and", "$logic_or"):
            left = any_of(self.bits(cell, "A", depth))
            right = any_of(self.bits(cell, "B", depth))
            return all_of([left, right]) if kind == "$logic_and" else any_of([left, right])
        if kind in ("$reduce_or", "$reduce_bool"):
            return any_of(self.bits(cell, "A", depth))
        if kind == "$reduce_and":
            return all_of(self.bits(cell, "A", depth))
        if kind == "$mux":
            select = self.value(cell["connections"]["S"][0], depth)
            if select is None:
                left = self.value(cell["connections"]["A"][position], depth)
                right = self.value(cell["connections"]["B"][position], depth)
                return left if left == right else None
            return self.value(cell["connections"]["B" if select else "A"][position], depth)
        return None


def pad(values, position):
    return values[position] if position < len(values) else 0


def any_of(values):
    if 1 in values:
        return 1
    return None if None in values else 0


def all_of(values):
    if 0 in values:
        return 0
    return None if None in values else 1


def escaped(name):
    return "\\" + name + " "


def main():
    sys.setrecursionlimit(20000)
    netlist_path, include_path = sys.argv[1], sys.argv[2]
    with open(netlist_path) as handle:
        module = json.load(handle)["modules"]["tnr"]

    # owner name and index of every bit, register names first
    bit_names = {}
    whole = {}
    for name, net in sorted(module["netnames"].items(), key=lambda item: (not item[0].endswith("_q"), item[0])):
        if net["hide_name"]:
            continue
        offset = net.get("offset", 0)
        upto = net.get("upto", 0)
        width = len(net["bits"])
        whole[name] = (offset, offset + width - 1)
        for position, bit in enumerate(net["bits"]):
            index = offset + (width - 1 - position if upto else position)
            bit_names.setdefault(bit, (name, index))

    # a flop bit is checked when the asserted resets set its next value whatever the inputs and the
    # rest of the state
    cone = Cone(module)
    checked = {}
    cleared = 0
    other = 0
    reset_clocks = set()
    for cell in module["cells"].values():
        connections = cell["connections"]
        if cell["type"] == "$dff":
            next_values = [cone.value(bit) for bit in connections["D"]]
        elif cell["type"] in ("$adff", "$aldff"):
            control = connections.get("ARST") or connections.get("ALOAD")
            polarity = int(str(cell["parameters"].get("ARST_POLARITY", cell["parameters"].get("ALOAD_POLARITY", "1"))), 2)
            asserted = cone.value(control[0]) == polarity
            if cell["type"] == "$aldff":
                next_values = [cone.value(bit) if asserted else None for bit in connections["AD"]]
            else:
                next_values = [0 if asserted else None] * len(connections["Q"])
        else:
            continue
        for bit, next_value in zip(connections["Q"], next_values):
            if next_value is None:
                other += 1
                continue
            cleared += 1
            reset_clocks.add(connections["CLK"][0])
            name, index = bit_names[bit]
            checked.setdefault(name, set()).add(index)

    with open(include_path, "w") as handle:
        handle.write("// generated by tests/reset/reset_flops.py from Yosys's reading of the RTL\n")
        handle.write(f"localparam int RESET_FLOP_BITS = {cleared};\n")
        handle.write("task automatic check_reset_flops(inout int failures);\n")
        for name in sorted(checked):
            indices = sorted(checked[name])
            start = indices[0]
            for position, index in enumerate(indices):
                if position + 1 < len(indices) and indices[position + 1] == index + 1:
                    continue
                if (start, index) == whole[name]:
                    select = ""
                elif index != start:
                    select = f"[{index}:{start}]"
                else:
                    select = f"[{index}]"
                handle.write(f"  if ($isunknown(dut.{escaped(name)}{select})) begin\n")
                handle.write(f"    report_unknown(\"{name}{select}\", failures);\n")
                handle.write("  end\n")
                if position + 1 < len(indices):
                    start = indices[position + 1]
        handle.write("endtask\n")

        # the clock of every gated group with a flop set by reset; groups of data without reset may
        # see unknown edges before their enables settle
        gates = sorted(name for name, cell in module["cells"].items()
                       if cell["type"] == GATE_CELL and cell["connections"]["GCLK"][0] in reset_clocks)
        handle.write(f"localparam int GATE_COUNT = {len(gates)};\n")
        handle.write(f"wire [{len(gates) - 1}:0] gated_clocks = {{\n")
        handle.write(",\n".join(f"  dut.{escaped(name)}.GCLK" for name in gates))
        handle.write("\n};\n")
        handle.write("task automatic check_gated_clocks(inout int failures);\n")
        for name in gates:
            handle.write(f"  if ($isunknown(dut.{escaped(name)}.GCLK)) begin\n")
            handle.write(f"    report_unknown(\"{name}.GCLK\", failures);\n")
            handle.write("  end\n")
        handle.write("endtask\n")
    print(f"{cleared} flop bits set by reset in {len(checked)} registers, {other} other flop bits, "
          f"{len(gates)} clock gates of groups with a reset")
    if cleared == 0 or not gates:
        sys.exit("no flop set by reset or no clock gate found")


main()
