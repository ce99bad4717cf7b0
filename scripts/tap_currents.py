import argparse
import csv
import os
import re
import sys


def sources(tcl_path):
    if not os.path.isfile(tcl_path):
        sys.exit(f"FAIL TAPS: no IR run script {tcl_path}")
    text = open(tcl_path).read()
    match = re.search(r"set ::so::sources (.*)", text)
    if not match:
        sys.exit(f"FAIL TAPS: no sources in {tcl_path}")
    boxes = re.findall(r'"(\w+)" \[list "(\d+)" "(\d+)" "(\d+)" "(\d+)"\]', match.group(1))
    return [(layer, *(int(value) / 1000.0 for value in box)) for layer, *box in boxes]


def inside(box, layer, x, y):
    return layer == box[0] and box[1] <= x <= box[3] and box[2] <= y <= box[4]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir", help="sign-off run's ir folder")
    arguments = parser.parse_args()

    for rail in ("VDD", "VSS"):
        boxes = sources(f"{arguments.ir}/{rail}.tcl")
        if not boxes:
            sys.exit(f"FAIL TAPS: {rail} has no source boxes")
        currents = f"{arguments.ir}/{rail}.current.csv"
        if not os.path.isfile(currents):
            sys.exit(f"FAIL TAPS: no branch currents {currents}")
        totals = [0.0] * len(boxes)
        rows = 0
        with open(currents) as handle:
            for row in csv.DictReader(handle):
                rows += 1
                first = (row["Node0 Layer"], float(row["Node0 X location"]), float(row["Node0 Y location"]))
                second = (row["Node1 Layer"], float(row["Node1 X location"]), float(row["Node1 Y location"]))
                for index, box in enumerate(boxes):
                    if inside(box, *first) != inside(box, *second):
                        totals[index] += abs(float(row["Current"]))
        if rows == 0:
            sys.exit(f"FAIL TAPS: {rail}.current.csv has no rows")
        for box, total in zip(boxes, totals):
            print(f"{rail} tap x {(box[1] + box[3]) / 2:.2f} y {(box[2] + box[4]) / 2:.2f} um: {total * 1000:.2f} mA")
        print(f"{rail} all taps: {sum(totals) * 1000:.2f} mA")


main()
