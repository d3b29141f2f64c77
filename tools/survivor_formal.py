#!/usr/bin/env python3
"""Prepare a copy of the RTL for one SymbiYosys proof of a survivor assertion.

survivor_formal.py RTL_DIR LABEL RULES_DIR

Yosys's slang reader takes a concurrent assertion only as a plain Boolean, so the target's
'A |-> B' becomes '(A) -> (B)' and 'A |=> B' becomes '$past((A) && !(R)) -> (B)', R being its
disable condition, which is what the attempt starting one edge earlier claims. Every other
assertion is removed, so that the run proves the target alone. Each RULES_DIR/MODULE.sv goes in
just before the end of MODULE in RTL_DIR/MODULE.sv.
"""
import glob
import os
import re
import sys

rtl, target, rules = sys.argv[1:4]

def closing(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == '(':
            depth += 1
        elif text[index] == ')':
            depth -= 1
            if depth == 0:
                return index
    raise SystemExit(f"unbalanced parentheses after offset {start}")

def top_level(text, token):
    depth = 0
    for index in range(len(text)):
        if text[index] in '([{':
            depth += 1
        elif text[index] in ')]}':
            depth -= 1
        elif depth == 0 and text.startswith(token, index):
            return index
    return -1

statement = re.compile(r'(\w+)\s*:\s*assert\s+property\s*\(')
found = 0
for path in sorted(glob.glob(os.path.join(rtl, '*.sv'))):
    text = open(path).read()
    output = []
    position = 0
    for match in statement.finditer(text):
        if match.start() < position:
            continue
        end = closing(text, match.end() - 1)
        tail = re.match(r'\s*else\s+\$error\s*\(', text[end + 1:])
        stop = end + 1
        if tail:
            stop = closing(text, end + 1 + tail.end() - 1) + 1
        semicolon = re.match(r'\s*;', text[stop:])
        if not semicolon:
            raise SystemExit(f"{path}: assertion {match.group(1)} does not end in a semicolon")
        stop += semicolon.end()
        output.append(text[position:match.start()])
        position = stop
        if match.group(1) != target:
            continue
        found += 1
        body = text[match.end():end]
        clock = re.match(r'\s*@\(\s*posedge\s+(\w+)\s*\)\s*', body)
        if not clock:
            raise SystemExit(f"{path}: {target} has no clock edge")
        body = body[clock.end():]
        disable = '1\'b0'
        guard = re.match(r'disable\s+iff\s*\(', body)
        if guard:
            close = closing(body, guard.end() - 1)
            disable = body[guard.end():close].replace('!==', '!=').replace('===', '==')
            body = body[close + 1:]
        for token, delayed in (('|->', False), ('|=>', True)):
            split = top_level(body, token)
            if split >= 0:
                antecedent, consequent = body[:split].strip(), body[split + 3:].strip()
                if delayed:
                    antecedent = f'$past(({antecedent}) && !({disable}))'
                else:
                    antecedent = f'({antecedent})'
                body = f'{antecedent} -> ({consequent})'
                break
        output.append(f'{target}: assert property (@(posedge {clock.group(1)}) disable iff ({disable}) {body.strip()});')
    output.append(text[position:])
    text = ''.join(output)

    module = os.path.basename(path)[:-3]
    for fragment in sorted(glob.glob(os.path.join(rules, f'{module}.sv'))):
        cut = text.rstrip().rfind('endmodule')
        text = text[:cut] + open(fragment).read() + '\n' + text[cut:]
    open(path, 'w').write(text)

if found == 0:
    raise SystemExit(f"no assertion labelled {target} in {rtl}")
print(f"{target}: {found} assertion statement(s) kept")
