#!/usr/bin/env python3
"""Merge a partition's shift-mode timing arcs on its scan outputs into its
functional-mode timing view of the same corner.

A timing view is written for one mode. The functional view holds test_mode at
0, so each scan output (the last flop of a chain gated by test_mode) is a
constant there and carries no arc; the shift view has the arc from core_clk,
which carries scan_clk in shift mode. The merged view is the functional view
with, on each named output pin:
  - the constant marker (same_signal) taken off, and
  - every timing() group of that pin in the shift view added,
and the table templates that those groups use copied in under a prefixed
name. Nothing else changes. The top's functional constraints hold these pins
at 0, as the partition's gate does, so the added arcs time only shift mode.

Usage: merge_scan_views.py FUNC.lib SHIFT.lib OUT.lib --pins 'scan_out[*]'

Fails (exit 1, no output written) when a named pin is missing from either
view, when the shift view gives a pin no timing group, when the functional
view already times a pin, when a template is missing, or when the two views
disagree on a pin's direction or capacitance.
"""
import argparse
import fnmatch
import re
import sys


class MergeError(Exception):
    pass


def group_end(text, open_brace):
    """Index just past the brace that closes the one at open_brace."""
    depth = 0
    i = open_brace
    in_string = False
    while i < len(text):
        c = text[i]
        if in_string:
            if c == '\\':
                i += 2
                continue
            if c == '"':
                in_string = False
        elif c == '"':
            in_string = True
        elif text.startswith('/*', i):
            close = text.find('*/', i + 2)
            if close < 0:
                raise MergeError('unterminated comment')
            i = close + 2
            continue
        elif c == '{':
            depth += 1
        elif c == '}':
            depth -= 1
            if depth == 0:
                return i + 1
        i += 1
    raise MergeError('unbalanced braces')


GROUP_HEAD = re.compile(r'\b(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')


def groups(text, start, end, kind):
    """(name, start, end) of every group of the given kind in text[start:end],
    at any depth."""
    found = []
    for m in GROUP_HEAD.finditer(text, start, end):
        if m.group(1) != kind:
            continue
        stop = group_end(text, m.end() - 1)
        found.append((m.group(2), m.start(), stop))
    return found


def pin_groups(text):
    pins = {}
    for name, start, stop in groups(text, 0, len(text), 'pin'):
        if name in pins:
            raise MergeError(f'pin {name} appears twice')
        pins[name] = (start, stop)
    return pins


def attribute(body, name):
    m = re.search(r'^\s*' + re.escape(name) + r'\s*:\s*([^;]+);', body, re.M)
    return m.group(1).strip() if m else None


def top_level_timing(text, start, stop):
    """timing() groups directly inside the pin group text[start:stop]."""
    body_start = text.index('{', start) + 1
    found = []
    i = body_start
    for name, g_start, g_stop in groups(text, body_start, stop - 1, 'timing'):
        if g_start < i:
            continue
        found.append(text[g_start:g_stop])
        i = g_stop
    return found


def templates(text):
    found = {}
    for name, start, stop in groups(text, 0, len(text), 'lu_table_template'):
        found[name] = text[start:stop]
    return found


def merge(func_text, shift_text, patterns, prefix='shift_'):
    func_pins = pin_groups(func_text)
    shift_pins = pin_groups(shift_text)
    shift_templates = templates(shift_text)
    func_templates = templates(func_text)

    names = []
    for pattern in patterns:
        matched = sorted(n for n in func_pins if fnmatch.fnmatchcase(n, pattern.replace('[', '[[]')))
        if not matched:
            raise MergeError(f'no pin of the functional view matches {pattern}')
        names += matched

    edits = []
    used_templates = set()
    for name in names:
        if name not in shift_pins:
            raise MergeError(f'pin {name} is missing from the shift view')
        f_start, f_stop = func_pins[name]
        s_start, s_stop = shift_pins[name]
        f_body = func_text[f_start:f_stop]
        s_body = shift_text[s_start:s_stop]
        for key in ('direction', 'capacitance'):
            if attribute(f_body, key) != attribute(s_body, key):
                raise MergeError(f'pin {name}: {key} differs between the views')
        if top_level_timing(func_text, f_start, f_stop):
            raise MergeError(f'pin {name} already has timing in the functional view')
        arcs = top_level_timing(shift_text, s_start, s_stop)
        if not arcs:
            raise MergeError(f'pin {name} has no timing group in the shift view')
        renamed = []
        for arc in arcs:
            for template in re.findall(r'\b(?:cell_rise|cell_fall|rise_transition|fall_transition|'
                                       r'rise_constraint|fall_constraint)\s*\(\s*(\w+)\s*\)', arc):
                if template not in shift_templates:
                    raise MergeError(f'pin {name}: template {template} is not in the shift view')
                used_templates.add(template)
            renamed.append(re.sub(r'\(\s*(template_\w+)\s*\)', lambda m: f'({prefix}{m.group(1)})', arc))
        new_body = re.sub(r'^[ \t]*same_signal\s*:[^;]*;[ \t]*\n', '', f_body, flags=re.M)
        close = new_body.rstrip().rfind('}')
        indent = '      '
        new_body = (new_body[:close].rstrip(' ') + ''.join(indent + arc + '\n' for arc in renamed)
                    + '    ' + new_body[close:])
        edits.append((f_start, f_stop, new_body))

    for template in used_templates:
        if prefix + template in func_templates:
            raise MergeError(f'template name {prefix + template} is taken in the functional view')

    out = func_text
    for start, stop, body in sorted(edits, reverse=True):
        out = out[:start] + body + out[stop:]

    if not func_templates:
        raise MergeError('the functional view has no table template')
    last_template_end = max(stop for _, _, stop in groups(out, 0, len(out), 'lu_table_template'))
    added = ''.join('\n  ' + shift_templates[t].replace(f'({t})', f'({prefix}{t})', 1)
                    for t in sorted(used_templates, key=lambda t: int(re.sub(r'\D', '', t) or 0)))
    out = out[:last_template_end] + added + out[last_template_end:]

    header = (f'/* Arcs of {len(names)} pins ({", ".join(patterns)}) come from the shift-mode view; '
              f'merged by scripts/merge_scan_views.py. */\n')
    first_library = out.find('library')
    out = out[:first_library] + header + out[first_library:]
    return out, names


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('func')
    parser.add_argument('shift')
    parser.add_argument('out')
    parser.add_argument('--pins', action='append', required=True)
    args = parser.parse_args()
    try:
        func_text = open(args.func).read()
        shift_text = open(args.shift).read()
        out, names = merge(func_text, shift_text, args.pins)
    except (MergeError, OSError) as error:
        print(f'merge_scan_views: {error}', file=sys.stderr)
        return 1
    with open(args.out, 'w') as f:
        f.write(out)
    print(f'merge_scan_views: {len(names)} pins take their shift-mode arcs: {args.out}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
