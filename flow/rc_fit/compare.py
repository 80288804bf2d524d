#!/usr/bin/env python3
"""Endpoint setup slack of each estimate against the sign-off's extraction.
Usage: compare.py compare_placement.log [compare_grt.log]"""
import statistics
import sys

slacks = {}
for path in sys.argv[1:]:
    for line in open(path):
        parts = line.split()
        if len(parts) == 4 and parts[0] == 'SLACK':
            slacks.setdefault(parts[1], {})[parts[2]] = float(parts[3])
        elif len(parts) == 3 and parts[0] == 'WNS':
            print(f'{parts[1]}: WNS {float(parts[2]) * 1e9:.3f} ns')
if 'extraction' not in slacks:
    sys.exit('compare.py: no extraction slacks in the logs')
reference = slacks.pop('extraction')
for name, estimate in slacks.items():
    common = [e for e in estimate if e in reference]
    if not common:
        sys.exit(f'compare.py: {name} shares no endpoint with the extraction')
    gap = sorted(estimate[e] - reference[e] for e in common)
    failing = [e for e in common if reference[e] < 0]
    print(f'{name}: {len(common)} endpoints, estimate minus extraction median {statistics.median(gap):.3f} ns, '
          f'10th percentile {gap[len(gap) // 10]:.3f}, 90th {gap[9 * len(gap) // 10]:.3f}; '
          f'{sum(1 for e in failing if estimate[e] < 0)} of the {len(failing)} endpoints failing at the extraction fail on the estimate')
    for endpoint in sorted(common, key=lambda e: reference[e])[:10]:
        print(f'  {endpoint}: extraction {reference[endpoint]:.3f}, estimate {estimate[endpoint]:.3f}')
