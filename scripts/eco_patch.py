#!/usr/bin/env python3
# =============================================================================
# eco_patch.py : functional patch from a routed netlist to a new one
# =============================================================================

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.clocks = set()
        self.sequential = False
        self.state = None
        self.state_inverted = None
        self.buses = {}
        self.area = 0.0


def groups(text, kind):
    """Yield (name, inside) for every group of a kind, at any depth."""
    for match in re.finditer(r'\b' + kind + r'\s*\(\s*"?([^")]*?)"?\s*\)\s*\{', text):
        depth, position = 1, match.end()
        while depth:
            closing = text.find('}', position)
            opening = text.find('{', position, closing)
            if opening != -1:
                depth += 1
                position = opening + 1
            else:
                depth -= 1
                position = closing + 1
        yield match.group(1).strip(), text[match.end():position - 1]


def own_attributes(inside):
    """A group's text without the groups nested in it."""
    previous = None
    while previous != inside:
        previous = inside
        inside = re.sub(r'\{[^{}]*\}', '', inside)
    return inside


def read_liberty(path, cells):
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt') as stream:
        text = stream.read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = re.sub(r'\\\n', '', text)
    for name, body in groups(text, 'cell'):
        if name in cells:
            continue
        cell = Cell(name)
        attributes = own_attributes(body)
        area = re.search(r'\barea\s*:\s*([\d.]+)', attributes)
        cell.area = float(area.group(1)) if area else 0.0
        if re.search(r'\b(ff|latch|statetable)\s*\(', body) or 'clock_gating_integrated_cell' in attributes:
            cell.sequential = True
            state = re.search(r'\b(?:ff|latch)\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)', body)
            if state:
                cell.state, cell.state_inverted = state.group(1), state.group(2)
        for kind in ('bus', 'pin'):
            for pin_name, inside in groups(body, kind):
                if '[' in pin_name:
                    continue
                if kind == 'pin' and any(pin_name in names for names in [cell.buses]):
                    continue
                own = own_attributes(inside)
                direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?', own)
                if not direction:
                    continue
                if kind == 'bus':
                    cell.buses[pin_name] = True
                if direction.group(1) == 'input':
                    cell.inputs.append(pin_name)
                    if re.search(r'\bclock\s*:\s*"?true"?', own):
                        cell.clocks.add(pin_name)
                elif direction.group(1) in ('output', 'inout'):
                    function = re.search(r'\bfunction\s*:\s*"([^"]*)"', own)
                    cell.outputs[pin_name] = function.group(1) if function else None
        cells[name] = cell


# Boolean functions of Liberty, as Python expressions over signature ints

def compile_function(text, inputs):
    tokens = [token for token in re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*&|+^]", text)]
    # implicit AND between adjacent operands
    joined = []
    for token in tokens:
        if joined and (token[0].isalnum() or token in '(!') and (joined[-1][0].isalnum() or joined[-1] in ")'"):
            joined.append('*')
        joined.append(token)
    position = 0

    def peek():
        return joined[position] if position < len(joined) else None

    def take():
        nonlocal position
        position += 1
        return joined[position - 1]

    def expression():
        left = term()
        while peek() in ('+', '|'):
            take()
            left = f'({left} | {term()})'
        return left

    def term():
        left = xor()
        while peek() in ('*', '&'):
            take()
            left = f'({left} & {xor()})'
        return left

    def xor():
        left = factor()
        while peek() == '^':
            take()
            left = f'({left} ^ {factor()})'
        return left

    def factor():
        token = take()
        if token == '!':
            value = f'(~{factor()} & MASK)'
        elif token == '(':
            value = expression()
            if take() != ')':
                raise ValueError(f'unbalanced function {text}')
        elif token == '0':
            value = '0'
        elif token == '1':
            value = 'MASK'
        elif token in inputs:
            value = f'v[{inputs.index(token)}]'
        else:
            raise ValueError(f'unknown operand {token} in {text}')
        while peek() == "'":
            take()
            value = f'(~{value} & MASK)'
        return value

    source = expression()
    if position != len(joined):
        raise ValueError(f'unparsed function {text}')
    return source


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------


