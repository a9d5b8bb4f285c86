# ----------------------------------------------------------------------------
# compare_builds.py : stage-by-stage comparison of two flow builds
# ----------------------------------------------------------------------------
"""Compares two build folders, each holding flow/ and handoff/, stage by
stage. Run from the repository root:

    python3 scripts/compare_builds.py BUILD_A BUILD_B [--stages-only]

Exits 1 when a file differs or is missing on either side.
"""
import hashlib
import os
import struct
import subprocess
import sys
import tempfile

# ----------------------------------------------------------------------------
# Files compared
# ----------------------------------------------------------------------------
NETLIST = "flow/1_synth.v"
STAGES = ["2_scan", "3_floorplan", "4_pdn", "5_place", "6_stitch", "7_cts", "8_groute",
          "8_shift_hold", "9_route", "10_eco_shift", "10_eco", "11_final"]
TEXT = ["flow/scan_chains.txt", "flow/11_final.def", "flow/11_final.v",
        "handoff/dmtrx.lef", "handoff/dmtrx.v", "handoff/dmtrx_slow.lib", "handoff/dmtrx_fast.lib",
        "handoff/dmtrx_func.sdc", "handoff/dmtrx_shift.sdc", "handoff/offsets.tsv"]
SPEF = ["handoff/dmtrx_slow.spef", "handoff/dmtrx_fast.spef"]
GDS = ["handoff/dmtrx.gds"]

# GDSII records that carry the time of writing
GDS_TIME_RECORDS = {0x0102, 0x0502}


def digest(data):
    return hashlib.sha256(data).hexdigest()[:16]


def read(path):
    with open(path, "rb") as handle:
        return handle.read()


def spef_text(path):
    """SPEF without its *DATE line."""
    lines = read(path).split(b"\n")
    return b"\n".join(line for line in lines if not line.startswith(b"*DATE"))


def gds_records(path):
    """GDSII stream with the time stamps of BGNLIB and BGNSTR zeroed."""
    data = read(path)
    out = bytearray()
    position = 0
    while position + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4:
            break
        record = data[position:position + length]
        if kind in GDS_TIME_RECORDS:
            record = record[:4] + bytes(length - 4)
        out += record
        position += length
    if position != len(data) and any(data[position:]):
        raise ValueError(f"{path}: stream ends inside a record at byte {position}")
    return bytes(out)


def def_text(odb, folder):
    """DEF text of a checkpoint, written by OpenROAD."""
    out = os.path.join(folder, os.path.basename(odb) + ".def")
    script = os.path.join(folder, os.path.basename(odb) + ".tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {{{odb}}}\nwrite_def {{{out}}}\n")
    subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                   check=True, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    return read(out)


def first_difference(left, right):
    left_lines = left.split(b"\n")
    right_lines = right.split(b"\n")
    for number, (one, other) in enumerate(zip(left_lines, right_lines), 1):
        if one != other:
            return f"line {number}: {one[:80]!r} / {other[:80]!r}"
    return f"{len(left_lines)} against {len(right_lines)} lines"


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def main(argv):
    if len(argv) < 2:
        print(__doc__)
        return 2
    left_root, right_root = argv[0], argv[1]
    stages_only = "--stages-only" in argv[2:]
    rows = []
    failed = False

    def compare(name, reader):
        nonlocal failed
        left_path = os.path.join(left_root, name)
        right_path = os.path.join(right_root, name)
        missing = [path for path in (left_path, right_path) if not os.path.exists(path)]
        if missing:
            rows.append((name, "missing", ", ".join(missing)))
            failed = True
            return None
        left, right = reader(left_path), reader(right_path)
        if left == right:
            rows.append((name, "equal", digest(left)))
            return True
        rows.append((name, "differs", first_difference(left, right)))
        failed = True
        return False

    compare(NETLIST, read)

    with tempfile.TemporaryDirectory() as scratch:
        for stage in STAGES:
            name = f"flow/{stage}.odb"
            was_failed = failed
            if compare(name, read) is False:
                # the database differs as bytes, so its DEF text decides
                failed = was_failed
                rows[-1] = (name, "bytes differ", rows[-1][2])
                pair = []
                for side, root in (("a", left_root), ("b", right_root)):
                    folder = os.path.join(scratch, side)
                    os.makedirs(folder, exist_ok=True)
                    pair.append(def_text(os.path.abspath(os.path.join(root, name)), folder))
                if pair[0] == pair[1]:
                    rows.append((f"  {stage} DEF", "equal", digest(pair[0])))
                else:
                    rows.append((f"  {stage} DEF", "differs", first_difference(*pair)))
                    failed = True

    if not stages_only:
        for name in TEXT:
            compare(name, read)
        for name in SPEF:
            compare(name, spef_text)
        for name in GDS:
            compare(name, gds_records)

    width = max(len(row[0]) for row in rows)
    for name, verdict, detail in rows:
        print(f"{name:<{width}}  {verdict:<12}  {detail}")
    print("builds differ" if failed else "builds equal")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
