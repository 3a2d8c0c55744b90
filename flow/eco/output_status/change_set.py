# Change set between two synthesized netlists
import argparse
import collections
import fnmatch
import json
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', '..', 'scripts', 'tech'))
import liberty  # noqa: E402

TIE_TYPES = {'sg13g2_tiehi': 1, 'sg13g2_tielo': 0}
NUMBERED = re.compile(r'(^|\.)_\d+_$')
SIGNATURE_WORDS = 8
# Exhaustive proofs enumerate 2**N input values in one integer per net.
PROOF_INPUTS = 16
# Nets of equal signature tried for each gate output, the likeliest first.
CANDIDATES = 6
# Node limit of a decision diagram for a cone past PROOF_INPUTS.
DIAGRAM_NODES = 200000


def read_lef_directions(paths):
    directions = collections.defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path, errors='replace') as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = words[1]
                elif words[0] == 'PIN' and macro:
                    pin = words[1]
                elif words[0] == 'DIRECTION' and macro and pin:
                    directions[macro][pin] = words[1].lower()
                elif words[0] == 'END' and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == 'END' and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def read_functions(path):
    """Output functions of the combinational cells, as parsed trees."""
    functions = {}
    for name, cell in liberty.library_cells(path).items():
        if any(group.kind in ('ff', 'latch', 'statetable') for group in cell.groups):
            continue
        outputs = {}
        for pin in cell.children('pin'):
            if pin.get('direction') == 'output' and pin.get('function'):
                outputs[pin.name()] = liberty.Function(pin.get('function')).tree
        if outputs:
            functions[name] = outputs
    return functions


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == 'pin':
        return values[tree[1]]
    if kind == 'const':
        return mask if tree[1] else 0
    if kind == 'not':
        return ~evaluate(tree[1], values, mask) & mask
    left = evaluate(tree[1], values, mask)
    right = evaluate(tree[2], values, mask)
    if kind == 'and':
        return left & right
    if kind == 'or':
        return left | right
    return left ^ right


class Diagram:
    """A reduced ordered binary decision diagram, for cones too wide to enumerate."""

    def __init__(self, limit):
        self.limit = limit
        self.nodes = [(1 << 30, 0, 0), (1 << 30, 1, 1)]
        self.unique = {}
        self.memo = {}

    def make(self, variable, low, high):
        if low == high:
            return low
        key = (variable, low, high)
        node = self.unique.get(key)
        if node is None:
            if len(self.nodes) > self.limit:
                raise OverflowError('decision diagram over %d nodes' % self.limit)
            node = len(self.nodes)
            self.nodes.append(key)
            self.unique[key] = node
        return node

    def variable(self, index):
        return self.make(index, 0, 1)

    def ite(self, f, g, h):
        if f == 1:
            return g
        if f == 0:
            return h
        if g == h:
            return g
        if g == 1 and h == 0:
            return f
        key = (f, g, h)
        if key in self.memo:
            return self.memo[key]
        top = min(self.nodes[f][0], self.nodes[g][0], self.nodes[h][0])
        parts = []
        for branch in (1, 2):
            parts.append(self.ite(*[self.nodes[node][branch] if self.nodes[node][0] == top else node
                                    for node in (f, g, h)]))
        result = self.make(top, parts[0], parts[1])
        self.memo[key] = result
        return result

    def evaluate(self, tree, values):
        kind = tree[0]
        if kind == 'pin':
            return values[tree[1]]
        if kind == 'const':
            return 1 if tree[1] else 0
        if kind == 'not':
            return self.ite(self.evaluate(tree[1], values), 0, 1)
        left = self.evaluate(tree[1], values)
        right = self.evaluate(tree[2], values)
        if kind == 'and':
            return self.ite(left, right, 0)
        if kind == 'or':
            return self.ite(left, 1, right)
        return self.ite(left, self.ite(right, 0, 1), right)


def split_items(text):
    items, depth, current = [], 0, ''
    for character in text:
        if character == '{':
            depth += 1
        elif character == '}':
            depth -= 1
        if character == ',' and depth == 0:
            items.append(current)
            current = ''
        else:
            current += character
    if current.strip():
        items.append(current)
    return items


