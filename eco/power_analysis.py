#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import re
import sys

CLASSES = ('clock tree', 'scan flip-flops', 'hold cells', 'buffers and inverters', 'other logic')
FLAVOURS = ('R', 'L', 'SL', '-')
LIBRARY_FLAVOURS = {'R': 'RVT', 'L': 'LVT', 'SL': 'SLVT'}
LIBRARY_GROUPS = ('AO', 'INVBUF', 'OA', 'SIMPLE', 'SEQ')
KIT_DATES = ('211120', '220122', '220123')
SLACK_BINS = ((None, 30), (30, 50), (50, 70), (70, 100), (100, 150), (150, 200), (200, None))
CORNERS = (('slow', 'SS'), ('typical', 'TT'), ('fast', 'FF'))
TOP_LEVEL = '(top level)'
POWER_COLUMNS = ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']
CELL_COLUMNS = ['instance', 'master', 'flavour', 'clock_tree', 'setup_ps', 'hold_ps']
END_COLUMNS = ['end', 'check', 'corner', 'slack_ps']


class Failure(Exception):
    pass


def plain_name(name):
    return name.replace('\\', '')


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Failure(f'{where}: "{text}" is not a number')


def milliwatts(watts):
    return f'{watts * 1e3:.3f}'


def count(value):
    return f'{value:,}'


def picoseconds(value):
    return f'{value:.1f}'


# tab-separated inputs

