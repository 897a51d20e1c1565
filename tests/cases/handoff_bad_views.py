#!/usr/bin/env python3
# Broken copies of hand-off views

import argparse
import re


def bad_lef(text):
    """Shrink the outline by one track, move one pin shape and rename another pin."""
    text, count = re.subn(r'SIZE ([\d.]+) BY', lambda match: f'SIZE {float(match.group(1)) - 0.48:.2f} BY', text, 1)
    assert count == 1, 'no SIZE statement'
    pins = re.findall(r'^  PIN (\S+)$', text, re.M)
    moved, renamed = pins[0], pins[1]

    def move(match):
        x0, y0, x1, y1 = (float(value) for value in match.group(2).split())
        return f'{match.group(1)}{x0 + 0.48:g} {y0:g} {x1 + 0.48:g} {y1:g} ;'

    block = re.search(rf'^  PIN {re.escape(moved)}$.*?^  END {re.escape(moved)}$', text, re.M | re.S)
    moved_block = re.sub(r'(RECT\s+)([-\d.\s]+?) ;', move, block.group(0), count=1)
    text = text[:block.start()] + moved_block + text[block.end():]
    text = re.sub(rf'^(  (?:PIN|END) ){re.escape(renamed)}$', rf'\g<1>{renamed}_renamed', text, flags=re.M)
    print(f'bad views: abstract one track narrower, {moved} moved by one track, {renamed} renamed')
    return text


def bad_liberty(text):
    """Add 100 ps to one setup requirement and drop one output's clock-to-output arc."""
    setup = re.search(r'pin\("([^"]+)"\) \{\n      direction : input;(?:(?!pin\().)*?timing_type : setup_rising;\n'
                      r'        rise_constraint\(scalar\) \{\n          values\("(-?[\d.]+)"\)', text, re.S)
    assert setup, 'no input pin with a setup arc'
    start, end = setup.span(2)
    text = text[:start] + f'{float(setup.group(2)) + 0.1:.5f}' + text[end:]
    output = re.search(r'pin\("([^"]+)"\) \{\n      direction : output;\n      capacitance : [\d.]+;\n'
                       r'(      timing\(\) \{\n.*?\n      \}\n)', text, re.S)
    assert output, 'no output pin with a timing group'
    start, end = output.span(2)
    text = text[:start] + text[end:]
    print(f'bad views: setup of {setup.group(1)} raised by 100 ps, clock-to-output arc of {output.group(1)} removed')
    return text


def truncated(text):
    """Cut the file at the end of the line that holds its middle, inside a group."""
    end = text.index('\n', len(text) // 2) + 1
    print(f'bad views: Liberty cut after line {text[:end].count(chr(10))} of {text.count(chr(10))}')
    return text[:end]


def bad_sdc(text):
    """Point the first reference pin at a register that does not exist."""
    text, count = re.subn(r'-reference_pin \[get_pins \{([^}]+)/CLK\}\]',
                          r'-reference_pin [get_pins {\1_absent/CLK}]', text, 1)
    assert count == 1, 'no reference pin'
    print('bad views: one reference pin renamed to a register that does not exist')
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('kind', choices=['lef', 'liberty', 'truncated', 'sdc'])
    parser.add_argument('source')
    parser.add_argument('output')
    arguments = parser.parse_args()
    with open(arguments.source) as source:
        text = source.read()
    change = {'lef': bad_lef, 'liberty': bad_liberty, 'truncated': truncated, 'sdc': bad_sdc}[arguments.kind]
    with open(arguments.output, 'w') as output:
        output.write(change(text))


if __name__ == '__main__':
    main()
