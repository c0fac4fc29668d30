#!/usr/bin/env python3
# Reset stuck inactive on one register

import argparse
import re
import sys


def fail(message):
    print(f"MUTATE FAIL: {message}")
    sys.exit(1)


def single_assignment(body, register, branch):
    matches = re.findall(rf"^\s*{register}\s*<=\s*([^;]+);", body, re.MULTILINE)
    if len(matches) != 1:
        fail(f"{len(matches)} assignments to {register} in the {branch} branch, expected 1")
    return matches[0].strip()


parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("output")
parser.add_argument("--module", required=True)
parser.add_argument("--register", required=True)
args = parser.parse_args()

with open(args.source) as handle:
    text = handle.read()

# find the register's synchronous reset block
branch_pattern = re.compile(
    r"if \(!rst_n\) begin\n(?P<reset>.*?)\n\s*end else begin\n(?P<run>.*?)\n\s*end\n", re.DOTALL)
blocks = [block for block in branch_pattern.finditer(text)
          if re.search(rf"^\s*{args.register}\s*<=", block.group("reset"), re.MULTILINE)]
if len(blocks) != 1:
    fail(f"{len(blocks)} reset blocks assign {args.register}, expected 1")
block = blocks[0]

# give the register its running assignment during reset too
reset_value = single_assignment(block.group("reset"), args.register, "reset")
run_value = single_assignment(block.group("run"), args.register, "running")
reset_body = re.sub(rf"^(\s*{args.register}\s*<=\s*)[^;]+;", rf"\g<1>{run_value};", block.group("reset"),
                    flags=re.MULTILINE)
text = text[:block.start("reset")] + reset_body + text[block.end("reset"):]

# rename the module
text, renames = re.subn(rf"^module {args.module}\b", f"module {args.module}_mutant", text, flags=re.MULTILINE)
if renames != 1:
    fail(f"{renames} declarations of module {args.module}, expected 1")

with open(args.output, "w") as handle:
    handle.write(text)
print(f"mutant {args.module}_mutant: {args.register} <= {run_value} in reset, was {reset_value}")
