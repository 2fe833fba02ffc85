#!/usr/bin/env python3
"""Repeatability manifests: the SHA-256 of every stage's database and output in a build folder.

    manifest.py write FOLDER --output FILE [--partial] [--label TEXT] [--built-at COMMIT]
    manifest.py compare FOLDER MANIFEST [--strict] [--only ENTRY[=PATH],...] [--subject TEXT]

The GDS files are hashed with the timestamps of their BGNLIB and BGNSTR records set to zero, and
the SPEF files with their *DATE line blanked, so that two builds of the same layout give the same
hash. Every other file is hashed byte for byte.

write fails when an expected file is missing. With --partial, files missing at the end of the flow
(a folder that was never taken that far) are allowed and listed in the manifest's header; a file
missing before one that is present is still an error.

compare prints match or differs for every entry and a summary line
"<subject> matches <label> manifest: yes|no". It exits 0 when every entry was compared, whatever
the result, and with --strict exits 1 when an entry differs. A missing or malformed manifest, a
missing file or a malformed GDS or SPEF is an error (exit 2) in both modes.
"""
import argparse
import hashlib
import os
import re
import subprocess
import sys
from pathlib import Path

EXIT_DIFFERS = 1
EXIT_ERROR = 2

# EXPECTED FILES
# In the order the flow writes them, each with its rank: a file of a later rank is written after
# every file of an earlier rank. Files written in one session in a fixed order have ranks of their
# own; the hand-off views are made by independent make rules and share one rank, and so do the IR
# maps that the sign-off target copies into the views after its sign-off run.
VIEW_CORNERS = ["slow_1p08V_125C", "fast_1p32V_m40C", "typ_1p20V_25C"]
EXPECTED = [
    (1, "1_synth.v"),
    (2, "2_floorplan.odb"),
    (3, "2_scan.odb"),
    (4, "2_pdn.odb"),
    (5, "3_gplace.odb"),
    (6, "3_stitch.odb"),
    (7, "3_place.odb"),
    (8, "4_1_tree.odb"),
    (9, "4_2_slow.odb"),
    (10, "4_3_fast.odb"),
    (11, "4_cts.odb"),
    (12, "5_1_slow.odb"),
    (13, "route.guide"),  # written by the fast global-route session before its database
    (14, "5_1_grt.odb"),
    (15, "5_2_detailed.odb"),
    (16, "5_3_eco0.odb"),
    (17, "5_4_eco1.odb"),
    (18, "5_5_eco2.odb"),
    (19, "5_6_eco.odb"),
    (20, "5_7_last.odb"),
    (21, "final.odb"),  # flow/final.tcl: database, both netlists, DEF, SDC, then SPEF
    (22, "final.v"),
    (23, "final_pg.v"),
    (24, "final.def"),
    (25, "final.sdc"),
    (26, "final.spef"),
    (27, "final.gds"),
] + [(28, "views/" + name) for name in
     ["mitosis_evp.gds", "mitosis_evp.v", "mitosis_evp_pg.v", "mitosis_evp.lef"]
     + [f"mitosis_evp_{corner}.{kind}" for corner in VIEW_CORNERS for kind in ("spef", "lib")]
     + ["mitosis_evp_func.sdc", "mitosis_evp_shift.sdc"]
] + [(29, "views/" + name) for name in
     ["ir_drop.png", "current_density.png"]
     + [f"ir/{net}.{kind}.csv" for net in ("VDD", "VSS") for kind in ("voltage", "current")]
]

FLOWS = {"release": EXPECTED}

BLANKED_NOTE = "dates blanked"
CHUNK = 8 << 20


class ManifestError(Exception):
    pass


# HASHES
def hash_raw(path):
    with open(path, "rb") as stream:
        return hashlib.file_digest(stream, "sha256").hexdigest(), ""