def read_table(path, columns):
    if not os.path.isfile(path):
        raise Failure(f'{path}: no such file')
    rows = []
    with open(path, encoding='utf-8') as handle:
        header = handle.readline().rstrip('\n').split('\t')
        if header != columns:
            raise Failure(f'{path}: header is {header}, expected {columns}')
        for line_number, line in enumerate(handle, 2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != len(columns):
                raise Failure(f'{path} line {line_number}: {len(fields)} fields, expected {len(columns)}')
            rows.append((line_number, fields))
    if not rows:
        raise Failure(f'{path}: no rows under the header')
    return rows


def flavour_of(master):
    match = re.search(r'_ASAP7_75t_(R|L|SL)$', master)
    return match.group(1) if match else '-'


def is_physical(master):
    return master.startswith(('TAPCELL', 'FILLER', 'DECAP'))


def is_memory(master):
    return master.startswith(('fakeram', 'fakeregfile'))


def class_of(master, clock_tree):
    if clock_tree or master.startswith('ICG'):
        return 'clock tree'
    if master.startswith(('SDF', 'DFF')):
        return 'scan flip-flops'
    if master.startswith('HB'):
        return 'hold cells'
    if master.startswith(('BUF', 'INV')):
        return 'buffers and inverters'
    return 'other logic'


def unit_of(instance):
    return instance.split('.', 1)[0] if '.' in instance else TOP_LEVEL


def read_power(path):
    instances = {}
    for line_number, fields in read_table(path, POWER_COLUMNS):
        where = f'{path} line {line_number}'
        name = plain_name(fields[0])
        if name in instances:
            raise Failure(f'{where}: instance {name} is listed twice')
        try:
            internal, switching, leakage, total = map(float, fields[2:])
        except ValueError:
            raise Failure(f'{where}: power fields {fields[2:]} are not all numbers')
        instances[name] = {'name': name, 'master': fields[1], 'internal': internal, 'switching': switching,
                           'leakage': leakage, 'total': total}
    return instances


def read_cells(path):
    cells = {}
    for line_number, fields in read_table(path, CELL_COLUMNS):
        where = f'{path} line {line_number}'
        name = plain_name(fields[0])
        if name in cells:
            raise Failure(f'{where}: instance {name} is listed twice')
        if fields[3] not in ('0', '1'):
            raise Failure(f'{where}: clock_tree is "{fields[3]}", expected 0 or 1')
        cells[name] = {'master': fields[1], 'clock_tree': fields[3] == '1',
                       'setup': number(fields[4], where), 'hold': number(fields[5], where)}
    return cells


def read_flow_ends(path):
    ends = {}
    for line_number, fields in read_table(path, END_COLUMNS):
        where = f'{path} line {line_number}'
        end, check, corner, slack = fields
        if check not in ('max', 'min') or corner not in ('slow', 'typical', 'fast'):
            raise Failure(f'{where}: check "{check}" or corner "{corner}" unknown')
        slacks = ends.setdefault((check, corner), {})
        value = number(slack, where)
        end = plain_name(end)
        slacks[end] = min(value, slacks.get(end, value))
    return ends


def read_signoff_ends(path):
    if not os.path.isfile(path):
        raise Failure(f'{path}: no such file')
    ends = {'max': {}, 'min': {}}
    rows = 0
    with open(path, encoding='utf-8') as handle:
        for line_number, line in enumerate(handle, 1):
            fields = line.rstrip('\n').split('\t')
            if fields[0] != 'slack':
                continue
            where = f'{path} line {line_number}'
            if len(fields) != 7:
                raise Failure(f'{where}: slack row with {len(fields)} fields, expected 7')
            if fields[1] not in ends:
                raise Failure(f'{where}: check "{fields[1]}" is neither max nor min')
            slack = number(fields[4], where) * 1000.0
            endpoint = plain_name(fields[5])
            slacks = ends[fields[1]]
            slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
            rows += 1
    if rows == 0:
        raise Failure(f'{path}: no slack rows')
    return ends


# design records

def standard_cells(power, cells, source):
    records = []
    missing = []
    for instance in power.values():
        master = instance['master']
        if is_physical(master) or is_memory(master):
            continue
        timing = cells.get(instance['name'])
        if source == 'before':
            if timing is None:
                missing.append(instance['name'])
                continue
            if timing['master'] != master:
                raise Failure(f'{instance["name"]}: master {master} in the power report, '
                              f'{timing["master"]} in the cell table')
        clock_tree = timing['clock_tree'] if timing else master.startswith('ICG') or \
            instance['name'].startswith('clkbuf_')
        records.append(dict(instance, cell_class=class_of(master, clock_tree), flavour=flavour_of(master),
                            unit=unit_of(instance['name']), setup=timing['setup'] if timing else None,
                            known=timing is not None))
    if missing:
        raise Failure(f'{len(missing)} standard cells of the power report are not in the cell table, '
                      f'such as {missing[0]}')
    if not records:
        raise Failure(f'the {source} power report holds no standard cells')
    return records


def memories(power):
    return [instance for instance in power.values() if is_memory(instance['master'])]


def totals(records):
    result = {'cells': 0, 'internal': 0.0, 'switching': 0.0, 'leakage': 0.0, 'total': 0.0}
    for record in records:
        result['cells'] += 1
        for key in ('internal', 'switching', 'leakage', 'total'):
            result[key] += record[key]
    return result


def grouped(records, key):
    groups = {}
    for record in records:
        groups.setdefault(key(record), []).append(record)
    return groups


def class_flavour_keys(groups):
    return [(cell_class, flavour) for cell_class in CLASSES for flavour in FLAVOURS
            if (cell_class, flavour) in groups]


# restructured text

NUMERIC = re.compile(r'^(-|[-+]?[\d,]*\.?\d+)$')


def table(headers, rows):
    widths = [max(len(str(line[index])) for line in [headers] + rows) for index in range(len(headers))]
    numeric = [all(NUMERIC.match(str(row[index])) for row in rows) for index in range(len(headers))]
    rule = '  '.join('=' * width for width in widths)

    def line(cells):
        parts = [str(cell).rjust(width) if right else str(cell).ljust(width)
                 for cell, width, right in zip(cells, widths, numeric)]
        return '  '.join(parts).rstrip()

    return '\n'.join([rule, line(headers), rule] + [line(row) for row in rows] + [rule, ''])


def title(text, underline):
    return f'{text}\n{underline * len(text)}\n'


def paragraph(text):
    return text + '\n'


# liberty

class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'"[^"]*"|[{}():;,]|[^\s{}():;,"\\]+')
CELL_START = re.compile(r'^[ \t]*cell[ \t]*\([ \t]*"?([A-Za-z0-9_]+)"?[ \t]*\)[ \t]*\{', re.M)
UNIT_LINE = re.compile(r'^\s*(time_unit|leakage_power_unit|voltage_unit|current_unit|capacitive_load_unit)'
                       r'\s*[:(]\s*([^;{]*?)\s*\)?\s*;', re.M)


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_group(text, where):
    tokens = TOKEN.findall(re.sub(r'/\*.*?\*/', ' ', text, flags=re.S))
    position = 0
    stack = []
    root = None
    while position < len(tokens):
        name = tokens[position]
        if name == '}':
            if not stack:
                raise Failure(f'{where}: unbalanced braces')
            finished = stack.pop()
            position += 1
            if not stack:
                root = finished
                break
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ''
        if following == ':':
            if not stack or position + 2 >= len(tokens):
                raise Failure(f'{where}: attribute {name} outside a group')
            stack[-1].attributes[name] = unquote(tokens[position + 2])
            position += 3
            if position < len(tokens) and tokens[position] == ';':
                position += 1
        elif following == '(':
            arguments = []
            position += 2
            while position < len(tokens) and tokens[position] != ')':
                if tokens[position] != ',':
                    arguments.append(unquote(tokens[position]))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == '{':
                group = Group(name, arguments)
                if stack:
                    stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                if not stack:
                    raise Failure(f'{where}: attribute {name} outside a group')
                stack[-1].attributes.setdefault(name, []).append(arguments)
                if position < len(tokens) and tokens[position] == ';':
                    position += 1
        else:
            raise Failure(f'{where}: cannot parse near "{name} {following}"')
    if root is None:
        raise Failure(f'{where}: group never closed')
    return root


