#!/usr/bin/env python3
"""Find wrapping arithmetic that a comparison widens past its operands.

Operands of a comparison are context-determined (IEEE 1800-2017, 11.6), so
in ``(tail - head) != DEPTH`` with an unsized DEPTH the subtraction is done
in 32 bits and no longer wraps at the width of the pointers. Every add,
subtract, negate, multiply or left shift inside a comparison operand whose
result is wider than each of its own operands is reported, and so is a
difference that an assignment widens.
"""

import argparse
import json
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
COMPARISONS = {"Equality", "Inequality", "CaseEquality", "CaseInequality", "WildcardEquality",
               "WildcardInequality", "LessThan", "LessThanEqual", "GreaterThan",
               "GreaterThanEqual"}
ARITHMETIC = {"Add", "Subtract", "Multiply", "LogicalShiftLeft", "ArithmeticShiftLeft"}
# empty cells for the device primitives that rtl/sim does not model
STUBS = """
module LUT4 #(parameter [15:0] INIT = 16'h0000) (input A, B, C, D, output Z);
endmodule
module BB (input I, T, output O, inout B);
endmodule
"""
WIDTH = re.compile(r"\[(\d+):(\d+)\]")


def width(type_name):
    """Bits of a packed type name such as 'logic[8:0]', 'bit', 'int'."""
    if type_name in ("int", "integer"):
        return 32
    match = WIDTH.search(type_name or "")
    if match:
        return abs(int(match.group(1)) - int(match.group(2))) + 1
    if type_name in ("logic", "bit", "reg", "logic signed", "bit signed"):
        return 1
    return None


def natural(node):
    """Width of an operand before the conversion that the context put on it."""
    while node.get("kind") == "Conversion" and "operand" in node:
        inner = node["operand"]
        if "constant" in inner and inner.get("kind") in ("IntegerLiteral", "UnbasedUnsizedIntegerLiteral"):
            return None
        node = inner
    if "constant" in node:
        return None
    return width(node.get("type"))


def symbols(node, found):
    if isinstance(node, dict):
        if node.get("kind") == "NamedValue":
            found.add(node["symbol"].split(" ", 1)[1])
        for value in node.values():
            symbols(value, found)
    elif isinstance(node, list):
        for value in node:
            symbols(value, found)
    return found


def widened(node, hits):
    """Arithmetic nodes below a comparison operand that the context widened."""
    if isinstance(node, dict):
        if node.get("kind") == "BinaryOp" and node.get("op") in ARITHMETIC:
            result = width(node.get("type"))
            inner = [natural(node["left"]), natural(node["right"])]
            if node["op"] in ("LogicalShiftLeft", "ArithmeticShiftLeft"):
                inner = inner[:1]
            known = [bits for bits in inner if bits is not None]
            if result and known and result > max(known):
                hits.append(node)
        if node.get("kind") == "UnaryOp" and node.get("op") == "Minus":
            result = width(node.get("type"))
            bits = natural(node["operand"])
            if result and bits and result > bits:
                hits.append(node)
        for value in node.values():
            widened(value, hits)
    elif isinstance(node, list):
        for value in node:
            widened(value, hits)


def walk(node, module, report):
    if isinstance(node, dict):
        if node.get("kind") == "InstanceBody":
            module = node.get("name", module)
        hits = []
        if node.get("kind") == "BinaryOp" and node.get("op") in COMPARISONS:
            widened(node["left"], hits)
            widened(node["right"], hits)
        if node.get("kind") == "Case":
            widened(node.get("expr"), hits)
            for item in node.get("items", []):
                widened(item.get("expressions"), hits)
        if node.get("kind") == "Assignment":
            # a wider target keeps the borrow of a difference
            below = []
            widened(node.get("right"), below)
            hits += [hit for hit in below if hit["op"] in ("Subtract", "Minus")]
        for hit in hits:
            names = " ".join(sorted(symbols(hit, set())))
            report.add((module, node.get("op", node["kind"].lower()), hit["op"], names))
        for value in node.values():
            walk(value, module, report)
    elif isinstance(node, list):
        for value in node:
            walk(value, module, report)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rtl", default=str(ROOT / "rtl"))
    parser.add_argument("--top", default="swb_top")
    parser.add_argument("--variant", action="append", default=None)
    args = parser.parse_args()

    rtl = Path(args.rtl)
    sources = sorted(rtl.glob("*.v"))
    primitives = sorted((rtl / "sim").glob("*.v"))
    if not sources:
        print(f"FAIL no RTL in {rtl}")
        return 1
    report = set()
    for variant in args.variant or ["A", "B"]:
        with tempfile.TemporaryDirectory() as scratch:
            dump = Path(scratch) / "ast.json"
            stubs = Path(scratch) / "stubs.v"
            stubs.write_text(STUBS)
            command = ["yosys", "-q", "-p",
                       f"read_slang --dump-ast --ast-compilation-only "
                       f"-I{rtl} --top {args.top} -G VARIANT=\"{variant}\" "
                       + " ".join(str(source) for source in sources + primitives + [stubs])]
            with open(dump, "w") as out:
                result = subprocess.run(command, stdout=out, stderr=subprocess.PIPE, text=True)
            if result.returncode != 0:
                print(f"FAIL yosys read_slang, variant {variant}: {result.stderr.strip()[:2000]}")
                return 1
            text = dump.read_text()
            start = text.find("{")
            if start < 0:
                print(f"FAIL no syntax tree from yosys, variant {variant}")
                return 1
            tree = json.loads(text[start:])
        walk(tree, "$root", report)

    for module, compare, operation, names in sorted(report):
        print(f"FAIL {module}: {operation} of {names} widened by {compare}")
    print(f"{len(report)} widened terms")
    return 1 if report else 0


if __name__ == "__main__":
    sys.exit(main())
