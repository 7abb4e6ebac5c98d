#!/usr/bin/env python3
"""Functional patch of a routed netlist from the synthesis of a changed RTL.

No tool here computes a functional patch, so this script finds one. Both netlists are simulated
from the same random register and port values, nets of equal function are paired by their
signatures, and the fan-in cone of every new or changed register is copied from the new netlist
down to nets that the old one already has. The edits are written as Tcl for the ECO stage, which
places, clocks, stitches and routes them.

With --verilog, the old netlist is a synthesis netlist, and the patch is applied to its text: the
result is the incremental synthesis of the changed RTL, in which every cell outside the copied cones
keeps the form that it had in the old synthesis. It is read back and checked like the patch.
"""

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

PATTERNS = 4096
SPARSE = 16                    # fewest ones or zeros of a signature that may pair two nets
MASK = (1 << PATTERNS) - 1


# LIBERTY
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as stream:
            text = stream.read()
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = None
        for line in text.splitlines():
            stripped = line.strip()
            match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', stripped)
            if match:
                cell = {'inputs': [], 'outputs': {}, 'sequential': False, 'clock_gate': False}
                cells[match.group(1)] = cell
                cell_depth = depth
            elif cell is not None:
                match = re.match(r'pin\s*\(\s*"?([\w]+)"?\s*\)\s*\{', stripped)
                if match and depth == cell_depth + 1:
                    pin = match.group(1)
                    pin_depth = depth
                elif re.match(r'(ff|latch|statetable)\s*\(', stripped) and depth == cell_depth + 1:
                    cell['sequential'] = True
                elif stripped.startswith('clock_gating_integrated_cell'):
                    cell['clock_gate'] = True
                elif pin is not None and depth == pin_depth + 1:
                    match = re.match(r'direction\s*:\s*"?(\w+)"?\s*;', stripped)
                    if match:
                        if match.group(1) == 'input':
                            cell['inputs'].append(pin)
                        elif match.group(1) == 'output':
                            cell['outputs'].setdefault(pin, None)
                    match = re.match(r'function\s*:\s*"([^"]*)"\s*;', stripped)
                    if match:
                        cell['outputs'][pin] = match.group(1)
            depth += line.count('{') - line.count('}')
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return cells


def compile_function(text, inputs):
    """Liberty's boolean syntax as a Python expression over the pin names."""
    if text is None:
        return None
    expression = text.replace('!', ' ~').replace('*', ' & ').replace('+', ' | ')
    expression = re.sub(r"([A-Za-z_]\w*)\s*'", r'~\1', expression)
    expression = re.sub(r'\b1\b', 'MASK', re.sub(r'\b0\b', 'ZERO', expression))
    names = set(re.findall(r'[A-Za-z_]\w*', expression)) - {'MASK', 'ZERO'}
    if not names <= set(inputs) and not names <= {'IQ', 'IQN'}:
        raise ValueError(f'function {text} names {names - set(inputs)}')
    return compile(expression.strip(), text, "eval")


# VERILOG
class Netlist:
    def __init__(self):
        self.ports = {}            # bit name -> direction
        self.cells = {}            # instance -> (master, {pin: net})
        self.assigns = []          # (left, right)


def parse_name(token):
    """Instance and net names without Verilog's escape; escaped names come back marked."""
    if token.startswith('\\'):
        return token[1:], True
    return token, False


def read_verilog(path):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = re.sub(r'//[^\n]*', '', text)
    netlist = Netlist()
    widths = {}
    statements = text.split(';')
    for statement in statements:
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r'(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)$', statement, re.S)
        if match:
            direction = match.group(1)
            names = [name.strip() for name in match.group(5).split(',')]
            for name in names:
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    widths[name] = (high, low)
                    for bit in range(min(high, low), max(high, low) + 1):
                        netlist.ports[f'{name}[{bit}]'] = direction
                else:
                    netlist.ports[name] = direction
            continue
        if statement.startswith(('module', 'wire', 'endmodule', 'reg')):
            continue
        match = re.match(r'assign\s+(\S+)\s*=\s*(\S+)$', statement)
        if match:
            netlist.assigns.append((match.group(1), match.group(2)))
            continue
        match = re.match(r'(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$', statement, re.S)
        if not match:
            if statement.startswith('endmodule'):
                continue
            raise ValueError(f'{path}: cannot read "{statement[:80]}"')
        master, instance, body = match.groups()
        instance, _ = parse_name(instance)
        pins = {}
        for pin, net in re.findall(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)', body):
            net = net.strip()
            if net:
                pins[pin] = parse_name(net)[0]
        netlist.cells[instance] = (master, pins)
    return netlist


