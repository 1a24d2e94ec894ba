#!/usr/bin/env python3
"""SHA-256 of a routed block's DEF and GDS, held against the recorded hashes of the released layout.

The GDS stream carries the time it was written in each BGNLIB and BGNSTR record, so its hash is taken with those
dates cleared. Every other byte counts.
"""
import hashlib
import struct
import sys

DATED_RECORDS = (0x0102, 0x0502)


def def_hash(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as stream:
        for block in iter(lambda: stream.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


def gds_hash(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as stream:
        data = stream.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f'{path}: record header cut short at byte {position}')
        length, kind = struct.unpack('>HH', data[position:position + 4])
        if length < 4 or position + length > len(data):
            raise ValueError(f'{path}: bad record length {length} at byte {position}')
        record = data[position:position + length]
        if kind in DATED_RECORDS:
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        position += length
        if kind == 0x0400:
            break
    else:
        raise ValueError(f'{path}: no ENDLIB record')
    return digest.hexdigest()


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ('show', 'check'):
        sys.exit('usage: base_hash.py show|check DEF GDS  (check reads the recorded hashes on standard input)')
    figures = {'def': def_hash(sys.argv[2]), 'gds': gds_hash(sys.argv[3])}
    if sys.argv[1] == 'show':
        for kind, value in figures.items():
            print(f'{value}  {kind}')
        return
    recorded = {}
    for line in sys.stdin:
        line = line.split('#')[0].strip()
        if not line:
            continue
        value, kind = line.split()
        recorded[kind] = value
    if set(recorded) != set(figures):
        sys.exit(f'FAIL recorded hashes name {sorted(recorded)}, expected {sorted(figures)}')
    status = 0
    for kind, value in figures.items():
        if value == recorded[kind]:
            print(f'PASS {kind} {value}')
        else:
            print(f'FAIL {kind} {value} differs from the released {recorded[kind]}')
            status = 1
    sys.exit(status)


if __name__ == '__main__':
    main()
