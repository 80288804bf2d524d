#!/usr/bin/env python3
"""Fit the extracted wire capacitance of the sampled nets (sample.tcl's log)
on their routed length per layer (the final DEF), and compare the estimate
with the extraction. Usage: fit.py sample.log 6_final.def"""
import re
import statistics
import sys

import numpy as np

LAYERS = ['Metal2', 'Metal3', 'Metal4', 'Metal5']


def caps(text):
    found = {}
    for block in re.split(r'\nNet ', text)[1:]:
        name = block.split('\n')[0].strip()
        m = re.search(r'Wire capacitance: ([0-9.]+)(?:-([0-9.]+))?', block)
        if m:
            found[name] = float(m.group(2) or m.group(1)) * 1000.0  # fF
    return found


def lengths(def_path, wanted):
    segment = re.compile(r'(Metal\d|TopMetal\d)\s+\(\s*(-?\d+)\s+(-?\d+)\s*(?:-?\d+\s*)?\)\s*\(\s*(\*|-?\d+)\s+(\*|-?\d+)')
    found, net, per_layer, in_nets = {}, None, None, False
    with open(def_path) as stream:
        for line in stream:
            if not in_nets:
                in_nets = line.startswith('NETS ')
                continue
            if line.startswith('END NETS'):
                break
            text = line.strip()
            if text.startswith('- '):
                if net in wanted:
                    found[net] = per_layer
                net, per_layer = text.split()[1].replace('\\', ''), {}
                continue
            if net not in wanted:
                continue
            m = segment.search(text)
            if m:
                layer, x1, y1, x2, y2 = m.groups()
                x1, y1 = int(x1), int(y1)
                x2 = x1 if x2 == '*' else int(x2)
                y2 = y1 if y2 == '*' else int(y2)
                per_layer[layer] = per_layer.get(layer, 0.0) + (abs(x2 - x1) + abs(y2 - y1)) / 1000.0
    if net in wanted:
        found[net] = per_layer
    return found


def main():
    text = open(sys.argv[1]).read()
    if 'PHASE est' not in text or 'PHASE spef' not in text:
        sys.exit('fit.py: the sample log lacks a phase')
    estimated = caps(text.split('PHASE est')[1].split('PHASE spef')[0])
    extracted = caps(text.split('PHASE spef')[1])
    common = [n for n in estimated if n in extracted and estimated[n] > 0]
    if len(common) < 100:
        sys.exit(f'fit.py: only {len(common)} nets in both reports')
    ratio = sum(extracted[n] for n in common) / sum(estimated[n] for n in common)
    print(f'{len(common)} nets: extraction / placement estimate {ratio:.3f} in all')
    for low, high in [(0, 5), (5, 20), (20, 50), (50, 100), (100, 1000)]:
        chosen = [n for n in common if low <= estimated[n] < high]
        if chosen:
            each = [extracted[n] / estimated[n] for n in chosen]
            print(f'  estimate {low}-{high} fF: {len(chosen)} nets, ratio {sum(extracted[n] for n in chosen) / sum(estimated[n] for n in chosen):.3f} in all, median {statistics.median(each):.3f}')
    routed = lengths(sys.argv[2], set(common))
    rows = [n for n in common if routed.get(n)]
    a = np.array([[routed[n].get(layer, 0.0) for layer in LAYERS] for n in rows])
    y = np.array([extracted[n] for n in rows])
    fit = np.linalg.lstsq(a, y, rcond=None)[0]
    r2 = 1 - ((y - a @ fit) ** 2).sum() / ((y - y.mean()) ** 2).sum()
    print(f'fit on {len(rows)} nets, R2 {r2:.3f}; routed length per layer (um): ' +
          ', '.join(f'{layer} {length:.0f}' for layer, length in zip(LAYERS, a.sum(0))))
    for layer, value in zip(LAYERS, fit):
        print(f'  {layer} {value:.4f} fF/um')


main()
