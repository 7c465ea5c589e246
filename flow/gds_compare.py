# =============================================================================
# gds_compare.py : two GDS files equal but for their time stamps
# =============================================================================

# Usage: python3 flow/gds_compare.py A.gds B.gds
# GDSII records the time of writing in each BGNLIB and BGNSTR record, so
# two builds of one layout differ there alone. Every record is compared
# with those dates set to zero; the first other difference fails.
# Bad input, which must fail (one byte of the last structure changed):
#   python3 -c "import sys; d=bytearray(open(sys.argv[1],'rb').read()); d[-40]^=1; open(sys.argv[2],'wb').write(d)" A.gds /tmp/bad.gds
#   python3 flow/gds_compare.py A.gds /tmp/bad.gds

import hashlib
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502


def records(path):
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            sys.exit(f"gds_compare: FAIL, {path} ends inside a record header at byte {offset}")
        length = int.from_bytes(data[offset:offset + 2], "big")
        kind = int.from_bytes(data[offset + 2:offset + 4], "big")
        if length < 4 or offset + length > len(data):
            sys.exit(f"gds_compare: FAIL, {path} has a bad record length {length} at byte {offset}")
        body = data[offset + 4:offset + length]
        if kind in (BGNLIB, BGNSTR):
            body = bytes(24) + body[24:]
        yield offset, kind, body
        offset += length
        if kind == 0x0400:
            break


if len(sys.argv) != 3:
    sys.exit("usage: gds_compare.py A.gds B.gds")
first, second = sys.argv[1:]
digests = []
count = 0
for (offset_a, kind_a, body_a), (offset_b, kind_b, body_b) in zip(records(first), records(second)):
    count += 1
    if kind_a != kind_b or body_a != body_b:
        sys.exit(f"gds_compare: FAIL, record {count} differs (byte {offset_a} of {first}, byte {offset_b} of {second})")
for path in (first, second):
    digest = hashlib.sha256()
    for _, kind, body in records(path):
        digest.update(kind.to_bytes(2, "big") + body)
    digests.append(digest.hexdigest())
if digests[0] != digests[1]:
    sys.exit("gds_compare: FAIL, the files hold a different number of records")
print(f"gds_compare: PASS, {count} records equal but for BGNLIB and BGNSTR dates, sha256 {digests[0][:12]}")
