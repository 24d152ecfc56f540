#!/usr/bin/env python3
import argparse
import shutil
import sys
from pathlib import Path

FILES = ('setup.rpt', 'hold.rpt', 'sta.tsv')


def linked_copy(source, target):
    for mode in ('func', 'shift'):
        for corner in ('SS', 'FF'):
            folder = target / 'timing' / mode / corner
            folder.mkdir(parents=True)
            for name in FILES:
                original = source / 'timing' / mode / corner / name
                if not original.is_file():
                    sys.exit(f'{original} is missing')
                (folder / name).symlink_to(original.resolve())


def rewrite(link, change):
    text = link.read_text()
    link.unlink()
    link.write_text(change(text))


def drop_group(text, group):
    blocks = text.split('\nStartpoint: ')
    kept = [block for block in blocks if f'\nPath Group: {group}\n' not in block]
    if len(kept) == len(blocks):
        sys.exit(f'no path of group {group} to drop')
    return '\nStartpoint: '.join(kept)


# a latch's time-borrowing row, which the timer writes but no table of this design holds
def borrow(text):
    anchor = '   library setup time\n'
    at = text.index(anchor)
    start = text.rindex('\n', 0, at) + 1
    return text[:start] + '                              0.0120    1.3724   time borrowed from endpoint\n' + text[start:]


def main():
    parser = argparse.ArgumentParser(description='a copy of a sign-off run\'s timing tables with one known fault')
    parser.add_argument('fault', choices=['drop-group', 'bad-line', 'remove'])
    parser.add_argument('source', type=Path)
    parser.add_argument('target', type=Path)
    parser.add_argument('--part', default='timing/shift', help='the file or folder that remove takes out')
    args = parser.parse_args()
    if args.target.exists():
        sys.exit(f'{args.target} exists already')
    linked_copy(args.source, args.target)
    timing = args.target / 'timing'
    if args.fault == 'drop-group':
        rewrite(timing / 'func' / 'FF' / 'hold.rpt', lambda text: drop_group(text, 'qtr_clk'))
    elif args.fault == 'bad-line':
        rewrite(timing / 'func' / 'SS' / 'setup.rpt', borrow)
    else:
        part = args.target / args.part
        if part.is_symlink():
            part.unlink()
        else:
            shutil.rmtree(part)


if __name__ == '__main__':
    main()
