#!/bin/bash
# Patched copy of the project for an ECO

set -u
if [ $# -ne 2 ]; then
  echo "usage: eco_tree.sh ECO_FOLDER OUT_FOLDER"
  exit 2
fi
eco=$1
out=$2
tree=$out/tree
cd "$(dirname "$0")/.."

# Find the patches, applied in name order
patches=$(find "$eco" -maxdepth 1 -name '*.patch' | sort)
if [ -z "$patches" ]; then
  echo "eco_tree: no patch in $eco"
  exit 1
fi

# Copy the checkout without its build folder and history
echo "eco_tree: copying the checkout into $tree"
rm -rf "$tree" && mkdir -p "$tree"
tar -c --exclude=./build --exclude=./.git --exclude=./runs -f - . | tar -x -f - -C "$tree" || {
  echo "eco_tree: copying the checkout failed"
  exit 1
}

# Apply each patch exactly: no fuzz, no offset, no hunk already applied
for patch in $patches; do
  log=$out/$(basename "$patch" .patch).log
  if ! patch -p1 -d "$tree" --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < "$patch" > "$log" 2>&1; then
    sed 's/^/  /' "$log"
    echo "eco_tree: FAIL, $patch does not apply cleanly to the checkout"
    exit 1
  fi
  if grep -q -E 'offset|fuzz|already applied|Reversed' "$log"; then
    sed 's/^/  /' "$log"
    echo "eco_tree: FAIL, $patch applies only at other lines than it names"
    exit 1
  fi
  echo "eco_tree: applied $patch to $(grep -c '^patching file' "$log") files"
done

# Point the patched design description at the copy's files
python3 - "$tree" "$out/design.json" <<'PY' || { echo "eco_tree: cannot write $out/design.json"; exit 1; }
import json, os, sys
tree, target = sys.argv[1], sys.argv[2]
design = json.load(open(os.path.join(tree, "design.json")))
def moved(paths):
    return [os.path.join(tree, path) if os.path.exists(os.path.join(tree, path)) else path for path in paths]
for key in ("files", "inc"):
    design[key] = moved(design.get(key) or [])
for key in ("files", "inc", "data"):
    if design.get("bench") and design["bench"].get(key):
        design["bench"][key] = moved(design["bench"][key])
text = json.dumps(design, indent=2) + "\n"
if not os.path.exists(target) or open(target).read() != text:
    open(target, "w").write(text)
print("eco_tree: wrote %s with %d design files from the copy" % (target, len(design["files"])))
PY

# Sum the copy's design and bench files, rewritten only when they change
sum=$(cd "$tree" && find rtl tb design.json -type f | sort | xargs sha256sum | sha256sum | cut -d' ' -f1)
if [ ! -f "$out/tree.sum" ] || [ "$(cat "$out/tree.sum")" != "$sum" ]; then
  echo "$sum" > "$out/tree.sum"
fi
echo "eco_tree: $tree holds the patched design, sum $sum"
