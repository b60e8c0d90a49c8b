"""Copy of a layout netlist in which each spare flop that a metal-only ECO used takes the
instance and output net names of its register in the synthesized netlist, so that the
equivalence checker pairs the two. For a register-paired proof against that netlist, the
unused spare flops, which only scan inputs read, can be held at 0; and for a proof that must
fail, the used flop's reset can be taken off."""
import argparse
import re
import sys


def escaped(name):
    return name if re.fullmatch(r'[A-Za-z_][A-Za-z0-9_$]*', name) else '\\' + name + ' '


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('changes', help='the ECO stage\'s record, with "rename SPARE REGISTER" lines')
    parser.add_argument('synth', help='synthesized netlist of the patched RTL')
    parser.add_argument('netlist', help='layout netlist')
    parser.add_argument('--hold-unused', action='store_true',
                        help='replace every unused spare flop by a constant 0 on its output')
    parser.add_argument('--fault-reset', action='store_true',
                        help='tie the reset of each renamed flop inactive (a wrong copy, which must fail)')
    args = parser.parse_args()

    renames = []
    with open(args.changes) as stream:
        for line in stream:
            fields = line.split()
            if fields and fields[0] == 'rename':
                if len(fields) != 3:
                    sys.exit(f'rename_spares: cannot read "{line.strip()}"')
                renames.append((fields[1], fields[2]))
    if not renames:
        sys.exit(f'rename_spares: no rename line in {args.changes}')

    synth = open(args.synth).read()
    text = open(args.netlist).read()
    for spare, register in renames:
        found = re.findall(r'\\(' + re.escape(register) + r'\$\S+)\s+\(', synth)
        if len(found) != 1:
            sys.exit(f'rename_spares: {len(found)} instances of {register} in {args.synth}, not one')
        instance = found[0]
        declaration = re.compile(r'(\bsg13g2_\w+\s+)' + re.escape(spare) + r'(\s+\()')
        if len(declaration.findall(text)) != 1:
            sys.exit(f'rename_spares: {spare} is not one instance of {args.netlist}')
        output = re.search(re.escape(spare) + r'\s+\(\.Q\(([^)\s]+)\s*\)', text)
        if output is None:
            sys.exit(f'rename_spares: no Q net on {spare}')
        if ('\\' + register + ' ') in text:
            sys.exit(f'rename_spares: {register} is already a name in {args.netlist}')
        text = declaration.sub(lambda match: match.group(1) + '\\' + instance + ' ' + match.group(2), text)
        text = re.sub(r'(?<![\w\\$])' + re.escape(output.group(1)) + r'(?![\w$])', lambda _: escaped(register), text)
        print(f'rename_spares: {spare} -> {instance}, net {output.group(1)} -> {register}', file=sys.stderr)
        if args.fault_reset:
            block = re.compile(r'(\\' + re.escape(instance) + r'\s+\([^;]*?\.RESET_B\()([^)]*)(\))', re.S)
            if len(block.findall(text)) != 1:
                sys.exit(f'rename_spares: no RESET_B on {instance}')
            text = block.sub(lambda match: match.group(1) + "1'b1" + match.group(3), text)
            print(f'rename_spares: FAULT: reset of {instance} tied inactive', file=sys.stderr)
    if args.hold_unused:
        used = {spare for spare, _ in renames}
        held = []

        def hold(match):
            if match.group(1) in used:
                return match.group(0)
            net = re.search(r'\.Q\(([^)\s]+)\s*\)', match.group(2))
            if net is None:
                sys.exit(f'rename_spares: no Q net on {match.group(1)}')
            held.append(f" assign {net.group(1)} = 1'b0;")
            return ''

        text = re.sub(r'\n\s*sg13g2_sdf\w+ (spare_\w+_flop_\d+) \((.*?)\);', hold, text, flags=re.S)
        if not held:
            sys.exit('rename_spares: no unused spare flop found')
        end = text.rfind('endmodule')
        text = text[:end] + '\n'.join(held) + '\n' + text[end:]
        print(f'rename_spares: {len(held)} unused spare flops held at 0', file=sys.stderr)
    sys.stdout.write(text)


if __name__ == '__main__':
    main()
