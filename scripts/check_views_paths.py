#!/usr/bin/env python3
"""Views that name no file outside their folder."""

import argparse
import os
import re
import struct
import sys

CHECKOUT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PATH_CHARACTERS = set("abcdefghijklmnopqrstuvwxyzABCDEFGHIJKLMNOPQRSTUVWXYZ0123456789_.+-/")
# A path starts after a space, a quote, a bracket or an assignment, never inside a name such as inst/pin
PATH_START = set(" \t\r\n\"'{(=,:;")
# Commands that pull in another file, by the kind of view
INCLUDES = {
    ".sdc": re.compile(r"^\s*(source|read_sdc|include)\b", re.M),
    ".v": re.compile(r"^\s*`include\b", re.M),
    ".lib": re.compile(r"^\s*include_file\b", re.M),
    ".lef": re.compile(r"^\s*INCLUDE\b", re.M),
}
# GDS records whose data type is an ASCII string, and the record that ends the library
GDS_TEXT = 0x06
GDS_END = 0x04


def fail(message):
    print(f"check_views_paths: {message}")
    print("CHECK_VIEWS_PATHS FAIL")
    sys.exit(1)


# Top-level folders of the checkout, which a relative path into the repository starts with
def checkout_folders():
    return {name for name in os.listdir(CHECKOUT)
            if os.path.isdir(os.path.join(CHECKOUT, name)) and not name.startswith(".")}


# Paths in a text: absolute, upward or into the checkout
# Every path holds a slash, and slashes are rare in the views, so the search starts from each slash.
def paths(text, inside):
    found = []
    end = 0
    for slash in re.finditer("/", text):
        if slash.start() < end:
            continue
        start = slash.start()
        while start > 0 and text[start - 1] in PATH_CHARACTERS:
            start -= 1
        end = slash.start()
        while end < len(text) and text[end] in PATH_CHARACTERS:
            end += 1
        if start > 0 and text[start - 1] not in PATH_START:
            continue
        token = text[start:end]
        first = token.split("/", 1)[0]
        if (token.startswith("/") and len(token) > 1 and (token[1].isalpha() or token[1] == "_")) \
                or first in ("..", ".") or first in inside:
            found.append((start, token))
    return found


def text_findings(path, inside):
    with open(path, errors="replace") as file:
        text = file.read()
    findings = []
    include = INCLUDES.get(os.path.splitext(path)[1])
    if include:
        for match in include.finditer(text):
            line_end = text.find("\n", match.start())
            findings.append((match.start(), f"reads another file: {text[match.start():line_end].strip()[:100]}"))
    findings += [(offset, f"names {token}") for offset, token in paths(text, inside)]
    return [(text.count("\n", 0, offset) + 1, message) for offset, message in sorted(findings)]


# Walk the GDS records and look only at their strings, since the coordinates are binary
def gds_findings(path, inside):
    findings = []
    with open(path, "rb") as file:
        data = file.read()
    offset = 0
    records = 0
    strings = 0
    ended = False
    while offset < len(data):
        if len(data) - offset < 4:
            raise ValueError(f"{path} ends inside a record header at byte {offset}")
        length, kind, data_type = struct.unpack_from(">HBB", data, offset)
        if length < 4 or length % 2 or offset + length > len(data):
            raise ValueError(f"{path} has a record of length {length} at byte {offset}")
        records += 1
        if data_type == GDS_TEXT:
            strings += 1
            text = data[offset + 4:offset + length].rstrip(b"\0").decode("ascii", errors="replace")
            findings += [(records, f"names {token}") for position, token in paths(text, inside)]
        offset += length
        if kind == GDS_END:
            ended = True
            break
    if not ended:
        raise ValueError(f"{path} has no end of library record")
    return findings, records, strings


def main():
    parser = argparse.ArgumentParser(description="Views that name no file outside their folder")
    parser.add_argument("views", nargs="+", help="view files, all in one folder")
    args = parser.parse_args()

    # Check the files are there and share a folder
    folders = {os.path.dirname(os.path.abspath(path)) for path in args.views}
    print(f"check_views_paths: {len(args.views)} views in {' '.join(sorted(folders))}")
    if len(folders) != 1:
        fail("the views lie in more than one folder")
    for path in args.views:
        if not os.path.isfile(path):
            fail(f"no view {path}")
    inside = checkout_folders()

    # Search every view for absolute paths, paths into the checkout and included files
    failures = 0
    for path in args.views:
        name = os.path.basename(path)
        try:
            if name.endswith(".gds"):
                findings, records, strings = gds_findings(path, inside)
                where = "record"
                print(f"check_views_paths: {name}: {records} records, {strings} strings")
            else:
                findings = text_findings(path, inside)
                where = "line"
        except (OSError, ValueError) as error:
            fail(str(error))
        for number, text in findings[:5]:
            print(f"check_views_paths: {name} {where} {number} {text}")
        if len(findings) > 5:
            print(f"check_views_paths: {name}: {len(findings) - 5} more")
        print(f"check_views_paths: {name}: {len(findings)} references outside the views folder")
        failures += bool(findings)

    if failures:
        fail(f"{failures} views name files outside their folder")
    print("CHECK_VIEWS_PATHS PASS")


if __name__ == "__main__":
    main()
