"""Counter of ECO cells on small layouts"""

import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))


def layout(path, cells):
    with open(path, "w") as stream:
        stream.write("VERSION 5.8 ;\nDESIGN top ;\nCOMPONENTS %d ;\n" % len(cells))
        for name, master, x, y in cells:
            stream.write("    - %s %s + PLACED ( %d %d ) N ;\n" % (name, master, x, y))
        stream.write("END COMPONENTS\nEND DESIGN\n")


def run(base, eco):
    return subprocess.run([sys.executable, os.path.join(HERE, "count_cells.py"), base, eco]).returncode


def main():
    folder = tempfile.mkdtemp(prefix="count_cells_")
    start = [("u%d" % i, "INVx1_ASAP7_75t_R", 54 * i, 0) for i in range(100)]
    filler = [("FILLER_%d" % i, "FILLER_ASAP7_75t_R", 54 * i, 270) for i in range(400)]
    base = os.path.join(folder, "base.def")
    layout(base, start + filler)
    cases = [
        ("250 added", start + [("eco_%d" % i, "AND2x2_ASAP7_75t_R", 54 * i, 540) for i in range(250)], 0),
        ("251 added", start + [("eco_%d" % i, "AND2x2_ASAP7_75t_R", 54 * i, 540) for i in range(251)], 1),
        ("250 added and 1 moved", [("u0", "INVx1_ASAP7_75t_R", 0, 810)] + start[1:]
         + [("eco_%d" % i, "AND2x2_ASAP7_75t_R", 54 * i, 540) for i in range(250)], 1),
        ("fillers replaced", start + [("FILLER_new_%d" % i, "FILLER_ASAP7_75t_R", 54 * i, 270) for i in range(400)], 0),
    ]
    failed = 0
    for label, cells, expected in cases:
        eco = os.path.join(folder, "eco.def")
        layout(eco, cells)
        code = run(base, eco)
        verdict = "as expected" if (code != 0) == bool(expected) else "WRONG"
        print("test: %s: exit %d, %s" % (label, code, verdict))
        failed += verdict == "WRONG"
    with open(os.path.join(folder, "broken.def"), "w") as stream:
        stream.write("VERSION 5.8 ;\nDESIGN top ;\n")
    code = run(base, os.path.join(folder, "broken.def"))
    print("test: a layout without components: exit %d, %s" % (code, "as expected" if code else "WRONG"))
    failed += code == 0
    if failed:
        sys.exit("test: FAIL, %d cases" % failed)
    print("test: PASS")


if __name__ == "__main__":
    main()
