"""Copy a SPEF without the nets named in a list, so that a timer reading it keeps its own estimates for them.

Usage: spef_without.py IN.spef OUT.spef NETS.txt

NETS.txt has one net name a line, as the database prints it. Names are compared without their
escapes. The script fails when a listed net is not in the SPEF and is not listed as new ("+ NAME"),
or when the SPEF has no name map or no *D_NET section.
"""

import sys


def plain(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    source, target, list_path = sys.argv[1:]
    dropped = set()
    new = set()
    with open(list_path) as file:
        for line in file:
            line = line.strip()
            if not line:
                continue
            if line.startswith("+ "):
                new.add(plain(line[2:]))
            else:
                dropped.add(plain(line))

    names = {}
    sections = 0
    found = set()
    skipping = False
    with open(source) as spef, open(target, "w") as out:
        in_map = False
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
                out.write(line)
                continue
            if in_map:
                if line.startswith("*") and len(line.split()) == 2 and line.split()[0][1:].isdigit():
                    key, name = line.split()
                    names[key] = plain(name)
                    out.write(line)
                    continue
                if line.strip():
                    in_map = False
            if line.startswith("*D_NET"):
                sections += 1
                key = line.split()[1]
                name = names.get(key, plain(key))
                skipping = name in dropped
                if skipping:
                    found.add(name)
            if not skipping:
                out.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    if not names or not sections:
        raise SystemExit(f"{source}: no name map or no nets")
    missing = sorted(dropped - found)
    if missing:
        raise SystemExit(f"{len(missing)} listed nets are not in {source}: {missing[:10]}")
    print(f"spef_without: {len(found)} nets left out, {sections - len(found)} kept")


if __name__ == "__main__":
    main()
