import fnmatch
import re

BUFFER = re.compile(r"^(BUFx|HB\dx)")
INVERTER = re.compile(r"^(INVx|CKINVDCx)")
CLOCK_GATE = re.compile(r"^ICGx")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")


class TraceError(Exception):
    pass


class Level:

    def __init__(self, module, directions, blocks):
        self.module = module
        self.blocks = blocks
        self.parent = {}
        for left, right in module.assigns:
            self.join(left, right)

        self.driver = {}
        self.instances = {}
        for name, kind in module.ports.items():
            if kind == "input":
                for bit in module.bits_of(name):
                    self.driver[self.find(bit)] = ("port", bit)
        for instance in module.instances:
            self.instances[instance.name] = instance
            if instance.cell in blocks:
                pins = blocks[instance.cell].pin_map(instance)
                kinds = blocks[instance.cell].module.ports
            elif instance.cell in directions:
                pins = {pin: bits[0] for pin, bits in instance.pins.items() if len(bits) == 1}
                pins.update({f"{pin}[{len(bits) - 1 - i}]": bit
                             for pin, bits in instance.pins.items() if len(bits) > 1
                             for i, bit in enumerate(bits)})
                kinds = directions[instance.cell]
            else:
                raise TraceError(f"no model for cell {instance.cell} ({instance.name})")
            instance.bits = {pin: self.find(net) for pin, net in pins.items()}
            for pin, net in instance.bits.items():
                if kinds.get(pin.split("[")[0]) == "output":
                    self.driver[net] = (instance.name, pin)

        self.clock_memo = {}
        self.chains = {}
        self.errors = []

    def find(self, net):
        root = net
        while root in self.parent:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    def pin_map(self, instance):
        pins = {}
        for pin, bits in instance.pins.items():
            names = self.module.bits_of(pin)
            if len(names) != len(bits):
                raise TraceError(f"{instance.name}.{pin} has {len(bits)} bits, port has {len(names)}")
            pins.update(zip(names, bits))
        return pins

    def scan_flops(self):
        return [instance for instance in self.module.instances if "SI" in instance.bits]

    def back(self, net, allow_inverter=True):
        # driver seen through buffers, and the inverters passed
        inversions = 0
        seen = set()
        while True:
            if net in seen:
                raise TraceError(f"loop through net {net}")
            seen.add(net)
            source = self.driver.get(net)
            if source is None:
                if net.startswith("1'b"):
                    return ("constant", net), inversions
                raise TraceError(f"net {net} has no driver")
            name, pin = source
            if name == "port":
                return source, inversions
            instance = self.instances[name]
            if BUFFER.match(instance.cell):
                net = instance.bits["A"]
            elif INVERTER.match(instance.cell) and allow_inverter:
                inversions += 1
                net = instance.bits["A"]
            else:
                return source, inversions

    def clock_of(self, net):
        # clock port through the tree and clock gates, with ~ when inverted
        path = []
        inversions = 0
        while net not in self.clock_memo:
            path.append((net, inversions))
            source, passed = self.back(net)
            inversions += passed
            name, pin = source
            tail = 0
            if name == "port":
                port = pin
                break
            if name == "constant":
                port = f"tied {pin}"
                break
            instance = self.instances[name]
            if CLOCK_GATE.match(instance.cell) and pin == "GCLK":
                net = instance.bits["CLK"]
            else:
                port = f"{instance.cell} {name}"
                break
        else:
            port, tail = self.clock_memo[net]
        total = inversions + tail
        for item, before in path:
            self.clock_memo[item] = (port, (total - before) % 2)
        return f"~{port}" if total % 2 else port

    def enable_reaches(self, net):
        if net is None:
            return False
        try:
            source, inversions = self.back(net)
        except TraceError:
            return False
        return source == ("port", "scan_en") and inversions % 2 == 0

    def trace(self, index):
        net = self.find(f"scan_out[{index}]")
        stages = []
        inversions = 0
        seen = set()
        while True:
            source, passed = self.back(net)
            inversions += passed
            name, pin = source
            if name == "port":
                if pin != f"scan_in[{index}]":
                    raise TraceError(f"chain {index} starts at {pin}")
                break
            if name == "constant":
                raise TraceError(f"chain {index} starts at a constant {pin}")
            if name in seen:
                raise TraceError(f"chain {index} loops at {name}")
            seen.add(name)
            instance = self.instances[name]
            if "SI" in instance.bits and pin == "QN":
                stages.append(("flop", name))
                inversions += 1
                net = instance.bits["SI"]
            elif instance.cell in self.blocks and pin.startswith("scan_out["):
                inner = pin[len("scan_out["):-1]
                stages.append(("block", name, int(inner)))
                net = instance.bits[f"scan_in[{inner}]"]
            else:
                raise TraceError(f"chain {index} passes {instance.cell} {name} pin {pin}")
        stages.reverse()
        return stages, inversions

    def analyse(self, count, not_last=()):
        width = len(self.module.bits_of("scan_out")) if "scan_out" in self.module.ports else 0
        if width != count:
            self.errors.append(f"{self.module.name} has {width} scan outputs, {count} expected")

        on_chain = {}
        used_blocks = {}
        for index in range(count):
            chain = {"index": index, "length": 0, "parity": 0, "clock": None, "error": None,
                     "flops": 0, "blocks": []}
            self.chains[index] = chain
            try:
                stages, inversions = self.trace(index)
            except TraceError as error:
                chain["error"] = str(error)
                self.errors.append(str(error))
                continue

            last = stages[-1] if stages else None
            if last and last[0] == "flop" and any(fnmatch.fnmatchcase(last[1], pattern) for pattern in not_last):
                self.errors.append(f"chain {index} ends on {last[1]}, a synchronizer's first stage")

            clocks = set()
            parity = inversions
            for stage in stages:
                if stage[0] == "flop":
                    chain["flops"] += 1
                    chain["length"] += 1
                    on_chain.setdefault(stage[1], []).append(index)
                    clocks.add(self.clock_of(self.instances[stage[1]].bits["CLK"]))
                else:
                    _, name, inner = stage
                    instance = self.instances[name]
                    block = self.blocks[instance.cell]
                    inner_chain = block.chains.get(inner)
                    if inner_chain is None or inner_chain["error"]:
                        chain["error"] = f"chain {index} passes broken chain {inner} of {name}"
                        self.errors.append(chain["error"])
                        break
                    chain["length"] += inner_chain["length"]
                    parity += inner_chain["parity"]
                    chain["blocks"].append(f"{name}:{inner}")
                    used_blocks.setdefault((name, inner), []).append(index)
                    inner_clock = inner_chain["clock"]
                    outer_clock = self.clock_of(instance.bits[inner_clock.lstrip("~")])
                    if inner_clock.startswith("~"):
                        outer_clock = outer_clock[1:] if outer_clock.startswith("~") else f"~{outer_clock}"
                    clocks.add(outer_clock)
                    expected = self.block_chain_number(name, inner)
                    if expected is not None and expected != index:
                        self.errors.append(f"chain {inner} of {name} is on scan chain {index}, {expected} expected")
            chain["parity"] = parity % 2
            if len(clocks) == 1:
                chain["clock"] = clocks.pop()
                if chain["clock"].startswith("~"):
                    chain["error"] = f"chain {index} shifts on the falling edge of {chain['clock'][1:]}"
                    self.errors.append(chain["error"])
            elif clocks:
                chain["error"] = f"chain {index} mixes clocks {' '.join(sorted(clocks))}"
                self.errors.append(chain["error"])
            if chain["length"] == 0 and not chain["error"]:
                chain["error"] = f"chain {index} holds no flip-flop"
                self.errors.append(chain["error"])

        # coverage and enables
        flops = self.scan_flops()
        missing = [flop.name for flop in flops if flop.name not in on_chain]
        if missing:
            self.errors.append(f"{len(missing)} scan flip-flops on no chain, first {missing[0]}")
        doubled = [name for name, chains in on_chain.items() if len(chains) > 1]
        if doubled:
            self.errors.append(f"{doubled[0]} is on chains {on_chain[doubled[0]]}")
        plain = [instance for instance in self.module.instances
                 if SEQUENTIAL.match(instance.cell) and "SI" not in instance.bits]
        if plain:
            self.errors.append(f"{len(plain)} flip-flops without scan, first {plain[0].name}")
        unreached = []
        for instance in self.module.instances:
            if "SI" in instance.bits or CLOCK_GATE.match(instance.cell):
                pin = "SE"
            elif instance.cell in self.blocks:
                pin = "scan_en"
            else:
                continue
            if not self.enable_reaches(instance.bits.get(pin)):
                unreached.append(f"{instance.name}/{pin}")
        if unreached:
            self.errors.append(f"{len(unreached)} scan enables not driven by scan_en, first {unreached[0]}")
        for instance in self.module.instances:
            if instance.cell in self.blocks:
                block = self.blocks[instance.cell]
                for inner in block.chains:
                    if (instance.name, inner) not in used_blocks:
                        self.errors.append(f"chain {inner} of {instance.name} is on no scan chain")
        self.flop_count = len(flops)

    @staticmethod
    def block_chain_number(name, inner):
        match = re.fullmatch(r"u_link(\d+)", name)
        return 4 * int(match.group(1)) + inner if match else None