def odb_name(name):
    """A name from an escaped Verilog identifier, as the database holds it."""
    return name.replace('[', '\\[').replace(']', '\\]')


def net_odb_name(name, ports):
    return name if name in ports or not re.search(r'[\[\].]', name) else odb_name(name)


# SIMULATION
class Model:
    def __init__(self, netlist, library, values):
        self.netlist = netlist
        self.library = library
        self.drivers = {}          # net -> (instance, pin)
        self.loads = defaultdict(list)
        for instance, (master, pins) in netlist.cells.items():
            cell = library.get(master)
            if cell is None:
                continue
            for pin, net in pins.items():
                if pin in cell['outputs']:
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
        self.values = values       # shared source values, by key
        self.signature = {}

    def source_key(self, instance, pin, master):
        cell = self.library[master]
        if cell['sequential'] or cell['clock_gate'] or not cell['outputs'].get(pin):
            return f'{instance}/{pin}'
        return None

    def value(self, key):
        if key not in self.values:
            self.values[key] = random.getrandbits(PATTERNS)
        return self.values[key]

    def evaluate(self):
        for port, direction in self.netlist.ports.items():
            if direction == 'input':
                self.signature[port] = self.value(port)
        self.signature['1\'b0'] = 0
        self.signature['1\'b1'] = MASK
        order = self.order()
        for instance in order:
            master, pins = self.netlist.cells[instance]
            cell = self.library[master]
            for pin, function in cell['outputs'].items():
                net = pins.get(pin)
                if net is None:
                    continue
                key = self.source_key(instance, pin, master)
                if key is not None:
                    self.signature[net] = self.value(key)
                    continue
                scope = {'MASK': MASK, 'ZERO': 0}
                for input_pin in cell['inputs']:
                    scope[input_pin] = self.signature.get(pins.get(input_pin), 0)
                self.signature[net] = eval(cell['compiled'][pin], {}, scope) & MASK
        for left, right in self.netlist.assigns:
            self.signature[left] = self.signature.get(right, 0)

    def order(self):
        """Combinational cells after the cells that drive them; sources first."""
        state = {}
        result = []
        for instance, (master, pins) in self.netlist.cells.items():
            if master in self.library:
                self.visit(instance, state, result)
        return result

    def visit(self, start, state, result):
        stack = [(start, False)]
        while stack:
            instance, done = stack.pop()
            if done:
                state[instance] = 2
                result.append(instance)
                continue
            if state.get(instance):
                continue
            state[instance] = 1
            stack.append((instance, True))
            master, pins = self.netlist.cells[instance]
            cell = self.library[master]
            if cell['sequential'] or cell['clock_gate']:
                continue
            for input_pin in cell['inputs']:
                driver = self.drivers.get(pins.get(input_pin))
                if driver and not state.get(driver[0]):
                    stack.append((driver[0], False))


def is_register(cell):
    return cell['sequential'] and not cell['clock_gate']


