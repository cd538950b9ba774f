#!/usr/bin/env python3
"""Writes a design file of the patched copy with its source paths pointing into that copy.

usage: design_paths.py DESIGN_JSON SOURCE_COPY > OUT_JSON
"""
import json
import os
import sys

design_path, copy = sys.argv[1:3]
design = json.load(open(design_path))


def moved(path):
    return os.path.join(copy, path) if os.path.exists(os.path.join(copy, path)) else path


design['files'] = [moved(path) for path in design['files']]
design['bench']['files'] = [moved(path) for path in design['bench']['files']]
design['bench']['inc'] = [moved(path) for path in design['bench']['inc']]
for key in ('spec', 'model'):
    if design.get(key):
        design[key] = moved(design[key])
json.dump(design, sys.stdout, indent=2)
print()
