#!/usr/bin/env python3
"""Put the routed wiring of the changed nets into the edited DEF, which holds every other net as it was."""
import argparse
import re
import sys


def sections(path):
    text = open(path).read()
    match = re.search(r'^NETS \d+ ;\n(.*?)^END NETS\n', text, re.S | re.M)
    if not match:
        raise SystemExit(f'eco splice: {path} has no NETS section')
    entries = {}
    order = []
    for entry in re.findall(r'^ *- .*?;\n', match.group(1), re.S | re.M):
        name = entry.split()[1]
        entries[name] = entry
        order.append(name)
    components = re.search(r'^COMPONENTS \d+ ;\n.*?^END COMPONENTS\n', text, re.S | re.M)
    return text, match, entries, order, components.group(0) if components else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--edited', required=True)
    parser.add_argument('--routed', required=True)
    parser.add_argument('--nets', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    changed = [line.strip() for line in open(args.nets) if line.strip()]
    edited_text, edited_nets, edited, order, edited_components = sections(args.edited)
    _, _, routed, _, routed_components = sections(args.routed)

    # The router must have moved no cell
    if edited_components != routed_components:
        raise SystemExit('eco splice: the routed DEF places its components otherwise than the edited DEF')

    spliced = dict(edited)
    for name in changed:
        key = name if name in edited else re.sub(r'([\[\]])', r'\\\1', name)
        if key not in edited:
            raise SystemExit(f'eco splice: changed net {name} is not in the edited DEF')
        if key not in routed:
            raise SystemExit(f'eco splice: changed net {name} is not among the routed DEF\'s regular nets')
        if '+ ROUTED' not in routed[key] and len(re.findall(r'\( \S+ \S+ \)', routed[key])) > 1:
            raise SystemExit(f'eco splice: changed net {name} has pins but no wiring')
        spliced[key] = routed[key]

    body = ''.join(spliced[name] for name in order)
    text = edited_text[:edited_nets.start(1)] + body + edited_text[edited_nets.end(1):]
    with open(args.out, 'w') as output:
        output.write(text)
    print(f'eco splice: {len(changed)} changed nets routed, {len(order) - len(changed)} nets as in the edited DEF')


if __name__ == '__main__':
    sys.exit(main())
