"""Writes a copy of the design description and top whose QUEUE_DEPTH default is another accepted depth.

The bench may not override parameters, so the function checks at another depth run on this copy.
Usage: python3 scripts/depth_variant.py DEPTH OUT
"""
import json
import pathlib
import re
import sys

DEFAULT = re.compile(r"(parameter int QUEUE_DEPTH = )6\b")


def main():
    depth = int(sys.argv[1])
    out = pathlib.Path(sys.argv[2])
    if not 4 <= depth <= 10:
        sys.exit(f"QUEUE_DEPTH {depth} is outside the accepted 4 to 10")
    design = json.loads(pathlib.Path("design.json").read_text())
    top = "rtl/sts.sv"
    text = pathlib.Path(top).read_text()
    text, count = DEFAULT.subn(rf"\g<1>{depth}", text)
    if count != 1:
        sys.exit(f"{top}: expected one QUEUE_DEPTH default of 6, found {count}")
    copy = out / "src" / top
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(text)
    if top not in design["files"]:
        sys.exit(f"design.json does not list {top}")
    design["files"] = [str(copy) if name == top else name for name in design["files"]]
    design["bench"]["defines"] = design["bench"].get("defines", []) + [f"STS_QUEUE_DEPTH={depth}"]
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    print(f"{out}/design.json: QUEUE_DEPTH {depth}")


main()
