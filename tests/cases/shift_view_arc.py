#!/usr/bin/env python3
"""Move the first timing value of one pin of a Liberty view by a number of ps.

Usage: shift_view_arc.py LIB PIN PS (edits LIB in place; a bad case for
eco/compare_views.py)
"""
import sys

path, pin, change = sys.argv[1], sys.argv[2], float(sys.argv[3])
text = open(path).read()
start = text.index(f'pin("{pin}")')
first = text.index('values("', start) + len('values("')
end = text.index('"', first)
value = float(text[first:end].split(",")[0])
text = text[:first] + f"{value + change:.5f}" + text[first + len(text[first:end].split(",")[0]):]
open(path, "w").write(text)
