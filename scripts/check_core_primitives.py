#!/usr/bin/env python3
# Core primitive check

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile

CHECKED = ['rtl/core', 'rtl/lib/behav']
DEFINING = ['rtl/core', 'rtl/lib']
SOURCE_SUFFIXES = ('.v', '.sv', '.vh', '.svh')

KEYWORDS = set('''
always always_comb always_ff always_latch and assert assign assume automatic begin bind bit
buf bufif0 bufif1 byte case casex casez cell chandle class clocking cmos config const
constraint context cover covergroup coverpoint cross deassign default defparam design
disable dist do edge else end endcase endclass endclocking endconfig endfunction endgenerate
endgroup endinterface endmodule endpackage endprimitive endprogram endproperty endspecify
endsequence endtable endtask enum event expect export extends extern final first_match for
force foreach forever fork forkjoin function generate genvar highz0 highz1 if iff ifnone
ignore_bins illegal_bins import incdir include initial inout input inside instance int
integer interface intersect join join_any join_none large liblist library local localparam
logic longint macromodule matches medium modport module nand negedge new nmos nor
noshowcancelled not notif0 notif1 null or output package packed parameter pmos posedge
primitive priority program property protected pull0 pull1 pulldown pullup
pulsestyle_ondetect pulsestyle_onevent pure rand randc randcase randsequence rcmos real
realtime ref reg release repeat return rnmos rpmos rtran rtranif0 rtranif1 scalared
sequence shortint shortreal showcancelled signed small solve specify specparam static
string strong0 strong1 struct super supply0 supply1 table tagged task this throughout time
timeprecision timeunit tran tranif0 tranif1 tri tri0 tri1 triand trior trireg type typedef
union unique unsigned use uwire var vectored virtual void wait wait_order wand weak0 weak1
while wildcard wire with within wor xnor xor
'''.split())

TOKEN = re.compile(r'''
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<macro>`[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<system>\$[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>[0-9][0-9_]*(?:\.[0-9_]+)?|'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|'[01xXzZ])
  | (?P<ident>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>.)
''', re.VERBOSE | re.DOTALL)


class ParseError(Exception):
    pass


def strip_source(text):
    # Blank out comments, strings and attributes, keeping line numbers
    out = []
    i = 0
    n = len(text)
    while i < n:
        if text.startswith('//', i):
            end = text.find('\n', i)
            end = n if end < 0 else end
            i = end
        elif text.startswith('/*', i):
            end = text.find('*/', i + 2)
            if end < 0:
                raise ParseError(f'line {text.count(chr(10), 0, i) + 1}: unterminated comment')
            out.append('\n' * text.count('\n', i, end + 2))
            i = end + 2
        elif text.startswith('(*', i) and not text.startswith('(*)', i):
            end = text.find('*)', i + 2)
            if end < 0:
                raise ParseError(f'line {text.count(chr(10), 0, i) + 1}: unterminated attribute')
            out.append(' ' + '\n' * text.count('\n', i, end + 2))
            i = end + 2
        elif text[i] == '"':
            j = i + 1
            while j < n and text[j] != '"':
                if text[j] == '\\':
                    j += 1
                if j < n and text[j] == '\n':
                    raise ParseError(f'line {text.count(chr(10), 0, i) + 1}: unterminated string')
                j += 1
            if j >= n:
                raise ParseError(f'line {text.count(chr(10), 0, i) + 1}: unterminated string')
            out.append('""')
            i = j + 1
        else:
            out.append(text[i])
            i += 1
    return ''.join(out)


def tokenize(text):
    tokens = []
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind != 'space':
            tokens.append((kind, value, line))
        line += value.count('\n')
    return tokens


def directive_lines(text):
    # Return (line, directive, argument) for every compiler directive line
    found = []
    for number, line in enumerate(text.split('\n'), 1):
        match = re.match(r'\s*`([A-Za-z_]\w*)\s*(.*)', line)
        if match:
            found.append((number, match.group(1), match.group(2)))
    return found


def skip_group(tokens, i, opening, closing):
    depth = 0
    start_line = tokens[i][2]
    while i < len(tokens):
        value = tokens[i][1]
        if value == opening:
            depth += 1
        elif value == closing:
            depth -= 1
            if depth == 0:
                return i + 1
        i += 1
    raise ParseError(f'line {start_line}: unbalanced {opening}')


def name_of(token):
    kind, value, _ = token
    return value[1:] if kind == 'escaped' else value


