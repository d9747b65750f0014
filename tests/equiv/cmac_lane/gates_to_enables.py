# Clock gates to flop enables in a flat RTLIL netlist

import re
import sys

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().split('\n')

# Split the module into cell blocks and other lines
cells = []
others = []
index = 0
while index < len(lines):
    line = lines[index]
    match = re.match(r'\s*cell (\S+) (\S+)$', line)
    if match:
        block = [line]
        while not lines[index].strip() == 'end':
            index += 1
            block.append(lines[index])
        cells.append({'type': match.group(1), 'name': match.group(2), 'lines': block,
                      'ports': {m.group(1): m.group(2) for m in
                                (re.match(r'\s*connect \\(\S+) (.+)$', l) for l in block) if m},
                      'params': {m.group(1): m.group(2) for m in
                                 (re.match(r'\s*parameter \\(\S+) (.+)$', l) for l in block) if m}})
        others.append(('cell', len(cells) - 1))
    else:
        others.append(('line', line))
    index += 1

# Resolve single-wire aliases
parent = {}

def find(name):
    while parent.get(name, name) != name:
        name = parent[name]
    return name

for kind, item in others:
    if kind == 'line':
        match = re.match(r'\s*connect (\S+) (\S+)$', item)
        if match and '[' not in item and '{' not in item and "'" not in item:
            parent[find(match.group(1))] = find(match.group(2))

clock = find('\\clk')

# Find each gate's latch and its enable, past the latch's own clock mux
mux_by_output = {find(cell['ports']['Y']): cell for cell in cells if cell['type'] == '$mux'}

latch_enable = {}
for cell in cells:
    if cell['type'] == '$dlatch':
        assert find(cell['ports']['EN']) == clock, cell['name']
        assert cell['params']['EN_POLARITY'] == '0' and cell['params']['WIDTH'] == '1', cell['name']
        enable = cell['ports']['D']
        mux = mux_by_output.get(find(enable))
        if mux and find(mux['ports']['S']) == clock:
            assert mux['ports']['B'] == "1'x", mux['name']
            enable = mux['ports']['A']
        latch_enable[find(cell['ports']['Q'])] = enable

gate_enable = {}
for cell in cells:
    if cell['type'] == '$and':
        a, b = find(cell['ports']['A']), find(cell['ports']['B'])
        if a == clock and b in latch_enable:
            gate_enable[find(cell['ports']['Y'])] = latch_enable[b]
        elif b == clock and a in latch_enable:
            gate_enable[find(cell['ports']['Y'])] = latch_enable[a]

print(f'gates_to_enables: {len(latch_enable)} latches, {len(gate_enable)} gated clocks')
assert len(latch_enable) == len(gate_enable)

# Rewrite each gated flop as an enabled flop on the main clock
converted = 0
dropped = set()
for number, cell in enumerate(cells):
    if cell['type'] == '$and' and find(cell['ports']['Y']) in gate_enable:
        dropped.add(number)
    elif cell['type'] == '$dlatch':
        dropped.add(number)
    elif cell['type'] == '$dff':
        clock_net = find(cell['ports']['CLK'])
        if clock_net == clock:
            continue
        assert clock_net in gate_enable, f'{cell["name"]} on {clock_net}'
        block = [l.replace('cell $dff ', 'cell $dffe ', 1) if l.strip().startswith('cell ') else l
                 for l in cell['lines']]
        block = [re.sub(r'connect \\CLK .*$', 'connect \\\\CLK \\\\clk', l) for l in block]
        block.insert(-1, '    parameter \\EN_POLARITY 1')
        block.insert(-1, f'    connect \\EN {gate_enable[clock_net]}')
        cell['lines'] = block
        converted += 1
    elif 'CLK' in cell['ports']:
        assert find(cell['ports']['CLK']) == clock, f'{cell["name"]} on another clock'

print(f'gates_to_enables: {converted} flops take an enable')

# Write the netlist, latches passing their enables through
output = []
for kind, item in others:
    if kind == 'line':
        output.append(item)
    elif item not in dropped:
        output.extend(cells[item]['lines'])
    else:
        # Drop the attributes of a removed cell
        while output and output[-1].strip().startswith('attribute'):
            output.pop()
        if cells[item]['type'] == '$dlatch':
            output.append(f'  connect {cells[item]["ports"]["Q"]} {cells[item]["ports"]["D"]}')

# Check no gated clock is still read
for net in gate_enable:
    for line in output:
        if re.search(re.escape(net) + r'(\s|$)', line) and not line.strip().startswith(('wire', 'attribute', 'connect ' + net)):
            if re.match(r'\s*connect \S+ \S+$', line):
                continue
            sys.exit(f'gates_to_enables: {net} still read: {line.strip()}')
open(target, 'w').write('\n'.join(output))
