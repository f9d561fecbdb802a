#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# harness.py   induction harness of a mutated module inside the top
# ---------------------------------------------------------------------------

import argparse
import re
import sys


def port_list(text, module):
    header = re.search(r'\bmodule\s+' + module + r'\b(.*?)\);', text, re.S)
    if header is None:
        sys.exit('harness.py: no module %s' % module)
    imports = re.match(r'\s*(import[^;]*;)', header.group(1))
    ports = []
    for line in header.group(1).splitlines():
        found = re.match(r'\s*(input|output)\s+logic\s*((?:\[[^\]]*\]\s*)*)(\w+)', line.split('//')[0])
        if found:
            ports.append((found.group(1), found.group(2).strip(), found.group(3)))
    return ports, imports.group(1) if imports else None


# ---------------------------------------------------------------------------
# Mutant beside the original
# ---------------------------------------------------------------------------

def shadow(args):
    text = open(args.mutant).read()
    module = args.module
    ports, imports = port_list(text, module)
    registers = set(re.findall(r'^\s*(\w+)(?:\[[^\]]*\])*\s*<=', text, re.M))
    outputs = [name for direction, _, name in ports if direction == 'output']
    for name in args.changed:
        if name not in registers:
            sys.exit('harness.py: %s is no register of %s' % (name, module))
    compared = sorted((set(outputs) | registers) - set(args.changed))

    # The mutant, renamed, on the inputs of the original
    lines = [re.sub(r'\bmodule\s+' + module + r'\b', 'module %s_mutant' % module, text, count=1), '']
    lines += ['module %s_shadow' % module]
    if imports:
        lines += ['  ' + imports]
    lines += ['(', ',\n'.join('  input logic %s %s' % (width, name) for _, width, name in ports), ');', '']
    lines += ['  %s_mutant u_mutant (' % module]
    lines += [',\n'.join('    .%s ()' % name if direction == 'output' else '    .%s (%s)' % (name, name)
                         for direction, _, name in ports)]
    lines += ['  );', '', 'endmodule', '']

    # Every output and register of the two agree, but the changed ones
    golden = args.instance
    mutant = args.instance + '.u_shadow.u_mutant'
    lines += ['module %s_same;' % module, '']
    lines += ['  (* keep *) logic check_same_outputs;', '  (* keep *) logic check_same_registers;', '']
    lines += ['  assign check_same_outputs = '
              + '\n                            && '.join('(%s.%s == %s.%s)' % (mutant, name, golden, name)
                                                       for name in outputs if name not in args.changed)
              + ';', '']
    lines += ['  assign check_same_registers = '
              + '\n                              && '.join('(%s.%s == %s.%s)' % (mutant, name, golden, name)
                                                         for name in compared)
              + ';', '']
    lines += ['endmodule', '']
    lines += ['bind %s %s_shadow u_shadow (.*);' % (module, module)]
    lines += ['bind %s %s_same u_same ();' % (args.top, module)]
    open(args.output, 'w').write('\n'.join(lines) + '\n')


# ---------------------------------------------------------------------------
# Gated clocks as enables
# ---------------------------------------------------------------------------

def cells(lines):
    block = None
    for index, line in enumerate(lines):
        text = line.strip()
        if block is None and text.startswith('cell '):
            block = {'type': text.split()[1], 'start': index, 'ports': {}, 'width': None}
        elif block is not None and text.startswith('connect '):
            _, name, signal = text.split(' ', 2)
            block['ports'][name[1:]] = signal
        elif block is not None and text.startswith('parameter \\WIDTH '):
            block['width'] = int(text.split()[2])
        elif block is not None and text == 'end':
            block['end'] = index
            yield block
            block = None