def table_values(group):
    values = []
    for arguments in group.attributes.get('values', []):
        for argument in arguments:
            values.extend(float(value) for value in argument.replace(',', ' ').split())
    return values


class Cell:
    def __init__(self, group, source):
        self.name = group.arguments[0]
        self.source = source
        self.internal = []
        self.input_capacitance = {}
        self.constraints = {}
        for pin in group.children('pin'):
            for internal_power in pin.children('internal_power'):
                for kind in ('rise_power', 'fall_power'):
                    for power_table in internal_power.children(kind):
                        self.internal.extend(table_values(power_table))
            if pin.attributes.get('direction') == 'input':
                for pin_name in pin.arguments:
                    if 'capacitance' not in pin.attributes:
                        raise Failure(f'{source}: input pin {pin_name} of {self.name} has no capacitance')
                    self.input_capacitance[pin_name] = float(pin.attributes['capacitance'])
            for timing in pin.children('timing'):
                kind = timing.attributes.get('timing_type')
                if kind in ('setup_rising', 'hold_rising'):
                    for constraint in timing.children('rise_constraint') + timing.children('fall_constraint'):
                        for pin_name in pin.arguments:
                            self.constraints.setdefault((pin_name, kind), []).extend(table_values(constraint))
        if 'cell_leakage_power' in group.attributes:
            self.leakage = float(group.attributes['cell_leakage_power'])
            self.leakage_source = 'cell_leakage_power'
        else:
            values = [float(leakage.attributes['value']) for leakage in group.children('leakage_power')
                      if 'value' in leakage.attributes]
            self.leakage = sum(values) / len(values) if values else None
            self.leakage_source = 'leakage_power mean' if values else 'none'

    def internal_mean(self):
        return sum(self.internal) / len(self.internal) if self.internal else None