def is_name(token):
    return token[0] in ('ident', 'escaped') and (token[0] == 'escaped' or token[1] not in KEYWORDS)


def parse_file(path):
    # Return the modules a file defines and the (line, type, instance) it instantiates
    with open(path, encoding='utf-8', errors='strict') as source:
        text = source.read()
    stripped = strip_source(text)
    tokens = tokenize(stripped)
    definitions = []
    instances = []
    problems = []

    for number, directive, argument in directive_lines(stripped):
        if directive == 'include':
            problems.append((number, f'`include {argument.strip()} is not followed by this check'))

    i = 0
    while i < len(tokens):
        kind, value, line = tokens[i]
        if kind == 'ident' and value in ('module', 'macromodule', 'primitive', 'interface', 'program'):
            j = i + 1
            while j < len(tokens) and tokens[j][1] in ('static', 'automatic'):
                j += 1
            if j >= len(tokens) or not is_name(tokens[j]):
                raise ParseError(f'line {line}: {value} without a name')
            definitions.append((tokens[j][2], name_of(tokens[j])))
            i = j + 1
            continue

        # Match an instance: type [#(...)] name [range] (
        if is_name(tokens[i]) or kind == 'macro':
            j = i + 1
            if j < len(tokens) and tokens[j][1] == '#':
                j += 1
                if j < len(tokens) and tokens[j][1] == '(':
                    j = skip_group(tokens, j, '(', ')')
                elif j < len(tokens) and tokens[j][0] in ('number', 'ident'):
                    j += 1
                else:
                    i += 1
                    continue
                parameterized = True
            else:
                parameterized = False
            if j < len(tokens) and is_name(tokens[j]):
                k = j + 1
                while k < len(tokens) and tokens[k][1] == '[':
                    k = skip_group(tokens, k, '[', ']')
                if k < len(tokens) and tokens[k][1] == '(':
                    if kind == 'macro':
                        problems.append((line, f'module type given by macro {value}'))
                    else:
                        instances.append((line, name_of(tokens[i]), name_of(tokens[j])))
                    i = k
                    continue
            elif parameterized:
                raise ParseError(f'line {line}: parameter list after {value} not followed by an instance name')
        i += 1
    return definitions, instances, problems


def ecp5_cells(datdir):
    # Read every module name from the Yosys ECP5 cell library
    folder = os.path.join(datdir, 'ecp5')
    names = set()
    pending = ['cells_bb.v', 'cells_sim.v']
    seen = set()
    while pending:
        name = pending.pop()
        if name in seen:
            continue
        seen.add(name)
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            raise FileNotFoundError(f'Yosys ECP5 cell file missing: {path}')
        with open(path, encoding='utf-8', errors='replace') as source:
            text = source.read()
        found = re.findall(r'^\s*module\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)', text, re.MULTILINE)
        names.update(cell.lstrip('\\') for cell in found)
        pending.extend(re.findall(r'^\s*`include\s+"([^"]+)"', text, re.MULTILINE))
        print(f'  {path}: {len(found)} cells')
    for required in ('DP16KD', 'EHXPLLL', 'TRELLIS_FF', 'LUT4'):
        if required not in names:
            raise ValueError(f'ECP5 cell list has no {required}, so it cannot be trusted')
    return names


def yosys_datdir():
    tool = shutil.which('yosys-config')
    if tool is None:
        raise FileNotFoundError('yosys-config not found on PATH')
    result = subprocess.run([tool, '--datdir'], capture_output=True, text=True, timeout=60)
    if result.returncode != 0 or not result.stdout.strip():
        raise RuntimeError(f'yosys-config --datdir failed: {result.stderr.strip()}')
    return result.stdout.strip()


def source_files(root, folders):
    files = []
    for folder in folders:
        base = os.path.join(root, folder)
        if not os.path.isdir(base):
            raise FileNotFoundError(f'folder missing: {base}')
        for directory, _, names in os.walk(base):
            for name in sorted(names):
                if name.endswith(SOURCE_SUFFIXES):
                    files.append(os.path.join(directory, name))
    return sorted(files)


