#!/usr/bin/env python3
"""Rewrite a stage's stamp only when the content of its inputs changed, so make reruns by content, not date."""

import hashlib
import sys
from pathlib import Path


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: stamp.py STAMP INPUT... [--text WORDS...]")
    stamp = Path(sys.argv[1])
    words = sys.argv[2:]
    digest = hashlib.sha256()
    lines = []
    text = False
    for word in words:
        if word == "--text":
            text = True
            continue
        if text:
            digest.update(word.encode() + b"\0")
            continue
        path = Path(word)
        if not path.is_file():
            sys.exit(f"stamp.py: {word} is missing")
        file_digest = hashlib.sha256(path.read_bytes()).hexdigest()
        digest.update(f"{word} {file_digest}\n".encode())
        lines.append(f"{file_digest}  {word}")
    content = f"{digest.hexdigest()}\n" + "\n".join(lines) + "\n"
    if not stamp.is_file() or stamp.read_text() != content:
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(content)


if __name__ == "__main__":
    main()