class Library:
    def __init__(self, directory, corner, groups, flavours):
        self.files = []
        self.passed_over = []
        self.texts = {}
        self.index = {}
        self.cache = {}
        self.units = {}
        if not os.path.isdir(directory):
            raise Failure(f'{directory}: no such folder')
        for group in groups:
            for flavour in flavours:
                pattern = f'asap7sc7p5t_{group}_{LIBRARY_FLAVOURS[flavour]}_{corner}_nldm_*.lib*'
                matches = sorted(path for path in glob.glob(os.path.join(directory, pattern))
                                 if path.endswith(('.lib', '.lib.gz')))
                if len(matches) > 1:
                    preferred = [path for path in matches
                                 if any(f'_nldm_{date}.lib' in os.path.basename(path) for date in KIT_DATES)]
                    self.passed_over.extend(path for path in matches if path not in preferred)
                    matches = preferred
                if len(matches) != 1:
                    raise Failure(f'{directory}: {len(matches)} libraries match {pattern}, expected one')
                self.read(matches[0])

    def read(self, path):
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt', encoding='utf-8') as handle:
            text = handle.read()
        starts = list(CELL_START.finditer(text))
        if not starts:
            raise Failure(f'{path}: no cells')
        self.units[path] = tuple(sorted(UNIT_LINE.findall(text[:starts[0].start()])))
        ends = [match.start() for match in starts[1:]] + [len(text)]
        for match, end in zip(starts, ends):
            name = match.group(1)
            if name in self.index:
                raise Failure(f'cell {name} is in both {self.index[name][0]} and {path}')
            self.index[name] = (path, match.start(), end)
        self.texts[path] = text
        self.files.append(path)

    def cell(self, name):
        if name not in self.cache:
            if name not in self.index:
                raise Failure(f'cell {name} is not in the libraries read: {", ".join(map(os.path.basename, self.files))}')
            path, start, end = self.index[name]
            self.cache[name] = Cell(parse_group(self.texts[path][start:end], f'{path} cell {name}'), path)
        return self.cache[name]

    def time_scale(self, name):
        units = dict(self.units[self.index[name][0]])
        scales = {'"1ps"': 1.0, '"1ns"': 1000.0}
        if units.get('time_unit') not in scales:
            raise Failure(f'{self.index[name][0]}: time unit {units.get("time_unit")} not handled')
        return scales[units['time_unit']]


# report sections

def power_by_class(records, memory_instances):
    lines = [title('Standard-cell power by class and threshold voltage', '-')]
    groups = grouped(records, lambda record: (record['cell_class'], record['flavour']))
    rows = []
    for key in class_flavour_keys(groups):
        result = totals(groups[key])
        rows.append([key[0], key[1], count(result['cells'])] +
                    [milliwatts(result[name]) for name in ('internal', 'switching', 'leakage', 'total')])
    standard = totals(records)
    memory = totals(memory_instances)
    everything = totals(records + memory_instances)
    for label, result in (('standard cells', standard), ('memories (Liberty)', memory), ('all', everything)):
        rows.append([label, '', count(result['cells'])] +
                    [milliwatts(result[name]) for name in ('internal', 'switching', 'leakage', 'total')])
    lines.append(table(['class', 'Vt', 'cells', 'internal mW', 'switching mW', 'leakage mW', 'total mW'], rows))
    lines.append(paragraph(
        'The memory line is what the power report computes from the fakeram and fakeregfile Liberty views. '
        'These views are typical-only, so the memory figures are estimates. The sign-off adds a stated power '
        'for each macro on top of them, which this report does not see.'))
    return lines


def power_by_unit(records):
    lines = [title('Standard-cell power by unit', '-')]
    groups = grouped(records, lambda record: record['unit'])
    rows = []
    for unit in sorted(groups, key=lambda name: -totals(groups[name])['total']):
        result = totals(groups[unit])
        flops = totals([record for record in groups[unit] if record['cell_class'] == 'scan flip-flops'])
        rows.append([unit, count(result['cells']), milliwatts(result['total']), milliwatts(flops['total'])])
    result = totals(records)
    flops = totals([record for record in records if record['cell_class'] == 'scan flip-flops'])
    rows.append(['all', count(result['cells']), milliwatts(result['total']), milliwatts(flops['total'])])
    lines.append(table(['unit', 'cells', 'total mW', 'flip-flops mW'], rows))
    lines.append(paragraph(f'Instances without a hierarchy in their name (repair and clock buffers) are '
                           f'under {TOP_LEVEL}.'))
    return lines


def bin_label(low, high):
    if low is None:
        return f'<{high}'
    if high is None:
        return f'>={low}'
    return f'{low}-{high}'


def bin_index(slack):
    for index, (low, high) in enumerate(SLACK_BINS):
        if (low is None or slack >= low) and (high is None or slack < high):
            return index
    raise Failure(f'slack {slack} falls in no bin')


