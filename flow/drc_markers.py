"""DRC markers of a sign-off run, one line each, for flow/drc_mend.tcl."""
import glob
import json
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

NUMBER = r"-?\d+(?:\.\d+)?(?:e-?\d+)?"
POINT = re.compile(rf"({NUMBER}),({NUMBER})")


def points(value):
    kind, _, geometry = value.partition(":")
    kind = kind.strip()
    if kind not in ("edge-pair", "edge", "box", "polygon"):
        sys.exit(f"drc_markers: unknown marker kind in '{value}'")
    found = POINT.findall(geometry)
    if kind == "edge-pair" and len(found) != 4:
        sys.exit(f"drc_markers: edge pair without four points in '{value}'")
    if not found:
        sys.exit(f"drc_markers: no points in '{value}'")
    return kind, [(float(x), float(y)) for x, y in found]


def main(signoff_out, markers_path):
    with open(os.path.join(signoff_out, "report.json")) as handle:
        report = json.load(handle)
    drc = report["checks"].get("drc")
    if drc is None:
        sys.exit(f"drc_markers: {signoff_out} has no drc check")
    lines = []
    # A marker under a row of the pending list leaves the check open
    if drc["status"] in ("fail", "open"):
        expected = drc["figures"]["drc_violations"]["value"]
        databases = sorted(glob.glob(os.path.join(signoff_out, "drc", "*.lyrdb")))
        if not databases:
            sys.exit(f"drc_markers: no marker database in {signoff_out}/drc")
        for database in databases:
            for item in ElementTree.parse(database).getroot().iter("item"):
                rule = item.findtext("category").strip().strip("'")
                values = [value.text for value in item.iter("value")]
                if not values:
                    sys.exit(f"drc_markers: marker of {rule} in {database} has no geometry")
                kind, corners = points(values[0])
                flat = " ".join(f"{x:.3f} {y:.3f}" for x, y in corners)
                lines.append(f"{rule} {kind} {flat}")
        if len(lines) != expected:
            sys.exit(f"drc_markers: {len(lines)} markers read, sign-off counted {expected}")
    elif drc["status"] != "pass":
        sys.exit(f"drc_markers: drc check is '{drc['status']}'")
    with open(markers_path, "w") as handle:
        handle.writelines(line + "\n" for line in lines)
    print(f"drc_markers: {len(lines)} markers")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