# GDS record types whose data is two 6-short timestamps (modification, access)
GDS_HEADER, GDS_BGNLIB, GDS_ENDLIB, GDS_BGNSTR = 0x00, 0x01, 0x04, 0x05
GDS_DATED = {GDS_BGNLIB: "BGNLIB", GDS_BGNSTR: "BGNSTR"}
GDS_INT2 = 0x02
GDS_DATE_LENGTH = 4 + 12 * 2


def hash_gds(path):
    """SHA-256 of the GDS stream with the 12 timestamp shorts of every BGNLIB and BGNSTR zeroed.

    The stream is read in chunks and parsed record by record (2-byte length that includes the
    4-byte header, 1-byte record type, 1-byte data type), so a date-like byte pattern inside
    another record's data is never touched. Bytes after ENDLIB must be zero padding."""
    digest = hashlib.sha256()
    dated = 0
    records = 0
    offset = 0  # file offset of buffer[0]
    buffer = bytearray()
    ended = False
    with open(path, "rb") as stream:
        while True:
            chunk = stream.read(CHUNK)
            if not chunk:
                break
            if ended:
                if chunk.count(0) != len(chunk):
                    raise ManifestError(f"{path}: non-zero bytes after ENDLIB near byte {offset}")
                digest.update(chunk)
                offset += len(chunk)
                continue
            buffer += chunk
            position = 0
            size = len(buffer)
            while position + 4 <= size:
                length = (buffer[position] << 8) | buffer[position + 1]
                kind = buffer[position + 2]
                if length < 4 or length & 1:
                    raise ManifestError(f"{path}: bad GDS record length {length} at byte {offset + position}")
                if records == 0 and kind != GDS_HEADER:
                    raise ManifestError(f"{path}: not a GDS stream (first record type 0x{kind:02x})")
                if records == 1 and kind != GDS_BGNLIB:
                    raise ManifestError(f"{path}: second GDS record is 0x{kind:02x}, not BGNLIB")
                if position + length > size:
                    break
                records += 1
                if kind in GDS_DATED:
                    if length != GDS_DATE_LENGTH or buffer[position + 3] != GDS_INT2:
                        raise ManifestError(f"{path}: {GDS_DATED[kind]} at byte {offset + position} has length "
                                            f"{length} and data type {buffer[position + 3]}, not 28 and 2")
                    buffer[position + 4:position + GDS_DATE_LENGTH] = bytes(24)
                    dated += 1
                position += length
                if kind == GDS_ENDLIB:
                    ended = True
                    rest = buffer[position:]
                    if rest.count(0) != len(rest):
                        raise ManifestError(f"{path}: non-zero bytes after ENDLIB at byte {offset + position}")
                    position = size
                    break
            digest.update(memoryview(buffer)[:position])
            offset += position
            del buffer[:position]
    if not ended:
        where = f"inside a record at byte {offset}" if buffer else f"at byte {offset}"
        raise ManifestError(f"{path}: GDS stream ends {where} without ENDLIB")
    return digest.hexdigest(), f"{BLANKED_NOTE} ({dated} BGNLIB/BGNSTR records)"


SPEF_HEADER_LINES = 40


def hash_spef(path):
    """SHA-256 of the SPEF with its header's *DATE line replaced by *DATE "" (line end kept)."""
    digest = hashlib.sha256()
    found = 0
    with open(path, "rb") as stream:
        first = stream.readline()
        if not first.startswith(b"*SPEF"):
            raise ManifestError(f"{path}: not a SPEF file (no *SPEF first line)")
        digest.update(first)
        for _ in range(SPEF_HEADER_LINES):
            line = stream.readline()
            if not line:
                break
            if line.startswith(b"*DATE"):
                found += 1
                ending = line[len(line.rstrip(b"\r\n")):]
                line = b'*DATE ""' + ending
            digest.update(line)
            if line.startswith(b"*NAME_MAP"):
                break
        while chunk := stream.read(CHUNK):
            digest.update(chunk)
    if found != 1:
        raise ManifestError(f"{path}: {found} *DATE lines in the SPEF header, expected 1")
    return digest.hexdigest(), BLANKED_NOTE