def setup_bins(records):
    lines = [title('Setup slack by class and threshold voltage', '-')]
    labels = [bin_label(low, high) for low, high in SLACK_BINS]
    groups = grouped(records, lambda record: (record['cell_class'], record['flavour']))
    count_rows = []
    power_rows = []
    keys = class_flavour_keys(groups) + [('all', '')]
    for key in keys:
        members = records if key[0] == 'all' else groups[key]
        counts = [0] * len(SLACK_BINS)
        powers = [0.0] * len(SLACK_BINS)
        for record in members:
            index = bin_index(record['setup'])
            counts[index] += 1
            powers[index] += record['total']
        count_rows.append(list(key) + [count(value) for value in counts])
        power_rows.append(list(key) + [milliwatts(value) for value in powers])
    lines.append(paragraph('Cells by worst setup slack over their pins and corners (ps), as the flow '
                           'timed them:'))
    lines.append(table(['class', 'Vt'] + labels, count_rows))
    lines.append(paragraph('Total power in each bin (mW):'))
    lines.append(table(['class', 'Vt'] + labels, power_rows))
    return lines


# A cell's internal energy ratio is the mean over every entry of every rise_power and fall_power table of
# every internal_power group of every pin (related_pin or not) of the R twin, divided by the same mean of
# the cell. The leakage ratio uses cell_leakage_power, or else the mean of the leakage_power values.
def twin_ratios(library, master):
    twin_name = re.sub(r'_ASAP7_75t_(L|SL)$', '_ASAP7_75t_R', master)
    cell = library.cell(master)
    twin = library.cell(twin_name)
    if len(cell.internal) != len(twin.internal):
        raise Failure(f'{master} has {len(cell.internal)} internal power entries, {twin_name} has '
                      f'{len(twin.internal)}')
    if set(cell.input_capacitance) != set(twin.input_capacitance):
        raise Failure(f'{master} and {twin_name} have different input pins')
    original_mean = cell.internal_mean()
    if original_mean is None:
        internal_ratio = 1.0
    elif original_mean <= 0.0:
        raise Failure(f'{master}: mean internal power {original_mean} is not positive')
    else:
        internal_ratio = twin.internal_mean() / original_mean
    if cell.leakage is None or twin.leakage is None:
        leakage_ratio = None
    elif cell.leakage <= 0.0:
        leakage_ratio = 1.0
    else:
        leakage_ratio = twin.leakage / cell.leakage
    capacitance_changes = [twin.input_capacitance[pin] / cell.input_capacitance[pin] - 1.0
                           for pin in cell.input_capacitance if cell.input_capacitance[pin] > 0.0]
    return {'internal': internal_ratio, 'leakage': leakage_ratio, 'capacitance_changes': capacitance_changes}