def check(root, datdir):
    # Return a list of error lines; an empty list is a pass
    print(f'reading the ECP5 cell library from {datdir}')
    cells = ecp5_cells(datdir)
    print(f'{len(cells)} ECP5 cell names')

    errors = []
    defined = {}
    parsed = {}
    for path in source_files(root, DEFINING):
        relative = os.path.relpath(path, root)
        try:
            parsed[relative] = parse_file(path)
        except (ParseError, UnicodeDecodeError) as error:
            errors.append(f'{relative}: cannot parse: {error}')
            continue
        for line, name in parsed[relative][0]:
            defined.setdefault(name, f'{relative}:{line}')

    checked = [os.path.relpath(path, root) for path in source_files(root, CHECKED)]
    if not any(path.startswith('rtl/core/') for path in checked):
        errors.append('rtl/core holds no source file')
    for relative in checked:
        if relative not in parsed:
            continue
        definitions, instances, problems = parsed[relative]
        print(f'checking {relative}: {len(definitions)} modules, {len(instances)} instances')
        for line, message in problems:
            errors.append(f'{relative}:{line}: {message}')
        for line, name in definitions:
            if name in cells:
                errors.append(f'{relative}:{line}: defines module {name}, an ECP5 cell name')
        for line, cell_type, instance in instances:
            if cell_type in cells:
                errors.append(f'{relative}:{line}: {instance} is an ECP5 primitive ({cell_type})')
            elif cell_type not in defined:
                errors.append(f'{relative}:{line}: {instance} is a {cell_type}, defined in neither '
                              'rtl/core nor rtl/lib')
    print(f'{len(checked)} files checked')
    return errors


def report(errors):
    for error in errors:
        print(f'error: {error}')
    print(f'{len(errors)} errors')
    return 1 if errors else 0


def self_test(root, datdir):
    # Plant faults in copies of the tree and expect each to be caught
    print('self-test: clean copy')
    baseline = set(check(root, datdir))
    failures = 0
    target = os.path.join('rtl', 'core', 'ingress_port.v')
    plants = [
        ('DP16KD instance', 'DP16KD', '  DP16KD planted_block (\n    .CLKA (clk)\n  );\n'),
        ('parameterized DP16KD instance in a generate branch', 'DP16KD',
         '  generate\n    if (1) begin : planted\n      DP16KD #(.DATA_WIDTH_A (36)) '
         'planted_block [1:0] (.CLKA (clk));\n    end\n  endgenerate\n'),
        ('escaped EHXPLLL instance', 'EHXPLLL', '  \\EHXPLLL  planted_pll (.CLKI (clk));\n'),
        ('unknown module', 'mystery_macro', '  mystery_macro planted_block (.clk (clk));\n'),
    ]
    for label, expected, text in plants:
        with tempfile.TemporaryDirectory(prefix='check_core_') as scratch:
            for folder in ('rtl/core', 'rtl/lib'):
                shutil.copytree(os.path.join(root, folder), os.path.join(scratch, folder))
            path = os.path.join(scratch, target)
            with open(path, encoding='utf-8') as source:
                original = source.read()
            position = original.rfind('endmodule')
            if position < 0:
                print(f'self-test: {target} has no endmodule to plant before')
                return 1
            with open(path, 'w', encoding='utf-8') as source:
                source.write(original[:position] + text + original[position:])
            print(f'self-test: planted {label}')
            new = set(check(scratch, datdir)) - baseline
            caught = [error for error in new if expected in error and 'ingress_port.v' in error]
            if caught:
                print(f'self-test: caught: {caught[0]}')
            else:
                print(f'self-test: NOT caught: {label}')
                failures += 1

    print('self-test: missing cell library')
    with tempfile.TemporaryDirectory(prefix='check_core_') as scratch:
        try:
            check(root, scratch)
            print('self-test: a missing cell library passed')
            failures += 1
        except (FileNotFoundError, ValueError) as error:
            print(f'self-test: caught: {error}')

    print(f'self-test: {len(plants) + 1 - failures} passed, {failures} failed')
    return 1 if failures else 0


def main(argv=None):
    parser = argparse.ArgumentParser(
        description='Fail if core RTL instantiates an ECP5 primitive or an unknown module.')
    parser.add_argument('--root', default=os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    parser.add_argument('--datdir', help='Yosys data folder, default from yosys-config --datdir')
    parser.add_argument('--self-test', action='store_true',
                        help='plant faults in a temporary copy and expect each to be caught')
    arguments = parser.parse_args(argv)

    try:
        datdir = arguments.datdir or yosys_datdir()
        if arguments.self_test:
            return self_test(arguments.root, datdir)
        return report(check(arguments.root, datdir))
    except (OSError, ValueError, RuntimeError, subprocess.SubprocessError) as error:
        print(f'error: {error}')
        print('check could not run')
        return 1


if __name__ == '__main__':
    sys.exit(main())
