#!/usr/bin/env python3
import argparse
import hashlib
import mmap
import sys

HEADER = 0x00
BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
DATED_RECORDS = (BGNLIB, BGNSTR)
DATE_BYTES = 24     # modification and access dates, six 2-byte words each
CHUNK_BYTES = 1 << 20


def fail(message):
    print(f'gds_checksum: {message}')
    sys.exit(1)


# RECORD WALK
# Only the record headers are read in Python. The bytes between two dated
# records go to the hash in one piece, which keeps a 100 MB stream to seconds.
def content_checksum(path):
    content = hashlib.sha256()
    plain = hashlib.sha256()
    with open(path, 'rb') as handle:
        for chunk in iter(lambda: handle.read(CHUNK_BYTES), b''):
            plain.update(chunk)
        size = handle.tell()
        if size == 0:
            fail(f'{path} is empty')
        stream = mmap.mmap(handle.fileno(), 0, access=mmap.ACCESS_READ)

    position = 0
    hashed = 0
    records = 0
    dated = 0
    ended = False
    while position < size:
        if position + 4 > size:
            fail(f'{path}: record header cut off at byte {position}')
        length = (stream[position] << 8) | stream[position + 1]
        record = stream[position + 2]
        if length < 4 or length % 2:
            fail(f'{path}: record of {length} bytes at byte {position}')
        if position + length > size:
            fail(f'{path}: record type 0x{record:02x} at byte {position} runs past the end')
        if records == 0 and record != HEADER:
            fail(f'{path}: the stream does not begin with a HEADER record')

        if record in DATED_RECORDS:
            if length != 4 + DATE_BYTES:
                fail(f'{path}: date record type 0x{record:02x} of {length} bytes at byte {position}')
            content.update(stream[hashed:position + 4])
            content.update(bytes(DATE_BYTES))
            hashed = position + length
            dated += 1

        records += 1
        position += length
        if record == ENDLIB:
            ended = True
            break

    if not ended:
        fail(f'{path}: no ENDLIB record')

    # Tape padding after ENDLIB is allowed, but only as zero bytes.
    tail = stream[position:size]
    if tail.strip(b'\0'):
        fail(f'{path}: {len(tail)} bytes after ENDLIB are not padding')
    content.update(stream[hashed:size])
    stream.close()
    return content.hexdigest(), plain.hexdigest(), records, dated


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('gds', nargs='+')
    args = parser.parse_args()

    for path in args.gds:
        try:
            content, plain, records, dated = content_checksum(path)
        except OSError as error:
            fail(f'{path}: {error.strerror}')
        print(f'{content}  content  {path}')
        print(f'{plain}  plain    {path}  ({records} records, {dated} dates zeroed)')


main()
