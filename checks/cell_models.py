import re

from netlist import CheckError

TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()])")


# LIBERTY FUNCTIONS
def tokens_of(text):
    position = 0
    tokens = []
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise CheckError(f"cannot read Liberty function {text!r}")
        tokens.append(match.group(1))
        position = match.end()
        if position < len(text) and text[position] == " ":
            tokens.append("&")                      # a space between operands is an AND
            while position < len(text) and text[position] == " ":
                position += 1
    cleaned = []
    for token in tokens:
        if token == "&" and cleaned and cleaned[-1] in ("&", "*", "+", "|", "^", "!", "("):
            continue
        if cleaned and cleaned[-1] == "&" and token in ("*", "+", "|", "^", ")", "'"):
            cleaned.pop()
        cleaned.append(token)
    return cleaned


def to_verilog(text):
    tokens = tokens_of(text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        token = tokens[position[0]]
        position[0] += 1
        return token

    def primary():
        token = take()
        if token == "(":
            inner = alternatives()
            if take() != ")":
                raise CheckError(f"unbalanced Liberty function {text!r}")
            result = f"({inner})"
        elif token == "!":
            result = f"~{primary()}"
        elif token in ("0", "1"):
            result = f"1'b{token}"
        else:
            result = token
        while peek() == "'":
            take()
            result = f"~{result}"
        return result

    def product():
        terms = [primary()]
        while peek() in ("*", "&"):
            take()
            terms.append(primary())
        return " & ".join(terms) if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def exclusive():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def alternatives():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    result = alternatives()
    if position[0] != len(tokens):
        raise CheckError(f"cannot read Liberty function {text!r}")
    return result


def asynchronous(text):
    """An asynchronous clear or preset as (sensitivity, condition)."""
    text = text.strip()
    match = re.fullmatch(r"!\s*\(?\s*(\w+)\s*\)?|(\w+)\s*'", text)
    if match:
        pin = match.group(1) or match.group(2)
        return f"negedge {pin}", f"!{pin}"
    if re.fullmatch(r"\w+", text):
        return f"posedge {text}", text
    raise CheckError(f"cannot model asynchronous condition {text!r}")


# MODELS
def combinational(cell):
    lines = []
    for pin, (direction, function, three_state) in cell.pins.items():
        if direction != "output":
            continue
        if function is None:
            raise CheckError(f"{cell.name}: output {pin} has no function")
        if three_state:
            lines.append(f"  assign {pin} = {to_verilog(three_state)} ? 1'bz : {to_verilog(function)};")
        else:
            lines.append(f"  assign {pin} = {to_verilog(function)};")
    return lines


def flop(cell):
    _, (state, inverse), attributes = cell.sequential
    clock = attributes["clocked_on"].strip()
    edge = "posedge"
    if clock.startswith("!") or clock.endswith("'"):
        edge = "negedge"
        clock = clock.strip("!'() ")
    events = [f"{edge} {clock}"]
    branches = []
    for key, value in (("clear", "1'b0"), ("preset", "1'b1")):
        if key in attributes:
            sensitivity, condition = asynchronous(attributes[key])
            events.append(sensitivity)
            branches.append((condition, value))
    lines = [f"  reg {state};", f"  wire {inverse} = ~{state};",
             f"  always @({' or '.join(events)})"]
    keyword = "if"
    for condition, value in branches:
        lines.append(f"    {keyword} ({condition}) {state} <= {value};")
        keyword = "else if"
    assignment = f"{state} <= {to_verilog(attributes['next_state'])};"
    lines.append(f"    else {assignment}" if branches else f"    {assignment}")
    return lines + combinational(cell)


def macro_stub(cell):
    lines = []
    for bus, direction in cell.buses.items():
        if direction == "output":
            high, low = cell.widths[bus]
            lines.append(f"  assign {bus} = {abs(high - low) + 1}'b0;")
    for pin, (direction, _, _) in cell.pins.items():
        if direction == "output":
            lines.append(f"  assign {pin} = 1'b0;")
    return lines


def port_list(cell):
    declarations = []
    for bus, direction in cell.buses.items():
        high, low = cell.widths[bus]
        declarations.append(f"  {direction} [{high}:{low}] {bus};")
    for pin, (direction, _, _) in cell.pins.items():
        if direction in ("input", "output", "inout"):
            declarations.append(f"  {direction} {pin};")
    names = list(cell.buses) + [pin for pin, (direction, _, _) in cell.pins.items()
                                if direction in ("input", "output", "inout")]
    return names, declarations


def write_models(path, cells, used, hand_written, stubbed):
    """Write a model for every used cell that the hand-written files leave out: logic and
    flops from their Liberty functions, macros as stubs that drive 0."""
    written = []
    with open(path, "w") as out:
        for name in sorted(used):
            if name in hand_written:
                continue
            cell = cells.get(name)
            if cell is None:
                raise CheckError(f"no Liberty cell and no hand-written model for {name}")
            if name in stubbed:
                body = macro_stub(cell)
            elif cell.clock_gate or (cell.sequential and cell.sequential[0] != "ff"):
                raise CheckError(f"{name} is a latch or clock gate and needs a hand-written model")
            elif cell.sequential:
                body = flop(cell)
            else:
                body = combinational(cell)
            names, declarations = port_list(cell)
            out.write(f"module {name} ({', '.join(names)});\n")
            out.write("\n".join(declarations + body) + "\nendmodule\n\n")
            written.append(name)
    return written
