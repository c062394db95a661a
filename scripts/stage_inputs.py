#!/usr/bin/env python3
import hashlib
import pathlib
import sys


def digest(path):
    sha = hashlib.sha256()
    if path.is_dir():
        for member in sorted(p for p in path.rglob("*") if p.is_file()):
            sha.update(str(member.relative_to(path)).encode())
            sha.update(member.read_bytes())
    else:
        sha.update(path.read_bytes())
    return sha.hexdigest()


def main(arguments):
    if not arguments:
        sys.exit("usage: stage_inputs.py RECORD [FILE ..] [-- SETTING ..]")
    record = pathlib.Path(arguments[0])
    files, settings = arguments[1:], []
    if "--" in files:
        at = files.index("--")
        files, settings = files[:at], files[at + 1:]

    lines = [f"setting {word}" for word in settings]
    for name in files:
        path = pathlib.Path(name)
        if not path.exists():
            sys.exit(f"stage_inputs.py: missing input {name}")
        lines.append(f"{digest(path)}  {name}")
    text = "\n".join(lines) + "\n"

    # the record keeps its date unless the content changed, so make follows content and not dates
    if not record.exists() or record.read_text() != text:
        record.parent.mkdir(parents=True, exist_ok=True)
        record.write_text(text)


if __name__ == "__main__":
    main(sys.argv[1:])