def swap_estimate(records, library, thresholds):
    lines = [title('Estimate of a swap to the R threshold voltage', '-')]
    swappable = [record for record in records if record['flavour'] in ('L', 'SL')]
    ratios = {master: twin_ratios(library, master) for master in sorted({record['master'] for record in swappable})}
    units = set(library.units.values())
    if len(units) != 1:
        raise Failure(f'the TT libraries state different units: {sorted(units)}')

    def saving(members):
        internal = leakage = 0.0
        changes = []
        for record in members:
            ratio = ratios[record['master']]
            internal += record['internal'] * (1.0 - ratio['internal'])
            if ratio['leakage'] is not None:
                leakage += record['leakage'] * (1.0 - ratio['leakage'])
            changes.extend(ratio['capacitance_changes'])
        return internal, leakage, (sum(changes) / len(changes) if changes else None)

    sets = (('flip-flops', lambda record: record['cell_class'] == 'scan flip-flops'),
            ('other cells', lambda record: record['cell_class'] not in ('scan flip-flops', 'clock tree')),
            ('clock tree (information)', lambda record: record['cell_class'] == 'clock tree'))
    rows = []
    for threshold in thresholds:
        for label, belongs in sets:
            members = [record for record in swappable if belongs(record) and record['setup'] >= threshold]
            internal, leakage, change = saving(members)
            now = totals(members)
            rows.append([f'>= {threshold:g}', label, count(now['cells']), milliwatts(now['total']),
                         milliwatts(internal), milliwatts(leakage), milliwatts(0.0),
                         milliwatts(internal + leakage), '-' if change is None else f'{change * 100:+.1f}'])
    lines.append(paragraph('L and SL cells whose worst setup slack is at least the threshold are swapped to their R '
                           'twins. The flip-flops and the other cells are taken off the clock tree, and the clock '
                           'tree\'s own cells are given for information. Savings are positive where power falls.'))
    lines.append(table(['setup ps', 'set', 'cells', 'now mW', 'internal saving mW', 'leakage saving mW',
                        'switching saving mW', 'saving mW', 'input cap %'], rows))
    no_leakage = sorted(master for master, ratio in ratios.items() if ratio['leakage'] is None)
    every_change = [change for ratio in ratios.values() for change in ratio['capacitance_changes']]
    lines.append(paragraph(
        'The switching power is left unchanged (the driving cell\'s switching power times 0). The change in '
        'input pin capacitance that a swap brings to the driving nets is ignored in the estimate. The last '
        'column gives the mean relative change of the swapped cells\' input pin capacitance, over their '
        f'pins, so that this can be judged. Averaged over every input pin of the {len(ratios)} L and SL masters '
        f'of the design, the change is {sum(every_change) / len(every_change) * 100:+.2f} %.'))
    if no_leakage:
        lines.append(paragraph(f'No leakage is given in the library for {", ".join(no_leakage)}, so their '
                               f'leakage saving is taken as 0.'))
    sources = sorted({library.cache[master].leakage_source for master in ratios})
    lines.append(paragraph(f'Leakage ratios come from the {" and ".join(sources)} of each cell and its twin.'))

    lines.append(paragraph('Ratios of the 15 L and SL masters that carry most power (R twin over the cell):'))
    by_master = grouped(swappable, lambda record: record['master'])
    rows = []
    for master in sorted(by_master, key=lambda name: -totals(by_master[name])['total'])[:15]:
        result = totals(by_master[master])
        ratio = ratios[master]
        changes = ratio['capacitance_changes']
        rows.append([master, count(result['cells']), milliwatts(result['total']), milliwatts(result['internal']),
                     milliwatts(result['leakage']), f'{ratio["internal"]:.3f}',
                     '-' if ratio['leakage'] is None else f'{ratio["leakage"]:.3f}',
                     '-' if not changes else f'{sum(changes) / len(changes) * 100:+.1f}'])
    lines.append(table(['master', 'cells', 'total mW', 'internal mW', 'leakage mW', 'internal ratio',
                        'leakage ratio', 'input cap %'], rows))
    return lines


def flop_constraints(libraries):
    lines = [title('SDFHx1 constraints on pin D', '-')]
    rows = []
    for flavour in ('L', 'R'):
        master = f'SDFHx1_ASAP7_75t_{flavour}'
        row = [flavour]
        for kind in ('hold_rising', 'setup_rising'):
            for corner in ('TT', 'FF', 'SS'):
                library = libraries[corner]
                cell = library.cell(master)
                values = cell.constraints.get(('D', kind))
                if not values:
                    raise Failure(f'{cell.source}: {master} has no {kind} table on pin D')
                row.append(f'{max(values) * library.time_scale(master):.2f}')
        rows.append(row)
    lines.append(paragraph('Largest entry over every rise and fall constraint table of the kind (ps):'))
    lines.append(table(['Vt', 'hold TT', 'hold FF', 'hold SS', 'setup TT', 'setup FF', 'setup SS'], rows))
    return lines


def difference_row(label, pairs, flow_missing):
    if not pairs:
        return [label, '0', count(flow_missing), '-', '-', '-', '-', '-', '-']
    largest = max(pairs, key=lambda pair: pair[1] - pair[2])
    smallest = min(pairs, key=lambda pair: pair[1] - pair[2])
    worst = min(pairs, key=lambda pair: pair[2])
    return [label, count(len(pairs)), count(flow_missing), picoseconds(largest[1] - largest[2]), largest[0],
            picoseconds(smallest[1] - smallest[2]), smallest[0], picoseconds(worst[2]), worst[0]]


