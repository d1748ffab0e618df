import argparse
import hashlib
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--changes", type=int, required=True, help="files changed against the commit")
    parser.add_argument("--out", required=True)
    parser.add_argument("entries", nargs="+", help="FILE=STAGE=DATABASE, FILE under the root")
    args = parser.parse_args()

    commit = args.commit if args.changes == 0 else f"{args.commit} with {args.changes} local changes"
    rows = []
    for entry in args.entries:
        parts = entry.split("=")
        if len(parts) != 3:
            print(f"FAIL handoff manifest: entry '{entry}' is not FILE=STAGE=DATABASE")
            sys.exit(1)
        name, stage, database = parts
        path = os.path.join(args.root, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            print(f"FAIL handoff manifest: {path} is missing or empty")
            sys.exit(1)
        digest = hashlib.sha256()
        with open(path, "rb") as file:
            for block in iter(lambda: file.read(1 << 20), b""):
                digest.update(block)
        rows.append((name, stage, database, str(os.path.getsize(path)), digest.hexdigest()))

    with open(args.out, "w") as out:
        out.write(f"# commit {commit}\n")
        out.write("file\tstage\tdatabase\tbytes\tsha256\n")
        for row in rows:
            out.write("\t".join(row) + "\n")
    print(f"{len(rows)} files in {args.out}, commit {commit}")


if __name__ == "__main__":
    main()
