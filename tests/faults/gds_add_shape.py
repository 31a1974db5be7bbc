#!/usr/bin/env python3
# Deliberate test bug: adds one rectangle on a given layer to the top cell of a GDS, for the sign-off faults.
import argparse
import os
import struct
import sys

ENDSTR = 0x07
STRNAME = 0x06
SNAME = 0x12
UNITS = 0x03
ENDLIB = 0x04


def fail(message):
    sys.exit(f'gds_add_shape: {message}')


def gds_real(data):
    sign = -1 if data[0] & 0x80 else 1
    exponent = (data[0] & 0x7f) - 64
    mantissa = int.from_bytes(data[1:8], 'big') / float(1 << 56)
    return sign * mantissa * 16.0 ** exponent


def record(kind, data_type, payload=b''):
    return struct.pack('>HBB', 4 + len(payload), kind, data_type) + payload


parser = argparse.ArgumentParser()
parser.add_argument('gds_file')
parser.add_argument('layer', type=int)
parser.add_argument('datatype', type=int)
parser.add_argument('--at-um', type=float, nargs=2, default=[1.0, 1.0])
parser.add_argument('--size-um', type=float, default=0.5)
args = parser.parse_args()

with open(args.gds_file, 'rb') as handle:
    stream = handle.read()

# STRUCTURES AND REFERENCES
position = 0
structure = None
ends = {}
referenced = set()
dbu_um = None
while position < len(stream):
    length, kind = struct.unpack_from('>HB', stream, position)
    if length < 4:
        fail(f'bad record at byte {position} of {args.gds_file}')
    if kind == UNITS:
        dbu_um = gds_real(stream[position + 12:position + 20]) * 1e6
    elif kind in (STRNAME, SNAME):
        name = stream[position + 4:position + length].rstrip(b'\0').decode()
        if kind == STRNAME:
            structure = name
        else:
            referenced.add(name)
    elif kind == ENDSTR:
        ends[structure] = position
    position += length
    if kind == ENDLIB:
        break

tops = sorted(set(ends) - referenced)
if len(tops) != 1 or dbu_um is None:
    fail(f'{len(tops)} top cells in {args.gds_file}')
top = tops[0]

# RECTANGLE BEFORE THE TOP CELL'S ENDSTR
left, bottom = (round(value / dbu_um) for value in args.at_um)
size = round(args.size_um / dbu_um)
corners = [(left, bottom), (left + size, bottom), (left + size, bottom + size), (left, bottom + size), (left, bottom)]
element = (record(0x08, 0x00)
           + record(0x0d, 0x02, struct.pack('>h', args.layer))
           + record(0x0e, 0x02, struct.pack('>h', args.datatype))
           + record(0x10, 0x03, b''.join(struct.pack('>ii', x, y) for x, y in corners))
           + record(0x11, 0x00))

# The copy is replaced, never written through, in case it is a link.
at = ends[top]
temporary = args.gds_file + '.fault'
with open(temporary, 'wb') as handle:
    handle.write(stream[:at])
    handle.write(element)
    handle.write(stream[at:])
os.replace(temporary, args.gds_file)
print(f'gds_add_shape: {args.size_um:.3f} um square at ({args.at_um[0]:.3f}, {args.at_um[1]:.3f}) um '
      f'on {args.layer}/{args.datatype} in {top} of {args.gds_file}')