def timing_difference(flow_ends, signoff):
    lines = [title('Flow against sign-off timing', '-')]
    for check, corners in (('max', ('slow', 'typical', 'fast')), ('min', ('slow', 'fast'))):
        for corner in corners:
            if not flow_ends.get((check, corner)):
                raise Failure(f'the flow\'s end table has no {check} rows at corner {corner}')
    corner_names = dict(CORNERS)
    headers = ['ends', 'count', 'not in flow', 'largest ps', 'largest at', 'smallest ps', 'smallest at',
               'worst sign-off ps', 'worst at']

    def compare(check, corner, select):
        flow = flow_ends[(check, corner)]
        signoff_slacks = signoff[corner_names[corner]][check]
        chosen = [(end, slack) for end, slack in signoff_slacks.items() if select(end, slack)]
        pairs = [(end, flow[end], slack) for end, slack in chosen if end in flow]
        return pairs, len(chosen) - len(pairs)

    rows = []
    empty = []
    for corner, signoff_corner in CORNERS:
        pairs, missing = compare('max', corner, lambda end, slack: slack < 300.0)
        rows.append(difference_row(f'setup {signoff_corner}', pairs, missing))
        if not pairs:
            slacks = signoff[signoff_corner]['max']
            worst = min(slacks, key=slacks.get)
            empty.append(f'At {signoff_corner} no setup end has a sign-off slack below 300 ps, the worst being '
                         f'{slacks[worst]:.1f} ps at {worst}.')
    lines.append(paragraph('Setup ends whose sign-off slack is below 300 ps, difference flow minus sign-off '
                           '(positive where the flow is more optimistic):'))
    lines.append(table(headers, rows))
    if empty:
        lines.append(paragraph(' '.join(empty)))

    rows = []
    for corner in ('slow', 'fast'):
        signoff_corner = corner_names[corner]
        pairs, missing = compare('min', corner, lambda end, slack: 'memory/' in end)
        rows.append(difference_row(f'hold {signoff_corner} memory inputs', pairs, missing))
        pairs, missing = compare('min', corner, lambda end, slack: 'memory/' not in end and slack < 50.0)
        rows.append(difference_row(f'hold {signoff_corner} other < 50 ps', pairs, missing))
    lines.append(paragraph('Hold ends, every memory input pin and the other ends whose sign-off slack is below '
                           '50 ps, difference flow minus sign-off:'))
    lines.append(table(headers, rows))
    return lines


def before_after(before, after, before_memories, after_memories, unknown):
    lines = [title('Before and after', '-')]
    rows = []
    before_groups = grouped(before, lambda record: (record['cell_class'], record['flavour']))
    after_groups = grouped(after, lambda record: (record['cell_class'], record['flavour']))
    keys = [key for key in ((cell_class, flavour) for cell_class in CLASSES for flavour in FLAVOURS)
            if key in before_groups or key in after_groups]

    def compare_row(label, old, new):
        old_total = totals(old)
        new_total = totals(new)
        return label + [count(old_total['cells']), milliwatts(old_total['total']), count(new_total['cells']),
                        milliwatts(new_total['total']), f'{(new_total["total"] - old_total["total"]) * 1e3:+.3f}']

    for key in keys:
        rows.append(compare_row(list(key), before_groups.get(key, []), after_groups.get(key, [])))
    rows.append(compare_row(['standard cells', ''], before, after))
    rows.append(compare_row(['memories (Liberty)', ''], before_memories, after_memories))
    rows.append(compare_row(['all', ''], before + before_memories, after + after_memories))
    headers = ['cells before', 'mW before', 'cells after', 'mW after', 'change mW']
    lines.append(table(['class', 'Vt'] + headers, rows))
    lines.append(paragraph(f'Standard cells of the later report that are not in the flow\'s cell table: '
                           f'{count(unknown)}. These are classed by master, and as clock tree only when they '
                           f'are clock gates or named clkbuf_*.'))

    rows = []
    before_units = grouped(before, lambda record: record['unit'])
    after_units = grouped(after, lambda record: record['unit'])
    for unit in sorted(set(before_units) | set(after_units),
                       key=lambda name: -totals(before_units.get(name, []))['total']):
        rows.append(compare_row([unit], before_units.get(unit, []), after_units.get(unit, [])))
    rows.append(compare_row(['all'], before, after))
    lines.append(table(['unit'] + headers, rows))
    return lines