# PATCH
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--old', required=True, help='netlist of the routed layout')
    parser.add_argument('--new', required=True, help='synthesis of the changed RTL')
    parser.add_argument('--libs', nargs='+', required=True)
    parser.add_argument('--tcl', help='edits for the ECO stage')
    parser.add_argument('--verilog', help='the old netlist with the patch applied')
    parser.add_argument('--check-verilog', help='a netlist to check as --verilog checks its own, without writing')
    parser.add_argument('--report', required=True)
    parser.add_argument('--prefix', default='eco_sat')
    parser.add_argument('--seed', type=int, default=1)
    arguments = parser.parse_args()
    if not arguments.tcl and not arguments.verilog and not arguments.check_verilog:
        parser.error('give --tcl, --verilog, --check-verilog or --tcl with one of the others')
    if arguments.verilog and arguments.check_verilog:
        parser.error('give --verilog or --check-verilog, not both')

    library = read_liberty(arguments.libs)
    old = read_verilog(arguments.old)
    new = read_verilog(arguments.new)
    used = {master for master, _ in old.cells.values()} | {master for master, _ in new.cells.values()}
    for master in used:
        cell = library.get(master)
        if cell is None:
            continue
        cell['compiled'] = {}
        for pin, function in cell['outputs'].items():
            if function is not None and not cell['sequential'] and not cell['clock_gate']:
                cell['compiled'][pin] = compile_function(function, cell['inputs'])
    missing = {master for master, pins in new.cells.values() if master not in library}
    if missing:
        sys.exit(f'no Liberty cell for {sorted(missing)}')

    random.seed(arguments.seed)
    values = {}
    old_model = Model(old, library, values)
    new_model = Model(new, library, values)
    old_model.evaluate()
    new_model.evaluate()

    # Old nets by function, each with its complement
    old_by_signature = {}
    for net, signature in old_model.signature.items():
        if net in old_model.drivers or net in old.ports:
            old_by_signature.setdefault(signature, net)

    # REGISTERS AND OTHER ENDPOINTS
    # A register, macro or output port whose input has another function is changed; a register of the
    # new netlist that the old one lacks is new.
    def endpoints(netlist):
        points = {}
        for instance, (master, pins) in netlist.cells.items():
            cell = library.get(master)
            if cell is None:
                continue
            if is_register(cell):
                points[instance] = ('register', master, {'D': pins.get('D')})
            elif not cell['outputs'] or all(function is None for function in cell['outputs'].values()):
                if cell['clock_gate']:
                    points[instance] = ('clock_gate', master, {pin: pins.get(pin) for pin in cell['inputs'] if pin != 'CLK'})
                else:
                    points[instance] = ('macro', master, {pin: pins.get(pin) for pin in cell['inputs']})
        return points

    old_points = endpoints(old)
    new_points = endpoints(new)
    new_registers = []
    changed = []
    for instance, (kind, master, pins) in sorted(new_points.items()):
        if instance not in old_points:
            if kind != 'register':
                sys.exit(f'new {kind} {instance} is not a register')
            new_registers.append(instance)
            continue
        for pin, net in pins.items():
            old_net = old_points[instance][2].get(pin)
            if new_model.signature.get(net) != old_model.signature.get(old_net):
                changed.append((instance, pin))
    for port, direction in new.ports.items():
        if direction == 'output' and not port.startswith('scan_out'):
            if old_model.signature.get(port, old_model.signature.get(driver_net(old, port))) != \
               new_model.signature.get(port, new_model.signature.get(driver_net(new, port))):
                changed.append(('port', port))
    gone = sorted(set(name for name, point in old_points.items() if point[0] == 'register') - set(new_points))

    # CONE COPY
    cells = []                  # (instance, master, {pin: (net, is_new)})
    new_nets = set()
    realized = {}
    counter = [0]

    def fresh(kind):
        counter[0] += 1
        return f'{arguments.prefix}_{kind}_{counter[0]}'

    register_nets = {}
    for register in new_registers:
        net = fresh('net')
        new_nets.add(net)
        register_nets[register] = net

    # A net that is almost constant over the random values, such as a register write decode, is
    # copied and never paired, since its signature says little about its function.
    def telling(signature):
        ones = bin(signature).count('1')
        return SPARSE <= ones <= PATTERNS - SPARSE

    def realize(net):
        if net in realized:
            return realized[net]
        signature = new_model.signature.get(net)
        driver = new_model.drivers.get(net)
        if driver and driver[0] in register_nets:
            result = (register_nets[driver[0]], True)
        elif net in new.ports and new.ports[net] == 'input':
            result = (net, False)
        elif not telling(signature) and driver is not None and not library[new.cells[driver[0]][0]]['sequential']:
            result = None
        elif signature in old_by_signature:
            result = (old_by_signature[signature], False)
        elif (MASK ^ signature) in old_by_signature:
            source = old_by_signature[MASK ^ signature]
            output = fresh('net')
            new_nets.add(output)
            cells.append((fresh('inv'), 'INVx1_ASAP7_75t_L', {'A': (source, False), 'Y': (output, True)}))
            result = (output, True)
        elif driver is None:
            sys.exit(f'net {net} has no driver and no match in the routed netlist')
        else:
            result = None
        if result is None:
            instance, pin = driver
            master, pins = new.cells[instance]
            cell = library[master]
            if cell['sequential'] or cell['clock_gate']:
                sys.exit(f'{instance} of the new netlist drives {net} and has no match in the routed netlist')
            connections = {}
            for input_pin in cell['inputs']:
                connections[input_pin] = realize(pins[input_pin])
            for output_pin in cell['outputs']:
                if output_pin in pins:
                    output = fresh('net')
                    new_nets.add(output)
                    connections[output_pin] = (output, True)
                    realized[pins[output_pin]] = (output, True)
            cells.append((fresh('cell'), master, connections))
            result = realized[net]
        realized[net] = result
        return result

    register_inputs = {}
    for register in new_registers:
        master, pins = new.cells[register]
        register_inputs[register] = realize(pins['D'])
    rewired = []
    for instance, pin in changed:
        if instance == 'port':
            sys.exit(f'output port {pin} changed its function, which this patch does not support')
        kind, master, pins = new_points[instance]
        rewired.append((instance, pin, realize(pins[pin]), old_points[instance][2][pin]))

    # CLOCKS OF THE NEW REGISTERS
    # A register takes the clock of the port or clock gate that drives it in the new netlist.
    clock_of = {}
    for register in new_registers:
        master, pins = new.cells[register]
        net = pins['CLK']
        driver = new_model.drivers.get(net)
        if net in new.ports:
            clock_of[register] = ('port', net)
        elif driver and library[new.cells[driver[0]][0]]['clock_gate']:
            if driver[0] not in old.cells:
                sys.exit(f'clock gate {driver[0]} of {register} is not in the routed netlist')
            clock_of[register] = ('gate', driver[0])
        else:
            sys.exit(f'the clock of {register} comes from neither a port nor a clock gate')

    # DEAD GATES
    # Once the changed inputs are rewired, the old cones that lost their last load are removed.
    loads = {net: list(items) for net, items in old_model.loads.items()}
    for instance, pin, _, old_net in rewired:
        loads[old_net] = [load for load in loads.get(old_net, []) if load != (instance, pin)]
    for instance, master, connections in cells:
        for pin, (net, is_new) in connections.items():
            if not is_new and pin in library[master]['inputs']:
                loads.setdefault(net, []).append((instance, pin))
    for register in new_registers:
        net, is_new = register_inputs[register]
        if not is_new:
            loads.setdefault(net, []).append((register, 'D'))
    removed = []
    queue = [old_net for _, _, _, old_net in rewired]
    while queue:
        net = queue.pop()
        if loads.get(net) or net in old.ports:
            continue
        driver = old_model.drivers.get(net)
        if driver is None:
            continue
        instance = driver[0]
        master, pins = old.cells[instance]
        cell = library[master]
        if cell['sequential'] or cell['clock_gate'] or instance in removed:
            continue
        if any(loads.get(pins.get(output)) for output in cell['outputs']):
            continue
        removed.append(instance)
        for input_pin in cell['inputs']:
            input_net = pins.get(input_pin)
            loads[input_net] = [load for load in loads.get(input_net, []) if load[0] != instance]
            queue.append(input_net)

    # CHECK OF THE PATCH
    # The patched netlist is simulated once more from other random values, and every register, clock
    # gate and macro input must then have the function that it has in the new netlist.
    patched = Netlist()
    patched.ports = dict(old.ports)
    patched.assigns = list(old.assigns)
    patched.cells = {name: (master, dict(pins)) for name, (master, pins) in old.cells.items() if name not in removed}
    for instance, pin, (net, _), _ in rewired:
        patched.cells[instance][1][pin] = net
    for instance, master, connections in cells:
        patched.cells[instance] = (master, {pin: net for pin, (net, _) in connections.items()})
    for register in new_registers:
        master, pins = new.cells[register]
        patched.cells[register] = (master, {'D': register_inputs[register][0], 'QN': register_nets[register], 'CLK': 'clk'})
    random.seed(arguments.seed + 1)
    values = {}
    check_old = Model(patched, library, values)
    check_new = Model(new, library, values)
    check_old.evaluate()
    check_new.evaluate()
    mismatches = []
    patched_points = endpoints(patched)
    for instance, (kind, master, pins) in new_points.items():
        for pin, net in pins.items():
            patched_net = patched_points[instance][2].get(pin)
            if check_new.signature.get(net) != check_old.signature.get(patched_net):
                mismatches.append(f'{instance}/{pin}')

    # OUTPUT
    with open(arguments.report, 'w') as report:
        report.write(f'new_registers {len(new_registers)}\n')
        for register in new_registers:
            report.write(f'  {register} clock {" ".join(clock_of[register])}\n')
        report.write(f'changed_inputs {len(rewired)}\n')
        for instance, pin, _, _ in rewired:
            report.write(f'  {instance}/{pin}\n')
        report.write(f'cells_added {len(cells) + len(new_registers)}\n')
        counts = defaultdict(int)
        for _, master, _ in cells:
            counts[master] += 1
        for master in sorted(counts):
            report.write(f'  {master} {counts[master]}\n')
        report.write(f'cells_removed {len(removed)}\n')
        for instance in sorted(removed):
            report.write(f'  {instance} {old.cells[instance][0]}\n')
        report.write(f'registers_gone {len(gone)}\n')
        for register in gone:
            report.write(f'  {register}\n')
        report.write(f'mismatches {len(mismatches)}\n')
        for name in mismatches:
            report.write(f'  {name}\n')

    def net_ref(reference):
        net, is_new = reference
        return net if is_new else net_odb_name(net, old.ports)

    if arguments.tcl:
        with open(arguments.tcl, 'w') as script:
            script.write('# Generated by scripts/eco_patch.py from the routed netlist and the new synthesis.\n')
            for net in sorted(new_nets):
                script.write(f'eco_net {net}\n')
            for register in new_registers:
                master, pins = new.cells[register]
                kind, source = clock_of[register]
                source = source if kind == 'port' else odb_name(source)
                script.write(f'eco_register {{{odb_name(register)}}} {master} {{{net_ref(register_inputs[register])}}} '
                             f'{register_nets[register]} {kind} {{{source}}}\n')
            for instance, master, connections in cells:
                pins = ' '.join(f'{pin} {{{net_ref(reference)}}}' for pin, reference in sorted(connections.items()))
                script.write(f'eco_cell {instance} {master} {{{pins}}}\n')
            for instance, pin, reference, _ in rewired:
                script.write(f'eco_rewire {{{odb_name(instance)}}} {pin} {{{net_ref(reference)}}}\n')
            for instance in sorted(removed):
                script.write(f'eco_remove {{{odb_name(instance)}}}\n')

    verilog_mismatches = []
    checked = arguments.verilog or arguments.check_verilog
    if arguments.verilog:
        clock_nets = {}
        for register in new_registers:
            kind, source = clock_of[register]
            clock_nets[register] = source if kind == 'port' else old.cells[source][1]['GCLK']
        write_patched_verilog(arguments.old, arguments.verilog, old.ports, removed, rewired, cells, new_registers,
                              {register: new.cells[register] for register in new_registers}, register_inputs,
                              register_nets, clock_nets, new_nets)
    if checked:
        # The written file is read back, and every register, clock gate and macro input must have the
        # function that it has in the new netlist, from a third set of random values.
        written = read_verilog(checked)
        random.seed(arguments.seed + 2)
        values = {}
        check_written = Model(written, library, values)
        check_new = Model(new, library, values)
        check_written.evaluate()
        check_new.evaluate()
        written_points = endpoints(written)
        for instance, (kind, master, pins) in new_points.items():
            if instance not in written_points:
                verilog_mismatches.append(f'{instance} missing')
                continue
            for pin, net in pins.items():
                if check_new.signature.get(net) != check_written.signature.get(written_points[instance][2].get(pin)):
                    verilog_mismatches.append(f'{instance}/{pin}')
        for instance in written_points:
            if instance not in new_points:
                verilog_mismatches.append(f'{instance} not in the new netlist')
        with open(arguments.report, 'a') as report:
            report.write(f'verilog {checked}\n')
            report.write(f'verilog_cells {len(written.cells)}\n')
            report.write(f'verilog_mismatches {len(verilog_mismatches)}\n')
            for name in verilog_mismatches:
                report.write(f'  {name}\n')
        for name in verilog_mismatches[:10]:
            print(f'  mismatch: {name}')
        print(f'{checked}: {len(written.cells)} cells, {len(verilog_mismatches)} mismatches when read back')

    print(f'{len(new_registers)} new registers, {len(rewired)} changed inputs, {len(cells)} new gates, '
          f'{len(removed)} gates removed, {len(mismatches)} mismatches')
    if gone:
        print(f'registers of the routed netlist missing from the new one: {len(gone)}')
    return 1 if mismatches or verilog_mismatches or gone else 0