def database_name(token):
    """Name as the layout database keeps it: an escaped identifier's brackets
    are escaped again, a bit select of a vector stays as written."""
    if token.startswith('\\'):
        return token[1:].replace('[', '\\[').replace(']', '\\]')
    return token


class Netlist:
    def __init__(self, path, cells):
        self.instances = {}
        self.ports = {}
        self.vectors = {}
        self.alias = {}
        self.read(path, cells)

    def bits(self, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith('{'):
            result = []
            for part in split_top(expression[1:-1]):
                result.extend(self.bits(part))
            return result
        constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxzXZ_]+)", expression)
        if constant:
            width = int(constant.group(1))
            digits = constant.group(3).replace('_', '')
            value = int(digits, 2 if constant.group(2) == 'b' else 16)
            return [f"1'b{(value >> index) & 1}" for index in reversed(range(width))]
        if expression.startswith('\\'):
            return [database_name(expression.split()[0])]
        select = re.fullmatch(r'([\w$.]+)\s*\[\s*(\d+)\s*(?::\s*(\d+))?\s*\]', expression)
        if select:
            name, high = select.group(1), int(select.group(2))
            low = int(select.group(3)) if select.group(3) is not None else high
            step = -1 if high >= low else 1
            return [f'{name}[{index}]' for index in range(high, low + step, step)]
        if expression in self.vectors:
            high, low = self.vectors[expression]
            step = -1 if high >= low else 1
            return [f'{expression}[{index}]' for index in range(high, low + step, step)]
        return [expression]

    def read(self, path, cells):
        with open(path) as stream:
            text = stream.read()
        text = re.sub(r'//[^\n]*', '', text)
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        text = re.sub(r'\(\*.*?\*\)', '', text, flags=re.S)
        statements = split_statements(text)
        for statement in statements:
            statement = statement.strip()
            if not statement or statement.startswith('module') or statement.startswith('endmodule'):
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in ('input', 'output', 'inout', 'wire'):
                declaration = re.match(r'(\w+)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)', statement, re.S)
                for name in re.split(r'\s*,\s*', declaration.group(4).strip()):
                    name = database_name(name.strip()) if name.strip().startswith('\\') else name.strip()
                    if declaration.group(2) is not None:
                        self.vectors[name] = (int(declaration.group(2)), int(declaration.group(3)))
                    if keyword != 'wire':
                        self.ports[name] = keyword
                continue
            if keyword == 'assign':
                left, right = statement[len('assign'):].split('=', 1)
                for target, source in zip(self.bits(left), self.bits(right)):
                    self.alias[target] = source
                continue
            instance = re.match(r'(\\\S+|[\w$]+)\s+(\\\S+|[\w$.\[\]]+)\s*\((.*)\)\s*$', statement, re.S)
            if not instance:
                raise ValueError(f'{path}: unparsed statement: {statement[:120]}')
            master, name, body = instance.groups()
            pins = re.findall(r'\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)', body)
            if master not in cells:
                if pins:
                    raise ValueError(f'{path}: {name} is a {master}, which no Liberty file describes')
                continue
            connections = {}
            for pin, expression in pins:
                bits = self.bits(expression)
                if len(bits) == 1 and pin not in cells[master].buses:
                    connections[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        connections[f'{pin}[{index}]'] = bit
            self.instances[database_name(name)] = (master, connections)

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net


def split_statements(text):
    statements, depth, start = [], 0, 0
    index = 0
    while index < len(text):
        character = text[index]
        if character == '\\':
            while index < len(text) and not text[index].isspace():
                index += 1
            continue
        if character in '({':
            depth += 1
        elif character in ')}':
            depth -= 1
        elif character == ';' and depth == 0:
            statements.append(text[start:index])
            start = index + 1
        index += 1
    return statements


def split_top(text):
    parts, depth, start = [], 0, 0
    for index, character in enumerate(text):
        if character in '({':
            depth += 1
        elif character in ')}':
            depth -= 1
        elif character == ',' and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part for part in parts if part.strip()]


