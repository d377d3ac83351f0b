#!/usr/bin/env python3
"""Which of the die's DRC windows sign-off's deck ran on, over several runs.

Usage: drc_windows.py [--def FINAL.def --lef MACRO.lef ...] [--changed WINDOWS.txt]
                      [--save WINDOWS.txt] [--min-windows N]
                      DIE_WIDTH_UM DIE_HEIGHT_UM COLUMNS ROWS DRC_DIR|WINDOWS.txt ...

Sign-off's drc check cuts the GDS into windows and runs the deck on a
drawn share of them (window<N>.gds in its drc folder). Each window file
holds the die's boundary and the shapes of one window with a halo. This
script places each window on the grid of COLUMNS x ROWS windows by the
centre of its small shapes, and prints, for each folder and for all of
them together, how many different windows were run.

With --changed FILE (lines 'column row', as scripts/spare_windows.py
writes them), it also counts how many of those windows each folder and
all of them together judged, and lists those that none judged.

With --save FILE and one DRC_DIR, it writes that folder's windows as
'column row' lines. A later call takes such a file in place of the
folder, so that a draw's window files (about 1 GB each) can be deleted.

With --min-windows N, it exits 1 when all folders together ran fewer
than N windows.

With --def and the macros' LEF files, it also counts the windows that no
run checked and whose centre lies over a macro, and prints a map of the
grid, north row first: '#' checked, 'm' not checked and over a macro,
'.' not checked and over standard-cell rows. Run with $PYTHON_EXE
(klayout module).
"""
import argparse
import glob
import os
import re

import klayout.db as db

# Layers whose shapes span more than this are rails, straps or the
# boundary, which reach beyond the window.
MAX_SPAN_UM = 15.0


def window_centre(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    boxes = []
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if box.empty() or box.width() > MAX_SPAN_UM or box.height() > MAX_SPAN_UM:
            continue
        boxes.append(box)
    if not boxes:
        return None
    union = boxes[0]
    for box in boxes[1:]:
        union = union + box
    return union.center()


def window_cells(folder, grid):
    files = sorted(glob.glob(os.path.join(folder, 'window*.gds')))
    if not files:
        raise SystemExit(f'drc_windows: no window*.gds in {folder}')
    cells = set()
    empty = 0
    for path in files:
        centre = window_centre(path)
        if centre is None:
            empty += 1
            continue
        cells.add(grid.cell(centre.x, centre.y))
    return len(files), empty, cells


class Grid:
    def __init__(self, width, height, columns, rows):
        self.width, self.height = width, height
        self.columns, self.rows = columns, rows

    def cell(self, x, y):
        column = min(int(x / (self.width / self.columns)), self.columns - 1)
        row = min(int(y / (self.height / self.rows)), self.rows - 1)
        return column, row

    def centre(self, column, row):
        return ((column + 0.5) * self.width / self.columns,
                (row + 0.5) * self.height / self.rows)


def macro_sizes(lef_files):
    """Macro name -> (width, height) in um, from LEF SIZE lines."""
    sizes = {}
    for path in lef_files:
        name = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*MACRO\s+(\S+)', line)
                if match:
                    name = match.group(1)
                match = re.match(r'\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', line)
                if match and name:
                    sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def macro_boxes(def_file, sizes):
    """Outline (x0, y0, x1, y1) in um of each placed instance of a LEF macro."""
    units = None
    boxes = []
    pattern = re.compile(r'\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)')
    with open(def_file) as handle:
        for line in handle:
            match = re.match(r'\s*UNITS DISTANCE MICRONS (\d+)', line)
            if match:
                units = int(match.group(1))
            match = pattern.match(line)
            if not match or match.group(2) not in sizes:
                continue
            if units is None:
                raise SystemExit(f'drc_windows: {def_file} has no UNITS line before its components')
            width, height = sizes[match.group(2)]
            if match.group(5) in ('E', 'W', 'FE', 'FW'):
                width, height = height, width
            x, y = int(match.group(3)) / units, int(match.group(4)) / units
            boxes.append((x, y, x + width, y + height))
    if not boxes:
        raise SystemExit(f'drc_windows: no macro of the LEF files is placed in {def_file}')
    return boxes


def over_macro(point, boxes):
    x, y = point
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in boxes)


