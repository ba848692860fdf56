"""Write the design file of the patched copy for sign-off, whose paths count from the project's root.

usage: python3 scripts/eco_design.py COPY OUT
"""
import json
import os
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip())
    copy, out = sys.argv[1], sys.argv[2]
    design = json.load(open(os.path.join(copy, "design.json")))

    def moved(path):
        if not os.path.exists(os.path.join(copy, path)):
            sys.exit(f"eco_design: {path} is not in {copy}")
        return f"{copy}/{path}"

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design.get("inc") or []]
    design["model"] = moved(design["model"])
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench.get("inc") or []]
    bench["data"] = [moved(path) for path in bench.get("data") or []]

    # The bench reads its cases from the copy, since the patch brings cases of its own.
    bench["defines"] = [f'VLD_CASES="{copy}/tests/cases/"']

    with open(out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco_design: {out} from {copy}, {len(design['files'])} RTL files")


if __name__ == "__main__":
    main()
