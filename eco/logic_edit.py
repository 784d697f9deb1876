import gzip
import os
import random
import re
import sys

WALKER = 'u_walker/'
DIRECTION = 'u_walker/inbound'
T_BIT = 'head_record[70]'
CHUNK_TYPE = ['head_record[%d]' % bit for bit in range(78, 86)]
CHUNK_KIND = ['head_record[86]', 'head_record[87]']
CHUNK_TAG_LOW = ['head_record[%d]' % bit for bit in range(88, 94)]
CHUNK_LENGTH = ['head_record[%d]' % bit for bit in range(54, 70)]
# The walker's descriptor register takes the name of the walker's output port that it drives.
PACKET_TAG = ['u_walker/walk_desc[%d]' % bit for bit in range(72, 104)]
PACKET_TAG_LOW = ['u_walker/walk_desc[%d]' % bit for bit in range(106, 112)]
LOCAL_TAG = ['u_walker/local_tag[%d]' % bit for bit in range(32)]
REMOTE_TAG = ['u_walker/record[%d]' % bit for bit in range(32, 64)]
TYPE_ABORT = 6
TYPE_SHUTDOWN_COMPLETE = 14
VECTORS = 8192

# New cells are SLVT, since the compare's copy and the select lie on the tag rule's path.
FAST = 'ASAP7_75t_SL'

# LIBERTY FUNCTIONS
LIBRARY = os.environ['FLOW_HOME'] + '/platforms/asap7/lib/NLDM/'
GROUPS = {'AO': '211120', 'INVBUF': '220122', 'OA': '211120', 'SIMPLE': '211120'}
FLOPS = ('DFFHQN', 'SDFH')


def read_functions():
    functions = {}
    for group, date in GROUPS.items():
        text = gzip.open('%sasap7sc7p5t_%s_RVT_SS_nldm_%s.lib.gz' % (LIBRARY, group, date), 'rt').read()
        starts = [match for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+?)_ASAP7_75t_R"?\s*\)', text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            inputs = []
            outputs = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                name = pin.group(1)
                if name in ('VDD', 'VSS'):
                    continue
                head = body[pin.end():pin.end() + 3000].split('timing')[0]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', head)
                function = re.search(r'function\s*:\s*"([^"]*)"', head)
                if direction and direction.group(1) == 'input':
                    inputs.append(name)
                elif function:
                    outputs[name] = function.group(1)
            compiled = {}
            for pin, function in outputs.items():
                expression = function.replace('!', '~').replace('*', '&').replace('+', '|')
                compiled[pin] = eval('lambda mask, %s: (%s) & mask' % (', '.join(inputs), expression))
            functions[match.group(1)] = (inputs, compiled, outputs)
    return functions


FUNCTIONS = read_functions()


def cell_base(master):
    match = re.match(r'(\w+?)_ASAP7_75t_\w+$', master)
    return match.group(1) if match else master


def polarity_cell(base):
    if base.startswith(('BUF', 'HB')):
        return 0
    if base.startswith(('INV', 'CKINV')):
        return 1
    return None


