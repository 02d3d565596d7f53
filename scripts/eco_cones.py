"""Find the registers, macro pins and outputs whose logic an ECO changed, and write their fan-in cones.

Both netlists are the top's synthesized netlists: the release's and the one synthesized from the
patched RTL with the same settings. Each endpoint (a flop's or a macro's input pin, or an output
port) has the same name in both, the flops' names without the suffix that synthesis gives their
kind of register. Its function of the leaves (flop outputs, macro outputs, input ports, constants)
is simulated in both netlists over random words, the same word for a leaf of the same name. An
endpoint whose words differ is changed, and its cone in the patched netlist, down to the leaves,
is written out for the ECO stage. An equal simulation is no proof: sign-off's equivalence check
compares the ECO's netlist with the patched one register by register.

Usage: eco_cones.py RELEASE.v PATCHED.v PATCH.tcl COUNT.json LIBERTY...

The output PATCH.tcl sets eco_cells, eco_endpoints and eco_dead for the ECO stage; COUNT.json
holds the counts made before the stage runs. The script fails on an endpoint that only one netlist
has, a flop of the patched cones that the release lacks, a net with no driver or two, a pin
without a direction and a function that it can't parse.
"""

import gzip
import json
import os
import random
import re
import subprocess
import sys
import tempfile

WORD_BITS = 65536
# Each round draws a leaf's bits with its own chance of a 1, so that conditions that need many
# inputs high, or many low, come up too
ONE_CHANCES = (1 / 2, 3 / 4, 1 / 4, 7 / 8, 1 / 8, 15 / 16, 1 / 16)
ROUNDS = len(ONE_CHANCES)


def read_liberty(paths):
    """Cell name -> {"outputs": {pin: function}, "inputs": [pins], "sequential": bool}."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth:
                brace = re.compile(r"[{}]").search(text, position)
                depth += 1 if brace.group() == "{" else -1
                position = brace.end()
            body = text[start:position]
            entry = {"outputs": {}, "inputs": [], "sequential": False}
            if re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b\s*[(:]", body):
                entry["sequential"] = True
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                pin_name = pin.group(1)
                pin_body = body[pin.end():pin.end() + 4000]
                pin_body = pin_body[:_group_end(pin_body)]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if direction and direction.group(1) == "output":
                    entry["outputs"][pin_name] = function.group(1) if function else None
                elif direction:
                    entry["inputs"].append(pin_name)
            # A macro's outputs have no function, and it stands as a leaf and an endpoint as a flop does
            if (not entry["outputs"] or any(function is None for function in entry["outputs"].values())
                    or re.search(r"\n\s*bus\s*\(", body)):
                entry["sequential"] = True
            cells[name] = entry
    return cells


def _group_end(text):
    depth = 1
    for index, char in enumerate(text):
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return index
    return len(text)


def compile_function(text):
    """A Liberty function as a Python function of (values by pin, mask)."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_and():
        terms = [parse_not()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")", "'")):
            if peek() in ("*", "&"):
                take()
            terms.append(parse_not())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def parse_not():
        if peek() == "!":
            take()
            return "(" + parse_not() + " ^ mask)"
        term = parse_atom()
        while peek() == "'":
            take()
            term = "(" + term + " ^ mask)"
        return term

    def parse_atom():
        token = take()
        if token == "(":
            inner = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced function: {text}")
            return inner
        if token == "0":
            return "0"
        if token == "1":
            return "mask"
        return f"v[{token!r}]"

    expression = parse_or()
    if position != len(tokens):
        raise ValueError(f"unparsed function: {text}")
    return eval(f"lambda v, mask: {expression}")


def read_netlist(path, liberty_paths, work):
    """The top module of a structural netlist, by Yosys's JSON."""
    output = os.path.join(work, os.path.basename(path) + ".json")
    script = "".join(f"read_liberty -lib {lib}\n" for lib in liberty_paths)
    script += f"read_verilog {path}\nwrite_json {output}\n"
    script_path = os.path.join(work, os.path.basename(path) + ".ys")
    with open(script_path, "w") as file:
        file.write(script)
    subprocess.run(["yosys", "-q", "-s", script_path], check=True)
    with open(output) as file:
        modules = json.load(file)["modules"]
    return modules