# -----------------------------------------------------------------------------
# Signatures
# -----------------------------------------------------------------------------


ROUND_RATES = [(1, 2), (1, 4), (3, 4), (1, 8), (7, 8), (1, 2), (1, 4), (3, 4)]


class Model:
    """Every net of a netlist as a random-pattern signature, with registers,
    macro outputs and inputs as the free variables, named alike in both
    netlists."""

    def __init__(self, netlist, cells, width, seed, held):
        self.netlist = netlist
        self.cells = cells
        self.mask = (1 << width) - 1
        self.width = width
        self.seed = seed
        self.held = held
        self.drivers = {}
        self.loads = defaultdict(list)
        for name, (master, connections) in netlist.instances.items():
            cell = cells[master]
            for pin, net in connections.items():
                net = netlist.resolve(net)
                base = pin.split('[')[0]
                if pin in cell.outputs or base in cell.outputs or (pin not in cell.inputs and base not in cell.inputs
                                                                   and not cell.outputs.get(pin) and cell.sequential):
                    if pin in cell.outputs or base in cell.outputs:
                        self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        # Rounds of patterns with the ones drawn at different rates, so that
        # counters also take the small and large values that uniform patterns
        # seldom give together. Each net keeps a hash of its values over all
        # rounds, and one of their complement.
        self.signature = {}
        self.complement = {}
        for self.round, self.ones in enumerate(ROUND_RATES):
            self.values = {}
            self.simulate()
            for net, value in self.values.items():
                self.signature[net] = hash((self.signature.get(net, 0), value))
                self.complement[net] = hash((self.complement.get(net, 0), value ^ self.mask))
        self.values = None

    def variable(self, key):
        generator = random.Random(f'{self.seed}:{self.round}:{key}')
        numerator, denominator = self.ones
        if denominator == 2:
            return generator.getrandbits(self.width)
        words = [generator.getrandbits(self.width) for _ in range(denominator.bit_length() - 1)]
        value = words[0]
        for word in words[1:]:
            value &= word
        return value if numerator == 1 else value ^ self.mask

    def combinational(self, master):
        cell = self.cells[master]
        return not cell.sequential and cell.outputs and all(function is not None for function in cell.outputs.values())

    def simulate(self):
        netlist, cells = self.netlist, self.cells
        values = self.values
        values["1'b0"], values["1'b1"] = 0, self.mask
        for port, direction in netlist.ports.items():
            if direction != 'input':
                continue
            for bit in netlist.bits(port):
                if bit in self.held:
                    values[bit] = self.mask if self.held[bit] else 0
                else:
                    values[bit] = self.variable(f'port:{bit}')

        compiled = {}
        pending = {}
        waiting = defaultdict(list)
        ready = []
        for name, (master, connections) in netlist.instances.items():
            cell = cells[master]
            if self.combinational(master):
                inputs = [netlist.resolve(connections[pin]) if pin in connections else "1'b0" for pin in cell.inputs]
                pending[name] = sum(1 for net in inputs if net not in values)
                for net in set(inputs):
                    if net not in values:
                        waiting[net].append(name)
                if master not in compiled:
                    compiled[master] = {pin: eval(f'lambda v, MASK: {compile_function(function, cell.inputs)}')
                                        for pin, function in cell.outputs.items()}
                continue
            for pin, net in connections.items():
                base = pin.split('[')[0]
                if pin not in cell.outputs and base not in cell.outputs:
                    continue
                net = netlist.resolve(net)
                function = cell.outputs.get(pin, cell.outputs.get(base))
                if cell.state and function in (cell.state, cell.state_inverted):
                    value = self.variable(f'state:{name}')
                    values[net] = value if function == cell.state else value ^ self.mask
                else:
                    values[net] = self.variable(f'pin:{name}/{pin}')

        # Pending counts were taken with the variables above missing, so count again
        for name in pending:
            master, connections = netlist.instances[name]
            inputs = [netlist.resolve(connections[pin]) if pin in connections else "1'b0"
                      for pin in cells[master].inputs]
            pending[name] = len({net for net in inputs if net not in values})
        waiting = defaultdict(list)
        for name in pending:
            master, connections = netlist.instances[name]
            for net in {netlist.resolve(connections[pin]) if pin in connections else "1'b0"
                        for pin in cells[master].inputs}:
                if net not in values:
                    waiting[net].append(name)
        ready = [name for name, count in pending.items() if count == 0]

        undriven = set()
        while True:
            while ready:
                name = ready.pop()
                master, connections = netlist.instances[name]
                cell = cells[master]
                inputs = [values[netlist.resolve(connections[pin])] if pin in connections else 0 for pin in cell.inputs]
                for pin, function in compiled[master].items():
                    if pin not in connections:
                        continue
                    net = netlist.resolve(connections[pin])
                    values[net] = function(inputs, self.mask)
                    for load in waiting.pop(net, []):
                        pending[load] -= 1
                        if pending[load] == 0:
                            ready.append(load)
            # Nets that nothing drives read 0
            left = [net for net in waiting if net not in self.drivers and net not in values]
            if not left:
                break
            for net in left:
                undriven.add(net)
                values[net] = 0
                for load in waiting.pop(net):
                    pending[load] -= 1
                    if pending[load] == 0:
                        ready.append(load)
        stuck = [name for name, count in pending.items() if count > 0]
        if stuck:
            raise ValueError(f'{len(stuck)} cells on a combinational loop or fed by unknown nets, such as {stuck[0]}')
        self.undriven = undriven

    def endpoints(self):
        """Data inputs of registers, clock gates and macros, and outputs."""
        result = {}
        netlist, cells = self.netlist, self.cells
        for name, (master, connections) in netlist.instances.items():
            cell = cells[master]
            if self.combinational(master):
                continue
            for pin, net in connections.items():
                base = pin.split('[')[0]
                if pin in cell.outputs or base in cell.outputs or pin in cell.clocks or base in cell.clocks:
                    continue
                if cell.sequential and pin in ('SE', 'SI'):
                    continue
                if not cell.outputs and not cell.inputs:
                    continue
                result[(name, pin)] = netlist.resolve(net)
        for port, direction in netlist.ports.items():
            if direction == 'output':
                for bit in netlist.bits(port):
                    result[('port', bit)] = netlist.resolve(bit)
        return result


