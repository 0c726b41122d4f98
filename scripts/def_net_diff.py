"""Compares the NETS sections of two DEF files net by net and prints the
nets whose wiring differs. NONDEFAULTRULE and TAPER keywords are left out of
the comparison with --geometry, so that only shapes and vias count.

Usage: def_net_diff.py [--geometry] BEFORE.def AFTER.def
"""
import re
import sys


def read_nets(path):
    nets = {}
    name = None
    body = []
    inside = False
    with open(path) as source:
        for line in source:
            if line.startswith('NETS '):
                inside = True
                continue
            if line.startswith('END NETS'):
                break
            if not inside:
                continue
            if line.lstrip().startswith('- '):
                if name is not None:
                    nets[name] = ''.join(body)
                name = line.split()[1]
                body = []
            else:
                body.append(line)
    if not inside:
        sys.exit(f'def_net_diff: {path} has no NETS section')
    if name is not None:
        nets[name] = ''.join(body)
    return nets


def main():
    args = sys.argv[1:]
    geometry = '--geometry' in args
    paths = [arg for arg in args if arg != '--geometry']
    if len(paths) != 2:
        sys.exit(__doc__)
    before, after = (read_nets(path) for path in paths)

    def key(text):
        if geometry:
            text = re.sub(r'\+ NONDEFAULTRULE \S+', '', text).replace('TAPER', '')
        return ''.join(text.split())

    changed = sorted(name for name in before if key(before[name]) != key(after.get(name, '')))
    added = sorted(set(after) - set(before))
    print(f'{len(before)} nets before, {len(after)} after, {len(changed)} changed, {len(added)} added')
    for name in changed:
        print(f'changed {name}')
    for name in added:
        print(f'added {name}')


if __name__ == '__main__':
    main()
