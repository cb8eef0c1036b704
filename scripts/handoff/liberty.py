import gzip
import re

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def name(self):
        return self.args[0] if self.args else ""


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise ValueError(f"unreadable Liberty near offset {position}")
            return
        position = match.end()
        comment, string, punct, _, word = match.groups()
        if comment is not None:
            continue
        if string is not None:
            yield string[1:-1]
        elif punct is not None:
            yield punct
        elif word is not None:
            yield word


def parse(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    stream = list(tokens(text))
    root = Group("file", [])
    stack = [root]
    index = 0
    while index < len(stream):
        token = stream[index]
        if token == "}":
            stack.pop()
            index += 1
            continue
        name = token
        after = stream[index + 1] if index + 1 < len(stream) else ""
        if after == ":":
            value = stream[index + 2]
            stack[-1].attributes[name] = value
            index += 3
            if index < len(stream) and stream[index] == ";":
                index += 1
        elif after == "(":
            close = stream.index(")", index + 2)
            args = [item for item in stream[index + 2:close] if item != ","]
            index = close + 1
            if index < len(stream) and stream[index] == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].attributes[name] = args
                if index < len(stream) and stream[index] == ";":
                    index += 1
        else:
            raise ValueError(f"unexpected '{name}' in {path}")
    if len(stack) != 1:
        raise ValueError(f"unbalanced groups in {path}")
    return root


def numbers(text):
    return [float(value) for value in ",".join(text if isinstance(text, list) else [text]).split(",") if value.strip()]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.name())
        self.variables = []
        axes = []
        for number in (1, 2):
            key = f"index_{number}"
            if key in group.attributes:
                axes.append(numbers(group.attributes[key]))
            elif template is not None and key in template.attributes:
                axes.append(numbers(template.attributes[key]))
            if template is not None and f"variable_{number}" in template.attributes:
                self.variables.append(template.attributes[f"variable_{number}"])
        values = numbers(group.attributes["values"])
        self.axes = axes
        if len(axes) == 2:
            width = len(axes[1])
            self.values = [values[row * width:(row + 1) * width] for row in range(len(axes[0]))]
        else:
            self.values = values

    def at(self, **point):
        if not self.axes:
            return self.values[0]
        coordinates = [point.get(variable, 0.0) for variable in self.variables]
        if len(self.axes) == 1:
            return interpolate(self.axes[0], self.values, coordinates[0])
        column = [interpolate(self.axes[1], row, coordinates[1]) for row in self.values]
        return interpolate(self.axes[0], column, coordinates[0])


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    index = 0
    while index < len(axis) - 2 and x > axis[index + 1]:
        index += 1
    x0, x1 = axis[index], axis[index + 1]
    y0, y1 = values[index], values[index + 1]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def library(path):
    root = parse(path)
    libraries = root.children("library")
    if len(libraries) != 1:
        raise ValueError(f"{path} holds {len(libraries)} libraries")
    top = libraries[0]
    templates = {group.name(): group for group in top.children("lu_table_template")}
    return top, templates
