#!/usr/bin/env python3
"""Compare the registers that a register's next state reads in the RTL and
in a netlist.

Both designs come as Yosys JSON of the flat top: the RTL after proc and
flatten, the netlist with the cells read as black boxes from Liberty. For
each register named, the script walks back from its data, enable and reset
inputs (and, in the netlist, from the enable of the clock gate on its clock)
through logic to register outputs, and prints the registers that only one
design reads. A register bit of the RTL goes by every name that Yosys keeps
for it; a netlist register goes by its instance name without the suffix
that synthesis gives it.

A register that only the netlist reads is where the netlist was built from
a relation between registers rather than from the RTL's expressions, such
as a register joined with another that equals it from reset on. One that
only the RTL reads may be logic that synthesis found redundant, as the RTL
is walked without simplification. The script judges nothing: it exits 1
only when it can't read its inputs or a register named is missing from one
design.

    register_fanin.py RTL.json NETLIST.json REGISTER...
"""
import json
import re
import sys

FLOP_RTL = re.compile(r'\$(a|s)?(dff|dffe|sdffe|sdffce|adffe|aldff|aldffe|dffsr|dffsre|dlatch|adlatch)$')
FLOP_GATE = re.compile(r'(DFF|SDF|ASYNC|DHL|DLL)')
PASS_GATE = re.compile(r'(BUF|INV|CKINV|HB)')


class Design:
    def __init__(self, path, gate, top):
        modules = json.load(open(path))['modules']
        if top not in modules:
            sys.exit('%s: no module %s' % (path, top))
        module = modules[top]
        self.gate = gate
        self.cells = module['cells']
        self.driver = {}
        self.flops = set()
        for name, cell in self.cells.items():
            kind = cell['type']
            if (FLOP_GATE.match(kind) if gate else FLOP_RTL.match(kind)):
                self.flops.add(name)
            for pin, bits in cell['connections'].items():
                if self.direction(name, pin) == 'output':
                    for bit in bits:
                        if isinstance(bit, int):
                            self.driver[bit] = name
        self.names = {}
        for net, info in module['netnames'].items():
            if info.get('hide_name'):
                continue
            width = len(info['bits'])
            for index, bit in enumerate(info['bits']):
                if isinstance(bit, int):
                    self.names.setdefault(bit, set()).add(net if width == 1 else '%s[%d]' % (net, index))

    def direction(self, cell, pin):
        return self.cells[cell].get('port_directions', {}).get(pin)

    def inputs(self, cell):
        return [bit for pin, bits in self.cells[cell]['connections'].items()
                if self.direction(cell, pin) == 'input' for bit in bits]

    def instance_name(self, cell):
        return re.sub(r'\$_.*$', '', cell.lstrip('\\'))

    def find(self, register):
        """The flop cell and the bit position of REGISTER, or None."""
        if self.gate:
            for cell in self.flops:
                if self.instance_name(cell) == register:
                    return cell, None
            return None
        for cell in self.flops:
            for index, bit in enumerate(self.cells[cell]['connections'].get('Q', [])):
                if register in self.names.get(bit, ()):
                    return cell, index
        return None

    def next_state_bits(self, cell, index):
        conn = self.cells[cell]['connections']
        bits = []
        if self.gate:
            for pin, pins in conn.items():
                if pin != 'CLK' and self.direction(cell, pin) == 'input':
                    bits += pins
            for bit in conn.get('CLK', []):
                source = self.driver.get(bit)
                while source is not None and PASS_GATE.match(self.cells[source]['type']):
                    ins = self.inputs(source)
                    source = self.driver.get(ins[0]) if ins else None
                if source is not None and self.cells[source]['type'].startswith('ICG'):
                    bits += self.cells[source]['connections'].get('ENA', [])
                    bits += self.cells[source]['connections'].get('SE', [])
            return bits
        width = len(conn.get('Q', []))
        for pin, pins in conn.items():
            if pin in ('Q', 'CLK'):
                continue
            bits += [pins[index]] if len(pins) == width and width > 1 else pins
        return bits

    def fanin(self, bits):
        """Register names (a set per register bit) that BITS depend on."""
        seen, found, stack = set(), [], list(bits)
        while stack:
            bit = stack.pop()
            if not isinstance(bit, int) or bit in seen:
                continue
            seen.add(bit)
            cell = self.driver.get(bit)
            if cell is None:
                continue
            if cell in self.flops:
                if self.gate:
                    found.append({self.instance_name(cell)})
                else:
                    found.append(self.names.get(bit, {'?'}))
                continue
            if self.cells[cell]['type'].startswith('fake'):
                continue
            stack.extend(self.inputs(cell))
        return found


def main(argv):
    if len(argv) < 4:
        sys.exit(__doc__)
    rtl = Design(argv[1], False, 'etsch_niu')
    gate = Design(argv[2], True, 'etsch_niu')
    missing = 0
    for register in argv[3:]:
        a, b = rtl.find(register), gate.find(register)
        if a is None or b is None:
            print('%s: not found in the %s' % (register, 'RTL' if a is None else 'netlist'))
            missing += 1
            continue
        rtl_sources = rtl.fanin(rtl.next_state_bits(*a))
        gate_sources = set().union(*gate.fanin(gate.next_state_bits(*b)))
        rtl_all = set().union(*rtl_sources) if rtl_sources else set()
        only_rtl = sorted(min(names) for names in rtl_sources if not names & gate_sources)
        only_gate = sorted(gate_sources - rtl_all)
        print('%s: reads %d register bits in the RTL, %d in the netlist' % (register, len(rtl_sources), len(gate_sources)))
        print('  only in the RTL:     %s' % (', '.join(only_rtl) or '-'))
        print('  only in the netlist: %s' % (', '.join(only_gate) or '-'))
    return 1 if missing else 0


if __name__ == '__main__':
    sys.exit(main(sys.argv))
