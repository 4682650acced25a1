#!/usr/bin/env python3
# Removed cells against the frozen exceptions

import argparse
import fnmatch
import sys
import tomllib

parser = argparse.ArgumentParser(description='Check that the frozen exceptions name exactly the cells that the ECO removes.')
parser.add_argument('--config', required=True)
parser.add_argument('--removed', required=True)
arguments = parser.parse_args()

with open(arguments.config, 'rb') as handle:
    listed = tomllib.load(handle)['frozen']['except']
patterns = [name for name in listed if any(mark in name for mark in '*?')]
names = set(listed) - set(patterns)
with open(arguments.removed) as handle:
    removed = {line.strip() for line in handle if line.strip()}
print(f'check_except: {len(removed)} removed cells, {len(names)} names and {len(patterns)} patterns under frozen.except')

unlisted = sorted(name for name in removed if name not in names and not any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns))
stale = sorted(names - removed)
for name in unlisted:
    print(f'check_except: removed but not excepted: {name}')
for name in stale:
    print(f'check_except: excepted but not removed: {name}')
if unlisted or stale:
    sys.exit(f'check_except: FAIL, {len(unlisted)} removed cells unlisted and {len(stale)} listed cells not removed')
print('check_except: PASS')
