"""Write the design description of an ECO's patched copy: sources under rtl/ and tb/ come from the copy."""

import json
import sys


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: eco_design.py DESIGN.json COPY_DIR OUTPUT.json")
    source, copy_dir, output = sys.argv[1:]
    with open(source) as file:
        design = json.load(file)

    def moved(path):
        return f"{copy_dir}/{path}" if path.split("/")[0] in ("rtl", "tb") else path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    with open(output, "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")


if __name__ == "__main__":
    main()
