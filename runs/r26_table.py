#!/usr/bin/env python3
"""Before-and-after table of run record r26, from ECO 2's timing reports.

Usage: runs/r26_table.py REPORT_DIR
REPORT_DIR holds eco2_timing_{before,after}_{func,shift}_{SS,FF}.rpt of the
timing stage. Prints the reStructuredText list table of the record.
"""
import re
import sys

if len(sys.argv) != 2:
    raise SystemExit(__doc__)
rep = sys.argv[1]
def parse(label, mode, corner):
    out = {}
    text = open(f'{rep}/eco2_timing_{label}_{mode}_{corner}.rpt').read()
    for block in re.split(r'\n(?=(?:before|after) )', text):
        if block.startswith('#'):
            continue
        m = re.match(r'(before|after) (\w+) (setup|hold) at (\w+): worst (\S+) ps, worst through (\d+) touched nets (\S+) ps \((\d+) of the change (\S+) ps, (\d+) neighbours (\S+) ps\)', block.split('\n',1)[0])
        if not m:
            raise SystemExit(f'r26 table: unparsed summary in {label} {mode} {corner}: {block.splitlines()[0]}')
        check = m.group(3)
        new = None; nets = {}
        for line in block.split('\n')[1:]:
            t = line.split()
            if len(t) >= 4 and t[3] == 'ps':
                nets[t[0]] = float(t[2])
                if t[0].startswith('eco2_'):
                    new = float(t[2]) if new is None else min(new, float(t[2]))
        out[check] = dict(worst=m.group(5), touched=m.group(7), change=m.group(9), new=new,
                          leaf=nets.get('clknet_leaf_33_clk_regs'), n14302=nets.get('net14302'))
    return out
def f(value):
    if value is None:
        return '-'
    return f'{value:.3f}' if isinstance(value, float) else value


rows = []
for mode in ('func', 'shift'):
    for check in ('setup', 'hold'):
        for corner in ('SS', 'FF'):
            b = parse('before', mode, corner)[check]
            a = parse('after', mode, corner)[check]
            rows.append([f'{mode} {check} at {corner}'] + [f"{f(b[k])} / {f(a[k])}" for k in ('worst','touched','change')] + [f"{f(a['new'])}"] + [f"{f(b[k])} / {f(a[k])}" for k in ('leaf','n14302')])
hdr = ['Mode, check, corner', 'Worst over the design', 'Changed nets', 'The change', 'New gates (after)', '``clknet_leaf_33_clk_regs``', '``net14302``']
print('.. list-table:: Worst slack before / after, ECO 2\'s stage in run r26 (ps)\n   :header-rows: 1\n')
for r in [hdr] + rows:
    print('   * - ' + r[0])
    for cell in r[1:]:
        print('     - ' + cell)
