#!/usr/bin/env python3
"""Which of the die's DRC windows sign-off's deck ran on, over several runs.

Usage: drc_windows.py DIE_WIDTH_UM DIE_HEIGHT_UM COLUMNS ROWS DRC_DIR [DRC_DIR ...]

Sign-off's drc check cuts the GDS into windows and runs the deck on a
drawn share of them (window<N>.gds in its drc folder). Each window file
holds the die's boundary and the shapes of one window with a halo. This
script places each window on the grid of COLUMNS x ROWS windows by the
centre of its small shapes, and prints, for each folder and for all of
them together, how many different windows were run. Run with $PYTHON_EXE
(klayout module).
"""
import glob
import os
import sys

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


def window_cells(folder, width, height, columns, rows):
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
        column = min(int(centre.x / (width / columns)), columns - 1)
        row = min(int(centre.y / (height / rows)), rows - 1)
        cells.add((column, row))
    return len(files), empty, cells


def main():
    if len(sys.argv) < 6:
        raise SystemExit(__doc__)
    width, height = float(sys.argv[1]), float(sys.argv[2])
    columns, rows = int(sys.argv[3]), int(sys.argv[4])
    total = columns * rows
    union = set()
    for folder in sys.argv[5:]:
        files, empty, cells = window_cells(folder, width, height, columns, rows)
        union |= cells
        print(f'{folder}: {files} window files, {len(cells)} windows placed, '
              f'{empty} with no small shape')
    print(f'all folders: {len(union)} of {total} windows '
          f'({100.0 * len(union) / total:.1f}%)')


if __name__ == '__main__':
    main()