def register_name(instance):
    """A flop's name without the suffix that synthesis gives its kind of register."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


class Netlist:
    def __init__(self, modules, top, library):
        self.module = modules[top]
        self.library = library
        self.driver = {}
        self.sinks = {}
        self.endpoints = {}
        self.leaves = {}
        self.cells = self.module["cells"]
        self.flop_names = {}
        for port, data in self.module["ports"].items():
            for index, bit in enumerate(data["bits"]):
                key = ("port", port, index if len(data["bits"]) > 1 else None)
                if data["direction"] == "input":
                    self.driver[bit] = ("leaf", key)
                else:
                    self.endpoints[key] = bit
        for name, cell in self.cells.items():
            kind = cell["type"]
            entry = library.get(kind)
            combinational = entry is not None and not entry["sequential"]
            if entry is not None and entry["sequential"]:
                owner = ("reg", register_name(name))
                self.flop_names[register_name(name)] = name
            else:
                owner = ("inst", name)
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                direction = directions.get(pin)
                if direction is None and entry is not None:
                    direction = "output" if pin in entry["outputs"] else "input"
                if direction is None:
                    raise SystemExit(f"no direction for {kind}/{pin} on {name}")
                for index, bit in enumerate(bits):
                    key = owner + (pin, index if len(bits) > 1 else None)
                    if direction == "output":
                        if bit in ("0", "1", "x", "z"):
                            continue
                        if bit in self.driver:
                            raise SystemExit(f"net bit {bit} has two drivers: {name}/{pin}")
                        self.driver[bit] = ("cell", name, pin) if combinational else ("leaf", key)
                    else:
                        self.sinks.setdefault(bit, []).append((name, pin))
                        if not combinational:
                            self.endpoints[key] = bit
        self.memo = {}

    def value(self, bit, words):
        """The simulated word of a net bit, with each leaf's word from words."""
        stack = [bit]
        mask = words["mask"]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            if current in ("0", "x", "z"):
                self.memo[current] = 0
                stack.pop()
                continue
            if current == "1":
                self.memo[current] = mask
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                raise SystemExit(f"net bit {current} has no driver")
            if source[0] == "leaf":
                self.memo[current] = words["leaf"](source[1])
                stack.pop()
                continue
            _, name, pin = source
            cell = self.cells[name]
            missing = [b for p, bits in cell["connections"].items()
                       if p in self.library[cell["type"]]["inputs"] for b in bits if b not in self.memo
                       and b not in ("0", "1", "x", "z")]
            if missing:
                stack.extend(missing)
                continue
            values = {}
            for p, bits in cell["connections"].items():
                if p in self.library[cell["type"]]["inputs"]:
                    b = bits[0]
                    values[p] = self.memo[b] if b in self.memo else (mask if b == "1" else 0)
            function = self.library[cell["type"]]["compiled"][pin]
            self.memo[current] = function(values, mask) & mask
            stack.pop()
        return self.memo[bit]

    def cone(self, bit, cells):
        """Add the combinational cells of a net bit's fan-in cone to cells."""
        stack = [bit]
        while stack:
            current = stack.pop()
            source = self.driver.get(current)
            if source is None or source[0] == "leaf" or source[1] in cells:
                continue
            cells.add(source[1])
            cell = self.cells[source[1]]
            for p, bits in cell["connections"].items():
                if p in self.library[cell["type"]]["inputs"]:
                    stack.extend(b for b in bits if b not in ("0", "1", "x", "z"))


def tcl_list(items):
    return "{" + " ".join(items) + "}"


def tcl_word(text):
    if re.fullmatch(r"[\w.\[\]$/:-]+", text) and "[" not in text and "$" not in text:
        return text
    return "{" + text + "}"


