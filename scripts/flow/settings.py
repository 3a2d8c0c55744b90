# Level settings reader
import re


def split_list(text):
    """Split a Tcl list with one level of braces."""
    items = []
    depth = 0
    current = ''
    for character in text:
        if character == '{':
            depth += 1
            if depth == 1:
                continue
        elif character == '}':
            depth -= 1
            if depth == 0:
                items.append(current)
                current = ''
                continue
        if character.isspace() and depth == 0:
            if current:
                items.append(current)
            current = ''
            continue
        current += character
    if current:
        items.append(current)
    return items


def read(path):
    """The plain 'set NAME VALUE' lines of a settings file, lists split."""
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r'^set\s+(\w+)\s+(.*?)\s*$', line)
            if not match or '[' in match.group(2) or '$' in match.group(2):
                continue
            value = match.group(2)
            if value.startswith('{') and value.endswith('}'):
                values[match.group(1)] = split_list(value[1:-1])
            else:
                values[match.group(1)] = value
    return values
