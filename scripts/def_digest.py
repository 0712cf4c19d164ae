#!/usr/bin/env python3
"""Digest of a DEF without its header, and its comparison with a kept digest."""

import argparse
import hashlib
import sys

HEADER = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS")


class InputError(Exception):
    pass


def body_digest(path):
    digest = hashlib.sha256()
    in_body = False
    ended = False
    with open(path, "rb") as handle:
        for line in handle:
            words = line.split()
            if not in_body:
                if not words or words[0].decode(errors="replace") in HEADER:
                    continue
                if words[0] != b"DIEAREA":
                    raise InputError(f"{path}: unexpected line before DIEAREA: {line[:60]!r}")
                in_body = True
            digest.update(line)
            if words[:2] == [b"END", b"DESIGN"]:
                ended = True
    if not in_body:
        raise InputError(f"{path}: no DIEAREA")
    if not ended:
        raise InputError(f"{path}: no END DESIGN, the DEF is cut off")
    return digest.hexdigest()


def kept_digest(path):
    with open(path, encoding="utf-8") as handle:
        lines = [line.split() for line in handle if line.strip() and not line.startswith("#")]
    if len(lines) != 1 or len(lines[0]) != 1 or len(lines[0][0]) != 64:
        raise InputError(f"{path}: expected one digest line")
    return lines[0][0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--check", metavar="DIGEST_FILE", help="compare with the digest kept in this file")
    arguments = parser.parse_args()
    try:
        digest = body_digest(arguments.def_file)
        if arguments.check is None:
            print(digest)
            return
        kept = kept_digest(arguments.check)
    except (InputError, OSError) as error:
        print(f"def_digest: ERROR {error}")
        sys.exit(1)
    if digest != kept:
        print(f"def_digest: FAIL {arguments.def_file} has digest {digest}, {arguments.check} keeps {kept}")
        sys.exit(1)
    print(f"def_digest: PASS {arguments.def_file} equals {arguments.check} ({digest[:16]})")


if __name__ == "__main__":
    main()
