import datetime
import hashlib
import os
import subprocess
import sys

arguments = sys.argv[1:]
against = None
if "--against" in arguments:
    index = arguments.index("--against")
    against = arguments[index + 1]
    del arguments[index:index + 2]
folder, build, *names = arguments

# FILES
# The folder must hold exactly the named views, none of them empty, so that a stale or
# missing view stops the hand-off.
present = sorted(name for name in os.listdir(folder) if name != "MANIFEST")
missing = [name for name in names if name not in present or os.path.getsize(os.path.join(folder, name)) == 0]
unexpected = [name for name in present if name not in names]
if not names or missing or unexpected:
    sys.exit(f"manifest: {folder} lacks views {missing} or holds other files {unexpected}")

# EARLIER RELEASE
# With --against, each view is set beside the same view in an earlier release's manifest.
earlier = {}
if against:
    with open(against) as listing:
        for line in listing:
            words = line.split()
            if len(words) in (3, 4) and words[0] in names and len(words[2]) == 64:
                earlier[words[0]] = words[2]
    lost = [name for name in names if name not in earlier]
    if lost:
        sys.exit(f"manifest: {against} lacks views {lost}")

rows = []
for name in names:
    digest = hashlib.sha256()
    with open(os.path.join(folder, name), "rb") as view:
        for chunk in iter(lambda: view.read(1 << 20), b""):
            digest.update(chunk)
    row = f"{name:24} {os.path.getsize(os.path.join(folder, name)):>12} {digest.hexdigest()}"
    if against:
        row += "  " + ("same" if earlier[name] == digest.hexdigest() else "differs")
    rows.append(row)

# COMMIT
commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
changes = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
if changes.strip():
    commit += " with uncommitted changes"

# FLOW RUN
# The run is named by its build folder, and dated by the final stage's database.
run = os.path.basename(os.path.normpath(build))
stamp = datetime.datetime.fromtimestamp(os.path.getmtime(os.path.join(build, "final.odb")), datetime.timezone.utc)

with open(os.path.join(folder, "MANIFEST"), "w") as manifest:
    manifest.write(f"commit {commit}\n")
    manifest.write(f"flow run {run}, final stage {stamp:%Y-%m-%d %H:%M:%S} UTC\n")
    if against:
        base_commit = next(line.split()[1] for line in open(against) if line.startswith("commit "))
        manifest.write(f"last column: the view against that of {against} (commit {base_commit})\n")
    manifest.write(f"\n{'file':24} {'bytes':>12} sha256" + ("  against the earlier release" if against else "") + "\n")
    manifest.write("\n".join(rows) + "\n")
print(f"manifest: {len(rows)} views of flow run {run} at commit {commit}")