class Netlist:
    def __init__(self, path, directions, functions):
        self.path = path
        self.directions = directions
        self.functions = functions
        self.widths = {}
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.alias = {}
        self.parse(open(path).read())
        self.connect()

    # expand a connection into bits, most significant first
    def bits(self, text):
        text = text.strip()
        if text.startswith('{'):
            result = []
            for item in split_items(text[1:-1]):
                result.extend(self.bits(item))
            return result
        constant = re.match(r"^(\d+)'([bhd])([0-9a-fA-FxXzZ]+)$", text)
        if constant:
            width = int(constant.group(1))
            digits = constant.group(3).lower().replace('x', '0').replace('z', '0')
            value = int(digits, {'b': 2, 'h': 16, 'd': 10}[constant.group(2)])
            return ['const%d' % ((value >> index) & 1) for index in reversed(range(width))]
        if text.startswith('\\'):
            return [text[1:].strip()]
        selected = re.match(r'^([A-Za-z_][A-Za-z0-9_$]*)\s*\[(\d+)(?::(\d+))?\]$', text)
        if selected:
            name, high, low = selected.group(1), int(selected.group(2)), selected.group(3)
            low = high if low is None else int(low)
            step = -1 if high >= low else 1
            return ['%s[%d]' % (name, index) for index in range(high, low + step, step)]
        if self.widths.get(text) is not None:
            high, low = self.widths[text]
            step = -1 if high >= low else 1
            return ['%s[%d]' % (text, index) for index in range(high, low + step, step)]
        return [text]

    def parse(self, text):
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        body = text[text.index(');') + 2:]
        body = body[:body.index('endmodule')] if 'endmodule' in body else body
        for statement in re.split(r';\s*\n', body):
            statement = statement.strip()
            if not statement:
                continue
            declared = re.match(r'^(input|output|wire|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\S+?)\s*;?$', statement)
            if declared:
                kind, high, low, name = declared.groups()
                escaped = name.startswith('\\')
                name = name[1:] if escaped else name
                self.widths[name] = (int(high), int(low)) if high is not None else None
                if kind in ('input', 'output'):
                    bits = [name] if escaped else self.bits(name)
                    (self.inputs if kind == 'input' else self.outputs).extend(bits)
                continue
            assigned = re.match(r'^assign\s+(.+?)\s*=\s*(.+?)\s*;?$', statement, re.S)
            if assigned:
                for target, source in zip(self.bits(assigned.group(1)), self.bits(assigned.group(2))):
                    self.alias[target] = source
                continue
            instance = re.match(r'^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*;?$', statement, re.S)
            if not instance:
                raise SystemExit('change_set: cannot read "%s" in %s' % (statement[:80], self.path))
            cell_type, name, connections = instance.groups()
            name = name[1:] if name.startswith('\\') else name
            known = self.directions.get(cell_type, {})
            pins = {}
            for pin, expression in re.findall(r'\.(\w+)\s*\((.*?)\)\s*(?:,|$)', connections, re.S):
                bits = self.bits(expression) if expression.strip() else []
                if len(bits) == 1 and pin in known:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins['%s[%d]' % (pin, index)] = bit
            self.cells[name] = {'type': cell_type, 'pins': pins}

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def direction(self, cell_type, pin):
        known = self.directions.get(cell_type)
        if known is None:
            raise SystemExit('change_set: no LEF for cell type %s' % cell_type)
        if pin not in known:
            raise SystemExit('change_set: %s has no pin %s in its LEF' % (cell_type, pin))
        return known[pin]

    def connect(self):
        self.driver = {'const0': ('const', 0), 'const1': ('const', 1)}
        self.sinks = collections.defaultdict(list)
        for name in self.inputs:
            self.driver[name] = ('port', name)
        for name, cell in self.cells.items():
            cell['pins'] = {pin: self.resolve(net) for pin, net in cell['pins'].items()}
            for pin, net in cell['pins'].items():
                if self.direction(cell['type'], pin) != 'output':
                    self.sinks[net].append(('cell', name, pin))
                elif cell['type'] in TIE_TYPES:
                    self.driver[net] = ('const', TIE_TYPES[cell['type']])
                elif net in self.driver:
                    raise SystemExit('change_set: %s has two drivers in %s' % (net, self.path))
                else:
                    self.driver[net] = ('cell', name, pin)
        for name in self.outputs:
            self.sinks[self.resolve(name)].append(('port', name))

    def combinational(self, name):
        return self.cells[name]['type'] in self.functions and self.cells[name]['type'] not in TIE_TYPES

    def output_pins(self, name):
        cell = self.cells[name]
        return [pin for pin in cell['pins'] if self.direction(cell['type'], pin) == 'output']

    def input_pins(self, name):
        cell = self.cells[name]
        return [pin for pin in cell['pins'] if self.direction(cell['type'], pin) != 'output']

    def source_key(self, net):
        """The primary input that a net is, or None for a gate's output."""
        source = self.driver.get(net)
        if source is None:
            return ('undriven', net)
        if source[0] == 'port':
            return ('port', source[1])
        if source[0] == 'const':
            return ('const', source[1])
        if self.combinational(source[1]):
            return None
        return ('cell', source[1], source[2])

    def order(self):
        """Gate outputs in topological order."""
        done, result = set(), []
        for start in sorted(self.driver):
            if start in done or self.source_key(start) is not None:
                continue
            stack = [(start, False)]
            while stack:
                net, expanded = stack.pop()
                if net in done:
                    continue
                if expanded:
                    done.add(net)
                    result.append(net)
                    continue
                stack.append((net, True))
                name = self.driver[net][1]
                for pin in self.input_pins(name):
                    child = self.cells[name]['pins'][pin]
                    if child not in done and self.source_key(child) is None:
                        stack.append((child, False))
        return result


