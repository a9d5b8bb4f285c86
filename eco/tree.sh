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

(
  cd "$tree"
  patch -p1 -N --fuzz=0 --no-backup-if-mismatch -i "$patch_file" < /dev/null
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
