#!/usr/bin/env python3
"""Sample the memory of a command and all its descendants while it runs.

    memory_watch.py --out SAMPLES.csv [--interval S] -- COMMAND ...

Runs COMMAND, and every S seconds (default 10) writes one row per live
descendant process: seconds since start, pid, parent pid, resident and
swapped memory in MiB, working folder and the first words of its command
line.  The exit status is COMMAND's.  memory_summary.py turns the samples
into the peak memory of each part of the run.

A process that ends between the listing and the reading of its files is
skipped for that sample only; any other failure to read /proc stops the
watcher with an error, and the command is then left to run unwatched.
"""
import argparse
import csv
import os
import subprocess
import sys
import time


def children_map():
    kids = {}
    for name in os.listdir('/proc'):
        if not name.isdigit():
            continue
        try:
            with open(f'/proc/{name}/stat') as f:
                stat = f.read()
        except (FileNotFoundError, ProcessLookupError):
            continue
        # the command name in field 2 may hold spaces: split after ')'
        ppid = int(stat.rsplit(')', 1)[1].split()[1])
        kids.setdefault(ppid, []).append(int(name))
    return kids


def descendants(root, kids):
    out, todo = [], [root]
    while todo:
        pid = todo.pop()
        out.append(pid)
        todo.extend(kids.get(pid, []))
    return out


def read_proc(pid):
    rss = swap = 0
    ppid = 0
    with open(f'/proc/{pid}/status') as f:
        for line in f:
            if line.startswith('VmRSS:'):
                rss = int(line.split()[1])
            elif line.startswith('VmSwap:'):
                swap = int(line.split()[1])
            elif line.startswith('PPid:'):
                ppid = int(line.split()[1])
    with open(f'/proc/{pid}/cmdline', 'rb') as f:
        cmd = f.read().replace(b'\0', b' ').decode(errors='replace').strip()
    cwd = os.readlink(f'/proc/{pid}/cwd')
    return ppid, rss, swap, cmd, cwd


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument('--out', required=True)
    ap.add_argument('--interval', type=float, default=10.0)
    ap.add_argument('command', nargs=argparse.REMAINDER)
    a = ap.parse_args()
    cmd = a.command[1:] if a.command[:1] == ['--'] else a.command
    if not cmd:
        sys.exit('memory_watch: no command given')
    proc = subprocess.Popen(cmd)
    start = time.time()
    with open(a.out, 'w', newline='') as f:
        w = csv.writer(f)
        w.writerow(['seconds', 'pid', 'ppid', 'rss_mib', 'swap_mib', 'cwd', 'command'])
        while proc.poll() is None:
            t = round(time.time() - start, 1)
            for pid in descendants(proc.pid, children_map()):
                try:
                    ppid, rss, swap, line, cwd = read_proc(pid)
                except (FileNotFoundError, ProcessLookupError):
                    continue
                w.writerow([t, pid, ppid, rss // 1024, swap // 1024, cwd, line[:200]])
            f.flush()
            time.sleep(a.interval)
    sys.exit(proc.returncode)


if __name__ == '__main__':
    main()
