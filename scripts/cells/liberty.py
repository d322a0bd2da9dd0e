"""Liberty reader: groups, simple and complex attributes."""

import re


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args, line, start):
        self.kind = kind
        self.args = args
        self.line = line
        self.start = start
        self.end = start
        self.attrs = {}
        self.complex = []
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def get(self, key, default=None):
        return self.attrs.get(key, default)


TOKEN = re.compile(r"""
    (?P<space>[ \t\r\f]+|\\\n)
  | (?P<newline>\n)
  | (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<string>"(?:[^"\\]|\\.|\\\n)*")
  | (?P<punct>[{}();:,])
  | (?P<word>[^\s{}();:,"]+)
""", re.VERBOSE | re.DOTALL)


def tokens(text, path):
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind in ("word", "punct"):
            yield kind, value, line, position, match.end()
        elif kind == "string":
            yield kind, value[1:-1].replace("\\\n", ""), line, position, match.end()
        line += value.count("\n")
        position = match.end()


def read(path):
    with open(path, encoding="utf-8", errors="replace") as handle:
        return handle.read()


def parse(path, text=None):
    if text is None:
        text = read(path)
    stream = list(tokens(text, path))
    position = 0

    def peek(offset=0):
        if position + offset < len(stream):
            return stream[position + offset][:3]
        return (None, None, stream[-1][2] if stream else 0)

    def take(expected=None):
        nonlocal position
        kind, value, line = peek()
        if kind is None:
            raise LibertyError(f"{path}:{line}: unexpected end of file")
        if expected is not None and value != expected:
            raise LibertyError(f"{path}:{line}: expected '{expected}', found '{value}'")
        position += 1
        return kind, value, line

    def value_list():
        # Words and strings up to the closing parenthesis
        values = []
        take("(")
        while peek()[1] != ")":
            kind, value, line = take()
            if kind == "punct" and value != ",":
                raise LibertyError(f"{path}:{line}: unexpected '{value}' in a list")
            if value != ",":
                values.append(value)
        take(")")
        return values

    def statement(parent):
        nonlocal position
        start = stream[position][3]
        kind, key, line = take()
        if kind not in ("word", "string"):
            raise LibertyError(f"{path}:{line}: expected a name, found '{key}'")

        if peek()[1] == ":":
            take(":")
            parts = []
            while peek()[1] not in (";", "}", None) and peek()[2] == line:
                part_kind, part, part_line = take()
                if part_kind == "punct":
                    raise LibertyError(f"{path}:{part_line}: unexpected '{part}' in attribute {key}")
                parts.append(part)
            if not parts:
                raise LibertyError(f"{path}:{line}: attribute {key} has no value")
            if peek()[1] == ";":
                take(";")
            parent.attrs[key] = " ".join(parts)
            return

        if peek()[1] == "(":
            args = value_list()
            if peek()[1] == "{":
                take("{")
                group = Group(key, args, line, start)
                while peek()[1] != "}":
                    if peek()[0] is None:
                        raise LibertyError(f"{path}:{line}: group {key} is never closed")
                    statement(group)
                take("}")
                group.end = stream[position - 1][4]
                parent.groups.append(group)
            else:
                if peek()[1] == ";":
                    take(";")
                parent.complex.append((key, args))
            return

        raise LibertyError(f"{path}:{line}: '{key}' is neither an attribute nor a group")

    root = Group("file", [], 0, 0)
    while peek()[0] is not None:
        statement(root)
    libraries = root.find("library")
    if len(libraries) != 1 or len(root.groups) != 1:
        raise LibertyError(f"{path}: expected exactly one library group")
    return libraries[0]