def enables(args):
    # A register on a gated clock takes the clock and holds its state while
    # the gate's enable is low. The clock gate model is the AND of the clock
    # and a wire named enable, which the latch of the cell holds steady
    # while the clock is high.
    lines = open(args.source).read().split('\n')
    gates = {}
    for block in cells(lines):
        ports = block['ports']
        if block['type'] in ('$and', '$logic_and') and ports.get('B', '').endswith('u_gate.enable'):
            gates[ports['Y']] = (ports['A'], ports['B'])
    if not gates:
        sys.exit('harness.py: no clock gate in %s' % args.source)

    wires = []
    muxes = []
    moved = 0
    for block in cells(lines):
        ports = block['ports']
        if ports.get('CLK') not in gates or 'D' not in ports or 'Q' not in ports:
            continue
        clock, enable = gates[ports['CLK']]
        held = '$held$%d' % moved
        for index in range(block['start'], block['end']):
            lines[index] = lines[index].replace('connect \\CLK ' + ports['CLK'], 'connect \\CLK ' + clock)
            lines[index] = lines[index].replace('connect \\D ' + ports['D'], 'connect \\D ' + held)
        wires += ['  wire width %d %s' % (block['width'], held)]
        muxes += ['  cell $mux $hold$%d' % moved,
                  '    parameter \\WIDTH %d' % block['width'],
                  '    connect \\A ' + ports['Q'],
                  '    connect \\B ' + ports['D'],
                  '    connect \\S ' + enable,
                  '    connect \\Y ' + held,
                  '  end']
        moved += 1

    header = lines.index('module \\' + args.top)
    footer = lines.index('end', header)
    lines = lines[:header + 1] + wires + lines[header + 1:footer] + muxes + lines[footer:]
    open(args.target, 'w').write('\n'.join(lines))
    print('%d registers on %d gated clocks moved to enables' % (moved, len(gates)))


# ---------------------------------------------------------------------------
# Proof job
# ---------------------------------------------------------------------------

def job(args):
    text = open(args.design).read()
    checks = sorted(set(re.findall(r'^\s*wire\s+\\(\S+\.check_\w+)$', text, re.M)))
    assumptions = sorted(set(re.findall(r'^\s*wire\s+\\(\S+\.assume_\w+)$', text, re.M)))
    if not checks or not assumptions:
        sys.exit('harness.py: no checks or no assumptions in %s' % args.design)
    lines = ['[options]', 'mode prove', 'depth %d' % args.depth, '',
             '[engines]', 'smtbmc yices', '',
             '[script]', 'read_rtlil proof.il', 'hierarchy -top %s' % args.top,
             'setundef -undriven -anyseq']
    lines += ['add -assume ' + name for name in assumptions]
    lines += ['add -assert ' + name for name in checks]
    lines += ['prep -top %s' % args.top, '', '[files]', 'proof.il']
    open(args.output, 'w').write('\n'.join(lines) + '\n')
    print('%d checks, %d assumptions' % (len(checks), len(assumptions)))


# ---------------------------------------------------------------------------
# Checks that a trace breaks
# ---------------------------------------------------------------------------

def failed(args):
    scope = []
    names = {}
    broken = {}
    time = 0
    for line in open(args.trace):
        words = line.split()
        if not words:
            continue
        if words[0] == '$scope':
            scope.append(words[2])
        elif words[0] == '$upscope':
            scope.pop()
        elif words[0] == '$var' and 'check_' in words[4]:
            names[words[3]] = '.'.join(scope[1:] + [words[4]])
        elif words[0].startswith('#'):
            time = int(words[0][1:])
        elif len(words) == 2 and words[0] in ('b0', '0') and words[1] in names:
            broken.setdefault(names[words[1]], time)
        elif len(words) == 1 and words[0][0] == '0' and words[0][1:] in names:
            broken.setdefault(names[words[0][1:]], time)
    for name, first in sorted(broken.items(), key=lambda item: item[1]):
        print('false: %s (step %d of the trace)' % (name, first // 10))
    if not broken:
        print('no check is false in the frames of the trace')


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest='command', required=True)

command = commands.add_parser('shadow')
command.add_argument('--module', required=True)
command.add_argument('--instance', required=True)
command.add_argument('--top', required=True)
command.add_argument('--mutant', required=True)
command.add_argument('--changed', nargs='*', default=[])
command.add_argument('-o', dest='output', required=True)
command.set_defaults(run=shadow)

command = commands.add_parser('enables')
command.add_argument('--top', required=True)
command.add_argument('source')
command.add_argument('target')
command.set_defaults(run=enables)

command = commands.add_parser('job')
command.add_argument('--top', required=True)
command.add_argument('--depth', type=int, required=True)
command.add_argument('design')
command.add_argument('-o', dest='output', required=True)
command.set_defaults(run=job)

command = commands.add_parser('failed')
command.add_argument('trace')
command.set_defaults(run=failed)

arguments = parser.parse_args()
arguments.run(arguments)
