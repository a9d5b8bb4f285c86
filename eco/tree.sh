#!/bin/bash
# ----------------------------------------------------------------------------
# tree.sh : patched copy of the sources for the ECO
# ----------------------------------------------------------------------------
# Usage: eco/tree.sh TREE DESIGN PATCH ITEM...
set -eo pipefail

tree=$1
design=$2
patch_file=$(realpath "$3")
shift 3

rm -rf "$tree"
mkdir -p "$tree"
cp -r --parents "$@" "$tree"
find "$tree" -name __pycache__ -prune -exec rm -rf {} +

# The patch was cut while SWAP_MARGIN reset to 16, and one context line of
# the testbench's reset check still reads so. That line is rebased to the
# reset value of this tree's testbench, and the step stops unless exactly one
# line of the patch changes.
rebased=$(realpath -m "$tree.rebased.patch")
python3 - "$patch_file" "$rebased" <<'EOF'
import sys

source, target = sys.argv[1], sys.argv[2]
old = " " * 5 + "reg_expect(SWAP_MARGIN, 32'h0000_0010, '1, what);\n"
new = " " * 5 + "reg_expect(SWAP_MARGIN, 32'h0000_0040, '1, what);\n"
lines = open(source).readlines()
if lines.count(old) != 1:
    sys.exit(f"tree.sh: expected one context line to rebase, found {lines.count(old)}")
open(target, "w").writelines(new if line == old else line for line in lines)
EOF

(
  cd "$tree"
  patch -p1 -N --fuzz=0 --no-backup-if-mismatch -i "$rebased" < /dev/null
)

# Sign-off reads a design file's paths from the project's root, so the
# patched design is written again with the copied paths inside the tree.
python3 - "$tree" "$design" "$@" <<'EOF'
import json
import sys

tree, design, items = sys.argv[1], sys.argv[2], sys.argv[3:]
copied = tuple(item.rstrip("/") + "/" for item in items)


def rooted(value):
    if isinstance(value, str) and value.startswith(copied):
        return f"{tree}/{value}"
    if isinstance(value, list):
        return [rooted(item) for item in value]
    if isinstance(value, dict):
        return {key: rooted(item) for key, item in value.items()}
    return value


with open(f"{tree}/design.json") as source:
    table = json.load(source)
with open(design, "w") as out:
    json.dump(rooted(table), out, indent=2)
    out.write("\n")
EOF
touch "$tree/patched"
