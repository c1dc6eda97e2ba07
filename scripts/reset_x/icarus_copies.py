# ------------------------------------------------------------------------------
# icarus_copies.py : run copies of RTL files that Icarus 13 rejects
# ------------------------------------------------------------------------------

# The RTL is left as it is. A file that holds one of the two constructs
# below is copied into the run folder with that construct rewritten into an
# equivalent one, and every rewrite is printed so that the run log lists it.
#
#   named assignment pattern    '{member : value, ...}, a syntax error, is
#                               written in member order of the packed struct
#   part-select of a word       word[index][base +: width] of a packed 2-D
#                               array [N-1:0][W-1:0] with a variable index, an
#                               elaboration error, becomes
#                               (width)'(word[index] >> (base))
#
# The files to compile are printed one a line, copies in place of originals.

import os
import re
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))

STRUCT   = re.compile(r"typedef\s+struct\s+packed\s*\{(.*?)\}\s*(\w+)\s*;", re.S)
MEMBER   = re.compile(r"(\w+)\s*;")
PATTERN  = re.compile(r"'\{((?:\s*\w+\s*:[^,{}]+,?)+)\s*\}")
PACKED2D = re.compile(r"\blogic\s*\[[^\]]+\]\s*\[[^\]:]+:\s*0\s*\]\s*(\w+)\s*;")
SELECT   = r"\b{name}\[([^\[\]]+)\]\[([^\[\]]+?)\s*\+:\s*([^\[\]]+?)\]"


def structs(package):
    found = {}
    for body, name in STRUCT.findall(open(package).read()):
        found[name] = [MEMBER.search(line + ";").group(1) for line in body.split(";")[:-1]]
    return found


def positional(text, members_by_struct, notes):
    def rewrite(match):
        pairs = [item.split(":", 1) for item in match.group(1).split(",") if item.strip()]
        values = {name.strip(): value.strip() for name, value in pairs}
        for name, members in members_by_struct.items():
            if set(values) == set(members):
                line = text.count("\n", 0, match.start()) + 1
                notes.append(f"line {line}: named assignment pattern of {name} made positional")
                return "'{" + ", ".join(values[member] for member in members) + "}"
        return match.group(0)
    return PATTERN.sub(rewrite, text)


def shifted_selects(text, notes):
    for name in PACKED2D.findall(text):
        def rewrite(match):
            index, base, width = (part.strip() for part in match.groups())
            if index.isdigit():
                return match.group(0)
            line = text.count("\n", 0, match.start()) + 1
            notes.append(f"line {line}: {name}[{index}][{base} +: {width}] written as a shift")
            return f"({width})'({name}[{index}] >> ({base}))"
        text = re.sub(SELECT.format(name=name), rewrite, text)
    return text


def main():
    out_dir, package, sources = sys.argv[1], sys.argv[2], sys.argv[3:]
    os.makedirs(out_dir, exist_ok=True)
    members_by_struct = structs(package)
    for source in sources:
        notes = []
        text = open(source).read()
        changed = positional(shifted_selects(text, notes), members_by_struct, notes)
        if not notes:
            print(source)
            continue
        copy = os.path.join(out_dir, os.path.basename(source))
        with open(copy, "w") as stream:
            stream.write(changed)
        print(copy)
        for note in notes:
            print(f"icarus_copies: {os.path.relpath(source, ROOT)} {note}", file=sys.stderr)


if __name__ == "__main__":
    main()
