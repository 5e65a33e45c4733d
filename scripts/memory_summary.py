#!/usr/bin/env python3
"""Peak memory of each part of a run, from memory_watch.py samples.

    memory_summary.py SAMPLES.csv RUN_FOLDER

A process belongs to the part named by the first folder below RUN_FOLDER
that its working folder lies in (the sign-off command runs each tool in a
folder of its own), or else that its command line names; the command
itself and anything else count as 'main'.  Memory is resident plus swapped.  Prints one line per
part with its peak, the time of the peak and the first and last sample,
then the peak of the whole run.
"""
import csv
import os
import sys
from collections import defaultdict


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    samples, folder = sys.argv[1], os.path.realpath(sys.argv[2])
    totals = defaultdict(lambda: defaultdict(int))
    whole = defaultdict(int)
    rows = 0
    with open(samples, newline='') as f:
        for row in csv.DictReader(f):
            t = float(row['seconds'])
            mib = int(row['rss_mib']) + int(row['swap_mib'])
            cwd = os.path.realpath(row['cwd'])
            part = 'main'
            if cwd.startswith(folder + os.sep):
                part = os.path.relpath(cwd, folder).split(os.sep)[0]
            elif folder + os.sep in row['command']:
                rest = row['command'].split(folder + os.sep, 1)[1]
                part = rest.split(os.sep)[0].split()[0]
            totals[part][t] += mib
            whole[t] += mib
            rows += 1
    if not rows:
        sys.exit('memory_summary: no samples in ' + samples)
    print(f'{"part":<16} {"peak GiB":>9} {"at s":>8} {"from s":>8} {"to s":>8}')
    for part in sorted(totals, key=lambda p: -max(totals[p].values())):
        series = totals[part]
        peak_t = max(series, key=series.get)
        print(f'{part:<16} {series[peak_t] / 1024:9.1f} {peak_t:8.0f} {min(series):8.0f} {max(series):8.0f}')
    peak_t = max(whole, key=whole.get)
    print(f'{"whole run":<16} {whole[peak_t] / 1024:9.1f} {peak_t:8.0f} {min(whole):8.0f} {max(whole):8.0f}')


if __name__ == '__main__':
    main()