# VERILOG NETLISTS
def tokens(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    return [token[1:] if token.startswith('\\') else token
            for token in re.findall(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bh][0-9a-fA-F]+|\d+|[(){}.,;:\[\]=#]", text)]


def read_reference(words, position):
    if words[position] == '{':
        atoms = []
        position += 1
        while words[position] != '}':
            if words[position] == ',':
                position += 1
                continue
            part, position = read_reference(words, position)
            atoms.extend(part)
        return atoms, position + 1
    word = words[position]
    if words[position + 1] == '[' and words[position + 3] == ']':
        return ['%s[%s]' % (word, words[position + 2])], position + 4
    if words[position + 1] == '[' and words[position + 3] == ':':
        high, low = int(words[position + 2]), int(words[position + 4])
        step = -1 if high >= low else 1
        return ['%s[%d]' % (word, bit) for bit in range(high, low + step, step)], position + 6
    return [word], position + 1


def bits_of(atoms, widths):
    bits = []
    for atom in atoms:
        constant = re.match(r"(\d+)'([bh])([0-9a-fA-F]+)$", atom)
        if constant:
            width = int(constant.group(1))
            value = int(constant.group(3), 2 if constant.group(2) == 'b' else 16)
            bits.extend("1'b%d" % ((value >> bit) & 1) for bit in range(width - 1, -1, -1))
        elif atom in widths:
            high, low = widths[atom]
            step = -1 if high >= low else 1
            bits.extend('%s[%d]' % (atom, bit) for bit in range(high, low + step, step))
        else:
            bits.append(atom)
    return bits


def read_modules(path):
    words = tokens(open(path).read())
    modules = {}
    position = 0
    while position < len(words):
        if words[position] != 'module':
            position += 1
            continue
        name = words[position + 1]
        while words[position] != ';':
            position += 1
        position += 1
        module = {'directions': {}, 'widths': {}, 'cells': [], 'assigns': []}
        while words[position] != 'endmodule':
            word = words[position]
            if word in ('input', 'output', 'inout', 'wire'):
                position += 1
                high = None
                if words[position] == '[':
                    high, low = int(words[position + 1]), int(words[position + 3])
                    position += 5
                while words[position] != ';':
                    if words[position] != ',':
                        net = words[position]
                        if high is not None:
                            module['widths'][net] = (high, low)
                        if word != 'wire':
                            for bit in bits_of([net], module['widths']):
                                module['directions'][bit] = word
                    position += 1
                position += 1
            elif word == 'assign':
                left, position = read_reference(words, position + 1)
                right, position = read_reference(words, position + 1)
                module['assigns'].append((left, right))
                position += 1
            else:
                master, instance = word, words[position + 1]
                position += 3
                pins = {}
                while words[position] != ')':
                    if words[position] == ',':
                        position += 1
                        continue
                    pin = words[position + 1]
                    if words[position + 3] == ')':
                        position += 4
                        continue
                    pins[pin], position = read_reference(words, position + 3)
                    position += 1
                module['cells'].append((master, instance, pins))
                position += 2
        modules[name] = module
        position += 1
    return modules


class Netlist:
    def __init__(self, path, top='sat_slice'):
        modules = read_modules(path)
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                parent[net] = parent.get(parent[net], parent[net])
                net = parent[net]
            return net

        def join(first, second):
            first, second = find(first), find(second)
            if first == second:
                return
            if second.startswith("1'b") or (not first.startswith("1'b") and len(second) < len(first)):
                first, second = second, first
            parent[second] = first

        leaves = []

        def expand(name, prefix, ports):
            module = modules[name]
            widths = module['widths']

            def net(bit):
                if bit.startswith("1'b"):
                    return bit
                return ports.get(bit, prefix + bit)
            for left, right in module['assigns']:
                for first, second in zip(bits_of(left, widths), bits_of(right, widths)):
                    join(net(first), net(second))
            for master, instance, pins in module['cells']:
                if master in modules:
                    inner = {}
                    for pin, atoms in pins.items():
                        for port_bit, bit in zip(bits_of([pin], modules[master]['widths']), bits_of(atoms, widths)):
                            inner[port_bit] = net(bit)
                    expand(master, prefix + instance + '/', inner)
                else:
                    connections = {}
                    for pin, atoms in pins.items():
                        bits = bits_of(atoms, widths)
                        if len(bits) == 1:
                            connections[pin] = net(bits[0])
                        else:
                            for position, bit in enumerate(reversed(bits)):
                                connections['%s[%d]' % (pin, position)] = net(bit)
                    leaves.append((master, prefix + instance, connections))
        expand(top, '', {})
        self.inputs = [find(bit) for bit, direction in modules[top]['directions'].items() if direction == 'input']
        self.outputs = [find(bit) for bit, direction in modules[top]['directions'].items() if direction == 'output']
        self.cells = {instance: [master, {pin: find(net) for pin, net in pins.items()}] for master, instance, pins in leaves}
        self.index()

    def index(self):
        self.driver = {}
        self.loads = {}
        self.registers = {}
        self.sources = {}
        for instance, (master, pins) in self.cells.items():
            base = cell_base(master)
            if base.startswith(FLOPS):
                name = re.sub(r'\$_[A-Z0-9_]+_$', '', instance)
                self.registers[name] = (instance, pins.get('D'), pins.get('QN'))
                if pins.get('QN'):
                    self.sources[pins['QN']] = ('register', name)
                continue
            if base.startswith('TIEHI'):
                self.sources[pins['H']] = ('constant', 1)
                continue
            if base.startswith('TIELO'):
                self.sources[pins['L']] = ('constant', 0)
                continue
            if base not in FUNCTIONS:
                for pin, net in pins.items():
                    self.sources.setdefault(net, ('macro', instance + '/' + pin))
                continue
            inputs, compiled, _ = FUNCTIONS[base]
            for pin in compiled:
                if pin in pins:
                    self.driver[pins[pin]] = (instance, pin)
            for pin in inputs:
                if pin in pins:
                    self.loads.setdefault(pins[pin], []).append((instance, pin))
        for net in self.inputs:
            self.sources.setdefault(net, ('input', net))
        self.sources["1'b0"] = ('constant', 0)
        self.sources["1'b1"] = ('constant', 1)
        self.order = []
        state = {}
        for net in list(self.driver):
            stack = [(net, False)]
            while stack:
                current, expanded = stack.pop()
                if state.get(current) == 2 or current not in self.driver:
                    continue
                if expanded:
                    state[current] = 2
                    self.order.append(current)
                    continue
                if state.get(current) == 1:
                    raise RuntimeError('combinational loop at ' + current)
                state[current] = 1
                stack.append((current, True))
                instance, _ = self.driver[current]
                master, pins = self.cells[instance]
                for pin in FUNCTIONS[cell_base(master)][0]:
                    if pins.get(pin) is not None and state.get(pins[pin]) != 2:
                        stack.append((pins[pin], False))

    def simulate(self, values, forced, mask):
        state = {}
        for net, source in self.sources.items():
            if source[0] == 'constant':
                state[net] = mask if source[1] else 0
            elif source[0] == 'register':
                state[net] = ~values[source[1]] & mask
            elif source[0] == 'macro':
                state[net] = random.Random(source[1]).getrandbits(mask.bit_length())
            else:
                state[net] = values.get(source[1], 0)
        state.update({net: value for net, value in forced.items() if net in state or net in self.driver})
        for net in self.order:
            if net in forced:
                continue
            instance, pin = self.driver[net]
            master, pins = self.cells[instance]
            inputs, compiled, _ = FUNCTIONS[cell_base(master)]
            state[net] = compiled[pin](mask, *[state.get(pins.get(name), 0) for name in inputs])
        return state

    def tree(self, root, polarity):
        # Nets that carry root's signal through buffers and inverters, with their polarity
        found = {root: polarity}
        queue = [root]
        while queue:
            net = queue.pop()
            for instance, pin in self.loads.get(net, []):
                master, pins = self.cells[instance]
                flip = polarity_cell(cell_base(master))
                if flip is not None and pins.get('Y') not in found:
                    found[pins['Y']] = found[net] ^ flip
                    queue.append(pins['Y'])
        return found

    def support(self, net, limit):
        # Registers, inputs and macro pins that a net depends on, or None past limit cells
        seen = set()
        leaves = set()
        queue = [net]
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            if len(seen) > limit:
                return None, seen
            if current in self.driver:
                instance, _ = self.driver[current]
                master, pins = self.cells[instance]
                queue.extend(pins[pin] for pin in FUNCTIONS[cell_base(master)][0] if pin in pins)
            else:
                leaves.add(self.sources.get(current, ('open', current))[1])
        return leaves, seen


# STIMULUS
# Every register and input is random, and the walker's chunk and packet fields are biased
# towards ABORT and SHUTDOWN COMPLETE chunks that pass the earlier rules, with packet tags that
# equal one of the record tags, differ from one in a bit, or are 0.
def stimulus(registers, inputs, seed):
    generator = random.Random(seed)
    packed = {name: generator.getrandbits(VECTORS) for name in registers}
    for name in inputs:
        if name not in ('scan_en', 'test_mode'):
            packed[name] = generator.getrandbits(VECTORS)
    biased = PACKET_TAG + PACKET_TAG_LOW + LOCAL_TAG + REMOTE_TAG
    missing = [name for name in biased if name not in packed]
    if missing:
        sys.exit('logic_edit: no register %s in the netlist (%d of the biased fields missing)'
                 % (missing[0], len(missing)))
    columns = {name: [(packed[name] >> index) & 1 for index in range(VECTORS)] for name in biased}
    forced_names = CHUNK_TYPE + CHUNK_KIND + CHUNK_TAG_LOW + CHUNK_LENGTH + [T_BIT]
    forced_columns = {name: [generator.getrandbits(1) for _ in range(VECTORS)] for name in forced_names}

    for index in range(VECTORS):
        def put(target, names, value):
            for bit, name in enumerate(names):
                target[name][index] = (value >> bit) & 1

        def get(names):
            return sum(columns[name][index] << bit for bit, name in enumerate(names))
        put(forced_columns, CHUNK_TYPE, generator.choice([TYPE_ABORT, TYPE_SHUTDOWN_COMPLETE] * 4
                                                         + [0, 1, 2, 3, 4, 5, 7, 8, 10, 11, 128, 193, generator.getrandbits(8)]))
        if generator.random() < 0.7:
            put(forced_columns, CHUNK_KIND, 0)
        if generator.random() < 0.8:
            put(forced_columns, CHUNK_TAG_LOW, get(PACKET_TAG_LOW))
        if generator.random() < 0.5:
            put(forced_columns, CHUNK_LENGTH, generator.getrandbits(16) | 0x8000)
        local, remote = get(LOCAL_TAG), get(REMOTE_TAG)
        choice = generator.random()
        if choice < 0.3:
            put(columns, PACKET_TAG, local)
        elif choice < 0.6:
            put(columns, PACKET_TAG, remote)
        elif choice < 0.8:
            put(columns, PACKET_TAG, generator.choice([local, remote]) ^ (1 << generator.randrange(32)))
        elif choice < 0.9:
            put(columns, PACKET_TAG, 0)
            if generator.random() < 0.5:
                put(columns, generator.choice([LOCAL_TAG, REMOTE_TAG]), 0)

    def pack(bits):
        return int(''.join(str(bit) for bit in reversed(bits)), 2)
    for name, bits in columns.items():
        packed[name] = pack(bits)
    forced = {name: pack(bits) for name, bits in forced_columns.items()}
    return packed, forced


def compare(edited, patched, seed):
    mask = (1 << VECTORS) - 1
    registers = sorted(set(edited.registers) | set(patched.registers))
    values, forced = stimulus(registers, sorted(set(edited.inputs) | set(patched.inputs)), seed)
    first = edited.simulate(values, forced, mask)
    second = patched.simulate(values, forced, mask)
    differing = []
    for name in registers:
        if name not in edited.registers or name not in patched.registers:
            if not name.startswith('spare_'):
                differing.append(name + ' (only one side)')
            continue
        if first[edited.registers[name][1]] != second[patched.registers[name][1]]:
            differing.append(name)
    for instance, (master, pins) in patched.cells.items():
        if cell_base(master) in FUNCTIONS or cell_base(master).startswith(FLOPS) or instance not in edited.cells:
            continue
        for pin, net in pins.items():
            other = edited.cells[instance][1].get(pin)
            if net in patched.driver and first.get(other) != second[net]:
                differing.append(instance + '/' + pin)
    for net in patched.outputs:
        if not net.startswith('scan_out') and first.get(net) != second.get(net):
            differing.append(net)
    return differing


# EDIT
# The patch moves the reflected term out of the tag rule and the reason and into the select of
# the tag compare. The term enters the frozen netlist only at the walker gates that read the
# chunk's T bit. A reader that gives the term alone has its loads tied inactive and drives the
# new select. A reader that merges the term into other logic has its T bit pin tied inactive
# instead. The compare is the logic that depends on the packet tag, the record tags and the
# direction alone, and is taken where it meets the term nearest to the readers.
MEETING_DEPTH = 3                              # gate levels searched below the readers


def reflected_term(netlist, seed):
    # Simulated nets of the frozen netlist, and the vector of the reflected term
    mask = (1 << VECTORS) - 1
    values, forced = stimulus(sorted(netlist.registers), netlist.inputs, seed)
    state = netlist.simulate(values, forced, mask)
    abort = shutdown_complete = mask
    for bit, name in enumerate(CHUNK_TYPE):
        abort &= forced[name] if (TYPE_ABORT >> bit) & 1 else ~forced[name] & mask
        shutdown_complete &= forced[name] if (TYPE_SHUTDOWN_COMPLETE >> bit) & 1 else ~forced[name] & mask
    return state, (abort | shutdown_complete) & forced[T_BIT], mask


def find_edit(netlist, state, reflected, mask):
    direction = netlist.tree(netlist.registers[DIRECTION][2], 1)

    # T bit readers, more than one where synthesis shared the decode or timing repair cloned a
    # gate. Each is sorted by simulation, since its cell does not show what it merges.
    t_bit = netlist.tree(T_BIT, 0)
    readers = sorted((instance, pin, t_bit[net]) for net in t_bit for instance, pin in netlist.loads.get(net, [])
                     if instance.startswith(WALKER) and polarity_cell(cell_base(netlist.cells[instance][0])) is None)
    if not readers:
        raise RuntimeError('no walker gate reads ' + T_BIT)
    sources = []
    merging = []
    for instance, pin, polarity in readers:
        output = netlist.cells[instance][1]['Y']
        if state[output] == reflected:
            sources.append((instance, output, 0))
        elif state[output] == ~reflected & mask:
            sources.append((instance, output, 1))
        else:
            merging.append((instance, pin, polarity))

    # Old uses of the term, tied to the level that a chunk without the T bit gives
    term_nets = set(t_bit)
    ties = []
    for _, output, polarity in sources:
        for net, level in netlist.tree(output, polarity).items():
            term_nets.add(net)
            for instance, pin in netlist.loads.get(net, []):
                if polarity_cell(cell_base(netlist.cells[instance][0])) is None:
                    ties.append((instance, pin, level))
    ties.extend(merging)

    # Select term. With no reader that gives it alone, a NAND2 rebuilds it from a merging
    # reader's T bit and the chunk type decode beside it.
    term_cell = None
    if sources:
        term = sources[0][1:]
    else:
        for instance, pin, polarity in merging:
            pins = netlist.cells[instance][1]
            for other in FUNCTIONS[cell_base(netlist.cells[instance][0])][0]:
                partner = pins.get(other)
                if polarity == 0 and other != pin and partner and state[pins[pin]] & state.get(partner, 0) == reflected:
                    term_cell = {'A': pins[pin], 'B': partner}
                    break
            if term_cell:
                break
        if not term_cell:
            raise RuntimeError('no net carries the reflected term, and no T bit reader pairs the T bit with the chunk type')
        term = (WALKER + 'reflected_n', 1)

    # Tag compare: the inputs that depend on the packet tag, the record tags and the direction
    # alone, first at the gates with a tied pin, else at the gates that they drive
    allowed = set(PACKET_TAG + LOCAL_TAG + REMOTE_TAG + [DIRECTION])
    tied_pins = {(instance, pin) for instance, pin, _ in ties}
    gates = sorted({instance for instance, _, _ in ties})
    visited = set(gates)
    moves = []
    cone = set()
    for _ in range(MEETING_DEPTH):
        for instance in gates:
            master, pins = netlist.cells[instance]
            for pin in FUNCTIONS[cell_base(master)][0]:
                net = pins.get(pin)
                if net is None or net in term_nets or (instance, pin) in tied_pins:
                    continue
                leaves, seen = netlist.support(net, 5000)
                if leaves is not None and DIRECTION in leaves and leaves <= allowed:
                    moves.append((instance, pin, net))
                    cone |= seen
        if moves:
            break
        following = set()
        for instance in gates:
            output = netlist.cells[instance][1].get('Y')
            for net in netlist.tree(output, 0) if output else []:
                for load, _ in netlist.loads.get(net, []):
                    if load not in visited and polarity_cell(cell_base(netlist.cells[load][0])) is None:
                        following.add(load)
        visited |= following
        gates = sorted(following)
    if not moves:
        raise RuntimeError('no tag compare found within %d gates of the T bit readers %s'
                           % (MEETING_DEPTH, ' '.join(instance for instance, _, _ in readers)))

    # The compare gates that the direction reaches
    reached = set()
    queue = [net for net in direction if net in cone]
    while queue:
        net = queue.pop()
        for instance, pin in netlist.loads.get(net, []):
            output = netlist.cells[instance][1].get('Y')
            if output in cone and output not in direction and output not in reached:
                reached.add(output)
                queue.append(output)
    return {'readers': readers, 'sources': sources, 'merging': merging, 'direction': direction, 'ties': ties,
            'term': term, 'term_cell': term_cell, 'reached': sorted(reached), 'moves': moves}


def apply_edit(netlist, edit):
    # The compare is copied with its direction pins inverted, which gives the other side's result,
    # and the reflected term selects between the two results where the compare meets the tag rule.
    # The term arrives late, so it stays out of the compare. The copies of a direction net's pins
    # share an inverter of that net, so their loads stay spread as the placement left them.
    cells = []
    near = {}
    tie_nets = {}
    for level in sorted({level for _, _, level in edit['ties']}):
        tie_nets[level] = WALKER + ('tie_high' if level else 'tie_low')
        cells.append((WALKER + 'eco_' + tie_nets[level][len(WALKER):],
                      'TIEHIx1_ASAP7_75t_L' if level else 'TIELOx1_ASAP7_75t_L', {'H' if level else 'L': tie_nets[level]}))
    term_net, term_polarity = edit['term']
    if edit['term_cell']:
        cells.append((WALKER + 'eco_reflected_n', 'NAND2x1_' + FAST, dict(edit['term_cell'], Y=term_net)))
    other_polarity = WALKER + ('reflected' if term_polarity else 'reflected_n')
    cells.append((WALKER + 'eco_' + other_polarity[len(WALKER):], 'INVx2_' + FAST, {'A': term_net, 'Y': other_polarity}))
    reflected_true, reflected_false = (other_polarity, term_net) if term_polarity else (term_net, other_polarity)

    reached = edit['reached']
    direction = edit['direction']
    copies = {net: '%stag_flip_%d' % (WALKER, number) for number, net in enumerate(reached)}
    inverted = {}
    for number, net in enumerate(reached):
        instance, _ = netlist.driver[net]
        master, pins = netlist.cells[instance]
        compiled = FUNCTIONS[cell_base(master)][1]
        copy_pins = {}
        for pin, pin_net in pins.items():
            if pin in compiled:
                copy_pins[pin] = copies[net]
            elif pin_net in copies:
                copy_pins[pin] = copies[pin_net]
            elif pin_net in direction:
                if pin_net not in inverted:
                    inverted[pin_net] = '%sdirection_flip_%d' % (WALKER, len(inverted))
                    cells.append(('%seco_direction_flip_%d' % (WALKER, len(inverted) - 1), 'INVx2_' + FAST,
                                  {'A': pin_net, 'Y': inverted[pin_net]}))
                copy_pins[pin] = inverted[pin_net]
            else:
                copy_pins[pin] = pin_net
        name = '%seco_tag_flip_%d' % (WALKER, number)
        cells.append((name, cell_base(master) + '_' + FAST, copy_pins))
        near[name] = instance

    selected = {}
    pins = [(instance, pin, tie_nets[level]) for instance, pin, level in edit['ties']]
    for instance, pin, net in edit['moves']:
        if net not in selected:
            selected[net] = '%stag_differs_%d' % (WALKER, len(selected))
            cells.append(('%seco_tag_differs_%d' % (WALKER, len(selected) - 1), 'AO22x2_' + FAST,
                          {'A1': copies[net], 'A2': reflected_true, 'B1': net, 'B2': reflected_false, 'Y': selected[net]}))
        pins.append((instance, pin, selected[net]))

    # The original compare takes the select's delay too, and its gates become SLVT to carry it
    swaps = []
    for net in reached:
        instance, _ = netlist.driver[net]
        master = netlist.cells[instance][0]
        if not master.endswith('_' + FAST):
            swaps.append((instance, cell_base(master) + '_' + FAST))
    for name, master, cell_pins in cells:
        netlist.cells[name] = [master, dict(cell_pins)]
    for instance, master in swaps:
        netlist.cells[instance][0] = master
    for instance, pin, net in pins:
        netlist.cells[instance][1][pin] = net
    netlist.index()
    return cells, near, pins, swaps


def main():
    frozen_path, patched_path, edit_path = sys.argv[1:4]
    frozen = Netlist(frozen_path)
    patched = Netlist(patched_path)
    state, reflected, mask = reflected_term(frozen, 1)
    edit = find_edit(frozen, state, reflected, mask)
    print('logic_edit: T bit readers %s give the term alone, %s merge it; the compare meets it at %s'
          % (' '.join(instance for instance, _, _ in edit['sources']) or 'none',
             ' '.join(instance for instance, _, _ in edit['merging']) or 'none',
             ' '.join('%s/%s' % (instance, pin) for instance, pin, _ in edit['moves'])))

    before = compare(frozen, patched, 2)
    cells, near, pins, swaps = apply_edit(frozen, edit)
    after = compare(frozen, patched, 3)
    print('logic_edit: %d registers, outputs or macro pins differ from the patched synthesis before the edit (%s), %d after (%s)'
          % (len(before), ' '.join(before[:6]), len(after), ' '.join(after[:6])))
    if not before or after:
        sys.exit(1)

    with open(edit_path, 'w') as output:
        for name, master, cell_pins in cells:
            output.write('cell %s %s %s %s\n' % (name, master, near.get(name, '-'), ' '.join('%s %s' % pin for pin in cell_pins.items())))
        for instance, pin, net in pins:
            output.write('pin %s %s %s\n' % (instance, pin, net))
        for instance, master in swaps:
            output.write('swap %s %s\n' % (instance, master))
    print('logic_edit: %d cells added, %d swapped to SLVT, %d pins moved' % (len(cells), len(swaps), len(pins)))


main()
