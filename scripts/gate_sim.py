import os
import pathlib
import re
import subprocess

ROOT = pathlib.Path(__file__).resolve().parent.parent
THREADS = int(os.environ.get("NUM_CORES", "3"))


class CheckError(Exception):
    pass


def kit_path(*parts):
    if "PDK_ROOT" not in os.environ:
        raise CheckError("PDK_ROOT is not set")
    path = pathlib.Path(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", *parts)
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    return path


def run(command, log, timeout):
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
    except FileNotFoundError:
        raise CheckError(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} ran past {timeout} s (log {log})")
    return result.returncode


# Standard cells are modelled from the kit's Liberty by Yosys, without delays. That leaves out the
# clock gates, whose statetables it does not read, so those have models of their own here.
def cell_models(work):
    liberty = kit_path("sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
    cells = work / "sg13g2_cells.v"
    script = f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {cells}"
    if run(["yosys", "-q", "-p", script], work / "cells.log", 300) or not cells.is_file():
        raise CheckError(f"Yosys could not model the cells from {liberty} (log {work / 'cells.log'})")
    own = [ROOT / "scripts" / "sim" / f"{name}.v" for name in ("sg13g2_slgcp_1", "sg13g2_lgcp_1", "bondpad_70x70")]
    for path in own:
        if not path.is_file():
            raise CheckError(f"{path} is missing")
    return [cells, *own, kit_path("sg13g2_io", "verilog", "sg13g2_io.v")]


def kit_sram_models():
    return [kit_path("sg13g2_sram", "verilog", name) for name in (
        "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        "RM_IHPSG13_1P_512x32_c2_bm_bist.v",
        "RM_IHPSG13_1P_256x32_c2_bm_bist.v")]


def port_directions(files):
    directions = {}
    for path in files:
        text = re.sub(r"//[^\n]*", "", pathlib.Path(path).read_text())
        for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            pins = directions.setdefault(name, {})
            declarations = r"\b(input|output|inout)\s+(?:(?:wire|reg)\s+)?(?:\[[^\]]*\]\s*)?(\w+(?:\s*,\s*(?!input|output|inout)\w+)*)"
            for kind, names in re.findall(declarations, body):
                for pin in re.split(r"\s*,\s*", names):
                    pins[pin] = kind
    return directions


# Flops and memories start from random values or all ones. --x-initial-edge gives an asynchronous
# reset that starts low its edge at time 0, as the level-sensitive reset of the cell would act.
# ASSIGNIN is waived because the kit's pad models declare their pad pins inout, and the netlist
# joins them to input ports.
def verilate(work, name, top, files, defines=()):
    objects = work / f"obj_{name}"
    command = ["verilator", "--binary", "--timing", "-j", str(THREADS), "--top-module", top,
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
               "-Wno-MULTIDRIVEN", "-Wno-ASSIGNIN", "-Wno-TIMESCALEMOD", "--x-initial", "unique", "--x-initial-edge",
               "--Mdir", str(objects), "-o", name]
    command += [f"-D{define}" for define in defines]
    command += [str(path) for path in files]
    log = work / f"{name}.build.log"
    if run(command, log, 3600):
        raise CheckError(f"Verilator could not build {name} (log {log})")
    binary = objects / name
    if not binary.is_file():
        raise CheckError(f"{binary} was not built (log {log})")
    return binary


def simulate(binary, plusargs, log, timeout, start=2):
    code = run([str(binary), f"+verilator+rand+reset+{start}", *plusargs], log, timeout)
    lines = pathlib.Path(log).read_text().splitlines()
    if code:
        raise CheckError(f"{binary.name} stopped with code {code} (log {log})")
    return lines


class Netlist:
    def __init__(self, path, top):
        text = re.sub(r"/\*.*?\*/", "", pathlib.Path(path).read_text(), flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"\(\*.*?\*\)", "", text)
        match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule", text, re.S)
        if not match:
            raise CheckError(f"{path} has no module {top}")
        self.widths = {}
        self.alias = {}
        self.instances = {}
        self.nets = set()
        for statement in self.statements(match.group(1)):
            self.read(statement)
        if not self.instances:
            raise CheckError(f"{path}: module {top} has no instances")

    @staticmethod
    def statements(body):
        statement = []
        for token in re.finditer(r"\\\S+\s|\w[\w$]*|'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\S", body):
            word = token.group(0)
            if word.startswith("\\"):
                word = word[1:].strip()
                statement.append(("name", word))
            elif word == ";":
                yield statement
                statement = []
            elif re.match(r"\w", word):
                statement.append(("name" if re.match(r"[A-Za-z_]", word) else "number", word))
            else:
                statement.append(("mark", word))
        if statement:
            raise CheckError("the netlist ends inside a statement")

    def find(self, net):
        while self.alias.get(net, net) != net:
            net = self.alias[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second.startswith("1'b"):
                first, second = second, first
            self.alias[second] = first

    def bits(self, tokens):
        """The bits of an expression, most significant first."""
        bits = []
        position = 0
        while position < len(tokens):
            kind, word = tokens[position]
            if word in "{},":
                position += 1
            elif kind == "number" and position + 1 < len(tokens) and tokens[position + 1][1].startswith("'"):
                width = int(word)
                value = tokens[position + 1][1]
                base = {"b": 2, "h": 16, "d": 10, "o": 8}[value.lstrip("'sS")[0].lower()]
                digits = value.lstrip("'sS")[1:].replace("_", "")
                number = int(digits, base) if re.fullmatch(r"[0-9a-fA-F]+", digits) else 0
                bits += [f"1'b{(number >> k) & 1}" for k in reversed(range(width))]
                position += 2
            elif kind == "name":
                if position + 1 < len(tokens) and tokens[position + 1][1] == "[":
                    end = next(k for k in range(position, len(tokens)) if tokens[k][1] == "]")
                    inside = "".join(token[1] for token in tokens[position + 2:end])
                    if ":" in inside:
                        high, low = (int(value) for value in inside.split(":"))
                        step = -1 if high >= low else 1
                        bits += [f"{word}[{k}]" for k in range(high, low + step, step)]
                    else:
                        bits.append(f"{word}[{int(inside)}]")
                    position = end + 1
                else:
                    if word in self.widths:
                        high, low = self.widths[word]
                        step = -1 if high >= low else 1
                        bits += [f"{word}[{k}]" for k in range(high, low + step, step)]
                    else:
                        bits.append(word)
                    position += 1
            else:
                raise CheckError(f"unexpected '{word}' in an expression")
        return bits

    def read(self, statement):
        if not statement or statement[0][1] == "(":
            return
        keyword = statement[0][1]
        if keyword in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
            rest = statement[1:]
            width = None
            if rest and rest[0][1] == "[":
                end = next(k for k in range(len(rest)) if rest[k][1] == "]")
                high, low = "".join(token[1] for token in rest[1:end]).split(":")
                width = (int(high), int(low))
                rest = rest[end + 1:]
            for kind, word in rest:
                if kind == "name" and word not in ("wire", "reg"):
                    self.nets.add(word)
                    if width:
                        self.widths[word] = width
        elif keyword == "assign":
            equals = next(k for k in range(len(statement)) if statement[k][1] == "=")
            left = self.bits(statement[1:equals])
            right = self.bits(statement[equals + 1:])
            if len(left) != len(right):
                raise CheckError(f"assign of unequal widths: {' '.join(word for _, word in statement)}")
            for target, source in zip(left, right):
                self.join(target, source)
        elif keyword in ("module", "endmodule", "timescale", "parameter", "localparam", "defparam"):
            raise CheckError(f"unexpected '{keyword}' in the top module")
        elif len(statement) > 2 and statement[2][1] == "(":
            cell, name = keyword, statement[1][1]
            pins = {}
            position = 3
            while position < len(statement):
                if statement[position][1] == "." and position + 2 < len(statement):
                    pin = statement[position + 1][1]
                    depth = 0
                    end = position + 2
                    for k in range(position + 2, len(statement)):
                        depth += {"(": 1, ")": -1}.get(statement[k][1], 0)
                        if depth == 0:
                            end = k
                            break
                    pins[pin] = self.bits(statement[position + 3:end])
                    position = end + 1
                else:
                    position += 1
            self.instances[name] = (cell, pins)
        else:
            raise CheckError(f"unreadable statement: {' '.join(word for _, word in statement[:6])}")
