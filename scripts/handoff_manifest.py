import hashlib
import os
import sys

# first bytes of each kind of view, so that a truncated or misnamed file
# fails here and not at the integrator
SIGNATURES = {
    ".gds": lambda head: head[2:4] == b"\x00\x02",
    ".lef": lambda head: b"VERSION" in head or b"MACRO" in head,
    ".lib": lambda head: b"library" in head,
    ".v": lambda head: b"module" in head,
    ".spef": lambda head: head.startswith(b"*SPEF"),
    ".sdc": lambda head: b"set_" in head or b"create_clock" in head,
}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as view:
        for block in iter(lambda: view.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: handoff_manifest.py FOLDER VIEW...")
    folder = sys.argv[1]
    expected = sys.argv[2:]
    faults = []
    for name in expected:
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            faults.append(f"{path}: missing")
        elif os.path.getsize(path) == 0:
            faults.append(f"{path}: empty")
        else:
            with open(path, "rb") as view:
                head = view.read(4096)
            check = SIGNATURES.get(os.path.splitext(name)[1])
            if check and not check(head):
                faults.append(f"{path}: does not start as its kind of file")
    present = sorted(name for name in os.listdir(folder) if os.path.isfile(os.path.join(folder, name)))
    for name in present:
        if name not in expected and name != "manifest.txt":
            faults.append(f"{os.path.join(folder, name)}: not a view of the hand-off")
    if faults:
        print("\n".join(faults), file=sys.stderr)
        sys.exit(f"{folder}: {len(faults)} faults, no manifest written")

    lines = [f"{sha256(os.path.join(folder, name))}  {os.path.getsize(os.path.join(folder, name)):>12}  {name}"
             for name in sorted(expected)]
    temporary = os.path.join(folder, "manifest.txt.new")
    with open(temporary, "w") as manifest:
        manifest.write("\n".join(lines) + "\n")
    os.replace(temporary, os.path.join(folder, "manifest.txt"))
    print(f"{folder}: {len(expected)} views")


main()
