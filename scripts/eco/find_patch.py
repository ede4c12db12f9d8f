#!/usr/bin/env python3
"""Functional patch of a routed netlist from a resynthesized one."""

import argparse
import itertools
import json
import os
import random
import re
import subprocess
import sys

from netlist import compile_function, read_liberty, read_verilog

PATTERNS = 1 << 16
MASK = (1 << PATTERNS) - 1
FORCED = []
HELD_LOW = ('scan_en', 'test_mode')
DELAY_CELLS = ('dlygate', 'dlymetal', 'clkdlybuf', 'dlxtn')
HOLD_MUX = 'sky130_fd_sc_hd__mux2_1'


class Design:
    """A netlist with its drivers, loads and random-pattern values."""

    def __init__(self, netlist, cells, label):
        self.netlist = netlist
        self.cells = cells
        self.label = label
        self.driver = {}
        self.loads = {}
        self.values = {}
        self.depth = {}
        for name, (cell_name, pins) in netlist.instances.items():
            cell = cells.get(cell_name)
            if cell is None:
                sys.exit('%s: no Liberty cell %s for %s' % (label, cell_name, name))
            for pin, net in pins.items():
                if pin in cell.outputs:
                    self.driver[net] = (name, pin)
                elif pin in cell.inputs:
                    self.loads.setdefault(net, []).append((name, pin))

    def source_value(self, key):
        generator = random.Random(key)
        value = generator.getrandbits(PATTERNS)
        for index, pattern in enumerate(FORCED):
            bit = pattern.get(key)
            if bit is None:
                bit = generator.getrandbits(1)
            value |= bit << (PATTERNS + index)
        return value

    def reset(self):
        self.values = {}
        self.depth = {}

    def source_key(self, net):
        """Name of the free input that a source net stands for, or None."""
        if net in ("1'b0", "1'b1"):
            return None
        if net not in self.driver:
            if self.netlist.ports.get(net) == 'input':
                return None if net.split('[')[0] in HELD_LOW else 'port ' + net
            return 'undriven %s %s' % (self.label, net)
        instance, pin = self.driver[net]
        cell = self.cells[self.netlist.instances[instance][0]]
        if cell.sequential or cell.outputs[pin] is None:
            return 'state %s %s' % (instance, pin.replace('Q_N', 'Q'))
        return None

    def write_blif(self, path, outputs, keys):
        """Write the logic of the output nets, from named sources, as BLIF."""
        names = {}
        lines = []
        used = set()

        def name(net):
            if net not in names:
                names[net] = 'n%d' % len(names)
            return names[net]

        stack = [net for _, net in outputs]
        done = set()
        while stack:
            net = stack.pop()
            if net in done:
                continue
            done.add(net)
            if net in ("1'b0", "1'b1") or (net not in self.driver and self.netlist.ports.get(net) == 'input'
                                             and net.split('[')[0] in HELD_LOW):
                lines.append('.names %s\n%s' % (name(net), '1' if net == "1'b1" else ''))
                continue
            key = self.source_key(net)
            if key is not None:
                keys.setdefault(key, 'k%d' % len(keys))
                used.add(key)
                if net in self.driver and self.driver[net][1] == 'Q_N':
                    lines.append('.names %s %s\n0 1' % (keys[key], name(net)))
                else:
                    lines.append('.names %s %s\n1 1' % (keys[key], name(net)))
                continue
            instance, pin = self.driver[net]
            cell_name, pins = self.netlist.instances[instance]
            cell = self.cells[cell_name]
            inputs = [input_pin for input_pin in cell.inputs if input_pin in pins]
            function = compiled(cell, pin)
            rows = []
            for code in range(1 << len(inputs)):
                bits = {input_pin: (code >> index) & 1 for index, input_pin in enumerate(inputs)}
                if function(bits, 1):
                    rows.append(''.join(str(bits[input_pin]) for input_pin in inputs) + ' 1')
            lines.append('.names %s %s\n%s' % (' '.join(name(pins[p]) for p in inputs), name(net), '\n'.join(rows)))
            stack.extend(pins[p] for p in inputs)
        with open(path, 'w') as handle:
            handle.write('.model cones\n.inputs %s\n.outputs %s\n' % (
                ' '.join(keys[key] for key in sorted(keys, key=lambda k: keys[k])),
                ' '.join('o_%s' % label for label, _ in outputs)))
            for label, net in outputs:
                handle.write('.names %s o_%s\n1 1\n' % (name(net), label))
            handle.write('\n'.join(lines) + '\n.end\n')

    def value(self, net):
        """Evaluate a net, iteratively, from registers, macros and ports."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'b0", "1'b1"):
                self.values[current] = MASK if current == "1'b1" else 0
                self.depth[current] = 0
                stack.pop()
                continue
            if current not in self.driver:
                if self.netlist.ports.get(current) == 'input':
                    port = current.split('[')[0]
                    self.values[current] = 0 if port in HELD_LOW else self.source_value('port ' + current)
                else:
                    self.values[current] = self.source_value('undriven %s %s' % (self.label, current))
                self.depth[current] = 0
                stack.pop()
                continue
            instance, pin = self.driver[current]
            cell_name, pins = self.netlist.instances[instance]
            cell = self.cells[cell_name]
            if cell.sequential or cell.outputs[pin] is None:
                self.values[current] = self.source_value('state %s %s' % (instance, pin.replace('Q_N', 'Q')))
                if pin == 'Q_N':
                    self.values[current] ^= MASK
                self.depth[current] = 0
                stack.pop()
                continue
            missing = [pins[input_pin] for input_pin in cell.inputs
                       if input_pin in pins and pins[input_pin] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {input_pin: self.values[pins[input_pin]] for input_pin in cell.inputs if input_pin in pins}
            function = compiled(cell, pin)
            self.values[current] = function(inputs, MASK)
            self.depth[current] = 1 + max([self.depth[pins[p]] for p in cell.inputs if p in pins] or [0])
            stack.pop()
        return self.values[net]

    def state_inputs(self, instance):
        """Next state, clear and preset of a register or the inputs of a macro."""
        cell_name, pins = self.netlist.instances[instance]
        cell = self.cells[cell_name]
        values = {pin: self.value(pins[pin]) if pin in pins else 0 for pin in cell.inputs}
        result = {}
        if cell.macro:
            for pin in cell.inputs:
                result[pin] = values[pin]
            return result
        for role in ('next_state', 'clear', 'preset'):
            text = getattr(cell, role)
            if text:
                result[role] = compile_function_cached(text, cell.inputs)(values, MASK)
        return result


_compiled = {}


def compiled(cell, pin):
    key = (cell.name, pin)
    if key not in _compiled:
        _compiled[key] = compile_function(cell.outputs[pin], cell.inputs)
    return _compiled[key]


def compile_function_cached(text, pins):
    key = (text, tuple(pins))
    if key not in _compiled:
        _compiled[key] = compile_function(text, pins)
    return _compiled[key]


def align_register_names(old, new, cells):
    """Give each new register the old name of the register it stands for.

    Synthesis names a register after its RTL signal and then its kind, which
    changes when the register gains or loses an enable.
    """
    old_by_base = {}
    for name, (cell_name, _) in old.instances.items():
        if cells[cell_name].sequential and '$' in name:
            old_by_base.setdefault(name.split('$')[0], []).append(name)
    renamed = {}
    for name, entry in list(new.instances.items()):
        if name in old.instances or not cells[entry[0]].sequential or '$' not in name:
            continue
        matches = old_by_base.get(name.split('$')[0], [])
        if len(matches) == 1 and matches[0] not in new.instances:
            renamed[name] = matches[0]
    for name, old_name in renamed.items():
        new.instances[old_name] = new.instances.pop(name)
    if renamed:
        print('%d new registers take the names of their old ones, such as %s for %s'
              % (len(renamed), next(iter(renamed.values())), next(iter(renamed))))


def state_elements(design):
    """Registers and macros by name, clock gates and latches aside."""
    result = {}
    for name, (cell_name, pins) in design.netlist.instances.items():
        cell = design.cells[cell_name]
        if cell.macro or (cell.sequential and cell.next_state and 'Q' in cell.outputs):
            result[name] = cell_name
    return result


def build_patch(old, new, cells, new_states, places, prefix):
    """Find the changed registers and the cells and rewires that mend them."""
    # Compare every next state, reset, macro input and output port
    changed = []
    for name in sorted(new_states):
        old_inputs = old.state_inputs(name)
        new_inputs = new.state_inputs(name)
        for role, value in new_inputs.items():
            if old_inputs.get(role) != value:
                changed.append((name, role))
    ports_changed = [port for port, direction in new.netlist.ports.items()
                     if direction == 'output' and not port.startswith('scan_out')
                     and new.value(new.netlist.net(port)) != old.value(old.netlist.net(port))]
    print('changed next states: %d, changed output ports: %d' % (len(changed), len(ports_changed)))
    for name, role in changed:
        print('  changed %s %s' % (name, role))
    if ports_changed:
        sys.exit('output ports changed: %s' % ' '.join(ports_changed))
    if any(role != 'next_state' for _, role in changed):
        sys.exit('only next states may change')

    # Index the old nets by value
    # Of several nets with one value, the cone takes the one whose driver lies
    # nearest the changed registers, and no delay cell's output if it can.
    changed_places = [places[name] for name, _ in changed if name in places]
    if places and not changed_places:
        sys.exit('no changed register is placed')
    center = (sum(x for x, _ in changed_places) / max(len(changed_places), 1),
              sum(y for _, y in changed_places) / max(len(changed_places), 1))
    by_value = {}
    for net in list(old.driver) + [net for net, direction in old.netlist.ports.items() if direction == 'input']:
        value = old.value(net)
        instance = old.driver.get(net, (None, None))[0]
        cell_name = old.netlist.instances[instance][0] if instance else ''
        slow = any(kind in cell_name for kind in DELAY_CELLS)
        x, y = places.get(instance, center)
        rank = (slow, abs(x - center[0]) + abs(y - center[1]), old.depth[net], net)
        if value not in by_value or rank < by_value[value][0]:
            by_value[value] = (rank, net)

    # Copy the new cones down to nets that the old netlist has
    new_cells = {}
    new_nets = {}
    connections = []

    def old_net_for(net):
        value = new.value(net)
        if value in by_value:
            return by_value[value][1]
        if net in new_nets:
            return new_nets[net]
        instance, _ = new.driver[net]
        cell_name, pins = new.netlist.instances[instance]
        if cells[cell_name].sequential:
            sys.exit('the cone of %s reaches %s, which the old netlist lacks' % (net, instance))
        new_nets[net] = '%snet_%d' % (prefix, len(new_nets))
        copy = {}
        for pin, pin_net in pins.items():
            if pin in cells[cell_name].outputs:
                copy[pin] = new_nets[net] if pin_net == net else None
            else:
                copy[pin] = old_net_for(pin_net)
        new_cells['%s%d' % (prefix, len(new_cells))] = (cell_name, copy, instance)
        return new_nets[net]

    rewired = 0
    held = 0
    for name, _ in changed:
        old_cell, old_pins = old.netlist.instances[name]
        new_cell, new_pins = new.netlist.instances[name]
        pin = 'D'
        if pin not in new_pins or pin not in old_pins:
            sys.exit('%s has no D pin in both netlists' % name)

        # Put a multiplexer before a register that only gained a hold
        select = hold_select(old, new, old_pins[pin], new_pins[pin], new_pins['Q'])
        if select is not None:
            select_net, keep_when_high = select
            output = '%snet_%d' % (prefix, len(new_nets))
            new_nets[('hold', name)] = output
            inputs = (old_pins[pin], old_pins['Q']) if keep_when_high else (old_pins['Q'], old_pins[pin])
            new_cells['%s%d' % (prefix, len(new_cells))] = (
                HOLD_MUX, {'A0': inputs[0], 'A1': inputs[1], 'S': old_net_for(select_net), 'X': output}, name)
            connections.append((name, pin, old_pins[pin], output))
            held += 1
            continue
        rewires = rewire_driver(old, new, old_pins[pin], new_pins[pin])
        if rewires is None:
            target = old_net_for(new_pins[pin])
            connections.append((name, pin, old_pins[pin], target))
            continue
        rewired += 1
        for instance, driver_pin, old_net, new_net in rewires:
            connections.append((instance, driver_pin, old_net, old_net_for(new_net)))
    print('%d of %d next states mended by a hold multiplexer, %d by rewiring the old gate before the register'
          % (held, len(changed), rewired))

    # Check the patched next states
    patched = dict(old.netlist.instances)
    for name, (cell_name, copy, _) in new_cells.items():
        patched[name] = (cell_name, {pin: net for pin, net in copy.items() if net})
    for name, pin, _, target in connections:
        cell_name, pins = patched[name]
        pins = dict(pins)
        pins[pin] = target
        patched[name] = (cell_name, pins)
    check = read_verilog.__globals__['Netlist']()
    check.ports = old.netlist.ports
    check.instances = patched
    check.aliases = old.netlist.aliases
    patched_design = Design(check, cells, 'patched')
    for name in new_states:
        if patched_design.state_inputs(name) != new.state_inputs(name):
            sys.exit('patched next state of %s differs from the new netlist' % name)
    print('patched next states equal the new netlist on %d patterns' % (PATTERNS + len(FORCED)))
    return changed, new_cells, new_nets, connections, patched, patched_design



def prove(patched, new, registers, work):
    """Prove the next states equal, or return the first failing one and its inputs."""
    os.makedirs(work, exist_ok=True)
    outputs_patched = [(str(index), patched.netlist.instances[name][1]['D']) for index, name in enumerate(registers)]
    outputs_new = [(str(index), new.netlist.instances[name][1]['D']) for index, name in enumerate(registers)]
    keys = {}
    for _ in range(2):
        patched.write_blif(os.path.join(work, 'patched.blif'), outputs_patched, keys)
        new.write_blif(os.path.join(work, 'new.blif'), outputs_new, keys)
    result = subprocess.run(['yosys-abc', '-c', 'miter %s %s; iprove; write_cex -n %s' % (
        os.path.join(work, 'patched.blif'), os.path.join(work, 'new.blif'), os.path.join(work, 'cex.txt'))],
        capture_output=True, text=True, timeout=1800)
    log = result.stdout + result.stderr
    with open(os.path.join(work, 'prove.log'), 'w') as handle:
        handle.write(log)
    if 'UNSATISFIABLE' in log:
        return None
    if 'SATISFIABLE' not in log:
        sys.exit('the proof ended without a verdict, see %s' % os.path.join(work, 'prove.log'))
    names = {name: key for key, name in keys.items()}
    pattern = {}
    for line in open(os.path.join(work, 'cex.txt')):
        found = re.match(r'^(\S+)@0=([01])$', line.strip())
        if found and found.group(1) in names:
            pattern[names[found.group(1)]] = int(found.group(2))
    if not pattern:
        sys.exit('the proof failed without a counterexample, see %s' % os.path.join(work, 'prove.log'))
    return 'a patched register', pattern


def main():
    global MASK
    parser = argparse.ArgumentParser()
    parser.add_argument('--old', required=True, help='routed netlist')
    parser.add_argument('--new', required=True, help='netlist synthesized from the new RTL')
    parser.add_argument('--liberty', required=True, nargs='+')
    parser.add_argument('--prefix', default='eco_')
    parser.add_argument('--def', dest='def_file', help='placed DEF of the routed netlist')
    parser.add_argument('--out', required=True, help='patch as JSON')
    parser.add_argument('--tcl', help='patch as Tcl lists for the layout')
    parser.add_argument('--prove-prefix', default='u_rx_word.', help='registers whose next states are proved')
    parser.add_argument('--rounds', type=int, default=20)
    parser.add_argument('--work', required=True, help='folder for the proofs')
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    print('reading', arguments.old)
    old_netlist = read_verilog(arguments.old)
    print('reading', arguments.new)
    new_netlist = read_verilog(arguments.new)
    align_register_names(old_netlist, new_netlist, cells)
    old = Design(old_netlist, cells, 'old')
    new = Design(new_netlist, cells, 'new')

    # Pair the registers and macros by name
    old_states = state_elements(old)
    new_states = state_elements(new)
    only_new = sorted(set(new_states) - set(old_states))
    only_old = sorted(set(old_states) - set(new_states))
    print('registers and macros: %d old, %d new, %d only new, %d only old'
          % (len(old_states), len(new_states), len(only_new), len(only_old)))
    if only_new:
        sys.exit('new registers need their own placement and clock: %s' % ' '.join(only_new[:20]))

    places = read_places(arguments.def_file) if arguments.def_file else {}

    # Refine the patterns until the patched cones are proved equal
    # Random patterns can take two different functions for one, for example
    # where a byte is compared with a constant, so each patch is proved equal
    # to the new netlist, and each counterexample joins the patterns.
    checked = sorted(name for name in new_states if name.startswith(arguments.prove_prefix))
    for attempt in range(1, arguments.rounds + 1):
        old.reset()
        new.reset()
        changed, new_cells, new_nets, connections, patched, patched_design = build_patch(
            old, new, cells, new_states, places, arguments.prefix)
        counterexample = prove(patched_design, new, checked, arguments.work)
        if counterexample is None:
            print('patched next states of %d registers proved equal to the new netlist' % len(checked))
            break
        print('round %d: counterexample at %s, added to the patterns' % (attempt, counterexample[0]))
        FORCED.append(counterexample[1])
        MASK = (1 << (PATTERNS + len(FORCED))) - 1
    else:
        sys.exit('no proof after %d rounds' % arguments.rounds)

    # Sweep gates that drive nothing any more
    loads = {}
    for name, (cell_name, pins) in patched.items():
        for pin, net in pins.items():
            if pin in cells[cell_name].inputs:
                loads.setdefault(net, set()).add(name)
    removed = []
    queue = sorted({old_net for _, _, old_net, _ in connections})
    while queue:
        net = queue.pop()
        if net in old.netlist.ports or net not in old.driver:
            continue
        if any(not old_is_diode(patched, load, cells) for load in loads.get(net, ())):
            continue
        instance, _ = old.driver[net]
        if instance in removed:
            continue
        cell_name, pins = patched[instance]
        cell = cells[cell_name]
        if cell.sequential:
            continue
        outputs = [pins[pin] for pin in cell.outputs if pin in pins]
        if any(loads.get(output) and not all(old_is_diode(patched, load, cells) for load in loads[output])
               for output in outputs):
            continue
        removed.append(instance)
        for output in outputs:
            removed.extend(sorted(load for load in loads.get(output, ()) if load not in removed))
        for pin in cell.inputs:
            if pin in pins:
                loads.get(pins[pin], set()).discard(instance)
                queue.append(pins[pin])

    patch = {
        'changed': [{'instance': name, 'pin': pin, 'old_net': old_net, 'new_net': target}
                    for name, pin, old_net, target in connections],
        'nets': sorted(new_nets.values()),
        'cells': [{'name': name, 'cell': cell_name, 'pins': copy, 'from': origin}
                  for name, (cell_name, copy, origin) in new_cells.items()],
        'removed': [{'name': name, 'cell': old.netlist.instances[name][0]} for name in removed],
    }
    with open(arguments.out, 'w') as handle:
        json.dump(patch, handle, indent=1)
    if arguments.tcl:
        write_tcl(arguments.tcl, patch)
    print('patch: %d inputs rewired, %d cells and %d nets added, %d cells removed'
          % (len(connections), len(new_cells), len(new_nets), len(removed)))
    return 0


def hold_select(old, new, old_net, new_net, q_net):
    """A new-netlist net that selects between the old next state and Q.

    The new next state must equal either the old one or the register's own
    output on every pattern. The select is sought in the new next state's
    cone, a few gates deep, in either polarity.
    """
    old_value = old.value(old_net)
    new_value = new.value(new_net)
    q_value = new.value(q_net)
    if new_value == old_value or (new_value ^ old_value) & (new_value ^ q_value):
        return None
    differ = old_value ^ q_value
    keep = ~(new_value ^ q_value) & differ & MASK
    frontier = [new_net]
    seen = set()
    for _ in range(6):
        following = []
        for net in frontier:
            if net in seen or net not in new.driver:
                continue
            seen.add(net)
            value = new.value(net)
            if value & differ == keep:
                return net, True
            if ~value & differ & MASK == keep:
                return net, False
            instance, _ = new.driver[net]
            cell_name, pins = new.netlist.instances[instance]
            if new.cells[cell_name].sequential:
                continue
            following.extend(pins[pin] for pin in new.cells[cell_name].inputs if pin in pins)
        frontier = following
    return None


def rewire_driver(old, new, old_net, new_net):
    """Pins of the old gate before a register that can take new nets.

    The gate is the first one behind buffers and delay cells that drive
    nothing else. Up to two of its inputs are tried with each input net of the
    new netlist's gate, and the first set that gives the new next state wins.
    """
    goal = new.value(new_net)
    while True:
        if old_net not in old.driver or len(old.loads.get(old_net, ())) != 1:
            return None
        instance, output = old.driver[old_net]
        cell_name, pins = old.netlist.instances[instance]
        cell = old.cells[cell_name]
        if cell.sequential:
            return None
        if len(cell.inputs) == 1 and cell.outputs[output] in ('(A)', 'A'):
            old_net = pins['A']
            continue
        break
    while new_net in new.driver:
        new_instance, _ = new.driver[new_net]
        new_cell_name, new_pins = new.netlist.instances[new_instance]
        new_cell = new.cells[new_cell_name]
        if len(new_cell.inputs) == 1 and list(new_cell.outputs.values())[0] in ('(A)', 'A'):
            new_net = new_pins['A']
            continue
        break
    if new_net not in new.driver:
        return None
    candidates = sorted({net for pin, net in new_pins.items() if pin in new_cell.inputs})
    inputs = {pin: old.value(pins[pin]) for pin in cell.inputs if pin in pins}
    function = compiled(cell, output)
    for count in (1, 2):
        for chosen in itertools.combinations(sorted(inputs), count):
            for nets in itertools.product(candidates, repeat=count):
                trial = dict(inputs)
                for pin, net in zip(chosen, nets):
                    trial[pin] = new.value(net)
                if function(trial, MASK) == goal:
                    return [(instance, pin, pins[pin], net) for pin, net in zip(chosen, nets)]
    return None


def read_places(path):
    """Placed origin of each component of a DEF file."""
    places = {}
    inside = False
    pattern = re.compile(r'^\s*-\s+(\S+)\s+\S+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)')
    with open(path) as handle:
        for line in handle:
            if line.startswith('COMPONENTS'):
                inside = True
            elif line.startswith('END COMPONENTS'):
                break
            elif inside:
                found = pattern.match(line)
                if found:
                    places[found.group(1).replace('\\', '')] = (int(found.group(2)), int(found.group(3)))
    if not places:
        sys.exit('%s: no placed components' % path)
    return places


def braced(text):
    return '{%s}' % text


def write_tcl(path, patch):
    """Write the patch as four Tcl lists for the layout's ECO stage."""
    with open(path, 'w') as handle:
        handle.write('# Generated by scripts/eco/find_patch.py from the routed and the new netlist\n')
        handle.write('set eco_nets {\n')
        for net in patch['nets']:
            handle.write('  %s\n' % braced(net))
        handle.write('}\nset eco_cells {\n')
        for cell in patch['cells']:
            pins = ' '.join('%s %s' % (pin, braced(net)) for pin, net in sorted(cell['pins'].items()) if net)
            handle.write('  {%s %s {%s}}\n' % (braced(cell['name']), cell['cell'], pins))
        handle.write('}\nset eco_rewires {\n')
        for change in patch['changed']:
            handle.write('  {%s %s %s %s}\n' % (braced(change['instance']), change['pin'],
                                                 braced(change['old_net']), braced(change['new_net'])))
        handle.write('}\nset eco_removed {\n')
        for cell in patch['removed']:
            handle.write('  %s\n' % braced(cell['name']))
        handle.write('}\n')


def old_is_diode(instances, name, cells):
    return 'diode' in instances[name][0]


if __name__ == '__main__':
    sys.exit(main())
