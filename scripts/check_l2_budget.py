#!/usr/bin/env python3
"""Fails unless the slice's sign-off configuration checks the L2 budget that its SDC gives."""

import argparse
import ast
import operator
import re
import sys
import tomllib

# Budgets agree within this many ps
TOLERANCE_PS = 0.5

NUMBER = r"-?[0-9]+(?:\.[0-9]+)?"
SIMPLE_SET = re.compile(rf"^\s*set\s+(?:::)?(\w+)\s+({NUMBER})\s*(?:;|#|$)")
L2_SET = re.compile(rf"^\s*set\s+l2_outside\s+(?:\[expr\s+\{{(.*)\}}\]|({NUMBER}))\s*$")
FUNC_BRANCH = re.compile(r'^\s*if\s+\{\s*\$mode\s+eq\s+"?func"?\s*\}\s*\{')
VARIABLE = re.compile(r"\$(?:::)?(\w+)")

OPERATORS = {ast.Add: operator.add, ast.Sub: operator.sub, ast.Mult: operator.mul, ast.Div: operator.truediv}


class BudgetError(Exception):
    pass


def arithmetic(node):
    if isinstance(node, ast.Expression):
        return arithmetic(node.body)
    if isinstance(node, ast.Constant) and isinstance(node.value, (int, float)):
        return float(node.value)
    if isinstance(node, ast.BinOp) and type(node.op) in OPERATORS:
        return OPERATORS[type(node.op)](arithmetic(node.left), arithmetic(node.right))
    if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.USub):
        return -arithmetic(node.operand)
    raise BudgetError("not plain arithmetic")


def strip_comment(line):
    return "" if line.lstrip().startswith("#") else line


def sdc_budget(path):
    """The L2 outside budget in ps that the SDC sets in func, and its expression."""
    try:
        with open(path) as handle:
            lines = [strip_comment(line.rstrip("\n")) for line in handle]
    except OSError as error:
        raise BudgetError(f"{path}: {error.strerror}")

    # Variables set to a number at any depth, such as the top's port buffer
    values = {}
    for line in lines:
        match = SIMPLE_SET.match(line)
        if match:
            values.setdefault(match.group(1), set()).add(float(match.group(2)))

    # The assignment in the func branch, found by brace depth
    depth = 0
    func_depth = None
    found = []
    for number, line in enumerate(lines, 1):
        # A closing brace at the branch's depth ends it, also in "} else {"
        if func_depth is not None and depth == func_depth and line.lstrip().startswith("}"):
            func_depth = None
        if func_depth is None and FUNC_BRANCH.match(line):
            func_depth = depth + 1
        elif func_depth is not None and depth == func_depth:
            match = L2_SET.match(line)
            if match:
                found.append((number, match.group(1) or match.group(2)))
        depth += line.count("{") - line.count("}")
    if len(found) != 1:
        raise BudgetError(f"{path}: {len(found)} settings of l2_outside in the func branch, expected one")
    number, expression = found[0]

    def substitute(match):
        name = match.group(1)
        if name not in values:
            raise BudgetError(f"{path}:{number}: l2_outside uses ${name}, which is not set to a number")
        if len(values[name]) != 1:
            raise BudgetError(f"{path}:{number}: l2_outside uses ${name}, which is set to several values")
        value = next(iter(values[name]))
        return str(int(value)) if value.is_integer() else repr(value)

    plain = VARIABLE.sub(substitute, expression)
    try:
        budget = arithmetic(ast.parse(plain, mode="eval"))
    except (SyntaxError, ZeroDivisionError, BudgetError):
        raise BudgetError(f"{path}:{number}: cannot read l2_outside = {expression}")
    return budget, plain


def toml_budgets(path):
    """{direction: ps} of the l2_* port entry in func."""
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
    except OSError as error:
        raise BudgetError(f"{path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        raise BudgetError(f"{path}: {error}")

    ports = config.get("timing", {}).get("port", [])
    entries = [port for port in ports
               if "l2_*" in port.get("name", []) and "func" in port.get("modes", ["func"])]
    if len(entries) != 1:
        raise BudgetError(f"{path}: {len(entries)} [[timing.port]] entries for l2_* in func, expected one")

    budgets = {}
    for key in ("input_ns", "output_ns"):
        window = entries[0].get(key)
        if not (isinstance(window, list) and len(window) == 2
                and all(isinstance(value, (int, float)) for value in window)):
            raise BudgetError(f"{path}: the l2_* entry has no {key} window [min, max] in ns")
        budgets[key.split("_")[0]] = 1000.0 * window[1]
    return budgets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", default="constraints/frg_slice.sdc")
    parser.add_argument("--toml", default="signoff/frg_slice.toml")
    args = parser.parse_args()

    try:
        sdc_ps, expression = sdc_budget(args.sdc)
        budgets = toml_budgets(args.toml)
    except BudgetError as error:
        print(f"l2 budget: FAIL {error}")
        return 1

    print(f"l2 budget: {args.sdc} {sdc_ps:g} ps outside in func ({expression})")
    failed = False
    for direction, toml_ps in budgets.items():
        agrees = abs(toml_ps - sdc_ps) <= TOLERANCE_PS
        failed |= not agrees
        verdict = "PASS" if agrees else "FAIL"
        print(f"l2 budget: {verdict} {args.toml} {direction} {toml_ps:g} ps against {sdc_ps:g} ps")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
