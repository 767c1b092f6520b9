import json
import re
import sys
from collections import Counter


def liberty_areas(paths):
    areas = {}
    for path in paths:
        cell = None
        for line in open(path):
            found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r'\s*area\s*:\s*([\d.eE+-]+)', line)
            if found and cell and cell not in areas:
                areas[cell] = float(found.group(1))
    return areas


def tied_resets(netlist):
    # a reset pin is tied when its net is driven by a tie-high cell
    text = open(netlist).read()
    instances = re.findall(r'^\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);', text, re.S | re.M)
    high = set()
    resets = []
    for cell, name, pins in instances:
        if cell == 'sg13g2_tiehi':
            high.update(re.findall(r'\.L_HI\(\s*(\S+?)\s*\)', pins))
        found = re.search(r'\.RESET_B\(\s*(\S+?)\s*\)', pins)
        if found and re.match(r'sg13g2_s?df', cell):
            resets.append(found.group(1))
    return sum(net in high for net in resets)


stat_file, netlist, report = sys.argv[1:4]
areas = liberty_areas(sys.argv[4:])
module = next(iter(json.load(open(stat_file))['modules'].values()))
counts = Counter(module['num_cells_by_type'])

standard = {cell: n for cell, n in counts.items() if cell.startswith('sg13g2_')}
macros = {cell: n for cell, n in counts.items() if not cell.startswith('sg13g2_')}
missing = [cell for cell in counts if cell not in areas]
if missing:
    sys.exit('no Liberty area for ' + ' '.join(missing))

buffers = sum(n for cell, n in standard.items() if re.match(r'sg13g2_buf_\d+$', cell))
ties = sum(n for cell, n in standard.items() if cell in ('sg13g2_tiehi', 'sg13g2_tielo'))
flops = sum(n for cell, n in standard.items() if re.match(r'sg13g2_s?df', cell))
latches = sum(n for cell, n in standard.items() if re.match(r'sg13g2_dl[hl]', cell))
gates = standard.get('sg13g2_slgcp_1', 0)
area = sum(n * areas[cell] for cell, n in standard.items())
flop_area = sum(n * areas[cell] for cell, n in standard.items() if re.match(r'sg13g2_s?df', cell))
tied = tied_resets(netlist)

rows = [
    ('logic cells', f'{sum(standard.values()) - buffers - ties}'),
    ('all cells', f'{sum(standard.values())}'),
    ('buffers', f'{buffers}'),
    ('tie cells', f'{ties}'),
    ('flip-flops', f'{flops}'),
    ('flip-flops with tied reset', f'{tied}'),
    ('latches', f'{latches}'),
    ('clock gates', f'{gates}'),
    ('standard-cell area (um2)', f'{area:.1f}'),
    ('flip-flop area (um2)', f'{flop_area:.1f}'),
    ('tie area for flop resets (um2)', f'{tied * areas["sg13g2_tiehi"]:.1f}'),
]
rows += [(f'macro {cell}', f'{n}') for cell, n in sorted(macros.items())]
rows += [(f'macro area (um2)', f'{sum(n * areas[cell] for cell, n in macros.items()):.1f}')]

with open(report, 'w') as out:
    width = max(len(name) for name, _ in rows)
    for name, value in rows:
        out.write(f'{name:<{width}}  {value:>12}\n')
    out.write('\ncells by type\n')
    for cell, n in sorted(counts.items()):
        out.write(f'{cell:<{width}}  {n:>12}\n')
