import csv
import hashlib
import os
import subprocess
import sys

folder, output = sys.argv[1:3]
names = sorted(sys.argv[3:])

# The delivery holds exactly the listed views, so a file left from an older
# hand-off can't be shipped by mistake.
present = sorted(os.listdir(folder))
extra = [name for name in present if name not in names and name != os.path.basename(output)]
missing = [name for name in names if name not in present]
if extra or missing:
    sys.exit(f"{folder}: files not listed {extra}, listed but missing {missing}")

commit = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True, text=True, check=True).stdout.strip()

rows = []
for name in names:
    path = os.path.join(folder, name)
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    rows.append([name, os.path.getsize(path), digest.hexdigest()])

with open(output, "w", newline="") as handle:
    handle.write(f"# Written by scripts/handoff/manifest.py from {folder} at commit {commit}\n")
    writer = csv.writer(handle, lineterminator="\n")
    writer.writerow(["file", "bytes", "sha256"])
    writer.writerows(rows)
print(f"{output}: {len(rows)} files")
