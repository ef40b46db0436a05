"""Compares the routed wires of each net in two DEF files written by drt_probe.tcl.

Prints how many nets kept the same ROUTED statement, were drawn anew, gained a
route, or lost one. Fails on a file without a NETS section.
"""
import re
import sys


def routes(path):
    text = open(path).read()
    start = text.find('\nNETS ')
    end = text.find('END NETS')
    if start < 0 or end < 0:
        sys.exit(f'net_diff: {path} has no NETS section')
    nets = {}
    for block in text[start:end].split(';')[:-1]:
        name = re.search(r'-\s+(\S+)', block)
        if not name:
            continue
        at = block.find('+ ROUTED')
        nets[name.group(1)] = re.sub(r'\s+', ' ', block[at:]) if at >= 0 else ''
    if not nets:
        sys.exit(f'net_diff: {path} has no nets')
    return nets


before, after = routes(sys.argv[1]), routes(sys.argv[2])
routed = [n for n in before if before[n]]
same = sum(1 for n in routed if after.get(n) == before[n])
redrawn = sum(1 for n in routed if after.get(n) and after[n] != before[n])
lost = sum(1 for n in before if not after.get(n) and before[n])
gained = sum(1 for n in before if after.get(n) and not before[n])
print(f'routed before {len(routed)}: same {same}, drawn anew {redrawn}, '
      f'without a route after {lost}; routed anew {gained}')