class Prover:
    """Proves nets of the patched netlist equal to nets of the base, over shared inputs and proved cut points."""

    def __init__(self, old, new, shared, translate):
        self.old = old
        self.new = new
        self.shared = shared
        self.translate = translate
        self.pairs = {}
        self.skipped = 0
        self.partners = collections.defaultdict(list)
        self.width = 64 * SIGNATURE_WORDS
        self.mask = (1 << self.width) - 1
        generator = random.Random(1)
        self.random = {}
        for key in shared:
            self.random[key] = self.pattern(generator)
        self.signature_old = self.simulate(old, lambda key: self.random.get(key) if key in shared else None, generator)
        self.signature_new = self.simulate(new, lambda key: self.random.get(self.shared_key(key)), generator)

    def pattern(self, generator):
        # Half the words are even, the rest lean towards 0 or 1, so that wide compares and saturation are exercised.
        value = 0
        for word in range(SIGNATURE_WORDS):
            bits = generator.getrandbits(64)
            for _ in range(word // 2):
                extra = generator.getrandbits(64)
                bits = bits & extra if word % 2 else bits | extra
            value |= bits << (64 * word)
        return value

    def shared_key(self, key):
        key = self.translate.get(key, key)
        return key if key in self.shared else None

    def simulate(self, netlist, lookup, generator):
        values = {}
        for net, source in netlist.driver.items():
            key = netlist.source_key(net)
            if key is None:
                continue
            if key[0] == 'const':
                values[net] = self.mask if key[1] else 0
            else:
                known = lookup(key)
                values[net] = known if known is not None else self.pattern(generator)
        for net in netlist.order():
            name, pin = netlist.driver[net][1], netlist.driver[net][2]
            cell = netlist.cells[name]
            inputs = {item: values.get(cell['pins'][item], 0) for item in netlist.input_pins(name)}
            values[net] = evaluate(netlist.functions[cell['type']][pin], inputs, self.mask)
        return values

    def cone(self, netlist, net, cut):
        """Gates from a net down to primary inputs or cut points, and the leaves reached."""
        gates, leaves, stack, seen = [], [], [net], set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current != net and current in cut:
                leaves.append(current)
                continue
            key = netlist.source_key(current)
            if key is not None:
                leaves.append(current)
                continue
            gates.append(current)
            name = netlist.driver[current][1]
            for pin in netlist.input_pins(name):
                stack.append(netlist.cells[name]['pins'][pin])
        return gates, leaves

    def evaluate_cone(self, netlist, net, values, function):
        values = dict(values)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            name, pin = netlist.driver[current][1], netlist.driver[current][2]
            cell = netlist.cells[name]
            missing = [cell['pins'][item] for item in netlist.input_pins(name) if cell['pins'][item] not in values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {item: values[cell['pins'][item]] for item in netlist.input_pins(name)}
            values[current] = function(netlist.functions[cell['type']][pin], inputs)
            stack.pop()
        return values[net]

    @staticmethod
    def driver_name(netlist, net):
        return netlist.driver[net][1]

    def leaf_variable(self, netlist, leaf, is_new):
        """A name for what a leaf stands for, shared between the two netlists where they agree."""
        key = netlist.source_key(leaf)
        if key is not None and key[0] == 'const':
            return key
        if is_new:
            if leaf in self.pairs:
                return ('net', self.pairs[leaf])
            if key is not None and self.shared_key(key) is not None:
                return self.shared_key(key)
            return ('new', leaf)
        if key is not None and key in self.shared:
            return key
        return ('net', leaf)

    def prove(self, new_net, old_net):
        if self.signature_new.get(new_net) != self.signature_old.get(old_net):
            return False
        new_gates, new_leaves = self.cone(self.new, new_net, self.pairs)
        aligned = {self.pairs[leaf] for leaf in new_leaves if leaf in self.pairs}
        attempts = [(new_leaves, self.cone(self.old, old_net, aligned)[1]),
                    (self.cone(self.new, new_net, {})[1], self.cone(self.old, old_net, {})[1])]
        for new_leaves, old_leaves in attempts:
            names_new = {leaf: self.leaf_variable(self.new, leaf, True) for leaf in new_leaves}
            names_old = {leaf: self.leaf_variable(self.old, leaf, False) for leaf in old_leaves}
            if any(name[0] == 'new' for name in names_new.values()):
                continue
            if self.compare(new_net, old_net, names_new, names_old):
                return True
        return False

    def compare(self, new_net, old_net, names_new, names_old):
        support = []
        for name in list(names_new.values()) + list(names_old.values()):
            if name[0] != 'const' and name not in support:
                support.append(name)
        if len(support) <= PROOF_INPUTS:
            size = 1 << len(support)
            mask = (1 << size) - 1
            truth = {}
            for index, name in enumerate(support):
                block = (1 << (1 << index)) - 1
                pattern = 0
                for start in range(1 << index, size, 1 << (index + 1)):
                    pattern |= block << start
                truth[name] = pattern
            for name in list(names_new.values()) + list(names_old.values()):
                if name[0] == 'const':
                    truth[name] = mask if name[1] else 0
            return self.evaluate_cone(self.new, new_net, {leaf: truth[name] for leaf, name in names_new.items()},
                                      lambda tree, values: evaluate(tree, values, mask)) == \
                self.evaluate_cone(self.old, old_net, {leaf: truth[name] for leaf, name in names_old.items()},
                                   lambda tree, values: evaluate(tree, values, mask))
        diagram = Diagram(DIAGRAM_NODES)
        nodes = {}
        for index, name in enumerate(support):
            nodes[name] = diagram.variable(index)
        for name in list(names_new.values()) + list(names_old.values()):
            if name[0] == 'const':
                nodes[name] = 1 if name[1] else 0
        try:
            return self.evaluate_cone(self.new, new_net, {leaf: nodes[name] for leaf, name in names_new.items()},
                                      diagram.evaluate) == \
                self.evaluate_cone(self.old, old_net, {leaf: nodes[name] for leaf, name in names_old.items()},
                                   diagram.evaluate)
        except OverflowError:
            self.skipped += 1
            return False

    def run(self):
        by_signature = collections.defaultdict(list)
        for net, signature in self.signature_old.items():
            if self.old.driver.get(net, ('',))[0] in ('cell', 'const'):
                by_signature[signature].append(net)
        by_structure = {}
        for name, cell in self.old.cells.items():
            if self.old.combinational(name):
                inputs = tuple(sorted((pin, cell['pins'][pin]) for pin in self.old.input_pins(name)))
                for pin in self.old.output_pins(name):
                    by_structure[(cell['type'], pin, inputs)] = cell['pins'][pin]
        proved = 0
        for net in self.new.order():
            candidates = by_signature.get(self.signature_new[net], [])
            if not candidates:
                continue
            name, pin = self.new.driver[net][1], self.new.driver[net][2]
            cell = self.new.cells[name]
            inputs = []
            for item in self.new.input_pins(name):
                child = cell['pins'][item]
                key = self.new.source_key(child)
                inputs.append((item, self.pairs.get(child) or self.old_net_of(key)))
            structural = by_structure.get((cell['type'], pin, tuple(sorted(inputs))))
            unit = name.rsplit('.', 1)[0] if '.' in name else ''
            ordered = sorted(set(candidates), key=lambda item: (item != structural, item != net,
                                                                not item.startswith(unit), item))
            for candidate in ordered[:CANDIDATES]:
                if self.prove(net, candidate):
                    self.pairs[net] = candidate
                    self.partners[candidate].append(net)
                    proved += 1
                    break
        return proved

    def old_net_of(self, key):
        """The base net that a shared primary input of the patched netlist is."""
        if key is None:
            return None
        key = self.translate.get(key, key)
        if key[0] == 'port':
            return key[1]
        if key[0] == 'const':
            return 'const%d' % key[1]
        if key[0] == 'cell' and key[1] in self.old.cells:
            return self.old.cells[key[1]]['pins'].get(key[2])
        return None

    def same_in_base(self, first, second):
        """Two nets of the base netlist carry one function, such as a net and its buffered copy."""
        if first == second:
            return True
        if self.signature_old.get(first) != self.signature_old.get(second):
            return False
        leaves = {}
        for net in (first, second):
            leaves[net] = {leaf: self.leaf_variable(self.old, leaf, False) for leaf in self.cone(self.old, net, {})[1]}
        support = []
        for names in leaves.values():
            for name in names.values():
                if name[0] != 'const' and name not in support:
                    support.append(name)
        diagram = Diagram(DIAGRAM_NODES)
        nodes = {name: diagram.variable(index) for index, name in enumerate(support)}
        try:
            values = []
            for net in (first, second):
                variables = {leaf: (1 if name[1] else 0) if name[0] == 'const' else nodes[name]
                             for leaf, name in leaves[net].items()}
                values.append(self.evaluate_cone(self.old, net, variables, diagram.evaluate))
            return values[0] == values[1]
        except OverflowError:
            return False

    def equal(self, new_net, old_net):
        if self.pairs.get(new_net) == old_net:
            return True
        return self.prove(new_net, old_net)


def driver_chain(netlist, net):
    """The net's driver and, through plain buffers, the drivers upstream, for buffers that the back end removed."""
    chain, seen = [], set()
    while net not in seen:
        seen.add(net)
        source = netlist.driver.get(net)
        if source is None:
            break
        chain.append(list(source))
        if source[0] != 'cell' or not re.match(r'^sg13g2_buf_\d+$', netlist.cells[source[1]]['type']):
            break
        net = netlist.cells[source[1]]['pins']['A']
    return chain


def family(cell_type):
    """A cell's function without its size, a scan flop counting as its plain twin."""
    return re.sub(r'^sg13g2_s(df)', r'sg13g2_\1', re.sub(r'_\d+$', '', cell_type))


def unit_of(name):
    return name.rsplit('.', 1)[0] if '.' in name else ''


def main():
    parser = argparse.ArgumentParser(description='Cell and net changes from a base to a patched synthesized netlist.')
    parser.add_argument('base')
    parser.add_argument('patched')
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--liberty', required=True, help='standard-cell Liberty, for the cell functions')
    parser.add_argument('--out', required=True, help='change set, JSON')
    parser.add_argument('--report', required=True)
    parser.add_argument('--check', action='store_true',
                        help='the base is a layout netlist, which must already do what the patched netlist does')
    parser.add_argument('--inserted', nargs='*', default=[],
                        help='output ports that the back end drives otherwise, such as scan outputs (* allowed)')
    options = parser.parse_args()

    # read both netlists
    directions = read_lef_directions(options.lef)
    functions = read_functions(options.liberty)
    old = Netlist(options.base, directions, functions)
    new = Netlist(options.patched, directions, functions)
    print('change_set: base %d cells, patched %d cells' % (len(old.cells), len(new.cells)))
    if sorted(old.inputs) != sorted(new.inputs) or sorted(old.outputs) != sorted(new.outputs):
        print('change_set: FAIL the patched netlist has other ports')
        return 1

    # keep registers, memories, partitions and clock gates by name
    def kept(name):
        if name not in old.cells or name not in new.cells:
            return False
        old_type, new_type = old.cells[name]['type'], new.cells[name]['type']
        return not old.combinational(name) and not new.combinational(name) and old_type not in TIE_TYPES \
            and family(old_type) == family(new_type)

    anchors = {name: name for name in new.cells if kept(name)}

    # pair unnamed registers of one unit and type, which synthesis numbers like gates
    unnamed = collections.defaultdict(lambda: ([], []))
    for netlist, side in ((old, 0), (new, 1)):
        for name, cell in sorted(netlist.cells.items()):
            if not netlist.combinational(name) and cell['type'] not in TIE_TYPES and NUMBERED.search(name) \
                    and name not in anchors:
                unnamed[(unit_of(name), family(cell['type']))][side].append(name)
    for (unit, kind), (old_names, new_names) in sorted(unnamed.items()):
        if len(old_names) == len(new_names):
            for new_name, old_name in zip(new_names, old_names):
                anchors[new_name] = old_name
                if new_name != old_name:
                    print('change_set: unnamed register %s of the patched netlist is %s of the base' % (new_name, old_name))
    shared = {('port', name) for name in new.inputs} | {('const', 0), ('const', 1)}
    translate = {}
    for name, old_name in anchors.items():
        for pin in new.output_pins(name):
            shared.add(('cell', old_name, pin))
            translate[('cell', name, pin)] = ('cell', old_name, pin)

    # prove gate outputs of the patched netlist equal to nets of the base
    prover = Prover(old, new, shared, translate)
    proved = prover.run()
    print('change_set: %d of %d gate outputs proved equal to base nets' % (proved, len(new.order())))

    # choose what each needed net of the patched netlist connects to
    added, targets = {}, {}

    def old_ref(net):
        if net is None:
            return None
        source = old.driver.get(net)
        if source and source[0] == 'const':
            return {'const': source[1]}
        return {'old': net}

    def choose(net, current=None):
        key = new.source_key(net)
        if key is not None:
            if key[0] == 'const':
                return {'const': key[1]}
            if key[0] == 'port':
                if current is not None and prover.same_in_base(current, key[1]):
                    return old_ref(current)
                return old_ref(key[1])
            if key[0] == 'undriven':
                raise SystemExit('change_set: FAIL %s is undriven in the patched netlist' % net)
            name, pin = key[1], key[2]
            if name in anchors:
                target = old.cells[anchors[name]]['pins'].get(pin)
                if target is not None and current is not None and prover.same_in_base(current, target):
                    return old_ref(current)
                return old_ref(target) or {'new': net}
            added.setdefault(name, None)
            return {'new': net}
        if current is not None and prover.equal(net, current):
            return old_ref(current)
        if net not in targets:
            if net in prover.pairs:
                targets[net] = old_ref(prover.pairs[net])
            else:
                targets[net] = {'new': net}
                added.setdefault(new.driver[net][1], None)
        return targets[net]

    rewired, ports = [], []
    for name, old_name in sorted(anchors.items()):
        for pin in new.input_pins(name):
            current = old.cells[old_name]['pins'].get(pin)
            target = choose(new.cells[name]['pins'][pin], current)
            if target != old_ref(current):
                rewired.append({'cell': old_name, 'pin': pin, 'from': current, 'to': target})
        for pin in new.output_pins(name):
            if not old.cells[old_name]['pins'].get(pin) and new.sinks.get(new.cells[name]['pins'][pin]):
                rewired.append({'cell': old_name, 'pin': pin, 'from': None,
                                'to': {'new': new.cells[name]['pins'][pin]}})
    for port in sorted(new.outputs):
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in options.inserted):
            continue
        current = old.resolve(port)
        target = choose(new.resolve(port), current if old.driver.get(current, ('',))[0] != 'port' else None)
        if target != old_ref(current):
            ports.append({'port': port, 'from': current, 'to': target})

    # needed cells of the patched netlist, found from their loads
    pending = [name for name in added if added[name] is None]
    while pending:
        name = pending.pop()
        if added[name] is not None:
            continue
        pins = {pin: choose(new.cells[name]['pins'][pin]) for pin in new.input_pins(name)}
        for pin in new.output_pins(name):
            pins[pin] = {'new': new.cells[name]['pins'][pin]}
        added[name] = pins
        pending.extend(item for item in added if added[item] is None and item not in pending)

    # base gates that keep their place with new inputs
    reused = {}

    def live_cells():
        nets = set()
        for item in references():
            if item[1] and 'old' in item[1]:
                nets.add(item[1]['old'])
        alive = set(anchors.values()) | set(reused)
        stack = list(nets)
        while stack:
            net = stack.pop()
            source = old.driver.get(net)
            if not source or source[0] != 'cell' or source[1] in alive:
                continue
            alive.add(source[1])
            for pin in old.input_pins(source[1]):
                stack.append(old.cells[source[1]]['pins'][pin])
        return alive

    def references():
        """Every load with the net it wants: (load, reference, base net it had)."""
        moved = {(item['cell'], item['pin']): item['to'] for item in rewired}
        for name in anchors.values():
            for pin in old.input_pins(name):
                current = old.cells[name]['pins'].get(pin)
                yield (('cell', name, pin), moved.get((name, pin), old_ref(current)), current)
        for name, pins in reused.items():
            for pin in old.input_pins(name):
                yield (('cell', name, pin), pins[pin], old.cells[name]['pins'][pin])
        for name, pins in added.items():
            for pin in new.input_pins(name):
                yield (('new', name, pin), pins[pin], None)
        moved_ports = {item['port']: item['to'] for item in ports}
        for port in old.outputs:
            yield (('port', port), moved_ports.get(port, old_ref(old.resolve(port))), old.resolve(port))

    def reuse(new_name, old_name):
        pins = added.pop(new_name)
        reused[old_name] = {pin: pins[pin] for pin in new.input_pins(new_name)}
        output_pin = new.output_pins(new_name)[0]
        output = {'new': new.cells[new_name]['pins'][output_pin]}
        replacement = {'old': old.cells[old_name]['pins'][output_pin]}
        for item in list(added.values()) + list(reused.values()):
            for pin, ref in item.items():
                if ref == output:
                    item[pin] = replacement
        for item in rewired + ports:
            if item['to'] == output:
                item['to'] = replacement

    def reusable(new_name, old_name, alive, wanted):
        if new_name not in added or not new.combinational(new_name) or len(new.output_pins(new_name)) != 1:
            return False
        if old_name in alive or old_name in reused or not old.combinational(old_name):
            return False
        if old.cells[old_name]['type'] != new.cells[new_name]['type']:
            return False
        return not wanted.get(old.cells[old_name]['pins'].get(new.output_pins(new_name)[0]))

    # first gates whose loads moved from the base gate to the new one, then gates of a unit sharing inputs
    for stage in ('loads', 'inputs'):
        while True:
            alive = live_cells()
            wanted = collections.defaultdict(set)
            for load, ref, current in references():
                if ref and 'old' in ref:
                    wanted[ref['old']].add(load)
            votes = collections.Counter()
            if stage == 'loads':
                for load, ref, current in references():
                    if not ref or 'new' not in ref or current is None:
                        continue
                    new_source, old_source = new.driver.get(ref['new']), old.driver.get(current)
                    if new_source and old_source and new_source[0] == 'cell' == old_source[0] \
                            and new_source[2] == old_source[2] \
                            and reusable(new_source[1], old_source[1], alive, wanted):
                        votes[(new_source[1], old_source[1])] += 1
            else:
                spare = collections.defaultdict(list)
                for name in old.cells:
                    if name not in alive and name not in reused and old.combinational(name):
                        spare[(unit_of(name), old.cells[name]['type'])].append(name)
                for new_name in sorted(added):
                    for old_name in spare.get((unit_of(new_name), new.cells[new_name]['type']), []):
                        if not reusable(new_name, old_name, alive, wanted):
                            continue
                        shared_inputs = sum(1 for pin in new.input_pins(new_name)
                                            if added[new_name][pin] == old_ref(old.cells[old_name]['pins'].get(pin)))
                        if shared_inputs:
                            votes[(new_name, old_name)] = shared_inputs
            if not votes:
                break
            taken_new, taken_old = set(), set()
            for (new_name, old_name), count in sorted(votes.items(), key=lambda item: (-item[1], item[0])):
                if new_name in taken_new or old_name in taken_old:
                    continue
                taken_new.add(new_name)
                taken_old.add(old_name)
                reuse(new_name, old_name)
            rewired = [item for item in rewired if item['to'] != old_ref(item['from'])]
            ports = [item for item in ports if item['to'] != old_ref(item['from'])]
    for name, pins in sorted(reused.items()):
        for pin in old.input_pins(name):
            current = old.cells[name]['pins'][pin]
            if pins[pin] != old_ref(current):
                rewired.append({'cell': name, 'pin': pin, 'from': current, 'to': pins[pin]})

    # base cells that still drive something stay, the rest go
    alive = live_cells()
    removed = sorted(name for name, cell in old.cells.items() if name not in alive and cell['type'] not in TIE_TYPES)
    for name in removed if not options.check else []:
        if not old.combinational(name) and name in new.cells and not new.combinational(name):
            print('change_set: FAIL %s %s is in both netlists but would be removed' % (old.cells[name]['type'], name))
            return 1
        if old.cells[name]['type'].startswith(('RM_', 'sg13g2_slgcp')) or old.cells[name]['type'] == 'mltc_beam':
            print('change_set: FAIL macro or clock gate %s would be removed' % name)
            return 1
    for unit in {unit_of(name) for name in removed} if not options.check else []:
        if all(name in removed for name in old.cells if unit_of(name) == unit and old.cells[name]['type'] not in TIE_TYPES):
            print('change_set: FAIL every cell of %s would be removed' % (unit or 'the top module'))
            return 1
    retyped = [{'name': old_name, 'from': old.cells[old_name]['type'], 'to': new.cells[name]['type']}
               for name, old_name in sorted(anchors.items()) if old.cells[old_name]['type'] != new.cells[name]['type']]

    # write the change set, with the drivers of every base net it names
    old_nets = {}
    for pins in added.values():
        for ref in pins.values():
            if 'old' in ref:
                old_nets[ref['old']] = driver_chain(old, ref['old'])
    for item in rewired + ports:
        for ref in ({'old': item['from']} if item['from'] else {}, item['to']):
            if ref and 'old' in ref:
                old_nets[ref['old']] = driver_chain(old, ref['old'])
    changes = {
        'added': [{'name': name, 'type': new.cells[name]['type'], 'pins': added[name],
                   'outputs': new.output_pins(name), 'sequential': not new.combinational(name)}
                  for name in sorted(added)],
        'removed': [{'name': name, 'type': old.cells[name]['type'],
                     'pins': {pin: net for pin, net in old.cells[name]['pins'].items()}} for name in removed],
        'retyped': retyped,
        'rewired': rewired,
        'ports': ports,
        'old_nets': old_nets,
        'base_cells': sorted(old.cells),
    }
    with open(options.out, 'w') as handle:
        json.dump(changes, handle, indent=1, sort_keys=True)

    # report
    lines = ['Change set from %s to %s' % (options.base, options.patched), '',
             'gate outputs proved equal   %6d of %d' % (proved, len(new.order())),
             'cells added                 %6d' % len(added),
             'cells removed               %6d' % len(removed),
             'registers retyped           %6d' % len(retyped),
             'base gates given new inputs %6d' % len(reused),
             'pins of kept cells rewired  %6d' % len(rewired),
             'output ports rewired        %6d' % len(ports), '']
    units = collections.Counter()
    for name in added:
        units[(unit_of(name), 'added')] += 1
    for name in removed:
        units[(unit_of(name), 'removed')] += 1
    for item in rewired:
        units[(unit_of(item['cell']), 'rewired')] += 1
    lines.append('%-24s %6s %8s %8s' % ('unit', 'added', 'removed', 'rewired'))
    for unit in sorted({key[0] for key in units}):
        lines.append('%-24s %6d %8d %8d' % (unit or '(top)', units[(unit, 'added')], units[(unit, 'removed')],
                                           units[(unit, 'rewired')]))
    lines.append('')
    for item in changes['added']:
        lines.append('added    %-16s %s' % (item['type'], item['name']))
    for item in changes['removed']:
        lines.append('removed  %-16s %s' % (item['type'], item['name']))
    for item in retyped:
        lines.append('retyped  %s from %s to %s' % (item['name'], item['from'], item['to']))
    for item in rewired:
        lines.append('rewired  %s/%s from %s to %s' % (item['cell'], item['pin'], item['from'], json.dumps(item['to'])))
    for item in ports:
        lines.append('port     %s from %s to %s' % (item['port'], item['from'], json.dumps(item['to'])))
    with open(options.report, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    for line in lines[2:9]:
        print('change_set: ' + line)
    if options.check:
        if added or rewired or ports:
            print('change_set: FAIL %s is not %s: %d cells to add, %d pins and %d ports to move, see %s' % (
                options.base, options.patched, len(added), len(rewired), len(ports), options.report))
            return 1
        print('change_set: PASS %s does what %s does, register by register' % (options.base, options.patched))
    return 0


if __name__ == '__main__':
    sys.exit(main())
