"""Broken or re-dated copies for make manifest-bad. Its GDS walk is written apart from
scripts/manifest.py, so that a fault in the manifest's parser does not hide itself here.

    edit.py gds-date SOURCE TARGET    every BGNLIB and BGNSTR timestamp set to 2031-02-03 04:05:06
    edit.py gds-data SOURCE TARGET    one coordinate byte of the first XY record of the second
                                      structure changed (the geometry moves by one database unit)
    edit.py spef-date SOURCE TARGET   the *DATE line set to another date
    edit.py flip SOURCE TARGET        the middle byte of the file inverted
    edit.py head SOURCE TARGET BYTES  the first BYTES bytes (a stream cut inside a record)
"""
import shutil
import struct
import sys

BGNLIB, ENDLIB, BGNSTR, XY = 0x01, 0x04, 0x05, 0x10
NEW_DATE = struct.pack(">6h", 2031, 2, 3, 4, 5, 6) * 2


def records(stream):
    """(offset, type, length) of each record up to ENDLIB"""
    offset = 0
    while True:
        head = stream.read(4)
        if len(head) < 4:
            sys.exit(f"no ENDLIB before byte {offset}")
        length, kind = struct.unpack(">HB", head[:3])
        yield offset, kind, length
        stream.seek(length - 4, 1)
        offset += length
        if kind == ENDLIB:
            return


def gds_date(source, target):
    shutil.copyfile(source, target)
    changed = 0
    with open(source, "rb") as reader, open(target, "r+b") as writer:
        for offset, kind, length in records(reader):
            if kind in (BGNLIB, BGNSTR):
                assert length == 28
                writer.seek(offset + 4)
                writer.write(NEW_DATE)
                changed += 1
    print(f"{target}: {changed} BGNLIB/BGNSTR records re-dated to 2031-02-03 04:05:06, nothing else changed")


def gds_data(source, target):
    shutil.copyfile(source, target)
    structures = 0
    with open(source, "rb") as reader:
        for offset, kind, length in records(reader):
            structures += kind == BGNSTR
            if structures == 2 and kind == XY:
                break
        else:
            sys.exit("no XY record in the second structure")
    with open(target, "r+b") as writer:
        where = offset + 4 + 3  # low byte of the first X coordinate
        writer.seek(where)
        byte = writer.read(1)[0]
        writer.seek(where)
        writer.write(bytes([byte ^ 0x01]))
    print(f"{target}: byte {where} (XY record at {offset}, first X coordinate) {byte:#04x} -> {byte ^ 1:#04x}")


def spef_date(source, target):
    with open(source, "rb") as reader, open(target, "wb") as writer:
        for number in range(40):
            line = reader.readline()
            if line.startswith(b"*DATE"):
                line = b'*DATE "04:05:06 Monday February 3, 2031"\n'
                print(f"{target}: *DATE on line {number + 1} changed, nothing else")
            writer.write(line)
        shutil.copyfileobj(reader, writer, 8 << 20)


def flip(source, target):
    shutil.copyfile(source, target)
    with open(target, "r+b") as writer:
        size = writer.seek(0, 2)
        writer.seek(size // 2)
        byte = writer.read(1)[0]
        writer.seek(size // 2)
        writer.write(bytes([byte ^ 0xff]))
    print(f"{target}: byte {size // 2} of {size} {byte:#04x} -> {byte ^ 0xff:#04x}")


def head(source, target, count):
    with open(source, "rb") as reader, open(target, "wb") as writer:
        writer.write(reader.read(int(count)))
    print(f"{target}: first {count} bytes of {source}")


if __name__ == "__main__":
    mode, arguments = sys.argv[1], sys.argv[2:]
    {"gds-date": gds_date, "gds-data": gds_data, "spef-date": spef_date, "flip": flip, "head": head}[mode](*arguments)
