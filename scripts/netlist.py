import re

CELL = re.compile(r"^([A-Za-z0-9]+?)x[0-9p]+[A-Za-z]*_ASAP7_75t_(R|L|SL)$")
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}

STATEMENT_KINDS = ("input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text.replace(" ", "")


def bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        parts = [part for part in expression[1:-1].split(",")]
        return [net_name(part) for part in parts]
    return [net_name(expression)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}       # bit name: direction
        self.widths = {}      # port name: (msb, lsb)
        self.aliases = {}     # assigned net: source net
        self.instances = {}   # name: (cell, {pin bit: net})
        self.drivers = {}     # net: (instance, pin bit)
        self.loads = {}       # net: [(instance, pin bit)]

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net


def split_modules(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        yield match.group(1), match.group(3)


def parse(paths):
    modules = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for name, body in split_modules(text):
            modules[name] = parse_body(name, body)
    link(modules)
    return modules


def parse_body(name, body):
    module = Module(name)
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "inout"):
            declaration = re.match(r"(\w+)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
            direction, msb, lsb, names = declaration.groups()
            for port in names.split(","):
                port = net_name(port)
                if msb is None:
                    module.ports[port] = direction
                else:
                    module.widths[port] = (int(msb), int(lsb))
                    low, high = sorted((int(msb), int(lsb)))
                    for index in range(low, high + 1):
                        module.ports[f"{port}[{index}]"] = direction
        elif keyword == "assign":
            target, source = statement[len("assign"):].split("=", 1)
            module.aliases[net_name(target)] = net_name(source)
        elif keyword in STATEMENT_KINDS:
            continue
        else:
            instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not instance:
                raise ValueError(f"{name}: cannot read the statement '{statement[:80]}'")
            cell, instance_name, connections = instance.groups()
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections):
                if not expression.strip():
                    continue
                nets = bits(expression)
                if len(nets) == 1 and not expression.strip().startswith("{"):
                    pins[pin] = nets[0]
                else:
                    for position, net in enumerate(nets):
                        pins[f"{pin}[{len(nets) - 1 - position}]"] = net
            module.instances[net_name(instance_name)] = (cell, pins)
    return module


def link(modules):
    for module in modules.values():
        for instance, (cell, pins) in module.instances.items():
            child = modules.get(cell)
            for pin, net in pins.items():
                net = module.resolve(net)
                if child is not None:
                    output = child.ports.get(pin) == "output"
                else:
                    output = pin in CELL_OUTPUTS
                if output:
                    module.drivers[net] = (instance, pin)
                else:
                    module.loads.setdefault(net, []).append((instance, pin))


def top_module(modules, name=None):
    if name:
        return modules[name]
    instantiated = {cell for module in modules.values() for cell, _ in module.instances.values()}
    tops = [module for module in modules.values() if module.name not in instantiated]
    if len(tops) != 1:
        raise ValueError(f"no single top among {sorted(modules)}")
    return tops[0]


def family(cell):
    match = CELL.match(cell)
    return match.groups() if match else (None, None)