# -----------------------------------------------------------------------------
# Patch
# -----------------------------------------------------------------------------


def is_buffer(cell):
    if cell.sequential or len(cell.inputs) != 1 or len(cell.outputs) != 1:
        return False
    function = next(iter(cell.outputs.values()))
    return function is not None and function.strip() == cell.inputs[0]


def derive(old, new, cells, prefix, inverter, excluded):
    old_endpoints = old.endpoints()
    new_endpoints = new.endpoints()
    missing = sorted(set(new_endpoints) - set(old_endpoints))
    missing = [key for key in missing if not any(re.fullmatch(pattern, key[1]) for pattern in excluded)]
    if missing:
        raise ValueError(f'{len(missing)} endpoints of the new netlist are not in the old one, such as {missing[0]}')
    changed = []
    for key, net in sorted(new_endpoints.items()):
        if key[0] == 'port' and any(re.fullmatch(pattern, key[1]) for pattern in excluded):
            continue
        if new.signature.get(net) != old.signature.get(old_endpoints[key]):
            changed.append(key)

    by_signature = defaultdict(list)
    for net, value in old.signature.items():
        if net in old.drivers or net in old.netlist.ports or net.startswith("1'b"):
            by_signature[value].append(net)

    # A net of logic first, then one of a buffer, one of a hold buffer, and
    # an input port or a macro or slice output last, since a load added
    # there slows every path from it and, at a slice, the budgeted port
    def rank(net):
        loads = len(old.loads.get(net, []))
        driver = old.drivers.get(net)
        if driver is None:
            return (3, loads, net)
        cell = cells[old.netlist.instances[driver[0]][0]]
        if not old.combinational(cell.name):
            return (3, loads, net)
        if not is_buffer(cell):
            return (0, loads, net)
        return (2 if driver[0].startswith('hold') else 1, loads, net)

    added, connections, built = [], [], {}
    counters = defaultdict(int)

    def fresh(kind):
        counters[kind] += 1
        return f'{prefix}{kind}_{counters[kind]}'

    def build(net):
        value = new.signature[net]
        if net in built:
            return built[net]
        if value in by_signature:
            result = min(by_signature[value], key=rank)
        elif new.complement[net] in by_signature:
            source = min(by_signature[new.complement[net]], key=rank)
            instance, result = fresh('cell'), fresh('net')
            added.append((instance, inverter))
            connections.append((instance, 'A', source))
            connections.append((instance, 'Y', result))
        else:
            driver = new.drivers.get(net)
            if driver is None:
                raise ValueError(f'net {net} of the new netlist has no driver and no match')
            master, pins = new.netlist.instances[driver[0]]
            instance, result = fresh('cell'), fresh('net')
            added.append((instance, master))
            built[net] = result
            for pin in cells[master].inputs:
                connections.append((instance, pin, build(new.netlist.resolve(pins[pin])) if pin in pins else "1'b0"))
            connections.append((instance, driver[1], result))
        built[net] = result
        return result

    reconnect = []
    for key in changed:
        root = build(new_endpoints[key])
        if key[0] == 'port':
            raise ValueError(f'output {key[1]} changed; an output port is not patched')
        instance, pin = key
        net = old_endpoints[key]
        # Through a chain of buffers that feed only this pin, so that hold
        # buffers ahead of the register stay in place
        while True:
            driver = old.drivers.get(net)
            if driver is None or len(old.loads.get(net, [])) != 1:
                break
            master = old.netlist.instances[driver[0]][0]
            if not is_buffer(cells[master]):
                break
            instance, pin = driver[0], cells[master].inputs[0]
            net = old.netlist.resolve(old.netlist.instances[driver[0]][1][pin])
        reconnect.append((instance, pin, net, root))

    # Cells of the old netlist whose outputs nothing reads any more
    load_count = {net: len(loads) for net, loads in old.loads.items()}
    for instance, pin, net, root in reconnect:
        load_count[net] -= 1
    for instance, pin, source in connections:
        if not source.startswith(prefix):
            load_count[source] = load_count.get(source, 0) + 1
    removed = []
    queue = [net for instance, pin, net, root in reconnect]
    while queue:
        net = queue.pop()
        if load_count.get(net, 0) > 0 or net in old.netlist.ports:
            continue
        driver = old.drivers.get(net)
        if driver is None or driver[0] in removed:
            continue
        master, pins = old.netlist.instances[driver[0]]
        if not old.combinational(master):
            continue
        if any(load_count.get(old.netlist.resolve(pins[output]), 0) > 0
               for output in cells[master].outputs if output in pins):
            continue
        removed.append(driver[0])
        for input_pin in cells[master].inputs:
            if input_pin in pins:
                source = old.netlist.resolve(pins[input_pin])
                load_count[source] = load_count.get(source, 0) - 1
                queue.append(source)
    return changed, added, connections, reconnect, removed