def main():
    parser = argparse.ArgumentParser(description='Power analysis of a routed block for a threshold-voltage ECO.')
    parser.add_argument('--power', required=True, help='sign-off power per instance (TSV)')
    parser.add_argument('--cells', required=True, help='flow timing per cell (TSV)')
    parser.add_argument('--ends', required=True, help='flow slack per timing end (TSV)')
    parser.add_argument('--signoff-timing', required=True, help='sign-off timing folder with SS, TT and FF')
    parser.add_argument('--liberty-dir', required=True, help='ASAP7 NLDM library folder')
    parser.add_argument('--after', help='power per instance of the release after the ECO (TSV)')
    parser.add_argument('--thresholds', default='50,70,100', help='setup slack thresholds in ps')
    parser.add_argument('--output', help='also write the report to this file')
    arguments = parser.parse_args()

    try:
        thresholds = [float(value) for value in arguments.thresholds.split(',')]
    except ValueError:
        print(f'power_analysis: thresholds "{arguments.thresholds}" are not numbers', file=sys.stderr)
        return 1

    try:
        power = read_power(arguments.power)
        cells = read_cells(arguments.cells)
        flow_ends = read_flow_ends(arguments.ends)
        signoff = {corner: read_signoff_ends(os.path.join(arguments.signoff_timing, corner, 'sta.tsv'))
                   for _, corner in CORNERS}
        records = standard_cells(power, cells, 'before')
        memory_instances = memories(power)
        typical = Library(arguments.liberty_dir, 'TT', LIBRARY_GROUPS, ('R', 'L', 'SL'))
        corner_libraries = {'TT': typical}
        for corner in ('SS', 'FF'):
            corner_libraries[corner] = Library(arguments.liberty_dir, corner, ('SEQ',), ('R', 'L'))

        lines = [title('Power analysis', '=')]
        read = [arguments.power, arguments.cells, arguments.ends, arguments.signoff_timing]
        if arguments.after:
            read.append(arguments.after)
        lines.append(paragraph(f'Read: {", ".join(read)}. Power is at TT on the workload; slack is the '
                               f'flow\'s unless marked sign-off.'))
        lines += power_by_class(records, memory_instances)
        lines += power_by_unit(records)
        lines += setup_bins(records)
        lines += swap_estimate(records, typical, thresholds)
        lines += flop_constraints(corner_libraries)
        lines += timing_difference(flow_ends, signoff)
        if arguments.after:
            later = read_power(arguments.after)
            later_records = standard_cells(later, cells, 'after')
            unknown = sum(1 for record in later_records if not record['known'])
            lines += before_after(records, later_records, memory_instances, memories(later), unknown)

        libraries = []
        for corner in ('TT', 'SS', 'FF'):
            libraries += [os.path.basename(path) for path in corner_libraries[corner].files]
        passed_over = sorted({os.path.basename(path) for library in corner_libraries.values()
                              for path in library.passed_over})
        lines.append(title('Libraries', '-'))
        lines.append(paragraph(f'Read from {arguments.liberty_dir}: {", ".join(libraries)}.'))
        if passed_over:
            lines.append(paragraph(f'Passed over for the kit\'s dated release: {", ".join(passed_over)}.'))
    except Failure as failure:
        print(f'power_analysis: {failure}', file=sys.stderr)
        return 1

    report = '\n'.join(lines)
    if arguments.output:
        try:
            with open(arguments.output, 'w', encoding='utf-8') as handle:
                handle.write(report)
        except OSError as error:
            print(f'power_analysis: cannot write {arguments.output}: {error.strerror}', file=sys.stderr)
            return 1
    sys.stdout.write(report)
    return 0


if __name__ == '__main__':
    sys.exit(main())