def file_hash(path, name):
    """(hash, note) of a file, by its name's method."""
    if not path.is_file():
        raise ManifestError(f"missing file {name} ({path})")
    if name.endswith(".gds"):
        return hash_gds(path)
    if name.endswith(".spef"):
        return hash_spef(path)
    return hash_raw(path)


# WRITE
def git_commit():
    here = Path(__file__).resolve().parent
    try:
        commit = subprocess.run(["git", "-C", str(here), "rev-parse", "--short=7", "HEAD"],
                                capture_output=True, text=True, check=True).stdout.strip()
        dirty = subprocess.run(["git", "-C", str(here), "status", "--porcelain", "--", "manifest.py"],
                               capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown (not a git checkout)"
    return commit + (" with uncommitted changes to scripts/manifest.py" if dirty else "")


def write(args):
    folder = Path(args.folder)
    if not folder.is_dir():
        raise ManifestError(f"no build folder {folder}")
    expected = FLOWS[args.flow]
    present = [(rank, name) for rank, name in expected if (folder / name).is_file()]
    missing = [(rank, name) for rank, name in expected if not (folder / name).is_file()]
    if missing and not args.partial:
        raise ManifestError(f"{folder}: {len(missing)} expected file(s) missing: "
                            + " ".join(name for _, name in missing)
                            + " (use --partial, MANIFEST_FLAGS=--partial, for a folder not taken that far)")
    last = max((rank for rank, _ in present), default=0)
    gaps = [name for rank, name in missing if rank <= last]
    if gaps:
        raise ManifestError(f"{folder}: missing before later files that are present: " + " ".join(gaps))
    if not present:
        raise ManifestError(f"{folder}: none of the expected files is present")

    lines = []
    for _, name in present:
        digest, note = file_hash(folder / name, name)
        lines.append(f"{digest}  {name}" + (f"  {note}" if note else ""))
        print(lines[-1], file=sys.stderr)

    label = args.label or "unnamed"
    header = [
        f"# Repeatability manifest, generated by `make manifest` (python3 scripts/manifest.py write); do not edit by hand.",
        f"# label: {label}",
        f"# build folder: {folder.resolve()}",
        f"# built at commit: {args.built_at or 'not recorded (give --built-at)'}",
        f"# manifest written at commit: {git_commit()}",
        "# format: sha256  path in the build folder  [note]; \"dates blanked\": GDS hashed with the 12 timestamp",
        "#   shorts of every BGNLIB and BGNSTR record set to 0, SPEF hashed with its *DATE line replaced by *DATE \"\"",
    ]
    if missing:
        header.append(f"# partial: {len(missing)} expected file(s) missing, the folder was not taken that far: "
                      + " ".join(name for _, name in missing))
    else:
        header.append(f"# complete: all {len(expected)} expected files of the {args.flow} flow")
    output = Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    temporary = output.with_name(output.name + ".tmp")
    temporary.write_text("\n".join(header + lines) + "\n")
    os.replace(temporary, output)
    print(f"manifest: {output}: {len(lines)} entries from {folder}"
          + (f", {len(missing)} missing (partial)" if missing else ", complete"))
    return 0


# COMPARE
ENTRY = re.compile(r"^([0-9a-f]{64})  (\S+)(?:  (.*))?$")


def read_manifest(path):
    path = Path(path)
    if not path.is_file():
        raise ManifestError(f"no manifest {path}")
    label = None
    entries = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("# label: "):
            label = line[len("# label: "):].strip()
        if not line.strip() or line.startswith("#"):
            continue
        match = ENTRY.match(line)
        if not match:
            raise ManifestError(f"{path}:{number}: not a manifest entry: {line!r}")
        digest, name, note = match.group(1), match.group(2), match.group(3) or ""
        blanked = name.endswith((".gds", ".spef"))
        if blanked != note.startswith(BLANKED_NOTE):
            raise ManifestError(f"{path}:{number}: {name} has note {note!r}, but its method is "
                                + ("dates blanked" if blanked else "raw bytes"))
        entries.append((name, digest, note))
    if not entries:
        raise ManifestError(f"{path}: no entries")
    names = [name for name, _, _ in entries]
    if len(set(names)) != len(names):
        raise ManifestError(f"{path}: an entry is listed twice")
    return label, entries


def compare(args):
    folder = Path(args.folder)
    label, entries = read_manifest(args.manifest)
    label = args.label or label or Path(args.manifest).name
    chosen = {}
    for item in args.only:
        for part in filter(None, item.split(",")):
            name, _, path = part.partition("=")
            chosen[name] = Path(path) if path else folder / name
    listed = {name for name, _, _ in entries}
    unknown = [name for name in chosen if name not in listed]
    if unknown:
        raise ManifestError(f"not in the manifest {args.manifest}: " + " ".join(unknown))
    if chosen:
        entries = [entry for entry in entries if entry[0] in chosen]
    else:
        if not folder.is_dir():
            raise ManifestError(f"no build folder {folder}")
        chosen = {name: folder / name for name, _, _ in entries}

    print(f"manifest compare: {folder} against {args.manifest} ({label})")
    missing = [name for name, _, _ in entries if not chosen[name].is_file()]
    if missing:
        raise ManifestError("missing file(s): " + " ".join(f"{name} ({chosen[name]})" for name in missing))
    differing = []
    for name, expected, note in entries:
        digest, _ = file_hash(chosen[name], name)
        shown = name if chosen[name] == folder / name else f"{name} ({chosen[name]})"
        suffix = f"  {BLANKED_NOTE}" if note.startswith(BLANKED_NOTE) else ""
        if digest == expected:
            print(f"match    {shown}{suffix}")
        else:
            differing.append(name)
            print(f"differs  {shown}{suffix}  manifest {expected[:16]}, folder {digest[:16]}")
    if not args.only:
        extra = [name for _, name in FLOWS[args.flow] if name not in listed and (folder / name).is_file()]
        if extra:
            print(f"not compared: {len(extra)} expected file(s) in the folder that the manifest does not list: "
                  + " ".join(extra))
    subject = args.subject or str(folder)
    result = "no" if differing else "yes"
    print(f"{subject} matches {label} manifest: {result} ({len(entries) - len(differing)} of {len(entries)} "
          f"entries match" + (f"; differs: {' '.join(differing)})" if differing else ")"))
    return EXIT_DIFFERS if differing and args.strict else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    modes = parser.add_subparsers(dest="mode", required=True)
    writer = modes.add_parser("write", help="write the manifest of a build folder")
    writer.add_argument("folder")
    writer.add_argument("--output", "-o", required=True)
    writer.add_argument("--partial", action="store_true",
                        help="allow files missing at the end of the flow; the manifest lists them")
    writer.add_argument("--label", help='name of the build in the header, e.g. "release 1.1 (run 020)"')
    writer.add_argument("--built-at", help="commit that built the folder, if known")
    writer.add_argument("--flow", choices=sorted(FLOWS), default="release",
                        help="the build folder")
    comparer = modes.add_parser("compare", help="compare a build folder against a manifest")
    comparer.add_argument("folder")
    comparer.add_argument("manifest")
    comparer.add_argument("--strict", action="store_true", help="exit 1 when an entry differs")
    comparer.add_argument("--only", action="append", default=[], metavar="ENTRY[=PATH],...",
                          help="compare these entries only, optionally against a file elsewhere")
    comparer.add_argument("--subject", help='name in the summary line, e.g. "start" (default: the folder)')
    comparer.add_argument("--label", help="manifest name in the summary line (default: its label)")
    comparer.add_argument("--flow", choices=sorted(FLOWS), default="release",
                          help="the build folder")
    args = parser.parse_args()
    try:
        return write(args) if args.mode == "write" else compare(args)
    except ManifestError as error:
        print(f"manifest {args.mode}: ERROR: {error}", file=sys.stderr)
        return EXIT_ERROR


if __name__ == "__main__":
    sys.exit(main())
