# Liberty reader
import itertools
import re

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')
COMMENT = re.compile(r'/\*.*?\*/', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ''

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def get(self, key, default=None):
        return self.attributes.get(key, default)


def unquote(text):
    if len(text) >= 2 and text[0] == '"' and text[-1] == '"':
        return text[1:-1]
    return text


def tokens(text):
    text = COMMENT.sub(' ', text).replace('\\\n', ' ')
    return TOKEN.findall(text)


def parse(path):
    with open(path, encoding='utf-8', errors='replace') as handle:
        stream = tokens(handle.read())
    position = 0
    root = Group('root', [])
    stack = [root]
    while position < len(stream):
        word = stream[position]
        if word == '}':
            stack.pop()
            position += 1
            continue
        if word == ';':
            position += 1
            continue
        following = stream[position + 1] if position + 1 < len(stream) else ''

        # simple attribute
        if following == ':':
            value = []
            position += 2
            while position < len(stream) and stream[position] not in (';', '}') \
                    and not (value and stream[position + 1:position + 2] == [':']):
                value.append(stream[position])
                position += 1
            stack[-1].attributes[word] = unquote(' '.join(value))
            continue

        # group or complex attribute
        if following == '(':
            position += 2
            args = []
            while stream[position] != ')':
                if stream[position] != ',':
                    args.append(unquote(stream[position]))
                position += 1
            position += 1
            if position < len(stream) and stream[position] == '{':
                group = Group(word, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attributes.setdefault(word, args)
            continue
        position += 1
    return root


def library_cells(path):
    root = parse(path)
    cells = {}
    for library in root.children('library'):
        for cell in library.children('cell'):
            cells[cell.name()] = cell
    return cells


# Boolean functions

class Function:
    """A Liberty function string, evaluated over pin values."""

    def __init__(self, text):
        self.text = text
        self.items = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]\.]*|[01]|[!'&*|+^()]", text)
        self.position = 0
        self.tree = self.parse_or()

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self):
        item = self.peek()
        self.position += 1
        return item

    def parse_or(self):
        node = self.parse_xor()
        while self.peek() in ('|', '+'):
            self.take()
            node = ('or', node, self.parse_xor())
        return node

    def parse_xor(self):
        node = self.parse_and()
        while self.peek() == '^':
            self.take()
            node = ('xor', node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_not()
        while self.peek() is not None and self.peek() not in ('|', '+', '^', ')', "'"):
            if self.peek() in ('&', '*'):
                self.take()
            node = ('and', node, self.parse_not())
        return node

    def parse_not(self):
        if self.peek() == '!':
            self.take()
            return ('not', self.parse_not())
        node = self.parse_atom()
        while self.peek() == "'":
            self.take()
            node = ('not', node)
        return node

    def parse_atom(self):
        item = self.take()
        if item == '(':
            node = self.parse_or()
            self.take()
            return node
        if item in ('0', '1'):
            return ('const', item == '1')
        return ('pin', item)

    def pins(self, node=None):
        node = node or self.tree
        if node[0] == 'pin':
            return {node[1]}
        if node[0] == 'const':
            return set()
        return set().union(*(self.pins(child) for child in node[1:]))

    def value(self, values, node=None):
        node = node or self.tree
        kind = node[0]
        if kind == 'pin':
            return values[node[1]]
        if kind == 'const':
            return node[1]
        if kind == 'not':
            return not self.value(values, node[1])
        left = self.value(values, node[1])
        right = self.value(values, node[2])
        if kind == 'and':
            return left and right
        if kind == 'or':
            return left or right
        return left != right


def truth_rows(names):
    for bits in itertools.product((False, True), repeat=len(names)):
        yield dict(zip(names, bits))
