#!/usr/bin/env python3
"""Rewrite a DEF's routed nets so that a stream-out draws the same metal as the database.

OpenROAD stores each segment of a routed wire as its own rectangle, extended by half the wire's
width at both ends unless a point gives its own extension. A path of several segments can end with
a short last segment whose end point has an extension of 0, such as '( 118560 * ) ( 118557 * 0 )'.
The database then holds the half-width extension beyond the point before it, while a DEF reader
draws the whole statement as one path and ends it at the last point. On Run 09, sign-off's lvs check
found 21 such ends missing from the GDS.

Such merged paths came from the ECO stage's extraction, which rewrote the routed wires (and
dropped the router's patches) before the database was written; since the stage extracts in a
session of its own, the router's database goes to the DEF with one path per segment, and on Run 09's
routed database this script splits nothing. It stays in the stream-out as a guard.

This script splits a path before a last point that has its own extension, and after the first
segment when the first point has one, so that each such segment is a path of its own:
'( 118560 * ) NEW M2 ( 118560 54657 ) ( 118557 * 0 )'. Nothing else changes.

Usage: def_wire_ends.py IN.def OUT.def
It fails when a routing statement holds a word that it does not know.
"""
import re
import sys

VIA_LAYERS = re.compile(r'^VIA(\d)(\d)')
LAYER = re.compile(r'^M\d$')
PATH_KEYWORDS = {'TAPER'}
PATH_KEYWORDS_ARG = {'TAPERRULE', 'STYLE'}


def tokens(text):
    return text.replace('(', ' ( ').replace(')', ' ) ').split()


class Path:
    def __init__(self, layer, modifiers):
        self.layer = layer
        self.modifiers = modifiers
        self.items = []  # ('pt', x, y, ext) or ('via', name) or ('raw', [tokens])


def parse_paths(toks, start):
    """Parse routing paths from toks[start] (a layer name) to the next '+' or ';'."""
    paths = []
    i = start
    x = y = None
    while True:
        layer = toks[i]
        if not LAYER.match(layer):
            raise ValueError(f'expected a layer, found {layer!r}')
        i += 1
        mods = []
        while toks[i] in PATH_KEYWORDS or toks[i] in PATH_KEYWORDS_ARG:
            if toks[i] in PATH_KEYWORDS_ARG:
                mods += toks[i:i + 2]
                i += 2
            else:
                mods.append(toks[i])
                i += 1
        path = Path(layer, mods)
        while True:
            t = toks[i]
            if t == '(':
                j = toks.index(')', i)
                vals = toks[i + 1:j]
                if len(vals) not in (2, 3):
                    raise ValueError(f'unknown point {" ".join(vals)}')
                x = x if vals[0] == '*' else int(vals[0])
                y = y if vals[1] == '*' else int(vals[1])
                ext = vals[2] if len(vals) == 3 else None
                path.items.append(('pt', x, y, ext))
                i = j + 1
            elif VIA_LAYERS.match(t):
                path.items.append(('via', t))
                i += 1
            elif t in ('RECT', 'VIRTUAL'):
                j = toks.index(')', i)
                path.items.append(('raw', toks[i:j + 1]))
                i = j + 1
            elif t in ('NEW', '+', ';'):
                break
            else:
                raise ValueError(f'unknown word {t!r} in a routing statement')
        paths.append(path)
        if toks[i] != 'NEW':
            return paths, i
        i += 1


def split(path):
    """Return the path as one or more paths whose drawing equals the database's segments."""
    out = []
    layer = path.layer
    current = Path(layer, path.modifiers)
    items = path.items
    run_start = True  # the next point starts a run of segments on one layer
    run_points = 0
    for k, item in enumerate(items):
        kind = item[0]
        if kind == 'pt':
            ext = item[3]
            prev = current.items[-1] if current.items else None
            nxt = items[k + 1] if k + 1 < len(items) else None
            last_of_run = nxt is None or nxt[0] != 'pt'
            if ext is not None and prev is not None and prev[0] == 'pt' and run_points >= 2 and last_of_run:
                # a last point with its own extension after an intermediate point: end the path there
                out.append(current)
                current = Path(layer, path.modifiers)
                current.items.append(('pt', prev[1], prev[2], None))
            current.items.append(item)
            run_points += 1
            if run_start and ext is not None and nxt is not None and nxt[0] == 'pt':
                after = items[k + 2] if k + 2 < len(items) else None
                if after is not None and after[0] == 'pt':
                    # a first point with its own extension: the first segment is a path of its own
                    current.items.append(nxt)
                    out.append(current)
                    current = Path(layer, path.modifiers)
                    current.items.append(('pt', nxt[1], nxt[2], None))
                    items = items[:k + 1] + [('skip',)] + items[k + 2:]
                    run_points = 1
            run_start = False
        elif kind == 'skip':
            continue
        elif kind == 'via':
            current.items.append(item)
            low, high = VIA_LAYERS.match(item[1]).groups()
            layer = f'M{high}' if layer == f'M{low}' else f'M{low}'
            run_start = True
            run_points = 1
        else:
            current.items.append(item)
    out.append(current)
    return out


def emit(paths):
    parts = []
    for n, path in enumerate(paths):
        words = ([] if n == 0 else ['NEW']) + [path.layer] + path.modifiers
        x = y = None
        for item in path.items:
            if item[0] == 'pt':
                _, px, py, ext = item
                sx = '*' if px == x else str(px)
                sy = '*' if py == y and sx != '*' else str(py)
                if sx == '*' and sy == '*':
                    sy = str(py)
                words.append(f'( {sx} {sy}{"" if ext is None else " " + ext} )')
                x, y = px, py
            elif item[0] == 'via':
                words.append(item[1])
            else:
                words.append(' '.join(item[1]))
        parts.append(' '.join(words))
    return '\n      '.join(parts)


def rewrite_net(text):
    """Rewrite one net statement (from '- ' to its ';'); return the text and the number of splits."""
    toks = tokens(text)
    out = []
    splits = 0
    i = 0
    while i < len(toks):
        t = toks[i]
        if t == '+' and i + 1 < len(toks) and toks[i + 1] in ('ROUTED', 'FIXED', 'COVER', 'NOSHIELD'):
            kind = toks[i + 1]
            paths, i = parse_paths(toks, i + 2)
            new = []
            for path in paths:
                parts = split(path)
                splits += len(parts) - 1
                new += parts
            out.append(f'\n      + {kind} {emit(new)}')
            continue
        out.append(t)
        i += 1
    return ' '.join(out), splits


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    src, dst = sys.argv[1:]
    total = 0
    nets = 0
    with open(src) as fin, open(dst, 'w') as fout:
        in_nets = False
        stmt = []
        for line in fin:
            if not in_nets:
                fout.write(line)
                if re.match(r'^NETS\s+\d+\s*;', line):
                    in_nets = True
                continue
            if line.startswith('END NETS'):
                if stmt:
                    raise ValueError('a net statement has no end')
                fout.write(line)
                in_nets = False
                continue
            stmt.append(line)
            if line.rstrip().endswith(';'):
                text = ''.join(stmt)
                stmt = []
                if '+ ROUTED' not in text and '+ FIXED' not in text:
                    fout.write(text)
                    continue
                body, n = rewrite_net(text)
                nets += 1
                total += n
                fout.write(text if n == 0 else '    ' + body + '\n')
        if in_nets:
            raise ValueError('the DEF has no END NETS')
    print(f'def_wire_ends: {total} paths split in {nets} routed nets')


if __name__ == '__main__':
    main()