def main():
    if len(sys.argv) < 6:
        raise SystemExit(__doc__)
    release_path, patched_path, patch_path, count_path = sys.argv[1:5]
    liberty_paths = sys.argv[5:]

    library = read_liberty(liberty_paths)
    for name, entry in library.items():
        if entry["sequential"]:
            continue
        entry["compiled"] = {pin: compile_function(function) for pin, function in entry["outputs"].items()}

    with tempfile.TemporaryDirectory() as work:
        release = Netlist(read_netlist(release_path, liberty_paths, work), "squilla_wbx", library)
        patched = Netlist(read_netlist(patched_path, liberty_paths, work), "squilla_wbx", library)

    only_release = sorted(set(release.endpoints) - set(patched.endpoints), key=str)
    only_patched = sorted(set(patched.endpoints) - set(release.endpoints), key=str)
    if only_release or only_patched:
        raise SystemExit(f"endpoints in one netlist only: release {only_release[:10]}, patched {only_patched[:10]}")

    # SIMULATION
    changed = set()
    differences = {}
    for round_number in range(ROUNDS):
        mask = (1 << WORD_BITS) - 1
        cache = {}

        def leaf(key):
            if key not in cache:
                draw = random.Random(f"{round_number}:{key}")
                chance = ONE_CHANCES[round_number]
                # A word with a given chance of 1s, from fair words by AND and OR
                steps = {1 / 2: "", 3 / 4: "o", 1 / 4: "a", 7 / 8: "oo", 1 / 8: "aa", 15 / 16: "ooo",
                         1 / 16: "aaa"}[chance]
                word = draw.getrandbits(WORD_BITS)
                for step in steps:
                    other = draw.getrandbits(WORD_BITS)
                    word = word | other if step == "o" else word & other
                cache[key] = word
            return cache[key]

        words = {"mask": mask, "leaf": leaf}
        release.memo = {}
        patched.memo = {}
        for key in release.endpoints:
            difference = release.value(release.endpoints[key], words) ^ patched.value(patched.endpoints[key], words)
            if difference:
                changed.add(key)
                differences[key] = differences.get(key, 0) + bin(difference).count("1")
    changed = sorted(changed, key=str)

    # CONES
    new_cells = set()
    for key in changed:
        patched.cone(patched.endpoints[key], new_cells)
    old_cells = set()
    for key in changed:
        release.cone(release.endpoints[key], old_cells)
    kept = set()
    for key in release.endpoints:
        if key not in changed:
            release.cone(release.endpoints[key], kept)
    dead = sorted(old_cells - kept)

    def reference(netlist, bit):
        """A net bit of the patched netlist as the ECO stage finds it in the database."""
        if bit in ("0", "1"):
            return tcl_list(["const", bit])
        source = netlist.driver.get(bit)
        if source is None:
            raise SystemExit(f"net bit {bit} has no driver")
        if source[0] == "cell":
            return tcl_list(["new", f"eco1_net_{bit}"])
        key = source[1]
        if key[0] == "reg":
            instance = release.flop_names.get(key[1])
            if instance is None:
                raise SystemExit(f"flop {key[1]} is not in the release netlist")
            return tcl_list(["pin", tcl_word(instance), key[2]])
        if key[0] == "port":
            return tcl_list(["port", tcl_word(key[1] if key[2] is None else f"{key[1]}[{key[2]}]")])
        return tcl_list(["pin", tcl_word(key[1]), tcl_word(key[2] if key[3] is None else f"{key[2]}[{key[3]}]")])

    def endpoint_reference(key):
        if key[0] == "port":
            return tcl_list(["port", tcl_word(key[1] if key[2] is None else f"{key[1]}[{key[2]}]")])
        instance = release.flop_names[key[1]] if key[0] == "reg" else key[1]
        return tcl_list(["pin", tcl_word(instance), tcl_word(key[2] if key[3] is None else f"{key[2]}[{key[3]}]")])

    lines = [
        "# Generated by scripts/eco_cones.py from the release's and the patched synthesized netlists:",
        "# the cells of the changed endpoints' cones in the patched netlist, the endpoints with the",
        "# nets that now drive them, and the release netlist's cells that drive nothing else.",
        "set eco_cells {",
    ]
    for name in sorted(new_cells):
        cell = patched.cells[name]
        pins = []
        for pin, bits in sorted(cell["connections"].items()):
            if pin in library[cell["type"]]["outputs"]:
                pins.append(tcl_list([pin, tcl_list(["new", f"eco1_net_{bits[0]}"])]))
            else:
                pins.append(tcl_list([pin, reference(patched, bits[0])]))
        lines.append("  " + tcl_list([tcl_word("eco1" + name if name.startswith("_") else "eco1_" + name),
                                      cell["type"], tcl_list(pins)]))
    lines.append("}")
    lines.append("set eco_endpoints {")
    for key in changed:
        lines.append("  " + tcl_list([endpoint_reference(key), reference(patched, patched.endpoints[key])]))
    lines.append("}")
    lines.append("set eco_dead {")
    for name in dead:
        lines.append("  " + tcl_word(name))
    lines.append("}")
    with open(patch_path, "w") as file:
        file.write("\n".join(lines) + "\n")

    def describe(key):
        if key[0] == "port":
            return key[1] if key[2] is None else f"{key[1]}[{key[2]}]"
        pin = key[2] if key[3] is None else f"{key[2]}[{key[3]}]"
        return f"{key[1]}/{pin}"

    # Nets that the stage creates, and release nets whose pins it changes: the leaves that the new
    # cells read and the nets that drove the changed endpoints
    new_nets = set()
    leaf_nets = set()
    for name in new_cells:
        for pin, bits in patched.cells[name]["connections"].items():
            for bit in bits:
                source = patched.driver.get(bit)
                if source is None or bit in ("0", "1", "x", "z"):
                    continue
                if source[0] == "cell":
                    new_nets.add(bit)
                else:
                    leaf_nets.add(source[1])
    for key in changed:
        leaf_nets.add(("endpoint",) + key)

    count = {
        "endpoints_compared": len(release.endpoints),
        "endpoints_changed": len(changed),
        "changed": [describe(key) for key in changed],
        "cone_cells_added": len(new_cells),
        "release_cells_dead": len(dead),
        "nets_new": len(new_nets),
        "release_nets_reconnected": len(leaf_nets),
        "words": ROUNDS * WORD_BITS,
        "fewest_differing_words": min(differences.values()) if differences else None,
    }
    with open(count_path, "w") as file:
        json.dump(count, file, indent=2)
        file.write("\n")
    print(f"eco cones: {len(changed)} of {len(release.endpoints)} endpoints changed, "
          f"{len(new_cells)} cells to add, {len(dead)} release cells left driving nothing")


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    main()