def print_map(grid, checked, boxes):
    unchecked_over_macro = 0
    unchecked = 0
    lines = []
    for row in reversed(range(grid.rows)):
        text = ''
        for column in range(grid.columns):
            if (column, row) in checked:
                text += '#'
                continue
            unchecked += 1
            if over_macro(grid.centre(column, row), boxes):
                unchecked_over_macro += 1
                text += 'm'
            else:
                text += '.'
        lines.append(text)
    print(f'not checked: {unchecked} windows, {unchecked_over_macro} of them over a macro, '
          f'{unchecked - unchecked_over_macro} over standard-cell rows')
    print('map, north row first (# checked, m over a macro, . rows):')
    for text in lines:
        print(text)


def read_window_list(path, grid):
    """Windows (column, row) listed in path; fails on an unread line or none."""
    windows = set()
    with open(path) as handle:
        for line in handle:
            if line.startswith('#') or not line.strip():
                continue
            words = line.split()
            if len(words) != 2 or not all(word.isdigit() for word in words):
                raise SystemExit(f'drc_windows: unread line in {path}: {line.strip()}')
            column, row = int(words[0]), int(words[1])
            if column >= grid.columns or row >= grid.rows:
                raise SystemExit(f'drc_windows: window {column} {row} of {path} lies off the grid')
            windows.add((column, row))
    if not windows:
        raise SystemExit(f'drc_windows: {path} lists no window')
    return windows


def save_window_list(path, folder, windows):
    with open(path, 'w') as handle:
        handle.write(f'# DRC windows (column row) run in {folder}; '
                     f'written by scripts/drc_windows.py --save\n')
        for column, row in sorted(windows):
            handle.write(f'{column} {row}\n')


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--def', dest='def_file')
    parser.add_argument('--lef', action='append', default=[])
    parser.add_argument('--changed')
    parser.add_argument('--save')
    parser.add_argument('--min-windows', type=int)
    parser.add_argument('width', type=float)
    parser.add_argument('height', type=float)
    parser.add_argument('columns', type=int)
    parser.add_argument('rows', type=int)
    parser.add_argument('folders', nargs='+')
    args = parser.parse_args()
    if bool(args.def_file) != bool(args.lef):
        parser.error('--def and --lef go together')
    if args.save and (len(args.folders) != 1 or not os.path.isdir(args.folders[0])):
        parser.error('--save takes one DRC folder')

    grid = Grid(args.width, args.height, args.columns, args.rows)
    changed = read_window_list(args.changed, grid) if args.changed else None
    union = set()
    for folder in args.folders:
        if os.path.isdir(folder):
            files, empty, cells = window_cells(folder, grid)
            print(f'{folder}: {files} window files, {len(cells)} windows placed, '
                  f'{empty} with no small shape')
        elif os.path.isfile(folder):
            cells = read_window_list(folder, grid)
            print(f'{folder}: {len(cells)} windows from a saved list')
        else:
            raise SystemExit(f'drc_windows: {folder} is neither a DRC folder nor a saved list')
        union |= cells
        if changed is not None:
            print(f'  changed windows judged here: {len(cells & changed)} of {len(changed)}; '
                  f'so far {len(union & changed)}')
    total = grid.columns * grid.rows
    print(f'all folders: {len(union)} of {total} windows '
          f'({100.0 * len(union) / total:.1f}%)')
    if changed is not None:
        missed = sorted(changed - union)
        print(f'changed windows: {len(changed)}; judged by some folder: {len(changed & union)}; '
              f'by none: {len(missed)}')
        for column, row in missed:
            print(f'  not judged: window column {column} row {row}')
    if args.save:
        save_window_list(args.save, args.folders[0], union)
    if args.def_file:
        print_map(grid, union, macro_boxes(args.def_file, macro_sizes(args.lef)))
    if args.min_windows is not None and len(union) < args.min_windows:
        raise SystemExit(f'drc_windows: {len(union)} windows run, fewer than {args.min_windows}')


if __name__ == '__main__':
    main()