# -----------------------------------------------------------------------------
# Check of the patch on the old netlist
# -----------------------------------------------------------------------------


def patched_netlist(old_netlist, added, connections, reconnect, removed):
    patched = Netlist.__new__(Netlist)
    patched.ports = old_netlist.ports
    patched.vectors = old_netlist.vectors
    patched.alias = old_netlist.alias
    patched.instances = {name: (master, dict(pins)) for name, (master, pins) in old_netlist.instances.items()
                         if name not in removed}
    for instance, master in added:
        patched.instances[instance] = (master, {})
    for instance, pin, net in connections:
        patched.instances[instance][1][pin] = net
    for instance, pin, net, root in reconnect:
        patched.instances[instance][1][pin] = root
    return patched


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--old', required=True, help='netlist of the routed database')
    parser.add_argument('--new', required=True, help='netlist synthesized from the changed RTL')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--hold', nargs='*', default=[], help='PORT=VALUE held in both netlists')
    parser.add_argument('--exclude', nargs='*', default=[], help='pins and ports (regular expressions) left out')
    parser.add_argument('--prefix', default='eco_')
    parser.add_argument('--inverter', default='INVx1_ASAP7_75t_R')
    parser.add_argument('--width', type=int, default=4096)
    parser.add_argument('--seed', default='1')
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty:
        read_liberty(path, cells)
    held = {}
    for item in arguments.hold:
        port, value = item.split('=')
        held[port] = int(value)

    old_netlist = Netlist(arguments.old, cells)
    new_netlist = Netlist(arguments.new, cells)
    old = Model(old_netlist, cells, arguments.width, arguments.seed, held)
    new = Model(new_netlist, cells, arguments.width, arguments.seed, held)
    changed, added, connections, reconnect, removed = derive(old, new, cells, arguments.prefix,
                                                            arguments.inverter, arguments.exclude)
    if not changed:
        print('ECO no endpoint differs between the netlists')
        return 1

    # The patched old netlist must agree with the new one at every endpoint
    patched = Model(patched_netlist(old_netlist, added, connections, reconnect, removed),
                    cells, arguments.width, arguments.seed, held)
    patched_endpoints = patched.endpoints()
    new_endpoints = new.endpoints()
    differing = [key for key, net in new_endpoints.items()
                 if key in patched_endpoints and not (key[0] == 'port' and any(re.fullmatch(p, key[1]) for p in arguments.exclude))
                 and new.signature[net] != patched.signature.get(patched_endpoints[key])]
    if differing:
        print(f'ECO FAIL the patched netlist differs from the new one at {len(differing)} endpoints, such as {differing[0]}')
        return 1

    with open(arguments.out, 'w') as stream:
        for key in changed:
            stream.write(f'endpoint\t{key[0]}\t{key[1]}\n')
        for instance, master in added:
            stream.write(f'add\t{instance}\t{master}\n')
        for instance, pin, net in connections:
            stream.write(f'connect\t{instance}\t{pin}\t{net}\n')
        for instance, pin, net, root in reconnect:
            stream.write(f'reconnect\t{instance}\t{pin}\t{net}\t{root}\n')
        for instance in removed:
            stream.write(f'remove\t{instance}\t{old_netlist.instances[instance][0]}\n')
    area_added = sum(cells[master].area for instance, master in added)
    area_removed = sum(cells[old_netlist.instances[instance][0]].area for instance in removed)
    print(f'ECO {len(changed)} endpoints changed: ' + ', '.join(f'{a}/{b}' for a, b in changed[:8]))
    print(f'ECO {len(added)} cells added ({area_added:.3f} um2), {len(removed)} removed ({area_removed:.3f} um2), '
          f'{len(reconnect)} pins moved to new nets')
    print(f'ECO patched netlist agrees with the new one at all {len(new_endpoints)} endpoints '
          f'({len(ROUND_RATES)} rounds of {arguments.width} random patterns)')
    return 0


if __name__ == '__main__':
    sys.exit(main())