def verilog_name(name, ports):
    """A net or instance name as Verilog writes it: port bits and plain identifiers as they are."""
    if name in ports or name in ("1'b0", "1'b1") or re.fullmatch(r'[A-Za-z_][A-Za-z0-9_$]*', name):
        return name
    return '\\' + name + ' '


def write_patched_verilog(source, target, ports, removed, rewired, cells, new_registers, register_cells,
                          register_inputs, register_nets, clock_nets, new_nets):
    """Applies the patch to the text of the old netlist, one instance at a time, so that what the
    reader skips (bus concatenations on macro pins) stays as written."""
    removed = set(removed)
    rewires = defaultdict(dict)
    for instance, pin, (net, _), _ in rewired:
        rewires[instance][pin] = net
    with open(source) as stream:
        lines = stream.read().split('\n')
    out = []
    start = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\($')
    index = 0
    last_wire = None
    seen = set()
    while index < len(lines):
        line = lines[index]
        match = start.match(line)
        if not match:
            if line.strip() == 'endmodule':
                for instance, master, connections in cells:
                    body = ',\n'.join(f'    .{pin}({verilog_name(net, ports)})'
                                      for pin, (net, _) in sorted(connections.items()))
                    out.append(f'  {master} {instance} (\n{body}\n  );')
                for register in new_registers:
                    master, pins = register_cells[register]
                    connections = {}
                    for pin in pins:
                        if pin == 'D':
                            connections[pin] = register_inputs[register][0]
                        elif pin == 'CLK':
                            connections[pin] = clock_nets[register]
                        elif pin in ('Q', 'QN'):
                            connections[pin] = register_nets[register]
                        else:
                            sys.exit(f'register {register} has a pin {pin} that the patch does not connect')
                    body = ',\n'.join(f'    .{pin}({verilog_name(net, ports)})' for pin, net in connections.items())
                    out.append(f'  {master} {verilog_name(register, ())}(\n{body}\n  );')
            out.append(line)
            if re.match(r'^\s*wire\b', line):
                last_wire = len(out)
            index += 1
            continue
        end = index
        while lines[end].strip() != ');':
            end += 1
        instance = match.group(2)
        instance = instance[1:] if instance.startswith('\\') else instance
        block = lines[index:end + 1]
        index = end + 1
        if instance in removed:
            seen.add(instance)
            continue
        for pin, net in rewires.get(instance, {}).items():
            pattern = re.compile(r'^(\s*\.' + pin + r'\()(\\\S+ |[^()\s]+)(\),?)$')
            hits = [number for number, text in enumerate(block) if pattern.match(text)]
            if len(hits) != 1:
                sys.exit(f'{instance}/{pin}: {len(hits)} connections in {source}')
            block[hits[0]] = pattern.sub(lambda m: m.group(1) + verilog_name(net, ports) + m.group(3), block[hits[0]])
            seen.add((instance, pin))
        out.extend(block)
    missing = [name for name in removed if name not in seen]
    missing += [f'{instance}/{pin}' for instance, pins in rewires.items() for pin in pins if (instance, pin) not in seen]
    if missing or last_wire is None:
        sys.exit(f'{source}: not found for the patch: {missing or "a wire declaration"}')
    out[last_wire:last_wire] = [f'  wire {net};' for net in sorted(new_nets)]
    out.insert(1, '/* Generated by scripts/eco_patch.py: this netlist with the patch of the changed RTL applied. */')
    with open(target, 'w') as stream:
        stream.write('\n'.join(out))


def driver_net(netlist, port):
    for left, right in netlist.assigns:
        if left == port:
            return right
    return port


if __name__ == '__main__':
    sys.exit(main())
